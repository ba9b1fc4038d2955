Specification
=============

``kvx_rx`` is the KV-cache receive engine of the decode chip. One instance serves one scale-out port. It receives a request's KV cache as 256-byte chunks on a 512-bit stream from the port MAC, checks each chunk, and writes the good ones into decode-chip memory over the NoC. Write responses are counted for each transfer and layer, and the last response of a layer raises an event to the decode scheduler, which may then read that layer while later layers are still arriving. Chunks that fail a check are reported for retransmission.

The block is one flat level in ASAP7. It contains about 48,000 cells and 13 SRAM macros, runs its core at 1.25 GHz, and is closed in three modes (M400, M200 and SHIFT) on one layout. Release 1.5 is this 1.25 GHz speed grade. It has the ports, registers, modes and cycle behaviour of release 1.4.1, which runs its core at 1.125 GHz, and the same outline, pins, keep-out and memory places, so that the chip can take either in the same slot. Ports, registers and the behaviour seen at them are defined in the Interface document. This specification covers the structure behind them, the clocking, the floorplan and the budgets.

Function
--------

Data flows from west to east. The parser takes chunks from the port in the net clock domain and lands the good ones in a two-clock buffer. The core domain takes landed chunks in order, translates the sender block to a receiver address, checks the sequence against the layer's window, and writes each accepted chunk as one four-beat AXI4 burst. Write responses update the readiness counts, which raise the layer events.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Macros
   * - Clocks and resets
     - ``kvx_clock_reset``
     - all
     -
   * - Parser, CRC, landing buffer, report FIFO
     - ``kvx_ingress``
     - net and core
     - 8 x ``fakeregfile_128x64``
   * - Translator, reorder tracker, report merge
     - ``kvx_admission``
     - core
     - 2 x ``fakeram_256x64``, 2 x ``fakeram7_128x64``
   * - Write master, outstanding table, readiness, events
     - ``kvx_egress``
     - core
     - 1 x ``fakeram_256x64``
   * - APB slave and crossing
     - ``kvx_apb``
     - pclk
     -
   * - Registers and commands
     - ``kvx_regs``
     - core
     -

Chunks and headers
~~~~~~~~~~~~~~~~~~

A chunk is five stream beats, a header beat followed by four payload beats of 64 bytes. The header carries the transfer (2 bits), generation (1), layer (7), sender block (10), chunk index within the block (8) and sequence (16), followed by a header CRC-32C over its first eight bytes and the payload CRC-32C. The bit positions are given in the Interface document, section Chunk format. Sequences number the chunks of one layer from 0. A layer holds at most 32,767 chunks, the largest expected count that readiness can hold.

Parser and CRC
~~~~~~~~~~~~~~

The stream inputs are registered at the west edge. The parser decodes the header beat and computes CRC-32C over each 512-bit beat as it passes. The CRC of one beat is an XOR tree of about nine levels, which fits one net cycle. Payload beats are written into the landing slot as they arrive. At the fifth beat the parser either commits the slot, which advances the landing write pointer, or drops the chunk and reuses the slot at once.

A chunk whose payload CRC fails under a good header is reported with its transfer, layer and sequence. A chunk whose header CRC fails, or whose length is wrong, is reported with its reason only, because the fields that the failed CRC covers can't be trusted. These reports pass to the core domain through the report FIFO. The stream stalls while that FIFO is full, and no report is lost.

Credits are returned one per freed slot, at most one a cycle, from the read pointer that crosses back from the core domain. After a reset the parser returns one credit for each free slot. ``rx_tready`` and ``rx_credit`` follow the rules of the Interface document, section Port stream rules.

Landing buffer
~~~~~~~~~~~~~~

The landing buffer holds 32 chunk slots in eight two-clock macros of 128 words by 64 bits. Each macro holds one 64-bit lane of the 512-bit beat, and slot ``k`` occupies rows ``4k`` to ``4k + 3``.

.. math::

   8 \times 128 \times 64\ \text{bits} = 8\ \text{KiB} = 32 \times 256\ \text{bytes}

The net side writes on the net clock and the core side reads on the core clock. Slots are used in order, like a FIFO. Each slot has a descriptor in net-domain flops that holds the header fields. The chunk pointers are Gray coded, and the core side reads a slot and its descriptor only after the synchronized write pointer shows it committed. The egress releases slots in order, after the fourth W beat of an accepted chunk or when the core side drops the chunk, and the release moves the read pointer.

At 400G a chunk takes five net cycles (6.15 ns), and the 32 slots hold 197 ns of port traffic. This bridges a NoC stall of that length before ``rx_tready`` falls.

Translator
~~~~~~~~~~

The translator maps 1,024 sender blocks to receiver block frames. Each entry is 32 bits, a valid flag and a 31-bit frame, and a 64-bit word holds two entries. The two ``fakeram_256x64`` macros hold 512 words, and bit 8 of the word index selects the macro. Block ``b`` is in word ``b >> 1``, half ``b & 1``.

Because the macros have no write mask, a load writes a whole word. Software stages both entries of a word and commits them together (``XLAT_INDEX``, ``XLAT_ENTRY0``, ``XLAT_ENTRY1``, ``XLAT_COMMIT``). A lookup needs one read per chunk, and a load takes one of the three cycles in four that lookups leave free. The receiver address of a chunk is ``{frame, chunk index, 8'h00}``.

Reorder tracker
~~~~~~~~~~~~~~~

A page is one layer of one transfer. The tracker holds 128 pages in flight, 32 for each of the 4 transfers. The slot of a page is ``{transfer, layer[4:0]}``. Layers ``n`` and ``n + 32`` of one transfer share a slot and can't be in flight together. Each slot has in flops a valid bit, a 2-bit layer tag (``layer[6:5]``) and a 16-bit window base, which is the lowest sequence not yet received.

The arrival map of a page is 128 bits in one row of the two ``fakeram7_128x64`` macros. Sequence ``s`` uses bit ``s mod 128``, and bit 6 of ``s`` selects the macro. Both macros are read and written together, and one access covers the whole window wherever it lies.

The window rules are as follows. With ``d = (s - base) mod 65536``, a chunk with ``d`` below 64 whose bit is clear is accepted. Its bit is set, and the base then advances past every set bit. The bits that the base passes are cleared in the same write, which frees them for the sequences 64 further on. A chunk with ``d`` from 64 to 32,767 lies beyond the window and is reported with its own sequence and the page's base. A chunk with ``d`` of 32,768 or more lies behind the base, and a chunk whose bit is already set has arrived before. Both are duplicates and are dropped without a report. The full order of checks and their outcomes are given in the Interface document, section Admission.

The first chunk of a layer claims a free slot, sets the base to 0 and treats the row it reads as zero. Nothing of the slot's previous layer survives. A chunk whose slot is held under another layer tag is dropped and reported as busy. The event of a layer sets its done bit and frees its slot.

Each transfer and layer also has a done bit, and each transfer a generation bit, in flops. A chunk of a done layer, or whose header generation differs from its transfer's, is dropped without a report before the slot check. Late copies of a finished layer, and chunks from an earlier use of the transfer ID, are therefore not written. A chunk still in the tracker when its layer's event sets the done bit is dropped in the same way.

The tracker sets an arrival bit only for a chunk that will be written. A chunk that fails its lookup keeps its bit clear, and its retransmission is accepted.

A row is read, updated and written back, one chunk every four cycles. A chunk enters the tracker only when the stages behind the one that finds the run of received sequences are empty, so successive chunks enter at least four core cycles apart. The update of a chunk is forwarded from the macro's write register to the compute stage of the next chunk on the same slot, and any older update has reached the macro before the next read. An in-order stream on one page therefore never reads a stale row. The pipeline model shows that this forwarding is enough at a spacing of four cycles and fails at three, where forwarding from the last three writes would be needed.

Write master and outstanding table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write master allocates an outstanding entry for each accepted chunk, records the chunk's transfer and layer in it, and issues the AW with the entry index as ``noc_awid``. The four W beats are read from the landing rows of the slot in consecutive cycles. Read enable and row come from registers, the read data is registered, and the beat leaves from the W output register. ``noc_wvalid`` never waits for ``noc_awready``. A write response is matched to its entry by ``noc_bid``, frees the entry and counts the chunk in readiness. A response with SLVERR or DECERR still commits the chunk and sets the layer's error flag.

The number of entries is the parameter ``OUTSTANDING`` (64 planned, 32 to 128 accepted). A new write takes the lowest entry free at the start of its cycle, or, if none is, the entry that a write response frees in that cycle. The lowest free index is kept in a register, so that ``noc_awready`` need not wait for a search of the table. In each cycle two next values are computed from registers. Without an allocation, the lowest free entry is the smaller of the held index and the entry that a write response frees in that cycle. With an allocation, it is the smaller of the next free entry above the held index and the freed entry. The AW handshake selects one of the two. A response frees its entry in time for an allocation in the same cycle when no other entry is free, so with the B handshake at core clock edge n a write with that ID can be presented after edge n+1, and in a full table an entry is busy for exactly the write latency plus two cycles. While another entry is free, the write presented after edge n+1 takes that entry, even a higher one, and the freed entry counts as free from the write presented after edge n+2.

The response's ID is registered both as an index and as a one-hot select of the table. The lookup of the entry's transfer and layer is an AND-OR over the one-hot select, because the lookup shares its cycle with the readiness macro address and the merge compare, and a binary index would drive the selects of all 64 entries.

Readiness and events
~~~~~~~~~~~~~~~~~~~~

Readiness keeps, for 4 transfers by 128 layers, a 15-bit expected count, a 15-bit committed count and an error flag. Two entries share a 64-bit word of the ``fakeram_256x64`` macro, at word ``{transfer, layer[6:1]}`` and half ``layer[0]``.

.. math::

   4 \times 128\ \text{entries} \times 32\ \text{bits} = 256 \times 64\ \text{bits}

An update is a read-modify-write of the word. The outstanding-table lookup and the macro address share one pipeline stage. Each new update's word is compared with every update still in the pipeline. An update to a word that is already in the pipeline merges into the older update while it can, and otherwise waits until the older write is done. A response merges only into the youngest queued update of its word, which may stand in the queue ahead of updates of other words, so events of different words can leave in another order than their last responses. Back-to-back responses for one layer therefore close in one cycle, and the sequences A-B-A and A-B-C-A on shared words count correctly. Writes have priority at the macro. A queue of four updates after the lookup absorbs bursts of responses, and ``noc_bready`` falls only when that queue is full. ``EXPECT`` loads use the same pipeline and keep the committed count, because chunks may land before their layer's expected count is loaded.

An event is raised when an update leaves the committed count equal to a nonzero expected count. The entry is then cleared. One merged write can finish both layers of a word. Events therefore pass through a FIFO of eight entries whose head is the ``evt_`` output register. Each update in flight may still raise two events, so a new update issues to the macro only while the FIFO has two free places for it and two for each update ahead of it. Updates then never stall after the macro read. The done bits and slot frees are taken from the FIFO's input, one event a cycle. With no competing update, ``evt_valid`` rises within 6 core cycles of the handshake of the layer's last write response.

Reports
~~~~~~~

The report merge takes the net side's CRC and length reports from the report FIFO and the core side's lookup, busy and window reports, and presents them one at a time on the ``rtx_`` output registers. No report is dropped. Admission stalls while its report path is full, and the stream stalls while the report FIFO is full. Reason codes and fields are listed in the Interface document, section Registers.

APB registers
~~~~~~~~~~~~~

The APB3 slave runs on ``pclk``. It serves ``ID`` and ``STATUS`` itself and passes all other accesses to the core domain through a four-phase level handshake. The request, address, write flag and data are held stable while the request is high, and the read data and error are held stable while the acknowledge is high. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from ``pclk`` registers.

``XFER_START`` is sequenced in the core domain. Admission stops taking landed chunks of all transfers. The command then waits until admission is empty and the transfer's count of accepted chunks not yet counted in readiness is zero. It then sets the transfer's generation, clears its 128 done bits, frees its 32 slots, zeroes its 64 readiness words, releases admission and completes the access. The count is kept per transfer in the egress. It rises when a chunk is accepted and falls when the readiness write that carries the chunk is done, by the number of chunks merged into it. Waiting for outstanding writes alone would miss a chunk between acceptance and its AW, and a response between its handshake and its readiness write.

The five statistics counters are kept in the register block. Each counts a one-cycle pulse (``stat_pulse``), registered from the place where its event happens: the admission decision for accepted chunks and duplicates (from release 1.4.1 every chunk dropped by the tracker without a report), the ``rtx_`` and ``evt_`` handshakes, and a write response with SLVERR or DECERR.

From release 1.4.1 the duplicate statistic register ``stat_duplicate`` loads ``result_valid && !result_accept && !result_report``, so it counts duplicates, chunks of another generation or of a done layer, and chunks whose layer completes while they are in the tracker. Up to release 1.4 it loaded ``result_valid && result_duplicate``. ``ID`` reads the same in every release, so the APB side gives the definition in force as a revision field in ``STATUS[7:4]`` (``STATUS_REVISION``), 1 from release 1.4.1 and 0 before. The field stands at [7:4] because bit 4 of ``ID`` (0x4B565831) is already 1, which kept the metal change of release 1.4.1 small.

A write to a counter clears it. The access sequencer decodes the write and raises the clear strobe of the addressed counter (``stat_clear``) for one cycle in its decode state, never while the core reset is asserted, and the access error of that write stays low. At that edge the counter loads zero plus the pulse of the same cycle. A pulse that meets the clear is therefore counted after it, and the counter holds 1. The access then finishes as any other write, so its acknowledge follows the clear. A write returns zero data, so the result path has no part in the clear. What is seen at the ports, and the rule for events that meet a clear, are given in the Interface document, sections Registers and Requests that meet. Releases 1.0 to 1.2 answer a counter write with an access error.

Pipeline and throughput
-----------------------

The core pipeline handles one chunk every four core cycles. With four W beats to a chunk, the W channel carries one 64-byte beat each core cycle.

.. math::

   64\ \text{bytes} \times 1.25\ \text{GHz} = 80\ \text{GB/s}

Release 1.4.1, at 1.125 GHz, carries 72 GB/s.

The port delivers at most one chunk every five net cycles at 400G, which is 41.6 GB/s of payload. The core side therefore drains the landing buffer faster than the port fills it, and the full rate is reached whenever the buffer holds chunks, for example after a NoC stall.

A descriptor goes through the translator first and then the tracker. The W data of a chunk is read from the landing buffer while the descriptors of later chunks are looked up, and bursts follow each other without a gap. At one chunk every four cycles the landing read port and the W channel are fully used, and the other resources have room to spare.

.. list-table:: Use of each resource per chunk
   :header-rows: 1

   * - Resource
     - Use per chunk
     - Capacity per chunk
   * - Landing read port
     - 4 row reads
     - 4
   * - NoC W channel
     - 4 beats
     - 4
   * - NoC AW channel
     - 1 address
     - 4
   * - Translator macro
     - 1 read, loads in free cycles
     - 4
   * - Tracker macros
     - 1 read and 1 write
     - 4
   * - Readiness macro
     - 1 read and 1 write per new word, none for a merged update
     - 4

Full rate also needs a free outstanding entry for each AW. An entry is busy from its AW handshake for the write latency ``L`` (AW handshake to B handshake) plus two cycles of turnaround, and ``OUTSTANDING`` entries cover ``4 x OUTSTANDING`` cycles of chunks.

.. math::

   L + 2 \le 4 \times OUTSTANDING \quad\Rightarrow\quad L \le 4 \times OUTSTANDING - 2

At 64 entries full rate holds up to 4 x 64 - 2 = 254 core cycles of write latency, which is 203.2 ns at 800 ps (226 ns in release 1.4.1). With 32 entries the bound is 126 cycles, and with 128 entries 510 cycles. Beyond the bound the rate falls to ``4 x OUTSTANDING / (L + 2)`` of full. At ``L = 4 x OUTSTANDING + 16`` with 64 entries this is 256 / 274, or 934 beats per thousand cycles.

Memories
--------

All 13 macros are the kit's fakeram views behind wrappers in ``rtl/``. The kit ships no usable simulation model for them. The project keeps models of its own under ``macros/`` with the LEF's pin names. The wrappers tie the write mask to all ones.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Clock pins
     - Unit
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - ``wclk`` net, ``rclk`` core
     - landing buffer
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - ``clk`` core
     - tracker
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - ``clk`` core
     - translator (2), readiness (1)

All signal pins are on the macro's west edge on M4, and the supply pins are horizontal M4 stripes across the macro. The Liberty views are typical only (0.7 V, 25 C). Sign-off derates the macros by 10%, and any timing or power figure that rests on them is an estimate. The clock-to-output of 218 ps becomes 240 ps after the derate. Read data therefore goes straight into a register, and address, data and enables come straight from registers. The macro inputs need about 50 ps of hold at each corner, and the pin channels leave room for the hold buffers.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period in the SDC (ps)
     - Setup uncertainty (ps)
     - Domain
   * - ``core_clk``
     - fabric PLL
     - 1.25 GHz
     - 800.0
     - 24
     - core
   * - ``net400_clk``
     - port MAC
     - 812.5 MHz
     - 1230.7
     - 36.9
     - net, in M400
   * - ``net200_clk``
     - port MAC
     - 425 MHz
     - 2352.9
     - 70.6
     - net, in M200
   * - ``pclk``
     - APB
     - 250 MHz
     - 4000
     - 120
     - APB
   * - ``scan_clk``
     - tester
     - 100 MHz
     - 10000
     - 300
     - every domain, in SHIFT

Periods are rounded down to avoid a constraint looser than the frequency. Setup uncertainty is 3% of the period and hold uncertainty 8 ps for all clocks. The clocks are asynchronous to each other.

The core clock above is that of release 1.5. Release 1.4.1 and every earlier release run ``core_clk`` at 1.125 GHz, with 888.8 ps in the SDC and 26.7 ps of setup uncertainty. The other four clocks are the same in both grades.

Clock muxes
~~~~~~~~~~~

The net root passes two glitch-free muxes in series. The rate mux selects ``net400_clk`` or ``net200_clk``, and the net scan mux then selects that or ``scan_clk``. The core and APB roots each pass one scan mux. Each mux is ``kvx_clk_gmux``, which gates each input with one of the kit's ICG cells and joins the gated clocks in an OR gate. Side 0 takes ``net200_clk`` in the rate mux and the functional clock in a scan mux, and side 1 takes ``net400_clk`` or ``scan_clk``.

A side claims the output on a rising edge of its own clock at which the select names it and the other side is not busy. One edge later it reads the other side's busy state again and withdraws if it is set, and at the next edge it enables its gate. A side is busy from its claim until one cycle after its gate has closed, and the other side reads this state from a single flip-flop. A claim that is still on its way to the gate is therefore seen, and a select that changes back in the middle of a switch cannot open both gates. The second look catches two claims made within about one clock-to-output delay of each other, and a busy flip-flop that resolves later than its claim flip-flop. The select can therefore change at any time. A switch completes only while both inputs run. The last pulse of the old clock and the first of the new one are whole, and the output stays low between them for more than two periods of the new clock. No pulse at a mux output is then shorter than the shorter half period of its inputs. For the net root this is half of ``net400_clk``, 615 ps. The mux has no reset. With the select known, the side that is not selected clears its flip-flops and the other side then claims, so a start from unknown or random flip-flops settles within a few cycles of the slower input. Until then, at power-up with the resets asserted, the output can carry short pulses.

The mux flip-flops run on the source clocks, which is why each mode defines all five clocks.

Outside scan mode, a domain's reset pin (``core_rst_n``, ``net_rst_n`` or ``preset_n``) clears the ``scan_clk`` side of that domain's scan mux at once, without a ``scan_clk`` edge. A root that was left parked on ``scan_clk``, because ``scan_clk`` stopped before the mux could leave it, therefore stays off only until its domain's reset is asserted with ``scan_mode`` low. With the reset pin high, the mux waits for ``scan_clk`` as any switch does.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Net domain clock
     - ``scan_mode``
     - ``scan_en``
     - Timed
   * - M400
     - ``net400_clk``
     - 0
     - 0
     - functional paths and ports
   * - M200
     - ``net200_clk``
     - 0
     - 0
     - functional paths and ports
   * - SHIFT
     - ``scan_clk``
     - 1
     - free, timed as an input
     - shift and capture paths at ``scan_clk``

``scan_mode`` is set by case analysis in every mode, and ``scan_en`` in M400 and M200. In M400 and M200 the constraints also stop the other MAC clock at its gate of the rate mux, which leaves only the mode's clock on the net root. In SHIFT all three roots carry ``scan_clk``, and the reasons for leaving ``scan_en`` free there are given in the section Constraints.

Rate switch
~~~~~~~~~~~

The port speed is switched from inside the net domain.

#. The MAC may change ``net_rate_sel`` at any time, as the Interface document, section Rate switch, allows. It raises ``rx_tvalid`` for a header beat only while ``rx_rate_ack`` equals ``net_rate_sel``, and sends that chunk whole at that rate and on that rate's clock.
#. The parser synchronizes ``net_rate_sel`` on the running net clock. While the synchronized value differs from ``rx_rate_ack``, chunks are still taken at the present rate, a header that waits on ``rx_tready`` among them.
#. The switch starts at a rising edge at which no chunk is being received (beat count zero) or decided (open chunks zero). At that edge ``rx_rate_ack`` takes the new rate, which is fixed from then on, and ``rx_tready`` and ``rx_credit`` go low (state ``SWITCH_CHECK``).
#. At the next edge the parser looks at ``rx_tvalid``. If it is high, the header was raised at the old rate, and the parser raises ``rx_tready`` for it on the old clock (``SWITCH_TAKE``) and takes the chunk to its end and decision (``SWITCH_DRAIN``). A header that falls without being taken was dropped by the MAC in a reset.
#. After two more cycles of the old clock (``SWITCH_HOLD``) the parser passes the new rate to the rate mux (``SWITCH_CHANGE``).
#. Once the mux reports the new clock in effect, which the parser sees through ``net_sel400_ack`` and one more register, ``rx_tready`` and ``rx_credit`` follow their usual rules again and the credits that fell due during the switch are returned. That is the fourth rising edge of the new clock after the mux has switched. If the synchronized select differs from ``rx_rate_ack`` again, the next switch starts as in step 3.

The parser tells the clock of a waiting header by its time. The MAC samples ``rx_rate_ack`` on the old clock at the edge of step 3, before it changes, so it may raise one more header at the old rate there, which is high at the edge of step 4. It sees the new rate on the new clock only through its synchronizer of two flops, so a header at the new rate is launched at the earliest two cycles of the new clock after step 3, and reaches the parser after the edge of step 4, since two cycles of ``net400_clk`` (2,461.4 ps) are longer than one of ``net200_clk`` (2,352.9 ps). A header that the parser sees at the edge of step 4 is therefore one of the old rate, and every later one is of the new rate. This holds whenever ``net_rate_sel`` changes, changes back or changes again. Outside the check and take states ``rx_tvalid`` selects no next state, because during a switch it may come from the other MAC clock.

The parser also stays in ``SWITCH_CHANGE`` until the fourth edge after ``net_sel400_req`` was last written. A switch always passes that edge before the acknowledge follows, so this matters only at the end of a net reset. There the request is loaded from the synchronized ``net_rate_sel`` at every edge and the mux select moves from the pin to the request. A pulse of the pin just before the reset ends can change the request and change it back, and the running side of the mux then drops one pulse about three edges later, a gap that the acknowledge does not show. ``rx_tready`` and ``rx_credit`` stay low until that gap can no longer come.

Chunks in the landing buffer and NoC writes in flight continue through the switch, because the core domain is not touched.

Clock gating
------------

Every memory clock pin and most register banks are clock gated. The gates change no port, no register value and no cycle of behaviour. The gated netlist of release 1.2 is proved equal to the RTL of releases 1.0 and 1.1.1, release 1.4 was proved to differ from release 1.2 in the counter clear alone, and release 1.4.1 adds the wider duplicate count and the revision field (see APB registers). Each gate is ``kvx_clk_gate``, a wrapper around the kit's integrated clock gate ``ICGx4_ASAP7_75t_R``, which the layout sizes for its load. Its enable is latched while the clock is low and ORed with the test enable, and the gated clock is the clock ANDed with the latched value.

.. list-table:: Clock gates
   :header-rows: 1

   * - Group
     - Gates
     - Flops behind them
     - Enable
     - Test enable
   * - memory clock pins
     - 21
     - none (13 macros)
     - the registered access enable that drives the macro
     - tied low
   * - egress registers
     - 138
     - 4,349
     - load condition of the bank
     - ``scan_en``
   * - admission registers
     - 167
     - 4,132
     - load condition of the bank
     - ``scan_en``
   * - ingress, register file and APB registers
     - 63
     - 2,703
     - load condition of the bank
     - ``scan_en``

Memories
  The views of the macros charge 1.345 pJ on every clock edge, whether or not the macro is accessed. Each clock pin therefore has its own gate in the memory wrapper, enabled by the access enable register that already drives the macro: the write enable in the net domain and the read enable in the core domain for each landing macro, and the chip enable for each single-port macro. A macro with its enable low does nothing at an edge, so the gate removes only edges that have no effect. Nothing behind a memory gate is in a scan chain, and the test enable is tied low.

Registers
  A bank is a group of at least 8 bits that share one load enable, such as one entry of a storage array or a pipeline data register. Each bank gets a gate, and banks wider than 64 bits are split into slices of at most 64 bits with one gate each, so that every gate is a leaf driver of its clock tree. The largest banks are the beat buffer entries (2,560 bits in 40 gates), the tracker slot tags and bases (2,304 bits in 128 gates), the landing descriptors (1,408 bits in 32 gates), the NoC and stream data registers (512 bits each in 8 gates) and the outstanding table (576 bits in 64 gates).

Hold selects
  A gated register whose enable opens only when the bank loads needs no select of its own: its clock does not tick in a cycle in which it must hold. In such a bank the always block has no load condition, and the gate alone holds the value. Where the enable is a superset of the load condition, the clock does tick in cycles in which the bank must hold, so the bank keeps its load condition and the select that synthesis builds from it. A select is removed only where the enable and the load condition are the same signal or are equal by Boolean identity. A bank with a synchronous reset has the reset in its enable, and its reset branch stays, so the D path still gives the reset value while the gate is open for the reset. The table lists every gated register bank.

.. list-table:: Gated register banks and their hold selects
   :header-rows: 1

   * - Bank
     - Bits (gates)
     - Enable
     - Load condition
     - Select
     - Reason
   * - Parser stream data ``a_data``
     - 512 (8)
     - ``rx_tready``
     - ``rx_tvalid & rx_tready``
     - stays
     - handshake taken out of the enable
   * - Parser beat flags
     - 11 (1)
     - ``rx_tready``
     - ``rx_tvalid & rx_tready``
     - stays
     - handshake taken out of the enable
   * - Parser payload CRC field
     - 32 (1)
     - ``a_valid & a_header``
     - ``a_valid & a_header``
     - removed
     - same signal
   * - Parser header fields
     - 44 (1)
     - ``a_valid & a_header``
     - ``a_valid & a_header``
     - removed
     - same signal
   * - Parser check stage
     - 36 (1)
     - ``a_valid``
     - ``a_valid``
     - removed
     - same signal
   * - Parser header CRC difference
     - 32 (1)
     - ``a_valid``
     - ``a_valid``
     - removed
     - same signal
   * - Parser CRC state
     - 32 (1)
     - ``b_valid & (b_header | b_update)``
     - ``b_valid & b_header`` or ``b_valid & b_update``
     - removed
     - the enable is the OR of the two loads
   * - Landing descriptor entries
     - 1,408 (32)
     - ``decide`` at the entry
     - ``commit`` at the entry
     - stays
     - a dropped chunk opens the gate
   * - Landing descriptor head
     - 49 (1)
     - ``available``
     - ``available & (~desc_valid | desc_ready)``
     - stays
     - a waiting descriptor must hold
   * - CRC report FIFO entries
     - 108 (4)
     - ``decide`` at the entry
     - ``push`` at the entry
     - stays
     - a committed chunk opens the gate
   * - CRC report FIFO head
     - 44 (1)
     - ``available``
     - ``load``
     - stays
     - a waiting report must hold
   * - Admission decision queue
     - 248 (4)
     - reset or entry written
     - reset or entry written
     - removed
     - same signal
   * - Report queue
     - 176 (4)
     - reset or entry written
     - reset or entry written
     - removed
     - same signal
   * - Completion fields
     - 9 (1)
     - ``done_valid``
     - ``done_valid``
     - removed
     - same signal
   * - Tracker stage a
     - 39 (1)
     - ``issue_valid & issue_ready``
     - ``issue``
     - stays
     - ``issue_valid`` can rise without ``issue``
   * - Tracker window request
     - 9 (1)
     - ``window_request``
     - ``window_request``
     - removed
     - same signal
   * - Tracker stage b descriptor and select
     - 169 (3)
     - ``a_valid | window_pending``
     - ``a_valid | serve_window``
     - removed
     - equal, since ``serve_window`` is ``window_pending & ~a_valid``
   * - Tracker window status
     - 19 (1)
     - reset or ``b_window``
     - reset or ``b_window``
     - removed
     - same signal
   * - Tracker stage c1
     - 186 (4)
     - ``b_valid``
     - ``b_valid``
     - removed
     - same signal
   * - Tracker stage c2
     - 283 (5)
     - ``c1_valid``
     - ``c1_valid``
     - removed
     - same signal
   * - Tracker stage c3
     - 226 (4)
     - ``c2_valid``
     - ``c2_valid``
     - removed
     - same signal
   * - Tracker macro write data
     - 128 (2)
     - ``writeback_early``
     - ``writeback``
     - stays
     - a duplicate opens the gate
   * - Tracker slot tags and bases
     - 2,304 (128)
     - ``update_early`` at the slot
     - ``update`` at the slot
     - stays
     - ``update_early`` can rise without ``update``
   * - Translator clear row
     - 8 (1)
     - reset or ``clearing``
     - reset or ``clearing``
     - removed
     - same signal
   * - Translator pending entry
     - 73 (2)
     - ``write_valid``
     - ``write_valid``
     - removed
     - same signal
   * - Translator macro address
     - 8 (1)
     - ``clearing | write_pending | lookup_valid``
     - ``clearing | write_pending | lookup``
     - stays
     - ``lookup_valid`` can rise without ``lookup``
   * - Translator macro write data
     - 64 (1)
     - ``clearing | write_pending``
     - ``clearing`` or ``write_pending``
     - removed
     - same signal
   * - Translator read words
     - 128 (2)
     - ``read_returning``
     - ``read_returning``
     - removed
     - same signal
   * - Beat buffer entries
     - 2,560 (40)
     - ``push_valid`` at the entry
     - ``push_valid`` at the entry
     - removed
     - same signal
   * - NoC write data ``noc_wdata``
     - 512 (8)
     - a beat stored
     - ``output_load``
     - stays
     - handshake taken out of the enable
   * - AW ring entries
     - 224 (4)
     - ``decision_valid`` at the entry
     - ``take_accept`` at the entry
     - stays
     - a dropped chunk opens the gate
   * - AW output ``noc_awid``, ``noc_awaddr``
     - 55 (1)
     - reset or an address waiting with an entry free
     - reset or ``aw_load``
     - stays
     - handshake taken out of the enable
   * - Landing read row
     - 8 (1)
     - reset or ``read_issue``
     - reset or ``read_issue``
     - removed
     - same signal
   * - Outstanding table entries
     - 576 (64)
     - ``free_valid`` at the entry
     - ``alloc_valid`` at the entry
     - stays
     - handshake taken out of the enable
   * - Response select and index
     - 71 (2)
     - ``noc_bready``
     - ``noc_bvalid & noc_bready``
     - stays
     - handshake taken out of the enable
   * - Readiness queue entries
     - 156 (4)
     - a response or load at the entry
     - merge or push at the entry
     - stays
     - a response that merges elsewhere opens the gate
   * - Readiness sweep address and end
     - 16 (2)
     - reset, clear pending or sweep
     - sweep start or step
     - stays
     - a pending clear opens the gate while a conflict waits
   * - Readiness macro address
     - 8 (1)
     - reset, update, sweep, queue or input
     - reset, update, sweep or ``issue``
     - stays
     - opens on every source of a read
   * - Readiness macro write data
     - 64 (1)
     - reset, ``modify_valid`` or ``sweep_active``
     - reset, ``modify_valid`` or ``sweep_active``
     - removed
     - same signal
   * - Event FIFO entries
     - 80 (8)
     - a push possible at the entry
     - ``push_valid`` at the entry
     - stays
     - a push possible opens the gate
   * - Event completion fields
     - 9 (1)
     - reset or ``done_any``
     - reset or ``done_any``
     - removed
     - same signal
   * - Event head ``evt_*``
     - 10 (1)
     - reset or an event stored
     - reset or ``head_load``
     - stays
     - handshake taken out of the enable
   * - APB read data
     - 32 (1)
     - ``read_open``
     - by crossing state
     - stays
     - an open crossing ticks before its acknowledge
   * - APB crossing payload
     - 43 (1)
     - ``access_pending``
     - ``start_crossing``
     - stays
     - skips the address decode
   * - Register access capture
     - 43 (1)
     - reset or a request in idle
     - reset or a request in idle
     - removed
     - same signal
   * - Register result
     - 33 (1)
     - ``result_open``
     - ``load_result``
     - stays
     - open across decode and window states
   * - Translator staging registers
     - 82 (2)
     - reset or a decoded write
     - reset or a write to the word
     - stays
     - the word decode is left out of the enable
   * - Statistics counters
     - 160 (5)
     - reset, ``stat_pulse`` or ``stat_clear``
     - reset, ``stat_pulse`` or ``stat_clear``
     - removed
     - same signal

Selects are removed from 4,618 flops in 24 groups of banks. Their saving and the proof that the netlist is equal to the RTL of releases 1.1.1 and 1.0 are in the run record of release 1.2.

The statistics counters have ``stat_clear`` in both their enable and their load condition, and on a clear the D path gives zero plus ``stat_pulse``. Their enable therefore equals their load condition, and they keep no select.

The rules for an enable are these.

- It is the bank's load condition, or a simpler superset of it that settles earlier in the cycle. A superset leaves the function unchanged because the register still selects its D value.
- No handshake input (``rx_tvalid``, ``noc_awready``, ``noc_wready``, ``noc_bvalid``, ``evt_ready``, ``rtx_ready``) reaches an enable. Where the load condition has a handshake term, the enable replaces that term by the OR of its outcomes and the handshake keeps selecting the D value. The enable has less time than a D pin, because the gate's clock pin is ahead of its sinks and the gate's setup is longer than a flop's.
- It comes from registers of the bank's own clock domain.
- A bank with a synchronous reset keeps its gate open while the reset is asserted.
- The test enable of every register gate is ``scan_en``, so every chained flop shifts in SHIFT.

Synchronizers, Gray pointers, reset synchronizers, the clock muxes and their select logic are never gated. State machines, counters, valid bits and banks under 8 bits stay on the free clock. Registers that load in every cycle have no load condition to gate on, among them the write master's beat register (512 bits) and the readiness update registers. The stream data register ``a_data`` loads on ``rx_tvalid`` and ``rx_tready``, so its enable is ``rx_tready``, which stays high at idle while the landing buffer has room. At idle about 2,400 of the 13,071 flops are still clocked.

.. list-table:: Power by group, M400 at TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.0, workload
     - Release 1.0, idle
     - Release 1.1 budget, workload
     - Release 1.1 budget, idle
   * - memories
     - 58.8
     - 58.6
     - 31
     - 0.5
   * - registers
     - 16.9
     - 16.8
     - 14
     - 4
   * - clock tree and gates
     - 6.9
     - 7.0
     - 6
     - 4
   * - other logic
     - 2.6
     - 0.0
     - 3
     - 0.1
   * - total
     - 85.2
     - 82.4
     - at most 64
     - at most 20.58

Register plus clock-tree power at idle must be at most 11.88 mW, half of release 1.0's 23.76 mW. These targets hold at 1.25 GHz as they stand. The memory budget at the workload counts 71 memory clock pulses a chunk at 2.69 pJ and one chunk every five net cycles. The memory views are typical only, and a real memory draws less with its enable low than at an access, so the memory saving in silicon is smaller than this estimate.

The idle window is a stretch of the workload run after its last layer event and before its closing register reads, with no chunk on the stream, no write outstanding and every clock running. The run waits a fixed number of core cycles before the quiet gap (the 200-cycle fill wait and the 254-cycle write latency), so the gap moves with the core period, and the window is taken from the log of the run at the grade's own period. At 888.8 ps (release 1.4.1) it is 2,380 to 2,455 ns. At 800 ps the gap starts about 40 ns earlier and that window would hold the closing register reads, so the window of the 1.25 GHz grade is taken from the 800 ps run and set in the idle configuration (``signoff/kvx_rx_fast_idle.toml``): 2,315 to 2,375 ns. The bench prints no times, so the bounds come from the port trace of that run, whose last layer event before the gap is at 2,302.8 ns and whose first closing register read raises ``apb_psel`` at 2,381.1 ns. The window is 60 ns long, 12.2 ns after that event and 6.1 ns before that read. ``make idle-trace`` dumps the workload run at the core period of the design description and fails when a stream beat, a NoC handshake (AW, W or B) or an APB access falls inside that window. ``make idle-trace-fault`` gives it a window that holds an APB access, which must fail. The idle power of the grade is judged on its own layout by the sign-off power check (``make idle-power``).

Resets
------

Each domain has a reset input (``core_rst_n``, ``net_rst_n``, ``preset_n``). Each is asserted asynchronously at its synchronizer and released on the domain's clock. The synchronizer's output then passes two further plain flops, and the domain's functional synchronous reset comes from the last of them. Reset assertion and release are then both timed paths. Because ASAP7's scan flops have no asynchronous reset, the functional flops have synchronous resets, and a domain is reset only while its clock runs. The core reset is also synchronized into the net and APB domains.

Net reset alone
  The parser drops, without a report, the chunk being received and any chunk whose last beat is taken after the pin falls, and keeps the landed chunks, because the landing and report FIFO pointers are reset by the core reset only. While the reset lasts, ``rx_tready`` and ``rx_credit`` are low and ``rx_credit_init`` is high. The port transport then clears its credit count and drops the rest of a partial chunk, and its next beat is a header. While the net reset is asserted the rate mux follows ``net_rate_sel`` directly, so the parser leaves reset on the clock that the MAC requests. From the fifth rising edge after the reset ends at the earliest, it returns one credit for each free slot.

Core reset
  The core reset clears the tracker, the translator valid flags, generations and done bits, readiness, the outstanding table, the counters, and both sides of the landing buffer and the report FIFO. The net side sees it through a synchronizer on the net clock and holds the stream as in a net reset until it has reset its pointers. The core reset is shared with the NoC interface, so no write is in flight across it. The net side needs a running net clock to reset its pointers, and the MAC clocks may be stopped during a core reset. The net side therefore keeps a "pointers reset" flag. The core reset clears it asynchronously, through the first stages of the net-side synchronizer, and the net side sets it on its clock once its pointers are reset. The core side synchronizes the flag and treats both the landing buffer and the report FIFO as empty until it sees the flag set. Stale pointers from the net side are thus not taken for landed chunks or reports.

APB reset alone
  The APB side and its half of the crossing return to idle. The core and net domains keep running.

The APB crossing is a four-phase level handshake. The request resets low. The acknowledge is held high, with an error, through a core reset and for 31 core cycles after it, so the APB side cannot start a request that the core is not ready for, and no access can hang. After a reset of either side, neither side starts or accepts a request until it has seen the other side idle. If a ``pclk`` reset drops a request while the core is still working on it, the core finishes the access but does not acknowledge it, so the next access never reads a stale result. The 31 cycles must outlast the three ``pclk`` periods that the APB side needs to see the acknowledge. At 800 ps they last 24.8 ns, so ``pclk`` must run above about 121 MHz (a period under 8.27 ns). At the specified 250 MHz three periods take 12 ns. In release 1.4.1 the 31 cycles last 27.6 ns and the bound is about 110 MHz. An access that needs the core domain while it is in reset, or that a core reset interrupts, completes with PSLVERR and no effect. The effects at the ports are listed in the Interface document, section Resets.

Clock-domain crossings
----------------------

A crossing carries a level or a Gray code through a two-flop synchronizer, or data that is held stable while a synchronized qualifier says it is valid. Paths between domains are constrained with a maximum delay of the smaller of the two periods, without clock latency, and no hold check. Every crossing into or out of the core domain is therefore bounded at the core period, 800 ps.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - net
     - core
     - landing buffer data, slot descriptors
     - held stable, qualified by the synchronized write pointer
   * - net
     - core
     - landing write pointer
     - Gray code, two-flop synchronizer
   * - core
     - net
     - landing read pointer (credits)
     - Gray code, two-flop synchronizer
   * - net
     - core
     - report FIFO data and write pointer
     - FIFO with Gray pointers
   * - core
     - net
     - report FIFO read pointer
     - Gray code, two-flop synchronizer
   * - net
     - core
     - pointers-reset flag
     - level, two-flop synchronizer
   * - pclk
     - core
     - ``cross_request`` with write flag, address and data
     - four-phase handshake, data held stable
   * - core
     - pclk
     - ``cross_ack`` with read data and error
     - four-phase handshake, data held stable
   * - core reset
     - net, pclk
     - core reset
     - reset synchronizer in the destination domain
   * - asynchronous
     - net
     - ``net_rate_sel``
     - two-flop synchronizer
   * - asynchronous
     - each mux input
     - mux selects (``scan_mode``, rate select)
     - claim and busy flip-flops inside ``kvx_clk_gmux`` (section Clock muxes)
   * - rate mux
     - net
     - rate in effect (``net_sel400_ack``)
     - two-flop synchronizer
   * - asynchronous
     - each domain
     - ``core_rst_n``, ``net_rst_n``, ``preset_n``
     - reset synchronizer, then two plain flops

Floorplan
---------

The die is a 1.6:1 rectangle sized at 52% utilization from the first synthesis, and it is fixed at RTL freeze. The macros take 5,076 um².

.. math::

   8 \times 8.36 \times 33.6 + 2 \times 16.72 \times 21.6 + 3 \times 16.72 \times 42.0 = 2247 + 722 + 2107 = 5076\ \mu\text{m}^2

With 48,000 cells of about 0.14 um² each (an estimate until the first synthesis), the core area and outline follow.

.. math::

   A = \frac{6720 + 5076}{0.52} \approx 22\,700\ \mu\text{m}^2, \qquad
   H = \sqrt{A / 1.6} \approx 119\ \mu\text{m}, \qquad W = 1.6\,H \approx 190\ \mu\text{m}

The figures below use this outline of about 190 by 120 um.

Outline of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The RTL freeze of release 1.2 synthesizes to 6,324.5 um² of standard cells by their LEF footprints, which the outline script counts, beside the 5,076.2 um² of macros. At 52% starting utilization on a 1.6:1 die with a core inset of 2.16 um on each side, the core height is rounded to an odd number of 0.27 um rows and the width to whole sites.

.. math::

   A = \frac{6324.5 + 5076.2}{0.52} = 21\,924\ \mu\text{m}^2, \qquad
   (1.6\,H - 4.32)(H - 4.32) = A \;\Rightarrow\; H \approx 120.6\ \mu\text{m}

The core is 431 rows (116.370 um) by 188.784 um, and the die 193.104 x 120.690 um (23,305.7 um², 51.9% starting utilization). The outline of release 1.1.1, 201.744 x 126.090 um (25,437.9 um²), was sized for release 1.0 and ran at 52.76%.

Release 1.4 keeps this outline, the keep-out and the memory places, so that the chip's floorplan does not change. Its synthesized netlist has 19 cells more than release 1.2's for the counter clear, which moves the starting utilization by a few hundredths of a point, well within the floorplan check's tolerance of one point. Releases 1.4.1 and 1.5 keep the same outline, keep-out and memory places.

The row count is odd so that the keep-out, 15 um tall at mid-height, has each edge 0.195 um from the nearest rail outside it. Fifteen micrometres is 55.56 rows, so with an even count each edge falls 0.06 um from a rail, and the via stacks that join that rail to the M5 straps come within 48 nm of the blockage on M4.

.. list-table:: Floorplan of release 1.2, placed
   :header-rows: 1

   * - Item
     - Position (um)
     - Derivation
   * - Keep-out
     - x 69.74 to 84.74, y 52.84 to 67.84
     - centre at 0.40 x 193.104 = 77.24 and 120.690 / 2 = 60.35
   * - South landing row
     - x 48.28 to 99.72, y 2.16 to 35.76
     - from 25% of the width, four macros of 8.36 um with 6 um channels
   * - North landing row
     - x 48.28 to 99.72, y 84.86 to 118.46
     - as the south row, against the north core edge
   * - Keep-out clearance
     - 17.08 below, 17.02 above
     - 52.84 - 35.76 and 84.86 - 67.84
   * - Tracker pair, north edge
     - x 105.72 to 145.16
     - 2 x 16.72 + 6 east of the landing row's last channel
   * - Translator pair, south edge
     - x 105.72 to 145.16
     - as the tracker pair
   * - Readiness macro, north edge
     - x 146.12 to 162.84
     - at about 80% of the width
   * - North-east corner
     - 28.1 wide
     - from 162.84 to the core edge at 190.94, for the ``evt_`` and ``rtx_`` pins and their registers

The power grid keeps its pitches (M5 and M6 straps every 4.32 um, M7 every 21.6 um, M8 and M9 every 10.8 um), which are set by the rows and tracks and not by the outline, and the static drop is measured again on the new layout by the sign-off power check.

Area budget
~~~~~~~~~~~

The outline is fixed, so any growth of the synthesized netlist raises the starting utilization. The floorplan check holds the synthesized cells and the memories to 52% of the core area within one point, and 53% is therefore the most that they may take.

.. math::

   0.53 \times 188.784 \times 116.370 - (6324.5 + 5076.2) = 11\,643.5 - 11\,400.7 \approx 240\ \mu\text{m}^2

Release 1.4 starts at about 51.9%, which leaves about 240 um² of synthesized area for all the changes of the 1.25 GHz grade together. One added register stage on the 512-bit W path takes about 187 um², and each 1% of growth in the rest of the synthesized cells about 63 um², so one stage with the usual growth elsewhere already passes the bound (about 53.04%). Every synthesis setting and RTL change of the grade is judged against this budget, and the floorplan check in CI measures it at every synthesis. Cells that repair sizes or adds during layout are not counted, because the starting utilization is taken from the synthesized netlist.

Keep-out
~~~~~~~~

A 15 x 15 um blockage on M1 to M4, centred at 40% of the die width from the west edge and at mid-height (about x = 76 um, y = 60 um), holds the die's droop and process monitor, which the power team places. No cell is placed under it. Wires on M5 to M7 and the power straps may cross it.

Placement
~~~~~~~~~

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - West quarter (x below 47.5 um)
     - Stream input registers, parser, CRC, credits, landing write control. APB logic in the north-west corner.
   * - North and south rows, 25% to 55% of the width
     - Landing macros, four in each row, against the edge
   * - Channel between the landing rows
     - Keep-out, landing read control, descriptors, report FIFO
   * - Centre and east
     - Landing read registers, translator and tracker logic, write master, outstanding table
   * - East edge
     - W and AW output registers, B input registers
   * - North-east corner
     - ``evt_`` and ``rtx_`` registers and the event FIFO head

Each pin face of a macro needs its own channel of about 6 um, or a channel shared with a mirrored neighbour whose pins face it. The landing macros face east toward the read pipeline (MY), because their write side runs on the slower net clock and can afford the longer wires over the macros. A landing row is four macros, each with its own channel.

.. math::

   4 \times (8.36 + 6.0) = 57.4\ \mu\text{m} \approx 0.30\,W

The rows therefore span about 25% to 55% of the width (47.5 to 104.5 um). The north row reaches down to y = 86.4 um and the south row up to y = 33.6 um. The keep-out (y = 52.5 to 67.5 um) lies in the 52.8 um channel between the rows, 18.9 um clear of each. Each row's read data leaves from its east faces and runs east along its edge, and the 512-bit read side does not cross the keep-out.

East of the landing rows 85.5 um of each edge remains. Five single-port macros do not fit on the north edge with their channels, and they are split between the edges.

.. list-table:: Single-port macros
   :header-rows: 1

   * - Macros
     - Edge
     - Place
     - Orientation
     - Width with channel (um)
   * - Tracker pair
     - north
     - east of the landing row
     - MY and R0, pins facing a shared channel
     - 2 x 16.72 + 6 = 39.4
   * - Readiness
     - north
     - about 80% of the width
     - R0, channel on its west side
     - 16.72 + 6 = 22.7
   * - Translator pair
     - south
     - east of the landing row
     - MY and R0, pins facing a shared channel
     - 2 x 16.72 + 6 = 39.4

The north edge then uses 62.2 um of its 85.5 um and leaves about 23 um in the north-east corner for the ``evt_`` and ``rtx_`` pins and their registers. The east edge is left to the NoC pins. Macros keep R0 or MY. The channels between macros carry a soft placement blockage so that logic does not crowd the macro pins, and they keep room for the hold buffers of the macro inputs.

Pins
~~~~

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``rx_*``, ``net400_clk``, ``net200_clk``, ``net_rst_n``, ``net_rate_sel``
     - 522
   * - East
     - ``noc_*``
     - 661
   * - North
     - ``evt_*``, ``rtx_*`` (east part), ``apb_*``, ``pclk``, ``preset_n`` (west part)
     - 141
   * - South
     - ``scan_*``, ``core_clk``, ``core_rst_n``
     - 37

West and east pins are on M4 and north and south pins on M5. At one pin every two M4 tracks (0.096 um) the east edge needs 64 um of its 120 um. The MAC clock pins are placed next to the net clock muxes.

Up to release 1.2 the pin placer set each pin within its edge's region from a placement of the netlist, so a different netlist would move the pins. From release 1.4 every signal pin is placed and fixed at its release 1.2 position and layer before placement. The positions are read from the pin table ``flow/pins_release_1_2.csv``, which ``scripts/pin_table.py`` writes from the final DEF of release 1.2 (commit b77a24c). The table is committed with its generator, and its header says that it is generated and by which script. The regions above still hold for every pin. The abstract of the final layout is compared with release 1.2's LEF, pins and obstructions, and must be equal (``make lef-release-1.2``).

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry a power mesh fed from the top, and the block's supply pins are on M9. The standard-cell rails run on M1 and M2, and straps on M5 and M6 connect them to the mesh through via stacks up to M8. The straps are denser over the landing rows. Each macro joins the grid through its M4 supply stripes, which the M5 straps cross.

The static drop must stay within 3% of the supply on each rail at the workload's power. The macro power of the requirements is 4 mW per two-clock macro and 3 mW per single-port macro.

.. math::

   8 \times 4 + 5 \times 3 = 47\ \text{mW}

The macros' Liberty charges 1.345 pJ per clock edge on each clock pin, 2.69 pJ a cycle. In M400 at the 1.125 GHz of release 1.4.1 this is 3.0 mW per single-port macro at the core clock, and 5.2 mW per two-clock macro at both clocks.

.. math::

   8 \times (2.69 \times 1.125 + 2.69 \times 0.8125) + 5 \times 2.69 \times 1.125 = 41.7 + 15.1 \approx 56.8\ \text{mW}

Sign-off takes power from M400 and the Liberty. The grid is therefore sized for 56.8 mW of macro power, which covers the 47 mW of the requirements. Adding one figure to the other would count the macros twice. Both figures rest on a typical-only view and are estimates. The 1.25 GHz grade keeps this grid. The Liberty's charge for an ungated memory rises with the core clock, but every memory clock pin is gated, and release 1.4.1 drew 25.1 mW at the workload with a drop of 0.56%. The drop of the grade is measured on its own layout by the sign-off power check. The 3% applies from the block's M9 pins. In the chip the drop of the grid above adds to it, and the chip's limit is shared between the levels (see the Integration document).

Timing
------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets, 10% on the typical-only macros, setup uncertainty of 3% of each period and 8 ps of hold uncertainty, in all three modes.

The 1.25 GHz grade changes the core period and the figures that follow from it: the core setup uncertainty, the east and north port delays, and the crossing and reset bounds. Every other target stays as specified and is not scaled with the clock.

- Skew at most 80 ps in each domain, insertion delay at most 350 ps on ``core_clk`` and 420 ps on the net domain, and M400 and M200 within 25 ps of each other.
- SLVT cells at most 32% of all cells.
- The idle power targets of the section Clock gating, and power at the workload at most 64 mW.
- Sixteen scan chains within 10% of each other at 100 MHz, and the rate switch with no net clock pulse under 615 ps.
- Static drop at most 3% per rail.

Register-to-register budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All functional flops are scan flops. At SS the SDFHx1 flop has a clock-to-output of about 115 ps (20 ps clock slew, 5.8 fF load) and a setup of about 35 ps. The clock tree's OCV takes 5% of the unshared insertion delay on each side, about 250 ps, which is 25 ps in all. The 5% derate applies to the flop and the logic together.

.. list-table:: Logic and wire budget at SS (ps)
   :header-rows: 1

   * - Item
     - ``core_clk``
     - ``core_clk``, release 1.4.1
     - net, M400
   * - Period
     - 800.0
     - 888.8
     - 1230.7
   * - Setup uncertainty, 3%
     - 24
     - 26.7
     - 36.9
   * - Tree OCV
     - 25
     - 25
     - 25
   * - Flop setup
     - 35
     - 35
     - 35
   * - Left for the data path
     - 716
     - 802.1
     - 1133.8
   * - Data path before the 5% derate
     - 681.9
     - 763.9
     - 1079.8
   * - Flop clock-to-output
     - 115
     - 115
     - 115
   * - Logic and wire
     - 567
     - 649
     - 965

At 800 ps the core logic has about 567 ps between registers, 82 ps less than the 650 ps to which the RTL of release 1.4.1 was built. The net logic keeps about 965 ps in M400. A macro read has 240 ps of derated clock-to-output, and its data is registered at once. Of the 716 ps left for a data path at 800 ps, a path that starts at a macro read therefore has about 476 ps for logic and wire before their 5% derate. The macros' views are typical only, so this figure is an estimate.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. The outside delay is the specification's share of the period, and the inside budget is the rest after setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - Edge
     - Outside delay
     - Inside, M400 (ps)
     - Inside, M200 (ps)
   * - West (``rx_``)
     - 45% of the net period
     - 1230.7 x 0.55 - 36.9 = 640
     - 2352.9 x 0.55 - 70.6 = 1224
   * - East (``noc_``)
     - 40% of 800.0 = 320 ps
     - 800.0 x 0.60 - 24 = 456
     - same
   * - North (``evt_``, ``rtx_``)
     - 55% of 800.0 = 440 ps
     - 800.0 x 0.45 - 24 = 336
     - same
   * - North (``apb_``)
     - 2.0 ns
     - 4000 - 2000 - 120 = 1880
     - same

An east output has about 456 ps from its clock edge and a north output about 336 ps. After the flop's clock-to-output, the north output has about 220 ps for the output buffer and the wire. Both edges therefore drive their outputs straight from registers placed at the edge, and inputs go straight into registers there. A handshake input (``rx_tvalid``, ``rx_tlast``, ``noc_awready``, ``noc_wready``, ``noc_bvalid``, ``evt_ready``, ``rtx_ready``) reaches its registers through a few levels of logic only. Where the next state depends on it, the next state is computed from registers for each value of the input, and the input selects between the results ahead of the flops. The parser does this for the three stream outcomes (no beat, a beat, the last beat), the outstanding table for an allocation or none, and the event FIFO for ``evt_ready``. The placement report lists the worst path from each of these inputs with its logic depth. An APB input-to-output path would have 4000 - 2000 - 2000 - 120 = -120 ps. For this reason ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from registers.

The outside shares of the core ports keep their fractions of the period, so at 800 ps the block's own share shrinks with the period, and the smaller uncertainty gives back only 2.7 ps of it. Against release 1.4.1 the east ports lose 50.6 ps and the ``evt_`` and ``rtx_`` ports 37.3 ps.

.. list-table:: Core port budgets of release 1.4.1 and of the 1.25 GHz grade (ps)
   :header-rows: 1

   * - Edge
     - Core period
     - Outside
     - Block's share
     - Inside, after uncertainty
   * - East (``noc_``)
     - 888.8
     - 355.5
     - 533.3
     - 506.6
   * - East (``noc_``)
     - 800.0
     - 320
     - 480
     - 456
   * - North (``evt_``, ``rtx_``)
     - 888.8
     - 488.8
     - 400
     - 373.3
   * - North (``evt_``, ``rtx_``)
     - 800.0
     - 440
     - 360
     - 336

From the placed paths of release 1.2, three handshake inputs are expected to end near or below zero slack at 800 ps. These are estimates, which the first placement at 800 ps measures and lists with every other port path in its run record.

.. list-table:: Port paths at risk at 800 ps (estimates)
   :header-rows: 1

   * - Input
     - Path
     - Expected slack
   * - ``noc_awready``
     - into the outstanding table's free-index search
     - about -20 ps
   * - ``noc_wready``
     - mostly the enable tree to the 512 beat flops
     - about -10 ps
   * - ``evt_ready``
     - into the event FIFO's head select
     - about +7 ps

Constraints
~~~~~~~~~~~

Each mode has one SDC, which the flow, the clock figures and sign-off read without edits. The timing models and the hand-off constraints come from a copy of each in ``constraints/views`` that differs only in setting no driving cell. The three modes share the clocks, uncertainties, derates, drivers, loads and crossing bounds, and differ in case analysis and port delays.

Every figure of the constraints that follows the core period is written from one variable, ``core_period``, which ``constraints/kvx_rx_clocks.sdc`` and its copy in ``constraints/views`` set to 800.0 ps. These figures are the core setup uncertainty (3%, 24 ps), the input and output delays of the east ports (40%) and of the ``evt_`` and ``rtx_`` ports (55%), the bounds on the crossings into and out of the core domain, and the bound on the reset and rate-select inputs. A crossing is bounded at the shorter of its two periods, which for every crossing of the core domain is the core period. At 800 ps these crossings and the reset and rate-select inputs are therefore all bounded at 800 ps. The figures of the other clocks are written as numbers, because they are the same in both grades.

In SHIFT, ``scan_en`` is not held at 1. It is timed as an input against ``scan_clk``, with the tester's half of the period (``-max`` 5,000 ps and ``-min`` 0 from the mean clock arrival), as every other port in SHIFT. ``scan_en`` is the test enable of every register gate, and OpenSTA passes no rising edge through an ICG whose test enable is held at 1. A case value of 1 on ``scan_en`` would therefore leave every register behind a register gate without a clock, and its shift paths untimed. Holding the gates' test enables at 0 instead would state a value that the circuit does not have while ``scan_en`` is high. With ``scan_en`` free, every register and memory clock pin receives ``scan_clk``, and SHIFT times the shift paths (``SI``), the capture paths (``D``) and ``scan_en`` itself at ``scan_clk``. The capture paths are real, because a scan test captures at ``scan_clk`` with ``scan_mode`` high and ``scan_en`` low. They have the 10 ns period and do not bind.

The clock muxes keep their case analysis in SHIFT. ``scan_mode`` selects ``scan_clk`` on every root, and the functional side of each merge gate and the 200G side of the rate mux are held low, because the tester keeps the MAC clocks running.

``make check-constrained`` reads each mode's SDC in OpenSTA with the kit's own Liberty, on the placed design in CI and on the final one in ``make signoff``. In every mode, every register and memory clock pin must receive both edges of exactly one clock, and every endpoint with a timing check must be timed, unless a constant holds it. Its output gives the counts for each mode. ``make check-constrained-fault`` runs it on the SHIFT constraints of release 1.1, which held ``scan_en`` at 1, and must fail.

Clock tree
~~~~~~~~~~

.. list-table:: Clock tree targets, at the slow corner in every mode
   :header-rows: 1

   * - Figure
     - Target
   * - Insertion delay, ``core_clk``
     - at most 350 ps from the pin
   * - Insertion delay, net domain
     - at most 420 ps from either MAC pin through both muxes
   * - Net insertion delay, M400 against M200
     - within 25 ps
   * - Skew
     - at most 80 ps in each domain
   * - Net clock pulses at the mux outputs
     - none under 615 ps in the rate-switch netlist simulation

The net tree is estimated at 385 to 410 ps, which leaves little room. Its two muxes are therefore placed beside the MAC clock pins and the tree is built from there. The tree is balanced so that the insertion delays from the two MAC pins differ by at most 25 ps. The 615 ps floor is checked in a simulation without cell delays, where only a switching glitch can break it. Two muxes shorten the high phase by about 4 ps at SS, which would leave 0.4 ps of margin. The duty-cycle distortion of the tree is judged by the pulse-width check of static timing instead.

The core tree's root buffer is placed among the registers, about 100 um from the ``core_clk`` pin on the south edge. A merge gate driving that whole wire was slower than a tree buffer, so once the tree is built the core scan mux is moved halfway from the pin toward the root buffer, and the pin's own tree buffer drives the first half. The APB scan mux and the two net muxes stay beside their pins.

Each memory clock gate is placed and fixed at the nearest free site beside its clock pin, on the macro's pin face, after global placement. The memory gates are taken off the clock nets while the tree is built, because the tree builder would clock the memories well ahead of the registers. Each gate then takes the place of a leaf buffer. It is fed from the parent of the register leaf nearest to it, or from one or two levels above that, whichever brings the memory pin's arrival nearest to the median register arrival of its domain, because a gate is slower than a buffer and its feed wire can be long.

The register gates stay on the clock nets, and the tree builder balances the registers behind them against the rest of the tree. Each gate drives one bank of at most 64 flops, and timing repair sizes it for its bank. The merge gate of each clock mux drives the whole tree below it and is an OR2x6, and the tree aims at a slew of 70 ps at SS, which keeps the slew at the register clock pins under 60 ps at TT.

The figures are taken from the late arrivals at SS with the 5% derate on the routed and extracted layout, and at the first tree on the flow's estimate of the wires (``make clock-figures-cts``). A domain is the fan-out of its scan mux through buffers and clock gates, registers and memory clock pins together. Its skew is the spread of these arrivals, which bounds the skew between any two of them. The insertion targets name ``core_clk`` and the MAC pins, so they are judged in M400 and M200, and the arrivals from ``scan_clk`` in SHIFT are reported only. The select synchronizers inside the clock muxes run ahead of the muxes and belong to no domain.

Cells
~~~~~

SLVT cells are at most 32% of all cells. Up to release 1.4.1 synthesis and layout use RVT and LVT cells only. For the 1.25 GHz grade SLVT cells are allowed in synthesis and in repair, and their share is held at or below the 32% cap, which the Vt mix check (``make vt-mix``) measures on the netlist. The share is held by the cells that may take SLVT at all: only plain logic cells do, while flip-flops, latches, clock gates, buffers, delay cells and clock inverters stay RVT or LVT in synthesis and in every repair step from placement on, so the clock tree, hold buffers and repair buffers never add to it. The timing repair of the floorplan stage, which runs before the scan flops are swapped in, changes a few flip-flops to SLVT (46 of 13,079 in the layout of commit 2f3ec49), which the cap covers. Synthesis counts the leakier twin of a cell as slightly larger, so SLVT is taken only where a path needs it. At the first placement at 800 ps SLVT was 4.7% of cells (the run record of the grade's first placement). The Vt mix check runs on the synthesized and the placed netlist in CI.

Scan
----

Sixteen chains, within 10% of each other in length, shift at 100 MHz in SHIFT. Every functional flop is scanned except the reset synchronizers and the flip-flops of the clock muxes. A reset synchronizer's two asynchronous stages need an asynchronous set, which the kit's scan flops lack. Its two plain output flops drive the domain's reset tree, which is kept quiet during shift. The mux flip-flops run on the source clocks, not on ``scan_clk``. The spare flops are scan flops on no chain (see Spare cells).

Flops are swapped to scan flops after the floorplan, and the chains are stitched by location after a first global placement. A chain that crosses from one clock domain to another passes a lockup latch, because the three roots reach ``scan_clk`` through different trees. The first stage of a data synchronizer shifts straight into its second stage, so no chain ends on a first stage, and that stage drives only its second stage and keeps its time to resolve. ``scan_en`` is distributed through a buffer tree. The scan ports are in the RTL, and ``scan_out`` is driven low there until the chains are stitched.

Spare cells
-----------

Release 1.3 made the counter clear as an ECO on the routed layout of release 1.2, which holds no spare cells, so that ECO had to add cells in the base layers. Release 1.4 is a new spin of the base layers with the clear in its RTL and with spare cells in the layout, so that the next change can be made in the metal layers alone, on release 1.4's routed layout. Release 1.4.1 is that change (see Metal-only ECO of release 1.4.1). The layout of release 1.5 keeps the islands with the same rule and mix, so that a change of it can also be made in metal alone.

Spares are grouped in islands of one mix. Every island holds the cells below. The widths are those of the kit's LEF, and every cell is one row (0.27 um) high.

.. list-table:: Cells of one island
   :header-rows: 1

   * - Function
     - Master
     - Count
     - Width (um)
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 1.350
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.162
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.270
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.324
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.324
   * - AND2
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - 0.324
   * - OR2
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - 0.324
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.540
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.540
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.648
   * - Tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.162

The flops are the design's own scan flop. The gates are RVT at drive x1, or x2 where the kit has no x1 (buffer, AND2, OR2), so that a spare taken by an ECO can drive a wire across its island's reach. The tie cell is of the flavour that the design's own ties use. An island is 15 cells.

.. math::

   2 \times 1.350 + 2 \times 0.162 + 0.270 + 6 \times 0.324 + 2 \times 0.540 + 0.648 + 0.162 = 7.128\ \mu\text{m}, \qquad
   7.128 \times 0.27 = 1.925\ \mu\text{m}^2

Islands stand on a grid over the core of whole steps of at most 20 um, with its points half a step in from the core edges. On the core of 188.784 x 116.370 um that is 10 by 6 points at 18.88 x 19.39 um. A point is left out when its island, with 1 um of clearance, would touch a memory, the keep-out, a memory channel's soft blockage or the 5 um pin band along each die edge, or would leave the rows, which are cut around each memory's halo. The spare stage (``flow/spares.tcl``) finds all of these from the placed design by query, so the islands follow the floorplan. An island is packed into rows as wide as two flops around its grid point.

The read registers of the landing and translator memories stand in the memory channels, out of the grid's reach. A channel with a register farther than 20 um from every grid island therefore gets an island of its own, at the median height of its registers and packed into the width of the channel's rows (about 1.9 um, four rows). The 5 um under the limit below leave room for cells that repair and legalization move later.

The layout of release 1.4 holds 35 grid islands and 7 channel islands, 630 cells and 80.8 um2, 0.92% of its standard-cell area (run record of release 1.4).

Every flip-flop and latch of the block, clock gates aside, must lie within 25 um of the centre of an island. In a full grid the point farthest from its nearest island is the centre of a grid square.

.. math::

   d_\text{full} = \tfrac{1}{2}\sqrt{18.88^2 + 19.39^2} = 13.5\ \mu\text{m}

Where a grid point beside a memory holds no island, that point is one step from its neighbours (at most 19.4 um). At an edge, the edge point beyond an empty grid point is about 21.7 um from the nearest island. A corner island left out leaves its corner about 29 um from its neighbours, so a register in that corner breaks the rule, and the check's bad input takes that island out.

Each island's tie-low cell holds every spare input of the island: the 25 inputs of its gates and the D, SI and SE pins of both flops, 31 pins in all. Every spare output is left open. The gates and the tie cells are ``dont_touch``, so that repair neither uses nor sizes them. The flops are not, because the tree builder must connect their clock pins.

Each spare flop takes the clock of the domain (core, net or APB) that holds the most registers within 25 um of its island, from that domain's ungated root, so that a register made from it in an ECO sits on a balanced clock without a gate. The spare flops are sinks of the tree builder, and the clock targets of the section Clock tree count them. In SHIFT they receive ``scan_clk`` as every register of their domain does.

The spare flops join no scan chain. The scan shift check and the floorplan check's scan group list them by name with that reason, so that a register made from a spare by a later ECO can be stitched into a chain in metal.

Every spare cell is named ``spare_<island>_<cell>``, with the island's index (grid islands row by row from the south-west, then channel islands) and the cell's name within the island (``flop_0``, ``nand2_1``, ``tielo`` and so on), and the tie net ``spare_<island>_low``. The spare stage creates the islands after placement and ahead of the tree builder, in the hook that builds the tree. The placed netlist that CI proves against the synthesized one therefore does not hold them, every register of it still has its partner, and the proof stays decided. The starting utilization is still that of the synthesized netlist, because spares, like the clock tree and the hold buffers, are added during layout.

``make check-spares`` (``scripts/check_spares.tcl``) reads the final layout and checks every island complete with its masters, every spare input on the island's tie net, every spare output open, and the distance rule for every flip-flop and latch. ``make check-spares-fault`` takes the island nearest the north-east corner out of a copy and must fail.

Size
----

The planned size of about 41,800 cells (48,000 up to release 1.1.1) counts the synthesized netlist, with buffers and tie cells left aside. The size check of the sign-off counts the same way. Buffers, repair and the clock tree, which the layout adds later, are not part of it.

The outstanding table is the only part that scales with ``OUTSTANDING``, by about 38 cells an entry between 32 and 64, so the accepted range of 32 to 128 entries moves the count by only about 3,700 cells. ``OUTSTANDING`` is set within that range to bring the synthesized count nearest to 48,000.

.. list-table:: Synthesized cells, buffers and ties aside
   :header-rows: 1

   * - ``OUTSTANDING``
     - Cells
     - Against 48,000
   * - 32
     - 45,983
     - -4.2%
   * - 64
     - 47,216 (release 1.0), 48,514 (release 1.1)
     - -1.6%, +1.1%
   * - 128
     - about 49,700
     - about +3.5%

64 entries come nearest, and 64 is the planned value. The figures at 32 and 64 are measured (``make size`` on the frozen RTL of each size, recorded in the runs record of the re-sizing). The figure at 128 is an estimate from the slope between them. ``make size`` fails when the synthesized count is more than 5% off the planned size.

The clock gates of release 1.1 add 1,298 cells: 389 gates and the logic of their enables. In release 1.1.1 the enable multiplexers stayed, since every register kept its release 1.0 load condition. At 64 entries the count is 48,514, 514 cells (1.1%) over the planned 48,000, and the planned size stays at about 48,000.

Release 1.2 takes the hold selects out of the banks whose gate enable equals their load condition (see Clock gating), and synthesis may use the kit's xp and x1p5 logic cells. At 64 entries the count falls to 41,820, 12.9% under 48,000, with the function unchanged and proved equal to releases 1.1.1 and 1.0. The planned size is therefore corrected to 41,800, and ``make size`` holds the count to it. Raising ``OUTSTANDING`` to bring the count back toward 48,000 would add entries that the throughput does not need.

The counter clear of release 1.4 adds 19 cells. The synthesized netlist is the same as that of release 1.3's patched synthesis, since the RTL and the synthesis script are the same, and has 41,921 cells by the sign-off size check against 41,902 for release 1.2.

Metal-only ECO of release 1.4.1
-------------------------------

Release 1.4.1 widened what ``CNT_DUPLICATE`` counts and added the revision field of ``STATUS`` (see APB registers). It was made in the metal layers alone on the routed layout of release 1.4 (commit f7d1f39). Six spare gates of islands 21 and 22 were wired into the logic and 17 nets were routed again on M2 to M5, and no cell was added, removed, moved or resized. The RTL change was a patch that make applied to a copy of release 1.4's RTL, reference model and testbench. The ECO itself was a script on release 1.4's final DEF, signed off in a configuration of its own (``kvx_rx-eco``) that held the base layers, the clock tree and every layer from V5 up. The patch, the ECO stages, their checks and that configuration stand at commit a661d56, whose specification describes them, and release 1.4.1 is rebuilt from that commit (see the Integration document, section Earlier releases).

From release 1.5 the patch is part of the RTL, the reference model and the testbench, and the sources hold no ECO of release 1.4.1.

Verification
------------

The self-checking testbench is written from this specification and the Interface document by an engineer other than the RTL's author. It checks each NoC write, report, event and register read against a reference model of the block. It has twelve runs, each selected by ``+test=NAME``. Twelve is the limit of the sign-off command, so the counter clear cases are steps of the ``apb`` and ``reset_core`` runs. The ``workload`` run is left as it is, because the idle window is cut from it.

The core clock of every run has the period of the design description, which the sign-off command passes as ``+period_ns`` (0.800 ns for the 1.25 GHz grade), and each run prints the period that it ran at. The bench must hold at any core period that it is given. The port clock of the throughput run follows the core period (see below), and every other run keeps the specified periods of the other clocks. The project's own benches (scan shift, four-state reset and the rate-switch netlist test) and the separate cover build take the core period from the design description in the same way and print it.

The testbench is frozen for the grade once it passes at 800 ps and at 888.8 ps, before any timing work, so that the faster design is judged by the same tests as release 1.4.1. A run that fails at 800 ps after the freeze is a fault of the design. The later changes are the ``rate_switch`` run's MAC model and steps, widened with the repairs of the rate switch and the clock mux, and a step of the ``reset_apb`` run in scan mode with every clock running. The other ten runs are unchanged.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained 400G traffic at the specified clock periods. The landing buffer is filled with the NoC stalled and released with a write latency of ``4 x OUTSTANDING - 2`` cycles while the port keeps sending. Prints ``FIGURE noc_beats_per_kcycle N`` (W beats per thousand core cycles from the release until the buffer first runs empty, at least 990) and ``FIGURE event_latency_cycles N`` (worst cycles from a layer's last write response to its event with no competing update, at most 6). Its activity gives the power figures.
   * - ``throughput``
     - The port runs faster than 400G, so the buffer never empties. Its net clock runs at 0.6 of the core period, so five net cycles take three core cycles against the four in which the core drains a chunk, and the run prints the port period that it used. A fixed port period of 0.65 ns would give a chunk every 3.25 ns, slower than the 3.2 ns in which the core drains one at 800 ps, and the run would measure the port. At a latency ``L`` beyond the bound the W stream repeats every ``L + 2`` cycles, so the rate is counted over a whole number of such periods, the fewest that span ``8 x 4 x OUTSTANDING`` cycles, starting two periods after the latency is set. At ``4 x OUTSTANDING - 2`` the rate is at least 990 per thousand. At ``4 x OUTSTANDING + 16`` (the computed drop) the count is exactly ``4 x OUTSTANDING`` beats per period, and every entry is taken again exactly ``L + 2`` cycles after its previous AW. The outstanding table wraps in both windows.
   * - ``reset_net``
     - Net reset alone in mid-chunk and with five chunks landed. Landed chunks are kept, ``rx_credit_init`` is high during the reset, the transport drops the partial chunk, credits match the free slots, and a chunk starts in the first cycle after the reset.
   * - ``reset_core``
     - Core reset alone in mid-traffic and in mid-chunk, once with the MAC clocks stopped. The stream is held until the net side has reset its pointers, 32 credits follow, and APB accesses during the reset and in the first cycle after it, after odd and even numbers of accesses, complete as specified. These accesses include counter writes, and one counter write is cut by a core reset 1 ns after its enable phase: it ends with PSLVERR, every counter then reads zero, and later counts are exact.
   * - ``reset_apb``
     - APB reset alone during an access and after odd and even numbers of accesses. Traffic continues, and an access in the first cycle after the reset completes correctly. The run then enters scan mode with every clock running and ``scan_en`` low, reads and writes a core register through the APB crossing on ``scan_clk``, returns to functional mode without a reset, and checks registers, counters and traffic. It then leaves scan mode with ``scan_clk`` stopped. With their resets high the APB, core and net roots stay off, so an access to ``ID`` or to a core register does not complete within 50 ``pclk`` cycles and a speed change is not acknowledged. Each root returns when its reset is asserted with ``scan_mode`` low, and registers and traffic are then checked as before.
   * - ``crc``
     - Payload CRC failures reported with their fields, header CRC failures and length errors reported with their reason only, the stream stall while the report FIFO is full, and resends after each. Reports of every reason and layer events are then compared field by field with a planned list. Their layers (127, 96, 85, 64, 42 and 32 and single-chunk layers 8 to 15 and 112 to 119), transfers 0 to 3, sequences (0x0000, 0x5555, 0xAAAA, 0x7FFF, 0x8054 and 0xFFFF) and window bases 85 and 42 set and clear every bit of each field on every entry of the report FIFO, the admission report queue and the event FIFO, except bits 7 to 15 of the base, which need a page of 128 to 32,768 accepted chunks. The ``window`` run sets and clears bits 7 to 14 at the ``rtx_`` port on one long page. Bit 15 would need more than the 32,767 chunks that a layer can hold. Window distances of 64, 32,767 and 32,768 are included.
   * - ``window``
     - Reordering within the window, duplicates behind the base and with their bit set, window overflow reported with the chunk's own sequence and the base, base advance across the wrap of the arrival map, and an in-order stream on one page. A page of 16,512 chunks sent in order is reported beyond its window each time its base reaches a power of two from 128 to 16,384, and the eight reports are compared with a planned list.
   * - ``slots``
     - Slot conflicts, transfers of more than 32 layers with slot reuse, late copies after a layer completes and after its slot is reused, transfer ID reuse with stale chunks, and ``XFER_START`` while chunks of the transfer are between acceptance and readiness. From release 1.4.1 a late-chunk step sends a chunk of the other generation, a chunk of a done layer and a chunk that meets its layer's completion, beside a reported drop and an accepted chunk, and checks ``CNT_ACCEPTED`` and ``CNT_DUPLICATE`` against the model once the free outcome is resolved. A chunk beyond its window (sequence 68 at base 4) follows the third late chunk, so that it can be in the tracker when its layer completes: it is then dropped without a report and counted, with every later chunk of the layer, and otherwise reported with ``WINDOW``.
   * - ``noc``
     - AW, W and B stalls, responses in any order, SLVERR and DECERR in mid-layer, and W beats ahead of their AW. The table is filled with responses held, AW handshakes come on consecutive cycles across the table, and every ID from 0 to ``OUTSTANDING - 1`` is reused and answered out of order.
   * - ``readiness``
     - Responses A-B-A and A-B-C-A on shared words, two layers of one word finishing in one write with ``evt_ready`` held low, ``EXPECT`` loads racing responses and arriving after the last response.
   * - ``apb``
     - The register map and PSLVERR cases, translator loads of neighbouring entries and lookups of both, ``XLAT_COMMIT`` racing lookups, lookup failures and their resends, ``WINDOW_STATUS`` reads, and the counters. Each counter is also cleared under traffic and checked against the model within the rule of the Interface document, section Requests that meet.
   * - ``rate_switch``
     - Fifty port-speed changes under traffic, between chunks and on every beat including the last, then a change under a header that waits on ``rx_tready`` with the report path full (its chunk must come out as a ``PAYLOAD_CRC`` report with its fields), then changes taken back or made again 1 to 6 ``net200_clk`` cycles apart and pulses of ``net_rate_sel`` of 1 to 4 edges of the old clock in both directions, then 40 pulses that start on each beat of a chunk with a one-beat chunk (a header with ``rx_tlast``, reported with ``LENGTH``) right behind it, so that a chunk ends while a switch is pending, and last 208 net resets under traffic, each with one pulse of ``net_rate_sel`` inside it (104 low at 400G and 104 high at 200G, 2.9 to 6.6 ns wide, starting up to 4 ns after the fall of ``net_rst_n`` and ending from 4 ns before its rise to 1 ns after it), after each of which the chunks that the reset dropped are sent again. The MAC model judges ``rx_rate_ack`` by a register sample and a two-flop synchronizer on each rate's clock, as the Interface document, section Rate switch, states, and runs each chunk on the clock on which its header was raised. Credits are counted against slots at every switch, ``rx_tready`` may change only at an edge of an open chunk's clock, ``rx_credit`` only at an edge of the clock that ``rx_rate_ack`` names, ``rx_rate_ack`` never right after the edge of a chunk's last beat or the next edge, and no chunk is lost, repeated or corrupted. The run prints the changes that met a waiting header, the changes taken back before ``rx_rate_ack`` followed, the headers raised at the edge where ``rx_rate_ack`` changed and the one-beat chunks taken while a switch was pending, and the resets and pulses by kind, and fails if any of them is zero. After each reset ``rx_rate_ack`` must equal ``net_rate_sel``, the first credit must come on the requested clock, and no switch may follow. With ``KVX_CLOCK_PROBES`` defined, which the sign-off bench leaves out because it also runs on netlists, the run measures every high and low phase at the outputs of the rate mux and the net scan mux against 615 ps and checks that every edge of the requested MAC clock after a reset reaches both while ``rx_tready`` or ``rx_credit`` is high (``make rate-switch-rtl``).

From release 1.4.1 a bench step also reads ``STATUS`` and checks its revision field, and the cover ``c3_meets_completion`` marks a chunk at the last tracker stage (c3) that meets its layer's completion. The bench must reach it.

The same-cycle rule of a counter clear cannot be seen at the ports, so the register block checks it in every bench run on the RTL. For each counter, the assertion ``clear_counts_pulse`` requires that the counter holds the pulse of the clear's cycle (0 or 1) in the cycle after ``stat_clear``, and the cover ``clear_meets_pulse`` marks a clear that meets a count pulse. The ``apb`` run must reach that cover for every counter. The sign-off bench compiles assertions but no covers, so a separate build of the bench counts the covers per instance and checks the hits. The assertion ``clear_single_cycle`` holds every clear strobe to one cycle.

Rate-switch netlist test
~~~~~~~~~~~~~~~~~~~~~~~~

A separate testbench runs on the final netlist in the simulator, without cell delays. It runs the steps of bench run ``rate_switch`` with the same MAC model and counts, checks that no chunk is lost, repeated or corrupted, and measures each pulse at the outputs of the rate mux and the net scan mux against the 615 ps floor, as the bench run does with its probes. It is part of the hand-off.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked before the tracker and readiness RTL is written. The link model covers the messages between sender, port and block: credits, loss, reordering, duplicates, retransmission after reports, the window, and retirement through done bits and generations. A message that a state does not expect is an error. The pipeline model follows the tracker and readiness pipelines cycle by cycle with all their tables, and with only the stalls and bypasses that this specification states (tracker forwarding, readiness merge and hold, the event FIFO's hold). Both check ownership of slots and entries, counts, order and deadlock, at the smallest size at which requests collide. ``make model`` runs them outside CI. Their sizes, what they leave out and their results are given in the Models document. Each counterexample becomes a case in the bench run that covers its unit.

RTL base
~~~~~~~~

Release 1.5 starts from the sources of release 1.4.1, which were release 1.4's files with the patch of release 1.4.1 applied to a copy. The RTL, the memory models, the protocol models and the reference model (``rtl/``, ``macros/``, ``model/`` and ``tb/kvx_model_pkg.sv``) are the files of commit a661d56 with that patch applied, and nothing else. ``make rtl-base`` applies the patch to the files of a661d56 in a scratch copy and fails on any other difference. ``make rtl-base-fault`` edits one file in a copy and must fail. The other bench files are left out of the comparison, because the 1.25 GHz grade changes their clocks and adds steps.

The release proofs of earlier releases are run from their own commits. The proofs against releases 1.1.1 and 1.0 stay with release 1.2 (b77a24c), and the tie-off proof against release 1.2's RTL with releases 1.4 (f7d1f39) and 1.4.1 (a661d56).

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command runs the bench on the RTL and on both netlists, and judges coverage (from RTL freeze) and mutants (from the first landing whose bench passes), equivalence, crossings, timing in every mode at the slow and fast corners, power and static IR drop, and the layout checks. The project's own scripts cover the rest.

The 1.25 GHz grade is signed off as its own level, ``kvx_rx_fast`` (``signoff/kvx_rx_fast.toml``, with the idle variant ``signoff/kvx_rx_fast_idle.toml``). Its locked limits (``signoff/kvx_rx_fast.limits.toml``) are those of ``kvx_rx`` with ``core_clk`` at 0.800 ns and 24 ps of setup uncertainty. The goals on throughput, event latency, cell count and die area are the same in both. The limits of ``kvx_rx`` (``signoff/kvx_rx.limits.toml``), to which release 1.4.1 is signed off, stay in the repository unchanged.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Pass condition
   * - Scan shift
     - A pattern shifted through every chain at 100 MHz in the simulator comes out intact. Every scan flop is on a chain, except the spare flops, which are listed by name
   * - Four-state reset
     - No control output is unknown after each reset, in a short four-state simulation
   * - Clock figures
     - Insertion delay, M400 against M200 difference and skew per domain meet the clock tree targets
   * - Vt mix
     - SLVT cells are at most 32% of all cells
   * - Utilization
     - The synthesized cells and memories take 52% of the core area of the 1.6:1 outline, within one point, so at most 53% (see Area budget), measured by the floorplan check at every synthesis
   * - Floorplan rules (CI)
     - Keep-out, pin sides, macro positions, orientations and channels, memory clock gates on their pin faces, scan chains (spare flops listed by name) and routing layers as specified here
   * - Spare cells
     - Every island complete with its masters, its spare inputs tied and its outputs open, and every flip-flop and latch within 25 um of an island, on the final layout (``make check-spares``). The layout without its north-east corner island must fail (``make check-spares-fault``)
   * - LEF against release 1.2
     - Pins and obstructions of the final LEF equal to those of release 1.2's LEF
   * - RTL base
     - ``rtl/``, ``macros/``, ``model/`` and ``tb/kvx_model_pkg.sv`` equal to the files of a661d56 with its release 1.4.1 patch (``make rtl-base``). A copy with one file edited must fail (``make rtl-base-fault``)
   * - Idle trace
     - No stream beat, NoC handshake or APB access inside the idle window, in a dump of the workload run at the core period of the design description (``make idle-trace``). A window that holds an APB access must fail (``make idle-trace-fault``)
   * - Idle power
     - The sign-off power check on the idle window meets the idle targets of the section Clock gating (``make idle-power``)
   * - Constrained endpoints (CI)
     - In every mode's SDC, read with the kit's Liberty, every register and memory clock pin has both edges of one clock and every checked endpoint is timed (``make check-constrained``)

A target that a run misses stands in the pending list with its figure until it is met.
