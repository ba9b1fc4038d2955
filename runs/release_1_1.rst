Release 1.1
===========

Release 1.1 adds clock gating to the function of release 1.0: a gate at each of the 21 memory clock pins and 368 gates on register banks, over 11,184 of the 13,071 flops. Ports, registers and cycles of behaviour are those of release 1.0. The RTL is frozen at commit 3ee5f52 with its reason in the RTL freeze record. The outline is unchanged.

Release 1.0 idle power
----------------------

The idle figures come from the sign-off power check on a window of the workload run, 2,380 to 2,455 ns, after its last layer event and before its closing register reads. In that window no chunk is on the stream, no write is outstanding and every clock runs. ``signoff/kvx_rx_idle.toml`` names the window and holds the idle goals. It was first run with ``--only power`` on the release 1.0 build (commit 1d539fc, in a worktree and build folder of its own), and then with the goals of release 1.1, which it failed as it should:

.. code-block:: text

   PASS  power        7 of 7 items passed, 462 s
           note: activity is counted from 2380 to 2455 ns of the run's 2613.1
   FAIL  goals        0 of 5 items passed, 0 s
           fail power_mw: 82.35 (at most 20.58)
           fail idle_register_clock_mw: 23.765 (at most 11.88)

The three other goal items of that run failed because ``--only power`` measures no bench or area figure. ``make idle-power`` therefore runs the bench and placement groups as well.

First clock tree
----------------

The clock targets were judged at the first tree of each netlist with ``make clock-figures-cts``, on the flow's estimate of the wires at SS. On release 1.0's layout the same estimate read 334.4 ps of core insertion, which sign-off's extraction gave as 298.6 ps, so the estimate runs about 15 to 35 ps high.

.. list-table:: First tree, M400 at SS, estimate (ps)
   :header-rows: 1

   * - Netlist and change
     - Core skew
     - Core insertion
     - Net skew
     - Net insertion
   * - memory gates only, each fed from its nearest leaf's parent
     - 89.3
     - 371.7
     - 100.0
     - 357.9
   * - memory gates only, fed from the level whose arrival matches the leaf's registers
     - 60.6
     - 334.9
     - 63.8
     - 353.9
   * - all gates, gates of fixed size
     - 121.7
     - 409.6
     - 40.6
     - 378.2
   * - all gates, sized by timing repair
     - 120.8
     - 384.2
     - 28.1
     - 358.8
   * - all gates, sized before the tree
     - 80.8
     - 377.0
     - 152.9
     - 465.6
   * - all gates, taken off for the tree and put back as leaf drivers
     - 137.3
     - 429.1
     - 130.3
     - 413.3
   * - sized by repair, memory feeds aimed at the domain's median
     - 41.9
     - 377.8
     - 39.4
     - 356.0
   * - the same, with BUFx16f and BUFx24 in the tree
     - 33.3
     - 390.7
     - 50.2
     - 391.9
   * - the same as two rows up, with OR2x6 mux merges and a slew aim of 70 ps
     - 47.0
     - 350.1
     - 81.9
     - 370.9

A memory gate beside its pin, fed from the leaf's parent, reached its pin 40 to 60 ps after the leaf's registers, because a gate is slower than the buffer it replaces and the feed wire to the pin face is long. Choosing the feed level by arrival fixed the memories. With the register gates in the netlist, the tree builder balanced the registers behind them against the rest, and the whole tree became one level deeper and about 50 ps later than release 1.0's. The memory pins then set the skew, and aiming their feeds at the domain's median register arrival took core skew from 120.8 to 41.9 ps. Taking the register gates off for the tree and putting each back in place of a leaf buffer spread the banks over 100 ps, because the leaves had mixed banks, and was dropped. The merge gate of each clock mux drove the root wire with an OR2x2, 36 to 107 ps. An OR2x6 there and a slew aim of 70 ps in place of 60 took the final core insertion from 362.3 to 315.1 ps.

The last row misses the targets at the first tree by 0.1 ps of core insertion and 1.9 ps of net skew, on the estimate. On the routed and extracted layout, which the targets are held to in sign-off, the same tree gave 315.1 ps and 42.7 ps. Setup and hold at the first tree were +17.7 and +15.0 ps, with the gating checks included.

Recorded run
------------

``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` ran at commit a27ea0d in a fresh clone with an empty build folder, in 55 minutes. Its final DEF is the same, byte for byte, as that of the working build.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvx_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read 1000 W beats per thousand cycles, an event latency of 5 cycles, a die area of 25,437.9 um2 and 26.57 mW at the workload (at most 64). The idle run in the same ``make signoff`` passed its goals, 9.43 mW (at most 20.58) and 7.74 mW of registers and clock tree (at most 11.88). Every own check passed: both scan flushes, the reset state on the final netlist and the RTL, the Vt mix (no SLVT), the rate-switch test on the final netlist (shortest net phase 615 ps), the clock figures, the floorplan check (9 of 9, with the memory gates on their pin faces) and the proof against the release 1.0 RTL (``EQUIVALENT`` in 8 s).

Release run
-----------

``signoff run signoff/kvx_rx.toml --release -j 6`` ran in the same build folder at commit cb3c07f, which adds only the recorded figures to ``runs/signoff.csv``, and took 34 minutes.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kvx_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared all 18 recorded figures and found each within its bound, and the report marks the run as a release.

Views
-----

``make views-check``, ``make views-report`` and ``make rate-switch-handoff`` passed on the views of this build. The views check first failed in SHIFT: the flat reference, in OpenSTA, found no timed path at ``scan_in[0]`` and ``scan_out[0]``, because OpenSTA passes no edge through a clock gate whose test enable is held at 1 and the chains now run through gated registers. The flat reference takes the gates' test enables as 0 since commit 1157029, and the check then passed on the same views with every arc within 0.8 ps on clock-to-output, at most 0.1 ps optimistic and at most 6.7 ps pessimistic on setup and hold. ``make views-check-fault`` and ``make views-report-fault`` failed each of their cases as intended. The rate-switch test on the hand-off netlist printed the same lines as for release 1.0, with 615.0 ps as the shortest net clock phase. ``make clock-latency`` gave the tables of the integration notes, and ``make clock-figures-cts`` on this build gave the figures of the last row of the first-tree table, failing on them as there.

Before and after
----------------

Release 1.0's figures are from its recorded run at commit 11945aa and the idle run on its build. Release 1.1's are from the recorded run at a27ea0d and ``make idle-power`` in it. Power is at M400 and TT from the typical-only memory views, so every power figure is an estimate.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - 1.0 workload
     - 1.1 workload
     - 1.0 idle
     - 1.1 idle
   * - memories
     - 58.76
     - 14.50
     - 58.58
     - 1.68
   * - registers
     - 16.91
     - 4.28
     - 16.82
     - 3.12
   * - clock tree and gates
     - 6.94
     - 5.10
     - 6.95
     - 4.63
   * - other logic
     - 2.59
     - 2.69
     - 0.01
     - 0.01
   * - total
     - 85.21
     - 26.57
     - 82.35
     - 9.43

Idle register plus clock-tree power fell from 23.76 to 7.74 mW (33%, target at most 50%), and idle total power to 11.4% of release 1.0's (target at most 25%). At the workload the memories draw a quarter of their release 1.0 power. The design review's estimate of 31 mW for them counted 71 pulses a chunk, and sign-off read 14.5 mW.

.. list-table:: Timing, clocks, cells and layout
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup at SS, worst mode
     - +33.6 ps
     - +28.7 ps
   * - Hold at FF, M400 and M200 / SHIFT
     - +10.6 / +11.7 ps
     - +12.7 / +12.8 ps
   * - Core skew / insertion at SS
     - 24.9 / 298.6 ps
     - 46.4 / 315.1 ps
   * - Net skew / insertion M400, M200 at SS
     - 46.2 / 325.3, 334.9 ps
     - 42.7 / 321.3, 328.0 ps
   * - APB skew
     - 11.8 ps
     - 15.1 ps
   * - Net insertion, M400 against M200
     - 9.6 ps
     - 6.8 ps
   * - Clock-pin slew at TT
     - 41.6 ps
     - 32.2 ps
   * - Cells at synthesis, buffers and ties aside
     - 47,216
     - 48,514
   * - Cells at synthesis (sign-off count) / placed
     - 47,392 / 57,246
     - 48,686 / 60,790
   * - Starting / final utilization
     - 52.09% / 60.2%
     - 52.76% / 62.3%
   * - Static IR drop, VDD / VSS
     - 1.443% / 1.625%
     - 0.402% / 0.452%
   * - Coverage, lines / branches
     - 99.43% / 99.45%
     - 99.39% / 93.68%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

Branch coverage fell because a bank whose gate enable equals its load condition never sees an edge with the load low, so the hold arm of its ``if`` is never taken. The new surviving mutant holds bit 5 of the layer field of report FIFO entry 3 at 0 (``kvx_report_fifo.sv``, the entry write). This record first named entry 0, and the run record of release 1.1.1 corrects it. The locked bench's CRC run reports failures on layers 0 to 3 only, so it cannot see it. It appeared because the arrays now elaborate as separate registers and the sample changed. The bench is locked for this release, so no test was added, and the survivor is listed as open.

Not checked
-----------

The memory gates rest on the macros doing nothing at an edge with their enables low, which the macro models and the bench show but no proof covers. The proof against release 1.0 holds ``scan_en`` low, so scan shift through gated banks is covered by the scan flush alone. Glitches on gated clocks are left to static timing's gating checks, as the proofs run with ``control_rule: off``.
