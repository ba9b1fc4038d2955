Integration
===========

The decode chip carries eight instances of ``kvx_rx``, one per scale-out port. Each instance abuts its port MAC on the west edge, drives the NoC from the east edge, and talks to the decode scheduler and the APB fabric on the north edge. Clocks, resets and test control of the core domain enter on the south edge. Ports and registers are defined in the Interface document, and the structure, clocking and budgets in the Specification.

These notes describe release 1.5, a speed grade with ``core_clk`` at 1.25 GHz. It is in progress and not signed off. Release 1.4.1, at 1.125 GHz, is the last signed-off release, at commit a661d56 (see Earlier releases). The grade keeps every port, register, mode and cycle of behaviour of release 1.4.1, and its outline, pins, LEF, keep-out and memory places, so a chip can take either release in the same slot. Only the core clock and the figures that follow from it differ, and they are given below where they apply.

Clocks
------

.. list-table:: Clock sources
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Needed
   * - ``core_clk``
     - fabric PLL
     - 1.25 GHz (1.125 GHz for release 1.4.1)
     - always, and during every core reset
   * - ``net400_clk``
     - port MAC
     - 812.5 MHz
     - during every chunk and the two cycles after its last beat, and during every rate switch and net reset. Both may stop between chunks, and the credits of slots freed meanwhile are returned once they run again.
   * - ``net200_clk``
     - port MAC
     - 425 MHz
     - during every chunk and the two cycles after its last beat, and during every rate switch and net reset. Both may stop between chunks, and the credits of slots freed meanwhile are returned once they run again.
   * - ``pclk``
     - APB fabric
     - 250 MHz
     - always, and during every APB reset
   * - ``scan_clk``
     - tester
     - 100 MHz
     - in scan shift, and while ``scan_mode`` changes

The clocks are asynchronous to each other. The net domain runs on one MAC clock at a time, chosen by a glitch-free mux, and every domain root has a second glitch-free mux to ``scan_clk``. A glitch-free mux switches only after it has seen edges of both inputs, because it waits for the clock it leaves to stop cleanly. Both MAC clocks must therefore run during a rate switch and during a net reset, in which the rate mux follows ``net_rate_sel`` directly. The MAC clock pins are at the west edge next to the muxes, and the MAC should drive them over short wires.

``pclk`` must run above about 121 MHz (a period under 8.27 ns). After a core reset the core holds the APB acknowledge for 31 core cycles, 24.8 ns at 1.25 GHz, and the APB side must see it within three ``pclk`` periods. For release 1.4.1 the bound is about 110 MHz.

The insertion delay from each clock pin to the registers is at most 350 ps for ``core_clk`` and at most 420 ps for either MAC clock, and the two MAC clocks differ by at most 25 ps. The timing model of each mode gives the figures of the final layout.

Test mode
~~~~~~~~~

``scan_mode`` is static in functional operation and ``scan_en`` is low outside scan shift. The tester must keep ``core_clk``, both MAC clocks, ``pclk`` and ``scan_clk`` running while ``scan_mode`` changes, in either direction, or a scan mux can stop with its root clock off. A root stopped so returns to its functional clock when its domain's reset is asserted with ``scan_mode`` low, which needs ``scan_clk`` to have stopped low. That clear takes the ``scan_clk`` side off at once and keeps a pulse in progress whole, while the functional side may already start. ``scan_mode`` must therefore fall with ``scan_clk`` low if a reset pin is low, and a reset pin must fall with ``scan_clk`` low during the five ``scan_clk`` cycles after ``scan_mode`` fell (Design review, DR-71). The block has 16 scan chains on ``scan_in`` and ``scan_out``, which shift at up to 100 MHz with ``scan_mode`` and ``scan_en`` high. Reset synchronizers, the clock muxes' flip-flops and, from release 1.4, the spare flops are not on the chains. The chain order is in the final netlist.

Every register clock gate opens while ``scan_en`` is high, so every chained flop shifts on every ``scan_clk`` edge. The memory clock gates have their test enable tied low, so in test mode a memory is clocked only in a cycle in which its access enable register holds 1, which a captured pattern can set. No memory is on a chain.

The SHIFT constraints leave ``scan_en`` free and time it as an input against ``scan_clk``, with ``-max`` 5,000 ps and ``-min`` 0 from the mean clock arrival. They hold only ``scan_mode`` and the clock-mux sides by case analysis. OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so with ``scan_en`` free it times every register behind the 368 register gates at ``scan_clk``, for shift and capture alike. A top that holds ``scan_en`` at 1 by case analysis in its own shift mode leaves about 11,200 of the block's register clock pins without a clock in OpenSTA, and their shift paths, hold between chain neighbours on different gates included, are then not timed at all. The top should therefore leave ``scan_en`` free in shift, or time the block in that mode from its SHIFT model, which was written from the constraints above.

Clock gating
~~~~~~~~~~~~

Release 1.1 gates every memory clock pin with the memory's access enable and most register banks with their load enables. The function at every port and register is that of release 1.0, cycle for cycle. At the workload the block draws about a third of release 1.0's power, and with the port idle and every clock running about a ninth (see the Release notes). The idle power needs no action from the chip: the block gates itself whenever no chunk is on the stream and no write is outstanding. The memory saving is an estimate from the kit's views, which charge every clock edge the same, and a real memory draws less with its enable low, so in silicon the saving is smaller.

Resets
------

Each reset input is active low, asserted asynchronously and released through a synchronizer on its own domain's clock. Functional flops have synchronous resets, and a reset acts only while its domain's clock runs. A domain reads as reset for about four cycles of its clock after its pin rises.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Conditions
   * - ``core_rst_n``
     - core
     - Must be shared with the NoC interface of the block, so that no write is in flight across it. ``core_clk`` must run. The MAC clocks may be stopped.
   * - ``net_rst_n``
     - net
     - Both MAC clocks must run. The MAC's transport side should be in the state that ``rx_credit_init`` asks for (see below).
   * - ``preset_n``
     - APB
     - ``pclk`` must run. The core and net domains keep working.

At power-up, all three resets are asserted while the clocks start and can then be released in any order. The port stream stays held until the net side and the core side are both out of reset, and the block then returns 32 credits. Each reset can later be applied alone in mid-traffic. A net reset keeps the chunks already landed. A core reset clears all tables, and software must then load the block again (see Software).

Port MAC
--------

Credits
~~~~~~~

The transport sends a chunk only while it holds a credit, and every chunk uses one. For the credit count a chunk ends at ``rx_tlast``, whatever its length. Each ``rx_credit`` pulse returns one. While ``rx_credit_init`` is high, the transport clears its credit count, drops the rest of any partial chunk, and sends a header as its next beat. The block raises ``rx_credit_init`` during a net reset, and during a core reset until the net side has reset its pointers. After either, the block returns one credit for every free slot. No register of the block records a net reset, so the transport, which sees ``rx_credit_init``, must tell software about it to start the resend described under Reports.

Port speed
~~~~~~~~~~

The MAC requests the port speed on ``net_rate_sel`` (1 for 400G) and may change it at any time, also in mid-chunk. It raises ``rx_tvalid`` for a header beat only while ``rx_rate_ack`` equals ``net_rate_sel``, and sends that chunk whole at that rate and on that rate's clock. ``rx_rate_ack`` changes right after an edge of the clock of the rate that it leaves. The MAC's logic for each rate samples it with a register on that rate's clock and also passes it through a synchronizer of at least two flops on the same clock, and raises a header at that rate only while both copies name it. The first copy stops headers at the old rate at once, and the second keeps headers at the new rate back until the change has crossed into the new clock. The block takes every chunk at the old rate whose header is raised up to the edge at which ``rx_rate_ack`` changes, also one that waits on ``rx_tready``, and then holds ``rx_tready`` and ``rx_credit`` low, switches the clock, returns the credits that fell due and takes the headers raised at the new rate. Both MAC clocks must run throughout.

Retransmission
~~~~~~~~~~~~~~

The agent that receives ``rtx_`` reports asks the sender for the chunks that were dropped. A chunk that was accepted before is dropped again as a duplicate without a report, so resending more than was lost is harmless.

.. list-table:: What to resend
   :header-rows: 1

   * - Cause
     - Resend
   * - ``PAYLOAD_CRC``
     - The chunk named by ``rtx_transfer``, ``rtx_layer`` and ``rtx_sequence``.
   * - ``WINDOW``
     - The dropped chunk (``rtx_sequence``) and the chunks from ``rtx_base`` on that may have been lost. ``rtx_base`` is the oldest chunk of the layer not yet received, and the window does not move until it arrives.
   * - ``BUSY``
     - The chunk, once the layer that holds its tracker slot has raised its event.
   * - ``LOOKUP``
     - The chunk, once software has loaded its translator entry.
   * - ``HEADER_CRC``, ``LENGTH``, or a net reset
     - The report names no layer, and a net reset drops, without a report, the chunk being received and any chunk whose last beat is taken after the pin falls. Software reads the window of every unfinished layer as described below and has the sender resend each from its base.
   * - Core reset
     - Every unfinished transfer, from the start, after software has loaded the block again.

To read a layer's window, software writes ``WINDOW_SELECT`` with the transfer and layer and then reads ``WINDOW_STATUS``.

.. list-table:: Use of ``WINDOW_STATUS``
   :header-rows: 1

   * - Bits set
     - Meaning
     - Resend from
   * - [16] holds the layer
     - The layer is in flight
     - the base in [15:0]
   * - [17] done
     - The layer has completed
     - nothing
   * - [18] held by another layer
     - Another layer of the transfer holds the slot
     - 0, after that layer completes
   * - none
     - No chunk of the layer has been accepted
     - 0

The read returns the state of one cycle. Chunks still in the landing buffer are not yet counted in it. The base may therefore be lower than it will be, which only costs duplicates.

NoC
---

Each accepted chunk is one AXI4 write burst of four 64-byte beats (``noc_awlen`` 3, ``noc_awsize`` 6, INCR) to a 256-byte aligned address, with ``noc_wstrb`` all ones. The block asserts ``noc_wvalid`` without waiting for ``noc_awready`` and ``noc_awvalid`` without waiting for ``noc_wready``. The NoC may accept W beats before their address or wait for the address first, as AXI4 permits. Bursts leave in acceptance order.

``noc_awid`` is the index of an outstanding entry, 0 to 63, and is unique among the writes in flight. The NoC must track these 64 IDs. The NoC may return responses in any order, with ``noc_bid`` equal to the write's ``noc_awid``. OKAY and EXOKAY commit the chunk. SLVERR and DECERR also commit it and set the layer's error flag, and the block does not retry the write.

Full rate, one W beat every core cycle (80 GB/s at 1.25 GHz, 72 GB/s for release 1.4.1), holds while the latency from AW handshake to B handshake is at most ``4 x OUTSTANDING - 2`` core cycles. At 64 entries this is 254 cycles, 203.2 ns at 1.25 GHz and 226 ns for release 1.4.1. ``noc_bready`` falls only when the readiness queue is full, which happens when layer events are not taken, while write responses to different readiness words (a word holds layers ``2k`` and ``2k+1`` of one transfer) come faster than one every two core cycles, and while ``XFER_START`` clears the readiness entries of its transfer.

Decode scheduler
----------------

A layer event on ``evt_`` follows the last write response of the layer. The layer's data is in memory when ``evt_valid`` rises and may be read at once. With no competing update, the event follows that response within 6 core cycles. Each completion raises one event, and events leave in the order in which they are raised. ``evt_error`` reports that at least one write of the layer failed.

The scheduler should keep ``evt_ready`` high. While it is low the event FIFO fills, readiness then holds, ``noc_bready`` falls and in the end the port stalls. Holding ``rtx_ready`` low stalls admission and then the port in the same way.

Software
--------

For each transfer, software performs these steps before the sender starts.

#. Load the translator entries of the transfer's sender blocks. A commit writes both entries of a word (``XLAT_INDEX``, ``XLAT_ENTRY0``, ``XLAT_ENTRY1``, ``XLAT_COMMIT``), so software keeps its own copy of the table and writes both halves each time.
#. Write ``XFER_START`` with the transfer and the generation that the sender will put in its headers, the opposite of the transfer's previous use. The write completes once the start has taken effect. Late chunks of the previous use are then dropped without a report. The generation is one bit, so a transfer ID may be started again only once no chunk of its use before the previous one can still arrive.
#. Write ``EXPECT`` with each layer's chunk count. This may happen before or after chunks of the layer land, but not before ``XFER_START``, which zeroes the counts.
#. Let the sender start.

Up to four transfers can be in flight. A transfer ID is reused only after step 2 has been repeated for it. A core reset clears all tables, and software then repeats these steps for each unfinished transfer.

From release 1.3 a write of any value to one of the five statistics counters (``CNT_ACCEPTED`` to ``CNT_NOC_ERRORS``) clears it, so a driver can count per transfer without a core reset. The write completes once the clear has taken effect. Afterwards the counter holds at least the events that completed after the write's ``apb_pready`` and at most those that completed after its ``apb_psel`` rose, as the Interface document gives in its section Requests that meet. Release 1.2 and earlier answer such a write with PSLVERR and leave the counter as it was, so a driver that must serve both can read the counter before and after and take the difference, which works on either release. A counter write while the core domain is in reset, or one that a core reset interrupts, completes with PSLVERR, as for every core-domain register.

From release 1.4.1 ``CNT_DUPLICATE`` counts every chunk that the tracker drops without a report, not duplicates alone. It also counts chunks of an earlier use of a transfer ID, chunks of a layer that has already raised its event, and chunks whose layer completes while they are in the tracker. Software can thereby see a sender that goes on sending a transfer after its ``XFER_START``, or chunks that arrive after their layer's event. ``STATUS[7:4]`` tells the releases apart: it reads 1 from release 1.4.1 and 0 in earlier releases, where the counter holds duplicates alone. A driver that serves both reads it once after reset and takes ``CNT_DUPLICATE`` by the definition that the Interface document, section Registers, gives for that value. ``STATUS[0]`` keeps its meaning, and the other bits read 0.

Physical integration
--------------------

The figures in this section come from the layout of release 1.2, built at commit b77a24c from the RTL frozen at fbd9784, and are read from its hand-off views. Release 1.2 has a smaller outline than release 1.1, and the pins, the supply straps and the keep-out have moved with it.

Release 1.3 is an ECO on that layout. It adds 192 cells in free sites of the register block, reroutes 381 nets on M1 to M7, and moves no cell, pin, clock-tree cell or wire of the supply mesh above M7. Its LEF equals release 1.2's pin by pin, shape by shape, so the chip's floorplan does not change. A ``make signoff`` at its commit writes its views to ``build/eco/views``. Release 1.3 changes no figure of this section beyond what its run record gives, and the views checks on its views print the same arcs as on release 1.2's.

Release 1.4 is a new layout of the base layers, with the counter clear in its RTL and spare cells placed for later ECOs (see Spare cells). It keeps release 1.2's outline, keep-out and memory places. Every signal pin is placed and fixed at its release 1.2 position and layer from a table written from release 1.2's final DEF, and the power grid is built by the same script on the same outline. The LEF of release 1.4 equals release 1.2's in every pin and obstruction (``make lef-release-1.2``), so the chip's floorplan does not change and the outline, pin, supply pin and keep-out figures below hold for it. Placement and routing are new, so its timing, clock, IR drop and timing-model figures are its own. Those below are release 1.2's, and release 1.4's are given in the Release notes, section Release 1.4.

Release 1.4.1 is an ECO in the metal layers alone on release 1.4's routed layout. It wires spare cells of release 1.4 into the logic, adds, removes, moves and resizes no cell, and changes signal wiring on M1 to M5 only. The masks to order are M2 to M5 and V1 to V4, by a layer-by-layer XOR of the two layouts' GDS, and M1 is unchanged. The outline, the pins, the LEF, the keep-out, the floorplan, and the ports, clocks and arcs of the timing models are those of release 1.4. The values in its timing models and SPEF are its own, and the run record of release 1.4.1 gives its slack against release 1.4.

Release 1.5, the 1.25 GHz grade, is a new layout in the same slot. It keeps release 1.4's outline, keep-out, memory places and power grid, and places every signal pin from the same table of release 1.2 positions, so its LEF must equal release 1.2's in every pin and obstruction (``make lef-release-1.2``), as release 1.4's does. The outline, pin, supply pin and keep-out figures below therefore hold for it. Its layout is not closed, and its timing, clock, IR drop and timing-model figures will be its own.

The block is a 1.6:1 rectangle of 193.104 by 120.690 um (23,305.7 um²), frozen for release 1.2 at commit 432555f. Signals use M1 to M7. M8 and M9 carry the block's power mesh, fed from the top, with the supply pins on M9. ``make views-report`` reads the LEF, the GDS and the netlist and writes a summary of them to ``build/views/report.txt``.

Pins
~~~~

Every signal pin is a 0.024 um wide shape on the block's edge, on M4 on the west and east edges and on M5 on the north and south edges. Positions are measured from the south-west corner, along the edge. The exact shape of each pin is in the LEF.

.. list-table:: Pins by edge, commit b77a24c
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - West
     - M4
     - ``rx_tdata`` (512), ``rx_tlast``
     - 16.428 to 71.916, and ``rx_tdata[190]`` at 3.468
   * - West
     - M4
     - ``net_rst_n``, ``net_rate_sel``, ``net400_clk``, ``net200_clk``
     - 64.236, 60.396, 57.900, 54.732
   * - West
     - M4
     - ``rx_rate_ack``
     - 39.756
   * - West
     - M4
     - ``rx_tready``
     - 16.332
   * - West
     - M4
     - ``rx_credit_init``, ``rx_credit``, ``rx_tvalid``
     - 43.308, 42.540, 16.236
   * - East
     - M4
     - ``noc_wdata`` (512), ``noc_wstrb`` (64), ``noc_awlen``, ``noc_awsize``
     - 0.780 to 119.820
   * - East
     - M4
     - ``noc_bid``, ``noc_bresp``, ``noc_bvalid``, ``noc_bready``, ``noc_awready``, ``noc_awvalid``, ``noc_wvalid``, ``noc_wready``
     - 10.476 to 55.692
   * - East
     - M4
     - ``noc_awid``, ``noc_awaddr`` (47), ``noc_wlast``
     - 9.804 to 41.100
   * - East
     - M4
     - ``noc_awburst``
     - 118.380, 118.476
   * - North
     - M5
     - APB (``apb_*``), ``pclk``, ``preset_n``
     - 3.948 to 46.284
   * - North
     - M5
     - ``rtx_*``
     - 166.092 to 170.412
   * - North
     - M5
     - ``evt_*``
     - 188.172 to 189.228
   * - South
     - M5
     - ``scan_in`` (16), ``scan_en``
     - 3.948 to 44.556
   * - South
     - M5
     - ``scan_clk``, ``scan_mode``, ``scan_out`` (16)
     - 44.652 to 46.284
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``
     - 154.572, 154.668

The block has 1,361 signal pins, 603 inputs and 758 outputs. The LEF, the GDS labels and the netlist name the same ports, which ``make views-report`` checks.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9, made of straps of 1.6 um that run from the south edge to the north edge at a pitch of 10.8 um. ``VDD`` has 17 straps, the first at x = 6.66 um, and ``VSS`` has 18, the first at x = 4.06 um. The chip's M9 or its bumps connect to them along their whole length.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit on static drop is 3% of the supply per rail, and the drops of the block and of the chip's grid up to the block's pins add. The recorded sign-off run of this layout (commit b77a24c) gave 0.474% on ``VDD`` and 0.538% on ``VSS`` from the block's M9 supply pins at the workload's power of 24.9 mW. Both are largest in the south row, at a clock leaf buffer just west of the landing macro of lane 0. Release 1.0, without clock gating, gave 1.443% and 1.625% at 85.2 mW, and a block that must also run ungated patterns at that power (in test, say) should be given the release 1.0 share. The block therefore takes a share of 1.7% per rail, and the chip's grid must keep its own drop to the block's pins within the remaining 1.3%. Note that the release 1.0 figures were measured on the larger outline of releases 1.0 and 1.1, which had one more M9 strap per rail. On the release 1.2 outline, ``make ir-open-gates`` opens every gate whose bank keeps its hold select (302 of 389, the 21 memory gates among them) in a measurement copy of the final DEF and runs the sign-off power and drop checks on it. The workload then draws 79.5 mW (memories 58.7, registers 11.4, clock tree 7.2, logic 2.1 mW) and the drop is 1.201% on ``VDD`` and 1.386% on ``VSS``, largest at the landing memories of lanes 2 and 6. The 87 gates of the banks without a select stay closed, because with those gates open the banks load on every edge and the workload fails, so a pattern with every gate open cannot be run and this figure is a lower bound. Scaled to release 1.0's 85.2 mW it would be about 1.49% on ``VSS``, within the block's share of 1.7%. Sign-off takes the memories' power from their Liberty in M400, which gives 14.4 mW in the workload with the memory gates. That Liberty is typical only, so both drops are estimates.

Keep-out
~~~~~~~~

A 15 x 15 um area on M1 to M4, centred at 40% of the width from the west edge and at mid-height, is kept free of cells and of the block's M1 to M4 shapes. In the layout of commit b77a24c it spans 69.742 to 84.742 um in x and 52.845 to 67.845 um in y. It belongs to the power team, which places the die's droop detector and process monitor there. The block's wires on M5 to M7 and its power straps may pass over it, and the monitor's own connections are agreed with the power team. The LEF leaves the area open on M1 to M4 and on the cell layers, and obstructs it on M5 to M9 like the rest of the block. ``make views-report`` checks that the LEF leaves it open and that the GDS has no M1 to M4 shape in it.

Spare cells
~~~~~~~~~~~

From release 1.4 the layout holds spare cells, so that a later change can be made as an ECO in the metal layers alone. They stand in islands on a grid of about 20 um pitch over the standard-cell area, clear of the memories, the keep-out, the pin bands and the memory channels, and in the channels whose read registers the grid does not reach. Every flip-flop and latch of the block must lie within 25 um of an island. Each island holds two scan flops (``SDFHx1_ASAP7_75t_R``, the design's own), two inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an AOI22, an OAI22, an XOR2 and a tie-low cell. The masters, the grid and the distance rule are derived in the Specification, section Spare cells.

Every spare instance is named ``spare_<island>_<cell>``, with the island's index and the cell's name within the island, so a query on the prefix ``spare_`` finds them all and one on ``spare_<island>_`` finds one island. The hand-off netlist holds them under these names, and the final DEF of the layout gives their places.

The island's tie-low cell drives every spare input of the island, 31 pins: the inputs of the gates and the D, SI and SE pins of both flops. Every spare output is open. An ECO that uses a spare takes the pins that it needs off the tie net and leaves the rest on it. The gates and the tie cells are ``dont_touch`` in the block's flow, so that repair neither uses nor sizes them. A chip flow that reads the block's netlist flat should hold them ``dont_touch`` as well.

Each spare flop is clocked from the ungated tree of the domain (core, net or APB) that holds the most registers around its island, and it receives ``scan_clk`` in scan shift like the other registers of that domain. The netlist shows which clock each one takes. A register made from a spare therefore needs no new clock wiring. The kit's scan flop has no asynchronous reset, so such a register takes a synchronous reset through its D logic, as every functional register of the block does.

Release 1.4.1 uses four spare gates of island 22 (AND2, OR2 and both NOR2) and two of island 21 (one NAND2 and the OR2), and no spare flop. They are listed in ``eco/spares_used.txt`` at commit a661d56, and 582 of the 588 spare gates and flops are still free. The run record of release 1.4.1 gives the free spares by island. A later ECO on release 1.4.1 starts from that list, at that commit.

The spare flops are on no scan chain, and the block's scan checks list them by name for that reason. A register made from one can be stitched into a chain in metal, by taking its SI and SE off the tie net and joining them to a neighbour on a chain and to the ``scan_en`` tree.

Clocks at the pins
~~~~~~~~~~~~~~~~~~

The insertion delay is measured from each clock pin to the clock pins of the registers and memories on the extracted final layout, as the latest arrival with the 5% late derate of the constraints (``make clock-latency``). It is given twice, because the sign-off constraints put ``BUFx4_ASAP7_75t_R`` on the clock pins while the timing models and the hand-off constraints leave every input undriven. The chip balances its trees against the figures without a driving cell, since those are the latencies that the models give. The spread is the difference between the latest and the earliest register and does not depend on the driver. The net insertion of each register differs between M400 and M200 by at most 7.6 ps with the driving cell and 1.6 ps without it at SS, and by 0.7 ps without it at FF. The clock gates are part of the tree, so these figures reach the registers behind them.

.. list-table:: Insertion delay with the sign-off driving cell, SS, layout of commit b77a24c
   :header-rows: 1

   * - Mode
     - Clock
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - M400
     - ``core_clk``
     - 283.0
     - 300.1
     - 314.1
     - 31.1
   * - M400
     - ``net400_clk``
     - 277.9
     - 296.8
     - 311.9
     - 34.0
   * - M400
     - ``pclk``
     - 164.2
     - 169.8
     - 171.5
     - 7.4
   * - M200
     - ``core_clk``
     - 283.0
     - 300.1
     - 314.1
     - 31.1
   * - M200
     - ``net200_clk``
     - 285.5
     - 304.4
     - 319.4
     - 33.9
   * - M200
     - ``pclk``
     - 164.2
     - 169.8
     - 171.5
     - 7.4
   * - SHIFT
     - ``scan_clk`` to the core registers
     - 391.4
     - 408.5
     - 422.4
     - 31.1
   * - SHIFT
     - ``scan_clk`` to the net registers
     - 344.5
     - 363.4
     - 378.5
     - 33.9
   * - SHIFT
     - ``scan_clk`` to the APB registers
     - 274.0
     - 279.7
     - 281.4
     - 7.4

.. list-table:: Insertion delay without a driving cell, SS and FF, layout of commit b77a24c
   :header-rows: 1

   * - Mode
     - Clock
     - SS earliest (ps)
     - SS mean (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF mean (ps)
     - FF latest (ps)
   * - M400
     - ``core_clk``
     - 271.2
     - 288.3
     - 302.3
     - 159.7
     - 169.1
     - 179.3
   * - M400
     - ``net400_clk``
     - 259.1
     - 278.0
     - 293.1
     - 150.6
     - 156.8
     - 166.2
   * - M400
     - ``pclk``
     - 152.0
     - 157.7
     - 159.4
     - 86.1
     - 90.8
     - 93.0
   * - M200
     - ``core_clk``
     - 271.2
     - 288.3
     - 302.3
     - 159.7
     - 169.1
     - 179.3
   * - M200
     - ``net200_clk``
     - 260.7
     - 279.6
     - 294.7
     - 151.2
     - 157.4
     - 166.8
   * - M200
     - ``pclk``
     - 152.0
     - 157.7
     - 159.4
     - 86.1
     - 90.8
     - 93.0
   * - SHIFT
     - ``scan_clk`` to the core registers
     - 360.6
     - 377.7
     - 391.6
     - 217.5
     - 226.9
     - 237.1
   * - SHIFT
     - ``scan_clk`` to the net registers
     - 313.6
     - 332.5
     - 347.5
     - 189.6
     - 195.8
     - 205.2
   * - SHIFT
     - ``scan_clk`` to the APB registers
     - 243.1
     - 248.7
     - 250.5
     - 143.4
     - 148.1
     - 150.4

Without the driving cell the clock pin switches with no transition, and the latency at SS is 11.8 ps lower on ``core_clk``, 12.1 ps lower on ``pclk``, 18.8 ps lower on ``net400_clk``, 24.7 ps lower on ``net200_clk`` and 30.8 to 31.0 ps lower on ``scan_clk``. The figures count the memories' clock pins with the registers', the 13 read and single-port clocks on the core tree and the eight landing buffer write clocks on the net tree. The timing models give the same latencies as minimum and maximum clock tree arcs of each clock pin, without the derate, which the chip applies with its own OCV. For ``core_clk`` in M400 at SS the maximum arc at zero transition is 287.9 ps, which is the 302.3 ps above without its 5%.

Test and rate inputs
~~~~~~~~~~~~~~~~~~~~

``net_rate_sel`` comes from the port MAC and is asynchronous to every clock of the block, which synchronizes it on the net clock. The top routes it as a plain signal with a bound on its wire only, as the constraints do with ``set_max_delay`` of one core period (800 ps at 1.25 GHz) and no hold check. ``scan_mode`` and ``scan_en`` come from the chip's test controller. ``scan_mode`` is static in functional operation and is held low by case analysis in M400 and M200 and high in SHIFT. ``scan_en`` is low outside scan shift, held low by case analysis in M400 and M200, and timed as an input in SHIFT. Inside the block ``scan_en`` drives a buffer tree to every scan flop, so the top drives it from one buffer. The clocks must keep running while ``scan_mode`` changes, as described under Test mode.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode has its own constraints file and two timing models, one at SS (0.63 V, 100 C) and one at FF. Each model is written in a session of its own that reads one mode's constraints and one corner's libraries, so the fast model has no slow delays in it. A top reads one model per mode and corner, never a file with both corners.

The views are written from the constraints in ``constraints/views``, which hold the same clocks, uncertainty, derates, case analysis, port budgets and exceptions as the sign-off constraints of each mode, with no driving cell on any input. A model's arcs begin at the block's pins and are tables of the transition at the pin, and the top times its own drivers and wires up to those pins. A driving cell inside the model would count the top's driver twice, and on the clock pins it would make the hold checks that the top sees better than flat timing. The written constraints of each mode equal the sign-off constraints written in the same way, line for line, apart from the 603 driving-cell lines, which ``make views-check`` checks. Their port budgets are therefore the ones signed off, each counted from the mean clock arrival at the block's registers.

The setup and hold arcs of the models already hold the block's 5% OCV derate, and the chip's own cell-delay derate does not change them. The clock-to-output arcs carry no derate, so the top must apply its 5% OCV to them, as it does to its own cells. The models are written with each input of a gate timed on its own, as OpenSTA and the sign-off times them, also where two inputs of a gate share a net. Read that way, each model of the layout of commit 032b6a8, in M400, M200 and SHIFT at SS and FF, agrees with flat timing of the block's netlist and extraction in OpenSTA within 0.96 ps on every arc that ``make views-check`` prints, clock-to-output, setup and hold alike. The models of the 13 memories are typical only, so every arc through a memory is an estimate.

Hold at the ports
~~~~~~~~~~~~~~~~~

With the hand-off constraints, that is without a driving cell, the worst hold slack at the block's input pins is 12.53 ps at SS and 3.89 ps at FF (``apb_paddr[10]`` into the APB crossing register ``u_apb.cross_addr[10]``), and at its outputs 132.45 ps at SS and 58.84 ps at FF, in both M400 and M200 (commit b77a24c). These slacks count the input budget of 0 ps after the mean clock arrival and an ideal transition at the pin. The top's own driver and wire delay add to the input margin, and the recorded sign-off run of this layout, with ``BUFx4_ASAP7_75t_R`` on every input, gave 12.5 ps at FF on the same path. In SHIFT the worst input hold without a driving cell is 31.94 ps at SS (``rtx_ready``) and 11.08 ps at FF (``noc_bid[3]``). The scan inputs, which are buffered inside the block, have at least 52.48 ps at SS and 18.47 ps at FF (``scan_in[8]``). Data from the top must therefore reach an input pin no earlier than the block's mean clock arrival of its domain.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds every view from a clean checkout into ``build/views``. None is committed.

The kit's memories are abstract views with a typical-only Liberty and no layout. The GDS therefore leaves each of the 13 macros as an empty cell, which the chip replaces with a real memory of the same pins and size, and the timing and power figures that rest on the macros are estimates.

.. list-table:: Views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``kvx_rx.gds``
     - Final layout, merged with the kit's standard cells, and each macro as an empty cell of its name
   * - LEF
     - ``kvx_rx.lef``
     - Abstract with pins, obstructions on every layer in use apart from the keep-out on M1 to M4, and supply pins on M9
   * - Liberty
     - ``kvx_rx_MODE_ss.lib``, ``kvx_rx_MODE_ff.lib``
     - Timing model for each mode (``m400``, ``m200``, ``shift``) at the slow and fast corners
   * - Netlist
     - ``kvx_rx.v``
     - Final netlist with the scan chains stitched
   * - SPEF
     - ``kvx_rx.spef``
     - Parasitics extracted from the final layout
   * - SDC
     - ``kvx_rx_MODE.sdc``
     - Constraints for each mode, written out whole with the port budgets of the built tree and no driving cells
   * - Rate-switch test
     - ``tb/kvx_rate_switch_tb.sv``
     - Testbench that runs the final netlist through 50 port-speed changes under traffic

Rate-switch test
~~~~~~~~~~~~~~~~

``make rate-switch-handoff`` runs the rate-switch testbench on the hand-off netlist ``build/views/kvx_rx.v``, with the kit's cell models and the memories' simulation models, and writes its log to ``build/checks/kvx_rx/rate_switch.log``. The testbench brings the block up and runs the steps of bench run ``rate_switch`` (Specification, section Verification) against a NoC that answers in 24 to 60 core cycles and out of order: 50 changes of port speed under traffic, a change under a header that waits with the report path full, changes taken back or made again before ``rx_rate_ack`` follows, pulses of ``net_rate_sel``, one-beat chunks that end while a switch is pending, and 208 net resets under traffic with a pulse of ``net_rate_sel`` inside each. Its MAC model judges ``rx_rate_ack`` as the section Port speed above asks. It checks every written chunk, report and event against its reference model, the credits at every switch, the clock edges at which ``rx_tready``, ``rx_credit`` and ``rx_rate_ack`` change, the rate and the credits after each net reset, and every high and low phase at the outputs of the rate mux and the net scan mux (the net clock root), which must be known and at least 615 ps long. A pass prints the counts of each kind of change, the phases measured and the shortest of them, the chunk counts and ``BENCH PASS``. On the hand-off netlist of commit 313ed47 it printed these lines, among others:

.. code-block:: text

   FIGURE rate_switches 50
   headers raised at the edge where rx_rate_ack changed, changes taken back: 5 at 400G, 4 at 200G
   rate changes meeting a waiting header: 7
   rate changes taken back before rx_rate_ack: 65
   rate changes in pulses of net_rate_sel: 64
   net resets under traffic: 208, 158 of them in mid-chunk, 485 beats cut, 221 chunks sent again
   pulses of net_rate_sel inside a net reset: 208, 104 low at 400G and 104 high at 200G, 2.900 to 6.600 ns wide
   rate mux clock phases measured: 34608, shortest high 615.0 ps, shortest low 616.0 ps
   net clock phases measured: 34608, shortest high 615.0 ps, shortest low 616.0 ps
   FIGURE net_clock_min_pulse_ps 615
   1834 chunks sent, 1656 written, 82 events, 56 reports, 30569.1 ns simulated
   BENCH PASS

Earlier releases
----------------

Each release is rebuilt from its own commit, in a worktree or clone of its own with an empty build folder, by ``make signoff`` as that commit's README gives it.

.. list-table:: Release commits
   :header-rows: 1

   * - Release
     - Commit
     - RTL frozen at
     - Views after ``make signoff``
   * - 1.0
     - 1d539fc
     - f3c9cbe
     - ``build/views``
   * - 1.1
     - 8712824
     - 3ee5f52
     - ``build/views``
   * - 1.1.1
     - 5e561f9
     - 3ee5f52
     - ``build/views``
   * - 1.2
     - b77a24c
     - fbd9784
     - ``build/views``
   * - 1.3
     - 7fa058a
     - fbd9784, with the patch ``eco/counter_clear.patch``
     - ``build/eco/views``, with release 1.2's in ``build/views``
   * - 1.4
     - f7d1f39
     - 1cea663
     - ``build/views``
   * - 1.4.1
     - a661d56
     - 1cea663, with the patch ``eco/duplicate_drops.patch``
     - ``build/eco/views``, with release 1.4's in ``build/views``

For example, release 1.2 is rebuilt as follows.

.. code-block:: sh

   git worktree add ../kvx_rx-1.2 b77a24c
   cd ../kvx_rx-1.2
   make signoff JOBS=6

``JOBS`` sets the number of parallel jobs (4 if not given). ``SIGNOFF_FLAGS=--record`` is left out, because it renews the run table ``runs/signoff.csv`` of the checked-out commit. From release 1.1 on, the release proofs read the RTL of earlier releases from the repository's history, so the worktree or clone must hold the whole history, not a shallow copy of one commit.

At 7fa058a, ``make signoff`` rebuilds release 1.2 and signs it off, then applies release 1.3's patch and ECO and signs that off too. Its target for the ECO's idle window leaves out the frozen figures that the goals of that window read, so its goals check fails and the make run ends with status 1, although both releases sign off in the same run. Commit bd5587f corrects that target and changes nothing else.

At a661d56, ``make signoff`` rebuilds release 1.4 and signs it off, then applies release 1.4.1's patch to a copy of the sources, runs the metal-only ECO on release 1.4's final DEF and signs that off in the ECO's own configuration (``kvx_rx-eco``). From a fresh clone this gave SIGNOFF PASS for both, and every own check passed. Later commits fold the patch into the sources and no longer hold ``eco/``, the ECO stages or their configuration, so release 1.4.1 is rebuilt from its own commit, as the earlier releases are.
