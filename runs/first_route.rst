First route to GDS
==================

The placed database of the run in the Placement record was taken through the clock trees, global and detailed routing, fill cells, the final database, DEF and GDS. The stages are the make targets ``cts``, ``grt``, ``route`` and ``final``, with their settings in ``flow/config_route.mk`` and their hooks in ``flow/``. Timing repair from the tree on sees all three modes at both corners (``flow/modes.tcl``). The final timing below comes from ``flow/report_modes.tcl`` on the extracted layout, one session for each mode. The layout picture is ``build/flow/kvx_rx_final.png``.

Results
-------

.. list-table:: Slack on the routed and extracted layout (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - TNS
   * - M400
     - +23.8
     - +36.3
     - +13.4
     - 0
   * - M200
     - +23.8
     - +36.3
     - +13.4
     - 0
   * - SHIFT
     - +305.9
     - +14.1
     - +9.3
     - 0

The worst setup path in M400 and M200 runs from ``noc_awready`` to ``u_egress.u_outstanding.free_index[0]``, as it did after placement. The flow's own figures over all modes were +3.7 ps setup and +14.6 ps hold after the tree (placement estimates), +10.2 ps and +15.0 ps at global route, and +23.8 ps and +13.4 ps in the final report, which times M400 alone.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells before fill, including taps, tree and repair
     - 61,799
   * - Cell area, memories included
     - 14,211 um2 (9,135 um2 of standard cells)
   * - Utilization of the core (23,619 um2)
     - 60.2%
   * - Hold buffers, tree stage and global route
     - 2,643 and 1,187
   * - Global route overflow
     - 0 against the tracks, 13 edges over the adjusted capacity
   * - Router violations after detailed routing
     - 0
   * - Signal wire and vias
     - 460,893 um, 577,177 vias
   * - Antenna violations
     - 0 (the kit has no antenna rules)

The global router ended with ``13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks``, four of them on M4 and nine on M6, and detailed routing closed without a marker. SLVT cells are not used.

Clock trees
-----------

Each domain has its own tree below its scan mux, built from BUFx12f at the root and BUFx6f to BUFx12f below it. The rate mux and the net scan mux are fixed beside the MAC clock pins on the west edge, the core scan mux beside ``core_clk`` and the APB scan mux beside ``pclk``. The thirteen memories are taken off the clock nets before the tree is built and hung on the nearest register leaf of their own clock afterwards. Nine memory clock pins lie more than 20 um from any leaf (up to 94.6 um for the write clock of lane 7), and each of these gets a copy of the nearest leaf buffer beside the pin, fed from that leaf's parent.

.. list-table:: Tree builder figures at SS, before the memories are hung on
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency (ps)
     - Skew (ps)
     - Worst slew at a register (ps)
   * - ``core_clk``
     - 10,270
     - 273.5 to 289.8
     - 16.3
     - 59.8
   * - ``net400_clk``
     - 2,311
     - 279.7 to 293.4
     - 13.7
     - 51.6
   * - ``pclk``
     - 95
     - 208.9 to 215.3
     - 6.4
     - 30.1

.. list-table:: Late clock arrival at SS on the routed layout, 5% derate included (ps)
   :header-rows: 1

   * - Domain and mode
     - Registers
     - Earliest
     - Mean
     - Latest
     - Memory pins
   * - core, M400 and M200
     - 10,267
     - 268.9
     - 285.3
     - 309.0
     - 286.3 to 313.7
   * - net, M400 (from ``net400_clk``)
     - 2,305
     - 275.3
     - 281.0
     - 319.3
     - 302.6 to 317.8
   * - net, M200 (from ``net200_clk``)
     - 2,305
     - 282.6
     - 288.2
     - 326.5
     - 309.8 to 325.1
   * - APB
     - 92
     - 199.7
     - 211.3
     - 213.0
     -

Insertion delay is within 350 ps on ``core_clk`` and within 420 ps on the net domain from either MAC pin, and the net domain's mean arrival differs by 7.2 ps between M400 and M200. The spread of the register arrivals is 40.1 ps in the core domain and 43.9 ps in the net domain. These arrivals were read with ``report_arrival`` in a separate session and are not yet a committed check. The timer's ``report_clock_skew`` reads 286 to 326 ps in every mode, because it pairs the clock mux synchronizers on the source side of each gate with the gate itself.

Cause and fix
-------------

The first tree hung every memory straight on its nearest leaf. The write clocks of the north landing row then hung 61 to 93 um of wire on a leaf, and hold repair after the tree met ``-113.8 ps`` at ``u_ingress.u_landing.g_lane[7].u_ram.u_macro/wdata_in[33]`` and added 4,294 buffers. A copy of the leaf buffer beside each far pin brought the worst hold before repair to -24 ps and the buffers to 2,114.

The first runs repaired against the M400 constraints alone, with ``scan_en`` left free so that the chain paths within each domain were seen. That still missed what only SHIFT defines. A session of the SHIFT constraints on the global route found ``-93.9 ps`` of hold at SS from ``scan_in[4]`` to ``u_egress.u_write_master.beat_data[4]$_DFF_P_/SI``, because the scan inputs count from the mean arrival of all three trees, and -40 ps at FF on the Gray pointers into their synchronizers, which run on one clock in shift. M200 and SHIFT are now timed beside M400 in the repair of the tree stage and of global route, ``scan_en`` keeps its case analysis, and every mode meets hold.

Detailed routing first ended with 1,041 markers, nearly all on M4 at x = 101.4 um beside lanes 3 and 7. The memory pins are 24 nm squares on the pin edge, and the memories' M4 supply stripes stop 48 nm short of it. At lanes 3 and 7 an M5 track crosses the pins, and the router dropped vias onto them whose M4 landing broke spacing to the stripe ends (``Metal Spacing``, ``Lef58SpacingEndOfLine`` and ``Corner Spacing`` against VDD and VSS). ``flow/global_route.tcl`` closes that one M5 track along the pin edge of each memory, so that the pins are reached from the next track outside, as at the other lanes.

The net domain's insertion delay first differed by 35 ps between M400 and M200 (mean late arrival 274.5 against 309.5 ps). The tree builder had taken ``net400_clk`` as the root of the whole net tree, moved the rate mux's ``u_gate1`` 22 um east beside its root buffer, and put the ``net200_clk`` gate behind two buffers of its own. The clock mux cells are now fixed beside their pins before the tree is built, and both rate mux gates are connected straight to their MAC pins after it.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst hold after the tree, before repair (M400, ``scan_en`` free)
     - -113.8 ps
     - -24.2 ps
   * - Hold buffers at the tree stage (M400, ``scan_en`` free)
     - 4,294
     - 2,114
   * - Worst hold in SHIFT at SS, global route
     - -93.9 ps
     - met
   * - Router violations
     - 1,041
     - 0
   * - Net insertion, M200 against M400
     - 35.0 ps
     - 7.2 ps

A rerun of ``cts``, ``grt``, ``route`` and ``final`` from the same placed database into a separate folder gave the same DEF and netlist, byte for byte, and the same slack.

Sign-off
--------

The first whole sign-off run on this layout (all three modes at SS, TT and FF) passed 23 checks, among them bench, gatesim, coverage, mutants, equiv, rtl, slack, corners, routing, DRC, LVS, power and IR drop. It failed structure (lockup latches and unread inputs not yet listed), crossings (1,690 crossings in M400 and 1,691 in M200 without an entry), clocks (clock-pin slew at TT of 74.0 ps against 60 ps on 317 pins), electrical (``preset_n`` without an input buffer) and record (no recorded run). The fixes are in the Whole sign-off record.

Not checked
-----------

The rate-switch pulse test, the scan shift simulation and the floorplan check were not run on this layout. The memories' Liberty is typical only, so every figure that rests on it (memory clock-to-output, hold at the memory pins, memory power) is an estimate. The global route was taken to detailed routing with 13 edges over the adjusted capacity, all with free tracks.
