# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the final layout, drawn by `make pictures` from the final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan, and the routed layout, drawn by the final stage of the flow, is in `doc/kvx_rx_final.png`. Both pictures were drawn from the release 1.1 build at commit a27ea0d, whose floorplan this release keeps.

## Status

Release 1.1.1 corrects the SHIFT constraints of release 1.1 and is **signed off** at commit 5e561f9. Release 1.1's SHIFT constraints held `scan_en` at 1, and OpenSTA with the kit's Liberty then gives no clock to the 11,220 register clock pins behind the register gates. The sign-off command timed those registers anyway, so release 1.1's signed-off SHIFT figures stand, but the committed SHIFT constraints, as the views check and a chip team read them, did not. SHIFT now times `scan_en` as an input (specification, section Constraints), and `make check-constrained` checks every mode's constraints in OpenSTA in CI and in `make signoff`. The RTL is still frozen at commit 3ee5f52.

From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` at commit 5e561f9 gave SIGNOFF PASS (28 checks passed), and every own check of that run passed, the idle window and the proof against release 1.0 included. `signoff run signoff/kvx_rx.toml --release` on the same build gave SIGNOFF PASS (29 passed). An earlier recorded run at 9af1260 had failed only `crossings`, on three crossings that SHIFT now shows, and commit 3434ca9 lists them. The layout of 5e561f9 equals that of 9af1260 byte for byte, and the figures below come from the run at 5e561f9. `runs/release_1_1_1.rst` records both runs with the SHIFT before-and-after table. The level is flat, so the sign-off run's timing is the flat timing of the whole block.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Power at the workload, M400 at TT | at most 64 mW | 26.55 mW (estimate, clock tree 5.10, other 2.68) | sign-off power, goals |
| Power idle, every clock running | at most 20.58 mW (a quarter of 1.0's 82.35) | 9.42 mW (estimate) | `make idle-power` |
| Registers plus clock tree, idle | at most 11.88 mW (half of 1.0's 23.76) | 7.74 mW | `make idle-power` |
| Function against release 1.0 | equal | proved, memory wrappers aside | `make equivalence-release` |
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 93.7% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one listed survivor), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +42.8 ps (M400 and M200), +318.7 ps (SHIFT) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +10.9 ps at FF in every mode | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 46.5 core, 43.1 net, 15.1 APB | `make clock-figures` |
| Insertion delay, core_clk | at most 350 ps | 315.5 ps | `make clock-figures` |
| Insertion delay, net from either MAC pin | at most 420 ps | 322.6 (M400), 329.1 (M200) | `make clock-figures` |
| Net insertion, M400 against M200 | within 25 ps | 6.5 ps | `make clock-figures` |
| Clock-pin slew at TT | at most 60 ps | 32.2 ps | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.45% worst rail (estimate) | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| SLVT share | at most 32% | 0% | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 201.744 x 126.090 um (25,437.9 um2), 52.76% | `make check-floorplan` |
| Memory gates | beside their pins, on the pin face | 21 of 21 | `make check-floorplan` |
| Scan | 16 chains within 10%, 100 MHz | 813 to 816 flops, flush passes | `make scan-flush` |
| Control outputs known after each reset | no X | none unknown | `make reset-x` |
| Constraints in every mode | every register and memory clock pin clocked, no unconstrained endpoint | 13,078 and 21 clocked, 0 unconstrained, in M400, M200 and SHIFT | `make check-constrained` |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615 ps | `make rate-switch-netlist`, `make rate-switch-handoff` |
| Cells | about 48,000 planned | 48,514 at synthesis (+1.1%) | `make size`, sign-off size |

Power rests on the memories' typical-only views, which charge every clock edge the same whether or not the memory is accessed. The memory saving is therefore an estimate, and a real memory draws less with its enable low, so the saving in silicon is smaller. The clock targets were also judged at the first tree, on the flow's estimate of the wires (`make clock-figures-cts` at 5e561f9). Core insertion read 350.1 ps and net skew 81.9 ps there, 0.1 and 1.9 ps over, the same as at release 1.1. The routed and extracted tree meets both with margin, as the table shows, and the first-tree miss stands in `signoff/pending`.

Open: `make views-check` fails on one arc. The SS timing models are 13.8 to 14.0 ps pessimistic on the hold fall arc of `rx_tvalid` in each mode, against 8 ps allowed, because the model writer's delay calculator gives a cell with two inputs on one net the delay of both switching together and OpenSTA that of one. Timed flat in the router that writes them, the models agree within 0.65 ps (`make views-check-router`). It stands in `signoff/pending`. The parser's mutant (bit 1 of `open_chunks + header`) still survives and can act only in the first cycle of a core reset during a rate switch (`make formal`). The report FIFO's survivor of release 1.1 is now caught by the CRC run. Not checked: the memory gates beyond the bench, since the proof against release 1.0 takes the memory wrappers of this release; bits 7 to 15 of a window report's base; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules); and the models on ports other than the ten compared. The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), signed off at 85.2 mW, and release 1.1 is commit 8712824 (tag `v1.1`), signed off at 26.6 mW. Release 1.1.1 was built and signed off at commit 5e561f9, whose design and scripts later commits keep. To rebuild any of them, check out its commit in a worktree of its own with an empty `build/` and run `make signoff`.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants, synthesis to placement, the size check, equivalence, early sign-off, floorplan check with its bad placement, the constraint check with release 1.1's SHIFT constraints, and own checks on the placed netlist, ending with a count of passed and failed steps |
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
