Rate switch under a raised header
=================================

The interface lets the MAC change ``net_rate_sel`` at any time, and a raised ``rx_tvalid`` stays high until ``rx_tready`` takes it. Up to release 1.4.1 the parser could switch its net clock under a header that the MAC had raised on the old clock and take that chunk on the new one. This record covers the failing steps, the cause, the first form of the repair and why it was withdrawn, the repair that stands, the bench that now covers it, and the layout of the 1.25 GHz grade with the repaired RTL.

Failing case
------------

The ``rate_switch`` run's MAC model asked for a speed change only with no header raised or after a header was taken, so the bench never met the case (DR-69). With the widened model (commit a61895d), step (a) holds ``rtx_ready`` low, fills the report path with payload-CRC failures at 400G, and changes ``net_rate_sel`` while the next header waits. On the parser of commit 64aa710's parent:

::

   speed change to 200G under the header of sequence 7 after 7 failed chunks, waited 85 cycles
   ERROR at 5899.671 ns: rx_tready rose at an edge of net200_clk in a chunk on net400_clk, rx_rate_ack 0
   ERROR at 5924.000 ns: unexpected report: reason 1 transfer 0 layer 0 sequence 0 base 0
   BENCH FAIL: 27 errors

Reason 1 is ``HEADER_CRC`` for a chunk whose header is good. The run in Verilator fails the same way at 5843 ns, and the rate-switch netlist test on the synthesized netlist fails at 5662 ns.

Cause
-----

The drain state left for the hold when the beat count and the open-chunk count were zero, so a header that ``rx_tvalid`` presented and ``rx_tready`` had not taken did not hold the switch. ``rx_rate_ack`` kept the old rate until the new clock had run, so a MAC whose request had returned to the old rate could raise a header on the old clock while the parser left it, and the change state returned to idle, which raises ``rx_tready``, without comparing the select again. The parser could not tell on which clock a waiting header had been raised.

First form of the repair
------------------------

Commit 64aa710 started a switch only at an edge with ``rx_tvalid`` low and no chunk open, changed ``rx_rate_ack`` there, and asked the MAC to judge the present value of ``rx_rate_ack``. The old bench's runs passed on it. The design review of the change (DR-64) showed a MAC that samples ``rx_rate_ack`` at its clock edge losing a chunk: ``net_rate_sel`` set to 0 at edge 311 of ``net400_clk`` and back to 1 at edge 314, a header raised at edge 314 where the MAC still read 1, and the parser starting its switch at the same edge because its synchronized select still read 0. Reacting within the cycle is excluded by the port budgets, since an output is valid at 55% of the period and an input is needed at 45%. The review's testbench lost chunks in 48 of 60 change-and-back cases with such a MAC. The widened bench fails on this parser too, in step (b), right after the first header raised at the edge where ``rx_rate_ack`` changed:

::

   ERROR at 7599.263 ns: rx_tready rose at an edge of net400_clk in a chunk on net200_clk, rx_rate_ack 1
   ERROR at 7616.000 ns: unexpected report: reason 2 transfer 0 layer 0 sequence 0 base 0

Repair
------

Commit fe89123 starts a switch at any edge with no chunk open and changes ``rx_rate_ack`` there. One edge later a check state looks at ``rx_tvalid``. A header seen there was raised at the old rate, at the latest at the changing edge, and the take and drain states receive its chunk whole on the old clock before the two-cycle hold and the mux change. The interface states the timing that makes this exact: the MAC samples ``rx_rate_ack`` with a register on each rate's clock and through a two-flop synchronizer on the same clock, and raises a header at a rate only while both copies name it. A header at the new rate therefore reaches the parser at least two cycles of the new clock after the change, which is later than the check edge because two cycles of ``net400_clk`` (2,461.4 ps) are longer than one of ``net200_clk`` (2,352.9 ps). ``rx_tvalid`` selects a next state only in the check and take states. The new rate is fixed at the start of a switch, and a select that differs again starts the next one. ``make rtl-base`` applies the repair's patch, ``tests/cases/rate_switch_repair.patch``, to release 1.4.1's files and still fails on any other edit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Parser
     - Result
   * - ``rate_switch``, simulator and Verilator, 0.8 and 0.8888 ns, seeds 1 to 4
     - before the repair
     - fails in step (a), as above
   * - the same
     - first form (64aa710)
     - fails in step (b) at the first header raised at the changing edge
   * - the same
     - repaired (fe89123)
     - ``BENCH PASS`` in every run, 960 chunks each
   * - the review's testbench, a MAC with register sample and synchronizer: 60 change-and-back cases, 72 changes on every beat, 4 waiting headers, 18 net-reset cases, 8 select pulses around a net reset, 9 random runs of 67 to 86 switches
     - repaired
     - no chunk lost, repeated or corrupted, every mux phase at least 615 ps, every switch ending at the fourth edge of the new clock (this testbench is not in the repository)
   * - ``make rate-switch-netlist`` on the synthesized netlist
     - repaired
     - ``BENCH PASS``, 16,212 net clock phases, shortest 615.0 ps high and 616.0 ps low
   * - ``make bench``
     - repaired
     - bench 19 of 19, every run ``BENCH PASS``; the other eleven runs' logs unchanged

On the repaired parser at 0.8 ns with seed 1 the run prints:

::

   headers raised at the edge where rx_rate_ack changed, changes taken back: 4 at 400G, 3 at 200G
   rate changes meeting a waiting header: 8
   rate changes taken back before rx_rate_ack: 31
   BENCH PASS

Only step (b) reaches the header raised at the changing edge, and there only the pulses of three edges do. Pulses of one or two edges end before the parser's synchronizer sees them, and pulses of four edges give a switch and a switch back.

Layout
------

The repaired RTL synthesizes to 41,837 cells. Its first layout (commit fe89123) failed one own check: the spare island of the memory channel at x = 125 um stood at the median height of its four registers (3.8, 15.1, 29.4 and 29.7 um), 25.65 um from the lowest, against 25 um. The spare stage now puts a channel's island halfway between its lowest and highest register (commit 2f3ec49), and the farthest register of the layout is 19.12 um from an island.

.. list-table:: Layouts of the grade, M400, SS
   :header-rows: 1

   * - Figure
     - c8504f8, before the repair
     - fe89123, repaired
     - 2f3ec49, spare islands moved
   * - synthesized cells
     - 41,823
     - 41,837
     - 41,837
   * - flow's final setup / hold at FF (ps)
     - +4.0 / +12.9
     - +9.3 / +13.0
     - +29.0 / +13.3
   * - sign-off setup / hold (ps), ``--only slack,electrical``
     - +6.6 / +11.6
     - +8.9 / +10.8
     - +39.1 / +9.1
   * - core insertion, first tree / routed (ps)
     - not measured
     - 356.7 / 325.1
     - 355.5 / 324.3
   * - spare check
     - not run
     - one register at 25.65 um
     - pass, 19.12 um

``make signoff SIGNOFF_FLAGS=--record`` at commit 191d632, on the layout of 2f3ec49, gave ``SIGNOFF PASS kvx_rx_fast: 29 passed``, and its release run ``SIGNOFF PASS kvx_rx_fast: 30 passed`` with record 20 of 20, with setup +39.1 ps and hold +9.1 ps over every mode and corner, power 27.54 mW, IR drop 0.44%, mutants 29 of 30 and 20 of 20, and the idle window at 10.38 mW (registers and tree 8.69 mW). Every own check passed except the first tree's insertion and the LEF comparison, which stand in ``signoff/pending``. The sign-off's mutant run left the parser's mutant on ``open_chunks + header`` alive. With the repair it can start a switch at the edge of a one-beat chunk's last beat while the chunk before it is still being decided, so ``rx_rate_ack`` changes one or two edges early. A step with one-beat chunks right behind a chunk during a pending switch, and a check of the edge at which ``rx_rate_ack`` changes, were added to the ``rate_switch`` run after that sign-off. With the mutant applied by hand the run fails in both simulators at 0.8 and 0.8888 ns, seeds 1 to 5 (14 errors each, for example ``rx_rate_ack changed to 0 right after the edge of a chunk's last beat on net400_clk, before the second edge after it``), and it passes on the RTL. CI's mutant run at commit 7204856, with that step, caught 30 of 30 and 20 of 20, among them the parser's mutant.

The slack differs by up to 30 ps between layouts whose only difference is the parser or the spare islands, which is the spread of placement and tree building rather than the effect of either change. A build with RVT and LVT only (no SLVT), tried because the LEF then keeps release 1.2's implant layers, missed setup by 8.9 ps at one endpoint in the flow's final timing and was not taken further.

Open
----

- The rate mux glitches when ``net_rate_sel`` pulses for 2.9 to 6.6 ns during a net reset (DR-66), a fault of the reset path since release 1.0. It is not mended in this release, and the integration notes ask for a steady ``net_rate_sel`` during a net reset.
- Core insertion at the first tree is 355.5 ps against 350 ps. The routed tree meets the target.
- The LEF adds obstructions on the SLVT implant layers to release 1.2's.
- Not run: a netlist simulation with delays or metastability, and the 615 ps floor against the duty cycle of real MAC clocks.
