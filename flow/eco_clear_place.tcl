read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KVX_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_clear_

# register by its name as the RTL gives it, without the netlist's escapes and kind suffix
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  set register($name) $inst
}

proc output_net {name pin} {
  set net [[$::register($name) findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin drives no net"
  }
  return $net
}

set start_insts [$block getInsts]
set added {}
set changed_nets {}

proc add_cell {master name location inputs output} {
  global block db prefix added changed_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $prefix$name of $master"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend changed_nets $net
  }
  set net [odb::dbNet_create $block $prefix${name}_y]
  [$inst findITerm [lindex $output 0]] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $net
}

# The flops give QN, so each QN net below is the complement of its register. The core reset's last stage
# gives the inverted reset directly.
set reset_n [output_net u_clock_reset.u_core_rst.delay\[1\] QN]
for {set bit 0} {$bit < 4} {incr bit} {
  set state_n($bit) [output_net u_regs.state\[$bit\] QN]
}
set write_n [output_net u_regs.access_write QN]
for {set bit 0} {$bit < 10} {incr bit} {
  set word_n($bit) [output_net u_regs.access_word\[$bit\] QN]
}
set here [$register(u_regs.state\[1\]) getLocation]

# decode state, write, and word 0x14 to 0x18 with bits 9 to 5 low and bit 4 high
set high_clear [add_cell AND4x1_ASAP7_75t_R decode_high $here \
  [list A $word_n(9) B $word_n(8) C $word_n(7) D $word_n(6)] Y]
set state_decode [add_cell AND4x1_ASAP7_75t_R decode_state $here \
  [list A $reset_n B $state_n(0) C $state_n(2) D $state_n(3)] Y]
set low_set [add_cell NOR3xp33_ASAP7_75t_R decode_low $here \
  [list A $state_n(1) B $write_n C $word_n(4)] Y]
set common [add_cell AND4x1_ASAP7_75t_R decode_common $here \
  [list A $high_clear B $state_decode C $low_set D $word_n(5)] Y]
for {set bit 0} {$bit < 4} {incr bit} {
  set word($bit) [add_cell INVx1_ASAP7_75t_R word_$bit $here [list A $word_n($bit)] Y]
}

# words 0x14 to 0x17, then 0x18
set group [add_cell AND3x1_ASAP7_75t_R decode_group $here [list A $common B $word_n(3) C $word(2)] Y]
set clear(0) [add_cell AND3x1_ASAP7_75t_R clear_0 $here [list A $group B $word_n(1) C $word_n(0)] Y]
set clear(1) [add_cell AND3x1_ASAP7_75t_R clear_1 $here [list A $group B $word_n(1) C $word(0)] Y]
set clear(2) [add_cell AND3x1_ASAP7_75t_R clear_2 $here [list A $group B $word(1) C $word_n(0)] Y]
set clear(3) [add_cell AND3x1_ASAP7_75t_R clear_3 $here [list A $group B $word(1) C $word(0)] Y]
set last_word [add_cell AND3x1_ASAP7_75t_R decode_last $here [list A $word(3) B $word_n(2) C $word_n(1)] Y]
set clear(4) [add_cell AND3x1_ASAP7_75t_R clear_4 $here [list A $common B $last_word C $word_n(0)] Y]

# a write to a counter is no longer an access error
set error_flop $register(u_regs.cross_error)
set error_pin [$error_flop findITerm D]
set error_d [$error_pin getNet]
set no_clear [add_cell NOR2x1_ASAP7_75t_R no_clear [$error_flop getLocation] [list A $group B $clear(4)] Y]
$error_pin disconnect
set error_new [add_cell AND2x2_ASAP7_75t_R error [$error_flop getLocation] [list A $error_d B $no_clear] Y]
$error_pin connect $error_new
lappend changed_nets $error_d

# Each counter loads zero plus its pulse on a clear, and its gate opens on the clear too. The incrementer's
# output stays on every bit and is masked ahead of the flop.
for {set counter 0} {$counter < 5} {incr counter} {
  set gate $register(u_regs.g_count\[$counter\].u_gate.u_cell)
  set enable_pin [$gate findITerm ENA]
  set enable [$enable_pin getNet]
  $enable_pin disconnect
  set enable_new [add_cell OR2x2_ASAP7_75t_R enable_$counter [$gate getLocation] [list A $enable B $clear($counter)] Y]
  $enable_pin connect $enable_new
  lappend changed_nets $enable

  set first [$register(u_regs.stat_count\[$counter\]\[0\]) getLocation]
  set keep($counter) [add_cell INVx4_ASAP7_75t_R keep_$counter $first [list A $clear($counter)] Y]
  set pulse_flop $register(u_regs.stat_pulse\[$counter\])
  set pulse [add_cell INVx1_ASAP7_75t_R pulse_$counter [$pulse_flop getLocation] \
    [list A [output_net u_regs.stat_pulse\[$counter\] QN]] Y]

  for {set bit 0} {$bit < 32} {incr bit} {
    set flop $register(u_regs.stat_count\[$counter\]\[$bit\])
    set d_pin [$flop findITerm D]
    set d [$d_pin getNet]
    $d_pin disconnect
    if {$bit == 0} {
      set d_new [add_cell AO22x1_ASAP7_75t_R count_${counter}_$bit [$flop getLocation] \
        [list A1 $clear($counter) A2 $pulse B1 $keep($counter) B2 $d] Y]
    } else {
      set d_new [add_cell AND2x2_ASAP7_75t_R count_${counter}_$bit [$flop getLocation] \
        [list A $d B $keep($counter)] Y]
    }
    $d_pin connect $d_new
    lappend changed_nets $d
  }
}
puts "eco: [llength $added] cells added"

source [file dirname [info script]]/eco_clear_legalize.tcl
set removed [legalize $added [take_fillers] ${prefix}fill_]

foreach inst $added {
  puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}
puts "eco: $removed fill cells removed"

set changed [open $::env(KVX_ECO_CHANGED) w]
foreach net [lsort -unique [lmap net $changed_nets { $net getName }]] {
  puts $changed $net
}
close $changed
write_def $::env(KVX_ECO_PLACED)
