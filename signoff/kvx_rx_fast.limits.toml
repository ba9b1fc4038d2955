kind = "block"
kit = "asap7"

# twice the planned 41,800 cells
cells = 83600

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, setup uncertainty 3% of each period
# core at 1.25 GHz, the speed grade
[[timing.clock]]
name = "core_clk"
modes = ["M400", "M200", "SHIFT"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "net400_clk"
modes = ["M400", "M200", "SHIFT"]
period_ns = 1.2307
uncertainty_ns = [0.008, 0.0370]

[[timing.clock]]
name = "net200_clk"
modes = ["M400", "M200", "SHIFT"]
period_ns = 2.3529
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = "pclk"
modes = ["M400", "M200", "SHIFT"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "scan_clk"
modes = ["M400", "M200", "SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west edge, port stream and credits
[[timing.port]]
name = "rx_*"
modes = ["M400", "M200"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# east edge, NoC write
[[timing.port]]
name = "noc_*"
modes = ["M400", "M200"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# north edge, layer events and retransmit reports
[[timing.port]]
name = ["evt_*", "rtx_*"]
modes = ["M400", "M200"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north edge, APB
[[timing.port]]
name = "apb_*"
modes = ["M400", "M200"]
input_ns = [0, 2.0]
output_ns = [0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port and every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# one 512-bit beat per core cycle into the NoC, 80 GB/s at 1.25 GHz
[[goal]]
figure = "bench_noc_beats_per_kcycle"
min = 990

# layer event within 6 core cycles of the last write response
[[goal]]
figure = "bench_event_latency_cycles"
max = 6

# outline fixed at RTL freeze, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 23306
