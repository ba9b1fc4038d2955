set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(KVX_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set failures 0
set passes 0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

# a check that cannot run fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

proc um {value} {
  expr {$value / $::dbu}
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# outline
check outline {
  set ratio [expr {$die_width / $die_height}]
  verdict outline [expr {abs($ratio - 1.6) <= 0.016}] [format "die %.3f x %.3f um, %.4f:1 (1.6:1 within 1%%)" $die_width $die_height $ratio]
}

# starting utilization, from the synthesized cells and the memories over the core
check utilization {
  set netlist [open $::env(KVX_NETLIST)]
  set area 0.0
  set count 0
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  close $netlist
  if {$count == 0} { error "no cell of the libraries found in $::env(KVX_NETLIST)" }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%d synthesized cells and memories, %.1f um2 over a core of %.1f um2: %.2f%% (52%% within 1 point)" $count $area $core_area $utilization]

  set placed 0.0
  foreach inst [$block getInsts] {
    if {[string match "FILL*" [[$inst getMaster] getName]]} continue
    set placed [expr {$placed + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  puts [format "note: the placed design fills %.2f%% of the core" [expr {100.0 * $placed / $core_area}]]
}

# keep-out: 15 x 15 um at 40% of the width and mid-height, placement and M1 to M4 blocked, nothing inside
check keep-out {
  set x0 [expr {round((0.40 * $die_width - 7.5) * $dbu)}]
  set y0 [expr {round((0.50 * $die_height - 7.5) * $dbu)}]
  set x1 [expr {round((0.40 * $die_width + 7.5) * $dbu)}]
  set y1 [expr {round((0.50 * $die_height + 7.5) * $dbu)}]
  set target [odb::Rect]
  $target init $x0 $y0 $x1 $y1
  set tolerance [expr {round(0.1 * $dbu)}]
  proc covers {box x0 y0 x1 y1 tolerance} {
    expr {[$box xMin] <= $x0 + $tolerance && [$box yMin] <= $y0 + $tolerance && [$box xMax] >= $x1 - $tolerance && [$box yMax] >= $y1 - $tolerance}
  }
  set placement 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $x0 $y0 $x1 $y1 $tolerance]} { set placement 1 }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox] $x0 $y0 $x1 $y1 $tolerance]} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4} { expr {$layer in $layers ? [continue] : $layer} }]
  set inside [lmap inst [$block getInsts] { expr {[overlap [$inst getBBox] $target] ? [$inst getName] : [continue]} }]
  set rows [lmap row [$block getRows] { expr {[overlap [$row getBBox] $target] ? [$row getName] : [continue]} }]
  verdict keep-out [expr {$placement && ![llength $missing] && ![llength $inside] && ![llength $rows]}] \
    [format "%.2f %.2f %.2f %.2f um, placement blockage %s, routing blockage missing on {%s}, %d cells and %d rows inside %s" \
      [um $x0] [um $y0] [um $x1] [um $y1] [expr {$placement ? "present" : "missing"}] $missing [llength $inside] [llength $rows] [lrange $inside 0 4]]
}

# pins by edge
check pins {
  set rules {
    west {rx_* net400_clk net200_clk net_rst_n net_rate_sel}
    east {noc_*}
    north {evt_* rtx_* apb_* pclk preset_n}
    south {scan_* core_clk core_rst_n}
  }
  set wrong {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {edge patterns} $rules {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
      }
    }
    set edge none
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} continue
      set box [$bpin getBBox]
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box xMax] >= [$die xMax]} { set edge east }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      if {[$box yMin] <= [$die yMin]} { set edge south }
    }
    incr counted
    if {$edge ne $expected} { lappend wrong "$name on $edge, wanted $expected" }
  }
  verdict pins [expr {$counted > 0 && ![llength $wrong]}] "$counted signal pins, [llength $wrong] on the wrong edge [lrange $wrong 0 5]"
}

# memories, as the floorplan places them
check macros {
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set problems {}
  set core_top [$core yMax]
  set core_bottom [$core yMin]
  set landing_x {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu / $die_width}]
    set north [expr {[$box yMax] <= $core_top && $core_top - [$box yMax] <= 0.3 * $dbu}]
    set south [expr {[$box yMin] >= $core_bottom && [$box yMin] - $core_bottom <= 0.3 * $dbu}]
    if {$orient ni {R0 MY}} { lappend problems "$name has orientation $orient" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < $core_bottom || [$box yMax] > $core_top} {
      lappend problems "$name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} { lappend problems "$name is not fixed" }
    switch -glob -- "$master $name" {
      "fakeregfile_128x64 *" {
        set role landing
        if {$orient ne "MY"} { lappend problems "$name faces west" }
        if {!$north && !$south} { lappend problems "$name is on neither the north nor the south edge" }
        if {$centre < 0.20 || $centre > 0.60} { lappend problems [format "%s at %.2f of the width" $name $centre] }
        lappend landing_x [$box xMax]
      }
      "fakeram7_128x64 *" {
        set role tracker
        if {!$north} { lappend problems "$name is not on the north edge" }
      }
      "fakeram_256x64 u_admission.*" {
        set role translator
        if {!$south} { lappend problems "$name is not on the south edge" }
      }
      "fakeram_256x64 u_egress.*" {
        set role readiness
        if {!$north} { lappend problems "$name is not on the north edge" }
        if {$centre < 0.75 || $centre > 0.90} { lappend problems [format "%s at %.2f of the width" $name $centre] }
      }
      default {
        set role other
        lappend problems "$name ($master) has no place in the floorplan"
      }
    }
    dict lappend roles $role $inst
  }
  foreach {role count} {landing 8 tracker 2 translator 2 readiness 1} {
    if {![dict exists $roles $role] || [llength [dict get $roles $role]] != $count} {
      lappend problems "expected $count $role memories"
    }
  }
  if {[llength $landing_x]} {
    set row_end [tcl::mathfunc::max {*}$landing_x]
    foreach role {tracker translator readiness} {
      if {![dict exists $roles $role]} continue
      foreach inst [dict get $roles $role] {
        if {[[$inst getBBox] xMin] < $row_end} { lappend problems "[$inst getName] is not east of the landing row" }
      }
    }
  }

  # no overlap, and each pin face has 5 um of channel under a soft blockage, alone or shared with a facing twin
  set channel [expr {round(5.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      if {$other ne $inst && [overlap $box [$other getBBox]]} { lappend problems "[$inst getName] overlaps [$other getName]" }
    }
    set face [odb::Rect]
    if {[$inst getOrient] eq "MY"} {
      $face init [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]
    } else {
      $face init [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]
    }
    if {[$face xMin] < [$core xMin] || [$face xMax] > [$core xMax]} { lappend problems "[$inst getName] faces the core edge" }
    foreach other $macros {
      if {[overlap $face [$other getBBox]]} { lappend problems "[$inst getName] has no channel before [$other getName]" }
    }
    set soft 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft] && [overlap $face [$blockage getBBox]]} { set soft 1 }
    }
    if {!$soft} { lappend problems "[$inst getName] has no soft blockage over its channel" }
  }
  verdict macros [expr {![llength $problems]}] "[llength $macros] memories, [llength $problems] problems [lrange $problems 0 5]"
}

# Each memory clock pin is driven by a clock gate, fixed beside the pin on the macro's pin face: outside the
# macro, within the 5 um channel and within 3 um of the pin's height.
check memory-gates {
  set problems {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      set gate NULL
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} { set gate [$driver getInst] }
        }
      }
      if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        lappend problems "$pin_name has no clock gate"
        continue
      }
      incr gates
      set box [$gate getBBox]
      set pin [$iterm getBBox]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      if {[$pin xMax] >= [$outline xMax]} {
        set gap [expr {[$box xMin] - [$outline xMax]}]
      } else {
        set gap [expr {[$outline xMin] - [$box xMax]}]
      }
      set height [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
      if {[$gate getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend problems "[$gate getName] is not fixed" }
      if {$gap < 0 || $gap > 5.0 * $dbu} { lappend problems [format "%s is %.2f um off the pin face of %s" [$gate getName] [um $gap] $pin_name] }
      if {$height > 3.0 * $dbu} { lappend problems [format "%s is %.2f um from the height of %s" [$gate getName] [um $height] $pin_name] }
    }
  }
  if {$gates != 21} { lappend problems "$gates memory clock gates, 21 wanted" }
  verdict memory-gates [expr {![llength $problems]}] "$gates memory clock gates, [llength $problems] problems [lrange $problems 0 5]"
}

# scan chains, traced from each scan input through buffers to its output
proc net_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "NULL"} { return [$net getName] }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} { return [$source getName] }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

check scan {
  set chains 0
  set lengths {}
  set problems {}
  set chained 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    incr chains
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set visited {}
    set ended 0
    while {$net ne "NULL" && [llength $visited] < 100000} {
      set next NULL
      set reached 0
      set search [list $net]
      while {[llength $search] && $next eq "NULL"} {
        set search [lassign $search current]
        if {"scan_out\[$index\]" in [lmap bterm [$current getBTerms] { $bterm getName }]} { set reached 1 }
        foreach iterm [net_loads $current] {
          set inst [$iterm getInst]
          set cell [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend flops $inst
            set next [[$inst findITerm QN] getNet]
          } elseif {[string match DLL* $cell] && $pin eq "D"} {
            lappend flops latch
            set next [[$inst findITerm Q] getNet]
          } elseif {[regexp {^(BUF|INV)} $cell]} {
            lappend search [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq "NULL" && $reached} {
        set ended 1
        break
      }
      if {$next in $visited} { lappend problems "chain $index loops"; break }
      lappend visited $next
      set net $next
    }
    if {!$ended} { lappend problems "chain $index does not reach scan_out\[$index\]" }
    set registers [lsearch -all -inline -not -exact $flops latch]
    lappend lengths [llength $registers]
    incr chained [llength [lmap inst $registers { expr {[string match spare_* [$inst getName]] ? [continue] : $inst} }]]

    # a change of clock root needs a lockup latch
    set previous ""
    set latch 0
    foreach element $flops {
      if {$element eq "latch"} { set latch 1; continue }
      set root [clock_root $element]
      if {$previous ne "" && $root ne $previous && !$latch} { lappend problems "chain $index changes clock root at [$element getName] without a lockup latch" }
      set previous $root
      set latch 0
    }
    if {[llength $registers] && [string match *sync_meta* [[lindex $registers end] getName]]} {
      lappend problems "chain $index ends on the synchronizer stage [[lindex $registers end] getName]"
    }
  }
  set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]

  # Spare flops join no chain. Their D, SI and SE are tied low, so that a register made from one by a metal-only
  # change can be stitched into a chain in the same change.
  set spare_flops [lmap inst $scan_flops { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
  set scan_flops [lmap inst $scan_flops { expr {[string match spare_* [$inst getName]] ? [continue] : $inst} }]
  foreach inst $scan_flops {
    if {[string match u_clock_reset.u_*_mux.* [$inst getName]] || [string match u_clock_reset.u_*_rst.* [$inst getName]]} {
      lappend problems "[$inst getName] is a clock-mux or reset synchronizer in a chain"
    }
  }
  if {$chained != [llength $scan_flops]} { lappend problems "$chained of [llength $scan_flops] scan flops are on a chain" }
  if {$chains != 16} { lappend problems "$chains chains, 16 wanted" }
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  if {$shortest == 0 || $longest > 1.10 * $shortest} { lappend problems "chain lengths $shortest to $longest differ by more than 10%" }
  verdict scan [expr {![llength $problems]}] "$chains chains of $shortest to $longest flops, [llength $spare_flops] spare flops left out, [llength $problems] problems [lrange $problems 0 5]"
}

# every supply pin of every cell and memory on its supply net
check supply {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  verdict supply [expr {![llength $open]}] "[llength $open] supply pins off their net [lrange $open 0 5]"
}

# routing layers: signals on M1 to M7 in the flow settings and the design, supply mesh on M8 and M9
check layers {
  set config [open $::env(KVX_FLOW_CONFIG)]
  set settings [read $config]
  close $config
  if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top]} { error "MAX_ROUTING_LAYER is not set" }
  if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> bottom]} { error "MIN_ROUTING_LAYER is not set" }
  set problems {}
  if {$top ne "M7"} { lappend problems "signals reach $top" }
  set high {}
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { lappend high [$net getName] }
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} { lappend problems "no supply strap on $layer" }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
      }
    }
  }
  if {[llength $high]} { lappend problems "[llength [lsort -unique $high]] signal nets above M7" }
  verdict layers [expr {![llength $problems]}] "signals $bottom to $top, supply straps on [lsort [dict keys $supply_layers]], [llength $problems] problems [lrange [lsort -unique $problems] 0 5]"
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures} { exit 1 }
