include = "signoff/kvx_rx_fast.toml"

# The port idle and every clock running: the workload run after its last layer event, with no chunk on the
# stream and no write outstanding, and before its closing register reads. The bench prints no times, so the
# window is taken from the port trace of the workload run at core_clk 0.800 ns (make idle-trace), whose events
# on either side of the quiet gap are these:
#   last event before: 2302.800 ns layer event (evt_layer 19)
#   first event after: 2381.100 ns APB read of 0x050, PSEL high until 2405.100 ns
# The last write response is at 2298.000 ns. The window starts 12.2 ns after the last layer event, about as far
# as release 1.4's window did, and ends 6.1 ns before the first closing read asserts PSEL, which the block first
# samples 2 ns later.
[power]
workload = "test=workload"
from_ns = 2315
to_ns = 2375

# at most a quarter of release 1.0's total of 82.35 mW in the same window
[[goal]]
figure = "power_mw"
max = 20.58

# registers and clock tree at most half of release 1.0's 16.82 + 6.95 mW
[[goal]]
figure = "idle_register_clock_mw"
value = "sequential_power_mw + clock_power_mw"
max = 11.88
