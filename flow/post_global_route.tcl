# Hold repair above buffers the landing memories' read address nets, which span both memory rows, and a small
# buffer there misses the slew limit. Slew and load are repaired once more, and the changed nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
