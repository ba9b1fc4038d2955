# Each memory clock gate goes beside its clock pin, on the macro's pin face, at the nearest free legal site,
# and is fixed there so that neither placement nor the tree moves it away from the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc free_at {block box} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set other [$inst getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 0
    }
  }
  return 1
}

set fixed_gates 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set outline [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set gate [clock_gate_of $iterm]
    if {$gate eq "NULL"} { error "memory gates: [$memory getName]/[[$iterm getMTerm] getName] has no clock gate" }

    # the clock pin alone is 25 fF, so the gate is the strongest that fits a row of the pin channel
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {[$pin xMax] >= [$outline xMax]}]

    # the free site nearest the pin, in the rows beside the pin face
    set best {}
    set best_distance inf
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) > 3 * $height} continue
      if {$east && [$row_box xMax] <= [$outline xMax]} continue
      if {!$east && [$row_box xMin] >= [$outline xMin]} continue
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x row_y
      for {set step 0} {$step < 40} {incr step} {
        if {$east} {
          set x [expr {max($row_x, [$outline xMax]) + $step * $site}]
          set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
        } else {
          set x [expr {min([$row_box xMax], [$outline xMin]) - $width - $step * $site}]
          set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        }
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} break
        set box [odb::Rect]
        $box init $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]
        if {![free_at $block $box]} continue
        set distance [expr {abs($x + $width / 2 - ($east ? [$outline xMax] : [$outline xMin])) + abs($row_y + $height / 2 - $pin_y)}]
        if {$distance < $best_distance} {
          set best [list $x $row_y [$row getOrient]]
          set best_distance $distance
        }
        break
      }
    }
    if {$best eq {}} { error "memory gates: no free site beside [$memory getName]/[[$iterm getMTerm] getName]" }
    lassign $best x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    incr fixed_gates
    puts [format "memory gates: %s fixed at %.2f %.2f, %.2f um from %s/%s" [$gate getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}] [$memory getName] [[$iterm getMTerm] getName]]
  }
}
puts "memory gates: $fixed_gates fixed beside their clock pins"
