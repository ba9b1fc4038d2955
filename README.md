# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Floorplan](doc/kvx_rx_floorplan.png)

The picture is the floorplan of the final layout, drawn by `make pictures` from the final DEF without wires: the 13 memories named by unit, the keep-out, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan, and the routed layout, drawn by the final stage of the flow, is in `doc/kvx_rx_final.png`. Both pictures were drawn from the release 1.2 build at commit b77a24c.

## Status

Release 1.2 makes the block 8.4% smaller with the same function and is **signed off** at commit b77a24c. The hold selects went from the 24 groups of gated banks whose gate enable equals their load condition (4,618 flops), and synthesis and layout may now use the kit's xp and x1p5 logic cells, with the HB hold buffers still barred for their weak drive. Standard-cell area at synthesis fell by 16.9%, 7.6% from the selects and 9.3% from the cells, and the outline was frozen again at 193.104 x 120.690 um (23,305.7 um2, from 25,437.9 um2). No port, register map entry or cycle changes: the synthesized netlist is proved equal to the RTL of release 1.0 and, through release 1.1.1's own netlist and register by register, to that of release 1.1.1, and the testbench is release 1.1.1's. The RTL is frozen at fbd9784.

From a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` at commit b77a24c gave SIGNOFF PASS (28 checks passed), and every own check of that run passed, the idle window and the three release proofs included. `signoff run signoff/kvx_rx.toml --release` on the same build gave SIGNOFF PASS (29 passed, record 20 of 20). The figures below come from those runs and from the views and first-tree checks on the same layout, byte for byte. `runs/release_1_2.rst` records the area split, the causes, the trials and the before-and-after table. The level is flat, so the sign-off run's timing is the flat timing of the whole block.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Standard-cell area at synthesis | at least 5% below release 1.1.1's 7,607.6 um2 | 6,324.5 um2 (-16.9%) | `make area-split` |
| Power at the workload, M400 at TT | at most 64 mW | 24.90 mW (estimate, clock tree 4.02, other 2.12) | sign-off power, goals |
| Power idle, every clock running | at most 20.58 mW (a quarter of 1.0's 82.35) | 8.40 mW (estimate) | `make idle-power` |
| Registers plus clock tree, idle | at most 11.88 mW (half of 1.0's 23.76) | 6.72 mW | `make idle-power` |
| Function against releases 1.1.1 and 1.0 | equal | proved, memory wrappers aside | `make equivalence-release` |
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | sign-off goals, bench workload |
| Event after the last write response | at most 6 cycles | 5 | sign-off goals, bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one listed survivor), 20 of 20 | sign-off mutants |
| Setup at SS, all modes | slack of at least 0 | +31.1 ps (M400 and M200), +290.7 ps (SHIFT) | sign-off slack |
| Hold at SS and FF, all modes | slack of at least 0 | +11.3 ps at FF in every mode | sign-off slack |
| Clock skew per domain, every mode | at most 80 ps | 31.1 core, 34.0 net, 7.4 APB | `make clock-figures` |
| Insertion delay, core_clk | at most 350 ps | 314.1 ps (346.3 at the first tree) | `make clock-figures`, `make clock-figures-cts` |
| Insertion delay, net from either MAC pin | at most 420 ps | 311.9 (M400), 319.4 (M200) | `make clock-figures` |
| Net insertion, M400 against M200 | within 25 ps | 7.6 ps | `make clock-figures` |
| Clock-pin slew at TT | at most 60 ps | 43.0 ps | sign-off clocks |
| Static IR drop | at most 3% per rail | 0.54% worst rail (estimate) | sign-off ir |
| DRC, LVS, router markers | none | none | sign-off drc, lvs, routing |
| SLVT share | at most 32% | 0% | `make vt-mix` |
| Outline and utilization | 1.6:1 at 52% | 193.104 x 120.690 um (23,305.7 um2), 51.89% | `make check-floorplan` |
| Memory gates | beside their pins, on the pin face | 21 of 21 | `make check-floorplan` |
| Scan | 16 chains within 10%, 100 MHz | 808 to 820 flops, flush passes | `make scan-flush` |
| Control outputs known after each reset | no X | none unknown | `make reset-x` |
| Constraints in every mode | every register and memory clock pin clocked, no unconstrained endpoint | 13,078 and 21 clocked, 0 unconstrained, in M400, M200 and SHIFT | `make check-constrained` |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | none lost, 615 ps | `make rate-switch-netlist`, `make rate-switch-handoff` |
| Cells | about 41,800 planned (48,000 up to release 1.1.1) | 41,820 at synthesis | `make size`, sign-off size |

Power rests on the memories' typical-only views, which charge every clock edge the same whether or not the memory is accessed, so the memory figures are estimates. The first-tree clock figures, which release 1.1.1 missed by 0.1 and 1.9 ps, are met on this layout with no change to the tree settings.

Open: `make views-check` fails on one arc. The SS timing models are 16.2 ps pessimistic on the hold rise arc of `noc_awready` in M400 and M200, against 8 ps allowed, on a path through two AOI221xp5 cells to which OpenSTA gives 15.2 ps more than the router that writes the models. Timed flat in that router, the models agree within 0.96 ps (`make views-check-router`). It stands in `signoff/pending`. The parser's mutant (bit 1 of `open_chunks + header`) still survives and can act only in the first cycle of a core reset during a rate switch (`make formal`). Not checked: the memory gates beyond the bench, since the release proofs take the memory wrappers of this release; bits 7 to 15 of a window report's base; the drop of an ungated pattern on the new outline; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules); and the models on ports other than the ten compared. The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), release 1.1 is commit 8712824 (tag `v1.1`), release 1.1.1 was built and signed off at commit 5e561f9, and release 1.2 at commit b77a24c. To rebuild any of them, check out its commit in a worktree of its own with an empty `build/` and run `make signoff`.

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
| `make size` | synthesized cells against the planned 41,800 |
| `make area-split` | standard-cell area at synthesis by unit and kind, hold selects among them |
| `make formal` | the proof of where the parser's surviving mutant can act |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout (`make clock-figures-cts` at the first tree) |
| `make idle-power` | sign-off power in the workload run's idle window, with the idle goals |
| `make equivalence-release` | the synthesized netlist proved equal to the RTL of releases 1.0 and 1.1.1, the latter through its netlist (`make equivalence-paired`, register by register); `make equivalence-select-fault` takes the landing descriptor's select out and must fail |
| `make clock-latency` | insertion delay of every clock at SS and FF, with the sign-off driving cell on the clock pins and without one |
| `make model` | the two protocol models (not in CI) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run, the idle window, the release proofs and every own check on the final netlist (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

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
