Interface
=========

``kvx_rx`` has five clock inputs, three reset inputs and six groups of signal ports.
Every reset input is active low and asynchronous at the pin. Each domain releases its own reset through a synchronizer, so a port behaves as reset for a few cycles of its clock after the pin rises.

Ports
-----

.. list-table:: Clocks, resets and mode pins
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.25 GHz (800.0 ps). Release 1.4.1 and earlier releases run it at 1.125 GHz (888.8 ps), with the same behaviour in core cycles.
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset. Shared with the NoC interface.
   * - ``net400_clk``
     - in
     - 1
     - MAC clock for 400G, 812.5 MHz (1230.7 ps).
   * - ``net200_clk``
     - in
     - 1
     - MAC clock for 200G, 425 MHz (2352.9 ps).
   * - ``net_rst_n``
     - in
     - 1
     - Net domain reset.
   * - ``net_rate_sel``
     - in
     - 1
     - Port speed requested by the MAC, 1 selects 400G. Asynchronous.
   * - ``pclk``
     - in
     - 1
     - APB clock, 250 MHz.
   * - ``preset_n``
     - in
     - 1
     - APB reset.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz.
   * - ``scan_mode``
     - in
     - 1
     - Puts ``scan_clk`` on every domain root. Static in functional modes.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Driven low until the chains are stitched in the layout.

.. list-table:: Port stream (net domain, west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_tvalid``
     - in
     - 1
     - AXI4-Stream valid.
   * - ``rx_tready``
     - out
     - 1
     - AXI4-Stream ready.
   * - ``rx_tdata``
     - in
     - 512
     - Beat data. Byte ``i`` of a beat is ``rx_tdata[8*i+7:8*i]``.
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of a chunk, on the fifth beat.
   * - ``rx_credit``
     - out
     - 1
     - One-cycle pulse that returns one chunk credit.
   * - ``rx_credit_init``
     - out
     - 1
     - High while the net side is in reset. The transport clears its credit count and drops the rest of a partial chunk.
   * - ``rx_rate_ack``
     - out
     - 1
     - Port speed in effect, 1 for 400G. During a rate switch it names the new speed (section Rate switch).

.. list-table:: NoC write (core domain, east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``noc_awvalid``, ``noc_awready``
     - out, in
     - 1
     - Write address handshake.
   * - ``noc_awid``
     - out
     - 8
     - Outstanding-entry index, 0 to 63 (below ``OUTSTANDING``). Bits 7:6 are zero.
   * - ``noc_awaddr``
     - out
     - 47
     - ``{frame[30:0], chunk index[7:0], 8'h00}``.
   * - ``noc_awlen``, ``noc_awsize``, ``noc_awburst``
     - out
     - 8, 3, 2
     - Always 3, 6 and INCR: four beats of 64 bytes.
   * - ``noc_wvalid``, ``noc_wready``
     - out, in
     - 1
     - Write data handshake.
   * - ``noc_wdata``
     - out
     - 512
     - Payload beat, in the byte order of the stream.
   * - ``noc_wstrb``
     - out
     - 64
     - All ones.
   * - ``noc_wlast``
     - out
     - 1
     - Fourth beat of a burst.
   * - ``noc_bvalid``, ``noc_bready``
     - in, out
     - 1
     - Write response handshake.
   * - ``noc_bid``
     - in
     - 8
     - ID of the completed write, equal to its ``noc_awid``. Only bits 5:0 are read, and IDs 64 and above are never returned.
   * - ``noc_bresp``
     - in
     - 2
     - OKAY and EXOKAY commit the chunk. SLVERR and DECERR commit it and set the layer's error flag.

.. list-table:: Layer events and retransmit reports (core domain, north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - Layer event handshake.
   * - ``evt_transfer``
     - out
     - 2
     - Transfer of the completed layer.
   * - ``evt_layer``
     - out
     - 7
     - Completed layer.
   * - ``evt_error``
     - out
     - 1
     - At least one write of the layer returned SLVERR or DECERR.
   * - ``rtx_valid``, ``rtx_ready``
     - out, in
     - 1
     - Retransmit report handshake.
   * - ``rtx_reason``
     - out
     - 3
     - Reason code, see below.
   * - ``rtx_transfer``
     - out
     - 2
     - Transfer of the dropped chunk, 0 where the reason has no fields.
   * - ``rtx_layer``
     - out
     - 7
     - Layer of the dropped chunk, 0 where the reason has no fields.
   * - ``rtx_sequence``
     - out
     - 16
     - Sequence of the dropped chunk, 0 where the reason has no fields.
   * - ``rtx_base``
     - out
     - 16
     - Window base of the page for ``WINDOW``, else 0.

.. list-table:: APB3 slave (``pclk`` domain, north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - Write and read data.
   * - ``apb_pready``
     - out
     - 1
     - Access complete. Driven from a register.
   * - ``apb_pslverr``
     - out
     - 1
     - Access failed, valid with ``apb_pready``.

Valid/ready handshakes follow AXI rules. An output valid stays high with stable payload until it is accepted, and ``rx_tready``, ``noc_bready``, ``evt_valid`` and ``rtx_valid`` never depend combinationally on an input.

Chunk format
------------

A chunk is five beats. The first is the header. The next four carry the 256 payload bytes in order, and ``rx_tlast`` is high on the fifth beat only.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Sequence within the layer, from 0
   * - 23:16
     - Chunk index within the sender block
   * - 33:24
     - Sender block
   * - 46:40
     - Layer
   * - 49:48
     - Transfer
   * - 52
     - Generation
   * - 95:64
     - Header CRC-32C over bytes 0 to 7 of the beat
   * - 127:96
     - Payload CRC-32C over the 256 payload bytes

Other header bits are ignored, but bits 63:0 are covered by the header CRC. Both CRCs are CRC-32C (polynomial 0x1EDC6F41, reflected, initial value and final XOR 0xFFFFFFFF), computed over bytes in stream order, so the check value of the ASCII string ``123456789`` is 0xE3069283.

Port stream rules
-----------------

The transport sends a chunk only while it holds a credit, and each chunk uses one. For the credit count a chunk ends at ``rx_tlast``, whatever its length. After reset the block returns one ``rx_credit`` pulse for every free landing slot (32 after a core reset), at most one a cycle, and afterwards one for every slot that is freed. A slot is freed when its chunk has been written to the NoC, or has been dropped by the core side, or at once when the parser drops the chunk.

The parser checks each chunk as it arrives. The first row that matches decides.

.. list-table:: Net-side drops
   :header-rows: 1

   * - Condition
     - Outcome
   * - Header CRC fails
     - Dropped, reported with ``HEADER_CRC`` and no fields.
   * - ``rx_tlast`` on beats 1 to 4, or missing on beat 5
     - Dropped, reported with ``LENGTH`` and no fields. After a missing ``rx_tlast`` the parser discards beats up to and including the next ``rx_tlast``.
   * - Payload CRC fails under a good header
     - Dropped, reported with ``PAYLOAD_CRC`` and the header's transfer, layer and sequence.

``rx_tready`` is low while the net side or the core side is in reset, during a rate switch, except for the chunk at the old rate that the switch takes (section Rate switch), while no landing slot is free, and while the report FIFO can't take a report.

Rate switch
-----------

The MAC may change ``net_rate_sel`` at any time, also in mid-chunk. It raises ``rx_tvalid`` for a header beat only while ``rx_rate_ack`` equals ``net_rate_sel``, and sends that chunk whole at that rate and on that rate's clock, also if ``net_rate_sel`` changes before the chunk ends.

``rx_rate_ack`` comes from a register. It changes right after a rising edge of the clock of the rate that it leaves, so it is synchronous to that clock and asynchronous to the other one. The MAC therefore keeps two copies of it for each rate, a register sample at each edge of that rate's clock and the output of a synchronizer of at least two flops on the same clock, and raises a header at a rate only while both copies name that rate. A header at the old rate can then be raised at the latest at the edge at which ``rx_rate_ack`` changes, and a header at the new rate arrives at least two cycles of the new clock after that edge.

The parser synchronizes ``net_rate_sel`` on the running net clock. While the synchronized value differs from ``rx_rate_ack``, the parser goes on taking chunks at the present rate. At the first rising edge at which no chunk is being received or decided, which for a chunk is at the earliest the second edge after its last beat, it changes ``rx_rate_ack`` to the synchronized value and lowers ``rx_tready`` and ``rx_credit``. If ``rx_tvalid`` is high at the next edge, that header was raised at the old rate, and the parser takes its chunk whole on the old clock, also if it must wait for a landing slot or for room in the report FIFO. Two cycles after the last chunk at the old rate, the parser passes the new rate to the clock mux. From the fourth rising edge of the new clock after the mux has switched, ``rx_tready`` and ``rx_credit`` follow their usual rules again, the credits that fell due during the switch are returned, and headers raised at the new rate are taken. The rate of a switch is fixed when ``rx_rate_ack`` changes. If ``net_rate_sel`` differs from it again by the end of the switch, another switch follows in the same way. Chunks in the landing buffer and NoC writes continue through the switch. No pulse at either clock mux output is shorter than 615 ps.

Admission
---------

The core side takes landed chunks in arrival order, one every four core cycles at most, and applies these checks in this order. The first that matches decides.

.. list-table:: Core-side decisions
   :header-rows: 1

   * - Condition
     - Outcome
   * - Header generation differs from the transfer's generation, or the layer's done bit is set
     - Dropped, no report. Counted in ``CNT_DUPLICATE`` from release 1.4.1.
   * - Translator entry for the sender block is not valid
     - Dropped, reported with ``LOOKUP`` and its fields. The arrival bit stays clear.
   * - Tracker slot ``{transfer, layer[4:0]}`` is held by another layer
     - Dropped, reported with ``BUSY`` and its fields.
   * - ``d = (sequence - base) mod 65536`` is 64 to 32767
     - Dropped, reported with ``WINDOW``, its fields and the page's base.
   * - ``d`` is 32768 or more, or ``d`` is below 64 and the arrival bit is set
     - Duplicate, dropped, no report. Counted in ``CNT_DUPLICATE``.
   * - Otherwise
     - Accepted. The arrival bit is set, the base advances past every set bit and those bits are cleared, and the chunk is written to ``{frame, chunk index, 8'h00}`` as one four-beat burst. Counted in ``CNT_ACCEPTED``.

A free slot is claimed by the first accepted chunk of a layer, with base 0 and an empty arrival map. A chunk dropped as a duplicate or beyond the window does not claim a slot. The event of a layer sets its done bit and frees its slot. A chunk still in the tracker when its layer raises its event is dropped without a report, whatever the checks above would decide (see Requests that meet). From release 1.4.1 every chunk that the tracker drops without a report is counted in ``CNT_DUPLICATE``. Up to release 1.4 only duplicates are counted there, and drops for the generation, the done bit or a completion in the tracker are counted nowhere. Bursts leave in the order in which their chunks were accepted, and ``noc_wvalid`` never waits for ``noc_awready``. Write responses may return in any order.

Readiness
---------

Each transfer and layer has an expected count, a committed count (15 bits each) and an error flag. A write response adds one to the committed count of its chunk's layer. An ``EXPECT`` write sets the expected count and keeps the committed count. When an update leaves the committed count equal to a nonzero expected count, an event is raised for that layer and the entry is cleared to zero. With no other update competing, ``evt_valid`` rises within 6 core cycles of the handshake of the layer's last write response. Events leave in the order in which they are raised, which is the order in which their updates are written. A response that merges into an older update of its word, still queued in the readiness pipeline, is written with that update. Its layer's event can therefore leave ahead of the event of a layer of another word whose last response came earlier.

Registers
---------

Addresses are byte offsets. A write to a read-only register, a read of a write-only one, or an access to an unlisted address completes with PSLVERR and no effect. A read of a WC register returns its value, and a write of any value clears it. Every register except ``ID`` and ``STATUS`` lives in the core domain. An access to one of them while the core domain is in reset, or that a core reset interrupts, completes with PSLVERR and no effect. After a core reset, the first access can wait for up to about five ``pclk`` cycles after ``STATUS[0]`` falls. Accesses that wait for the core (``XLAT_COMMIT``, ``EXPECT``, ``WINDOW_STATUS`` and ``XFER_START``) have no time-out.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B565831
   * - 0x004
     - ``STATUS``
     - RO
     - [0] core domain in reset, [7:4] revision
   * - 0x010
     - ``XFER_START``
     - WO
     - [1:0] transfer, [8] generation
   * - 0x020
     - ``XLAT_INDEX``
     - RW
     - [8:0] translator word, which holds sender blocks ``2*index`` and ``2*index+1``
   * - 0x024
     - ``XLAT_ENTRY0``
     - RW
     - Staged entry for the even block: [31] valid, [30:0] frame
   * - 0x028
     - ``XLAT_ENTRY1``
     - RW
     - Staged entry for the odd block, same format
   * - 0x02C
     - ``XLAT_COMMIT``
     - WO
     - Any value. Writes both staged entries to the word at ``XLAT_INDEX``.
   * - 0x030
     - ``EXPECT``
     - WO
     - [14:0] expected count, [22:16] layer, [25:24] transfer
   * - 0x040
     - ``WINDOW_SELECT``
     - RW
     - [6:0] layer, [9:8] transfer
   * - 0x044
     - ``WINDOW_STATUS``
     - RO
     - [15:0] window base (0 unless bit 16 is set), [16] slot holds the selected layer, [17] layer done, [18] slot held by another layer
   * - 0x050
     - ``CNT_ACCEPTED``
     - WC
     - Chunks accepted
   * - 0x054
     - ``CNT_DUPLICATE``
     - WC
     - Chunks dropped by the tracker without a report
   * - 0x058
     - ``CNT_REPORTED``
     - WC
     - Reports sent on ``rtx_``
   * - 0x05C
     - ``CNT_EVENTS``
     - WC
     - Events sent on ``evt_``
   * - 0x060
     - ``CNT_NOC_ERRORS``
     - WC
     - Write responses with SLVERR or DECERR

Bits outside a register's fields read 0 and are ignored on a write. ``XLAT_INDEX``, ``XLAT_ENTRY0``, ``XLAT_ENTRY1`` and ``WINDOW_SELECT`` read 0 after a core reset.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 0
     - Core domain in reset
     - 1 while the core domain is in reset. It follows ``core_rst_n`` through a ``pclk`` synchronizer, so it reads 1 from at most three ``pclk`` cycles after the pin falls until four to five ``pclk`` cycles after it rises.
   * - 7:4
     - Revision
     - 0 up to release 1.4, 1 from release 1.4.1
   * - 31:8, 3:1
     - unused
     - 0

``ID`` reads the same in every release. The revision tells software which definition of ``CNT_DUPLICATE`` applies.

.. list-table:: What ``CNT_DUPLICATE`` counts
   :header-rows: 1

   * - Release
     - ``STATUS[7:4]``
     - Counted
   * - 1.0 to 1.4
     - 0
     - Duplicates: ``d`` of 32768 or more, or ``d`` below 64 with the arrival bit set
   * - from 1.4.1
     - 1
     - Every chunk that the tracker drops without a report: duplicates, chunks of another generation or of a done layer, and chunks whose layer completes while they are in the tracker

In no release does ``CNT_DUPLICATE`` count an accepted chunk or a chunk reported on ``rtx_``.

Counters are 32 bits and wrap. A read returns the count of one core cycle during the access, and an event is counted two core cycles after its handshake on ``evt_``, ``rtx_`` or the B channel. The core reset clears all five, and a write to a counter clears that counter alone. The write completes without PSLVERR once the clear has taken effect. An event whose count reaches the counter in the core cycle of the clear is counted after the clear, so the counter then holds 1 and no event is lost. That cycle lies behind the synchronizer of the APB crossing and cannot be seen at the ports, where the outcome is the one given in the section Requests that meet. A counter write while the core domain is in reset, or that a core reset interrupts, completes with PSLVERR and no effect, as for every core-domain register.

Note that releases 1.0 to 1.2 have no write access to the counters and answer a write to one of them with PSLVERR and no effect. The clear is available from release 1.3 on.

``XFER_START`` completes once the start has taken effect. The core side stops taking landed chunks of every transfer, waits until every accepted chunk of the named transfer has been counted in readiness, then sets the transfer's generation to the written value, clears its 128 done bits, frees its 32 tracker slots and zeroes its 128 readiness entries, and resumes. Software issues it before the sender starts the transfer.

.. list-table:: Report reasons
   :header-rows: 1

   * - Code
     - Name
     - Fields
   * - 0
     - ``PAYLOAD_CRC``
     - transfer, layer, sequence
   * - 1
     - ``HEADER_CRC``
     - none
   * - 2
     - ``LENGTH``
     - none
   * - 3
     - ``WINDOW``
     - transfer, layer, sequence, base
   * - 4
     - ``BUSY``
     - transfer, layer, sequence
   * - 5
     - ``LOOKUP``
     - transfer, layer, sequence

After a report without fields, or after a net reset, software reads ``WINDOW_STATUS`` of each unfinished layer and has the sender resend that layer from its base. After a core reset, software loads the translator again, writes ``XFER_START`` and ``EXPECT`` for each unfinished transfer, and has the sender resend it from the start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Tracker slot
     - Consecutive chunks of one page
     - Each sees the update of the one before, as if processed one at a time in arrival order.
   * - Readiness word
     - Write responses and ``EXPECT`` writes for one word or one layer, in any cycles
     - The result equals applying them one at a time in the order in which they enter the readiness pipeline. Each layer raises exactly one event per completion. The order between a response and an ``EXPECT`` write that arrive together is free.
   * - Translator word
     - ``XLAT_COMMIT`` and a lookup of the same word
     - A chunk taken from the landing buffer after the access completes uses the new word. For chunks taken during the access the order is free.
   * - Landing slot
     - Net-side write and core-side read
     - Never the same slot. A slot is written again only after its release.
   * - APB crossing
     - An access and a reset of either side
     - At most one access is in the crossing. After a reset of either side, neither side starts or accepts a request until it has seen the other side idle.
   * - Window status
     - ``WINDOW_STATUS`` read and chunks of the selected page
     - The read returns the state of one cycle during the access.
   * - Report port
     - Reports of the parser and of the core side
     - Each source's reports leave on ``rtx_`` in the order in which their chunks arrived. The order between the two sources is free.
   * - Statistics counter
     - A write to the counter and the events that it counts
     - After the write the counter holds at least the events that completed after ``apb_pready`` of the write, and at most those that completed after its ``apb_psel`` rose.
   * - Layer completion
     - A chunk of a layer, and the last write response that completes the layer, close together
     - The chunk is either written and counted in ``CNT_ACCEPTED``, or dropped without a report and counted in ``CNT_DUPLICATE`` (from release 1.4.1, not counted before). Which one is free at the ports, because the cycle in which a chunk enters the tracker follows a pointer synchronized from the net clock. Once one chunk of the layer has been dropped in this way, every chunk of that layer that arrives later is dropped too, until ``XFER_START`` of its transfer.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``net_rst_n`` alone
     - Drops, without a report, the chunk being received and any chunk whose last beat is taken after the pin falls. Landed chunks are kept. ``rx_tready`` and ``rx_credit`` are low and ``rx_credit_init`` is high while it lasts. While it lasts the rate mux follows ``net_rate_sel`` directly, and the parser leaves reset at that rate. Afterwards one credit is returned for every free slot.
   * - ``core_rst_n``
     - Clears the tracker, translator valid flags (by a sweep of 256 cycles after the reset, during which landed chunks and translator loads wait), generations, done bits, readiness, the outstanding table, counters and both sides of the landing buffer and report FIFO. Holds the port stream as a net reset does until the net side has reset its pointers, which needs the net clock. If the MAC clocks are stopped, the core side treats the landing buffer and the report FIFO as empty until the net side has reset its pointers on its own clock. No NoC write is in flight across it.
   * - ``preset_n`` alone
     - Resets the APB side. The core and net domains keep running. An access cut off by it may or may not take effect in the core domain, and its result is never returned.
