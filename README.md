# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the final layout of release 1.4, drawn by `make pictures` from the final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan, and the routed layout, drawn by the final stage of the flow, is in `doc/kvx_rx_final.png`. Both pictures come from the layout of commit f7d1f39.

## Status

Release 1.4 is a new spin of the base layers. The counter clear of release 1.3 is in the RTL, which is 7fa058a's with that release's patch and nothing else (`make rtl-base`), and the layout holds 42 islands of spare cells, so that the next change can be made in the metal layers alone. Outline, pins, keep-out and memory places are release 1.2's: every signal pin is fixed from a table generated from release 1.2's final DEF, and the LEF equals release 1.2's pin by pin and obstruction by obstruction. The record of the release is `runs/release_1_4.rst`.

Release 1.4 is **signed off** at commit f7d1f39. From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS kvx_rx: 29 passed` (the clear-enable fault caught), the release run in the same make gave `SIGNOFF PASS kvx_rx: 30 passed` (record 20 of 20), and every own check passed. Later commits change documents, `runs/`, `signoff/pending`, the list of checks that `make signoff` runs (the views check added), the picture script (fixed pins) and add `make spare-cost`, whose figures come from the development build of the same final DEF. The figures below come from that run.

| Target | Specification | Measured | Check |
|---|---|---|---|
| RTL, testbench and model | 7fa058a's files with release 1.3's patch, nothing else | 45 files equal | `make rtl-base` |
| Release proof | the RTL with the clear tied off equal to release 1.2's RTL, the live strobe must fail | proved; live strobe fails at `apb_pslverr` | `make equivalence-tieoff` |
| Synthesized netlist | release 1.3's patched synthesis | byte for byte, 41,921 cells by the sign-off count | sign-off size |
| LEF | pins and obstructions equal to release 1.2's | equal (1,363 pins, 37 obstruction statements) | `make lef-release-1.2` |
| Spare cells | every island complete, inputs tied, outputs open; every register within 25 um of an island | 42 islands, 630 cells (0.92% of cell area); worst register 21.63 um | `make check-spares` |
| Same-cycle clear | assertion in every run, cover hit | cover hit for each of the 5 counters in the apb run | `make cover-clear` |
| Power at the workload, M400 at TT | at most 64 mW | 25.12 mW (estimate) | sign-off power, goals |
| Power idle, every clock running | at most 20.58 mW | 8.67 mW (estimate) | `make idle-power` |
| Registers plus clock tree, idle | at most 11.88 mW | 6.99 mW | `make idle-power` |
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one listed survivor), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +29.8 ps (M400 and M200), +306.9 ps (SHIFT) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +38.2 ps at SS, +11.7 ps at FF in every mode | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 37.4 core, 48.1 net, 12.1 APB | `make clock-figures` |
| Insertion delay, core_clk | at most 350 ps | 315.4 ps (338.4 at the first tree) | `make clock-figures` |
| Insertion delay, net from either MAC pin | at most 420 ps | 310.7 (M400), 312.8 (M200), 2.1 ps apart | `make clock-figures` |
| Static IR drop | at most 3% per rail | 0.56% worst rail (estimate) | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| SLVT share | at most 32% | 0% | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 193.104 x 120.690 um (23,305.7 um2), 51.90% | `make check-floorplan-final` |
| Scan | 16 chains within 10%, 100 MHz | 812 to 818 flops, flush passes, 84 spare flops listed | `make scan-flush` on the final netlist |
| Control outputs known after each reset | no X | none unknown | `make reset-x` |
| Constraints in every mode | every register and memory clock pin clocked, no unconstrained endpoint | none unclocked or unconstrained in M400, M200 and SHIFT | `make check-constrained-final` |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615 ps | own checks, `make rate-switch-handoff` |
| Timing models | within 3 ps optimistic and 8 ps pessimistic of flat timing | pass in every mode and corner | `make views-check` |
| Cells | about 41,800 planned | 41,921 at synthesis by the sign-off count | sign-off size |

Power rests on the memories' typical-only views, which charge every clock edge the same whether or not the memory is accessed, so the memory figures are estimates. The spare flops draw 39.8 uW and add 21.0 uW of clock load (`make spare-cost`).

Open: the parser's mutant (bit 1 of `open_chunks + header`) still survives and can act only in the first cycle of a core reset during a rate switch (`make formal`). Not checked: a counter write that a core reset interrupts (the write during a reset and the write in the first cycle after one are bench steps); bit 15 of a window report's base, which needs more chunks than a layer holds; a metal-only ECO with the spares, which has not been tried; the drop of a pattern with every gate open, which cannot run on this design (`make ir-open-gates` gives the bound with the gates open whose banks keep their select); the memory gates beyond the bench; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules); and the models on ports other than the ten compared. The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), release 1.1 is commit 8712824 (tag `v1.1`), release 1.1.1 was signed off at commit 5e561f9, release 1.2 at commit b77a24c and release 1.3 at commit 7fa058a. Each is rebuilt by checking out its commit in a worktree of its own with an empty `build/` and running `make signoff` there, as the integration notes, section Earlier releases, describe.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, synthesis to placement, the size check, equivalence, early sign-off, floorplan check with its bad placement, the constraint check with release 1.1's SHIFT constraints, and own checks on the placed netlist, ending with a count of passed and failed steps |
| `make bench` | sign-off groups lock, design and bench |
| `make mutants` | the bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement, with the pins from `flow/pins_release_1_2.csv`; a stage is redone when the content of its inputs changes |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design, with the memory gates on their pin faces (`check-floorplan-fault` moves one away and must fail; `check-floorplan-final` reads the final layout) |
| `make check-constrained` | each mode's constraints read in OpenSTA with the kit's Liberty: clocks at every register and memory clock pin and no unconstrained endpoint, on the placed design (`check-constrained-final` on the final one; `check-constrained-fault` reads release 1.1's SHIFT constraints and must fail) |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | spare cells and clock trees, global and detailed routing, the hold ECO on the routed database, and the final database, GDS and timing |
| `make check-spares` | every spare island complete, tied and open, and every register within 25 um of one (`check-spares-fault` takes the north-east corner island out and must fail) |
| `make spare-cost` | power of the spare flops and the clock load they add |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF, and SDC and SS and FF timing models of each mode |
| `make views-check` | timing models of M400, M200 and SHIFT at SS and FF against flat timing of the same port paths, and the hand-off constraints against the signed-off ones |
| `make views-check-router` | the same models against flat timing in the router that writes them |
| `make views-report` | LEF size, pins, supply pins and obstructions, and the same ports in the LEF, GDS and netlist, in `build/views/report.txt` |
| `make pin-table`, `make lef-release-1.2` | release 1.2 rebuilt from b77a24c in `build/release_1_2`, the pin table generated from its final DEF and compared with the committed one, and this LEF against its LEF (`lef-release-1.2-fault` moves one pin and must fail) |
| `make rtl-base` | the design files against 7fa058a's with its patch (`rtl-base-fault` edits one and must fail) |
| `make equivalence-tieoff` | the RTL with its clear strobe tied to zero proved equal to release 1.2's RTL (`equivalence-tieoff-fault` takes the live strobe and must fail) |
| `make cover-clear` | every counter's same-cycle cover hit in the apb run (`cover-clear-fault` reads the workload run and must fail) |
| `make pictures` | the floorplan picture above, from the final DEF |
| `make rate-switch-handoff` | the rate-switch test on the hand-off netlist |
| `make size` | synthesized cells against the planned 41,800 |
| `make area-split` | standard-cell area at synthesis by unit and kind, hold selects among them |
| `make formal` | the proof of where the parser's surviving mutant can act |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`; `own-checks-final` on the final one) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout (`make clock-figures-cts` at the first tree) |
| `make idle-power` | sign-off power in the workload run's idle window, with the idle goals |
| `make clock-latency` | insertion delay of every clock at SS and FF, with the sign-off driving cell on the clock pins and without one |
| `make ir-open-gates` | static drop with every gate open whose bank keeps its select |
| `make model` | the two protocol models (not in CI) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run, then the release run beside every own check listed above (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` holds every result and is never committed. It may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kvx_rx` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the link protocol and the tracker and readiness pipelines |
| `constraints/` | SDC for the modes M400, M200 and SHIFT |
| `flow/` | floorplan, macro, pin table, power grid, scan, placement, spare cells, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script and tool notes |
