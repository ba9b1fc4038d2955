set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# typical corner, as the sign-off power check takes it
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(KVX_DEF)
set ::clock_tree_built 1
read_sdc $::env(KVX_SDC)
read_spef $::env(KVX_SPEF)

# Spare flops hold their tied inputs, so only their clock pins switch. Their outputs are held quiet, and the
# power of the leaf nets that reach them is split by pin capacitance.
set flops [get_cells -quiet spare_*_flop_*]
if {[llength $flops] == 0} { error "spare cost: no spare flop in the layout" }
set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity 0

set clock_pins [get_pins -of_objects $flops -filter "name == CLK"]
set spare_load 0.0
set leaf_nets {}
foreach pin $clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set spare_load [expr {$spare_load + [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]}]
  lappend leaf_nets [get_full_name [get_nets -of_objects $pin]]
}
set leaf_nets [lsort -unique $leaf_nets]

# leaf buffers that drive spare flops alone were added by the tree for them
set spare_only 0
foreach name $leaf_nets {
  set others 0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    if {![string match spare_*_flop_* [get_full_name [get_cells -of_objects $pin]]]} { incr others }
  }
  if {!$others} { incr spare_only }
}
# the load's switching power at each flop's clock, two transitions a period
set load_power 0.0
foreach pin $clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set period [get_property [lindex [get_property $pin clocks] 0] period]
  set capacitance [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]
  set load_power [expr {$load_power + $capacitance * 1e-15 * 0.7 * 0.7 / ($period * 1e-12)}]
}
puts [format "spare flops %d on %d leaf nets, %d nets with spare flops alone, clock pin load %.1f fF, %.1f uW at 0.7 V" \
  [llength $flops] [llength $leaf_nets] $spare_only $spare_load [expr {$load_power * 1e6}]]
report_power -instances $flops -digits 4
report_power -digits 4
