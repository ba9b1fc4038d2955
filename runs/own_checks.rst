Own checks on the placed netlist
================================

The sign-off command does not trace scan chains, simulate resets in four states, count threshold flavours or run
the rate-switch testbench on a netlist, so the project checks these itself. Each check is a make target in
``tools/checks.mk`` and takes the netlist from ``CHECK_NETLIST``. By default this is ``build/checks/3_place.v``,
written from the placed database, and ``CHECK_NETLIST=build/checks/6_final.v`` runs the same targets on the
routed one. Netlists are simulated in four states without cell delays, with the kit's cell models and the
project's macro models (``macros/*.sv``). The kit has models for its RVT cells only, so run-time copies in
``build/checks/cells`` are renamed to the LVT and SLVT cells, which have the same function.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Files
     - Pass condition
   * - ``scan-flush``
     - ``scripts/scan_chains.py``, ``tests/scan_flush_tb.sv``
     - Every chain is traced from ``scan_in[i]`` to ``scan_out[i]`` through buffers, inverters and lockup latches,
       every scan flop is on one chain, and the longest chain is at most 10% longer than the shortest. In
       SHIFT, with the functional clocks running, a per-chain marker followed by 0011 repeated is shifted into
       all 16 chains at 100 MHz and must come out of each ``scan_out`` after exactly the traced number of flops,
       in the polarity that the netlist gives (each SDFH flop inverts). The flush runs once with the reset pins
       high and once with them low.
   * - ``reset-x``
     - ``tests/reset_x_tb.sv``
     - With ``scan_mode`` low and the clocks running, all three resets are asserted together, then
       ``core_rst_n``, ``net_rst_n`` and ``preset_n`` are each asserted alone for 160 ns. From 80 ns into the
       first reset to the end, none of the 11 control outputs (``rx_tready``, ``rx_credit``, ``rx_credit_init``,
       ``rx_rate_ack``, ``noc_awvalid``, ``noc_wvalid``, ``noc_bready``, ``evt_valid``, ``rtx_valid``,
       ``apb_pready``, ``apb_pslverr``) may be unknown at the falling edge of any functional clock. At least one
       credit must be returned. The run is made on the netlist and on the RTL.
   * - ``vt-mix``
     - ``scripts/vt_mix.py``
     - SLVT cells (names ending in ``_SL``) are at most 32% of the standard cells. Tap, fill and decap cells and
       the macros are left out of the count, which can only raise the SLVT share. A cell of no known flavour
       fails the check.
   * - ``rate-switch-netlist``
     - ``tb/kvx_rate_switch_tb.sv``
     - The rate-switch testbench passes on the netlist. The netlist has no net ``clk_net``, so the testbench's
       ``NET_CLOCK_ROOT`` is set to the output pin of ``u_clock_reset.u_net_scan_mux.u_merge``, after a check
       that the instance is present. Without the define the testbench does not elaborate on the netlist.

A check passes only on exit 0 of every step and its own pass line in the log, so a missing netlist, a statement
the scripts cannot read, a simulator error or the one-hour time-out fails it.

Results
-------

The placed database of ``build/flow`` (placement of 06:49, at commit bbebb4d) gave a netlist of 51,876 standard
cells, 5,329 tap cells and 13 macros. ``make -f tools/checks.mk own-checks`` passed in 26 s.

.. code-block:: text

   scan flops 12636, chained 12636, chains 789 to 790 flops, spread 0.1% of the shortest (limit 10%)
   1606 shifts at 100 MHz, reset pins at 1
   SCAN FLUSH PASS
   5641 samples of 11 control outputs from 80 ns to 2240 ns
   RESET X PASS
   net clock phases measured: 7161, shortest high 615.0 ps, shortest low 616.0 ps
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Placed netlist
     - Netlist after the clock tree
   * - Chains traced
     - 16, 12,636 of 12,636 scan flops
     - 16, 12,636 of 12,636 scan flops
   * - Chain lengths (flops)
     - 789 to 790, 0.1% apart
     - 789 to 790, 0.1% apart
   * - Lockup latches
     - 7 (chains 1 to 7)
     - 7 (chains 1 to 7)
   * - Inverting chains
     - 12 to 15
     - 12 to 15
   * - Flush, reset pins high and low
     - pass, every chain at its traced length
     - pass, every chain at its traced length
   * - Unknown control outputs after reset
     - none in 5,641 samples, 96 credits returned
     - none in 5,641 samples, 96 credits returned
   * - Unknown control outputs, RTL
     - none in 5,641 samples, 96 credits returned
     - (same RTL)
   * - RVT / LVT / SLVT
     - 90.84% / 9.16% / 0.00%
     - 91.47% / 8.53% / 0.00%
   * - Rate switch
     - pass, 50 switches, shortest phase 615 ps
     - pass, 50 switches, shortest phase 615 ps

The second column comes from ``4_cts.odb`` as the clock tree stage left it at 07:19 (54,567 standard cells, 344
clock buffers). It shows that the checks run on a netlist with a buffered clock tree, and it is not a sign-off
figure, because that stage was still being worked on.

Bad inputs
----------

``make -f tools/checks.mk own-checks-fault`` makes a faulty copy for each check and passes only if the check
then fails with its own verdict. It passed in 27 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``scan-flush-fault``
     - The SI pin of the 101st flop of chain 5 is moved to the output of the 100th flop of chain 6
       (``scripts/netlist_fault.py``)
     - The trace reports chain 5 broken and chain 6 forked, with 11,256 of 12,636 flops chained. In the flush,
       chain 5's pattern never comes out, and chain 6's comes out after 790 shifts where the trace gives 100.
   * - ``reset-x-fault``
     - The flop behind ``noc_bready`` takes its own output as D. In an RTL copy the reset of the readiness queue
       count (``queue_count``) is removed.
     - Netlist: ``noc_bready unknown in 5641 samples, first at 80.808 ns (all asserted)``. RTL:
       ``noc_bready unknown in 5003 samples, first at 164.233 ns (all released)``.
   * - ``vt-mix-fault``
     - ``tests/cases/vt_mix_slvt.v``, five cells of which two are SLVT
     - ``SLVT is 40.00% of cells, limit 32%``
   * - ``rate-switch-netlist-fault``
     - In the rate mux, the gate of ``net400_clk`` no longer waits for the gate of ``net200_clk`` to close
       (the feedback from ``stopped0_n`` is tied high)
     - ``net clock low phase of 50.0 ps`` and 19 more short phases, then the testbench stops.

Not checked
-----------

The routed netlist does not exist yet, so no check has run on it. The flush covers shift only. Capture with
``scan_en`` low, the return from ``scan_mode`` and shift timing are not simulated, and shift timing is judged by
the SHIFT mode of static timing. The reset check holds every data input at zero, sends no traffic, keeps
``net_rate_sel`` at 400G and the MAC clocks running, and looks at control outputs only. The chain trace follows
only buffers, inverters and latches, so a chain routed through any other cell is reported as broken. Because the
simulation has no cell delays, a clock tree whose leaves sit at different buffer depths could make a flop take
its neighbour's new value in the simulator. That shows as a chain one flop short and fails the flush, so it
cannot hide a fault, and it did not occur on the clock tree netlist.
