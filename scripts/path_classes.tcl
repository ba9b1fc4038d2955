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

# port delays count from the built tree once there is one
set ::clock_tree_built $::env(KVX_TREE)
read_sdc $::env(KVX_SDC)
if {$::env(KVX_TREE)} {
  set_propagated_clock [all_clocks]
}
source [file dirname [info script]]/../flow/layer_rc.tcl
estimate_parasitics -$::env(KVX_PARASITICS)

# endpoints within this many ps of failing are counted as near
set near 25.0

proc port_class {name} {
  switch -glob -- $name {
    noc_* { return "east port" }
    evt_* - rtx_* { return "north port" }
    rx_* { return "west port" }
    apb_* { return "APB port" }
    scan_* { return "scan port" }
  }
  return "reset and select input"
}

proc path_class {end} {
  set start [$end startpoint]
  set finish [$end endpoint]
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]
  if {[$end is_path_delay]} {
    if {[$start is_top_level_port]} { return "reset and select input" }
    return "crossing bound"
  }
  if {[$start is_top_level_port]} { return [port_class $start_name] }
  if {[$finish is_top_level_port]} { return [port_class $finish_name] }
  set finish_cell [get_property [$finish instance] ref_name]
  if {[string match ICG* $finish_cell]} { return "clock gate enable" }
  if {[string match fake* $finish_cell]} { return "memory input" }
  set start_cell [get_property [$start instance] ref_name]
  if {[string match fake* $start_cell]} { return "memory read" }
  return "register [get_name [$end target_clk]]"
}

proc levels {end} {
  set start [$end startpoint]
  set count 0
  foreach pin [[$end path] pins] {
    if {$pin eq $start} break
    if {[sta::pin_direction $pin] eq "output" && [$pin instance] ne [$start instance]} { incr count }
  }
  return $count
}

# every checked endpoint once, worst path first
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { error "no timed endpoint in $::env(KVX_SDC)" }
set summary [dict create]
foreach end $ends {
  set class [path_class $end]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $summary $class]} {
    dict set summary $class [list $slack [levels $end] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] 0 0 0]
  }
  lassign [dict get $summary $class] worst depth from to failing close total
  incr total
  if {$slack < 0} { incr failing }
  if {$slack < $near} { incr close }
  dict set summary $class [list $worst $depth $from $to $failing $close $total]
}

set report [open $::env(KVX_REPORT) w]
puts $report "constraints: $::env(KVX_SDC), parasitics: $::env(KVX_PARASITICS), clock tree: $::env(KVX_TREE)"
puts $report [format "%-24s %9s %6s %8s %8s %8s  %s" class "worst ps" levels failing "< $near" endpoints "worst path"]
foreach class [lsort [dict keys $summary]] {
  lassign [dict get $summary $class] worst depth from to failing close total
  puts $report [format "%-24s %9.1f %6d %8d %8d %8d  %s -> %s" $class $worst $depth $failing $close $total $from $to]
}

# each handshake input and the east and north outputs that the port budgets name
puts $report "\nworst path from or to each handshake port"
foreach port {rx_tvalid noc_awready noc_wready noc_bvalid evt_ready rtx_ready apb_psel} {
  set worst [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} { error "no timed path from $port" }
  set end [lindex $worst 0]
  puts $report [format "%-12s %9.1f %6d  %s" $port [expr {[$end slack] * 1e12}] [levels $end] [get_full_name [$end endpoint]]]
}
foreach port {noc_awvalid noc_wvalid noc_bready evt_valid rtx_valid} {
  set worst [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} { error "no timed path to $port" }
  set end [lindex $worst 0]
  puts $report [format "%-12s %9.1f %6d  %s" $port [expr {[$end slack] * 1e12}] [levels $end] [get_full_name [$end startpoint]]]
}
close $report
puts "path classes: [llength $ends] endpoints in [dict size $summary] classes, written to $::env(KVX_REPORT)"
