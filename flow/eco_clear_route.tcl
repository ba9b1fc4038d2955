read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KVX_ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The final DEF leaves out the routing obstructions, so they are made again as the flow made them: the keep-out
# on M1 to M4 over the hard placement blockage, and the M5 tracks over each memory's pin edge.
if {[llength [$block getObstructions]] == 0} {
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

  set layer [$tech findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set half_width [expr {[$layer getWidth] / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_left {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      set pin_left [$pin_box xMin]
      set pin_right [$pin_box xMax]
      break
    }
    set box [$inst getBBox]
    set first [expr {int(ceil(double($pin_left - $half_width - $origin) / $step))}]
    for {set track $first} {$origin + $track * $step - $half_width < $pin_right} {incr track} {
      set x [expr {$origin + $track * $step}]
      odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
    }
  }
}
puts "eco: [llength [$block getObstructions]] routing obstructions"

# layers as the flow routed them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every net whose pins changed loses its wires, the new nets have none, and all others keep theirs.
global_route -start_incremental
set changed [open $::env(KVX_ECO_CHANGED)]
set names [split [string trim [read $changed]] \n]
close $changed
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed changed nets destroyed"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas
write_def $::env(KVX_ECO_OUTPUT)
