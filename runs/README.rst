Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derate, 10% on the memories, and the locked uncertainties. Before the clock tree, clocks are ideal. Areas are in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS core / net400 / net200 (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - 9a2882a
     - synthesis
     - 55,090
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 13,498
     - first_synthesis.rst
   * - first placement
     - d550b95
     - global placement
     - 54,421
     - +36 / -11,658 / -10,569
     - -17,086,663 (net400)
     - not run
     - not run
     - not run
     - 13,381
     - first_synthesis.rst
   * - placement after the CRC fix
     - 32d33f5
     - detailed placement
     - 46,171
     - +12 / +57 / +640
     - 0
     - not run
     - 0.098 (placement)
     - not run
     - 12,169
     - placement.rst
   * - first route
     - 1fd57f2
     - GDS
     - 61,799 before fill
     - +23.8 (M400 and M200), +305.9 (SHIFT), extracted
     - 0
     - +13.4 (FF)
     - 0 (13 edges over the adjusted capacity)
     - 0
     - 14,211
     - first_route.rst
   * - first whole sign-off
     - 1fd57f2
     - sign-off, 23 checks pass
     - as above
     - +34.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - as above
     - whole_signoff.rst
   * - sign-off fixes, recorded run
     - 1fd57f2
     - sign-off, slack fails
     - 55,840 logic cells
     - +25.0 (sign-off, SS)
     - 0
     - -0.6 (sign-off, SHIFT at FF)
     - 0 (1 edge over the adjusted capacity)
     - 0
     - 14,025
     - whole_signoff.rst
   * - hold ECO, recorded run
     - 1fd57f2
     - SIGNOFF PASS
     - 55,841 logic cells
     - +25.0 (sign-off, SS)
     - 0
     - +11.2 (sign-off, M400 at FF)
     - 0
     - 0
     - 14,025
     - whole_signoff.rst
   * - placement at 64 entries, frozen outline
     - f3c9cbe
     - detailed placement
     - 47,405 at synthesis
     - +40.2 / +73.9 / +644.1
     - 0
     - not run
     - not run
     - not run
     - 12,401 at synthesis
     - resize_64.rst
   * - first whole sign-off at 64 entries
     - f3c9cbe
     - sign-off, ``record`` fails on the new figures
     - 57,237 placed
     - +33.6 (sign-off, SS)
     - 0
     - +7.7 (sign-off, SHIFT at FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 14,308
     - resize_64.rst
   * - hold ECO in rounds, recorded run
     - f3c9cbe
     - SIGNOFF PASS
     - 57,246 placed
     - +33.6 (sign-off, SS)
     - 0
     - +10.6 (sign-off, M400 at FF), +11.7 (SHIFT at FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 14,309
     - resize_64.rst
   * - release build from an empty folder, recorded and release runs
     - f3c9cbe
     - SIGNOFF PASS, twice
     - 57,246 placed
     - +33.6 (sign-off, SS)
     - 0
     - +10.6 (sign-off, M400 at FF), +11.7 (SHIFT at FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 14,309
     - release_1_0.rst
   * - release 1.1, clock gating, first tree of the gated netlist
     - 3ee5f52
     - clock tree
     - 48,699 synthesized
     - +17.7 (estimate, SS)
     - 0
     - +15.0 (estimate)
     - not run
     - not run
     - not measured
     - release_1_1.rst
   * - release 1.1 from an empty folder, recorded and release runs
     - 3ee5f52
     - SIGNOFF PASS
     - 60,790 placed
     - +28.7 (sign-off, SS)
     - 0
     - +12.7 (sign-off, M400 at FF), +12.8 (SHIFT at FF)
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 14,972
     - release_1_1.rst
   * - release 1.1.1, SHIFT constraints with ``scan_en`` free, recorded run from an empty folder
     - 3ee5f52
     - SIGNOFF FAIL (crossings only, mended at 3434ca9)
     - 60,493 placed
     - +42.8 (sign-off, SS)
     - 0
     - +10.9 (sign-off, FF, every mode)
     - not read
     - 0
     - not read
     - release_1_1_1.rst
   * - release 1.1.1 from an empty folder, recorded and release runs
     - 3ee5f52
     - SIGNOFF PASS (same layout as 9af1260)
     - 60,493 placed
     - +42.8 (sign-off, SS)
     - 0
     - +10.9 (sign-off, FF, every mode)
     - not read
     - 0
     - not read
     - release_1_1_1.rst
   * - release 1.2, don't-use trial with every xp and x1p5 group lifted, outline of release 1.1.1
     - 3ee5f52
     - final layout, flow timing
     - 45,199 synthesized
     - +36.2 (flow, SS)
     - 0
     - +12.1 (flow, FF)
     - 1 edge by 1 track, free tracks
     - 0
     - 8,526 final
     - release_1_2.rst
   * - release 1.2, hold selects removed, first new outline with an even row count
     - fbd9784
     - final layout, flow timing
     - 43,464 synthesized
     - +36.0 (flow, SS)
     - 0
     - +8.0 (flow, FF)
     - 1 edge by 1 track, free tracks
     - 0 (8 M4 spacing faults at the keep-out, not counted by the router)
     - 9,354 final
     - release_1_2.rst
   * - release 1.2 from an empty folder, recorded and release runs
     - fbd9784
     - SIGNOFF PASS (recorded 28 passed, release 29 passed)
     - 54,971 placed
     - +31.1 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF, every mode)
     - 7 edges over adjusted capacity, free tracks
     - 0
     - 8,444
     - release_1_2.rst
   * - release 1.3, ECO on release 1.2's final DEF, first trial without the routing obstructions
     - patch 4679507
     - ECO routed, frozen and equiv only
     - 55,163 placed (192 added)
     - +30.9 (flow, SS)
     - 0
     - +10.7 (flow, FF)
     - not run (incremental)
     - 0
     - 8,460
     - release_1_3.rst
   * - release 1.3 from an empty folder, recorded and release runs
     - patch 7fa058a
     - SIGNOFF PASS (release 1.2 recorded 28, release 1.3 recorded 30 and release 31 passed)
     - 55,163 placed (192 added)
     - +31.5 (sign-off, SS)
     - 0
     - +11.3 (sign-off, FF, every mode)
     - not run (incremental)
     - 0
     - 8,460
     - release_1_3.rst
   * - release 1.4, spare islands on the grid only
     - 1cea663
     - final, spare check failed (19 channel registers beyond 25 um)
     - 525 spare cells
     - +39.7 (flow, SS)
     - 0
     - +10.7 (flow, FF)
     - not read
     - 0
     - not read
     - release_1_4.rst
   * - release 1.4 from an empty folder, recorded and release runs
     - 1cea663
     - SIGNOFF PASS (recorded 29 passed, release 30 passed)
     - 56,777 placed (630 spare)
     - +29.8 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF, every mode)
     - 2 edges over adjusted capacity, free tracks
     - 0
     - 8,610
     - release_1_4.rst
   * - release 1.4.1, first connection from the c3 registers' outputs
     - eco patch
     - ECO final, flow timing only
     - 0 added (6 spares wired)
     - +11.5 (flow, SS)
     - 0
     - +12.4 (flow, FF)
     - not read
     - 0 router violations
     - 8,610
     - release_1_4_1.rst
   * - release 1.4.1, c3 inputs from their scan-path hold buffers, development build
     - eco patch
     - ECO sign-off, every check passed (record against release 1.3's rows failed on wire length)
     - 0 added, 17 nets routed again
     - +33.2 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF, every mode)
     - not read
     - 0
     - 8,610
     - release_1_4_1.rst
   * - release 1.4.1, fresh clone of a661d56, ``make signoff`` of releases 1.4 and 1.4.1
     - eco patch
     - SIGNOFF PASS for release 1.4 and the ECO, both release runs, every own check
     - 0 added, 17 nets routed again
     - +33.2 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF, every mode)
     - not read
     - 0
     - 8,610
     - release_1_4_1.rst
   * - 1.25 GHz grade, first placement, SLVT in synthesis and layout (main's policy)
     - f66a567 (release 1.4.1 folded)
     - global route
     - 41,823
     - +9.4 / +59.7 / +929.9 (global route estimate, M400 and M200)
     - 0
     - +14.8 (flow, every mode)
     - 0
     - not run
     - 11,272 (synthesis)
     - speed_grade_placement.rst
   * - 1.25 GHz grade, RVT and LVT only (scratch copy)
     - f66a567
     - global route
     - 42,113
     - +18.0 / +84.9 / +967.2 (global route estimate)
     - 0
     - not read
     - 0
     - not run
     - 11,299 (synthesis)
     - speed_grade_placement.rst
   * - 1.25 GHz grade, SLVT in layout only (scratch copy)
     - f66a567
     - global route
     - 42,113
     - +11.1 / +80.6 / +937.3 (global route estimate)
     - 0
     - not read
     - 0
     - not run
     - 11,299 (synthesis)
     - speed_grade_placement.rst
   * - 1.25 GHz grade, testbench at any core period
     - a66e933
     - lock, design, bench, coverage and mutants at 800 ps, bench at 888.8 ps
     - not synthesized
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - speed_grade_bench.rst
   * - 1.25 GHz grade, rate switch repaired, first layout
     - fe89123
     - routed, ``--only slack,electrical``
     - 41,837 (synthesis)
     - +8.9 (sign-off, worst core or net)
     - 0
     - +10.8
     - 0
     - not run
     - not run
     - rate_switch_repair.rst
   * - 1.25 GHz grade, spare islands moved, whole sign-off
     - 191d632 (layout of 2f3ec49)
     - ``make signoff``: SIGNOFF PASS, 29 passed
     - 41,919 (sign-off size check)
     - +39.1 (sign-off, worst of every mode)
     - 0
     - +9.1
     - 0
     - 0 (sign-off drc)
     - 8,582.2 (cells)
     - rate_switch_repair.rst
   * - 1.25 GHz grade, clock mux mended, first form
     - f8b418e
     - routed, ``--only slack,electrical``
     - 42,257 (synthesis)
     - +1.9 (sign-off, worst core or net)
     - 0
     - +9.4
     - 0
     - not run
     - not run
     - clock_mux_repair.rst
   * - 1.25 GHz grade, second look on side 0, request age
     - f61f4fd
     - routed, ``--only slack,electrical``
     - 42,021 (synthesis)
     - +4.9 (sign-off, worst core or net)
     - 0
     - +10.7
     - 0
     - not run
     - not run
     - clock_mux_repair.rst
   * - 1.25 GHz grade, pin until the parser leaves reset
     - 1ff36b1
     - routed, ``--only slack,electrical``
     - 41,764 (synthesis)
     - +41.2 (sign-off, worst core or net)
     - 0
     - +11.6
     - 0
     - not run
     - not run
     - clock_mux_repair.rst
   * - 1.25 GHz grade, clock mux repaired, whole sign-off
     - 313ed47 (layout of 1ff36b1)
     - ``make signoff``: SIGNOFF PASS, 29 passed
     - 41,656 (sign-off size check)
     - +41.2 (sign-off, worst of every mode)
     - 0
     - +11.6
     - 0
     - 0 (sign-off drc)
     - 8,643.7 (cells)
     - clock_mux_repair.rst
   * - 1.25 GHz grade, core scan mux moved after the tree
     - 032b6a8
     - routed, ``--only slack,electrical``
     - 41,764 (synthesis)
     - +34.1 (sign-off, worst core or net)
     - 0
     - +12.2
     - 0
     - 0 (router)
     - not run
     - tree_and_models.rst
   * - 1.25 GHz grade, core scan mux moved, models with inputs timed one by one, whole sign-off
     - c1920d6 (layout of 032b6a8)
     - ``make signoff``: SIGNOFF PASS, 29 passed
     - 41,656 (sign-off size check)
     - +34.1 (sign-off, worst of every mode)
     - 0
     - +12.2
     - 0
     - 0 (sign-off drc)
     - 8,597.1 (cells)
     - tree_and_models.rst

``signoff.csv`` holds the figures that the sign-off command records. The ``kvx_rx_fast`` rows come from ``make signoff SIGNOFF_FLAGS=--record`` at commit c1920d6. The ``kvx_rx`` rows are those of release 1.4 and the ``kvx_rx-eco`` rows those of release 1.4.1, which replaced release 1.3's rows of that name. ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a661d56 wrote both sets again with the same content.
