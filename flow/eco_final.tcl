read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KVX_ECO_INPUT)

# the database keeps the routing obstructions that the ECO routed under, for the LEF and the checks that read it
source [file dirname [info script]]/eco_obstructions.tcl
write_db $::env(RESULTS_DIR)/6_final.odb

# the final DEF without routing obstructions, as the flow writes it
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def
