# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the final layout, drawn by `make pictures` from the final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan, and the routed layout, drawn by the final stage of the flow, is in `doc/kvx_rx_final.png`. Both pictures were drawn from the ECO layout of release 1.3, built at commit 7fa058a (the floorplan by `make pictures` with that layout's DEF, the routed picture by `flow/picture.tcl` at 0.3125 um a pixel). The ECO's 192 cells lie in the register block just north-east of the keep-out.

## Status

Release 1.3 makes the five statistics counters clearable by a write, so that a driver can count per transfer without a core reset, and is built as an ECO on the routed layout of release 1.2. The frozen RTL, testbench and scripts still rebuild release 1.2, and the change is the patch `eco/counter_clear.patch`, which make applies to a copy of the RTL, the reference model and the testbench. The ECO adds 192 cells at the counter, gate-enable and error pins of release 1.2's final DEF, moves no start cell, pin or clock-tree cell, reroutes 381 nets, and leaves the LEF as it was, pin by pin. The tied-off copy of the patched RTL is proved equal to release 1.2's RTL, and the ECO's final netlist equal to the patched RTL by the sign-off equivalence checks. The method, the cone sizes and the figures are in `runs/release_1_3.rst`.

Release 1.3 is **signed off** at commit 7fa058a, with release 1.2 signed off again in the same run. From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS kvx_rx: 28 passed` and `SIGNOFF PASS kvx_rx-eco: 30 passed` (frozen 10 of 10 and the clear-enable fault caught), and the release run of the ECO's configuration in the same make gave `SIGNOFF PASS kvx_rx-eco: 31 passed` (record 20 of 20). Every own check of both releases passed, apart from one make-target error: the ECO's idle-window target left out the frozen figures that its included goals read, so that run ended with status 1. The target was mended at bd5587f, and run again on the same build it passed with both idle goals met. Later commits change documents, `signoff/pending`, `runs/` and that target only. The figures below come from that run and, for the views checks, from the development build with the same ECO DEF.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Cells added by the ECO | at most 550 (1% of release 1.2's 54,971) | 192 | sign-off frozen, goals |
| Nets rerouted by the ECO | at most 2,849 (5% of 56,984) | 381 | sign-off frozen, goals |
| Start layout kept | no start cell moved, no port, pin, outline or clock-tree change, V7 to M9 untouched | 0 moved, removed or resized, 10 of 10 items | sign-off frozen |
| LEF | equal to release 1.2's | equal pin by pin | `make eco-lef` |
| ECO netlist against the patched RTL | equal | proved | sign-off equiv, rtl |
| Tied-off copy against release 1.2's RTL | equal, and the live strobe must fail | proved (netlist byte for byte release 1.2's), live strobe fails at `apb_pslverr` | `make equivalence-eco`, `equivalence-eco-fault` |
| Same-cycle clear | assertion in every run, cover hit | cover hit for each of the 5 counters in the apb run | `make eco-cover` |
| Power at the workload, M400 at TT | at most 64 mW | 24.90 mW (estimate) | sign-off power, goals |
| Power idle, every clock running | at most 20.58 mW | 8.41 mW (estimate) | `make eco-idle-power` |
| Registers plus clock tree, idle | at most 11.88 mW | 6.72 mW | `make eco-idle-power` |
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 98.6% on the patched RTL | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one listed survivor), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +31.5 ps (M400 and M200), +290.7 ps (SHIFT) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +11.3 ps at FF in every mode | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 31.0 core, 34.0 net, 7.4 APB | `make eco-checks` (clock figures) |
| Insertion delay, core_clk | at most 350 ps | 314.1 ps | `make eco-checks` |
| Insertion delay, net from either MAC pin | at most 420 ps | 311.9 (M400), 319.4 (M200), 7.6 ps apart | `make eco-checks` |
| Static IR drop | at most 3% per rail | 0.54% worst rail (estimate) | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| SLVT share | at most 32% | 0% | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 193.104 x 120.690 um (23,305.7 um2), 51.90% | `make eco-check-floorplan` |
| Scan | 16 chains within 10%, 100 MHz | 808 to 820 flops, flush passes | `make scan-flush` on the ECO netlist |
| Control outputs known after each reset | no X | none unknown | `make reset-x` on the ECO netlist and patched RTL |
| Constraints in every mode | every register and memory clock pin clocked, no unconstrained endpoint | 13,078 and 21 clocked, 0 unconstrained, in M400, M200 and SHIFT | `make check-constrained` on the ECO layout |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615 ps | own checks and `make eco-views-checks` |
| Cells | about 41,800 planned | 41,921 at synthesis by the sign-off count | sign-off size |

Power rests on the memories' typical-only views, which charge every clock edge the same whether or not the memory is accessed, so the memory figures are estimates. The release 1.2 targets of the table in `runs/release_1_2.rst` (area at synthesis, first-tree clock figures, release proofs) are unchanged by the ECO and stay met in the release 1.2 run of the same `make signoff`.

Open: `make views-check` fails on one arc, on release 1.2's views and on the ECO's alike. The SS timing models are 16.2 ps pessimistic on the hold rise arc of `noc_awready` in M400 and M200, against 8 ps allowed, on a path through two AOI221xp5 cells to which OpenSTA gives 15.2 ps more than the router that writes the models. Timed flat in that router, the models agree within 0.96 ps (`make views-check-router`). It stands in `signoff/pending`. The parser's mutant (bit 1 of `open_chunks + header`) still survives and can act only in the first cycle of a core reset during a rate switch (`make formal`). Not checked: a counter write that a core reset interrupts (the write during a reset and the write in the first cycle after one are bench steps); bit 15 of a window report's base, which needs more chunks than a layer holds; the drop of a pattern with every gate open, which cannot run on this design (with the 302 gates open whose banks keep their select, 1.386% at 79.5 mW, `make ir-open-gates`); the memory gates beyond the bench; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules); and the models on ports other than the ten compared. The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), release 1.1 is commit 8712824 (tag `v1.1`), release 1.1.1 was built and signed off at commit 5e561f9, and release 1.2 at commit b77a24c. `make signoff` at any later commit rebuilds and signs off release 1.2 from its frozen sources before release 1.3. To rebuild an earlier release alone, check out its commit in a worktree of its own with an empty `build/` and run `make signoff`.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, release 1.3's bench on the patched copy, synthesis to placement, the size check, equivalence, early sign-off, floorplan check with its bad placement, the constraint check with release 1.1's SHIFT constraints, and own checks on the placed netlist, ending with a count of passed and failed steps |
| `make bench` | sign-off groups lock, design and bench |
| `make mutants` | the bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement; a stage is redone when the content of its inputs changes |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design, with the memory gates on their pin faces (`check-floorplan-fault` moves one away and must fail) |
| `make check-constrained` | each mode's constraints read in OpenSTA with the kit's Liberty: clocks at every register and memory clock pin and no unconstrained endpoint, on the placed design (`CONSTRAINED_STAGE=final` on the final one; `check-constrained-fault` reads release 1.1's SHIFT constraints and must fail) |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees, global and detailed routing, the hold ECO on the routed database, and the final database, GDS and timing |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, and SDC and SS and FF timing models of each mode |
| `make views-check` | timing models of M400, M200 and SHIFT at SS and FF against flat timing of the same port paths, and the hand-off constraints against the signed-off ones |
| `make views-check-router` | the same models against flat timing in the router that writes them |
| `make views-report` | LEF size, pins, supply pins and obstructions, and the same ports in the LEF, GDS and netlist, in `build/views/report.txt` |
| `make pictures` | the floorplan picture above, from the final DEF |
| `make rate-switch-handoff` | the rate-switch test on the hand-off netlist |
| `make size` | synthesized cells against the planned 41,800 |
| `make area-split` | standard-cell area at synthesis by unit and kind, hold selects among them |
| `make formal` | the proof of where the parser's surviving mutant can act |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout (`make clock-figures-cts` at the first tree) |
| `make idle-power` | sign-off power in the workload run's idle window, with the idle goals |
| `make equivalence-release` | the synthesized netlist proved equal to the RTL of releases 1.0 and 1.1.1, the latter through its netlist (`make equivalence-paired`, register by register); `make equivalence-select-fault` takes the landing descriptor's select out and must fail |
| `make clock-latency` | insertion delay of every clock at SS and FF, with the sign-off driving cell on the clock pins and without one |
| `make model` | the two protocol models (not in CI) |
| `make eco-design`, `make eco-synth` | release 1.3's patch applied to a copy of the RTL, model and testbench in `build/eco/design`, and its synthesis by the same script |
| `make eco-final`, `make eco-views` | the ECO on release 1.2's final DEF, stage by stage in `build/eco/flow`, and its views in `build/eco/views` |
| `make eco-bench`, `make eco-mutants` | sign-off's bench, coverage and mutants on the patched copy |
| `make eco-checks`, `make eco-views-checks` | the own checks and the views checks on the ECO's layout and views |
| `make eco-cover` | every counter's same-cycle cover hit in the apb run (`eco-cover-fault` reads the workload run and must fail) |
| `make equivalence-eco` | the patched RTL with its clear strobe tied to zero proved equal to release 1.2's RTL (`equivalence-eco-fault` takes the live strobe and must fail) |
| `make cone-size`, `make eco-lef` | fan-in cones of the changed registers in both syntheses, and the ECO's LEF against release 1.2's pin by pin, each with a `-fault` target |
| `make ir-open-gates` | static drop of release 1.2's layout with every gate open whose bank keeps its select |
| `make signoff` | release 1.2: the flow to GDS, the views, the whole sign-off run, the idle window, the release proofs and every own check; then release 1.3: the ECO, its sign-off, its release run beside its own checks, the tie-off proof, the cover, the cones and the LEF comparison (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for both) |

`build/` holds every result and is never committed. It may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kvx_rx` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `eco/` | release 1.3's patch to the RTL, the model and the testbench |
| `model/` | Murphi models of the link protocol and the tracker and readiness pipelines |
| `constraints/` | SDC for the modes M400, M200 and SHIFT |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script and tool notes |
