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
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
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

# memories back on the register tree of their own clock, each at the nearest leaf
set leaves_of [dict create]
set memory_copies 0
foreach entry $::kvx_memory_clocks {
  lassign $entry name pin root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets $root]
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf [dict get $leaves_of $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "cts: no register leaf under $root for $name/$pin" }

  # Each memory gets a copy of the nearest leaf buffer beside its pin, fed from that leaf's parent, so that the
  # pin sees about the leaf's arrival while its load and wire stay off the leaf. Memories hung straight on a leaf
  # put its registers over the clock slew limit.
  set leaf [[net_driver $best] getInst]
  set copy [odb::dbInst_create $block [$leaf getMaster] "memory_clock_buffer_[incr memory_copies]"]
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  set best [odb::dbNet_create $block "memory_clock_net_$memory_copies"]
  $best setSigType CLOCK
  [$copy findITerm Y] connect $best
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from the nearest leaf buffer" $name $pin [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
source [file dirname [info script]]/modes.tcl

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
