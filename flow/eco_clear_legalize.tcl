# fill cells out of the rows, kept by name, master, place and orientation
proc take_fillers {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fillers
}

# Only the given cells move, into sites that fill cells held. Every fill cell that none of them overlaps goes
# back under its own name, and the gaps left are filled under the given prefix. Returns the count of fill cells
# removed.
proc legalize {added fillers fill_prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    set master [$db findMaster $master]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      incr removed
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $fill_prefix $::env(FILL_CELLS)

  # supplies of the new cells
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  return $removed
}
