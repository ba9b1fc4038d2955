# Every signal pin is placed at its release 1.2 position, from a table generated from that release's final
# DEF, and fixed there, so that a new netlist moves no pin and the chip's floorplan stays as it is.
set block [ord::get_db_block]
set table [open [file join [file dirname [info script]] pins_release_1_2.csv]]
set placed 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] pin layer x y width height
  if {[$block findBTerm $pin] eq "NULL"} { error "pins: $pin in the table is not a port of the design" }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] signal ports without one pin: [lrange $unplaced 0 9]" }
puts "pins: $placed signal pins placed from the table"
