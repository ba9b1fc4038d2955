# scan ports, against scan_clk in every mode
# No budget is specified for them, so the block takes the whole period. Outside shift, scan_out shows a
# functional register, and the crossing bound alone holds it.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside 0 [get_ports scan_out*]
