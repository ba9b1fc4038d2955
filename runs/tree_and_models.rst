First tree and timing models of the 1.25 GHz grade
===================================================

The layout of the clock mux repair (flow of commit 1ff36b1, sign-off at 313ed47) failed two own checks that the layout before it had passed or nearly passed. ``make views-check`` found the SS models of M400 and M200 17.45 ps pessimistic on the hold rise arc of ``apb_psel``, and ``make clock-figures-cts`` read 361.1 ps of core insertion at the first tree, against 350 ps and the 355.5 ps of the layout of 2f3ec49. The RTL is not changed here. The layout is built again from the same synthesis and placement with one change to the tree stage (032b6a8), and the models are written with one change to the timer's settings (c1920d6).

Timing models
-------------

On the failing arc both timers pick the same path, from ``apb_psel`` through five gates to ``u_apb.apb_prdata[4]``, and the same clock latencies. They part at one cell, the AOI322xp5 ``_58901_``, whose inputs A1 and B1 are the same net. ``report_edges`` gives its early C2 to Y rise at SS as:

::

   OpenSTA                          v -> ^ 22.97:28.06
   router, default                  v -> ^  6.41:28.05
   router, inputs timed one by one  v -> ^ 22.97:28.05

The late delays agree. The router by default takes inputs of a gate that carry one net as switching together, and then hastens the early edges of the whole gate. OpenSTA, and with it sign-off, times each input on its own. The net at the cell's output has no coupling in the SPEF, so crosstalk plays no part. The earlier misses of this check (``rx_tvalid`` in release 1.1.1, ``noc_awready`` in release 1.2) were put down to the two delay calculators, and the first of them was seen on a cell with two inputs on one net.

The fix is in the views session and in the router's flat reference of ``make views-check-router``: both now time each input of a gate on its own. The flow's own timing and repair keep the router's default, which only makes hold repair more careful.

.. list-table:: M400 models at SS against flat timing in OpenSTA, ``make views-check`` arcs (ps)
   :header-rows: 1

   * - Layout and model
     - ``apb_psel`` hold rise
     - largest difference on any arc
   * - 1ff36b1, default
     - +17.45
     - +17.45
   * - 1ff36b1, inputs timed one by one
     - within 0.42
     - -0.42 / +0.41
   * - 032b6a8, default
     - +8.20 (fails)
     - +8.20
   * - 032b6a8, inputs timed one by one
     - -0.09
     - -0.37 / +0.96 over every mode and corner

The new layout alone would still fail the check, on the same arc, by 0.20 ps. With the setting every arc of every mode and corner is within 0.96 ps of flat timing (``scan_out[0]`` clock to output, late, in SHIFT at SS), against the check's 3 ps optimistic and 8 ps pessimistic.

First tree
----------

The latest registers of the first tree sat at the end of a path that starts at the ``core_clk`` pin on the south edge (154.6, 0 um), where the core scan mux was fixed, and runs to the tree's root buffer among the registers at (112.9, 61.3 um). Its rise at SS on the flow's estimate of the wires:

::

   u_core_scan_mux.u_merge/Y    OR2x6     20.0 fF   39.1 ps   slew 47.8
   clkbuf_0__13922_/A           wire                20.9 ps   slew 77.7
   clkbuf_0__13922_/Y           BUFx12f   27.2 fF   39.4 ps
   ...
   beat_data[103]/CLK                                          361.1 ps

The merge gate drove the whole 100 um root wire, and the slew it left at the root buffer slowed that buffer too. Settings of the tree builder were tried first, each on the same placement, against 361.1 ps:

.. list-table:: Core insertion at the first tree, M400 at SS (ps)
   :header-rows: 1

   * - Change
     - Earliest
     - Latest
     - Skew
   * - none (the flow of 1ff36b1, built again)
     - 332.3
     - 361.1
     - 28.8
   * - ``BUFx24`` as the root buffer
     - 333.2
     - 366.2
     - 33.1
   * - at most 60 um between tree cells
     - 354.7
     - 385.1
     - 30.4
   * - tree built without regard to the data paths
     - 333.2
     - 367.1
     - 33.9
   * - skew limit 25 ps, or no skew spent on purpose
     - 332.3
     - 361.1
     - 28.8
   * - 32 sinks to a cluster
     - 322.1
     - 375.5
     - 53.3
   * - clusters at most 30 um across
     - 331.7
     - 363.4
     - 31.7
   * - slew aim 80 ps
     - 338.4
     - 368.8
     - 30.3
   * - core scan mux placed halfway to the sinks before the tree
     - 333.7
     - 366.3
     - 32.6
   * - core scan mux placed at the sinks' centre before the tree
     - 390.9
     - 425.8
     - 34.9
   * - core scan mux moved halfway to the root buffer after the tree (032b6a8)
     - 318.2
     - 347.0
     - 28.8

Larger buffers at the root or on the trunk, and a repeater on the root wire, were also tried on the built tree by hand. Each made the latest arrival 1.6 to 13.3 ps later, because the larger input loaded the slow root wire further or the repeater added a stage. Moving the mux before the tree lets the tree builder start again from another root, and both positions came out later. Moving it after the tree, halfway from the pin to the root buffer, leaves the tree as built: the pin's own tree buffer drives the first half of the wire and the merge gate the second. Every core arrival moves 14.1 ps earlier and the skew stays 28.8 ps. The APB scan mux and the two net muxes stay beside their pins, since their roots are near them and they meet their targets.

The flow's timing after the tree read setup +4.2 ps and hold +15.0 ps (+2.3 and +15.0 before), and the routed design was free of DRC after detailed routing with no overflow. The flow's final report read setup +33.2 ps at SS and hold +13.9 ps at FF in M400.

Figures
-------

.. list-table:: Layout of 1ff36b1 against 032b6a8
   :header-rows: 1

   * - Figure
     - 1ff36b1
     - 032b6a8
   * - core insertion, first tree / routed (ps)
     - 361.1 / 325.1
     - 347.0 / 318.9
   * - net insertion routed, M400 / M200 (ps)
     - 302.0 / 305.6
     - 303.5 / 306.8
   * - skew routed, core / net / apb (ps)
     - 25.1 / 30.9 / 10.4
     - 25.0 / 31.8 / 10.4
   * - sign-off setup / hold (ps), ``--only slack,electrical``
     - +41.2 / +11.6
     - +34.1 / +12.2
   * - models against flat timing, largest difference (ps)
     - +17.45
     - +0.96

The worst setup path moved to the ``evt_ready`` input into the event FIFO's head (+34.1 ps at SS in M400 and M200), a port path whose budget counts from the mean core clock arrival.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit c1920d6, on the layout of 032b6a8, gave ``SIGNOFF PASS kvx_rx_fast: 29 passed`` and its release run ``SIGNOFF PASS kvx_rx_fast: 30 passed`` with record 20 of 20: setup +34.1 ps and hold +12.2 ps over every mode and corner, power 27.61 mW, IR drop 0.42% on VDD and 0.44% on VSS, gatesim 24 of 24, crossings 16 of 16, and mutants 30 of 30 and 19 of 20. The idle window gave 10.42 mW (registers and tree 8.73 mW, goals 6 of 6). Every own check passed except the LEF against release 1.2's, which stays in ``signoff/pending``. Among them, the first tree read 347.0 ps of core insertion, the routed tree 318.9 ps, the views check and the router's flat timing agreed with the models within 0.96 ps, SLVT was 2.73% of the final netlist, and the rate-switch test on the hand-off netlist measured 34,608 phases at each mux output with 615.0 ps as the shortest.

::

   SIGNOFF PASS kvx_rx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kvx_rx_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks failed: lef-release-1.2

The surviving mutant is the one of the clock mux repair, the claim terms of the core scan mux's ``busy0`` stuck at 0. CI (``.ci/run``) in a fresh clone of c1920d6 with an empty HOME passed 20 of 20 steps in 842 s, with the mutants at 30 of 30 and 19 of 20. ``make views-check-fault`` and ``make views-check-router-fault`` failed each bad input as intended on the new views.

Not checked
-----------

The switching of two inputs on one net was not simulated at the transistor level, so which timer is nearer the silicon on the AOI322xp5 is not known. The models follow sign-off's timer. The move of the core scan mux was judged on this placement alone.
