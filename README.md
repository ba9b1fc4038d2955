# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the final layout, drawn by `make pictures` from the final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan, and the routed layout, drawn by the final stage of the flow, is in `doc/kvx_rx_final.png`. Both pictures were drawn from the release 1.1 build at commit a27ea0d.

## Status

Release 1.1 adds clock gating to release 1.0 and is **signed off**. Every memory clock pin is gated by its access enable and 368 gates cover 11,184 of the 13,071 flops, with no change at any port, register or cycle (specification, section Clock gating). The RTL is frozen at commit 3ee5f52. From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` at commit a27ea0d built the layout and ran the sign-off command in all three modes at SS, TT and FF with extracted parasitics and 5% OCV, and ended with SIGNOFF PASS (28 checks pass, 6 have nothing to judge, among them `record` while it was written). In the same run the idle window passed its goals and every own check passed, including the proof of the gated netlist against the release 1.0 RTL. On the same build, `signoff run signoff/kvx_rx.toml --release` at commit cb3c07f, which changes no input of the flow, ended with SIGNOFF PASS (29 pass, 5 have nothing to judge), `record` included. The figures below come from the run at a27ea0d, and `runs/release_1_1.rst` records both runs with before-and-after tables. The level is flat, so the sign-off run's timing is the flat timing of the whole block.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Power at the workload, M400 at TT | at most 64 mW | 26.57 mW (estimate: memories 14.50, registers 4.28, clock tree 5.10, other 2.69) | sign-off power, goals |
| Power idle, every clock running | at most 20.58 mW (a quarter of 1.0's 82.35) | 9.43 mW (estimate) | `make idle-power` |
| Registers plus clock tree, idle | at most 11.88 mW (half of 1.0's 23.76) | 7.74 mW | `make idle-power` |
| Function against release 1.0 | equal | proved, memory wrappers aside | `make equivalence-release` |
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 93.7% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (two listed survivors), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +28.7 ps (M400 and M200) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +12.7 ps (M400 and M200 at FF), +12.8 ps in SHIFT at FF | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 46.4 core, 42.7 net, 15.1 APB | `make clock-figures` |
| Insertion delay, core_clk | at most 350 ps | 315.1 ps | `make clock-figures` |
| Insertion delay, net from either MAC pin | at most 420 ps | 321.3 (M400), 328.0 (M200) | `make clock-figures` |
| Net insertion, M400 against M200 | within 25 ps | 6.8 ps | `make clock-figures` |
| Clock-pin slew at TT | at most 60 ps | 32.2 ps | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.40% VDD, 0.45% VSS (estimate) | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| SLVT share | at most 32% | 0% | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 201.744 x 126.090 um (25,437.9 um2), 52.76% | `make check-floorplan` |
| Memory gates | beside their pins, on the pin face | 21 of 21 | `make check-floorplan` |
| Scan | 16 chains within 10%, 100 MHz | 813 to 816 flops, flush passes | `make scan-flush` |
| Control outputs known after each reset | no X | none unknown | `make reset-x` |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615 ps | `make rate-switch-netlist`, `make rate-switch-handoff` |
| Cells | about 48,000 planned | 48,514 at synthesis (+1.1%) | `make size`, sign-off size |

Power rests on the memories' typical-only views, which charge every clock edge the same whether or not the memory is accessed. The memory saving is therefore an estimate, and a real memory draws less with its enable low, so the saving in silicon is smaller. The clock targets were also judged at the first tree, on the flow's estimate of the wires, where core insertion read 350.1 ps and net skew 81.9 ps, 0.1 and 1.9 ps over. The routed and extracted layout meets both with margin, as the table shows.

Nothing stands in `signoff/pending` or `tb/pending`. Open: two mutants survive. The parser's (bit 1 of `open_chunks + header`) can act only in the first cycle of a core reset during a rate switch (`make formal`). The second holds bit 5 of the layer field of report FIFO entry 0 at 0, which the locked bench cannot see because its CRC run uses layers 0 to 3. Not checked: the memory gates beyond the bench, since the proof against release 1.0 takes the memory wrappers of this release; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules); and the models on ports other than the ten compared. The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), signed off at 85.2 mW. To rebuild it, check out that commit in a worktree of its own with an empty `build/` and run `make signoff`.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, synthesis to placement, the size check, equivalence, early sign-off, floorplan check with its bad placement, and own checks on the placed netlist, ending with a count of passed and failed steps |
| `make bench` | sign-off groups lock, design and bench |
| `make mutants` | the bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement; a stage is redone when the content of its inputs changes |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design, with the memory gates on their pin faces (`check-floorplan-fault` moves one away and must fail) |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees, global and detailed routing, the hold ECO on the routed database, and the final database, GDS and timing |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, and SDC and SS and FF timing models of each mode |
| `make views-check` | timing models of M400, M200 and SHIFT at SS and FF against flat timing of the same port paths, and the hand-off constraints against the signed-off ones |
| `make views-report` | LEF size, pins, supply pins and obstructions, and the same ports in the LEF, GDS and netlist, in `build/views/report.txt` |
| `make pictures` | the floorplan picture above, from the final DEF |
| `make rate-switch-handoff` | the rate-switch test on the hand-off netlist |
| `make size` | synthesized cells against the planned 48,000 |
| `make formal` | the proof of where the parser's surviving mutant can act |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout (`make clock-figures-cts` at the first tree) |
| `make idle-power` | sign-off power in the workload run's idle window, with the idle goals |
| `make equivalence-release` | the synthesized netlist proved equal to the release 1.0 RTL |
| `make clock-latency` | insertion delay of every clock at SS and FF, with the sign-off driving cell on the clock pins and without one |
| `make model` | the two protocol models (not in CI) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run, the idle window, the proof against release 1.0 and every own check on the final netlist (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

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
