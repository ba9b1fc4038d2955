source constraints/kvx_rx_clocks.sdc

# mode SHIFT, scan_clk on every root
# the rate mux is left on net400_clk, with its net200_clk side held low, as the tester keeps the MAC clocks running
set_case_analysis 0 [get_pins u_clock_reset.u_rate_mux.u_merge/A]
# scan clock on every root
set_case_analysis 1 [get_ports scan_mode]
# the scan mux select is synchronized, so scan_mode cannot reach the gates, and the functional side of each merge is held low
set_case_analysis 0 [get_pins {u_clock_reset.u_net_scan_mux.u_merge/A u_clock_reset.u_core_scan_mux.u_merge/A u_clock_reset.u_apb_scan_mux.u_merge/A}]
# scan flops shift
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# every port against the scan clock, which runs every register in this mode
# the tester's side takes half of the scan period, as the specification sets for shift
set shift_outside [at_mean_arrival scan_clk]
set functional_inputs [get_ports {rx_tvalid rx_tdata* rx_tlast noc_awready noc_wready noc_bvalid noc_bid* noc_bresp* evt_ready rtx_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set functional_outputs [get_ports {rx_tready rx_credit rx_credit_init rx_rate_ack noc_awvalid noc_awid* noc_awaddr* noc_awlen* noc_awsize* noc_awburst* noc_wvalid noc_wdata* noc_wstrb* noc_wlast noc_bready evt_valid evt_transfer* evt_layer* evt_error rtx_valid rtx_reason* rtx_transfer* rtx_layer* rtx_sequence* rtx_base* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$shift_outside -max 5000 $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set_output_delay {*}$shift_outside -max 5000 $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs

source constraints/kvx_rx_scan_ports.sdc
set_input_delay {*}$shift_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$shift_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0 [get_ports scan_out*]
set net_clock scan_clk
source constraints/kvx_rx_crossings.sdc
