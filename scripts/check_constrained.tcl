set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# kit Liberty as shipped, slow corner
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(KVX_DEF)
set mode $::env(KVX_MODE)
if {$::env(KVX_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(KVX_SDC)
if {$::env(KVX_TREE)} {
  set_propagated_clock [all_clocks]
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  global failures mode
  if {!$ok} {
    incr failures
    puts "problem: $mode $text"
  }
}

# A register gate is a clock gate outside the clock muxes that drives registers, through the tree's
# buffers and inverters. The memory gates drive macros only.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set iterm [$inst findITerm A]
  }
}

# register and macro clock pins, each with both edges of exactly one clock
proc clocked {pin} {
  set edges 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      if {[sta::vertex_worst_arrival_path_rf $vertex $edge max] ne "NULL"} { incr edges }
    }
  }
  expr {$edges == 2 && [llength [get_property $pin clocks]] == 1}
}

set counts [dict create register 0 register_clocked 0 macro 0 macro_clocked 0 gated 0 gated_clocked 0]
set gated_pins {}
set unclocked_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set gate [clock_source $iterm]
  if {[string match u_clock_reset.* $gate]} { set gate "" }
  set ok [clocked $pin]
  dict incr counts register
  if {$ok} { dict incr counts register_clocked }
  if {$gate ne ""} {
    dict incr counts gated
    if {$ok} { dict incr counts gated_clocked }
    lappend gated_pins [get_full_name $pin]
  }
  if {!$ok} { lappend unclocked_pins [get_full_name $pin] }
}
foreach inst [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ni {clk wclk rclk}} continue
    dict incr counts macro
    if {[clocked $pin]} { dict incr counts macro_clocked } else { lappend unclocked_pins [get_full_name $pin] }
  }
}

# Every checked endpoint is timed, unless a constant holds it. Leaf pins with no check (an unused macro
# output, the gate output of a clock mux side that the mode holds off) are counted apart.
proc checked {pin} {
  if {[$pin is_top_level_port]} { return 1 }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold recovery removal}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

set counts_end [dict create endpoints 0 timed 0 constant 0 unread 0 unchecked 0 unconstrained 0]
set unconstrained_pins {}
set unread_ports {}
foreach pin [sta::endpoints] {
  dict incr counts_end endpoints
  set name [get_full_name $pin]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict incr counts_end constant
  } elseif {[$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
    dict incr counts_end unread
    lappend unread_ports $name
  } elseif {![checked $pin]} {
    dict incr counts_end unchecked
  } elseif {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
    dict incr counts_end unconstrained
    lappend unconstrained_pins $name
  } else {
    dict incr counts_end timed
  }
}

puts "constraints: $::env(KVX_SDC)"
puts "design: $::env(KVX_DEF)"
dict with counts {
  puts "$mode register clock pins $register, clocked $register_clocked"
  puts "$mode macro clock pins $macro, clocked $macro_clocked"
  puts "$mode registers behind register gates $gated, clocked $gated_clocked"
  verdict [expr {$register > 0 && $register == $register_clocked}] "[expr {$register - $register_clocked}] register clock pins without both edges of one clock"
  verdict [expr {$macro == 21 && $macro == $macro_clocked}] "$macro_clocked of $macro macro clock pins clocked, 21 expected"
  verdict [expr {$gated > 0}] "no register found behind a register gate"
}
dict with counts_end {
  puts "$mode endpoints $endpoints, timed $timed, constant $constant, leaf pins without a check $unchecked, unread inputs $unread, unconstrained $unconstrained"
  verdict [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
}
foreach name [lrange $unclocked_pins 0 9] {
  puts "unclocked: $name"
}
foreach name [lrange $unconstrained_pins 0 9] {
  puts "unconstrained: $name"
}
foreach name $unread_ports {
  puts "unread input: $name"
}

# Port delays, loops and generated clocks as the timer sees them. Its count of registers with several clocks
# ignores case analysis, under which each clock mux passes one, so the clock count above stands in for it.
with_output_to_variable findings {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
}
set findings [string trim $findings]
verdict [expr {$findings eq ""}] "check_setup: [lindex [split $findings \n] 0]"
if {$findings ne ""} {
  puts $findings
}

if {[info exists ::env(KVX_GATED)]} {
  set out [open $::env(KVX_GATED) w]
  puts $out [join $gated_pins \n]
  close $out
}

if {$failures} {
  puts "CONSTRAINED FAIL $mode: $failures problems"
  exit 1
}
puts "CONSTRAINED PASS $mode"
