include = "signoff/kvx_rx_fast.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kvx_rx.v"
def = "build/flow/results/asap7/kvx_rx/eco/6_final.def"
gds = "build/flow/results/asap7/kvx_rx/eco/6_final.gds"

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

# power at the workload, M400 at TT, with the memories and register banks clock gated
[[goal]]
figure = "power_mw"
max = 64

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "noc_bid[6]", "noc_bid[7]", "noc_bresp[0]"]
reason = "registers are word aligned, an access is taken from PSEL as APB3 holds the address from the setup phase, IDs stay below OUTSTANDING of 64, and EXOKAY counts as OKAY"

# scan outputs in functional modes, ahead of the entries that would otherwise take their paths
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["M400", "M200"]
reason = "scan_out shows the last flop of each chain, which nothing outside reads in the functional modes"

# a reset pin clears the scan_clk side of its domain's scan mux, ahead of the entry for the resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "net_rst_n", "preset_n"]
to = ["u_clock_reset.u_core_scan_mux.*", "u_clock_reset.u_net_scan_mux.*", "u_clock_reset.u_apb_scan_mux.*"]
reason = "outside scan mode a domain's reset pin clears the scan_clk side of that domain's scan mux asynchronously, so that a root parked on a stopped scan_clk is freed; the clear only turns that side off, and the ICG cell keeps a pulse in progress whole"

# resets, asserted asynchronously and released through a synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "net_rst_n", "preset_n"]
reason = "outside reset pins"

# levels and Gray pointers into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_landing.write_gray", "u_ingress.u_landing.release_gray", "u_ingress.u_report_fifo.write_gray", "u_ingress.u_report_fifo.read_gray", "u_ingress.pointers_reset", "u_apb.cross_request", "u_regs.cross_ack"]
reason = "Gray-coded FIFO pointers, the pointers-reset flag and the four-phase request and acknowledge of the APB crossing"

[[crossing]]
scheme = "synchroniser"
from = ["net_rate_sel", "u_clock_reset.u_rate_mux.running1"]
to = ["u_ingress.u_parser.u_rate_sync.*", "u_clock_reset.u_sel400_sync.*"]
reason = "the MAC's rate request, synchronized on the net clock by the parser, and the 400G side's running flag, synchronized on the net clock as the parser's acknowledge"

[[crossing]]
scheme = "other"
from = ["net_rate_sel", "u_ingress.u_parser.net_sel400_req", "u_clock_reset.u_net_rst.sync_out", "u_clock_reset.u_net_rst.delay", "u_clock_reset.u_rate_mux.busy0", "u_clock_reset.u_rate_mux.busy1"]
to = ["u_clock_reset.u_rate_mux.*"]
reason = "the rate mux's select (the MAC pin until the parser leaves a net reset, the parser's request after it) and the other side's busy flop are sampled by each side's claim flop, whose output also sets the side's own busy flop so that the other side sees a claim before it reaches the gate; each side samples the other side's busy flop again one edge later. Every gate enable is at least the second flop after a foreign input, as in a two-flop synchronizer. The rate_switch bench run measures every phase at the mux outputs under select changes at any time"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_scan_mux.busy0", "u_clock_reset.u_core_scan_mux.busy1", "u_clock_reset.u_net_scan_mux.busy0", "u_clock_reset.u_net_scan_mux.busy1", "u_clock_reset.u_apb_scan_mux.busy0", "u_clock_reset.u_apb_scan_mux.busy1"]
to = ["u_clock_reset.u_core_scan_mux.*", "u_clock_reset.u_net_scan_mux.*", "u_clock_reset.u_apb_scan_mux.*"]
reason = "each scan mux is the same module as the rate mux, with scan_mode as its select: the select and the other side's busy flop are sampled by each side's claim flop, which also sets the side's own busy flop, and every gate enable is at least the second flop after a foreign input"

# data held stable while its synchronized qualifier is seen
[[crossing]]
scheme = "qualified"
from = ["u_apb.cross_write", "u_apb.cross_addr", "u_apb.cross_wdata"]
reason = "APB request payload, held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata", "u_regs.cross_error"]
reason = "APB result, held while the acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_landing.desc_store", "u_ingress.u_report_fifo.storage"]
reason = "landing descriptors and report words, read only behind the synchronized write pointer"


# the clear taken out of the counters' gate enables, which the bench must find
[[fault]]
patch = "tests/faults/counter_clear_enable.patch"
fails = "bench"

# the duplicate count also taking the drops that are reported (window, busy and lookup)
[[fault]]
patch = "tests/faults/duplicate_counts_reports.patch"
fails = "bench"
