read_db $::env(KVX_ODB)

# obstructions kept, signal wires left out
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(KVX_DEF)
