Release notes
=============

Release 1.0
-----------

Release 1.0 is the hand-off of ``kvx_rx``. It holds the views that the Integration document lists, built by ``make views`` from the final database of the layout of commit 80a386b, and the rate-switch test that runs on the hand-off netlist. The RTL is frozen at f3c9cbe with 64 outstanding writes.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - State in 1.0
   * - RTL, testbench and reference model
     - RTL frozen at f3c9cbe with ``OUTSTANDING`` at 64, bench passing on RTL and netlists
   * - Layout
     - 201.744 x 126.090 um (25,437.9 um²), 52.09% starting utilization, the layout of commit 80a386b
   * - GDS, LEF, netlist, SPEF
     - from the final database, with the keep-out left open on M1 to M4 in the LEF
   * - Timing models
     - M400, M200 and SHIFT at SS and FF, one corner and one mode a file, written with no driving cell on any input
   * - Constraints
     - M400, M200 and SHIFT, equal to the sign-off constraints apart from their driving cells
   * - Rate-switch test
     - ``make rate-switch-handoff`` on the hand-off netlist
   * - Floorplan picture
     - ``make pictures``

Figures
~~~~~~~

Setup, hold, power and IR drop are from the recorded sign-off run of this layout at commit 9dc8702. Skew and insertion delay are from ``make clock-figures`` with the sign-off driving cell on the clock pins, and the clock phase from the rate-switch test on the hand-off netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Layout of commit 80a386b
   * - Setup at SS, worst of all modes
     - at least 0
     - +33.6 ps (``evt_ready`` to ``evt_layer[6]``)
   * - Hold at FF, M400 and M200
     - at least 0
     - +10.6 ps (``apb_pwdata[10]`` to ``cross_wdata[10]``)
   * - Hold at FF, SHIFT
     - at least 0
     - +11.7 ps (``noc_bid[1]`` to ``response_index[1]``)
   * - Skew, core / net / APB
     - at most 80 ps
     - 24.9 / 46.2 / 11.8 ps
   * - Insertion delay, ``core_clk``
     - at most 350 ps
     - 298.6 ps
   * - Insertion delay, net, M400 / M200
     - at most 420 ps, within 25 ps of each other
     - 325.3 / 334.9 ps, at most 9.6 ps apart per register
   * - Power in the workload, M400 at TT
     - none
     - 85.2 mW, of which the memories 58.8 mW
   * - Static IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 1.443% / 1.625%
   * - Shortest net clock phase in the rate-switch test
     - at least 615 ps
     - 615.0 ps

Changes since the 32-entry layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outstanding table has 64 entries, and the outline was computed again at RTL freeze for them. The handshake inputs ``rx_tvalid``, ``rx_tlast``, ``noc_awready`` and ``evt_ready`` only select between next values computed from registers. The hold ECO buffers every SHIFT endpoint under 12 ps and repeats, up to three rounds, until none is left. The timing models and the hand-off constraints are written from the constraints in ``constraints/views``, which set no driving cell on any input. The LEF leaves the keep-out open on M1 to M4 and on the cell layers, so that the chip can place the droop detector and process monitor there. Three checks of the views were added (``make views-check``, ``make views-report`` and ``make rate-switch-handoff``).

Estimates
~~~~~~~~~

The kit's memories have a typical-only Liberty and no layout. Every figure that rests on them is an estimate: timing through the 13 memories at SS and FF, the hold at their pins, the memory arcs of the timing models, the power of 85.2 mW, and the static IR drop. Sign-off takes the memories' power from their Liberty in M400, 58.8 mW in the workload, which covers the 47 mW of the specification. The GDS leaves each memory as an empty cell, so the chip must replace it with a real memory of the same pins and size, and time and check the block again with that memory's views.

Not checked
~~~~~~~~~~~

The following were not checked for 1.0:

* the block in the chip's floorplan, power grid and timing, including flat timing across the chip with this block's netlist
* antennas, since the kit has no antenna rules
* the timing model of SHIFT against flat timing, and the models of M400 and M200 on ports other than ``rx_tvalid``, ``rx_tready``, ``noc_awready``, ``noc_awvalid``, ``evt_valid`` and ``apb_psel``
* the insertion delays from the clock pins without the sign-off driving cell
* mutant 4 of the sign-off's sample, in the parser's count of open chunks, which survives and which ``make formal`` shows can act only in the first cycle of a core reset during a rate switch

Before the release
~~~~~~~~~~~~~~~~~~

The release is made once the locked limits carry the frozen outline as a goal on ``die_area_um2`` (25,437.9 um2). It then takes a ``make signoff`` from an empty build folder, ``signoff run signoff/kvx_rx.toml --release``, which allows nothing open, and the tag.
