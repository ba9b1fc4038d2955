Whole sign-off
==============

The frozen RTL (commit 1fd57f2) was taken from synthesis to GDS with the flow of commit ff3a586, including the hold ECO on the routed database, and signed off with ``make signoff SIGNOFF_FLAGS=--record``. That runs the sign-off command with every check in M400, M200 and SHIFT at SS, TT and FF on the extracted layout, records its figures in ``runs/signoff.csv``, builds the hand-off views, and then runs the own checks on the final netlist, the clock figures and the floorplan check. The level is flat, so the sign-off run's timing is the flat timing of the whole block, and no separate flat timing was run.

Results
-------

The sign-off run ended with ``SIGNOFF PASS`` in 39 minutes on six threads: 33 checks passed and six had nothing to judge (no view listed for ``rebuilt``, nothing frozen, no antenna rules in the kit, no hardened level, no project fault, and ``record`` while it was being written). Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        every mode and corner; setup/M400/SS 0.024971 ns, noc_awready to
                      u_egress.u_outstanding.free_index[0]$_SDFF_PP0_/D; hold/M400/FF 0.011218 ns,
                      apb_pwdata[5] to u_apb.cross_wdata[5]$_DFFE_PP_/D; hold/SHIFT/FF 0.012402 ns
   PASS  clocks       slew/M400/TT: 38.422 ps (at most 60); 0 of 12688 pins over
   PASS  coverage     lines 99.414 % (1188 of 1195), branches 99.413 % (508 of 511)
   PASS  mutants      all 30 of 30 caught (2 set aside), control 20 of 20 caught
   PASS  ir           drop/VDD 1.283 %, drop/VSS 1.6601 % (at most 3)
   PASS  power        84.68 mW on the run test=workload, mode M400, corner TT
   PASS  size         45970 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
   PASS  gatesim      synthesized and final netlists, 12 runs each, from three random starts and all ones
   SIGNOFF PASS kvx_rx

.. list-table:: Own checks on the final netlist and layout
   :header-rows: 1

   * - Check
     - Result
   * - Scan chains and flush (``make own-checks CHECK_NETLIST=build/checks/6_final.v``)
     - 16 chains of 789 to 791 flops (0.3% apart), all 12,636 scan flops chained, 1,607 shifts at 100 MHz pass with the reset pins high and low
   * - Four-state reset
     - none of the 11 control outputs unknown in 5,641 samples, on the final netlist and on the RTL
   * - Vt mix
     - RVT 91.00%, LVT 9.00%, SLVT 0% of 55,841 standard cells
   * - Rate switch
     - 50 speed changes, 320 chunks sent and written, shortest net clock phase 615.0 ps high and 616.0 ps low
   * - Clock figures (``make clock-figures``)
     - skew 26.2 ps core, 45.6 ps net, 6.0 ps APB in every mode; insertion 289.1 ps core, 328.5 ps (M400) and 333.6 ps (M200) net; M400 against M200 5.1 ps
   * - Floorplan check (``make check-floorplan``)
     - 8 of 8 pass: outline 1.6000:1, 52.04% starting utilization, keep-out, pins, macros, scan, supply, layers

Within ``make signoff`` the scan flush first stopped at elaboration, because the final netlist holds LVT fill and decap cells that had no simulation model. Commit d50b59a renames the kit's empty RVT models for each flavour, and the own checks above are from the run after it on the same netlist.

A second ``make signoff``, from an empty build folder at commit bc2414e, rebuilt the same final DEF byte for byte and passed in one go in 46 minutes: ``SIGNOFF PASS`` with ``record`` comparing its figures to ``runs/signoff.csv``, then every own check and the floorplan check.

In SHIFT the arrivals from ``scan_clk`` are 422.2 ps at the core registers and 395.1 ps at the net registers, reported only, since the insertion targets name ``core_clk`` and the MAC pins. The fault cases of the own checks (``make own-checks-fault`` on the final netlist and ``make clock-figures-fault``) each failed as they must.

Cause and fix
-------------

Between the first whole run on the first routed layout and this one, five failing checks and one surviving mutant were worked through.

**Structure.** The first run found seven lockup latches and seven unread inputs (``apb_paddr[1:0]``, ``apb_penable``, ``noc_bid[7:5]`` and ``noc_bresp[0]``). Each is by design and now has an ``[[allow]]`` entry with its reason.

**Crossings.** With entries for the resets, synchronizers, qualified data and ``scan_out``, three kinds of fault were left::

    fail synchroniser/u_ingress.u_landing.write_gray: u_regs.cross_ack to u_apb.u_ack_sync.sync_meta: stage 1 of 2
        (u_apb.u_ack_sync.sync_meta) must feed one flip-flop of its own clock and nothing else, and feeds
        scan_lockup_6_5, u_apb.u_ack_sync.q
    fail synchroniser/net_rate_sel: in mode M200, logic ahead of u_clock_reset.u_rate_mux.sync0[0] joins
        net_rate_sel, u_clock_reset.u_rate_mux.stopped1_n and can glitch (a clock mux's select goes under gated_by)
    fail qualified/u_ingress.u_landing.desc_store: in mode M200, scan_out[0] takes u_ingress.u_landing.desc_store
        with no select, enable or clock gate that follows from a listed synchroniser out of net200_clk

The scan stitching had run a chain from a synchronizer's first stage into a lockup latch. A first stage now always shifts straight into its own second stage. The rate mux's selects (``net_rate_sel`` during a net reset, the parser's request after it, and the net reset synchronizer that switches between them) are combined with the other side's stopped flag ahead of each side's synchronizer, as in any glitch-free mux. They are now listed under ``gated_by``, and each scan mux's stopped flag has an entry with ``scan_mode`` as its select. The ``scan_out`` entry was moved ahead of the qualified entries, which had taken the landing descriptors' path to ``scan_out[0]``.

**Clocks.** Clock-pin slew at TT was 74.0 ps against 60 ps on 317 register clock pins. All of them sat on the nine leaves that also carried a memory clock pin, hung there after the tree was built. Every memory now gets its own copy of the nearest leaf buffer, fed from the leaf's parent, and the worst clock-pin slew at TT fell to 38.4 ps.

**Electrical.** Port buffering had left ``preset_n`` bare, because it reaches only asynchronous set pins and gates, and also ``rtx_ready``, ``scan_en`` and ``scan_mode``. A hook after global placement now puts a buffer beside each input pin that still meets logic.

**Mutants.** Mutant 15 (``~preset_n`` stuck at 1 in ``apb_scan_clear``) survived, because the bench never changed ``scan_mode``. The specification now states that a domain's reset clears the ``scan_clk`` side of its scan mux outside scan mode, and the ``reset_apb`` run leaves scan mode with ``scan_clk`` stopped and checks that each root stays off until its reset. The run fails on that mutant and on the same mutation of the core and net clears.

**Hold in SHIFT at FF.** The first recorded run, on the layout before the ECO, failed one item::

    fail hold/SHIFT/FF: -0.000608 ns (at least 0), scan_in[10] to u_regs.stat_count[2][16]$_SDFFE_PP0P_/SI;
        1 of 26325 endpoints miss, by 0.000608 ns in all

The flow's repair times all modes with both corners in one session, where the fast corner's clock arrivals differ from those of sign-off, which times one corner at a time. The flow's final report gave +5.9 ps for this mode and corner. The ECO stage (``flow/eco.tcl``) times SHIFT at FF alone on the extracted routed layout and buffers every endpoint under 5 ps. It found one, this path at +1.3 ps, and after the incremental route its worst hold was +12.4 ps. An earlier try of the ECO read the extraction without writing and reading it as SPEF, so that the timer saw no wire parasitics. It then listed 133 endpoints down to -23.7 ps and would have added 133 buffers. Reading the extraction as SPEF fixed it.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Lockup latches and unread inputs without an entry
     - 7 and 7
     - 0
   * - Crossings without an entry (M400, M200)
     - 1,690 and 1,691
     - 0
   * - Worst clock-pin slew at TT
     - 74.0 ps (317 pins over 60 ps)
     - 38.4 ps
   * - Input ports without a buffer
     - 1 (``preset_n``)
     - 0
   * - Worst hold in SHIFT at FF
     - +6.3 ps (-0.6 ps before the ECO, on the layout with the fixes above)
     - +12.4 ps
   * - Surviving mutants
     - 15 (``apb_scan_clear``)
     - none (30 of 30 and 20 of 20 caught)

Not checked
-----------

The memories' Liberty is typical only, so every figure that rests on it (their clock-to-output, hold at their pins, their power and the IR drop) is an estimate. Antennas have no rules in the kit and were not judged. The ECO buffers hold endpoints of SHIFT only; M400 and M200 met hold at FF in the run before it and again in this one. The clock figures use the flow's extraction of the final layout, which is made with the same rules as sign-off's.
