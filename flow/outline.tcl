# die and core from the synthesized area, unless the outline is already frozen in the configuration
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  puts "outline: frozen at die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# (aspect * h - 2 * margin) * (h - 2 * margin) = core area, solved for the die height h
set aspect $::env(KVX_ASPECT)
set margin $::env(KVX_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $::env(KVX_UTILIZATION)}]
set b [expr {2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Core on whole rows and sites, die around it. The row count is odd, so that the 15 um keep-out at mid-height has
# its edges 0.195 um from the nearest rails outside it, and their via stacks keep their spacing to it.
set row_height 0.270
set site_width 0.054
set core_rows [expr {2 * round((($die_height - 2 * $margin) / $row_height - 1) / 2.0) + 1}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
