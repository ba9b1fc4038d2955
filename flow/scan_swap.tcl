set db [ord::get_db]
set block [ord::get_db_block]

# clock-mux and reset synchronizers stay plain, as their clocks are not scan_clk in shift
set unscanned {u_clock_reset.u_*_mux.* u_clock_reset.u_*_rst.*}

set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set plain 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} continue
  lappend flops $inst $drive $vt
}

# swap each flop for the scan flop of the same drive and Vt, under the same name
set swapped 0
foreach {inst drive vt} $flops {
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
