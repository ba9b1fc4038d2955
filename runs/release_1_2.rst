Release 1.2
===========

Release 1.2 makes the block smaller with the same function. No port, register map entry or cycle of any register changes, and the testbench is that of release 1.1.1. Two causes were worked, in the order of the area that the split at synthesis showed: the hold selects of gated banks whose enable equals their load condition, and the bar on the kit's xp and x1p5 cells. The RTL was frozen again at fbd9784, because the select removal is a change of the RTL and the outline is sized from the freeze's synthesis. The synthesis lists were fixed at 7d630ee and the outline frozen again at 432555f. The signed-off build is commit b77a24c, and later commits change documents, ``signoff/pending`` and the run table only.

Area split at synthesis
-----------------------

``make area-split`` reads the synthesized netlist and splits the standard-cell area by unit and by kind. A hold select is a cell in front of a register's D pin that takes the register's own output, directly or through inverters. The inverters from Q that feed only such selects count with them. The split of release 1.1.1 (RTL 3ee5f52, its own synthesis script) came out as follows, with its totals equal to the synthesis report.

.. list-table:: Standard-cell area at synthesis by kind (um²)
   :header-rows: 1

   * - Kind
     - Release 1.1.1
     - Selects removed
     - Release 1.2
   * - registers
     - 3,813.4
     - 3,813.4
     - 3,813.4
   * - hold selects and their Q inverters
     - 1,777.2
     - 1,110.0
     - 672.8
   * - AO, OA, AOI and OAI logic
     - 634.3
     - 592.1
     - 534.7
   * - data multiplexers
     - 281.4
     - 373.7
     - 247.5
   * - AND, OR, NAND and NOR
     - 276.1
     - 301.9
     - 300.5
   * - inverters
     - 222.7
     - 230.8
     - 228.7
   * - adders
     - 219.4
     - 216.5
     - 119.6
   * - XOR and XNOR
     - 191.7
     - 202.7
     - 233.8
   * - clock gates
     - 121.2
     - 121.2
     - 121.2
   * - reset logic, buffers and ties
     - 70.3
     - 70.5
     - 52.2
   * - total
     - 7,607.6
     - 7,032.8
     - 6,324.5

Registers (50%) cannot shrink without a change of function. The hold selects held 23.4% of the area (17,849 cells, mostly AO32x1 with two inputs on one net and OAI22x1), so they were worked first. The cells with one net on two inputs are the mapper's cheapest form of a two-way select, not a cause of their own (DR-42).

.. list-table:: Standard-cell area at synthesis by unit (um²)
   :header-rows: 1

   * - Unit
     - Release 1.1.1
     - Release 1.2
     - Of which hold selects, 1.1.1 and 1.2
   * - tracker
     - 2,403.2
     - 2,008.2
     - 600.7, 274.7
   * - write master
     - 1,932.3
     - 1,498.6
     - 507.5, 75.8
   * - landing buffer
     - 835.3
     - 715.9
     - 234.5, 129.9
   * - parser
     - 780.5
     - 713.0
     - 90.7, 65.6
   * - readiness
     - 414.9
     - 368.4
     - 48.6, 24.4
   * - outstanding table
     - 402.7
     - 350.6
     - 102.2, 57.6
   * - registers, report merge, translator, decisions, report FIFO, APB, clocks and the rest
     - 838.7
     - 669.8
     - 193.0, 44.8

Hold selects
------------

A gated register needs no select where its clock ticks only in cycles in which it loads. The specification's clock-gating section lists every gated bank with its enable, its load condition and the decision. The select went from 24 groups of banks, 4,618 flops, where the two are the same signal or equal by Boolean identity: the beat buffer entries (2,560), the tracker's stages b to c3 (864), the admission decision and report queues (424), the translator's pending entry, macro data and read words (273), the counters (160), and small banks in the parser, readiness, registers and write master. Every bank whose enable opens on a superset keeps its select, among them the landing descriptor and the tracker's write data (DR-38), the landing entries, the tracker tags and bases, the outstanding entries and every bank whose load has a handshake term. A bank with a synchronous reset has the reset in its enable and keeps its reset branch. With the old cell lists the select removal saved 574.8 um² (7.6%).

The proofs of ``make equivalence-release`` in the recorded ``make signoff``, and the two bad inputs, run on the same netlist in the working build:

.. code-block:: text

   synth:        Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ...   11 s
                 (each gate as an enable, against release 1.1.1's netlist rebuilt from 3ee5f52)
   1.1.1:        Verdict: EQUIVALENT (exit 0) ... mode replace ...                        27 s
                 (that rebuilt netlist against the RTL of 3ee5f52)
   1.0:          Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ...   15 s
   fault_select: Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_ingress.u_landing.desc[0]:data differs
   fault_gate:   Verdict: NOT-EQUIVALENT (exit 1)

The release 1.1.1 proof is made in two steps that meet at release 1.1.1's own netlist, which the same synthesis rebuilt byte for byte from its commit. The one-way proof from the RTL of 3ee5f52 straight to this netlist found no relation between the registers, once after 695 s and once with this synthesis's stages as hints after 749 s. The bad input (``make equivalence-select-fault``) is the RTL with the select taken out of the landing descriptor, synthesized by the same script. The register-by-register proof names the descriptor as differing but finds no run from reset to the difference within its budget, so it fails with no proof (exit 2), not with a counterexample, and the target passes only on that verdict. The one-way proof from the RTL did not pass that copy either (exit 2 after 653 s).

Don't-use lists
---------------

Both lists barred every xp and x1p5 cell with no recorded reason. Each group was tried on the RTL of release 1.1.1 and its outline, from synthesis through routing, against a baseline run of the same flow.

.. list-table:: Routed trial of the lifted groups, RTL 3ee5f52, outline of release 1.1.1
   :header-rows: 1

   * - Figure
     - Baseline
     - Every group lifted
     - HB cells barred
   * - standard-cell area at synthesis (um²)
     - 7,607.6
     - 6,682.3
     - 6,718.0
   * - router violations by pass
     - 4,492 to 0 in 5
     - 4,106 to 0 in 5
     - 4,540 to 0 in 5
   * - DRC after routing and ECO, pin-access messages
     - 0, 0, none
     - 0, 0, none
     - 0, 0, none
   * - setup at SS, M400 (ps)
     - +42.2
     - +36.2
     - +48.5
   * - hold at FF, M400 (ps)
     - +12.7
     - +12.1
     - +13.3
   * - max-slew misses in the final layout
     - 0
     - 1 (HB1xp67, 446 ps)
     - 3 (BUFx2 hold buffers, 348 to 350 ps)

The xp logic gates, the x1p5 cells and the small inverters were lifted. The hold buffers HB1xp67 to HB4xp67 stay barred, because their drive is too weak for the loads that repair gives them: lifted, repair placed 5,463 of them, 2,242 as port buffers and rebuffers, and one HB1xp67 on three landing address pins reached 446 ps against the 320 ps limit. Hold is repaired with BUFx2 and BUFx4. ``ICG*`` is barred in synthesis only, so that repair sizes the 397 gates (15 masters after repair, none left at the synthesized ICGx4_ASAP7_75t_R). The reasons stand in the tool notes.

With the selects gone, the lift saved another 708.3 um². Lifted on release 1.1.1's RTL alone it saved 889.6 um², so the two causes overlap by 181.3 um², the part of the selects that xp cells would have made cheaper.

.. list-table:: Saving at synthesis by cause (release 1.1.1: 7,607.6 um², 48,514 cells)
   :header-rows: 1

   * - Step
     - Standard-cell area (um²)
     - Saving
     - Cells, buffers and ties aside
   * - hold selects removed
     - 7,032.8
     - 574.8 (7.6%)
     - 43,369
   * - xp and x1p5 lifted on top
     - 6,324.5
     - 708.3 (9.3%)
     - 41,820
   * - both
     - 6,324.5
     - 1,283.1 (16.9%)
     - 41,820

The planned size is corrected from 48,000 to 41,800 cells, with the reason in the specification, section Size. ``OUTSTANDING`` stays at 64.

Outline and floorplan
---------------------

The floorplan script printed the outline at the new freeze:

.. code-block:: text

   outline: cells 6324.5 um2, macros 5076.2 um2, die 193.104 x 120.690 um (1.6000:1), core 188.784 x 116.370 um, utilization 51.9%
   keep-out: 69.74 52.84 84.74 67.84 um on M1 to M4

The first run on a new outline (198.720 x 124.200 um, selects removed, old lists) had an even row count, 444, and the router counted 8 spacing faults on M4 that it does not report as violations, between the via stacks of the rails just outside the keep-out and the keep-out's blockage, 48 nm apart. The outline script now rounds the core to an odd number of rows, which puts each keep-out edge 0.195 um from the nearest rail outside it, as release 1.1.1's 451 rows did. The next runs had none. ``make check-floorplan`` passed all nine checks on the placed design, and the placed picture and the congestion report (largest use 100%, 0.0% of the die above it, 3 to 7 edges over their adjusted capacity with free tracks) were read before routing.

Two faults of the flow showed on the new layout and were fixed.

- Hold repair at global route hung BUFx2 cells on landing read address nets that reach both memory rows (343 to 426 ps against 320 ps). A hook after global route now repairs slew and load once more; it found 8 misses and fixed them, and the final layout has none.
- Scan inputs reached their first flop with no buffer, because the port buffers were placed before the chains were stitched. ``scan_in[7]`` failed sign-off's port-buffer check. Buffered after stitching, the buffer named ``input_scan_in[8]`` then kept its pins from matching sign-off's extraction, whose timing took its 81 um net as bare and failed SHIFT hold from ``scan_in[8]`` by 20 ps at FF. The buffers now have names without brackets, and the slack, electrical and parasitics groups passed.

Sign-off
--------

From a fresh clone at b77a24c with an empty build folder, ``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` ran for 57 minutes and ended with exit 0:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 6 (all): rtl/kvx_parser.sv:335: bit 1 of 'open_chunks + {1'b0, header}' stuck at 0
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS kvx_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of that run passed: the idle window's goals (6 of 6), the scan chains and both scan flushes, the reset state on the final netlist and on the RTL, the Vt mix, the rate-switch test on the final netlist, the clock figures, the floorplan check (9 of 9), the constraint check of every mode on the final layout, and the three release proofs. ``runs/signoff.csv`` is the file that this run wrote. ``signoff run signoff/kvx_rx.toml --release -j 6 --out build/signoff/release`` on the same build then gave:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS kvx_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty home folder, in a fresh clone) passed 13 of 13 steps at b77a24c in 677 s and at ee7bddd in 561 s.

The locked testbench found no new survivor among the mutants, which the command drew again for this RTL (29 of 30, the parser survivor of release 1.0 remaining, and 20 of 20 in control). Branch coverage rose from 93.7% to 98.6%, since the branches of the removed selects are gone.

The views were rebuilt from the same layout, which is byte-identical to the one in the working build, and checked there. ``make views-report``, ``make views-check-router`` (every arc within 0.96 ps of the router's flat timing) and ``make rate-switch-handoff`` (320 of 320 chunks through 50 switches, shortest net phase 615.0 ps) passed. ``make views-check`` fails:

.. code-block:: text

   problem: M400 SS: noc_awready hold rise model 172.49 ps, block 156.33 ps, 16.16 ps pessimistic
   problem: M200 SS: noc_awready hold rise model 172.49 ps, block 156.33 ps, 16.16 ps pessimistic
   VIEWS CHECK FAIL

The path ends at ``u_egress.u_write_master.aw_count[1]`` and passes two AOI221xp5 cells, which take 29.94 and 23.50 ps in OpenSTA and 21.23 and 16.95 ps in the router that writes the models. No two inputs of either cell share a net. The rx_tvalid arc that failed at release 1.1.1 is now +5.49 ps. The item stays in ``signoff/pending`` with its new figure.

At the first clock tree, on the flow's estimate of the wires, ``make clock-figures-cts`` gave core insertion 346.3 ps and net skew 26.7 ps in M400 (350.1 and 81.9 ps at release 1.1.1), within both targets. No tree setting changed, so the change comes with the smaller layout and its sized gates, and the causes were not separated. The first-tree row is taken out of ``signoff/pending`` because this run meets it. The routed tree gives 314.1 ps and 31.1 ps.

Before and after
----------------

.. list-table:: Release 1.1.1 (5e561f9) against release 1.2 (b77a24c), recorded sign-off runs unless named
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - Cells at synthesis, buffers and ties aside
     - 48,514
     - 41,820
   * - Standard-cell area at synthesis (um², LEF)
     - 7,607.6
     - 6,324.5 (-16.9%)
   * - Standard-cell area in the final layout (um², sign-off)
     - 9,701.0
     - 8,443.8 (-13.0%)
   * - Placed cells
     - 60,493
     - 54,971
   * - Hold buffers from repair, tree and global route
     - 4,070 and 770
     - 4,987 and 1,119
   * - Die
     - 201.744 x 126.090 um, 25,437.9 um²
     - 193.104 x 120.690 um, 23,305.7 um² (-8.4%)
   * - Core
     - 197.424 x 121.770 um
     - 188.784 x 116.370 um
   * - Starting utilization / final
     - 52.76% / 62.1%
     - 51.89% / 62.2%
   * - Setup at SS, M400 and M200 / SHIFT
     - +42.8 / +318.7 ps
     - +31.1 / +290.7 ps
   * - Hold at SS / FF, every mode
     - +33.9 / +10.9 ps
     - +35.0 / +11.3 ps
   * - Constraint check, endpoints unconstrained in M400, M200, SHIFT
     - 0, 0, 0
     - 0, 0, 0
   * - Clock skew, core / net / APB, routed
     - 46.5 / 43.1 / 15.1 ps
     - 31.1 / 34.0 / 7.4 ps
   * - Insertion, core / net M400 / net M200, routed
     - 315.5 / 322.6 / 329.1 ps
     - 314.1 / 311.9 / 319.4 ps
   * - Net insertion, M400 against M200
     - 6.5 ps
     - 7.6 ps
   * - First tree, core insertion / net skew
     - 350.1 / 81.9 ps
     - 346.3 / 26.7 ps
   * - Static IR drop, worst rail (estimate)
     - 0.45%
     - 0.54%
   * - Power at the workload, M400 at TT (estimate)
     - 26.55 mW
     - 24.90 mW
   * - Clock tree / sequential / combinational / memories
     - 5.10 / 4.28 / 2.68 / 14.49 mW
     - 4.02 / 4.33 / 2.12 / 14.42 mW
   * - Power idle, total / registers and clock tree
     - 9.42 / 7.74 mW
     - 8.40 / 6.72 mW
   * - Wire length / vias
     - 492,994 um / 624,924
     - 449,010 um / 552,958
   * - DRC, LVS, router markers
     - none
     - none
   * - Scan chains
     - 16, 813 to 816 flops
     - 16, 808 to 820 flops
   * - SLVT share
     - 0%
     - 0%
   * - NoC rate, event latency
     - 1000, 5 cycles
     - 1000, 5 cycles
   * - Mutants, all / control; line / branch coverage
     - 29 of 30 / 20 of 20; 99.4% / 93.7%
     - 29 of 30 / 20 of 20; 99.4% / 98.6%

The saving by cause is in the table of section Don't-use lists: 574.8 um² from the hold selects and 708.3 um² from the lifted cells, 1,283.1 um² together. The layout gives back part of it in hold buffers, since a bank without its select has a direct path from Q to D. The hold buffers of repair rose from 4,840 to 6,106, and the final standard-cell area fell by 1,257.2 um², close to the saving at synthesis. Memory power is unchanged, and the workload's saving is in the clock tree and the logic. The IR drop rose by 0.09 points with one M9 strap fewer per rail on the narrower die.

Not checked, and open
---------------------

- ``make views-check`` fails on the hold rise arc of ``noc_awready`` at SS, as above, and stays in ``signoff/pending``.
- The parser's mutant of release 1.0 still survives and can act only in the first cycle of a core reset during a rate switch (``make formal``).
- Bits 7 to 15 of a window report's base are set by no run.
- The one-way proof from the RTL of release 1.1.1 straight to this netlist ends undecided, and release 1.1.1 is reached through its own netlist. The bad input of the select proof fails with no proof rather than with a counterexample.
- The drop of an ungated pattern, on which the integration notes base the block's share of the chip's drop, was measured at release 1.0 on the larger outline and not on this one.
- The HB hold buffers stay barred with their reason. The don't-use trial ran once for each list, on one outline.
- Not run: the block in the chip's floorplan, grid and timing, and antennas, for which the kit has no rules.
