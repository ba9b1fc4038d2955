# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.25 GHz in the core domain (release 1.5, the faster grade; 1.125 GHz up to release 1.4.1) and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Placement at 800 ps](runs/speed_grade_placement.png)

The picture is the first placement of the 1.25 GHz grade (commit d787978), drawn from its placed DEF: the 13 memories, the keep-out at mid-height, 40% of the width from the west edge, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan. The signed-off layout of release 1.4.1 is drawn in `doc/kvx_rx_floorplan.png` and `doc/kvx_rx_final.png`.

## Status

**Release 1.4.1, at 1.125 GHz, is the last signed-off release, at commit a661d56**: `make signoff` in a fresh clone gave SIGNOFF PASS for release 1.4 and for its metal-only ECO, with every own check passing (`runs/release_1_4_1.rst`).

**Main is release 1.5 in progress, the 1.25 GHz speed grade, and is not signed off.** It holds release 1.4.1's RTL, reference model and testbench with the ECO's patch folded in (`make rtl-base` holds the RTL, memory and protocol models and the reference model to a661d56's files with that patch), sign-off level `kvx_rx_fast` with `core_clk` at 800 ps and 24 ps of setup uncertainty, constraints written from one core period, and SLVT open to logic cells. Layout has been taken to global route once, and no detailed routing, extraction or sign-off timing has been run at 800 ps.

| Target | Specification | Measured on main | Check |
|---|---|---|---|
| Lock | locked limits unchanged | `signoff lock` passes | `signoff lock` |
| Folded sources | equal to a661d56's with its patch | 36 files equal | `make rtl-base` |
| Bench at 800 ps | every run passes | 12 of 12 runs; `make mutants` gave `SIGNOFF PARTIAL kvx_rx_fast (not signed off): 5 passed` | sign-off bench |
| Bench at 888.8 ps (scratch copy) | every run passes | 12 of 12 runs, `SIGNOFF PARTIAL kvx_rx_fast (not signed off): 3 passed` | sign-off bench |
| Throughput | at least 990 beats per thousand cycles | 1000 at 800 and at 888.8 ps (throughput run at latency 254, port at 0.6 of the core period) | sign-off goals |
| Event latency | within 6 core cycles | 5 at both periods | sign-off goals |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 99.4% and 98.6%; 29 of 30 (one listed survivor) and 20 of 20 | sign-off coverage, mutants |
| Idle window | no stream beat, NoC handshake or APB access inside | 2,315 to 2,375 ns at 800 ps, no event inside; release 1.4.1's window holds 3 APB reads at 800 ps and fails (`make idle-trace-fault`) | `make idle-trace` |
| Starting utilization | at most 53% of the core | 51.87% | `make check-floorplan` |
| Setup at SS, placement / global route | slack of at least 0 | +23.0 / +9.4 ps core, +77.1 / +59.7 ps net400 (M400); nothing fails in any mode | `make path-classes` |
| Vt mix | SLVT at most 32% of cells | 7.32% at synthesis, 4.74% at placement, 2.22% at global route | `make vt-mix-synth`, `make vt-mix` |
| Insertion at the first tree | core at most 350 ps | **373.4 ps** (not met at the first tree, listed in `signoff/pending`; the routed tree is not built yet) | `make clock-figures-cts` |
| Hold buffers | none | 6,402 after the tree and 1,450 at global route | flow logs |

The layout figures come from commit d787978 and are recorded in `runs/speed_grade_placement.rst`, with every path class, the port paths that the port budgets name, three Vt lists compared and a proposed change for each class. The bench figures come from commit a66e933 and are recorded in `runs/speed_grade_bench.rst`. CI (`.ci/run`) in a fresh clone of 4f5efb2 with an empty HOME passed 18 of 18 steps in 1,033 s, and its placement equals the one above byte for byte.

Open: every sign-off group from the routed layout on (routing, extraction, slack at SS and FF, clocks, power, IR, DRC, LVS, views), the idle power on the grade's layout, core insertion at the first tree, and the gate-level bench at 800 ps. The parser's mutant (bit 1 of `open_chunks + header`) still survives: it can act only in the first cycle of a core reset during a rate switch, when the reset already holds the port, so no bench step can see it (`make formal`). Not checked: bit 15 of a window report's base, which needs more chunks than a layer holds; an ECO with a spare flop; the drop of a pattern with every gate open; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules). The release notes are in `doc/release_notes.rst`.

Release 1.0 is commit 1d539fc (tag `v1.0`), release 1.1 is commit 8712824 (tag `v1.1`), release 1.1.1 was signed off at commit 5e561f9, release 1.2 at commit b77a24c, release 1.3 at commit 7fa058a, release 1.4 at commit f7d1f39 and release 1.4.1 at commit a661d56. Each is rebuilt by checking out its commit in a worktree of its own with an empty `build/` and running `make signoff` there, as the integration notes, section Earlier releases, describe.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench with coverage and mutants at the design's core period, the RTL base check, synthesis to placement, the size and Vt checks, equivalence, early sign-off, floorplan check with its bad placement, the constraint check with release 1.1's SHIFT constraints, the idle window check with its bad input, and own checks on the placed netlist, ending with a count of passed and failed steps |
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
| `make rtl-base` | the RTL, memory and protocol models and reference model against a661d56's with its patch (`rtl-base-fault` edits one and must fail) |
| `make cover-clear` | every counter's same-cycle cover hit in the apb run (`cover-clear-fault` reads the workload run and must fail) |
| `make pictures` | the floorplan picture above, from the final DEF |
| `make rate-switch-handoff` | the rate-switch test on the hand-off netlist |
| `make size` | synthesized cells against the planned 41,800 |
| `make vt-mix-synth` | the SLVT share of the synthesized netlist |
| `make area-split` | standard-cell area at synthesis by unit and kind, hold selects among them |
| `make formal` | the proof of where the parser's surviving mutant can act |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`; `own-checks-final` on the final one) |
| `make clock-figures` | skew and insertion delay per clock domain on the routed layout (`make clock-figures-cts` at the first tree) |
| `make idle-power` | sign-off power in the workload run's idle window, with the idle goals |
| `make idle-trace` | the workload run's ports in the idle window: no stream beat, NoC handshake or APB access (`idle-trace-fault` checks a window that holds an APB access and must fail) |
| `make clock-latency` | insertion delay of every clock at SS and FF, with the sign-off driving cell on the clock pins and without one |
| `make ir-open-gates` | static drop with every gate open whose bank keeps its select |
| `make model` | the two protocol models (not in CI) |
| `make path-classes` | setup paths of every mode by class and the worst path of each handshake port, at `PATH_STAGE=place`, `cts` or `grt` |
| `make signoff` | the flow to GDS and the views, the whole sign-off run of `kvx_rx_fast`, then its release run and the own checks side by side (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` holds every result and is never committed. It may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kvx_rx` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the link protocol and the tracker and readiness pipelines |
| `constraints/` | SDC for the modes M400, M200 and SHIFT |
| `flow/` | floorplan, macro, pin table, power grid, scan, placement, spare cells, clock tree, routing, routed hold ECO and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
| `tests/` | own test inputs (`tests/cases/`) and fault patches (`tests/faults/`) |
| `tools/` | tool includes, synthesis script and tool notes |
