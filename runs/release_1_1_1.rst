Release 1.1.1
=============

Release 1.1.1 signs off the RTL of release 1.1 again with corrected SHIFT constraints and a stronger CRC run. The RTL freeze at 3ee5f52 stands, and no report called for an RTL change.

Failing case
------------

Release 1.1's SHIFT constraints held ``scan_en`` at 1 by case analysis, and ``scan_en`` is the test enable of every register gate. OpenSTA passes no rising edge through an ICG whose test enable is held at 1. A three-cell netlist (``ICGx4_ASAP7_75t_R`` driving ``DFFHQNx1_ASAP7_75t_R``, 1 ns clock, SS Liberty of the kit) shows it in OpenSTA:

.. code-block:: text

   SE free:              u_reg/D (DFFHQNx1_ASAP7_75t_R)   975.32   0.00   975.32 (MET)
   SE case 1:            No paths found.
                         Warning: There is 1 unconstrained endpoint.
   SE case 1, GCLK:      rise path NULL, fall path found

On the placed design of release 1.1, ``make check-constrained-fault`` reads those constraints in OpenSTA with the kit's Liberty:

.. code-block:: text

   SHIFT register clock pins 13078, clocked 1858
   SHIFT macro clock pins 21, clocked 21
   SHIFT registers behind register gates 11220, clocked 0
   problem: SHIFT 11220 register clock pins without both edges of one clock
   SHIFT endpoints 28213, timed 3643, constant 0, leaf pins without a check 20, unread inputs 0, unconstrained 24550
   problem: SHIFT 24550 unconstrained endpoints
   CONSTRAINED FAIL SHIFT: 2 problems

The router's timer passes the edge in both cases, and the same check run there passes on release 1.1's constraints. The flow's placed timing, which runs in the router, therefore could not show the gap, and ``flow/modes.tcl``, ``scripts/clock_arrivals.tcl`` and ``scripts/views_arcs.tcl`` each lifted or overrode the case analysis in their own way.

The sign-off command times registers behind such gates, and its SHIFT timing of release 1.1 (commit a27ea0d) did include them. Its SHIFT report has 28,198 setup and 28,176 hold checks, against 28,372 and 28,139 in M400, and 22,435 of each end at the 11,220 gated register clock pins. The worst SHIFT hold at FF, +12.8 ps, ends at a gated register:

.. code-block:: text

   slack  min  hold  0  0.012816  u_egress.u_outstanding.response_index[5]$_DFFE_PP_/D  noc_bid[5]

Release 1.1's signed-off SHIFT figures therefore hold. What was wrong is the committed SHIFT SDC as OpenSTA reads it with the kit's Liberty, which is how the views check, the hand-off constraints and a chip team's timing read it.

Fix
---

``scan_en`` is no longer held in SHIFT. It is timed as an input against ``scan_clk`` with the tester's half of the period, as every other port in SHIFT, so every register and memory clock pin receives ``scan_clk`` and SHIFT times the shift, capture and ``scan_en`` paths together. The reasons are in the specification, section Constraints. The flow, ``make clock-figures``, sign-off, the views and the views check read each mode's committed SDC without edits, and the lifts in ``flow/modes.tcl`` and ``scripts/clock_arrivals.tcl`` and the test-enable override in ``scripts/views_arcs.tcl`` are gone.

``make check-constrained`` runs in CI on the placed design and in ``make signoff`` on the final one. On the final layout of this release:

.. code-block:: text

   M400 register clock pins 13078, clocked 13078
   M400 macro clock pins 21, clocked 21
   M400 registers behind register gates 11220, clocked 11220
   M400 endpoints 28219, timed 28202, constant 0, leaf pins without a check 17, unread inputs 0, unconstrained 0
   M200 endpoints 28219, timed 28202, constant 0, leaf pins without a check 17, unread inputs 0, unconstrained 0
   SHIFT register clock pins 13078, clocked 13078
   SHIFT registers behind register gates 11220, clocked 11220
   SHIFT endpoints 41607, timed 41587, constant 0, leaf pins without a check 20, unread inputs 0, unconstrained 0

The new constraints changed the flow's repair in SHIFT, so the layout differs from release 1.1's. The newly timed ``scan_en`` paths (13,394 endpoints, at the scan flops' and register gates' SE pins) needed no fix: their worst hold is +26.3 ps at FF and their worst setup +3,703 ps at SS. No shift path failed, so neither the chain order nor the ECO stage was changed.

.. list-table:: SHIFT before and after, sign-off timing and the constraint check
   :header-rows: 1

   * - Figure
     - Release 1.1 (a27ea0d)
     - Release 1.1.1 (9af1260)
   * - Register clock pins with a clock, OpenSTA with the kit's Liberty
     - 1,858 of 13,078
     - 13,078 of 13,078
   * - Of them behind register gates
     - 0 of 11,220
     - 11,220 of 11,220
   * - Unconstrained endpoints, same reading
     - 24,550
     - 0
   * - Sign-off setup and hold checks
     - 28,198 and 28,176
     - 41,592 and 41,570
   * - Sign-off checks at gated register clock pins
     - 22,435 and 22,435
     - 33,650 and 33,650
   * - Setup at SS / FF
     - +318.5 / +352.1 ps
     - +318.7 / +352.2 ps
   * - Hold at SS / FF
     - +37.7 / +12.8 ps
     - +34.0 / +10.9 ps
   * - Worst hold at a gated register, FF
     - +12.8 ps, ``response_index[5]/D`` from ``noc_bid[5]``
     - +13.5 ps, ``u_event_fifo.storage[7][3]/SI`` from ``data_update[27]``

The worst SHIFT hold at FF in this release, +10.9 ps, ends at the readiness memory's ``we_in``, which is not behind a register gate, and the worst at a gated register follows it:

.. code-block:: text

   slack  min  hold  0  0.010947  u_egress.u_readiness.u_ram.u_macro/we_in  u_egress.u_readiness.ram_write$_SDFF_PP0_/QN
   slack  min  hold  0  0.013454  u_egress.u_readiness.u_event_fifo.storage[7][3]$_DFFE_PP_/SI  u_egress.u_readiness.data_update[27]$_DFF_P_/QN

Report fields
-------------

The mutant that survived release 1.1 holds bit 21 of the report FIFO's flattened storage at 0. That is bit 5 of the layer field of entry 3, not entry 0 as the release 1.1 record said, since entry 0 sits in the top bits. The CRC run used layers 0 to 3 only. It now also sends payload and header CRC failures, length errors and window, busy and lookup reports, and single-chunk layers with and without write errors, whose transfers, layers and sequences set and clear every bit of each field on every entry of the report FIFO, the admission report queue and the event FIFO. Every report and event is compared field by field with a planned list as well as with the model. Bits 7 to 15 of the window base stay untested, because they need a page of 128 to 32,768 accepted chunks. The bench may hold twelve runs and has twelve, so the checks were added to the CRC run.

Runs
----

``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` ran from a fresh clone with an empty build folder at commit 9af1260 in 60 minutes. Its final DEF equals byte for byte the one built earlier in the working folder, from which the timing figures above were first read.

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 106 s
           fail unlisted/SHIFT: 3 crossings with no [[crossing]] entry: u_clock_reset.u_apb_scan_mux.stopped0_n (pclk) to
           u_clock_reset.u_apb_scan_mux.sync1[0] (scan_clk), u_clock_reset.u_core_scan_mux.stopped0_n (core_clk) to ...
   SIGNOFF FAIL kvx_rx (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``scan_en`` held at 1, the crossing check did not follow the D paths of SHIFT. Now it does, and it finds each scan mux's stopped flag from the functional side going into the mux's ``scan_clk`` synchronizer, the mirror of the scan-side flags that were already listed. Commit 3434ca9 lists them with the same scheme, and ``signoff run --only crossings`` on the same build then passed (15 of 15). In the same ``make signoff`` the idle window passed its six goals (9.42 mW in all, 7.74 mW for registers and clock tree), and every own check passed: scan flush, reset-x, Vt mix, rate switch on the final netlist, clock figures, floorplan (9 of 9), ``make check-constrained`` on the final layout and the proof against release 1.0. CI (``.ci/run``, empty HOME, fresh clone) passed 13 of 13 steps at 3434ca9 in 11.5 minutes.

The whole run was then made again from a fresh clone with an empty build folder at commit 5e561f9, which holds the listing of 3434ca9. ``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` took 67 minutes and passed, with every own check that it runs passing. Its final DEF equals the one of 9af1260 byte for byte, and the figures it recorded in ``runs/signoff.csv`` equal the committed ones, so the file is unchanged.

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 155 s
   PASS  slack        72 of 72 items passed, 690 s
   PASS  constrained  26 of 26 items passed, 3062 s
   PASS  clocks       27 of 27 items passed, 3062 s
   SIGNOFF PASS kvx_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=9.4241 idle_register_clock_mw=7.7391
   SIGNOFF PARTIAL kvx_rx_idle (not signed off): 4 passed; not run: ...
   SCAN FLUSH PASS
   RESET X PASS
   VT MIX PASS
   BENCH PASS
   CLOCK FIGURES PASS
   CONSTRAINED PASS M400
   CONSTRAINED PASS M200
   CONSTRAINED PASS SHIFT
   Verdict: EQUIVALENT (exit 0)

The idle run is partial by design, since it runs only the groups that the idle goals need, and its six goals passed. On the same build, ``signoff run signoff/kvx_rx.toml --release -j 6 --out build/signoff/release`` at 5e561f9 took 45 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kvx_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run read ``signoff/pending`` with the ``views-check`` row in it, which is a row of the project's own and no check of the command. CI (``.ci/run``, empty HOME, fresh clone) passed 13 of 13 steps at 0da36b1 in 13.4 minutes.

Views
-----

The views were rebuilt by ``make signoff`` at 5e561f9. On that build ``make views-report``, ``make views-report-fault``, ``make views-check-fault`` and ``make rate-switch-handoff`` passed. The rate-switch test on the hand-off netlist wrote all 320 chunks sent through 50 switches, and its shortest net clock phase was 615.0 ps. ``make views-check`` failed on the same three arcs as at 9af1260:

.. code-block:: text

   problem: M400 SS: rx_tvalid hold fall model 166.64 ps, block 152.82 ps, 13.82 ps pessimistic
   problem: M200 SS: rx_tvalid hold fall model 168.50 ps, block 154.74 ps, 13.76 ps pessimistic
   problem: SHIFT SS: rx_tvalid hold fall model 218.54 ps, block 204.59 ps, 13.95 ps pessimistic
   VIEWS CHECK FAIL

The check's flat sessions were repeated in the router with the same script, netlist, extraction and constraints, first by hand and then with ``make views-check-router`` (commit 809f4c5) on the same build, which printed ``VIEWS CHECK PASS`` and ``largest difference 0.65 ps``, and whose bad case (``make views-check-router-fault``, the FF model against the SS reference) failed as it must. In all six cases the router's flat arcs equal the models within 0.65 ps, and the hold fall arc of ``rx_tvalid`` at M400 SS equals it exactly (166.64 ps, at ``landing_write_row[6]``). The models are therefore exact abstractions of the router's timing, and the whole gap lies in one cell of the earliest path, whose inputs A2 and A3 share one net:

.. code-block:: text

   router   v _077916_/A2 (AO32x1_ASAP7_75t_R)   8.26  304.68
            v _077916_/Y  (AO32x1_ASAP7_75t_R)  24.63  329.31
   OpenSTA  v _077916_/A2 (AO32x1_ASAP7_75t_R)   8.26  304.59
            v _077916_/Y  (AO32x1_ASAP7_75t_R)  43.03  347.62

The router's figure is the one expected when both inputs switch together, and OpenSTA takes the arc of one input. For hold the faster figure is the cautious one, so sign-off, which runs OpenSTA, may be optimistic on hold through such cells. The router's final timing of the same layout gives +12.7 ps of hold at FF in M400 and M200 and +13.0 ps in SHIFT, against +10.9 ps in sign-off, so hold is met in both timers.

OpenSTA's own model writer was tried in place of the router's for M400 at SS, from the same netlist, extraction and constraints. Its model has one clock-to-output arc per output and edge, where the router's has an early and a late one. Against the flat reference its clock-to-output arcs were 14 to 59 ps off, and its setup and hold arcs 16 to 32 ps optimistic, so it cannot stand in. The tolerance of the check was not changed, and the item stays in ``signoff/pending``.

At the first clock tree, ``make clock-figures-cts`` on the same build read 350.1 ps of core insertion and 81.9 ps of net skew in M400 and M200, on the flow's estimate of the wires, the same figures as at release 1.1. The routed and extracted tree gives 315.5 ps and 43.1 ps. The miss at the first tree is listed in ``signoff/pending``.

Results
-------

Release 1.1.1 is signed off: both runs at commit 5e561f9 gave SIGNOFF PASS, and every own check that ``make signoff`` runs passed. Not met or not checked:

- ``make views-check`` fails on one arc. The SS models are 13.8 ps (M400 and M200) and 14.0 ps (SHIFT) pessimistic on the hold fall arc of ``rx_tvalid``, against the 8 ps allowed. The models are written by the router, whose delay calculator gives 24.6 ps for ``AO32x1`` ``_077916_``, two of whose inputs share one net, where OpenSTA gives 43.0 ps. Synthesis maps 12,450 cells with one net on two inputs, so the difference can appear on any path. The model is on the safe side here, and the item stands in ``signoff/pending``.
- At the first clock tree, on the flow's estimate of the wires, core insertion is 0.1 ps and net skew 1.9 ps over their targets, as at release 1.1. It stands in ``signoff/pending``.
- The parser mutant of release 1.0 still survives, as ``make formal`` explains.
