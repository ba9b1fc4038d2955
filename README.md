# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Placed layout](doc/kvx_rx_place.png)

The picture is the placed design of commit 32d33f5, drawn by `flow/picture.tcl` and reduced in size. The landing buffer's eight macros stand in two rows north and south of the keep-out, with the tracker, readiness and translator macros east of them.

## Status

The block is **not signed off**. The first whole sign-off run (build of commit 82b6ae1 with the bench of a5afc54, all three modes, SS, TT and FF) passed 23 checks, among them bench, gatesim, coverage, mutants, equiv, rtl, slack, corners, routing, DRC, LVS, power, IR drop and goals, and failed structure, crossings, clocks, electrical and record. Each failure stands in `signoff/pending`. RTL is not yet frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | bench workload |
| Event after the last write response | at most 6 cycles | 5 | bench workload |
| Bench on RTL and netlists | every run passes | 12 of 12, gatesim 24 of 24 | first whole sign-off |
| Coverage, mutants | 90%, 85% / 70% | pass, pass | first whole sign-off |
| Setup at SS, all modes | slack of at least 0 | +34.0 ps | first whole sign-off |
| Hold at SS and FF, all modes | slack of at least 0 | +6.3 ps | first whole sign-off |
| Static IR drop | at most 3% per rail | 1.62% | first whole sign-off |
| DRC, LVS, router markers | none | none | first whole sign-off |
| Power at the workload | | 84.2 mW (58.8 mW in memories) | first whole sign-off |
| Cells at synthesis | about 48,000 planned | 46,158 (56,470 placed after tree and repair) | first whole sign-off |
| Outline and utilization | 1.6:1 at 52% | 200.016 x 125.010 um, 52.0% at start, 60.2% routed | placement, first route |
| Clock skew, insertion delay | 80 ps, 350 / 420 ps | 279.8 ps, 379 ps (open) | first whole sign-off |
| Clock-pin slew at TT | at most 60 ps | 74.0 ps on 317 pins (open) | first whole sign-off |
| SLVT share | at most 32% | 0% (RVT 90.8%, LVT 9.2%) | vt-mix, placed netlist |
| Scan | 16 chains within 10%, flush at 100 MHz | 16 chains of 789 to 790 flops, flush passes | scan-flush, placed netlist |
| Control outputs known after each reset | no X | none unknown | reset-x |
| Rate switch, 50 changes | no loss, pulses of at least 615 ps | pass, 615.0 ps | rate-switch-netlist, placed netlist |

The flat level is timed whole by the sign-off run itself, so no separate flat timing is needed. The own checks have run on the placed netlist, not yet on the routed one.

Open items stand in `signoff/pending` with their figures. The runs that decided something are recorded in `runs/`.

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and GNU make. The team's synthesis, layout, simulation and equivalence tools, their versions, and which one runs each step are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: documents, bench, synthesis to placement, equivalence, early sign-off and floorplan check, ending with a count of passed and failed steps |
| `make bench` | sign-off groups lock, design and bench |
| `make mutants` | the bench with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow through placement; a stage is redone when the content of its inputs changes |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make own-checks` | scan flush, reset state, Vt mix and rate switch on a netlist (`CHECK_NETLIST`) |
| `make model` | the two protocol models (not in CI) |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed. It may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kvx_rx` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and its reference model |
| `model/` | Murphi models of the link protocol and the tracker and readiness pipelines |
| `constraints/` | SDC for the modes M400, M200 and SHIFT |
| `flow/` | floorplan, macro, pin, power grid, scan and placement scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review and models |
| `runs/` | run table and records |
| `tools/` | tool include, synthesis script and tool notes |
