set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(KVX_SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock root of a register: its clock net followed back through buffers, inverters and clock gates. A gate is
# open in shift (scan_en is its test enable), so the registers behind it share the root of its input clock.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [$source getName] }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# scan flops with their place and clock root
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_root $inst]]
}
set total [llength $flops]
if {$total < $chain_count} { error "scan: $total scan flops for $chain_count chains" }

# chain lengths that differ by one at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# four columns of four chains, cut by count so that each chain covers one patch of the core
set columns 4
set rows [expr {$chain_count / $columns}]
set clusters {}
set by_x [lsort -real -index 1 $flops]
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set column_lengths [lrange $lengths [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]]
  set column_size [tcl::mathop::+ {*}$column_lengths]
  set by_y [lsort -real -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set row_start 0
  foreach length $column_lengths {
    lappend clusters [lrange $by_y $row_start [expr {$row_start + $length - 1}]]
    incr row_start $length
  }
}

# within a patch, one clock root after the other, each walked in rows of 5 um that turn at every end
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    set band [expr {int([lindex $flop 2] / 5.0)}]
    set key [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $band $key $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A synchronizer's first stage shifts straight into its second stage, so that it feeds that flop alone and no
# chain ends on it. The second stage joins the first one's patch, which moves a chain's length by one at most.
proc second_stage {flop} {
  set name [[lindex $flop 0] getName]
  if {![regsub {\.sync_meta} $name .q second]} { return {} }
  set inst [[ord::get_db_block] findInst $second]
  if {$inst eq "NULL"} { error "scan: no second stage $second after $name" }
  return $inst
}

set seconds [dict create]
foreach cluster $clusters {
  foreach flop $cluster {
    set inst [second_stage $flop]
    if {$inst ne {}} { dict set seconds [$inst getName] $flop }
  }
}
set paired {}
foreach cluster $clusters {
  set kept {}
  set moved {}
  foreach flop $cluster {
    if {![dict exists $seconds [[lindex $flop 0] getName]]} { lappend kept $flop }
  }
  foreach flop $cluster {
    set inst [second_stage $flop]
    if {$inst eq {}} continue
    foreach candidate $flops {
      if {[lindex $candidate 0] eq $inst} { lappend moved $candidate }
    }
  }
  lappend paired [concat $kept $moved]
}
set clusters $paired

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cluster [lindex $clusters $chain]
  set roots [lsort -unique [lmap flop $cluster { lindex $flop 3 }]]
  set walk {}
  foreach root $roots {
    lappend walk {*}[serpentine [lsearch -all -inline -exact -index 3 $cluster $root]]
  }
  set order {}
  foreach flop $walk {
    if {[dict exists $seconds [[lindex $flop 0] getName]]} continue
    lappend order $flop
    set inst [second_stage $flop]
    if {$inst ne {}} {
      lappend order [lsearch -inline -exact -index 0 $cluster $inst]
    }
  }
  if {[llength $order] != [llength $cluster]} { error "scan: chain $chain lost flops while pairing synchronizer stages" }

  # stitch, with a lockup latch on the launching clock wherever the clock root changes
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous {}
  foreach flop $order {
    lassign $flop inst x y root
    if {$previous ne {} && [lindex $previous 3] ne $root} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_${chain}_$lockups"]
      $latch setLocation [expr {round(($x + [lindex $previous 1]) / 2 * $dbu)}] [expr {round(($y + [lindex $previous 2]) / 2 * $dbu)}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    set previous $flop
  }

  # the chain output replaces the tie that held the port low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set tie [driver_of $tie_net]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous_net

  puts $report [format "chain %2d: %5d flops, clock roots %s, first %s, last %s" $chain [llength $order] \
    [join $roots ","] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
puts $report "lockup latches: $lockups"
close $report

# the latches come after the grid, so they join the supply nets here
global_connect
set sizes [lsort -integer [lmap cluster $clusters { llength $cluster }]]
puts "scan: $total flops in $chain_count chains of [lindex $sizes 0] to [lindex $sizes end], $lockups lockup latches"
