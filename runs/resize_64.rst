Re-sizing to 64 outstanding writes
==================================

The block was signed off at 32 outstanding writes (RTL frozen at 1fd57f2, layout of ff3a586). A later review of the architecture found that the planned size had been compared with a finished cell count, and that 64, the planned value, comes nearer to 48,000 (Design review, DR-26 to DR-33). This record covers the change of ``OUTSTANDING`` to 64, the logic that the change made necessary, the new freeze and outline, and the sign-off of the new layout. It supersedes the choice of 32 entries in the record of the first synthesis.

Cell count
----------

``make size`` counts the synthesized netlist with buffers and tie cells aside, which is how the planned size and the sign-off size check count.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - RTL
     - ``OUTSTANDING``
     - Cells, buffers and ties aside
     - Against 48,000
     - Sign-off size check
   * - 1fd57f2
     - 32
     - 45,983
     - -2,017 (-4.2%)
     - 45,970
   * - f3c9cbe
     - 64
     - 47,216
     - -784 (-1.6%)
     - 47,203

The difference of 1,233 cells includes the outstanding table's 32 further entries (about 38 cells an entry) and the logic that keeps the handshake inputs shallow, described below. 64 is nearer to 48,000, and the remaining 1.6% is left as it is. The planned size stays at about 48,000.

Handshake inputs
----------------

With 32 entries the worst setup path of the signed-off layout ran from ``noc_awready`` to the free-index register of the outstanding table, 15 levels at +25.0 ps at SS. The handshake selected the allocation, the allocation set a busy bit, and the lowest-free search ran over the new busy bits. At 64 entries that search is one level deeper, and the allocation drives twice the enables. At placement of the 32-entry design ``rx_tvalid`` also reached the parser's credit count through 19 levels, and ``evt_ready`` the event head through 11.

The free-index register now holds the lowest free entry, and both of its next values, with an allocation and without one, are computed from registers. Without an allocation the next value is the smaller of the held index and the entry that a response frees. With one it is the smaller of the next free entry above the held index and the freed entry, so that only one search spans the table, and it reads the busy register alone. ``noc_awready`` selects between the two at the flops. A response still frees its entry for an allocation in the same cycle, so an entry stays busy for exactly the latency plus two cycles, and the computed drop of the throughput run is unchanged. The response's ID is also registered as a one-hot select, so that the lookup of the entry's transfer and layer, which shares its cycle with the readiness macro address and merge compare, is an AND-OR rather than a 64-way multiplexer driven from six index bits. The lookup stays in its stage, which keeps the event latency at 5 cycles. The parser computes its next state for each of the three stream outcomes (no beat, a beat, the last beat) and the event FIFO for each value of ``evt_ready``, and the inputs only select.

Before the RTL was committed, a random simulation of 400,000 cycles compared the new outstanding table with the old one at 64 entries, cycle for cycle, with the table full for 170,000 of them, and found no difference. The RTL also gained an assertion that the free-index register always equals the lowest free entry.

.. list-table:: Worst path from each handshake input at placement, SS, M400 (ps and levels, buffers included)
   :header-rows: 1

   * - Input
     - 32 entries (layout of a6c319d)
     - 64 entries (frozen outline)
   * - ``rx_tvalid``
     - +57.6, 19 levels, to ``credits_due[5]``
     - +149.3, 11 levels, to ``rx_credit``
   * - ``rx_tlast``
     - +64.5, 19 levels, to ``credits_due[5]``
     - +273.1, 6 levels, to ``credits_due[0]``
   * - ``noc_awready``
     - +12.8, 15 levels, to ``free_index[0]``
     - +89.7, 11 levels, to ``noc_awaddr[40]``
   * - ``noc_wready``
     - +68.1, 9 levels, to ``noc_wdata[337]``
     - +52.0, 11 levels, to ``bursts_written[4]``
   * - ``noc_bvalid``
     - +204.1, 4 levels
     - +209.2, 5 levels
   * - ``evt_ready``
     - +27.4, 11 levels, to ``evt_layer[6]``
     - +44.4, 8 levels, to ``evt_error``
   * - ``rtx_ready``
     - +80.5, 6 levels
     - +74.8, 5 levels

``noc_wready`` was not changed. Two of its levels are logic and the rest is the buffer tree to the 512 data enables of the W output register, which the handshake must reach. Its slack moves with placement (+46.3 to +68.1 ps over the runs of this change) and stayed above +40 ps at sign-off.

.. list-table:: Worst setup slack at placement, SS, scan flops, OCV and uncertainty (ps)
   :header-rows: 1

   * - Mode
     - 32 entries
     - 64 entries
   * - M400
     - +12.8 (``core_clk``), +57.6 (``net400_clk``)
     - +40.2 (``core_clk``), +73.9 (``net400_clk``)
   * - M200
     - +12.8 (``core_clk``), +641.2 (``net200_clk``)
     - +40.2 (``core_clk``), +644.1 (``net200_clk``)
   * - SHIFT
     - +312.6 (``core_clk``)
     - +311.8 (``core_clk``)

The worst placed path with 64 entries runs inside readiness, from ``modify_word`` to the event FIFO's free count (21 levels), which the change did not touch. SHIFT is 0.8 ps lower, within the spread between placements of the same netlist.

Freeze and outline
------------------

The RTL was frozen again at f3c9cbe, and the outline computed at 52% starting utilization on a 1.6:1 die (RTL freeze record): die 201.744 x 126.090 um (25,437.9 um2), core 197.424 x 121.770 um, 52.09%. The old core would have read 53.0%.

Hold in SHIFT at FF
-------------------

The first whole run of the new layout passed every check but ``record``, whose figures had moved with the new design. Hold in SHIFT at FF read +7.7 ps, against +12.4 ps at 32 entries::

    hold/SHIFT/FF 0.007663 ns (at least 0), scan_in[8] to u_egress.u_write_master.beat_data[107]$_DFF_P_/SI

The ECO stage buffered three endpoints under its margin of 5 ps. This endpoint had read +8.3 ps before the ECO, gained a buffer of 23 ps when the margin was raised to 12 ps, and still read +7.8 ps after the incremental route, because the router had moved the clock wire of its flop and delayed its capture edge by about as much. The ECO now buffers every SHIFT endpoint under 12 ps, times the routed result again, and repeats up to three rounds. The first round buffered 11 endpoints and the second the one above, and the third found none. The sign-off slack check on that layout gave +11.7 ps in SHIFT and +10.6 ps in M400 at FF.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 9dc8702 ended with ``SIGNOFF PASS`` in 44 minutes on six threads: 28 checks passed and six had nothing to judge (nothing frozen, no view listed for ``rebuilt``, no antenna rules in the kit, no hardened level, no project fault, and ``record`` while it was being written). Its figures are in ``runs/signoff.csv``. The layout was built, hold ECO included, from an empty build folder at commit 80a386b, whose run failed only ``gatesim``, and the commits after it change no input of the flow. The main build folder gave the same final DEF, byte for byte.

.. code-block:: text

   PASS  slack        setup/M400/SS 0.033596 ns, evt_ready to u_egress.u_readiness.u_event_fifo.evt_layer[6]$_SDFFE_PP0P_/D;
                      hold/M400/FF 0.010616 ns, apb_pwdata[10] to u_apb.cross_wdata[10]$_DFFE_PP_/D;
                      hold/SHIFT/FF 0.011666 ns, noc_bid[1] to u_egress.u_outstanding.response_index[1]$_DFFE_PP_/D
   PASS  clocks       slew/M400/TT 41.583 ps (at most 60); 0 of 13078 pins over
   PASS  coverage     lines 99.428 % (1217 of 1224), branches 99.451 % (543 of 546)
   PASS  mutants      all 96.667 %, 29 of 30 caught (2 set aside); control 100 %, 20 of 20 caught
   PASS  ir           drop/VDD 1.443 %, drop/VSS 1.6251 % (at most 3)
   PASS  power        85.21 mW on the run test=workload, mode M400, corner TT
   PASS  size         47203 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS kvx_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it passed on the final netlist and layout: 16 scan chains of 812 to 817 flops (0.6% apart, all 13,026 scan flops chained) flush at 100 MHz with the reset pins high and low, no control output is unknown after reset on the final netlist and on the RTL, SLVT is 0% of the standard cells, the rate-switch simulation makes 50 changes with a shortest net clock phase of 615.0 ps, the clock figures pass, and the floorplan check passes 8 of 8.

The first run from the empty build folder, at commit 80a386b, failed ``gatesim`` on the ``noc`` run from the third random start::

    fail final/test=noc: fails from seed3: BENCH FAIL: 1 errors, after: ERROR at 5184.144 ns: event transfer 1
        layer 1 overtook transfer 1 layer 2

The seed also changes the bench's own draws, and the RTL failed the same way at that seed. A response for layer 1 had merged into an older queued update of its readiness word, ahead of layer 2's last response, as the merge rule allows. The bench's order check had allowed that only within one word. It now allows an overtake only where the layer's word had a response within the pipeline's reach of the other layer's last response, all 12 runs pass at seeds 1 to 12, and a copy of readiness that lets responses pass queued updates of other words fails it. The specification and the Interface document now state the order.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 entries (ff3a586, recorded run)
     - 64 entries (9dc8702, recorded run)
   * - Synthesized cells, buffers and ties aside
     - 45,970
     - 47,203
   * - Registers
     - 12,681
     - 13,071
   * - Placed cell area
     - 8,948.6 um2
     - 9,232.6 um2
   * - Die
     - 200.016 x 125.010 um
     - 201.744 x 126.090 um
   * - Starting utilization
     - 52.04%
     - 52.09%
   * - Setup at SS (worst)
     - +25.0 ps, ``noc_awready`` to ``free_index[0]``
     - +33.6 ps, ``evt_ready`` to ``evt_layer[6]``
   * - Hold at FF, M400 and M200
     - +11.2 ps
     - +10.6 ps
   * - Hold at FF, SHIFT
     - +12.4 ps
     - +11.7 ps
   * - Skew, core / net / APB
     - 26.2 / 45.6 / 6.0 ps
     - 24.9 / 46.2 / 11.8 ps
   * - Insertion, ``core_clk``
     - 289.1 ps
     - 298.6 ps
   * - Insertion, net, M400 / M200
     - 328.5 / 333.6 ps
     - 325.3 / 334.9 ps
   * - Net insertion, M400 against M200
     - 5.1 ps
     - 9.6 ps
   * - Clock-pin slew at TT
     - 38.4 ps
     - 41.6 ps
   * - Power at the workload (estimate)
     - 84.7 mW
     - 85.2 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.28% / 1.66%
     - 1.44% / 1.63%
   * - Vt mix, RVT / LVT / SLVT
     - 91.0% / 9.0% / 0%
     - 94.8% / 5.2% / 0%
   * - Scan chains
     - 16 of 789 to 791 flops
     - 16 of 812 to 817 flops
   * - Throughput run at the computed drop
     - 882 beats per 1000 cycles (old window)
     - 934 (whole periods)
   * - Flow and whole sign-off, clean build, six threads
     - 46 min
     - 61 min (80a386b, from an empty build folder: flow and views 4 min, sign-off 50 min beside a CI run, own checks 7 min)

Setup improved by 8.6 ps because the old worst path is gone. Hold at FF is within 0.7 ps of the run at 32 entries in every mode. The core tree has 390 more registers on a die 1.7 um wider, and its insertion grew by 9.5 ps. The APB tree (92 sinks) came out with 11.8 ps of skew against 6.0 ps, and the net trees from the two MAC pins 9.6 ps apart against 5.1 ps. Every one of these stays well inside its target (80 ps of skew, 350 and 420 ps of insertion, 25 ps between the net modes), and none was worked on further. The computed-drop figure moved because the run now counts whole periods: 934 is exactly 256 / 274, the rate that the specification derives for a latency of 272 cycles.

Not checked
-----------

Mutant 4 of the sign-off's sample survives: bit 1 of ``open_chunks + header`` stuck at 0 in the parser's outcome for a beat with ``rx_tlast``. That count is read only in the drain state of a rate switch. ``make formal`` proves, without a depth bound, that it is there at most one, or two in the cycle in which the older chunk is decided, except in the first cycle of a core reset, which masks the decision. With that cycle included the proof fails, on this case: a core reset starts while a rate switch drains, in the cycle in which a malformed two-beat chunk ends just as the chunk before it would be decided. The mutant then lets the switch leave the drain state one net cycle earlier. The specification does not fix the cycle of a switch within a core reset, so no bench run can tell the two apart, and the mutant stays a listed survivor. The memories' Liberty is typical only, so every figure that rests on it (their timing, power and the IR drop) is an estimate.
