if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
read_db $::env(KVX_ODB)

# abstract for the chip's floorplan
if {$::env(KVX_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(KVX_OUT)
} else {
  # timing model or constraints of one mode at one corner, each in a session of its own so that no other
  # corner's delays leak in
  set corner $::env(KVX_CORNER)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_spef $::env(KVX_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(KVX_SDC)

  # constraints written out whole, with the port budgets that the built tree gives
  if {$::env(KVX_VIEW) eq "sdc"} {
    write_sdc $::env(KVX_OUT)
  } else {
    write_timing_model -library_name $::env(KVX_LIBRARY) -cell_name kvx_rx $::env(KVX_OUT)
  }
}
