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

With ``scan_en`` held at 1, the crossing check did not follow the D paths of SHIFT. Now it does, and it finds each scan mux's stopped flag from the functional side going into the mux's ``scan_clk`` synchronizer, the mirror of the scan-side flags that were already listed. Commit 3434ca9 lists them with the same scheme, and ``signoff run --only crossings`` on the same build then passed (15 of 15). In the same ``make signoff`` the idle window passed its six goals (9.42 mW in all, 7.74 mW for registers and clock tree), and every own check passed: scan flush, reset-x, Vt mix, rate switch on the final netlist, clock figures, floorplan (9 of 9), ``make check-constrained`` on the final layout and the proof against release 1.0. CI (`.ci/run`, empty HOME, fresh clone) passed 13 of 13 steps at 3434ca9 in 11.5 minutes. The whole run and the release run at 3434ca9 were not made in this session.

Results
-------

Not run or not met:

- The whole sign-off run and the release run at commit 3434ca9, so release 1.1.1 is not signed off.

- ``make views-check`` fails on one arc. The SS models are 13.8 ps (M400 and M200) and 14.0 ps (SHIFT) pessimistic on the hold fall arc of ``rx_tvalid``, against the 8 ps allowed. The models are written by the router, whose delay calculator takes two inputs of ``AO32x1`` ``_077916_`` that share one net as switching together and gives 24.6 ps for that cell where OpenSTA gives 43.0 ps. Synthesis maps 12,450 cells with one net on two inputs, so the difference can appear on any path. The model is on the safe side here, and the item stands in ``signoff/pending``.
- The parser mutant of release 1.0 still survives, as ``make formal`` explains.
