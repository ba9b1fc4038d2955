read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KVX_ECO_START)
set block [ord::get_db_block]
set changed {}

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master $inst]]} {
    error "eco: [$inst getName] is a [master $inst], where $pattern was expected"
  }
}

# the cell at the head of a chain of buffers and inverters, with the number of inversions on the way
proc source_of {net} {
  set inversions 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return [list NULL $inversions]
    }
    set name [master $inst]
    if {[string match BUF* $name]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $name]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list $inst $inversions]
    }
  }
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc mark_changed {net} {
  global changed
  if {[lsearch -exact $changed [$net getName]] < 0} {
    lappend changed [$net getName]
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    mark_changed $net
  }
  puts [format "eco: %s/%s from %s to %s" [$inst getName] $pin \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# The c3 registers' outputs lie on the tracker's critical paths, so the new logic takes each one from the hold
# buffer that drives its scan path, whose loads are only further hold buffers and a scan input.
proc scan_copy {net} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [master $inst]]} continue
    set copy [pin_net $inst Y]
    set scan_only 1
    foreach load [loads $copy] {
      set pin [[$load getMTerm] getName]
      set name [[$load getInst] getName]
      if {$pin ne "SI" && !([string match hold* $name] && [string match BUF* [master [$load getInst]]])} {
        set scan_only 0
      }
    }
    if {$scan_only} {
      return $copy
    }
  }
  error "eco: [$net getName] has no hold buffer on a scan path"
}

# the island whose tie cell is nearest to an instance
proc nearest_island {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tie [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_tielo$} [$tie getName] -> index]} continue
    set box [$tie getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $index $distance]
    }
  }
  puts [format "eco: island %d is nearest to %s, %.2f um" [lindex $best 0] [$inst getName] \
    [expr {[lindex $best 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return [lindex $best 0]
}

# a spare gate of the island whose inputs are all still on the island's tie, taken off it
proc take_spare {island kind} {
  set block [ord::get_db_block]
  set tie [pin_net [$block findInst spare_${island}_tielo] L]
  for {set index 0} {1} {incr index} {
    set inst [$block findInst spare_${island}_${kind}_$index]
    if {$inst eq "NULL"} {
      error "eco: island $island has no free $kind"
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        move_pin $inst [[$iterm getMTerm] getName] NULL
      }
    }
    return $inst
  }
}

# CNT_DUPLICATE: the statistic register counts every chunk in stage c3 that is neither written nor reported
set register [find_inst {u_admission.stat_duplicate*}]
set old_driver [driver [pin_net $register D]]
set d_net [pin_net $register D]

# A hold buffer in front of D keeps its delay, so the new logic drives the buffer's input and the gate ahead of
# the buffer is the old driver.
if {[string match hold* [$old_driver getName]]} {
  expect_master $old_driver BUF*
  if {[llength [loads $d_net]] != 1} {
    error "eco: [$d_net getName] has more loads than the register"
  }
  puts "eco: [$old_driver getName] stays as the hold buffer of [$register getName]"
  set d_net [pin_net $old_driver A]
  set old_driver [driver $d_net]
}
expect_master $old_driver NOR4*
if {[llength [loads $d_net]] != 1} {
  error "eco: [$d_net getName] has more loads than one"
}

# The old driver's inputs: the core reset from its buffer tree, the completion compare, and the c3 registers.
# The reset input is kept, because the kit's flops have no reset pin and the new logic must clear on its own.
set reset {}
set completed {}
foreach pin {A B C D} {
  set net [pin_net $old_driver $pin]
  lassign [source_of $net] head inversions
  if {$head eq "NULL"} continue
  if {[string match {u_clock_reset.u_core_rst.*} [$head getName]]} {
    set reset $net
  } elseif {![string match SDF* [master $head]] && ![string match DFF* [master $head]]} {
    set completed $net
  }
}
if {$reset eq {} || $completed eq {}} {
  error "eco: the reset or the completion compare was not found at [$old_driver getName]"
}
set valid_n [scan_copy [pin_net [find_inst {u_admission.u_tracker.c3_valid$*}] QN]]
set accept_n [scan_copy [pin_net [find_inst {u_admission.u_tracker.c3_accept$*}] QN]]
set report_n [scan_copy [pin_net [find_inst {u_admission.u_tracker.c3_report$*}] QN]]
puts "eco: reset [$reset getName], completed [$completed getName], c3_valid_n [$valid_n getName],\
 c3_accept_n [$accept_n getName], c3_report_n [$report_n getName]"

# next state = !rst & c3_valid & !(writeback | report push), where writeback | report push is
# (c3_accept | c3_report) & !completed
set island [nearest_island $register]
set no_outcome [new_net eco_dup_no_outcome]
set outcome [new_net eco_dup_outcome]
set uncounted [new_net eco_dup_uncounted]

set gate [take_spare $island and2]
move_pin $gate A $accept_n
move_pin $gate B $report_n
move_pin $gate Y $no_outcome

set gate [take_spare $island nor2]
move_pin $gate A $no_outcome
move_pin $gate B $completed
move_pin $gate Y $outcome

set gate [take_spare $island or2]
move_pin $gate A $valid_n
move_pin $gate B $outcome
move_pin $gate Y $uncounted

set gate [take_spare $island nor2]
move_pin $gate A $reset
move_pin $gate B $uncounted
move_pin $old_driver Y NULL
move_pin $gate Y $d_net

# STATUS[7:4] reads 1: bit 4 of a local read loads 1 for STATUS as it does for ID, so the ID select leaves the
# load term of that bit
set register [find_inst {u_apb.apb_prdata*\[4*\]$*}]
set old_driver [driver [pin_net $register D]]
if {[string match hold* [$old_driver getName]]} {
  error "eco: [$register getName] has a hold buffer in front of D"
}
expect_master $old_driver OAI221*
set load_term [pin_net $old_driver C]
set term_gate [driver $load_term]
expect_master $term_gate OR5*

# the OR5's terms: B the inverted pending local access, C the ID select, D the write strobe, E the state term
set local_access [pin_net [driver [pin_net $term_gate B]] A]
expect_master [driver [pin_net $term_gate B]] INV*
expect_master [driver [pin_net $term_gate C]] NAND3*
set write [pin_net $term_gate D]
set write_source [driver $write]
expect_master $write_source BUF*
if {[[pin_net $write_source A] getName] ne "apb_pwrite"} {
  error "eco: [$term_gate getName]/D is not the buffered apb_pwrite"
}
set state_term [pin_net $term_gate E]
expect_master [driver $state_term] NAND2*
if {[pin_net [driver [pin_net $term_gate A]] A] ne $local_access} {
  error "eco: [$term_gate getName]/A does not hold the pending local access"
}

# apb_pwrite's buffer net is wired above M5, so its inverse is taken
set read {}
foreach iterm [loads $write] {
  if {[string match INV* [master [$iterm getInst]]]} {
    set read [pin_net [$iterm getInst] Y]
  }
}
if {$read eq {}} {
  error "eco: no inverter of [$write getName]"
}
puts "eco: local access [$local_access getName], read [$read getName], state [$state_term getName],\
 old term [$load_term getName]"

set island [nearest_island $register]
set read_local_n [new_net eco_revision_read_n]
set revision_term [new_net eco_revision_term]

set gate [take_spare $island nand2]
move_pin $gate A $local_access
move_pin $gate B $read
move_pin $gate Y $read_local_n

set gate [take_spare $island or2]
move_pin $gate A $read_local_n
move_pin $gate B $state_term
move_pin $gate Y $revision_term
move_pin $old_driver C $revision_term

# nets with changed pins, for the layer check and the router
set out [open $::env(KVX_ECO_CHANGED) w]
puts $out [join [lsort $changed] \n]
close $out
puts "eco: [llength $changed] nets changed"

write_def $::env(KVX_ECO_CONNECTED)
write_verilog $::env(KVX_ECO_NETLIST)
