Release 1.4.1
=============

Release 1.4.1 is a metal-only ECO on the final layout of release 1.4 (f7d1f39). ``CNT_DUPLICATE`` counts every chunk that the tracker drops without a report, and ``STATUS[7:4]`` reads 1. The change is ``eco/duplicate_drops.patch`` on a copy of the RTL, model and testbench, and the ECO stage runs on release 1.4's final DEF, which the development build made from the frozen sources byte for byte as the release build did (MD5 7e571eab). The figures below were first taken on that build, with the ECO stage scripts of commit 6446478, run target by target. ``make signoff`` in a fresh clone of commit a661d56 with an empty build folder then rebuilt release 1.4 and the ECO in one make and gave the same release 1.4 final DEF (MD5 7e571eab), the same ECO final DEF (MD5 2381ac6f) and the same recorded figures, and every verdict passed (section Sign-off runs).

Changed logic
-------------

``flow/eco_connect.tcl`` finds every object by query and prints each pin it moves (``build/eco/flow/1_connect.log``).

Duplicate statistic. The D pin of ``u_admission.stat_duplicate`` is driven by the hold buffer ``hold15684``, which stays, so the old driver is the gate ahead of it, ``_70670_`` (NOR4xp25 of reset, ``c3_duplicate``, ``c3_valid`` and the completion compare). Its output is opened and four spare gates of island 22, 3.95 um from the register, drive the buffer's input net ``_42344_``:

.. code-block:: text

   spare_22_and2_0  eco_dup_no_outcome = !c3_accept & !c3_report   (net10769, net11396)
   spare_22_nor2_0  eco_dup_outcome    = !(no_outcome | completed)  (net5276)
   spare_22_or2_0   eco_dup_uncounted  = !c3_valid | outcome        (net11073)
   spare_22_nor2_1  _42344_            = !(rst | uncounted)         (net6891)

The reset comes from ``net6891``, the old driver's own input from the core reset's buffer tree, never from a neighbour's D net. The completion compare is the old driver's input from ``rebuffer5276``. ``c3_valid``, ``c3_accept`` and ``c3_report`` are taken from the hold buffers on their scan paths (``hold11280``, ``hold10976``, ``hold11603``), whose other loads are hold buffers and scan inputs.

Revision field. ``u_apb.apb_prdata[4]`` is driven by ``_59789_`` (OAI221), whose C input came from ``_59788_``, an OR5 shared by the 13 bits that are 1 in ``ID``. Its terms are the inverted pending local access, the ID select, the write strobe and a state term. Bit 4 now takes its own term without the ID select from two spare gates of island 21, 7.40 um from the register:

.. code-block:: text

   spare_21_nand2_0  eco_revision_read_n = !(local access & !write)  (_30887_, _42507_)
   spare_21_or2_0    eco_revision_term   = read_n | state term        (_30915_)

The buffered ``apb_pwrite`` (``net403``) is wired on M6, so its inverse ``_42507_`` is used.

Proof before routing
--------------------

``make eco-proof``: the equivalence checker proved the patched RTL equal to its synthesis (EQUIVALENT, 26 to 41 s), and sign-off's equivalence check proved the connected DEF equal to that synthesis (``PASS equiv 6 of 6``, 47 to 70 s). The equivalence checker alone on the connected netlist was inconclusive: its budget ran out, and the 84 spare flops and the kept ``c3_duplicate`` register have no partner in the synthesis. That step therefore uses sign-off's check.

Routing
-------

``scripts/eco_layers.py`` listed the 17 changed nets in the start DEF. None is wired above M5 (``net5276`` and ``net6891`` reach M5). The same list with ``net2485``, the buffered ``c3_valid_n`` that the first connection used, fails on V5 to M7 (``make eco-layers-fault``).

``flow/eco_route.tcl`` opened the connected DEF, made the 17 routing obstructions again (the keep-out on M1 to M4 and 13 closed M5 tracks), held the 57,663 other nets as special wiring (1,142,777 boxes), and routed the changed nets on M2 to M5: 318 um at global route, 6 violations at the first iteration and none from the fourth. ``scripts/eco_splice.py`` put their wiring into the connected DEF and left every other statement as it stood.

.. list-table:: Nets routed again
   :header-rows: 1

   * - Net
     - Change
     - Layers after routing
   * - ``net10769``, ``net11073``, ``net11396``
     - scan-path copies of c3_accept, c3_valid and c3_report, a pin added
     - M1 to M5, M1 to M5, M1 to M4
   * - ``net5276``, ``net6891``
     - completion compare and reset, a pin added
     - M1 to M5
   * - ``_30887_``, ``_42507_``, ``_30915_``
     - local access, read strobe and state term, a pin added
     - M1 to M4
   * - ``_30916_``
     - shared OR5 term, lost the C pin of ``_59789_``
     - M1 to M4
   * - ``_42344_``
     - driven by ``spare_22_nor2_1`` in place of ``_70670_``
     - M1 to M5
   * - ``spare_21_low``, ``spare_22_low``
     - island ties, lost the pins of the used spares
     - M1 to M4
   * - ``eco_dup_no_outcome``, ``eco_dup_outcome``, ``eco_dup_uncounted``, ``eco_revision_read_n``, ``eco_revision_term``
     - new
     - M1 to M3 (``eco_revision_term`` M1 to M5)

Sign-off's frozen check counts the same 17: ``cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=17``, ports, pins, pin order, outline, base layers, clock tree and the layers V5 to Pad unchanged.

Masks
-----

``make eco-mask-xor`` on release 1.4's and the ECO's GDS, both streamed by the flow's ``do-gds``:

.. code-block:: text

   changed layers: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0)
   MASK XOR PASS

The masks to order are M2 to M5 and V1 to V4. M1 did not change, because the new wires reach the cell pins through V1. Release 1.4's GDS against itself shows no layer, and copies with a square added on M6 and on the active layer fail on that layer (``make mask-xor-fault``).

Spares
------

``make eco-check-spares`` with ``eco/spares_used.txt`` passed: each used spare has its inputs off the tie and driven, and its output loaded, every other island is complete, tied and open, and the worst register is 21.63 um from an island, as in release 1.4. A list naming a still tied spare and a layout with an unlisted spare wired both fail (``make check-spares-used-fault``).

.. list-table:: Spares by island after the ECO
   :header-rows: 1

   * - Islands
     - Used
     - Free
   * - 22
     - AND2, OR2, both NOR2
     - 2 flops, 2 INV, BUF, 2 NAND2, AOI22, OAI22, XOR2
   * - 21
     - one NAND2, OR2
     - 2 flops, 2 INV, BUF, one NAND2, 2 NOR2, AND2, AOI22, OAI22, XOR2
   * - the other 40
     - none
     - all 14

582 of the 588 spare gates and flops are free. No spare flop is used.

Cells left without function
---------------------------

``_70670_`` (NOR4xp25) keeps its inputs and has its output open. ``u_admission.u_tracker.c3_duplicate`` is no longer read by any function (the patched RTL still computes ``result_duplicate``, which nothing reads, and the patched synthesis drops the register); it stays in its scan chain. The OR5 ``_59788_`` still serves the other 12 bits of ``ID``.

Timing
------

.. list-table:: Sign-off slack, release 1.4 against 1.4.1 (both from the fresh clone of a661d56, equal to the development build's), ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Hold SS
     - Hold FF
   * - M400
     - +29.8 / +33.2
     - +139.3 / +139.3
     - +38.2 / +38.2
     - +11.7 / +11.7
   * - M200
     - +29.8 / +33.2
     - +139.3 / +139.3
     - +38.2 / +38.2
     - +11.7 / +11.7
   * - SHIFT
     - +306.9 / +306.9
     - +328.1 / +328.1
     - +38.2 / +38.2
     - +11.7 / +11.7

The changed endpoints, by the flow's timer on the extraction in M400: ``stat_duplicate`` setup +333.1 to +264.9 ps, hold at FF +36.0 to +68.4 ps; ``apb_prdata[4]`` setup +1365.8 to +1460.0 ps, hold at FF +55.0 to +77.9 ps. The 3.4 ps gain at the worst setup path was not traced.

Power at the workload 25.12 mW (25.12 in release 1.4), idle 8.67 mW with 6.99 mW for registers and clock tree (``make eco-checks``), static drop 3.91 mV, 0.56% of the worst rail, as in release 1.4. The clock figures did not change: core 315.4 ps insertion and 37.4 ps skew, net 310.7 and 312.8 ps from the two MAC pins with 48.1 ps skew.

What failed on the way
----------------------

The first connection took ``c3_valid``, ``c3_accept`` and ``c3_report`` from their registers' outputs. ``c3_valid``'s net gained 25 um of wire to island 22, and the worst setup slack in the flow's timer fell from +26.9 to +11.5 ps on the occupancy path into ``u_ingress.u_landing.desc[16]``. Taken from the hold buffers on the scan paths, the three inputs leave the functional nets as they were, and the flow's timer gave +26.9 ps again.

The ECO's views first failed, because the LEF writer needs the keep-out's obstructions, which a database read from DEF lacks. The final stage now writes its database with the obstructions of its routing session and its DEF without them. A views run with ``KVX_FINAL`` pointed at the ECO also moved the ECO's start to its own output, so the start is taken from release 1.4's flow folder by name.

The proof against release 1.4 without cuts stops at the first cone that differs, so it named ``stat_duplicate`` alone. A second run with only that register cut names ``apb_prdata[4]`` alone (``make eco-equivalence-release-uncut``).

Sign-off runs
-------------

First on the development build, with every ECO file of the landing commit:

.. code-block:: text

   signoff run signoff/kvx_rx_eco.toml -j 6 --out build/signoff/eco_full_dev
   SIGNOFF FAIL kvx_rx-eco (not signed off): 30 passed; failed: record
   fail wire_length_um: 4.6129e+05, recorded as 4.4972e+05 (within 8.99e+03)

   signoff run signoff/kvx_rx_eco.toml --only routing --record -j 8 --out build/signoff/eco_record_routing
   signoff run signoff/kvx_rx_eco.toml --record -j 7 --out build/signoff/eco
   SIGNOFF PASS kvx_rx-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

   signoff run signoff/kvx_rx_eco.toml --release -j 7 --out build/signoff/eco_release
   SIGNOFF PASS kvx_rx-eco: 31 passed; not applicable: antenna, rebuilt, levels

The first run compared against release 1.3's rows of the same name, whose wire length was 2.5% shorter. The routing figure was recorded alone, and the whole run then renewed the ECO's 18 rows of ``runs/signoff.csv``, so release 1.3's rows are replaced. The release run ran beside it on the same build. The fault (the patch that also counts reported drops) failed the bench in both runs.

Then from a fresh clone of commit a661d56 with an empty build folder, in one make (``make signoff JOBS=6 SIGNOFF_FLAGS=--record``, 2 h 54 min from 16:01 to 18:55 UTC; its log is kept outside the repository). It synthesized and laid out release 1.4, wrote its views, applied the patch, synthesized the patched copy, ran the ECO stage and the ECO's views, and then ran:

.. code-block:: text

   signoff run signoff/kvx_rx.toml --record -j 6 --out build/signoff/full
   SIGNOFF PASS kvx_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   signoff run signoff/kvx_rx.toml --release -j 6 --out build/signoff/release
   SIGNOFF PASS kvx_rx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/kvx_rx_eco.toml --record -j 6 --out build/signoff/eco
   SIGNOFF PASS kvx_rx-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

   signoff run signoff/kvx_rx_eco.toml --release -j 6 --out build/signoff/eco_release
   PASS  frozen       16 of 16 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       20 of 20 items passed
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=17
   SIGNOFF PASS kvx_rx-eco: 31 passed; not applicable: antenna, rebuilt, levels

   own checks failed: none
   ECO checks failed: none

(The ``figures:`` line of the frozen counts is read from that run's ``report.json``; the other lines are the run's own.) The recorded runs wrote ``runs/signoff.csv`` with the same content as the development build's rows, so the file did not change. Release 1.4's own checks in that make (idle power, scan, reset, Vt mix and rate switch on the final netlist, clock figures, floorplan, spares and their fault, constraints, tie-off proof and its fault, the base RTL and its fault, the clear cover, pin table, LEF against release 1.2, views checks and report, rate switch on the hand-off netlist) and every ECO check of the specification's section Metal-only ECO of release 1.4.1 (``make eco-signoff``: eco-checks, views checks, layers and their fault, LEF and its fault, spares and the used-list fault, mask XOR and its fault, the proof against release 1.4 with its changed-gate and uncut faults, the completion cover and its fault) passed. The ECO's GDS differs from the development build's only in the dates of its library record and its 285 structure records (compared record by record once, by no committed check); its DEF is equal byte for byte.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 14 of 14 steps, the patched bench among them, in 1,262 s. It ran at the lowest priority beside the two sign-off runs, so the time is above the 20 minutes that CI aims at. Release 1.4's CI took 668 s, and the patched bench adds about 300 s to it. The project's CI on commit a661d56, on its own machine, passed in 978 s. ``.ci/run`` in a fresh clone of commit cc9782d with an empty HOME, with nothing else running, passed 14 of 14 steps in 956 s.

Not checked
-----------

The gate-level bench on the ECO netlist ran only inside sign-off. A reported chunk whose layer completes while it is in the tracker is dropped without a report and counted, and no bench run sends one. The ECO was not tried with a spare flop, and no timing fix with spare buffers was needed.
