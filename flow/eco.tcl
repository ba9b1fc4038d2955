read_db $::env(KVX_ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold at the fast corner alone, on the extracted layout, because a session with both corners gives the fast
# corner other clock arrivals than sign-off sees
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)

# the timer takes the extraction only as a SPEF that it reads
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
extract eco_before
set ::clock_tree_built 1
read_sdc $::env(KVX_ECO_SDC)

proc worst_hold {} {
  set slacks [lmap path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] { $path slack }]
  tcl::mathfunc::min {*}$slacks
}
puts [format "eco: worst hold before %.1f ps" [expr {[worst_hold] * 1e12}]]

# Every endpoint under the margin gets one buffer ahead of its pin, and the changed nets are routed again. The
# router also moves neighbouring wires, clock wires among them, so the result is timed again, and a further
# round takes what is still under the margin.
proc hold_round {round margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  puts "eco: round $round, [llength $ends] hold endpoints under $margin ps"
  if {[llength $ends] == 0} {
    return 0
  }
  global_route -start_incremental
  set added {}
  foreach end $ends {
    set pin [$end pin]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $::env(KVX_ECO_HOLD_BUFFER) -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold]
    lappend added [$block findInst [get_full_name $buffer]]
    puts [format "eco: %s at %.1f ps gets %s" [get_full_name $pin] [expr {[$end slack] * 1e12}] [get_full_name $buffer]]
  }

  # only the new buffers move, into room that the fill cells leave
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  # the changed nets lose their wires and are routed again
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  check_antennas

  # the same timing on the routed result
  extract eco_after_$round
  puts [format "eco: round %d, worst hold after %.1f ps" $round [expr {[worst_hold] * 1e12}]]
  return [llength $ends]
}

set margin $::env(KVX_ECO_HOLD_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  if {[hold_round $round $margin] == 0} break
}
puts [format "eco: worst hold after %.1f ps" [expr {[worst_hold] * 1e12}]]
write_db $::env(RESULTS_DIR)/5_route.odb
