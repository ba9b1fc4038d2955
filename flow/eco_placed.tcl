read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# the placed view that the floorplan check reads: the routing obstructions of the ECO's routing session, signal
# wires left out
source [file dirname [info script]]/eco_obstructions.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(RESULTS_DIR)/6_final_placed.def
