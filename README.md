# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the ECO layout of release 1.4.1, drawn by `make eco-pictures` from its final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells, the pins on each edge and the 42 spare islands, with islands 21 and 22, whose spares the ECO wired, filled. The floorplan is described in the specification, section Floorplan, and the routed layout is in `doc/kvx_rx_final.png`. Both pictures come from the development build at commit 6446478's ECO stage, whose final DEF the fresh clone of a661d56 made again byte for byte.

## Status

Release 1.4.1 is a metal-only ECO on release 1.4's routed layout: `CNT_DUPLICATE` counts every chunk that the tracker drops without a report, and `STATUS[7:4]` reads 1. The RTL, testbench, model and flow of release 1.4 are unchanged. The change is `eco/duplicate_drops.patch`, applied by make to a copy, and the ECO stage wires six spare gates of islands 21 and 22 and routes 17 nets on M2 to M5 with every other net held. The record is `runs/release_1_4_1.rst`.

Release 1.4.1 is **signed off at commit a661d56**: `make signoff` in a fresh clone with an empty build folder rebuilt release 1.4 and the ECO in one make and gave `SIGNOFF PASS kvx_rx: 29 passed` and `SIGNOFF PASS kvx_rx: 30 passed` (release run) for release 1.4, `SIGNOFF PASS kvx_rx-eco: 30 passed` and `SIGNOFF PASS kvx_rx-eco: 31 passed` (release run: frozen 16 of 16, the fault caught, record 20 of 20) for the ECO, and every own check of both passed. The figures below come from that fresh clone; they equal the development build's, whose final DEFs are the same byte for byte. Later commits change documents only. Release 1.4 stays signed off at commit f7d1f39, and its figures are in `runs/release_1_4.rst`.

| Target | Specification | Measured on release 1.4.1 (fresh clone of a661d56) | Check |
|---|---|---|---|
| Metal only | no cell added, removed, moved or resized; nothing from V5 up changed | 0, 0, 0, 0; frozen 16 of 16 | sign-off frozen |
| Nets routed again | at most 20 | 17, none wired above M5 before | sign-off frozen, `make eco-layers` |
| Masks | M1 to M5 and V1 to V4 at most, no base layer | M2 to M5 and V1 to V4 | `make eco-mask-xor` |
| Keep-out | no M1 to M4 shape inside | none | `make eco-views-checks` (views report) |
| LEF | equal to release 1.4's | equal (1,363 pins, 37 obstruction statements) | `make eco-lef` |
| Spares | used ones wired, every other island complete, tied and open, registers within 25 um | 6 used, 40 islands untouched, worst register 21.63 um | `make eco-check-spares` |
| Connected netlist before routing | equal to the patched RTL | proved (patched RTL to its synthesis, connected DEF to that synthesis) | `make eco-proof` |
| Against release 1.4's netlist | equal except the duplicate statistic and the revision field's read data | proved; uncut fails at those two alone; a changed gate fails | `make eco-equivalence-release` |
| Bench on the patched RTL and netlists | every run passes, new steps, cover hit | 12 of 12, cover `c3_meets_completion` hit 2 times in the slots run | sign-off bench, `make eco-cover-completion` |
| Fault: reported drops counted too | the bench fails | caught (faults 1 of 1) | sign-off faults |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one listed survivor), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +33.2 ps (M400 and M200, release 1.4 +29.8), +306.9 ps (SHIFT) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +38.2 ps at SS, +11.7 ps at FF, as release 1.4 | sign-off slack |
| Power at the workload, M400 at TT | at most 64 mW | 25.12 mW (estimate) | sign-off power |
| Power idle, every clock running | at most 20.58 mW, registers and tree 11.88 mW | 8.67 mW and 6.99 mW (estimate) | `make eco-checks` |
| Static IR drop | at most 3% per rail | 0.56% (estimate) | sign-off ir |
| Clock skew and insertion | 80 ps skew, 350 ps core, 420 ps net | as release 1.4: 37.4 core, 48.1 net skew, 315.4 ps core, 310.7 and 312.8 ps net | `make eco-checks` (clock figures) |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| Scan, reset, Vt mix, rate switch, constraints, floorplan | as release 1.4 | 16 chains of 812 to 818, no X, 0% SLVT, 615 ps pulses, every mode constrained, floorplan 9 of 9 | `make eco-checks` |
| Timing models and views | within the views check's tolerance | pass in every mode and corner | `make eco-views-checks` |

Power rests on the memories' typical-only views, so power and IR drop are estimates.

Open: the parser's mutant (bit 1 of `open_chunks + header`) still survives and can act only in the first cycle of a core reset during a rate switch (`make formal`). Not checked: a reported chunk whose layer completes while it is in the tracker (dropped without a report and counted, and sent by no bench run); a counter write that a core reset interrupts; bit 15 of a window report's base; an ECO with a spare flop; the drop of a pattern with every gate open (`make ir-open-gates` gives the bound); the block in the chip's floorplan, grid and timing; antennas (the kit has no rules). The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), release 1.1 is commit 8712824 (tag `v1.1`), release 1.1.1 was signed off at commit 5e561f9, release 1.2 at commit b77a24c, release 1.3 at commit 7fa058a, release 1.4 at commit f7d1f39 and release 1.4.1 at commit a661d56. Each is rebuilt by checking out its commit in a worktree of its own with an empty `build/` and running `make signoff` there, as the integration notes, section Earlier releases, describe.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, the patched bench of release 1.4.1, synthesis to placement, the size check, equivalence, early sign-off, floorplan check with its bad placement, the constraint check with release 1.1's SHIFT constraints, and own checks on the placed netlist, ending with a count of passed and failed steps |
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
| `make eco-design`, `make eco-synth` | release 1.4.1's patch applied to a copy of the RTL, model and testbench in `build/eco/design`, and its synthesis by the same script |
| `make eco-connect`, `make eco-proof`, `make eco-route`, `make eco-final`, `make eco-views` | the metal-only ECO on release 1.4's final DEF: spares wired, the proof before routing, the changed nets routed, the final database, GDS and timing, and its hand-off views in `build/eco/views` |
| `make eco-layers` | the layers of every changed net in the start DEF, none above M5 (`eco-layers-fault` adds a net on M6 and must fail) |
| `make eco-check-spares` | the used spares of `eco/spares_used.txt` wired and every other island intact (`check-spares-used-fault` must fail) |
| `make eco-mask-xor` | the layers that differ between release 1.4's GDS and the ECO's (`mask-xor-fault` adds a shape on M6 and on the active layer) |
| `make eco-equivalence-release` | the ECO's netlist against release 1.4's with the two changed registers cut (`-fault` changes a gate, `-uncut` compares them too; both must fail) |
| `make eco-lef`, `make eco-cover-completion` | the ECO's LEF against release 1.4's, and the cover of a chunk in c3 meeting its completion (each with a `-fault` target) |
| `make eco-bench`, `make eco-checks`, `make eco-views-checks`, `make eco-signoff` | the patched bench, the own checks and views checks on the ECO's layout, and its sign-off with its release run and every ECO check |
| `make eco-pictures` | the floorplan picture above and the routed picture, from the ECO's final DEF |
| `make signoff` | the flow to GDS and the views of both releases, release 1.4's whole sign-off run, then its release run, its own checks and the ECO's sign-off side by side (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` holds every result and is never committed. It may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kvx_rx` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `eco/` | release 1.4.1's patch to a copy of the RTL, model and testbench, and the list of spares it uses |
| `model/` | Murphi models of the link protocol and the tracker and readiness pipelines |
| `constraints/` | SDC for the modes M400, M200 and SHIFT |
| `flow/` | floorplan, macro, pin table, power grid, scan, placement, spare cells, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
| `tests/` | own test inputs (`tests/cases/`) and fault patches (`tests/faults/`) |
| `tools/` | tool includes, synthesis script and tool notes |
