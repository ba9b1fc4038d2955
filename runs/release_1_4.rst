Release 1.4
===========

Release 1.4 is a new spin of the base layers with release 1.3's counter clear in the RTL and spare cells in the layout, on release 1.2's outline, pins, keep-out and memory places. The RTL, testbench, reference model, memory models and protocol models are frozen at commit 1cea663, which applies 7fa058a's release 1.3 patch to that commit's files and changes nothing else. ``make rtl-base`` holds the tree to that: 45 files equal, and a copy with the clear taken out of one gate enable fails it. The synthesized netlist is byte for byte release 1.3's patched synthesis (MD5 cbf3d78a, 41,921 cells by the sign-off count).

The flow is release 1.2's with two inputs added, the pin table and the spare stage. No other setting changed, so differences in the figures below come from the counter clear, the spares and the new placement that both bring.

Pins
----

``scripts/pin_table.py`` reads the PINS section of release 1.2's final DEF and writes ``flow/pins_release_1_2.csv``: 1,361 signal pins, 1,183 on M4 (west and east) and 178 on M5 (north and south), each with its layer, centre and size. ``flow/pins.tcl`` places every one with ``place_pin`` at floorplan and fixes it. The global placement without pins then skips itself, and the pin placer that still runs in the placement stage finds no pin left to place. The placed DEF's pins equal the table.

``make pin-table`` rebuilds release 1.2 from b77a24c in a work tree of its own under ``build/release_1_2``, whose final DEF came out byte for byte release 1.2's (MD5 b6a95e52), generates the table again and compares it with the committed one: equal. ``make lef-release-1.2`` compares this layout's LEF with that build's (MD5 3c59b5ef), pin by pin and obstruction by obstruction:

.. code-block:: text

   pins 1363, pin statements 6918, obstruction statements 37
   LEF COMPARE PASS

A copy of the LEF with ``rx_tdata[190]`` moved by one M4 track fails it (``make lef-release-1.2-fault``).

Spare cells
-----------

``flow/spares.tcl`` runs at the start of the clock-tree hook. It lays a grid of 10 by 6 points at 18.88 x 19.39 um over the core, half a step in from its edges, and leaves out every point whose island, with 1 um of clearance, would touch a memory, the keep-out, a channel's soft blockage or the 5 um pin band, or would leave the rows. 35 of the 60 points hold an island. The channels then get islands of their own where a register in them lies farther than 20 um from every grid island: the four channels of the south landing row, the translator's channel and two north channels, seven in all, each packed four rows high into the 1.94 um of the channel's rows (two rows at a channel's mouth).

.. list-table:: Spare islands of the release layout (``make check-spares``)
   :header-rows: 1

   * - Islands
     - Where
     - Clock of the flops
   * - 0 to 34
     - grid, row by row from the south-west
     - net clock for islands 0, 1, 4, 5, 10 and 11 (west), core clock for the others
   * - 35 to 41
     - channels at x = 59.6, 74.0, 88.3, 102.7, 125.4 um (south) and 88.3, 103.8 um (north)
     - net clock for island 35, core clock for the others

Every island holds the same 15 cells: two ``SDFHx1_ASAP7_75t_R``, two ``INVx1``, ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` (all RVT) and a ``TIELOx1_ASAP7_75t_L`` that drives the island's 31 spare inputs. The 42 islands hold 630 cells, 84 of them flops, and 80.8 um2, 0.92% of the 8,757.8 um2 of standard cells in the final layout (fill and decap aside) and 1.1% of its 56,777 placed cells. Legalization moved cells by at most 1.5 um.

``make check-spares`` on the final layout:

.. code-block:: text

   islands 42, spare cells 630, 80.8 um2, 0.92% of the standard-cell area of 8757.8 um2 (fill and decap aside)
   registers 13078, worst distance to an island 21.63 um at u_egress.u_write_master.beat_data\[121\]$_DFF_P_ (island 11), limit 25 um
   SPARES PASS

With island 34, the one nearest the north-east corner, taken out of a copy (``make check-spares-fault``):

.. code-block:: text

   problem: 134 registers are farther than 25 um from every island, the farthest u_egress.u_write_master.u_beat_buffer.entry_data\[4\]\[437\]$_DFF_P_ at 30.38 um
   SPARES FAIL

Every island kept its masters, every spare input stayed on its tie and every output open, so repair neither used nor sized a spare. Both scan scripts leave the 84 spare flops out by name: the chain trace (13,026 scan flops chained, chains of 812 to 818) and the floorplan check's scan group.

Cost of the spare flops
-----------------------

``make spare-cost`` (added after f7d1f39, run on the development build, whose final DEF is the release run's) times the final layout at TT in M400 with the spare flops' outputs quiet, since their inputs are tied. The 84 flops draw 39.8 uW, and their clock pins add 40.0 fF to 44 leaf nets of the tree, 21.0 uW at 0.7 V. Two leaf nets drive spare flops alone. Against the workload's 25.12 mW that is 0.24%. The idle window rose from 8.41 to 8.67 mW and its registers plus tree from 6.72 to 6.99 mW against release 1.3, but the trees, hold buffers and placement of the two layouts differ, so the rise is not the spares' alone.

Clock tree and hold buffers
---------------------------

.. list-table:: Clock figures, M400 at SS (``make clock-figures-cts`` and ``make clock-figures``)
   :header-rows: 1

   * - Figure
     - Limit
     - First tree, release 1.4
     - Routed, release 1.3
     - Routed, release 1.4
   * - core insertion / skew (ps)
     - 350 / 80
     - 338.4 / 39.7
     - 314.1 / 31.0
     - 315.4 / 37.4
   * - net insertion M400 / M200 (ps)
     - 420
     - 323.5 / 326.9
     - 311.9 / 319.4
     - 310.7 / 312.8
   * - net skew (ps)
     - 80
     - 51.4
     - 34.0
     - 48.0
   * - APB insertion / skew (ps)
     - none / 80
     - 213.7 / 9.7
     -
     - 201.1 / 12.1
   * - M400 against M200 (ps)
     - 25
     - 3.4
     - 7.6
     - 2.1

The core tree has 10,740 sinks and 13 memory clock pins, the net tree 2,327 and 8, with the spare flops among them. The first tree meets both clock targets this time, with 11.6 ps to spare on core insertion (3.7 ps at release 1.2).

Hold repair inserted 5,548 buffers after the tree (4,516 endpoints) and 1,442 at global route, and the routed hold ECO 10, 7,000 in all against release 1.2's 4,987, 1,119 and 2 (6,108), which release 1.3 kept. The new placement changes the short paths throughout, and the causes were not separated. The tree has 664 clock buffers against 752.

Slack against release 1.3
-------------------------

From the sign-off run below and release 1.3's recorded run.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - setup, M400 and M200, SS
     - +31.5
     - +29.8
   * - setup, SHIFT, SS
     - +290.7
     - +306.9
   * - hold, every mode, SS
     - +35.2
     - +38.2
   * - hold, every mode, FF
     - +11.3
     - +11.7

Power at the workload is 25.12 mW (24.90), static drop 0.56% of VDD on the worst rail (0.54%), cell area 8,610 um2 by the sign-off count (8,460), and 56,777 placed cells (55,163).

Sign-off
--------

``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` ran at commit f7d1f39 from a fresh clone with an empty build folder, from 07:10 to 08:41 (UTC), and ended with status 0. The final DEF came out byte for byte that of the development build (MD5 7e571eab).

.. code-block:: text

   SIGNOFF PASS kvx_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS kvx_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release, record 20 of 20)

Every own check in the same make passed: the idle window (8.67 mW, registers and tree 6.99 mW, 6 of 6 goals), scan flush of the 16 chains with the reset pins high and low, reset state on the final netlist and the RTL, Vt mix, rate switch on the final netlist, clock figures routed and at the first tree, the floorplan check on the final layout (9 of 9), the spare check and its bad input, constraints in the three modes, the tie-off proof (``EQUIVALENT`` in 11 s) and its bad input (``NOT-EQUIVALENT`` in 49 s, at ``apb_pslverr``), ``rtl-base`` and its bad input, each counter's same-cycle cover in the ``apb`` run (hit 4, 4, 3, 3 and 4 times), the pin table, the LEF comparison, the views check against the router's flat timing, the views report and the rate-switch test on the hand-off netlist. The make run ended with status 0 after 91 minutes ("own checks failed: none"). The router's flat timing agreed with the models within 0.93 ps.

The views check passes on this layout's views:

.. code-block:: text

   VIEWS CHECK PASS

On release 1.2's and 1.3's views it missed on the hold rise arc of ``noc_awready`` at SS (16.2 ps pessimistic, through two AOI221xp5 cells that OpenSTA times slower than the router). The new placement takes a different path there, within 0.2 ps, so the row is taken out of ``signoff/pending``. The cause, a difference between two delay calculators on some cells, stays, and the check was not in ``make signoff`` of f7d1f39. It was run by hand on the same layout in the development build, and ``make signoff`` runs it from the next commit on.

What failed on the way
----------------------

- The first spare stage left the memory channels out, as it leaves out every soft blockage. ``make check-spares`` then failed on 19 read registers in the south channels, 26.3 to 43.6 um from the nearest island (``beat_data[77]`` the farthest), since the memories around those channels reach 37.8 um up from the south edge. The channels whose registers the grid does not reach within 20 um now get an island each.
- A north channel had no row inside its blockage at the registers' height, because the channel's mouth lies below the tracker memory, where the row runs on past it. The channel island now takes the row under the channel's middle, cut to the channel's width.
- The floorplan picture read only pins marked PLACED, and the fixed pins are FIXED, so ``make pictures`` stopped with "found 0 signal pins". It now reads both.
- Two make runs started in one checkout at once broke a stage stamp (``rm: cannot remove build/synth/inputs.sha256.new``). Run one at a time, the views built.

Not checked
-----------

- The spares were not used. No ECO of release 1.4.1 was tried on this layout, so routing a spare's pins in metal alone is not yet shown.
- The spare flops' clocks were chosen by the registers around each island, but no path from a real register to a spare was timed.
- A counter write that a core reset interrupts is still not a bench step, and bit 15 of a window report's base is still set by no run, as at release 1.3.
- The parser's mutant survivor of release 1.0 still survives (29 of 30 mutants, 20 of 20 in control).
