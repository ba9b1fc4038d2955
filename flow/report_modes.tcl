if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# setup at the slow corner, hold at both
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(KVX_ODB)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(KVX_SDC)
source [file dirname [info script]]/layer_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(KVX_REPORT)].spef
write_spef $spef
read_spef $spef

proc slack_summary {delay corner} {
  set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + [$end slack]}]
  }
  set slacks [lmap end $worst { $end slack }]
  set wns [expr {[llength $slacks] ? [format %.1f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]] : "none"}]
  format "%-6s %-6s %10s %12.1f %8d" $delay $corner $wns [expr {$tns * 1e12}] [llength $failing]
}

set report [open $::env(KVX_REPORT) w]
puts $report "constraints: $::env(KVX_SDC)"
puts $report [format "%-6s %-6s %10s %12s %8s" check corner "WNS (ps)" "TNS (ps)" failing]
puts $report [slack_summary max slow]
puts $report [slack_summary min slow]
puts $report [slack_summary min fast]
close $report

report_clock_latency -corner slow -digits 1 >> $::env(KVX_REPORT)
report_clock_skew -corner slow -digits 1 >> $::env(KVX_REPORT)
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(KVX_REPORT)
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 >> $::env(KVX_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(KVX_REPORT)
