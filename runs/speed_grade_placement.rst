First placement of the 1.25 GHz grade
=====================================

The first layout at 800 ps runs release 1.4.1's RTL (the folded sources, which ``make rtl-base`` holds to a661d56's files with its patch) through synthesis with the 800 ps constraints, release 1.4's floorplan, pin table and spare stage, placement, the first clock tree and global route. Nothing in the RTL changed. The flow settings and synthesis script are those of commit d787978: SLVT open to synthesis and repair for logic cells only, with flip-flops, latches, clock gates, buffers, delay cells and clock inverters kept at RVT or LVT (flow/config.mk states the policy). Timing is at SS with the scan flops swapped in, the clock gates in place, 5% OCV (10% on the memories) and the grade's uncertainty of 24 ps. Before the tree, clocks are ideal. From the tree on they are propagated and the port delays count from the mean register arrival. Wires are the flow's estimates: placement parasitics up to the tree and global-route parasitics at global route. Detailed routing, extraction and the sign-off timing were not run.

Figures come from ``make synth``, ``make check-floorplan``, ``make vt-mix``, ``make clock-figures-cts`` and ``make path-classes PATH_STAGE=place``, ``cts`` and ``grt`` on one build of that commit.

Result
------

Nothing fails at placement, at the first tree or at global route, in any mode. The tightest classes are the core register paths and the east and north ports, which stay between +9 and +17 ps at global route. The starting utilization is 51.87%, inside the 53% budget. The first tree misses the core insertion target (373.4 ps against 350 ps).

.. list-table:: Synthesis and placement
   :header-rows: 1

   * - Figure
     - 800 ps grade
     - Release 1.4 (888.8 ps)
   * - synthesized cells / registers
     - 41,823 / 13,070
     - 41,934 / 13,071
   * - synthesized area (um2)
     - 11,271.6
     - 11,279.7
   * - starting utilization (cells and memories over the core), budget 53%
     - 51.87%
     - 51.90%
   * - placed design over the core
     - 58.93%
     -
   * - SLVT share: synthesis / placement / global route
     - 7.32% / 4.74% / 2.22%
     - 0
   * - hold buffers: after the tree / at global route
     - 6,402 / 1,450
     - 5,548 / 1,442
   * - worst hold slack after repair (flow, every mode, SS and FF)
     - +15.0 / +14.8 ps
     -

The SLVT share falls after synthesis because the flow's repair and its power recovery at global route resize cells on paths with slack to RVT and LVT. The release 1.4 column comes from its fresh-clone build at 888.8 ps and its run record. Release 1.4.1's RTL has one register fewer, because ``c3_duplicate`` is no longer read.

Slack per mode
--------------

Worst setup slack and TNS per mode, from ``flow/report_timing.tcl`` at placement and ``make path-classes`` later. TNS is 0 everywhere.

.. list-table:: Worst setup slack (ps), core_clk / net clock
   :header-rows: 1

   * - Mode
     - Placement (ideal clocks)
     - First tree
     - Global route
   * - M400
     - +23.0 / +77.1
     - +1.7 / +134.3
     - +9.4 / +59.7
   * - M200
     - +23.0 / +984.3
     - +1.7 / +935.4
     - +9.4 / +929.9
   * - SHIFT, worst of any clock
     - +268.7 (core_clk)
     - +245.7 (core_clk)
     - +247.4 (core_clk)

Path classes
------------

Each class is the worst endpoint of that kind in M400 (M200 gives the same core figures), with its logic depth, the endpoints within 25 ps of failing and the number of endpoints in the class. No endpoint fails at any stage.

.. list-table:: Setup by class in M400 (ps, levels, endpoints within 25 ps)
   :header-rows: 1

   * - Class
     - Placement
     - First tree
     - Global route
     - Worst path at global route
   * - register paths, core_clk (19,084)
     - +23.0, 12, 1
     - +1.7, 12, 27
     - +9.4, 11, 107
     - ``u_ingress.u_landing.read_ptr[3]`` to ``desc[42]``
   * - east ports (1,805)
     - +72.9, 5, 0
     - +8.3, 11, 7
     - +11.5, 13, 14
     - ``noc_wready`` to ``u_beat_buffer.stored[3]``
   * - north ports (163)
     - +47.0, 7, 0
     - +7.9, 8, 86
     - +16.2, 3, 8
     - ``u_report_merge.output_report[11]`` to ``rtx_base[11]``
   * - memory reads (830)
     - +442.4
     - +416.4
     - +424.1
     - translator bank 1 read data to ``word_read[1][9]``
   * - memory inputs (1,008)
     - +357.1
     - +277.4
     - +287.1
     - ``landing_read_enable`` to a landing macro's read enable
   * - clock gate enables (395)
     - +219.7
     - +105.3
     - +92.1
     - core reset delay register to a decision queue slice gate
   * - crossing bounds (197)
     - +368.7
     - +236.0
     - +241.6
     - landing descriptor store to ``desc[12]``
   * - register paths, net400_clk (4,049)
     - +77.1
     - +134.3
     - +59.7
     - parser ``a_data`` to ``b_data_crc[19]``
   * - reset and select inputs
     - +467.0
     - +386.7
     - +381.5
     - a scan input to a scan flop's SI
   * - west ports (553)
     - +189.8
     - +169.0
     - +161.6
     - ``rx_tvalid`` to the parser's first stage
   * - APB ports (114)
     - +1,333.1
     - +1,254.8
     - +1,256.3
     - ``apb_psel`` to ``apb_prdata[5]``

The port paths that the port budgets name, worst path from or to each port (ps, levels):

.. list-table:: Port paths at 800 ps, M400
   :header-rows: 1

   * - Port
     - Estimate from release 1.2
     - Placement
     - First tree
     - Global route
   * - ``noc_awready``
     - about -20
     - +109.4, 7
     - +8.3, 11
     - +17.1, 11
   * - ``noc_wready``
     - about -10
     - +91.0, 11
     - +12.0, 13
     - +11.5, 13
   * - ``noc_bvalid``
     -
     - +197.5, 5
     - +52.0, 8
     - +16.5, 9
   * - ``evt_ready``
     - about +7
     - +62.9, 6
     - +11.3, 7
     - +19.9, 9
   * - ``rtx_ready``
     -
     - +47.0, 7
     - +7.9, 8
     - +33.9, 10
   * - ``rtx_valid`` (output)
     -
     - +113.7, 3
     - +62.4, 3
     - +20.3, 3
   * - ``evt_valid`` (output)
     -
     - +137.6, 3
     - +87.5, 3
     - +94.3, 3

The estimates for ``noc_awready`` and ``noc_wready`` did not hold. They scaled release 1.2's placed paths, which repair had sized only as far as 888.8 ps asked, and at 800 ps repair sizes the same paths further.

Clock tree
----------

.. list-table:: First tree, M400 at SS (``make clock-figures-cts``)
   :header-rows: 1

   * - Figure
     - Limit
     - 800 ps grade
     - Release 1.4, first tree
   * - core insertion / skew (ps)
     - 350 / 80
     - **373.4** / 33.7
     - 338.4 / 39.7
   * - net insertion M400 / M200 (ps)
     - 420
     - 308.0 / 316.0
     - 323.5 / 326.9
   * - net skew (ps)
     - 80
     - 29.0
     - 51.4
   * - APB insertion / skew (ps)
     - none / 80
     - 195.8 / 13.0
     - 213.7 / 9.7
   * - M400 against M200 (ps)
     - 25
     - 8.0
     - 3.4

The core tree has one level more than in the two comparison runs below (12 against 11, 247 buffers), which is about the 20 ps by which it misses. Release 1.4's routed tree measured 23 ps under its first tree, so the routed figure may meet, but that was not run. The check fails on this build, so it is a finding for the timing work, not a pass.

Vt policy
---------

Two more builds of the same RTL separate what SLVT does. Run A keeps release 1.4's list (RVT and LVT only). Run C synthesizes with RVT and LVT and lets the layout take SLVT for logic cells. The main build (B) opens SLVT to both.

.. list-table:: The same RTL under three Vt lists, M400, global route
   :header-rows: 1

   * - Figure
     - A: RVT, LVT
     - B: SLVT in synthesis and layout
     - C: SLVT in layout only
   * - synthesized area (um2), utilization
     - 11,298.9, 51.99%
     - 11,271.6, 51.87%
     - 11,298.9, 51.99%
   * - placement WNS core (ps)
     - +29.0
     - +23.0
     - +17.9
   * - core register paths (ps)
     - +18.0
     - +9.4
     - +11.1
   * - east ports / north ports (ps)
     - +30.5 / +18.8
     - +11.5 / +16.2
     - +35.8 / +16.2
   * - hold buffers, tree / global route
     - 4,647 / 1,525
     - 6,402 / 1,450
     - 5,343 / 1,359
   * - first tree core insertion (ps), levels
     - 354.4, 11
     - 373.4, 12
     - 352.2, 11
   * - SLVT share at placement / global route
     - 0 / 0
     - 4.74% / 2.22%
     - 5.76% / 2.75%

All three close at global route. A and C have the same synthesized netlist, and their slack differs by up to 7 ps per class, which is the spread of placement alone. SLVT in synthesis (B) does not buy setup slack at global route, and it costs 1,755 more hold buffers after the tree than A. Faster SLVT logic shortens the short paths too, and hold repair at FF pays for it. The tree's extra level in B was not traced to a cause.

Causes and proposed changes
---------------------------

No class fails before detailed routing, so no change is made here. The three tightest paths at global route were read in full (``report_checks`` on the global-route database with propagated clocks). Each carries hold buffers on its setup path, and each ends at a register whose clock arrives earlier than its launch:

.. code-block:: text

   read_ptr[3] -> desc[42]        launch clock 341.6 ps, capture 284.1 ps (+28.2 CRPR)
     hold10919 53.3 ps, hold16762 41.3 ps on the shared tail        slack +9.4
   noc_wready -> stored[3]        port delay from the mean arrival 335.7 ps, capture 276.8 ps
     hold10723 30.6 ps, hold10724 30.5 ps after the first OR2        slack +11.5
   noc_awready -> noc_awaddr[43]  capture 284.0 ps
     hold10783 27.6 ps, hold10784 34.2 ps, hold17339 41.1 ps         slack +17.1

The hold paths through those buffers were timed at FF in M400 and SHIFT. The buffers on the descriptor read are there for SHIFT: from ``desc_store`` to ``desc``, a crossing without a hold check in M400 and M200, both ends run on ``scan_clk`` in SHIFT, where that path keeps +45.5 ps of hold after the buffers against +206.2 ps in M400. The buffers on the two NoC inputs serve hold from the port itself, +35.0 and +35.9 ps in M400 and +31.3 and +32.3 ps in SHIFT.

The proposals are for the timing work, in the plan's order, each at its cause:

- Vt policy: use SLVT in layout repair only (run C), which keeps the synthesized netlist of release 1.4.1's RTL, gives the same setup margin as B and saves 1,059 hold buffers after the tree. This is a flow setting (the SLVT list of synthesis), judged on the routed result.
- Core register paths (+9.4 ps, 107 endpoints within 25 ps): the worst, the landing descriptor read through the 32-entry read pointer, carries 95 ps of hold buffers for a SHIFT-only hold path, and its capture register's clock arrives 57 ps before its launch. The functional D paths that are crossings in M400 and M200 are timed on one clock in SHIFT. Where hold repair pays for them on a shared setup path, the change is in SHIFT's constraints (no hold check on D pins behind a crossing while the chain shifts), which needs a written reason and, inside one clock, a proof or a bench assertion. The tree's early branch to the capture side is a tree setting. Release 1.4 gained 15 ps between the global-route estimate and sign-off extraction, so the class is expected to hold after routing even without either change.
- East ports (+11.5 ps for ``noc_wready``, +17.1 ps for ``noc_awready``; the estimates gave -10 and -20 ps): about 60 ps of hold buffers sit on each input path, and the capture registers' clocks arrive 52 to 59 ps before the mean register arrival that the port delay counts from. The first change is the tree (a later branch for the east-edge registers), the second hold repair at the registers that need it rather than on the shared input net. If both fail, the ready's late select (the RTL already computes the next states for each value of the ready) can move one level closer to the flops, keeping the register set and provable combinationally equal to release 1.4.1's RTL. No stage is needed.
- North ports (+16.2 ps at ``rtx_base[11]``, two cells from its register): the cost is the output buffer driving the wire to the north edge (109 ps). The change, if one is needed, is a placement setting that keeps the report merge's output registers near the north pins.
- Core insertion at the first tree (373.4 ps against 350 ps): the tree settings are the cause to look at first, since the same RTL under A and C gave trees of 11 levels. Judge on the routed tree before changing the settings.
- Memory reads, memory inputs, clock gate enables, crossing bounds and the net, APB and west paths keep more than 59 ps and need nothing.

Not run or not checked
----------------------

Detailed routing, extraction, sign-off timing at SS and FF, hold per path at FF beyond the flow's repair figures and the three paths above, how many of the hold buffers serve SHIFT alone, power, IR drop and the idle power were not run at 800 ps. The synthesized cell count of release 1.4 is an estimate. The cause of the extra tree level in B was not found. Runs A and C were made in scratch copies of the tree and are recorded here only; their settings are not committed.
