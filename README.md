# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the final layout, drawn by `make pictures` from the final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan, and the routed layout, drawn by the final stage of the flow, is in `doc/kvx_rx_final.png`. Both pictures were drawn from the layout first built at commit 80a386b, which the release build gave again byte for byte.

## Status

Release 1.0 is **signed off** at 64 outstanding writes, with the RTL frozen at f3c9cbe. From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` at commit 11945aa built the layout, ran the sign-off command in all three modes at SS, TT and FF with extracted parasitics and 5% OCV, and ended with SIGNOFF PASS (28 checks pass, 6 have nothing to judge, among them `record` while it was written). Every own check passed on the final netlist and layout. On the same build, `signoff run signoff/kvx_rx.toml --release` at commit 048ec8c, which changes no input of the flow, ended with SIGNOFF PASS (29 pass, 5 have nothing to judge), `record` included. The die area goal of the locked limits read 25,437.9 um2 against 25,438. The final DEF is the same, byte for byte, as that of the earlier signed-off build at commit 80a386b. The figures below come from the recorded run at 11945aa and the own checks in it, which gave the same figures as the earlier one, and `runs/release_1_0.rst` records both runs. The level is flat, so the sign-off run's timing is the flat timing of the whole block.

| Target | Specification | Measured | Check |
|---|---|---|---|
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 99.5% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one listed survivor), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +33.6 ps (M400 and M200) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +10.6 ps (M400 and M200 at FF), +11.7 ps in SHIFT at FF | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 24.9 core, 46.2 net, 11.8 APB | `make clock-figures` |
| Insertion delay, core_clk | at most 350 ps | 298.6 ps | `make clock-figures` |
| Insertion delay, net from either MAC pin | at most 420 ps | 325.3 (M400), 334.9 (M200) | `make clock-figures` |
| Net insertion, M400 against M200 | within 25 ps | 9.6 ps | `make clock-figures` |
| Clock-pin slew at TT | at most 60 ps | 41.6 ps | sign-off clocks |
| Static IR drop | at most 3% per rail | 1.44% VDD, 1.63% VSS (estimate) | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| Power at the workload | | 85.2 mW (estimate, typical memory views) | sign-off power |
| SLVT share | at most 32% | 0% (RVT 94.8%, LVT 5.2%) | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 201.744 x 126.090 um (25,437.9 um2), 52.10% (52.09% in the RTL freeze record, a difference of rounding) | `make check-floorplan` |
| Scan | 16 chains within 10%, 100 MHz | 812 to 817 flops, flush passes | `make scan-flush` |
| Control outputs known after each reset | no X | none unknown | `make reset-x` |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615.0 ps | `make rate-switch-netlist`, `make rate-switch-handoff` |
| Cells | about 48,000 planned | 47,216 at synthesis (-1.6%) | `make size`, sign-off size |

The RTL is frozen at commit f3c9cbe with 64 outstanding writes and the outline above (`runs/rtl_freeze.rst`). The change from 32 entries, its review and the runs that closed it are recorded in `runs/resize_64.rst`. The memories' Liberty is typical only, so every figure that rests on it is an estimate.

The planned size of about 48,000 cells counts the synthesized netlist with buffers and ties aside. The sign-off size check counts the same way but only against a ceiling of 1.5 times the locked 96,000, so the planned size is held by `make size`, which compares the synthesized count with 48,000 and fails beyond 5%. It runs in CI.

Nothing stands in `signoff/pending`. Open, and listed in `runs/resize_64.rst`: one mutant of the parser (bit 1 of `open_chunks + header` in the last-beat outcome) survives. `make formal` proves that it can act only in the first cycle of a core reset during a rate switch, where it moves the switch by one net cycle, which the specification leaves free, so no bench run can catch it. The hand-off views of the release build were checked against the block in all three modes (`make views-check`, `make views-report`, `make rate-switch-handoff`, at commit 048ec8c, `runs/views_check.rst`). The insertion delay of each clock without a driving cell on its pin, which the timing models assume, is in the integration notes (`make clock-latency`). Not checked: the block in the chip's floorplan, grid and timing, antennas (the kit has no rules), and the models on ports other than the ten compared. The release notes are in `doc/release_notes.rst`.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, synthesis to placement, the size check, equivalence, early sign-off, floorplan check and own checks on the placed netlist, ending with a count of passed and failed steps |
| `make bench` | sign-off groups lock, design and bench |
| `make mutants` | the bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement; a stage is redone when the content of its inputs changes |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees, global and detailed routing, the hold ECO on the routed database, and the final database, GDS and timing |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, and SDC and SS and FF timing models of each mode |
| `make views-check` | timing models of M400, M200 and SHIFT at SS and FF against flat timing of the same port paths, and the hand-off constraints against the signed-off ones |
| `make views-report` | LEF size, pins, supply pins and obstructions, and the same ports in the LEF, GDS and netlist, in `build/views/report.txt` |
| `make pictures` | the floorplan picture above, from the final DEF |
| `make rate-switch-handoff` | the rate-switch test on the hand-off netlist |
| `make size` | synthesized cells against the planned 48,000 |
| `make formal` | the proof of where the parser's surviving mutant can act |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout |
| `make clock-latency` | insertion delay of every clock at SS and FF, with the sign-off driving cell on the clock pins and without one |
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
