# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Routed layout](doc/kvx_rx_final.png)

The picture is the routed layout of commit ff3a586 after the hold ECO, drawn by `flow/picture.tcl` at 0.3125 um a pixel without the supply mesh. At this scale the signal wires on M2 to M7 cover most of the cells and macros. The floorplan is described in the specification, section Floorplan.

## Status

The block is **signed off**: the whole sign-off run of the layout of commit ff3a586 (RTL frozen at 1fd57f2, all three modes at SS, TT and FF with extracted parasitics and 5% OCV) ended with SIGNOFF PASS and was recorded in `runs/signoff.csv`, and every own check passed on its final netlist and layout. The netlist simulations among them first stopped at elaboration on the LVT fill cells and passed once commit d50b59a gave those cells models, which changes no part of the layout. A later `make signoff` from an empty build folder at commit bc2414e rebuilt the same final DEF, byte for byte, and passed in one go: SIGNOFF PASS with the record check within 2% of `runs/signoff.csv`, and every own check (46 minutes on six threads). The figures below come from that run and those checks, recorded in `runs/whole_signoff.rst`. The level is flat, so the sign-off run's timing is the flat timing of the whole block.

One item stays in `signoff/pending`: the locked size limit plans 96,000 cells, twice the specification's 48,000, so the size check would pass up to 144,000. The design counts 45,970.

| Target | Specification | Measured | Check |
|---|---|---|---|
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 99.4% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +25.0 ps (M400 and M200) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +11.2 ps (M400 at FF), +12.4 ps in SHIFT | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 26.2 core, 45.6 net, 6.0 APB | `make clock-figures` |
| Insertion delay, core_clk | at most 350 ps | 289.1 ps | `make clock-figures` |
| Insertion delay, net from either MAC pin | at most 420 ps | 328.5 (M400), 333.6 (M200) | `make clock-figures` |
| Net insertion, M400 against M200 | within 25 ps | 5.1 ps | `make clock-figures` |
| Clock-pin slew at TT | at most 60 ps | 38.4 ps | sign-off clocks |
| Static IR drop | at most 3% per rail | 1.28% VDD, 1.66% VSS | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| Power at the workload | | 84.7 mW (estimate, typical memory views) | sign-off power |
| SLVT share | at most 32% | 0% (RVT 91.0%, LVT 9.0%) | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 200.016 x 125.010 um, 52.04% | `make check-floorplan` |
| Scan | 16 chains within 10%, 100 MHz | 789 to 791 flops, flush passes | `make scan-flush` |
| Control outputs known after each reset | no X | none unknown | `make reset-x` |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615.0 ps | `make rate-switch-netlist` |
| Cells | about 48,000 planned | 46,158 at synthesis | sign-off size |

The RTL is frozen at commit 1fd57f2 with the outline above (`runs/rtl_freeze.rst`). The memories' Liberty is typical only, so every figure that rests on it is an estimate. The runs that decided something are recorded in `runs/`.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, synthesis to placement, equivalence, early sign-off, floorplan check and own checks on the placed netlist, ending with a count of passed and failed steps |
| `make bench` | sign-off groups lock, design and bench |
| `make mutants` | the bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement; a stage is redone when the content of its inputs changes |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees, global and detailed routing, the hold ECO on the routed database, and the final database, GDS and timing |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, and SDC and SS and FF timing models of each mode |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout |
| `make model` | the two protocol models (not in CI) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run and every own check on the final netlist (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` holds every result and is never committed. It may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kvx_rx` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the link protocol and the tracker and readiness pipelines |
| `constraints/` | SDC for the modes M400, M200 and SHIFT |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script and tool notes |
