Integration
===========

The decode chip carries eight instances of ``kvx_rx``, one per scale-out port. Each instance abuts its port MAC on the west edge, drives the NoC from the east edge, and talks to the decode scheduler and the APB fabric on the north edge. Clocks, resets and test control of the core domain enter on the south edge. Ports and registers are defined in the Interface document, and the structure, clocking and budgets in the Specification.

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
     - 1.125 GHz
     - always, and during every core reset
   * - ``net400_clk``
     - port MAC
     - 812.5 MHz
     - whenever the port is enabled, in either port speed
   * - ``net200_clk``
     - port MAC
     - 425 MHz
     - whenever the port is enabled, in either port speed
   * - ``pclk``
     - APB fabric
     - 250 MHz
     - always, and during every APB reset
   * - ``scan_clk``
     - tester
     - 100 MHz
     - in scan shift, and while ``scan_mode`` changes

The clocks are asynchronous to each other. The net domain runs on one MAC clock at a time, chosen by a glitch-free mux, and every domain root has a second glitch-free mux to ``scan_clk``. A glitch-free mux switches only after it has seen edges of both inputs, because it waits for the clock it leaves to stop cleanly. Both MAC clocks must therefore run during a rate switch and during a net reset, in which the rate mux follows ``net_rate_sel`` directly. The MAC clock pins are at the west edge next to the muxes, and the MAC should drive them over short wires.

The insertion delay from each clock pin to the registers is at most 350 ps for ``core_clk`` and at most 420 ps for either MAC clock, and the two MAC clocks differ by at most 25 ps. The timing model of each mode gives the figures of the final layout.

Test mode
~~~~~~~~~

``scan_mode`` is static in functional operation and ``scan_en`` is low outside scan shift. The tester must keep ``core_clk``, both MAC clocks, ``pclk`` and ``scan_clk`` running while ``scan_mode`` changes, in either direction, or a scan mux can stop with its root clock off. A root stopped so returns to its functional clock when its domain's reset is asserted with ``scan_mode`` low. The block has 16 scan chains on ``scan_in`` and ``scan_out``, which shift at up to 100 MHz with ``scan_mode`` and ``scan_en`` high. Reset synchronizers and clock-mux synchronizers are not on the chains. The chain order is in the final netlist.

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

The transport sends a chunk only while it holds a credit, and every chunk uses one. Each ``rx_credit`` pulse returns one. While ``rx_credit_init`` is high, the transport clears its credit count, drops the rest of any partial chunk, and sends a header as its next beat. The block raises ``rx_credit_init`` during a net reset, and during a core reset until the net side has reset its pointers. After either, the block returns one credit for every free slot. No register of the block records a net reset, so the transport, which sees ``rx_credit_init``, must tell software about it to start the resend described under Reports.

Port speed
~~~~~~~~~~

The MAC requests the port speed on ``net_rate_sel`` (1 for 400G) and may change it at any time, also in mid-chunk. It raises ``rx_tvalid`` for a header beat only while ``rx_rate_ack`` equals ``net_rate_sel``. This rule applies to header beats only. A chunk already started is sent to its end at the old rate and on the old clock. The block finishes that chunk, holds ``rx_tready`` and ``rx_credit`` low for two cycles, switches the clock, returns the credits that fell due and then changes ``rx_rate_ack``. Both MAC clocks must run throughout.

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
     - The report names no layer, and a net reset drops the chunk being received without a report. Software reads the window of every unfinished layer as described below and has the sender resend each from its base.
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

Full rate, one W beat every core cycle, holds while the latency from AW handshake to B handshake is at most ``4 x OUTSTANDING - 2`` core cycles (254 cycles at 64 entries). ``noc_bready`` falls only when the readiness queue is full, which happens when layer events are not taken.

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

Physical integration
--------------------

The block is a 1.6:1 rectangle of about 190 by 120 um, fixed at RTL freeze. Its pins are on the edges given in the Specification, section Floorplan (west to the MAC, east to the NoC, north to the scheduler and APB, south to clock, reset and test). Signals use M1 to M7. M8 and M9 carry the block's power mesh, fed from the top, with the supply pins on M9.

Static IR drop
~~~~~~~~~~~~~~

The block meets a static drop of 3% of the supply on each rail, measured from its M9 supply pins at the workload's power. The drop of the chip's grid up to those pins adds to it. The chip's limit is therefore shared between the levels, and the chip grid must keep its own drop to the block's pins within what remains after the block's 3%.

Keep-out
~~~~~~~~

A 15 x 15 um area on M1 to M4, centred at 40% of the width from the west edge and at mid-height, is kept free of cells and of the block's M1 to M4 shapes. It belongs to the power team, which places the die's droop and process monitor there. The block's wires on M5 to M7 and its power straps may pass over it, and the monitor's own connections are agreed with the power team.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds every view from a clean checkout into ``build/views``. None is committed. Each timing model and each written SDC comes from a session that reads one mode's constraints and one corner's libraries, so that no other corner's delays leak into it.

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
     - Abstract with pins, obstructions on every layer in use, and supply pins on M9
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
     - Constraints for each mode, written out whole with the port budgets of the built tree
   * - Rate-switch test
     - ``tb/kvx_rate_switch_tb.sv``
     - Testbench that runs the final netlist through 50 port-speed changes under traffic
