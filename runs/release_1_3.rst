Release 1.3
===========

Release 1.3 makes the five statistics counters clearable by a write, as an ECO on the routed layout of release 1.2 (b77a24c). The frozen RTL, testbench and flow scripts still build release 1.2 byte for byte. The change is ``eco/counter_clear.patch``, which make applies to a copy of the RTL, the reference model and the testbench in ``build/eco/design``. The ECO stage starts from release 1.2's final DEF and writes its own database, DEF, GDS and views under ``build/eco``. Release 1.3 has its own sign-off configuration, ``signoff/kvx_rx_eco.toml`` (name ``kvx_rx-eco``), with the same locked limits, a ``[frozen]`` table and its own goals.

Before the patch, the frozen testbench gained one step in the ``window`` run (commit 8618183). A page of 16,512 in-order chunks is reported beyond its window each time its base reaches a power of two from 128 to 16,384, so bits 7 to 14 of a reported base are set and cleared at the ``rtx_`` port. Bit 15 would need more than the 32,767 chunks that a layer can hold, and stays unset. The run's simulated time went from 26.6 to 132.6 us, and the twelve runs together from 6.2 to 10.8 s of simulation.

Method
------

A write to a counter is decoded in the access sequencer's decode state. The strobe ``stat_clear[i]`` is high there for the addressed counter, never under the core reset. The counter's gate then opens and its D path gives zero plus the count pulse of the same cycle, and the access error of that write stays low. Every other next-state function is unchanged, so the patch changes the next state of the 160 counter bits, the five gate enables and ``cross_error`` only.

Each changed function is the old one gated by the strobe. For counter ``i`` and bit ``j > 0``, the new D is the old D and not ``stat_clear[i]``. Bit 0 takes ``stat_pulse[i]`` on a clear. The enable is the old enable or the strobe, and the new error D is the old one and not a counter clear. The ECO therefore leaves every old D and enable net on its driver and puts one gate between it and the pin. The incrementers, the read multiplexer and the result data keep their cells, and no start cell is left without a load, so none is removed.

``flow/eco_clear_place.tcl`` finds the counter flops, their gates, ``cross_error``, the state, access and pulse flops and the last stage of the core reset synchronizer by name, and uses their QN nets, since every flop gives QN. It adds 192 cells under the prefix ``eco_clear_``: 15 for the decode of the five strobes (state, write, word and reset), per counter one inverter of the strobe (INVx4, 33 loads), 31 AND2, one AO22 for bit 0, one inverter of the pulse and one OR2 for the enable, and two for the error. New nets end in ``_y``. The new cells start on their loads and are legalized by detailed placement with every start cell locked. The fill cells are taken out first, every one that no new cell overlaps goes back under its own name, and the gaps are filled under ``eco_clear_fill_``. 232 fill cells were removed and 291 added.

``flow/eco_clear_route.tcl`` makes the routing obstructions of the flow again (the keep-out on M1 to M4 and 13 closed M5 tracks along the memory pins), which the final DEF leaves out. It then starts incremental global routing, takes the wires off the 187 changed nets that had any, ends the incremental route and runs detailed routing, which ended with no violation. ``flow/eco_clear_repair.tcl`` times each mode in a session of its own, setup at SS and hold at FF on the extraction, with every start cell and net held by ``set_dont_touch`` and the layout's don't-use list. In each of the six sessions the repair found nothing to change within a hold margin of 12 ps, so no cell was added or sized. The final stage writes the database with the obstructions, the DEF without them as the flow does, a placed view for the floorplan check, and the GDS.

The whole ECO took 80 s from release 1.2's final DEF to the GDS and the timing reports (the router on 8 threads).

Size of the changed cones
-------------------------

``make cone-size`` counts the logic cells in the fan-in cone of each changed pin, stopping at flops, gates, memories and ports.

.. list-table:: Fan-in cones at synthesis (cells)
   :header-rows: 1

   * - Group
     - Pins
     - Release 1.2
     - Patched synthesis
   * - counter 0 to 4, D pins
     - 32 each
     - 92, 89, 88, 89, 89
     - 107, 105, 107, 106, 104
   * - gate enable 0 to 4
     - 1 each
     - 3 each
     - 16, 18, 18, 15, 18
   * - ``cross_error`` D
     - 1
     - 58
     - 59
   * - all groups
     -
     - 492
     - 520

Copying the patched cones would have added 520 cells, near the limit of 550, and would have replaced the incrementers for nothing. The patched synthesis has 41,934 cells against release 1.2's 41,915 at synthesis (FLOW-040 counts), and 41,921 against 41,902 by the sign-off size check.

Frozen figures
--------------

The ECO's sign-off (``frozen``, with ``-v``) gave ``cells_added=192 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=381``. The goals allow 550 cells (1% of release 1.2's 54,971 placed cells) and 2,849 nets (5% of its 56,984). Ports, pins, pin order, outline, placement, clock tree and the layers V7, M8, V8 and M9 showed no change. The placement check does not count fill cells, so ``except`` lists no cell. The 381 rerouted nets are the 187 changed nets, the new ones, and neighbours that the router moved.

The ECO's LEF is the same as release 1.2's pin by pin (``make eco-lef``). It is not the same file, because the database read from DEF lists the supply pins first.

Slack against release 1.2
-------------------------

From the sign-off runs of both configurations on the same build.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - setup, M400 and M200, SS
     - +31.1
     - +31.5
   * - setup, SHIFT, SS
     - +290.7
     - +290.7
   * - hold, every mode, SS
     - +35.0
     - +35.2
   * - hold, every mode, FF
     - +11.3
     - +11.3
   * - output setup, M400 and M200, SS
     - +127.2
     - +126.8

The new paths have room at both ends. The clear path from the state flops to a counter's D had +42.7 ps of hold at FF, and the worst setup through an ECO cell was +55.6 ps, on counter 0 bit 30, after the incrementer (the router's timing on the extraction). The worst paths of the block are those of release 1.2.

Verification
------------

The patched bench keeps its twelve runs. The ``apb`` run writes each counter where release 1.2 expected PSLVERR, then clears each counter 28 times under traffic, holding the counter's events at a port and opening it around the write so that clears meet count pulses. Each value read back is checked against the model within the rule of the Interface document. The ``reset_core`` run writes ``CNT_EVENTS`` during a core reset (PSLVERR) and ``CNT_ACCEPTED`` in the first ``pclk`` cycle after one, after odd and even numbers of crossings. The ``workload`` run is unchanged.

The sign-off bench compiles the assertions but not the covers, so ``make eco-cover`` builds the patched copy with user coverage counted per instance and runs ``apb``. Each counter's ``clear_meets_pulse`` was hit (4, 4, 3, 3 and 4 times), and the workload run, which writes no counter, is its bad input. Taking the clear out of the gate enables (the ``[[fault]]`` of the configuration) fails the ``apb`` run on ``clear_counts_pulse``. With assertions off, the bench's own check fails it too ("counter 050 reads 64 after its clear").

``make equivalence-eco`` ties the five strobes to zero in a copy of the patched RTL. Its netlist came out byte for byte release 1.2's, and the proof against the RTL of b77a24c ended ``EQUIVALENT`` in 14 s. With the strobe live the same proof ended ``NOT-EQUIVALENT`` (exit 1) in 56 s, with the difference at ``apb_pslverr``.

Sign-off
--------

``make signoff JOBS=6 SIGNOFF_FLAGS=--record`` ran at commit 7fa058a from a fresh clone with an empty build folder, from 02:25 to 05:06 (UTC). Release 1.2 was rebuilt first, and its final DEF came out byte for byte that of b77a24c (MD5 b6a95e52). The ECO's final DEF came out byte for byte that of the development build (MD5 92ae0a1b).

.. code-block:: text

   SIGNOFF PASS kvx_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kvx_rx-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       10 of 10 items passed
   PASS  faults       1 of 1 items passed
   figures: cells_added=192 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=381
   SIGNOFF PASS kvx_rx-eco: 31 passed; not applicable: antenna, rebuilt, levels   (--release, record 20 of 20)

Every own check of release 1.2 passed again in the same run: idle window, scan flush, reset state, Vt mix, rate switch, clock figures, floorplan (9 of 9), constraints in the three modes and the three release proofs. On the ECO's layout the carried-over checks passed: scan flush of the 16 chains (808 to 820 flops) with the reset pins high and low, reset state on the ECO netlist and on the patched RTL, Vt mix (0% SLVT of 55,163 cells), rate switch on the ECO netlist (50 changes, shortest phase 615 ps), clock figures (core skew 31.0 ps and insertion 314.1 ps, net 34.0 ps and 311.9 / 319.4 ps), floorplan on the ECO's placed view (9 of 9), and constraints in M400, M200 and SHIFT (13,078 register and 21 memory clock pins clocked, none unconstrained). The tie-off proof ended ``EQUIVALENT`` in 11 s, each counter's cover was hit, the cones were as above and the LEF comparison passed.

The run's exit status was 1, and the one failure was an error in the make target, not in the layout. The ECO's idle window (``make eco-idle-power``) ran ``--only bench,placement,power,goals``, while its configuration includes the ECO's goals on ``cells_added`` and ``nets_rerouted``, which only the frozen check measures, so the goals check failed with "this run measured no figure cells_added". Its power and both idle goals passed in that run (8.41 mW). The target now runs the frozen check too (bd5587f), and run again on the same build it passed (placement, frozen, bench, power and goals, 8 of 8 goals): 8.41 mW in all and 6.72 mW for registers and clock tree, against 20.58 and 11.88 mW.

``make eco-views-checks`` ran on the development build, whose ECO DEF is the same file (MD5 92ae0a1b). The views check fails on the arc that it fails on release 1.2's views, the hold rise arc of ``noc_awready`` at SS, 16.16 ps pessimistic in M400 and M200, which stands in ``signoff/pending``. The router's flat timing agrees with the models within 0.96 ps, the views report passes, and the rate-switch test on the ECO's hand-off netlist passes.

Times on this machine, 15 cores with the runs at 6 threads: release 1.2's flow 4 minutes and its sign-off 39, its own checks 10, the ECO 1.5 minutes to GDS, its sign-off 46 minutes, then its release run (57 minutes) beside its own checks.

What failed on the way
----------------------

- The first ECO routed without the routing obstructions, because the final DEF leaves them out. Its frozen and equivalence checks passed, but nothing held its wires out of the keep-out on M1 to M4, whose corner lies beside the register block. The routing stage now makes them again.
- The first repair trial found no room for hold buffers while the fill cells were in the rows, and took the wires off three nets that it had changed without adding a cell. The repair stage now takes the fill cells out first and routes every net left without wires.
- The first sign-off of the ECO ran the bench of release 1.2, whose ``apb`` run expects PSLVERR on a counter write, and failed there ("APB write of 050 completed without PSLVERR"). That run is where the patched bench changes it.
- The sign-off bench compiles no cover, so the cover's hits are counted by ``make eco-cover``, whose Verilator main had to be told to keep the five generate instances apart.
- In the recorded run the ECO's idle window failed its goals on the two frozen figures, which it did not measure (see Sign-off).

Not checked
-----------

- A counter write that a core reset interrupts is not a bench step. The write during a reset and the write in the first cycle after one are.
- For the write in the first cycle after a core reset, a clear and a refusal leave the same counters (zero), so the bench checks only that the write completes.
- No mutant that the sign-off command draws falls in the new clear logic. A hand-made copy that loads 0 instead of the pulse on a clear was caught by ``clear_counts_pulse`` only.
- The ECO's repair was seen to insert and route hold buffers only in a trial with a margin of 60 ps (133 buffers, routed with no violation), not in the release run, where it had nothing to do.
