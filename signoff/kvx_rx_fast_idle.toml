include = "signoff/kvx_rx_fast.toml"

# The port idle and every clock running: the workload's run after its last layer event, with no chunk on the
# stream and no write outstanding, and before its closing register reads.
[power]
workload = "test=workload"
from_ns = 2380
to_ns = 2455

# at most a quarter of release 1.0's total of 82.35 mW in the same window
[[goal]]
figure = "power_mw"
max = 20.58

# registers and clock tree at most half of release 1.0's 16.82 + 6.95 mW
[[goal]]
figure = "idle_register_clock_mw"
value = "sequential_power_mw + clock_power_mw"
max = 11.88
