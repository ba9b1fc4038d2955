# Spare cells go in after placement and ahead of the tree builder, so that the placed netlist holds none of them
# and the tree reaches the spare flops.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# island mix: name, master and count, every cell RVT and clear of the don't-use list
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  and2  AND2x2_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
}

# the tie cell of the flavour that the design's own ties use
set tie_master TIELOx1_ASAP7_75t_R
foreach inst [$block getInsts] {
  if {[string match TIELOx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    set tie_master [[$inst getMaster] getName]
    break
  }
}

# cluster shape: rows as wide as the two flops side by side
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
set cluster_rows 1
set line 0
set cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells ${kind}_$index $master
  }
}
lappend cells tielo $tie_master
set row_limit [expr {2 * [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]}]
foreach {cell master} $cells {
  set width [[$db findMaster $master] getWidth]
  if {$line + $width > $row_limit} {
    incr cluster_rows
    set line 0
  }
  incr line $width
  set cluster_width [expr {max($cluster_width, $line)}]
}
set cluster_height [expr {$cluster_rows * $row_height}]

# Areas an island must keep clear of: the memories, the placement blockages (the keep-out and the channels' soft
# blockages) and the pin bands along the die edges, where the port buffers sit. A grid point is dropped when its
# cluster, with a micron of clearance, touches one of them or leaves the rows, which are cut around each memory
# by its halo and around the keep-out.
set pin_band [expr {round(5.0 * $dbu)}]
set clearance [expr {round(1.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$blockage isSoft] ? "channel" : "keep-out"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend blocked [list "pin band" [$die xMin] [$die yMin] [expr {[$die xMin] + $pin_band}] [$die yMax]]
lappend blocked [list "pin band" [expr {[$die xMax] - $pin_band}] [$die yMin] [$die xMax] [$die yMax]]
lappend blocked [list "pin band" [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $pin_band}]]
lappend blocked [list "pin band" [$die xMin] [expr {[$die yMax] - $pin_band}] [$die xMax] [$die yMax]]
set row_spans [dict create]
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Grid of whole steps over the core of at most 20 um, with its points half a step in from the core edges, so
# that the corner islands sit about 10 um inside the corners.
set pitch 20.0
set columns [expr {int(ceil([$core dx] / $dbu / $pitch))}]
set rows [expr {int(ceil([$core dy] / $dbu / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]

# clock root nets, the merge gates' outputs of the scan muxes
set roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.u_([a-z]+)_scan_mux\.u_merge$} [$inst getName] -> domain]} {
    dict set roots [[[$inst findITerm Y] getNet] getName] $domain
  }
}
if {[dict size $roots] == 0} { error "spares: no clock root found" }

# Each register's domain, from its clock net back through clock gates and buffers to a root. Registers on
# another clock (the clock muxes' own) count for none.
set domain_of_net $roots
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  set path {}
  while {![dict exists $domain_of_net [$net getName]]} {
    lappend path [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set next NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      dict set domain_of_net [$net getName] none
      break
    }
    set net $next
  }
  set domain [dict get $domain_of_net [$net getName]]
  foreach name $path { dict set domain_of_net $name $domain }
  if {$domain eq "none"} continue
  set box [$inst getBBox]
  lappend registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain
}

# registers within this distance of an island count toward its clock
set reach [expr {25.0 * $dbu}]

# shared with the procedures below, since a hook is sourced inside a procedure of the flow
set ::spare_registers $registers
set ::spare_reach $reach
set ::spare_roots $roots
set ::spare_cells $cells
set ::spare_row_height $row_height
set ::spare_dbu $dbu
set ::spare_area 0.0

# the clock that most registers within reach of a point have, the core clock where none is near
proc spare_clock {x y} {
  set counts [dict create]
  foreach {register_x register_y domain} $::spare_registers {
    if {hypot($register_x - $x, $register_y - $y) <= $::spare_reach} { dict incr counts $domain }
  }
  set clock core
  set most 0
  dict for {domain count} $counts {
    if {$count > $most} {
      set clock $domain
      set most $count
    }
  }
  return [list $clock $most]
}

# One island from its lower left corner, in rows of at most the given width. Every input is on the island's tie,
# the flops' clock on the domain's root and every output open. Repair must neither use nor size the spare gates,
# and a dont_touch flop would stop the tree builder.
proc spare_island {island left bottom row_limit clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_net [$block findNet [lindex [dict keys [dict filter $::spare_roots value $clock]] 0]]
  set prefix spare_$island
  set low [odb::dbNet_create $block ${prefix}_low]
  set cell_x $left
  set cell_y $bottom
  foreach {cell master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$cell_x + [$master getWidth] > $left + $row_limit} {
      set cell_x $left
      incr cell_y $::spare_row_height
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$cell]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [$master getWidth]
    set ::spare_area [expr {$::spare_area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$cell eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {[string match flop_* $cell] && $pin eq "CLK"} {
        $iterm connect $root_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    if {![string match flop_* $cell]} { set_dont_touch [get_cells ${prefix}_$cell] }
  }
  set_dont_touch [get_nets ${prefix}_low]
}

# islands, row by row from the south-west
set island 0
set grid_centres {}
set skipped {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]

    # cluster on whole rows and sites around the grid point
    set left [expr {[$core xMin] + (($x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + (($y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set x0 [expr {$left - $clearance}]
    set y0 [expr {$bottom - $clearance}]
    set x1 [expr {$left + $cluster_width + $clearance}]
    set y1 [expr {$bottom + $cluster_height + $clearance}]
    set obstacle {}
    foreach area $blocked {
      lassign $area what area_x0 area_y0 area_x1 area_y1
      if {$x0 < $area_x1 && $area_x0 < $x1 && $y0 < $area_y1 && $area_y0 < $y1} {
        set obstacle $what
        break
      }
    }
    set row_y [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
    while {$obstacle eq "" && $row_y < $y1} {
      set on_row 0
      if {[dict exists $row_spans $row_y]} {
        foreach span [dict get $row_spans $row_y] {
          if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { set on_row 1 }
        }
      }
      if {!$on_row} { set obstacle "off the rows" }
      incr row_y $row_height
    }
    if {$obstacle ne ""} {
      lappend skipped [format "%.1f %.1f (%s)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $obstacle]
      continue
    }

    lassign [spare_clock $x $y] clock most
    spare_island $island $left $bottom $row_limit $clock
    lappend grid_centres [expr {$left + $cluster_width / 2}] [expr {$bottom + $cluster_height / 2}]
    puts [format "spares: island %d at %.2f %.2f um, %s clock, %d registers within %.0f um" $island \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $most [expr {$reach / $dbu}]]
    incr island
  }
}

# The grid leaves the memory channels out, but registers that read the memories stand in some of them. Each channel
# with a register farther than 20 um from every grid island gets an island of its own at the middle of its
# registers, packed into the width of the channel's rows. The 5 um under the limit of 25 um is left for the cells
# that repair and legalization move later.
set grid_islands $island
set far_limit [expr {20.0 * $dbu}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set inside {}
  set out_of_reach 0
  foreach {register_x register_y domain} $registers {
    if {$register_x > [$box xMin] && $register_x < [$box xMax] && $register_y > [$box yMin] && $register_y < [$box yMax]} {
      lappend inside $register_y
      set nearest inf
      foreach {island_x island_y} $grid_centres {
        set nearest [expr {min($nearest, hypot($register_x - $island_x, $register_y - $island_y))}]
      }
      if {$nearest > $far_limit} { incr out_of_reach }
    }
  }
  if {!$out_of_reach} continue

  # The channel's row halfway between its lowest and highest register, which keeps the farthest one nearest, and
  # the rows that the island takes in its width. The median left a register 25.8 um away in a channel whose
  # registers spread from 3.8 to 29.7 um.
  set inside [lsort -integer $inside]
  set y [expr {([lindex $inside 0] + [lindex $inside end]) / 2}]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set span {}
  foreach candidate [dict get $row_spans $row_y] {
    if {[lindex $candidate 0] <= $middle && [lindex $candidate 1] >= $middle} { set span $candidate }
  }
  if {$span eq ""} { error "spares: the channel at [$box xMin] [$box yMin] has no row at $row_y" }
  set left [expr {max([lindex $span 0], [$box xMin])}]
  set right [expr {min([lindex $span 1], [$box xMax])}]
  set line 0
  set channel_rows 1
  foreach {cell master} $cells {
    set width [[$db findMaster $master] getWidth]
    if {$line + $width > $right - $left} {
      incr channel_rows
      set line 0
    }
    incr line $width
  }
  set bottom [expr {$row_y - ($channel_rows / 2) * $row_height}]
  for {set row_y $bottom} {$row_y < $bottom + $channel_rows * $row_height} {incr row_y $row_height} {
    set covered 0
    if {[dict exists $row_spans $row_y]} {
      foreach candidate [dict get $row_spans $row_y] {
        if {[lindex $candidate 0] <= $left && [lindex $candidate 1] >= $right} { set covered 1 }
      }
    }
    if {!$covered} { error "spares: the channel at [$box xMin] [$box yMin] has no row over the island at $row_y" }
  }

  set x [expr {($left + $right) / 2}]
  lassign [spare_clock $x $y] clock most
  spare_island $island $left $bottom [expr {$right - $left}] $clock
  puts [format "spares: island %d in the channel at %.2f %.2f um, %d rows, %s clock, %d of its %d registers out of reach" \
    $island [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $channel_rows $clock $out_of_reach [llength $inside]]
  incr island
}
global_connect

foreach point $skipped {
  puts "spares: grid point $point left out"
}
puts [format "spares: %d islands, %d on a %d x %d grid of %.2f x %.2f um and %d in channels, %d cells, %.1f um2" \
  $island $grid_islands $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {$island - $grid_islands}] \
  [expr {$island * [llength $cells] / 2}] $::spare_area]
