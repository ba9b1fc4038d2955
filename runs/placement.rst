Placement at full size
======================

The RTL of commit 32d33f5 was synthesized at the slow corner into 46,171 cells (12,681 registers, 12,169 um2 by Liberty, of which 5,076 um2 are the thirteen memories) and placed on the designed floorplan. The outline was sized from that area at 52.0% starting utilization: die 200.016 x 125.010 um (1.6:1) and core 195.696 x 120.690 um. After the scan swap, port buffers and placement repair the cells fill 58.5% of the core. The keep-out lies at (72.51, 55.01) to (87.51, 70.00) um with no cell under it.

The first placement, on the RTL of commit d550b95, missed the net clock by 11.7 ns. The worst paths all ran from the parser's beat register to its CRC register through 277 to 297 levels, because synthesis had kept the serial form of the CRC-32C update as a chain. The update was rewritten as one balanced XOR tree per output bit (commit 2218672), and the same paths now have 10 to 11 levels and +115 ps.

.. list-table:: Slack at the slow corner after detailed placement, ideal clocks (ps)
   :header-rows: 1

   * - Mode
     - core_clk
     - net400_clk
     - net200_clk
     - pclk
     - scan_clk
   * - M400
     - +12.4
     - +56.9
     - +668
     - +1355
     - +4508
   * - M200
     - +12.4
     - +474
     - +640
     - +1355
     - +4508
   * - SHIFT
     - +311
     - +473
     - +668
     - +1761
     - +507

TNS is zero in every mode. The worst paths start at input ports and pass several levels before their first register:

.. code-block:: text

   core_clk    +12.4 ps  15 levels  noc_awready -> u_egress.u_outstanding.free_index[0]
   core_clk    +29 ps    11 levels  evt_ready -> u_egress.u_readiness.u_event_fifo.evt_*
   net400_clk  +56.9 ps  19 levels  rx_tvalid -> u_ingress.u_parser.credits_due[5]

Scan flops replace 12,636 registers, stitched into 16 chains of 789 to 790 flops with 7 lockup latches. The clock-mux and reset synchronizers and the pointers-reset flag stay off the chains. The floorplan check passed all eight of its groups on this placement, and the early sign-off run (lock, taps, constraints, exceptions and SDC in all three modes) passed once the SHIFT port budget was added.

Not run at this stage: clock tree, hold, global and detailed routing, IR drop and DRC. The margins on core_clk and net400_clk are thin with ideal clocks, and the input paths above are the first to watch after the clock tree.
