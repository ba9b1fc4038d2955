set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# keep-out for the droop and process monitor, on M1 to M4 and with no cells under it
set keepout_size 15.0
set keepout_x [expr {0.40 * $die_width - $keepout_size / 2}]
set keepout_y [expr {0.50 * $die_height - $keepout_size / 2}]
set keepout [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# rows are split around it, so that no tap or end cap lands inside
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set left_sites [expr {($keepout_left - $x) / $site_width}]
  set right_x [expr {$x + (($keepout_right - $x + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_width
  }
}
puts [format "keep-out: %.2f %.2f %.2f %.2f um on M1 to M4" $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# every memory has its pins on the west edge, so MY turns them east
proc memories {master {unit *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $unit [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# place_macro puts the pins on the routing tracks, which can push a memory past the core edge by a step
proc place_memory {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax]} {
    set y [expr {$y - double([$box yMax] - [$core yMax]) / $dbu - 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin]} {
    set y [expr {$y + double([$core yMin] - [$box yMin]) / $dbu + 0.048}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %s %s at %.3f %.3f %.3f %.3f" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

proc channel {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set landing [memories fakeregfile_128x64]
set tracker [memories fakeram7_128x64]
set translator [memories fakeram_256x64 u_admission.*]
set readiness [memories fakeram_256x64 u_egress.*]
if {[llength $landing] != 8 || [llength $tracker] != 2 || [llength $translator] != 2 || [llength $readiness] != 1} {
  error "macro placement expects 8 landing, 2 tracker, 2 translator and 1 readiness memories, found [llength $landing], [llength $tracker], [llength $translator], [llength $readiness]"
}

set pin_channel 6.0
set landing_width 8.36
set landing_height 33.6
set tracker_height 21.6
set table_height 42.0

# landing buffer, lanes 0 to 3 on the south edge and 4 to 7 on the north edge, facing east toward the read pipeline
set landing_start [expr {max(0.25 * $die_width, $core_left)}]
foreach name $landing index {0 1 2 3 4 5 6 7} {
  set x [expr {$landing_start + ($index % 4) * ($landing_width + $pin_channel)}]
  if {$index < 4} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $landing_height}]
  }
  lassign [place_memory $name $x $y MY] left right
  channel $right $y [expr {$right + $pin_channel}] [expr {$y + $landing_height}]
}
set row_end [expr {$right + $pin_channel}]

# tracker pair on the north edge, each facing its twin across one channel
set y [expr {$core_top - $tracker_height}]
lassign [place_memory [lindex $tracker 0] $row_end $y MY] left pair_channel
lassign [place_memory [lindex $tracker 1] [expr {$pair_channel + $pin_channel}] $y R0] left tracker_end
channel $pair_channel $y [expr {$pair_channel + $pin_channel}] $core_top

# translator pair on the south edge, likewise
lassign [place_memory [lindex $translator 0] $row_end $core_bottom MY] left pair_channel
place_memory [lindex $translator 1] [expr {$pair_channel + $pin_channel}] $core_bottom R0
channel $pair_channel $core_bottom [expr {$pair_channel + $pin_channel}] [expr {$core_bottom + $table_height}]

# readiness on the north edge near 80% of the width, facing the event registers in the north-east corner
set table_width 16.72
set y [expr {$core_top - $table_height}]
set x [expr {max(0.80 * $die_width - $table_width / 2, $tracker_end)}]
lassign [place_memory [lindex $readiness 0] $x $y MY] left right
channel $right $y [expr {$right + $pin_channel}] $core_top
