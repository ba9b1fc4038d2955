set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The final DEF leaves out the routing obstructions, so they are made again as the flow made them: the keep-out
# on M1 to M4 over the hard placement blockage, and the M5 tracks over each memory's pin edge.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
if {[llength $keepout] != 1} {
  error "eco: expected one hard placement blockage for the keep-out, found [llength $keepout]"
}
set box [lindex $keepout 0]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# The memory pins are 24 nm squares on the pin edge, and the memories' M4 supply stripes stop 48 nm short of it.
# Where an M5 track runs over the pins, the router drops vias onto them whose M4 landing breaks the spacing to
# the stripe ends, so that track is closed along the pin edge and the pins are reached from the next one outside.
set layer [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set half_width [expr {[$layer getWidth] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_left {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_left [$box xMin]
    set pin_right [$box xMax]
    break
  }
  if {$pin_left eq {}} continue
  set box [$inst getBBox]
  set first [expr {int(ceil(double($pin_left - $half_width - $origin) / $step))}]
  for {set track $first} {$origin + $track * $step - $half_width < $pin_right} {incr track} {
    set x [expr {$origin + $track * $step}]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
    puts [format "route: M5 track at %.3f um closed along the pins of %s" [expr {double($x) / [$block getDbUnitsPerMicron]}] [$inst getName]]
  }
}
