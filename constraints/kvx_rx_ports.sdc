# west edge, port stream and credits
set net_outside [at_mean_arrival $net_clock]
set_input_delay {*}$net_outside -max [expr {0.45 * $net_period}] [get_ports {rx_tvalid rx_tdata* rx_tlast}]
set_input_delay {*}$net_outside -min 0 [get_ports {rx_tvalid rx_tdata* rx_tlast}]
set_output_delay {*}$net_outside -max [expr {0.45 * $net_period}] [get_ports {rx_tready rx_credit rx_credit_init rx_rate_ack}]
set_output_delay {*}$net_outside -min 0 [get_ports {rx_tready rx_credit rx_credit_init rx_rate_ack}]

# east edge, NoC write
set core_outside [at_mean_arrival core_clk]
set noc_inputs [get_ports {noc_awready noc_wready noc_bvalid noc_bid* noc_bresp*}]
set noc_outputs [get_ports {noc_awvalid noc_awid* noc_awaddr* noc_awlen* noc_awsize* noc_awburst* noc_wvalid noc_wdata* noc_wstrb* noc_wlast noc_bready}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $noc_inputs
set_input_delay {*}$core_outside -min 0 $noc_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $noc_outputs
set_output_delay {*}$core_outside -min 0 $noc_outputs

# north edge, layer events and retransmit reports
set report_inputs [get_ports {evt_ready rtx_ready}]
set report_outputs [get_ports {evt_valid evt_transfer* evt_layer* evt_error rtx_valid rtx_reason* rtx_transfer* rtx_layer* rtx_sequence* rtx_base*}]
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] $report_inputs
set_input_delay {*}$core_outside -min 0 $report_inputs
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs

# north edge, APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
