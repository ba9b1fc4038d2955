# Every crossing is held to the shorter of its two periods, so that a Gray pointer moves one step at a time
# and qualified data settles before its synchronized qualifier. Hold across a crossing has no meaning.

# into the core domain
# landing descriptors, Gray pointers, the report FIFO and the APB handshake, all behind synchronizers or their qualifiers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {net400_clk net200_clk pclk scan_clk}] -to [get_clocks core_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks {net400_clk net200_clk pclk scan_clk}] -to [get_clocks core_clk]

# out of the core domain
# read pointer and reset flags to the net side, APB acknowledge and read data, scan mux feedback and scan outputs
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {net400_clk net200_clk pclk scan_clk}]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {net400_clk net200_clk pclk scan_clk}]

# between the two MAC clocks
# rate mux select and its stop feedback, and the rate acknowledge into the net root
set_max_delay 1230.7 -ignore_clock_latency -from [get_clocks net200_clk] -to [get_clocks net400_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks net200_clk] -to [get_clocks net400_clk]
# rate mux stop feedback and rate acknowledge into net200_clk
set_max_delay 1230.7 -ignore_clock_latency -from [get_clocks net400_clk] -to [get_clocks net200_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks net400_clk] -to [get_clocks net200_clk]

# scan clock against the net and APB clocks
# scan mux select synchronizers and their stop feedback
set_max_delay 1230.7 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks net400_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks net400_clk]
# scan mux stop feedback, scan outputs behind net-side registers and, in shift, the rate mux select
set_max_delay 1230.7 -ignore_clock_latency -from [get_clocks net400_clk] -to [get_clocks scan_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks net400_clk] -to [get_clocks scan_clk]
# scan mux select synchronizers and their stop feedback, net root in M200
set_max_delay 2352.9 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks net200_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks net200_clk]
# scan outputs behind net-side registers in M200
set_max_delay 2352.9 -ignore_clock_latency -from [get_clocks net200_clk] -to [get_clocks scan_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks net200_clk] -to [get_clocks scan_clk]
# APB scan mux select synchronizers and their stop feedback
set_max_delay 4000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pclk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pclk]
# APB scan mux stop feedback and scan outputs behind APB registers
set_max_delay 4000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks scan_clk]
# same crossings, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks scan_clk]

# asynchronous inputs
# The port speed select and the three resets enter through synchronizers, so only their wire is bounded. Each
# gets a zero delay on the clock that samples it, so that its synchronizer input counts as timed.
set_max_delay $core_period -from [get_ports {net_rate_sel core_rst_n net_rst_n preset_n}]
# same inputs, they have no hold relation to any clock
set_false_path -hold -from [get_ports {net_rate_sel core_rst_n net_rst_n preset_n}]
set_input_delay 0 -clock $net_clock [get_ports {net_rate_sel net_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
