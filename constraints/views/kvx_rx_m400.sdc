source constraints/views/kvx_rx_clocks.sdc

# mode M400, the net root runs on net400_clk
# holds the net200_clk side of the rate mux low, as a port at 400G never selects it
set_case_analysis 0 [get_pins u_clock_reset.u_rate_mux.u_merge/A]
# functional clocks on every root
set_case_analysis 0 [get_ports scan_mode]
# the scan mux select is synchronized, so scan_mode cannot reach the gates, and the scan_clk side of each merge is held low
set_case_analysis 0 [get_pins {u_clock_reset.u_net_scan_mux.u_merge/B u_clock_reset.u_core_scan_mux.u_merge/B u_clock_reset.u_apb_scan_mux.u_merge/B}]
# scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set net_clock net400_clk
set net_period 1230.7
source constraints/kvx_rx_ports.sdc
source constraints/kvx_rx_scan_ports.sdc
source constraints/kvx_rx_crossings.sdc
