# the libraries count in ps and fF

# clocks
# The core period sets the east and north port delays, the crossing bounds and the reset bounds too.
set core_period 800.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name net400_clk -period 1230.7 [get_ports net400_clk]
create_clock -name net200_clk -period 2352.9 [get_ports net200_clk]
create_clock -name pclk -period 4000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# uncertainty, setup 3% of each period
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup 37.0 [get_clocks net400_clk]
set_clock_uncertainty -setup 70.6 [get_clocks net200_clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {evt_valid evt_transfer* evt_layer* evt_error rtx_valid rtx_reason* rtx_transfer* rtx_layer* rtx_sequence* rtx_base*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]
