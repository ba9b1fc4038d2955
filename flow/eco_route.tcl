read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KVX_ECO_INPUT)
source [file dirname [info script]]/eco_obstructions.tcl
puts "eco: [llength [$block getObstructions]] routing obstructions"

# the changed nets lose their wires
set changed_file [open $::env(KVX_ECO_CHANGED)]
set changed [split [string trim [read $changed_file]] \n]
close $changed_file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every other net is held as special wiring, which the router keeps as it is and routes around. Its segments
# and vias become boxes of the same size, each segment with truncated ends, so that it keeps its drawn extent.
# The direction is given by number (1 horizontal, 2 vertical), which is how the Tcl binding takes it.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[lsearch -exact $changed [$net getName]] >= 0} continue
  set wire [odb::dbSWire_create $net ROUTED]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      odb::dbSBox_create $wire $via $x $y STRIPE
    } else {
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      set direction [expr {$width >= $height ? 1 : 2}]
      odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE \
        $direction
    }
    incr boxes
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $boxes boxes"

# the changed nets on M5 and below
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M5 -clock $::env(MIN_ROUTING_LAYER)-M5
global_route -verbose
detailed_route -output_drc $::env(KVX_ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer M5 \
  -verbose 1

set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco: $name has no wire"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted changed nets without wires"
}
write_def $::env(KVX_ECO_OUTPUT)
