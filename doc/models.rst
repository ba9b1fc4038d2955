Protocol models
===============

The receive protocol and the two pipelines that keep its state are checked with two Murphi models. ``model/link.m`` holds the messages between the sender and the core side. ``model/pipeline.m`` holds the tracker and readiness pipelines cycle by cycle with their tables. Its tracker follows the RTL, and its readiness unit has only the stalls and bypasses that the specification states. Both are explicit-state models checked by rumur at the smallest size at which requests collide.

``make model`` generates each verifier with ``rumur --threads 2``, compiles it with ``-O2 -mcx16`` into ``build/model``, and runs it under a limit of 300 s. A run fails on any error, a time-out or a missing ``No error found`` line. The pipeline model is run three times by editing its constants: the tracker as built, the tracker with the short pipeline and ``BYPASS_ALL``, and readiness. A ``cover`` that is never reached also fails a run. The target installs nothing and is not part of CI.

Link model
----------

The model holds one transfer ID used twice, so the generation flips once. The sender sends every chunk once in order into a network that holds two chunks and delivers them in any order. The port transport takes a chunk only with a credit, the parser receives it in two steps (header beat, last beat), and a good chunk lands in the landing buffer. The core side admits landed chunks in order with the checks of the interface specification (section Admission): generation and done bit, translator lookup, slot owner, window, arrival bit. An accepted chunk is written, its slot is released and its credit returned. Its write response adds to the layer's committed count, and the event sets the done bit and frees the tracker slot. Software takes the reports in order and has the sender resend, loads the expected counts, and issues ``XFER_START`` for the next use once every event of the current use has arrived, or earlier while a write of the old use is still outstanding (an abort).

One fault is allowed per run, chosen at any point: a duplicate in the network, a header or payload corruption, a failed translator lookup, or a net reset. A net reset drops the chunk being received, clears the transport's credits through ``rx_credit_init`` and has the parser return a credit for every free slot. Message handling follows the specification's report reasons.

.. list-table:: Sender actions on a report
   :header-rows: 1

   * - Report
     - Action
   * - ``PAYLOAD_CRC``, ``BUSY``, ``LOOKUP``
     - Resend that sequence.
   * - ``WINDOW``
     - Resend that sequence and the one at the reported base.
   * - ``HEADER_CRC``, ``LENGTH``, or a net reset
     - Read ``WINDOW_STATUS`` of every unfinished layer and resend it from its base.

Every message that a state does not expect is an error: a chunk that arrives with no free landing slot, a credit beyond the landing slots, a second event for one layer, a write response counted into another use.

.. list-table:: Link model checks
   :header-rows: 1

   * - Check
     - Kind
   * - Credits held, chunk being received, landed chunks and credits due add up to the landing slots
     - invariant
   * - No corrupted chunk and no chunk of an earlier use is written, and no chunk is written twice
     - assertion at accept
   * - A write response is counted into the use that wrote it
     - assertion
   * - Each layer raises exactly one event, with every chunk written and no write of it outstanding
     - assertion
   * - The window base of a held slot is the oldest sequence not yet written
     - invariant
   * - The number of accepted but uncounted chunks equals the outstanding writes
     - invariant
   * - From every state the last use can complete
     - liveness
   * - Some rule changes the state
     - deadlock

.. list-table:: Link model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Layers, tracker slots
     - 3, 2 (layers 0 and 2 share a slot)
     - 128, 32 per transfer
   * - Window, arrival map
     - 2, 4
     - 64, 128
   * - Chunks per layer
     - 3, 1, 1
     - up to 32,767
   * - Landing slots, network, outstanding writes, report queue
     - 1, 2, 1, 1
     - 32, not bounded, ``OUTSTANDING``, FIFO and output register
   * - Transfer IDs, uses
     - 1, 2
     - 4, any
   * - Faults per run
     - 1
     - any

The link model leaves out the core reset, the rate switch, the APB crossing and its timing, the ``LENGTH`` drop (it takes the same path as ``HEADER_CRC``), the error flag, and concurrent transfer IDs. Chunks are lost only by a net reset, since the transport and the network are taken to deliver every chunk at least once. Layers 1 and 2 have their expected counts loaded at the start of each use and layer 0 at any time. An abort is modelled only while a write of the old use is outstanding, because with nothing outstanding it leaves only stale copies, which the duplicate fault already covers. Wrap-around of the arrival map needs more chunks in a layer than the map holds, and that is checked in the pipeline model only. Liveness is checked as reachability, so a loop that a fair scheduler would leave is not reported.

Pipeline model
--------------

Tracker
~~~~~~~

The tracker unit follows the RTL cycle by cycle. A chunk enters stage A, in which the macro address register holds its slot, and the macro reads the row at the end of that cycle. Stage B has the macro output and reads the slot table (valid, tag, base). In the same cycle it compares the chunk's slot with the slot of the last write and registers the result. Stage C1 takes the row from the macro write-data register when that compare matched and from the registered macro output otherwise, and it uses an empty row and base 0 when the slot does not hold the layer. The decision follows in C2, and the row and the slot table are written back at the end of C3. The macro write lands one cycle after C3, and the write-data register keeps the written row until the next write, so it always holds the last written row. The macro has one port, and a read and a write in the same cycle are an error.

A chunk enters only when stages A, B, C1 and C3 are empty, so chunks enter four, six or more core cycles apart. Five is excluded because the chunk ahead would then be in C3 and its write would take the macro port in the cycle of the new chunk's read. Admission stalls only add cycles, which the model allows. At four cycles the chunk ahead writes back while the new chunk is in stage A. The slot table read and the forwarding compare in stage B therefore see that write, and only the macro row misses it, by exactly the one write that the write-data register holds. Note that the compare is registered a cycle before C1 uses the data, which is safe only because no write-back can fall in the cycle of stage B.

Events set a done bit and free a slot at the FIFO input in any cycle after the layer's last chunk was accepted. A chunk whose layer is done by its C3 cycle, counting an event in that cycle, is a late copy. As in the RTL, the slot table read in stage B sees the table before an event of the same cycle. ``XFER_START`` frees every slot once the stages and the macro write are empty. A freed row and the row in the write-data register are left unknown, so the model reports any read that depends on them.

The reference is the row that sequential processing would give, updated at the decision in arrival order. At its decision every chunk must have seen the slot state that the sequential tracker holds and, whenever its page holds the layer, exactly the reference row. A chunk that saw the slot held by another layer is reported ``BUSY`` and resent, so it is not checked.

.. list-table:: Tracker constants
   :header-rows: 1

   * - Constant
     - Design
     - Meaning
   * - ``PIPELINE``
     - ``PIPELINE_BUILT``
     - ``PIPELINE_BUILT`` is the pipeline above. ``PIPELINE_SHORT`` has four stages (address, macro output, one compute stage that reads the slot state, write register), and its macro reads first on a write in the same cycle.
   * - ``BYPASS``
     - ``BYPASS_WDATA``
     - Forwarding into the compute stage, see the next table.
   * - ``ISSUE_SPACING``
     - 4
     - Least core cycles between two chunks. A chunk enters only when the stages fewer than this many cycles ahead of it are empty, and in the built pipeline also C3.

.. list-table:: Tracker bypass settings
   :header-rows: 1

   * - Setting
     - Pipeline
     - Row used by the compute stage
   * - ``BYPASS_NONE``
     - either
     - Macro output only.
   * - ``BYPASS_WDATA``
     - built
     - The write-data register when the compare in stage B matched the slot. This is the design.
   * - ``BYPASS_NEXT``
     - short
     - The write register while it writes the same slot.
   * - ``BYPASS_LAST``
     - short
     - The write register's last row of the same slot, whatever its age.
   * - ``BYPASS_ALL``
     - short
     - The youngest of the write register and the two writes before it on the same slot. With it a chunk can enter every cycle (``ISSUE_SPACING`` 1), so it is the alternative if the tracker has to take chunks closer than four cycles apart.

Sizes are 3 layers on 2 slots, a window of 2 over a map of 4, 5 chunks in layer 0 (so the map wraps) and 1 in each of the others. Layers 0 and 2 share slot 0 and layer 1 has slot 1, so a chunk can follow a write of the other slot (A-B-A) and a layer can take over a freed slot. A chunk may be sent again at any time, so duplicates follow the chunk they copy. The design run must reach each of these cases, written as ``cover`` properties: a forwarded row in C1, a duplicate found in the forwarded row, a macro row read after a write of the other slot, the arrival map wrapped, and slot 0 taken over by layer 2.

Readiness
~~~~~~~~~

A write response or an ``EXPECT`` load enters the input register, at most one a cycle. ``noc_bready`` is low while the queue and the input register together hold as many updates as the queue has places. The oldest of the queue and the input register is compared with the update in every stage. It merges into an update of the same word in the address stage or the macro output stage, waits while the modify or write stage holds the same word, and otherwise enters the address stage when that is free. The address stage reads the macro only in a cycle without a write. The modify stage applies the merged increments and loads, raises an event for each half whose committed count reaches a nonzero expected count, clears that half, and pushes its events into the FIFO. The FIFO has four places, and its head is the ``evt_`` output register. While fewer than two places are free, the address, output, modify and write stages all hold, and merges into held updates continue.

The reference applies each request in the order in which it enters the input register. When the pipeline is empty the macro must equal the reference and each layer must have as many events as the reference. An event that the reference has not raised is an error at once. When every response and load has been taken and the FIFO is empty, each layer must have exactly one event.

Entries 0 and 1 share word 0, entry 2 is word 1 and entry 3 is word 2, so the A-B-A and A-B-C-A sequences of the design review occur. Entry 0 expects two responses and the others one. The queue has two places. ``COMPARE`` removes the comparison, and ``EVENT_HOLD_FREE`` and ``EVENT_FIFO`` set the hold and the FIFO size.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker unit has no generation check, translator lookup, ``WINDOW_STATUS`` read, report back-pressure or decision handshake, and it takes events whenever the layer is complete. Decision and write-back are applied together in the C3 cycle, from the row taken in C1 and the slot state read in B. The readiness unit has one transfer, no error flag, no per-transfer idle count and one ``EXPECT`` per layer, and it does not measure the event latency, which the workload run of the testbench does. The two units run separately, so a chunk accepted by the tracker does not produce a response in the readiness unit.

Decisions
---------

The models needed these choices where the specification is silent or open. Each one is proposed for the interface specification below.

* A chunk claims a free slot only when it is accepted. A dropped first chunk leaves the slot free and writes nothing.
* A layer whose slot does not hold it and that is not done has no accepted chunk, so after a reason-only report or a net reset it is resent from sequence 0.
* After a ``WINDOW`` report the sender resends the dropped sequence and the one at the reported base.
* Reports carry no generation. A ``PAYLOAD_CRC`` report of a stale copy names a chunk of the current use, and its resend is dropped as a duplicate.
* The readiness pipeline merges a new update into an update of the same word that has not reached the modify stage, and otherwise waits until the older write is done. The event hold stops the whole read-modify-write pipeline, because the macro output is not held across a write.
* Two events from one merged write enter the FIFO in one cycle, even half first.

Results
-------

All runs used two threads on this machine with rumur 2025.02.02.

.. list-table:: make model
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - link
     - 1,811,414
     - 5,447,112
     - 62
     - no error, liveness proved
   * - pipeline, tracker as built (``BYPASS_WDATA``, spacing 4)
     - 13,160
     - 33,633
     - 0.3
     - no error, every cover reached
   * - pipeline, tracker short (``BYPASS_ALL``, spacing 1)
     - 708,585
     - 9,379,331
     - 56
     - no error
   * - pipeline, readiness
     - 1,107,786
     - 5,899,535
     - 29
     - no error

The whole target took 199 s including generation and compilation.

Each model was also seen to fail. The variants were made by changing one constant in a copy of the generated model in the build folder and running it with one thread. They are not kept in the repository. The two variants of the built tracker were run again with ``--max-errors 1000`` to find the shortest trace of a stale row, because the first error found is a different one.

.. list-table:: Failing variants
   :header-rows: 1

   * - Variant
     - States
     - Failure
   * - tracker built, ``ISSUE_SPACING`` 3
     - 1,551
     - Stale slot state. The chunk three cycles behind reads the slot table in the write-back cycle of the chunk ahead, finds the slot free and accepts the same sequence again. With more errors, a stale row (7,985 states), see counterexample 3.
   * - tracker built, ``BYPASS_NONE``
     - 676
     - The chunk four cycles behind reads its row a cycle before the write of the chunk ahead lands, while the row is still unknown after reset. With more errors, a stale row (4,863 states), see counterexample 4.
   * - tracker built, C3 not blocking entry (edited issue condition)
     - 152
     - Macro read and write in one cycle, for chunks five cycles apart.
   * - tracker built, layer 0 limited to sequences below 4 (edited rule)
     - 7,036
     - The cover of the wrapped arrival map is not reached.
   * - tracker short, ``BYPASS_NONE``
     - 2,560
     - The second of two back-to-back chunks of layer 0 reads the row before the first one's write.
   * - tracker short, ``BYPASS_NEXT``
     - 13,312
     - Stale row, see counterexample 1.
   * - tracker short, ``BYPASS_LAST``
     - 18,433
     - Stale row, see counterexample 2.
   * - readiness, ``COMPARE`` false
     - 111,840
     - Two responses of entry 0 in consecutive cycles both read the old word, and the committed count ends one short.
   * - readiness, hold at one free place, FIFO of 2
     - 416,143
     - Event FIFO overflow when one merged write finishes entries 0 and 1.
   * - link, ``START_WAITS_IDLE`` false
     - 687
     - The old use's write response is counted after ``XFER_START`` zeroed the entry, see counterexample 5.
   * - link, 3 uses, ``REUSE_DRAINED`` false
     - 88,565
     - A chunk of the first use is written as the third, see counterexample 6.
   * - link, ``CREDIT_INIT_DROPS`` false
     - 2
     - After a net reset the parser returns credits that the transport still holds.

With three uses and ``REUSE_DRAINED`` set, so that an ID is restarted with a generation only while no chunk of that generation is in the network, the parser or the landing buffer, the link model explores 3,207,596 states and fires 9,523,052 rules in 117 s with no error and its liveness proved. ``make model`` keeps two uses to stay well inside the time limit.

Counterexamples
---------------

1. **Short pipeline, bypass from the write register alone.** Chunks of layer 0 enter the tracker in consecutive cycles: sequence 0 (accepted), sequence 0 again (duplicate, no write), and sequence 0 a third time. The third chunk reads the row one cycle before the first chunk's write. When it reaches the compute stage the write register is empty, because the duplicate wrote nothing, so it uses the stale row. With a real stream the same happens to chunk n+2 after a duplicate, or to chunk n+1 two or three cycles behind chunk n after a stall. Bench: ``window`` (an in-order stream on one page with a duplicate between two accepted chunks, and with gaps of one, two and three cycles).

2. **Short pipeline, bypass from the last write of any age.** Chunks of layers 0, 1 and 0 enter in consecutive cycles on slots 0, 1 and 0. When the third reaches the compute stage the write register holds slot 1, while the write of slot 0 is done but was not yet done when the third chunk read. Bench: ``slots`` (chunks of two pages interleaved back to back).

3. **Built pipeline, chunks three cycles apart.** Layer 0 sequence 1 claims slot 0, and three cycles later layer 1 sequence 0 enters for slot 1, then layer 0 sequence 0 three cycles after that. In stage B the last chunk finds that the last write was to slot 0 and registers a match. In the same cycle layer 1 writes back, so in C1 the write-data register holds the row of slot 1, and the chunk takes that row. It misses bit 1, and its write-back would clear it. Bench: ``slots`` (chunks of two pages interleaved at the least spacing).

4. **Built pipeline without forwarding.** Layer 0 sequence 0 is accepted, sequence 2 enters six cycles later and is accepted, and sequence 0 enters again four cycles after that. The copy reads the row in stage A one cycle before the write of sequence 2 lands, so its row lacks bit 2. Here the copy is dropped for lying behind the base, but an accepted chunk in its place would write the row back without bit 2. Bench: ``window`` (an in-order stream on one page at the least spacing, with a duplicate right behind the chunk it copies).

5. **Transfer start without the idle count.** A chunk of the first use is accepted and its write is outstanding. Software restarts the transfer ID, the start takes effect at once, and the write response then adds to the zeroed entry of the new use. Waiting for the transfer's count of accepted but uncounted chunks removes it. Bench: ``apb`` (``XFER_START`` issued while the NoC holds the response of a write of that transfer).

6. **Generation bit reused.** Use 1 (generation 0) sends two chunks and is aborted after one is written. Use 2 (generation 1) is aborted the same way. Use 3 has generation 0 again, and the first use's second chunk, which reached the landing buffer late, is accepted as a chunk of use 3. One generation bit separates only neighbouring uses of an ID. Bench: ``slots`` (three uses of one transfer ID with a stale copy of the first use held back in the transport).

The net-reset recovery also rests on software knowing that a net reset happened, which no register or report shows. The link model takes it as given. Bench: ``reset_net`` (a net reset in mid-chunk, followed by the recovery read of ``WINDOW_STATUS``).

Proposed specification text
---------------------------

For the interface specification, section Admission:

   A chunk that finds its tracker slot free is checked against base 0 and an empty arrival map, and it claims the slot only if it is accepted. Chunks enter the tracker at least four core cycles apart. The compute stage takes the arrival row from the last written row, held in the macro write-data register, when its slot matches, and from the macro otherwise. The pipeline model shows this sufficient. Closer spacing would need forwarding from the last three writes, with the slot state read after the write-back of the chunk ahead.

For the interface specification, section Registers, after ``XFER_START``:

   A transfer ID may be started with a generation only when no chunk of that ID with that generation can still reach the port. Software can meet this by waiting, before a second restart of an ID, until the sender has no copy of the ID's earlier chunks in flight.

For the interface specification, section Registers, on recovery:

   A layer whose ``WINDOW_STATUS`` shows neither the slot holding it nor the layer done has no accepted chunk and is resent from sequence 0. After a ``WINDOW`` report the sender resends the reported sequence and the one at the reported base.

For the report reasons, to make the net-reset recovery possible without a side channel:

   Code 6, ``NET_RESET``, no fields. Raised once by the core side after each net reset, when the net side has returned its credits.
