Testbench at any core period
============================

The testbench is frozen before the timing work of the 1.25 GHz grade, so that the faster design is judged by the same tests. Before the freeze it had to hold at any core period that it is given. A bench run at 800 ps on release 1.4.1's patched sources failed the throughput run with ``steady rate 984 at latency 254 is below 990`` (DR-57), because the run drove the MAC clock at a fixed 0.65 ns and measured the port. This record covers the changes, the reading of every run for a dependence on the core period, the new steps, the idle window of the grade and the verdicts at 800 and 888.8 ps.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make mutants`` (lock, design, bench, coverage, mutants) at 800 ps
     - a66e933
     - ``SIGNOFF PARTIAL kvx_rx_fast (not signed off): 5 passed``, lock 2 of 2, design 14 of 14, bench 19 of 19, coverage 3 of 3, mutants 2 of 2
   * - lock, design and bench in a copy of a66e933 with ``core_clk`` at 0.8888 ns
     - a66e933
     - ``SIGNOFF PARTIAL kvx_rx_fast (not signed off): 3 passed``, bench 19 of 19, the throughput run printing ``core period 0.8888 ns`` and ``port period 0.5333 ns, a chunk every 3.00 core cycles``
   * - lock, design, bench and faults at 800 ps
     - same files as a66e933, in a work tree of its own
     - both faults fail the bench: the clear taken out of the counters' gate enables in the apb run (``clear_counts_pulse``), the duplicate count that also takes reported drops in the crc run (``register 054 reads 00000042, expected 0000000a``)

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Before, 800 ps
     - After, 800 ps
     - After, 888.8 ps
   * - bench runs passing
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - throughput run at latency 254 (beats per thousand cycles, at least 990)
     - 984
     - 1000
     - 1000
   * - throughput run at latency 272
     - not read
     - 934 (2,048 beats in 2,192 cycles, as computed)
     - 934
   * - workload drain (``bench_noc_beats_per_kcycle``)
     - 1000
     - 1000
     - 1000
   * - event latency (cycles, at most 6)
     - 5
     - 5
     - 5
   * - lines / branches covered
     - not judged
     - 99.4% / 98.6% (1,292 of 1,300, 571 of 579)
     - not run
   * - mutants / control mutants caught
     - not judged
     - 29 of 30 (one survivor, below) / 20 of 20
     - not run
   * - simulation of the 12 runs
     - not read
     - 14.2 s
     - 12.2 s

The bench also passed all 12 runs, with 1000 and 5, at core periods of 0.4, 0.5, 0.65, 1.0, 1.25 and 1.5 ns, in a build outside the sign-off command.

Changes
-------

- The throughput run drives the MAC clock at 0.6 of the core period, so a chunk of five beats takes three core cycles against the four in which the core drains it. The run prints ``port period 0.4800 ns, a chunk every 3.00 core cycles`` at 800 ps. The bound of 990 is unchanged.
- The bench has no default period. Every run prints ``core period 0.8000 ns`` at its start and fails without ``+period_ns``, in the rate-switch test too. The own scan flush, reset and rate-switch benches and the cover build take the period from the design description and print it (0.800 ns in the own checks on the placed netlist).
- The watchdog expires only when both its time and a count of core cycles are used up, because the runs are partly core-bound and partly bound to the MAC clock or ``pclk``.
- Waits that follow the port or ``pclk`` are counted from those periods: the window run's page drain, the noc run's latencies against the table's fill time, the readiness run's sweep of a response against an ``EXPECT`` write and the apb run's sweep of the port against a clear. The reset_core run sweeps its reset one core cycle at a time. Each apb step starts with the block idle, since at 1.5 ns the previous batch was still draining and the run hung.
- The workload run keeps its sequence and timing. A trace of every stream beat, credit, NoC handshake, event, report, APB access and reset edge is the same before and after at 800 ps (2,186 events) and at 888.8 ps. Only its watchdog call and the limit that ends the drain measurement changed, and that limit is 3 at both periods as before.

Reading of the runs
-------------------

Every wait, time-out, watchdog and clock setting of the bench was read for a dependence on the core period. The items that depended on it:

.. list-table::
   :header-rows: 1

   * - Run
     - Item
     - Why it depends on the period
     - Change
   * - all
     - default period of 0.8888 ns when ``+period_ns`` was missing
     - assumed the old grade
     - removed, the period is required and printed
   * - all
     - watchdog on simulated time alone
     - a fixed time is too short at a long period and a fixed cycle count too short at a short one
     - both must be used up
   * - workload
     - drain measurement ends at the first W gap with at most 3 chunks not yet started
     - a chunk reaches the write master about 17 core cycles after its last beat, so the limit in chunks moves with the period (972 at 1.25 ns with it fixed)
     - the limit scales with the period and is 3 at 0.8 and 0.8888 ns
   * - throughput
     - MAC clock at a fixed 0.65 ns
     - DR-57, the run measured the port at 800 ps
     - 0.6 of the core period
   * - reset_core
     - resets swept in 1 ns steps around a read
     - at 0.8 ns a 1 ns step skips about one core cycle in five
     - one core period per step
   * - window
     - ``wait_idle`` limit of 10 x 16,512 core cycles for a page
     - the page takes 101.6 us at the port, beyond the limit at 0.6 ns
     - twice the page's port time in core cycles
   * - noc
     - latencies of 8 to 12 x ``OUTSTANDING`` core cycles, meant to be longer than the table's fill
     - the fill is 64 port chunks, 492 cycles at 0.8 ns, 4% under the shortest latency
     - 1.2 to 1.7 times the fill time counted from the port period
   * - readiness
     - 48 offsets of a response against an ``EXPECT`` write
     - the write reaches the core about three ``pclk`` cycles after its access starts, more core cycles at a shorter period
     - the sweep spans ten ``pclk`` cycles in core cycles
   * - apb
     - port opened 0 to 27 core cycles into a step whose clear raises PSEL three ``pclk`` cycles in
     - PSEL falls at 13.5 core cycles at 888.8 ps and 15 at 800 ps
     - counted from PSEL, 14 cycles before it to 13 after
   * - apb
     - each step held the port while the previous batch could still drain
     - at 1.5 ns the landing buffer filled under the held NoC
     - each step starts with the block idle
   * - rate_switch
     - the rate-switch test took the bench's default period
     - DR-61
     - the period is required

Reset pulses in nanoseconds, APB time-outs in ``pclk`` cycles and the waits for port events counted in core cycles were left as they are, because each keeps a margin of at least two between 0.4 and 1.5 ns. The core must drain a chunk faster than a 400G port gives one (5 x 1.2307 ns in 4 core cycles), so the bench is meant for core periods under 1.538 ns.

New steps
---------

Both are steps of existing runs, so the bench stays at twelve runs.

- slots: a chunk of the layer beyond its window (sequence 68 at base 4) follows the third late chunk in each pass of the late-chunk step. The Interface document allows two outcomes. If the chunk is still in the tracker when its layer's event is raised, it is dropped without a report and counted in ``CNT_DUPLICATE``, and every later chunk of that layer is dropped too. Otherwise it is reported with ``WINDOW`` and base 4. The step accepts either, checks the rule for later chunks, and the counter. In four passes the chunk was in the tracker at the completion, and the cover ``c3_meets_completion`` was hit twice. The reference model is unchanged. The step takes the unsent report out of the model's queue and adds the count from the bench side.
- reset_core: after eight counted chunks a write to ``CNT_ACCEPTED`` is cut by a core reset 1 ns after PENABLE. It must end with PSLVERR, every counter must then read zero (the core reset clears them) and later counts must be exact.

The parser's mutant, bit 1 of ``open_chunks + {1'b0, header}`` stuck at 0 (``kvx_parser.sv``, the drain-to-hold decision of the rate switch), still survives and stays listed. Its sum feeds only that decision for a last beat, and a header is never taken in the drain state, so the sum reaches 2 only when the older chunk is decided in the same cycle, where 3 in place of 1 changes nothing. The one exception is the first cycle of a core reset, which masks the decision while the switch runs on. The mutant then ends the drain one net cycle early, while the reset already holds ``rx_tready`` and ``rx_credit`` low, and the interface gives no cycle count for a switch, so no bench step can tell the two apart. ``make formal`` proves the property outside the first cycle of a core reset and finds the failure with it, at step 11. That target had stopped working when the parser got its clock gates in release 1.1, because the proof did not read them. It reads them again, with ``multiclock on``.

Idle window
-----------

At 800 ps release 1.4.1's idle window (2,380 to 2,455 ns) holds the closing register reads (DR-58). The bench prints no times, so the grade's window is taken from a dump of the handshake ports of the 800 ps workload run, which ``make idle-trace`` writes with the simulator and checks:

.. code-block:: text

   window: 2315.000 to 2375.000 ns (signoff/kvx_rx_fast_idle.toml [power])
   core clock period: 0.800 ns
   rising edges in the window: 75 core clock, 49 net clock
   last event before: 2302.800 ns layer event (evt_layer 19), 12.200 ns ahead of the window
   first event after: 2381.100 ns APB read of 0x050, PSEL high until 2405.100 ns, 6.100 ns after the window
   events in the window: 0
   IDLE TRACE PASS

.. list-table:: The check on both periods' windows
   :header-rows: 1

   * - Window
     - 800 ps trace
     - 888.8 ps trace
   * - 2,315 to 2,375 ns (the grade's)
     - pass, no event
     - fail, 8 B handshakes and 2 layer events
   * - 2,380 to 2,455 ns (release 1.4.1's)
     - fail, 3 APB accesses (the reads of 0x050, 0x054 and 0x058), which ``make idle-trace-fault`` requires
     - pass, no event, 11.3 ns after the last layer event and 2.1 ns before the first read

The window is 60 ns, against 75 ns at 888.8 ps, because the whole gap at 800 ps is 78.3 ns. A missing, empty, truncated or unparsable dump, a missing port, a window outside the trace and a core period more than 1% from the given one each fail the check. The same dump from a Verilator build gave the same event times. Both targets take about 2 s. The idle power of the grade is judged on its own layout by ``make idle-power``, which was not run.

CI
--

``.ci/run`` in a fresh clone of 4f5efb2 with an empty HOME passed 18 of 18 steps in 1,033 s: documents, ``mutants`` at 800 ps (lock, design, bench, coverage and mutants, 5 passed), the RTL base check and its bad input, the idle window check and its bad input, the flow through placement at 800 ps, the size check and its bad input, the Vt mix of the synthesis, equivalence and its bad input, early sign-off, the floorplan check and its bad placement, the constraint check and its bad constraints, and the own checks on the placed netlist. The placed DEF was the same byte for byte as the development build's (MD5 b407c79c).

Not run
-------

Gate-level simulation of the bench and the idle power. The rate-switch test ran on the placed netlist only (``make own-checks``, ``core period 0.8000 ns``, BENCH PASS). Coverage and mutants were not run at 888.8 ps.
