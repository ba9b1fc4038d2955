read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(KVX_ECO_INPUT)
set block [ord::get_db_block]
set corner $::env(KVX_ECO_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)

# one mode at one corner on the extracted layout, as sign-off times it
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_repair_$::env(KVX_ECO_STEP).spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(KVX_ECO_SDC)

# Only the ECO's own cells may be sized, and new buffers go only on its nets. Every start cell, the clock
# tree and the clock gates among them, is held as released.
set_dont_use $::env(DONT_USE_CELLS)
set prefix eco_clear_
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $prefix*]
unset_dont_touch [get_nets $prefix*]

# room for new buffers
source [file dirname [info script]]/eco_clear_legalize.tcl
set fillers [take_fillers]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  return [format %.1f [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]]
}
if {$corner eq "slow"} {
  puts "eco: $::env(KVX_ECO_STEP) worst setup before [worst max] ps"
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  puts "eco: $::env(KVX_ECO_STEP) worst setup after [worst max] ps"
} else {
  puts "eco: $::env(KVX_ECO_STEP) worst hold before [worst min] ps"
  repair_timing -hold -hold_margin $::env(KVX_ECO_HOLD_MARGIN)
  puts "eco: $::env(KVX_ECO_STEP) worst hold after [worst min] ps"
}

# new and resized cells, new ones under the ECO's prefix with their output nets
set changed {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
    continue
  }
  set name $prefix$::env(KVX_ECO_STEP)_$count
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] rename ${name}_y
    }
  }
  $inst rename $name
  lappend changed $inst
  incr count
}
puts "eco: $::env(KVX_ECO_STEP) $count cells added, [expr {[llength $changed] - $count}] resized"

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
}
foreach supply {VDD VSS} {
  [$block findNet $supply] setDoNotTouch 0
}
legalize $changed $fillers ${prefix}$::env(KVX_ECO_STEP)_fill_

# repair can take the wires off a net that it changes and then leave it, so every net without wires is
# routed again
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    lappend nets [$net getName]
  }
}
set out [open $::env(KVX_ECO_CHANGED) w]
foreach net [lsort -unique $nets] {
  puts $out $net
}
close $out
write_def $::env(KVX_ECO_OUTPUT)
