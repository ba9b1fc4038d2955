set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock pins get their tree later
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# chains first, so that each scan input has its first flop
source [file dirname [info script]]/scan_stitch.tcl

# Port buffering leaves an input bare when it reaches only asynchronous set pins and gates (preset_n), or when
# it had no load then (scan_in), so each input that still meets logic gets a buffer beside its pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  # brackets in a cell name would keep its pins from matching the extraction
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name input_$name -net_name ${name}_buffered
  puts "ports: [$bterm getName] buffered at $location"
}

source [file dirname [info script]]/memory_gates.tcl
