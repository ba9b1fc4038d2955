set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(KVX_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set problems {}

# the island mix, one master for each spare, the tie of either flavour
set mix {
  flop_0  SDFHx1_ASAP7_75t_R
  flop_1  SDFHx1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  and2_0  AND2x2_ASAP7_75t_R
  or2_0   OR2x2_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  oai22_0 OAI22x1_ASAP7_75t_R
  xor2_0  XOR2x1_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_[RL]
}
set reach 25.0

# Spares that an ECO has wired into the logic, from a list with one instance a line under a comment line that
# says what the following spares serve
set used [dict create]
set used_path [expr {[info exists ::env(KVX_SPARES_USED)] ? $::env(KVX_SPARES_USED) : ""}]
if {$used_path ne ""} {
  set handle [open $used_path]
  set purpose ""
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string index $line 0] eq "#"} {
      set purpose [string trim [string range $line 1 end]]
    } elseif {![regexp {^spare_[0-9]+_[a-z0-9_]+$} $line]} {
      lappend problems "used list: unread line '$line'"
    } elseif {[dict exists $used $line]} {
      lappend problems "used list names $line twice"
    } elseif {$purpose eq ""} {
      lappend problems "used list names $line with no comment line above it"
    } else {
      dict set used $line $purpose
    }
  }
  close $handle
  if {![dict size $used]} { lappend problems "used list $used_path names no spare" }
  puts "used list $used_path: [dict size $used] spares"
}

# the cell and pin that drive a net, or the port, and nothing for a net that only a tie cell drives
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
  }
  return ""
}

proc net_loads {net} {
  if {$net eq "NULL"} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

# spares by island, and the block's flip-flops and latches (clock gates are neither)
set islands [dict create]
set registers {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> island cell]} {
    dict set islands $island $cell $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]} {
    lappend registers $inst
  }
}
if {![dict size $islands]} { lappend problems "no spare cell in the layout" }

# each island complete, its inputs on its own tie-low net, its outputs open and its flops clocked
set centres {}
set cells 0
foreach island [lsort -integer [dict keys $islands]] {
  set members [dict get $islands $island]
  incr cells [dict size $members]
  foreach cell [dict keys $members] {
    if {![dict exists $mix $cell]} { lappend problems "spare_${island}_$cell is not in the island mix" }
  }
  set low NULL
  if {[dict exists $members tielo]} {
    set low [[[dict get $members tielo] findITerm L] getNet]
    if {$low eq "NULL"} { lappend problems "spare_${island}_tielo drives no net" }
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set clock -
  dict for {cell master} $mix {
    if {![dict exists $members $cell]} {
      lappend problems "spare_${island}_$cell is missing"
      continue
    }
    set inst [dict get $members $cell]
    if {![string match $master [[$inst getMaster] getName]]} {
      lappend problems "spare_${island}_$cell is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} { lappend problems "spare_${island}_$cell is not placed" }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set name spare_${island}_$cell
    if {[dict exists $used $name]} {
      if {$cell eq "tielo"} { lappend problems "used list names the tie cell $name" }
      set wiring {}
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[dict exists $used $name] && $cell ne "tielo" && $pin ne "CLK"} {

        # A used flop may keep SI and SE on the tie until a chain is stitched through it in metal.
        if {[$iterm isInputSignal]} {
          set driver [net_driver $net]
          if {[string match flop_* $cell] && $pin in {SI SE} && $net eq $low} {
            lappend wiring "$pin tied"
          } elseif {$net ne "NULL" && $net eq $low} {
            lappend problems "$name/$pin is listed as used and is still on the island's tie"
          } elseif {$driver eq ""} {
            lappend problems "$name/$pin is listed as used and no logic drives it"
          } else {
            lappend wiring "$pin from $driver"
          }
        } elseif {[net_loads $net] == 0} {
          lappend problems "$name/$pin is listed as used and drives no load"
        } else {
          lappend wiring "$pin to [$net getName] ([net_loads $net] loads)"
        }
        continue
      }
      if {[string match flop_* $cell] && $pin eq "CLK"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          lappend problems "spare_${island}_$cell/CLK is on no clock net"
        } else {
          set clock [$net getName]
        }
      } elseif {$cell eq "tielo"} {
        continue
      } elseif {[$iterm isInputSignal]} {
        if {$low eq "NULL" || $net ne $low} { lappend problems "spare_${island}_$cell/$pin is not on the island's tie" }
      } elseif {$net ne "NULL"} {
        lappend problems "spare_${island}_$cell/$pin drives [$net getName]"
      }
    }
    if {[dict exists $used $name]} {
      puts "used: $name ([dict get $used $name]): [expr {[llength $wiring] ? [join $wiring {, }] : "nothing wired"}]"
      dict unset used $name
    }
  }
  if {$low ne "NULL"} {
    foreach iterm [$low getITerms] {
      set owner [[$iterm getInst] getName]
      if {![string match spare_${island}_* $owner]} { lappend problems "the tie of island $island also reaches $owner" }
    }
  }
  if {$x0 <= $x1} {
    dict set centres $island [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    puts [format "island %3d at %7.2f %7.2f um, %2d cells, flops clocked from %s" $island \
      [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [dict size $members] $clock]
  }
}

foreach name [dict keys $used] {
  lappend problems "used list names $name, which is no spare of the island mix in the layout"
}

# reach, from each register's cell centre to the centre of the nearest island's bounding box, in a straight line
set worst [list 0.0 - -]
set far {}
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  set nearest_island -
  dict for {island centre} $centres {
    lassign $centre island_x island_y
    set distance [expr {hypot($x - $island_x, $y - $island_y) / $dbu}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  if {$nearest > [lindex $worst 0]} { set worst [list $nearest [$inst getName] $nearest_island] }
  if {$nearest > $reach} {
    lappend far [format "%s at %.2f um from island %s, cell centre %.2f %.2f um" [$inst getName] $nearest \
      $nearest_island [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

puts [format "islands %d, spare cells %d, %.1f um2, %.2f%% of the standard-cell area of %.1f um2 (fill and decap aside)" \
  [dict size $islands] $cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
lassign $worst distance name island
puts [format "registers %d, worst distance to an island %.2f um at %s (island %s), limit %.0f um" \
  [llength $registers] $distance $name $island $reach]
foreach register [lrange $far 0 29] {
  puts "far: $register"
}
set reach_problems {}
if {[llength $far]} {
  lappend reach_problems [format "%d registers are farther than %.0f um from every island, the farthest %s at %.2f um" \
    [llength $far] $reach $name $distance]
}
set problems [concat $reach_problems $problems]
foreach problem [lrange $problems 0 19] {
  puts "problem: $problem"
}
if {[llength $problems] > 20} { puts "problem: [expr {[llength $problems] - 20}] more" }
if {[llength $problems]} {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
