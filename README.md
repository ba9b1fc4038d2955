# kvx_rx

`kvx_rx` is the KV-cache receive engine of the decode chip. It takes one scale-out port's 512-bit stream of 256-byte chunks, checks each chunk's CRC-32C, lands it in a two-clock buffer, translates the sender's block to a receiver address, tracks arrivals in a 64-sequence window per layer, and writes every accepted chunk to the NoC as one four-beat AXI4 burst. When the last write of a layer is acknowledged, it raises a layer event to the decode scheduler. It runs at 1.125 GHz in the core domain and at 812.5 or 425 MHz on the port, in ASAP7, with 13 SRAM macros.

![Placed layout](doc/kvx_rx_place.png)

The picture is the placed design of commit 32d33f5, drawn by `flow/picture.tcl` and reduced in size. The landing buffer's eight macros stand in two rows north and south of the keep-out, with the tracker, readiness and translator macros east of them.

## Status

The block is **not signed off**. The RTL, testbench, models, constraints and flow through detailed placement are complete at full size. Clock trees, routing, GDS and the whole sign-off run are the next work.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| NoC rate, W beats per 1000 core cycles | at least 990 | 1000 | bench workload, 1fd57f2 |
| Event after the last write response | at most 6 cycles | 5 | bench workload, 1fd57f2 |
| Bench runs | 12 pass | 12 pass | sign-off bench, 1fd57f2 |
| Line and branch coverage | 90% | passes | sign-off coverage, 1fd57f2 |
| Mutants caught, all / control | 85% / 70% | 80% / 65% (open) | sign-off mutants, 1fd57f2 |
| Cells at first synthesis | about 48,000 planned | 46,171 before buffers and tree | synthesis, 32d33f5 |
| Outline | 1.6:1 at 52% | 200.016 x 125.010 um, 52.0% | placement, 32d33f5 |
| Setup at SS, core_clk | slack of at least 0 | +12.4 ps, ideal clocks | placement, 32d33f5 |
| Setup at SS, net400_clk / net200_clk | slack of at least 0 | +56.9 / +640 ps, ideal clocks | placement, 32d33f5 |
| Scan chains | 16 within 10% | 16 of 789 to 790 flops | placement, 32d33f5 |
| Keep-out, pin sides, macros, layers | as the floorplan | floorplan check passes | placement, 32d33f5 |
| Hold at SS and FF, skew, insertion delay | 80 ps, 350 / 420 ps | not yet measured | |
| SLVT share | at most 32% | 0% (RVT 90.8%, LVT 9.2%) | vt-mix on the placed netlist, 32d33f5 |
| Scan shift through every chain | flush passes | 16 chains flushed at 100 MHz | scan-flush on the placed netlist, 32d33f5 |
| Control outputs known after each reset | no X | none unknown, RTL and netlist | reset-x, 32d33f5 |
| Static IR drop | at most 3% per rail | not yet measured | |
| Rate switch, 50 changes, pulses of at least 615 ps | no loss, no short pulse | pass, shortest pulse 615.0 ps | rate-switch-netlist on the placed netlist, 32d33f5 |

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
