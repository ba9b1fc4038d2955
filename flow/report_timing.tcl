if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# slow corner, with the derates of the constraints
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(KVX_ODB)
read_sdc $::env(KVX_SDC)
source [file dirname [info script]]/layer_rc.tcl
estimate_parasitics -placement

# an unclocked register, an unconstrained endpoint or a port without delay stops the flow
with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "constraints leave paths untimed in $::env(KVX_SDC)"
}

set report [open $::env(KVX_REPORT) w]
puts $report "constraints: $::env(KVX_SDC)"
puts $report [format "%-12s %12s %12s %10s" clock "worst (ps)" "TNS (ps)" "failing"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -endpoint_path_count 1]
  set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : "none"}]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [$end slack]}]
  }
  puts $report [format "%-12s %12s %12.1f %10d" $clock [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] [expr {$tns * 1e12}] [llength $ends]]
}

# worst paths of each clock, with their logic depth
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $report "\nworst paths captured by $clock"
  foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1] {
    set start [$end startpoint]
    set levels 0
    foreach pin [[$end path] pins] {
      if {$pin eq $start} break
      if {[sta::pin_direction $pin] eq "output" && [$pin instance] ne [$start instance]} { incr levels }
    }
    puts $report [format "  %8.1f ps  %3d levels  %s -> %s" [expr {[$end slack] * 1e12}] $levels \
      [get_full_name $start] [get_full_name [$end endpoint]]]
  }
}

# worst path from each handshake input, which should reach a register through a few levels only
puts $report "\nworst path from each handshake input"
foreach port {rx_tvalid rx_tlast noc_awready noc_wready noc_bvalid evt_ready rtx_ready apb_psel apb_pwrite} {
  set paths [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path from $port"
  }
  set path [lindex $paths 0]
  set levels 0
  foreach pin [[$path path] pins] {
    if {[sta::pin_direction $pin] eq "output"} { incr levels }
  }
  puts $report [format "  %8.1f ps  %3d levels  %s -> %s" [expr {[$path slack] * 1e12}] $levels $port \
    [get_full_name [$path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(KVX_REPORT)
report_design_area >> $::env(KVX_REPORT)
