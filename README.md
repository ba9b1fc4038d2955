# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.25 GHz in the core domain (release 1.5, the faster grade; 1.125 GHz up to release 1.4.1) and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Final layout at 800 ps](doc/kvx_rx_floorplan.png)

The picture is the final layout of the 1.25 GHz grade (flow of commit 032b6a8, the layout of the sign-off run at c1920d6), drawn from its final DEF: the 13 memories, the keep-out at mid-height, 40% of the width from the west edge, the logic cells and the pins on each edge. The floorplan is described in the specification, section Floorplan.

## Status

**Release 1.4.1, at 1.125 GHz, is the last signed-off release, at commit a661d56**: `make signoff` in a fresh clone gave SIGNOFF PASS for release 1.4 and for its metal-only ECO, with every own check passing (`runs/release_1_4_1.rst`).

**Main is release 1.5, the 1.25 GHz speed grade, with a repaired rate switch and clock mux, and is not signed off.** `make signoff SIGNOFF_FLAGS=--record` at commit c1920d6 gave `SIGNOFF PASS kvx_rx_fast: 29 passed` in all three modes and its release run `SIGNOFF PASS kvx_rx_fast: 30 passed` (record 20 of 20), and every own check passed except one that stands in `signoff/pending`: the LEF, which adds obstructions on the SLVT implant layers to release 1.2's. The layout is that of the flow at commit 032b6a8, which later commits do not change. The rate switch of releases 1.0 to 1.4.1 can take a chunk on the wrong MAC clock (`runs/rate_switch_repair.rst`), and their clock muxes can open both gates when the select changes back in mid-switch, as a pulse of `net_rate_sel` during a net reset does (`runs/clock_mux_repair.rst`); the release notes say which releases have each fault.

| Target | Specification | Measured on main | Check |
|---|---|---|---|
| Sign-off, M400, M200, SHIFT | SIGNOFF PASS | 29 passed (c1920d6) | `make signoff` |
| Setup at SS, hold at SS and FF | slack of at least 0 | +34.1 ps setup, +12.2 ps hold, worst of all modes and corners | sign-off slack |
| Bench at 800 ps | every run passes | 12 of 12 runs; gate-level bench 24 of 24 | sign-off bench, gatesim |
| Throughput | at least 990 beats per thousand cycles | 1000 (latency 254), 934 at latency 272 as computed | sign-off goals |
| Event latency | within 6 core cycles | 5 | sign-off goals |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | coverage group passes; 30 of 30 and 19 of 20, the survivor in the core scan mux (see Open) | sign-off coverage, mutants |
| Rate switch | 50 changes under traffic, no chunk lost, repeated or corrupted, no net clock pulse under 615 ps | 50 changes and the other steps on the hand-off netlist, 7 changes under a waiting header, 65 taken back, 208 net resets with a pulse of `net_rate_sel`; shortest phase 615.0 ps at the rate mux and the net root | `make rate-switch-handoff` |
| Power at the workload, M400, TT | at most 64 mW | 27.61 mW (estimate, typical-only memory views) | sign-off power |
| Idle power | a quarter of release 1.0's; registers and tree half | 10.42 mW; 8.73 mW | `make idle-power` |
| Static IR drop | at most 3% per rail | 0.42% on VDD, 0.44% on VSS (estimate) | sign-off ir |
| Skew, routed | at most 80 ps per domain | core 25.0, net 31.8, apb 10.4 ps | `make clock-figures` |
| Insertion, routed | core at most 350 ps, net at most 420 ps, M400 and M200 within 25 ps | core 318.9, net 303.5 / 306.8 ps, 3.2 ps apart | `make clock-figures` |
| Insertion at the first tree | core at most 350 ps | 347.0 ps | `make clock-figures-cts` |
| Vt mix | SLVT at most 32% of cells | 2.73% of the final netlist | `make vt-mix` |
| Starting utilization | at most 53% of the core | 51.90% | `make check-floorplan` |
| Scan | 16 chains within 10% | 812 to 817 flops | `make own-checks` |
| Spare islands | every register within 25 um | farthest register 19.04 um | `make check-spares` |
| LEF | equal to release 1.2's | pins and routing-layer obstructions equal; **obstructions on SLVTN and SLVTP added** (listed in `signoff/pending`) | `make lef-release-1.2` |
| Timing models | within 3 ps optimistic and 8 ps pessimistic of flat timing | every arc within 0.96 ps, in every mode at SS and FF; within the same bounds of the router's own flat timing | `make views-check`, `make views-check-router` |
| Sources against release 1.4.1 | equal with its patch, the rate-switch and clock mux repairs stated | 36 files equal | `make rtl-base` |

The sign-off figures come from `make signoff SIGNOFF_FLAGS=--record` at commit c1920d6, which wrote the `kvx_rx_fast` rows of `runs/signoff.csv`. The own checks ran in the same make. CI (`.ci/run`) in a fresh clone of c1920d6 with an empty HOME passed 20 of 20 steps in 842 s, with the mutants at 30 of 30 and 19 of 20. The record of this layout and its timing models is `runs/tree_and_models.rst`, the clock mux record `runs/clock_mux_repair.rst`, the rate-switch record `runs/rate_switch_repair.rst`, and the grade's earlier records are `runs/speed_grade_placement.rst` and `runs/speed_grade_bench.rst`.

Open: the pending item above. One mutant in the core scan mux survives: the claim terms of `busy0` stuck at 0, which set `busy0` two core edges late and leave no trace at the ports while `scan_clk` is slower than about twice the core clock (640 `scan_mode` patterns in a scratch bench moved only the first `scan_clk` pulse one cycle earlier). A domain's reset pin still clears the `scan_clk` side of its scan mux at once, and the functional side can start during a `scan_clk` pulse in progress, which is kept whole (design review DR-71, since release 1.0); the integration notes ask for `scan_clk` to be low then. No ECO was needed for this layout; the metal-only ECO of release 1.4.1, with its scripts and patch, runs at commit a661d56. Not checked: a netlist simulation with delays or metastability of the clock muxes' claim and busy flip-flops; bit 15 of a window report's base, which needs more chunks than a layer holds; an ECO with a spare flop; the block in the chip's floorplan, grid and timing; antennas (the kit has no rules). The release notes are in `doc/release_notes.rst`.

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
