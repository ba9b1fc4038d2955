set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells, placed here so that the legalization below covers them and the tree reaches the spare flops
source [file dirname [info script]]/spares.tcl

# clock wires estimated on M5
set_wire_rc -clock -layer M5

# The memory clock gates come off the clock nets before the tree is built and go back on a register leaf's parent
# afterwards, because the tree builder would otherwise put the memories on a macro tree clocked well ahead of the
# flops.
set ::kvx_memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set gated [$iterm getNet]
    if {$gated eq "NULL"} continue
    foreach driver [$gated getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} { error "cts: [$inst getName] is clocked by [$gate getName], not a clock gate" }
      set clock [$gate findITerm CLK]
      set net [$clock getNet]
      if {$net eq "NULL"} continue
      lappend ::kvx_memory_gates [list [$gate getName] [$net getName]]
      $clock disconnect
    }
  }
}
puts "cts: [llength $::kvx_memory_gates] memory clock gates taken off their roots"

# Each clock mux goes beside the clock pin it serves and is fixed there, so that the roots start at the pins
# and neither the tree builder nor repair drags a gate toward its loads.
set core [$block getCoreArea]
foreach {mux pin row} {u_clock_reset.u_rate_mux net400_clk 0 u_clock_reset.u_net_scan_mux net400_clk 1
                       u_clock_reset.u_core_scan_mux core_clk 0 u_clock_reset.u_apb_scan_mux pclk 0} {
  set box [[$block findBTerm $pin] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $dbu) + $row * $dbu}]
  set column 0
  foreach cell {u_gate0 u_gate1 u_merge} {
    set inst [$block findInst $mux.$cell]
    # the merge drives the whole tree below it, and the gate stage of the gated design leaves no time for a weak one
    if {$cell eq "u_merge"} { $inst swapMaster [[ord::get_db] findMaster OR2x6_ASAP7_75t_L] }
    $inst setLocation [expr {$x + $column * $dbu}] $y
    $inst setPlacementStatus PLACED
    incr column
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.u_[a-z_]+_mux\.u_(gate[01]|merge)$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cts: %s fixed at %.2f %.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
