read_db $::env(RESULTS_DIR)/6_final.odb

# the placed view that the floorplan check reads: obstructions kept, signal wires left out
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(RESULTS_DIR)/6_final_placed.def
