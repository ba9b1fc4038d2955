Release 1.0
===========

Release 1.0 was built and signed off from a fresh clone with an empty build folder. The locked limits now hold the outline fixed at RTL freeze as a goal on ``die_area_um2`` (at most 25,438 um2), and the project's copy of them was taken unchanged at commit 11945aa. Nothing else in the flow's inputs changed since commit 80a386b, and the rebuilt final DEF is the same as that commit's, byte for byte.

Recorded run
------------

``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` at commit 11945aa ran the flow from synthesis to GDS, the hold ECO, the views, the whole sign-off run and the own checks in 51 minutes of wall time. The sign-off run took 42 minutes of it, most of that in ``constrained``, ``clocks``, ``exceptions`` and ``sdc``. The recorded figures are equal to those already in ``runs/signoff.csv``, so the file did not change.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvx_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal read a die area of 25,437.9 um2 (201.744 x 126.090 um) against its bound of 25,438 um2. Every own check that ``make signoff`` runs after the sign-off command passed: the scan chains and both scan flushes, reset state on the final netlist and the RTL, the Vt mix, the rate-switch test on the final netlist, the clock figures and the floorplan check (8 of 8).

Release run
-----------

``signoff run signoff/kvx_rx.toml --release -j 6`` ran in the same build folder at commit 048ec8c, which adds the SHIFT comparison of the views check and the clock latency measurement, and changes no input of the flow or of the sign-off run. The command refuses ``--record`` and ``--release`` in one run, since a release compares its figures with the record, so the two were run one after the other.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kvx_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 40 minutes. ``record`` compared all 18 recorded figures with ``runs/signoff.csv`` and found each within its bound, and the report marks the run as a release. The five checks without anything to judge are the same as in the recorded run: nothing is frozen, no committed view is listed for ``rebuilt``, the kit has no antenna rules, the level is flat, and the project lists no fault of its own.

Views
-----

``make views-check``, ``make views-report`` and ``make rate-switch-handoff`` ran on the views of this build at commit 048ec8c and passed. Their reports are the same, line for line, as those of the main build folder, whose layout is the same. ``make views-check-fault`` and ``make views-report-fault`` failed each of their cases as intended. The SHIFT models agree with flat timing within 0.4 ps on the scan ports, ``scan_in[0]`` to its first flop and the last flop to ``scan_out[0]``, and the functional arcs against ``scan_clk`` are at most 0.08 ps optimistic and 6.30 ps pessimistic (``rx_tvalid`` hold at SS). The run record of the views check gives every arc.

.. code-block:: text

   SHIFT  SS     scan_in[0]   scan_clk   hold         fall   244.25   244.18   -0.07  ok (u_ingress.u_landing.read_ptr[2]$_SDFFE_PP0P_/SI)
   SHIFT  SS     scan_out[0]  scan_clk   output_late  rise   631.28   631.66   +0.38  ok (u_ingress.u_landing.u_release_sync.q[1]$_SDFF_PP0_/QN)
   SHIFT  SS     rx_tvalid    scan_clk   hold         rise   184.71   191.01   +6.30  ok (u_ingress.u_parser.a_data[174]$_DFFE_PP_/D)
   VIEWS CHECK PASS
   VIEWS REPORT PASS
   net clock phases measured: 7161, shortest high 615.0 ps, shortest low 616.0 ps
   320 chunks sent, 320 written, 40 events, 0 reports, 5393.1 ns simulated

``make clock-latency`` measured the insertion delay of each clock with and without the sign-off driving cell on the clock pins. The latest arrivals, with the 5% late derate, are below. The Integration document gives the earliest and mean arrivals as well.

.. list-table:: Latest clock arrival, commit 048ec8c (ps)
   :header-rows: 1

   * - Clock
     - SS, driven
     - SS, undriven
     - FF, driven
     - FF, undriven
   * - ``core_clk``
     - 298.6
     - 286.6
     - 181.8
     - 176.4
   * - ``net400_clk``
     - 325.3
     - 306.9
     - 182.8
     - 174.7
   * - ``net200_clk``
     - 334.9
     - 310.9
     - 186.9
     - 176.7
   * - ``pclk``
     - 183.0
     - 171.2
     - 104.6
     - 99.3
   * - ``scan_clk`` to the core registers
     - 408.5
     - 376.0
     - 246.9
     - 235.5

Not run or not checked
----------------------

The release run and the views were not repeated from a second empty build folder. The tag's CI run is the only check of the later commits, which change documents and run records only. What the release leaves open is listed in the release notes.
