include = "signoff/kvx_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kvx_rx.v"
def = "build/flow/results/asap7/kvx_rx/base/6_final.def"
gds = "build/flow/results/asap7/kvx_rx/base/6_final.gds"

# modes, main one first
[[mode]]
name = "M400"
sdc = ["constraints/kvx_rx_m400.sdc"]

[[mode]]
name = "M200"
sdc = ["constraints/kvx_rx_m200.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/kvx_rx_shift.sdc"]

# every port in shift, against scan_clk at half its period
[[timing.port]]
name = "*"
modes = ["SHIFT"]
input_pct = [0, 50]
output_pct = [0, 50]

# memories, with models of our own since the kit ships none that fit
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[[allow]]
what = "constant_output"
names = ["noc_awlen*", "noc_awsize*", "noc_awburst*", "noc_wstrb*"]
reason = "every burst is four beats of 64 bytes with all bytes written"
