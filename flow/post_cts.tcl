set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# nets of a built tree that reach register clock pins, each with the place of its driver
proc leaf_nets {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set reaches_registers 1
      }
    }
    if {$reaches_registers} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# Both MAC pins drive their rate mux gate straight, so that the net root has the same insertion delay from
# either pin. The tree builder sees only one of them as the root of the big tree and buffers the other.
foreach {pin gate} {net400_clk u_clock_reset.u_rate_mux.u_gate1 net200_clk u_clock_reset.u_rate_mux.u_gate0} {
  set port_net [[$block findBTerm $pin] getNet]
  set clock [[$block findInst $gate] findITerm CLK]
  if {[$clock getNet] ne $port_net} {
    $clock disconnect
    $clock connect $port_net
    puts "cts: $gate/CLK moved onto the $pin pin"
  }
}

# memory gates back on the register tree of their own clock, each fed from the parent of the leaf nearest to it,
# so that the gate takes the place of a leaf buffer and the memory pin sees about the leaf's arrival
set leaves_of [dict create]
set ::kvx_memory_feeds {}
foreach entry $::kvx_memory_gates {
  lassign $entry name root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets $root]
  }
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  set best {}
  set best_distance inf
  foreach leaf [dict get $leaves_of $root] {
    lassign $leaf net x y
    if {![string match BUF* [[[[net_driver $net] getInst] getMaster] getName]]} continue
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "cts: no register leaf under $root for $name" }
  set leaf [[net_driver $best] getInst]
  [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
  lappend ::kvx_memory_feeds [list $name [$leaf getName] $root]
  puts [format "cts: %s on the parent of %s, %.1f um from that leaf buffer" $name [$leaf getName] [expr {double($best_distance) / $dbu}]]
}

# The core tree's root buffer stands among the registers, about 100 um from the core_clk pin, and the merge
# gate drives that wire slowly. The core scan mux therefore moves halfway toward the root buffer, and the pin's
# own tree buffer drives the first half.
set core_mux u_clock_reset.u_core_scan_mux
set roots {}
foreach iterm [[[[$block findInst $core_mux.u_merge] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend roots [$iterm getInst] }
}
if {[llength $roots] != 1} { error "cts: the core scan mux drives [llength $roots] cells, expected the root buffer alone" }
lassign [[lindex $roots 0] getLocation] root_x root_y
set pin [[$block findBTerm core_clk] getBBox]
set x [expr {([$pin xMin] + $root_x) / 2}]
set y [expr {([$pin yMin] + $root_y) / 2}]
set column 0
foreach cell {u_gate0 u_gate1 u_merge} {
  set inst [$block findInst $core_mux.$cell]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $column * $dbu}] $y
  incr column
}
global_connect
detailed_placement
foreach cell {u_gate0 u_gate1 u_merge} {
  set inst [$block findInst $core_mux.$cell]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "cts: %s moved to %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# port budgets now count from the built tree
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl

estimate_parasitics -placement

# A gate is slower than the leaf buffer it stands for, and the wire from the leaf's parent to the pin can be long.
# Each memory gate therefore moves up the tree, one buffer level at a time, to the feed whose arrival at the memory
# pin comes nearest to the median arrival at the registers of its domain.
proc pin_arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {![string is double -strict $value]} { error "cts: no arrival at [[$iterm getInst] getName]" }
  return $value
}

# the aim is the median arrival at the registers of the domain, one register pin for each leaf
set targets [dict create]
foreach root [lsort -unique [lmap entry $::kvx_memory_feeds { lindex $entry 2 }]] {
  set arrivals {}
  foreach leaf [dict get $leaves_of $root] {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [pin_arrival $iterm]
        break
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  dict set targets $root [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "cts: median register arrival under %s %.1f ps over %d leaves" $root [dict get $targets $root] [llength $arrivals]]
}

foreach entry $::kvx_memory_feeds {
  lassign $entry name leaf_name root
  set gate [$block findInst $name]
  set leaf [$block findInst $leaf_name]
  set clock [$gate findITerm CLK]
  set memory_pin {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set memory_pin $iterm }
  }
  set target [dict get $targets $root]

  set feeds {}
  set buffer $leaf
  for {set level 0} {$level < 3} {incr level} {
    set feed [[$buffer findITerm A] getNet]
    lappend feeds $feed
    set driver [net_driver $feed]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
  }

  set best {}
  set best_error inf
  set tried {}
  foreach feed $feeds {
    $clock disconnect
    $clock connect $feed
    estimate_parasitics -placement
    set arrival [pin_arrival $memory_pin]
    lappend tried [format "%s %.1f" [$feed getName] [expr {$arrival - $target}]]
    if {abs($arrival - $target) < $best_error} {
      set best $feed
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  $clock disconnect
  $clock connect $best
  puts "cts: $name fed from [$best getName], memory pin against the median: [join $tried {, }] ps"
}
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
