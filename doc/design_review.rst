Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it. They worked concrete cases through it and recomputed its budgets, and each finding below has the case that fails. A second review of later changes to the architecture added DR-20 to DR-25, a third, of the change from 32 to 64 outstanding entries after the first sign-off, added DR-26 to DR-33, a fourth, of the clock gating of release 1.1, added DR-34 to DR-37, a fifth, of the area recovery of release 1.2, added DR-38 to DR-42, a sixth, of the functional ECO of release 1.3, added DR-43 to DR-47, a seventh, of the base respin with spare cells of release 1.4, added DR-48 to DR-51, an eighth, of the metal-only ECO of release 1.4.1, added DR-52 to DR-56, a ninth, of the 1.25 GHz speed grade of release 1.5, added DR-57 to DR-62, a tenth, of the repair of the rate switch in release 1.5, added DR-63 to DR-69, and an eleventh, of the repair of the clock mux in release 1.5, added DR-70 to DR-75. Every fix is in the Specification and the Interface document. Bench runs are named as in the Specification, section Verification.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A bit error turns sequence 200 into 232, the report names 232, and chunk 200 is never resent.
     - serious
     - Header CRC-32C over the routing fields. A payload failure under a good header is reported with its fields, a header or length failure with its reason only.
     - bench run ``crc``, link model
   * - DR-2
     - At a rate switch the last credit pulse stays high for 5 to 9 ns while the MAC counts it several times, and ``rx_tready`` stays frozen high.
     - serious
     - The select is synchronized on the running net clock. The parser finishes its chunk and holds ``rx_tready`` and ``rx_credit`` low for two cycles before the switch, returns held credits after two cycles of the new clock, and shows the rate in effect on ``rx_rate_ack``.
     - bench run ``rate_switch``, rate-switch netlist test
   * - DR-3
     - A net reset after a header and two payload beats leaves two beats on the stream, and the parser takes the first as a header.
     - serious
     - While ``rx_credit_init`` is high the transport drops the rest of a partial chunk, and its next beat is a header.
     - bench runs ``reset_net`` and ``reset_core``
   * - DR-4
     - A late copy of finished layer 3 claims the slot that layer 35 used and counts against a cleared entry, and a late chunk of an earlier use of a transfer ID is written for the new one.
     - serious
     - A done bit per transfer and layer, and a generation bit per transfer in the header and in ``XFER_START``, both checked before the slot.
     - bench run ``slots``, link model
   * - DR-5
     - After an odd number of accesses a core reset clears the acknowledge toggle, the core replays the last access, and the next read returns stale data.
     - serious
     - A four-phase level handshake. The request resets low, and the core holds its acknowledge high with an error through a core reset and a short wait after it, so the APB side never starts a request that the core is not ready for. Each side waits to see the other idle after a reset, and an access caught by a core reset ends with PSLVERR.
     - bench runs ``reset_core`` and ``reset_apb``
   * - DR-6
     - Responses A, B, A in consecutive cycles make the second A read the word before the first A's write, so the count ends one short and the event never fires.
     - serious
     - Each update is compared with every update in the pipeline and merged or held. Writes go first at the macro, and a short queue sits ahead of ``noc_bready``.
     - bench run ``readiness``, pipeline model
   * - DR-7
     - The last responses of two layers of one word merge into one write that finishes both, and ``evt_`` carries one event.
     - serious
     - An event FIFO of at least four entries. The pipeline holds while fewer than two places are free, and slots are freed one event a cycle.
     - bench run ``readiness``
   * - DR-8
     - Layer 32 claims the slot of layer 0, whose base was 4,096, and every chunk of layer 32 is dropped as a duplicate.
     - serious
     - Sequences start at 0 in every layer, and a claim sets the base and the arrival row to zero.
     - bench run ``slots``
   * - DR-9
     - An entry is busy for the latency plus two cycles, so at a latency of 4 x ``OUTSTANDING`` - 1 the rate is at most 256/257, and with 76 entries or more the drain run never reuses an entry.
     - serious
     - The full-rate bound is 4 x ``OUTSTANDING`` - 2 cycles. A separate run keeps the buffer full and measures the rate at that latency and at 4 x ``OUTSTANDING`` + 16. At 64 entries the workload run's latency of 254 cycles reuses every entry with no spare cycle.
     - bench runs ``throughput`` and ``workload``
   * - DR-10
     - East of the landing row 85.5 um of north edge remain for 83.6 um of macros, each of which needs a pin channel.
     - serious
     - Tracker pair on the north edge, translator pair on the south edge, readiness at about 80% of the width on the north edge, mirrored pairs sharing a channel.
     - placed floorplan and its CI floorplan check
   * - DR-11
     - Two muxes shorten the high phase by about 4 ps at SS, so an annotated netlist breaks the 615 ps floor in every M400 cycle.
     - serious
     - Pulses are measured at the mux outputs in a simulation without cell delays. Duty-cycle distortion is left to the pulse-width check of static timing.
     - rate-switch netlist test, sign-off pulse-width slack
   * - DR-12
     - The grid was sized for 47 mW of macro power while the Liberty charges 56.8 mW in M400, and adding the two would count the macros twice.
     - serious
     - The grid is sized for the Liberty figure, which covers the specification's, and both figures are stated.
     - sign-off power and ir checks
   * - DR-13
     - A net reset moves the landing write pointer from 18 to 0 in one cycle, more than one Gray step.
     - minor
     - The landing and report FIFO pointers are reset by the core reset only, and a net reset keeps landed chunks.
     - bench run ``reset_net``
   * - DR-14
     - A layer's tenth write fails and its last succeeds, and nothing remembers the error.
     - minor
     - 15-bit counts and an error flag in each readiness entry.
     - bench run ``noc``
   * - DR-15
     - The translator macro has no write mask, so loading entry 2k+1 clears entry 2k.
     - minor
     - Software loads a whole word through staging registers.
     - bench run ``apb``
   * - DR-16
     - Chunk n+1 on the same tracker slot reads the row before chunk n has written it.
     - minor
     - Forwarding from the write register to the compute stage.
     - bench run ``window``, pipeline model
   * - DR-17
     - With scan flops, uncertainty, tree OCV and derate, the core cycle leaves about 650 ps for logic and wire at SS, 64 to 87 ps less than the 740 ps planned.
     - minor
     - The design is built to 650 ps.
     - placed timing at SS
   * - DR-18
     - At about 45 cells an entry, the whole range of ``OUTSTANDING`` moves the count by only about 4,300 cells and cannot bring the first synthesis to 48,000.
     - minor
     - Count at the first synthesis, set ``OUTSTANDING`` within 32 to 128 nearest 48,000, and correct the planned size to the measured one.
     - first synthesis and its runs record
   * - DR-19
     - An APB input to an APB output has a budget of -120 ps.
     - minor
     - ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from ``pclk`` registers.
     - sign-off timing of the APB ports

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Chunk 70 of a page with base 5 is dropped beyond the window, the report names 5 in place of 70, and a sender that resends the named chunk never resends 70.
     - serious
     - The report carries the dropped chunk's own sequence in ``rtx_sequence`` and the page's base in the separate field ``rtx_base``.
     - bench run ``window``
   * - DR-21
     - A chunk accepted one cycle before ``XFER_START`` has no outstanding entry yet, so the start goes ahead and the chunk's response later counts into the new use's zeroed entry.
     - serious
     - ``XFER_START`` holds admission and waits until the transfer's count of accepted chunks not yet counted in readiness is zero.
     - bench run ``slots``
   * - DR-22
     - A MAC that changes ``net_rate_sel`` after a chunk's header holds the remaining beats until ``rx_rate_ack`` changes, while the parser waits for the end of that chunk before it switches, so neither moves.
     - serious
     - The ``rx_rate_ack`` rule applies to header beats only, and a chunk already started finishes at the old rate and on the old clock.
     - bench run ``rate_switch``, rate-switch netlist test
   * - DR-23
     - After a header CRC or length report, which names no layer, or after a net reset, software cannot find which chunks to resend, and the affected layer never completes.
     - serious
     - ``WINDOW_SELECT`` and ``WINDOW_STATUS`` give the window base, done flag and slot state of any layer, and each unfinished layer is resent from its base.
     - bench runs ``apb``, ``crc`` and ``reset_net``
   * - DR-24
     - A core reset while the MAC clocks are stopped leaves the net-side pointers as they were, and the core side, once out of reset, takes the stale synchronized write pointer for landed chunks.
     - serious
     - A net-side pointers-reset flag, cleared asynchronously by the core reset and set once the net pointers are reset. The core side treats both FIFOs as empty until it sees the synchronized flag set.
     - bench run ``reset_core``, with the MAC clocks stopped
   * - DR-25
     - The asynchronously asserted synchronizer output fed the functional synchronous resets directly, so on assertion the flops of one state machine could take the reset in different cycles over an untimed path.
     - minor
     - Each reset synchronizer's output passes two further plain flops, and the functional synchronous resets come from the last, so assertion and release are timed paths.
     - sign-off crossings and timing checks, four-state reset check, bench reset runs

.. list-table:: Third review, 64 outstanding entries
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - At 32 entries the worst setup path ran from ``noc_awready`` through the allocation, the busy bits and the lowest-free search to the free-index register, 15 levels and +25.0 ps at SS. At 64 entries the search is one level deeper and the allocation drives twice the enables, so the path would miss by 6 to 40 ps.
     - serious
     - The lowest free entry is held in a register. Its next value with an allocation and without one is computed from registers, with same-cycle reuse after a response kept, and the handshake only selects. The parser does the same for ``rx_tvalid`` and ``rx_tlast``, and the event FIFO for ``evt_ready``.
     - placement report of each handshake input, sign-off slack, bench run ``throughput``
   * - DR-27
     - The unread-input entry named ``noc_bid[5]`` because IDs stayed below 32. At 64 entries that bit is read, so the entry either fails the structure check or hides a dropped bit that maps entries 32 to 63 onto 0 to 31.
     - serious
     - Only ``noc_bid[6]`` and ``noc_bid[7]`` are listed, with the reason given for 64 entries.
     - sign-off structure
   * - DR-28
     - The size table included about 9,000 cells of buffers, repair and clock tree, while the planned size and the sign-off size check count the synthesized netlist with buffers and ties aside. Compared with a finished count, 32 entries looked nearer to 48,000.
     - serious
     - The planned size counts synthesized cells. 64 entries give 47,216 against 45,983 at 32, and 64 is the planned value.
     - ``make size``, sign-off size, RTL freeze record
   * - DR-29
     - The response lookup shares its cycle with the readiness macro address and the merge compare. At 64 entries the binary index gains a multiplexer level and drives twice the selects. Registering the lookup would spend the last spare cycle of the event latency (5 of 6).
     - minor
     - The ID is also registered as a one-hot select, and the lookup is an AND-OR over it. The lookup stays in its stage.
     - placement and sign-off slack, bench run ``workload`` (event latency)
   * - DR-30
     - The throughput run's band of 3 beats per thousand at the computed drop is narrower than one gap of the rate in its window, so a change in warm-up or pipeline depth can move the figure by a gap.
     - minor
     - The rate is measured over a whole number of periods of the computed drop.
     - bench run ``throughput``
   * - DR-31
     - The old core would give 53.0% at 64 entries, at the edge of the floorplan check's tolerance of one point.
     - minor
     - The outline is computed again at 52% from the new netlist and frozen.
     - RTL freeze record, ``make check-floorplan``
   * - DR-32
     - The Interface document gave no range of IDs that the NoC must track.
     - minor
     - IDs are 0 to 63, and bits 7:6 of ``noc_awid`` are zero.
     - Interface document, section Ports; bench NoC model
   * - DR-33
     - At placement ``rx_tvalid`` reached the parser's credit count through 19 levels and ``evt_ready`` the event head through 11, with 45% and 55% of their periods taken outside the block.
     - minor
     - As in DR-26, the next state is computed for each value of the input.
     - placement report of each handshake input, sign-off slack

.. list-table:: Fourth review, clock gating
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - The event FIFO head loads on a select by ``evt_ready``, the worst setup path of release 1.0 (+33.6 ps). Gated, the path would end on the gate's enable, which adds the gate's delay (38 to 62 ps) and a longer setup (64 to 71 ps against 27 to 37 ps for a scan flop), and miss by 30 to 70 ps. The ``rtx_`` output register loads on ``rtx_ready`` in the same way.
     - serious
     - No handshake input (``rx_tvalid``, ``noc_awready``, ``noc_wready``, ``noc_bvalid``, ``evt_ready``, ``rtx_ready``) reaches a gate enable. The enable is the load condition with the handshake's term replaced by the OR of its outcomes, and the handshake still selects the D value.
     - sign-off slack (setup from every handshake input, gating checks), equivalence proof against release 1.0
   * - DR-35
     - Each memory clock pin was driven by a copy of its leaf buffer, with 51.4 ps of margin on core insertion, 55.1 ps on core skew and 33.8 ps on net skew. A gate added beside the pin adds 44 to 80 ps, more than the net skew margin, and balancing the tree to it moves the excess into insertion. At FF it adds 25 to 35 ps to the hold that the macro inputs need.
     - serious
     - Each memory gate replaces the leaf-buffer copy and is fed from that leaf's parent. Register gates are leaf drivers, with the tree balanced at their outputs. The clock targets are judged, memory pins counted, at the first tree of the gated design, before routing.
     - ``make clock-figures`` at the first tree and at sign-off, sign-off hold at FF
   * - DR-36
     - 71 memory clock pulses per chunk at 2.69 pJ and one chunk per five net cycles give about 31 mW of memory power. Memory gates alone bring the workload to about 59 mW and idle to at most 28 mW, so targets of 64 mW and half of release 1.0's idle power would not need the register gates, which carry the timing and tree risk, or show what they save.
     - serious
     - With the port idle and every clock running, total power is at most a quarter of release 1.0's, and register plus clock-tree power at most half of release 1.0's, measured the same way on both layouts.
     - sign-off power on the workload and on the idle window, for release 1.0 and release 1.1
   * - DR-37
     - The plan put each memory gate on the macro's west edge, but 11 of the 13 macros are mirrored, with their pins on the east edge, and the pin channels are 5 um wide under a soft blockage.
     - minor
     - Each memory gate is placed and fixed by script beside its clock pin, on the pin face.
     - ``make check-floorplan``, placed picture

.. list-table:: Fifth review, area recovery
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-38
     - The landing descriptor's gate opens on ``available`` and the bank loads on ``available & (~desc_valid | desc_ready)``. With three chunks landed and the tracker busy for one cycle, a descriptor without its hold select takes slot k+2 over the waiting k+1, which is never written nor reported, and its layer event never comes. The tracker's write data (gate ``writeback_early``, load ``writeback``) would forward a zero row to a duplicate, write it twice and raise the page's event early.
     - serious
     - Every bank whose enable is a superset of its load condition keeps its select. The Specification lists every gated bank with its enable, load condition and decision, and a select goes only where the two are the same signal or equal by Boolean identity.
     - bench workload and throughput runs, ``make equivalence-release`` and ``make equivalence-paired``, with the select removed from the landing descriptor as the bad input (``make equivalence-select-fault``)
   * - DR-39
     - One don't-use list for every stage, with ``ICG*`` barred for synthesis, would fix the 389 gates at ``ICGx4`` through repair, which measured about 25 ps more core insertion at the first tree of release 1.1.
     - serious
     - Two lists. The layout list serves every stage after synthesis and does not bar ``ICG*``. Synthesis uses the same list plus ``ICG*``.
     - count of gate masters after repair, ``make clock-figures-cts``
   * - DR-40
     - Release 1.1.1 runs at 52.76%, so an outline recomputed at exactly 52% with no saving is 203.040 x 126.900 um (25,766 um2), larger than the frozen one. The break-even saving is about 2.5%.
     - serious
     - The outline is frozen again only if it shrinks, and the die-area goal is then lowered to it and never raised.
     - outline printed by the floorplan script at the new freeze
   * - DR-41
     - A 5% saving shortens the die by under 1%, and release 1.1's records show net skew at the first tree moving by 40 ps and more with gate handling alone, so a smaller outline cannot be expected to meet the first-tree figures.
     - serious
     - The clock targets stay on the routed and extracted tree. The first-tree figures stay listed unless a tree change, with its own run, meets them.
     - ``make clock-figures`` and ``make clock-figures-cts``
   * - DR-42
     - The 12,450 cells with one net on two inputs are the mapper's area choice (AO32x1 with two inputs tied is 0.117 um2, the AO22x1 that it stands for 0.131 um2), and lifting the xp bar would not remove them.
     - serious
     - The ties are not treated as an area cause. The xp and x1p5 groups are judged on their own, by reason and by a routed trial.
     - area split at synthesis before and after, ``make views-check``
   * - Lesser
     - The landing entries, the tracker tags and bases, the outstanding entries and the translator address also open on supersets. Removing a select makes direct paths from Q to D that may need hold buffers. The ``*xp*`` pattern also bars the hold buffers ``HB*xp67`` and the small inverters.
     - minor
     - Those banks keep their selects, the final cell area is recorded with the synthesized one, and the cells that repair and the ECO may use for hold are stated in the tool notes.
     - Specification table of gated banks, run record of release 1.2

.. list-table:: Sixth review, functional ECO
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-43
     - The plan added bench runs for the clear cases, but the bench already has twelve runs, the limit of the sign-off command, and an extra bench does not count at a release, so the ECO's design check would fail.
     - serious
     - The clear cases are steps of the ``apb`` and ``reset_core`` runs. The ``workload`` run stays as it is, because the idle window is cut from it.
     - sign-off design and bench checks on the patched RTL and on the ECO netlist
   * - DR-44
     - The plan carried every own check of release 1.2 to the ECO, the proofs against releases 1.0 and 1.1.1 among them. After one accepted chunk a write to 0x050 clears ``stat_count[0]`` while the reference keeps 1, so the proof fails on the ECO, and run on release 1.2's netlist it proves nothing about the ECO.
     - serious
     - The release proofs stay in release 1.2's run. A copy of the patched RTL with the clear strobe tied to zero is proved equal to the RTL of b77a24c, and the own checks that carry over to the ECO are named.
     - the tie-off proof in ``make signoff``, which must fail with the strobe live
   * - DR-45
     - A clear that meets a count pulse in the same core cycle cannot be seen at the ports, because the request reaches the core through a synchronizer from the asynchronous ``pclk``. A design that loses the pulse looks like a correct one whose request came a cycle later, and a bench that sees only the ports passes on it.
     - serious
     - The Interface document gives the rule at the ports (after the write the counter holds at least the events after ``apb_pready`` and at most those after ``apb_psel`` rose) and the same-cycle rule as the register's behaviour. A concurrent assertion with a cover in the register block checks the same-cycle rule in every run.
     - assertion ``clear_counts_pulse`` and cover ``clear_meets_pulse`` in the bench runs, mutants on the patched RTL
   * - DR-46
     - The plan started the frozen table at release 1.2's final database, which the router writes in a form that neither the sign-off command nor OpenROAD reads, so the frozen check could not run and would fail.
     - serious
     - The frozen table starts at release 1.2's final DEF, and the ECO passes layouts between tools as DEF.
     - sign-off frozen check on the ECO
   * - DR-47
     - The plan replaced the fan-in cone of the result data and the whole cone of each counter bit. A write already returns zero data, so the result data does not change, and its cone (the read multiplexer over eleven words, about 150 to 250 cells) and the five 32-bit incrementers (about 300 to 400 cells) would be replaced for nothing, with hold buffers on top, against a budget of 550 added cells.
     - serious (estimate)
     - The result data is left out, only cells that differ are added and the incrementers stay. The size of each changed cone in the patched synthesis is recorded.
     - frozen figures of the ECO's sign-off, run record of the ECO

Not checked by the sixth review: the Specification, the RTL modules other than the APB decode, the constraints, the flow hooks other than the hold ECO, whether the frozen placement check counts fill cells that are removed and replaced, setup and hold on the new paths, and the run time of ``make signoff`` with the ECO.

.. list-table:: Seventh review, base respin with spare cells
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-48
     - The respin kept release 1.2's flow, which gives each pin group only a region on its edge, while the pin placer sets each pin from a placement of the netlist (``rx_tdata[190]`` stands alone at 3.468 um on the west edge). With the counter clear the netlist has 41,934 cells against 41,915, so placement and pin positions come out anew, and a single moved pin breaks the LEF comparison and the chip's floorplan.
     - serious
     - Every signal pin is placed and fixed at its release 1.2 position before placement, from a pin table that a committed script writes from release 1.2's final DEF. The table is committed with its generator and says so.
     - comparison of the LEF's pins and obstructions with release 1.2's
   * - DR-49
     - Spares made in the hook after global placement would be in the placed netlist that CI proves against the synthesized one register by register. About 80 spare flops have no partner there, as the lockup latches had none, so the proof and its bad input end undecided on every landing. Both scan scripts also expect every scan flop on a chain.
     - serious
     - The spares are made after placement and ahead of the tree builder, so the proved netlist does not hold them. Both scan scripts list the spare flops by name, with the reason.
     - CI's placed proof and its bad input, scan shift and floorplan checks on the final netlist
   * - DR-50
     - The targets carried over every own target of release 1.2, its proofs against releases 1.1.1 and 1.0 among them. With the clear in the RTL a counter write completes without PSLVERR where both earlier releases answer it with PSLVERR, as release 1.3's proof with the live strobe showed at ``apb_pslverr``, so ``make signoff`` would end with status 1.
     - serious
     - The proofs against releases 1.1.1 and 1.0 stay with release 1.2. The tie-off proof against release 1.2's RTL is release 1.4's release proof.
     - ``make equivalence-tieoff`` and its bad input ``make equivalence-tieoff-fault`` in ``make signoff``
   * - DR-51
     - The base was taken as release 1.2's files (b77a24c) with the patch, but the testbench's window step of 8618183 came after b77a24c and the patch was cut against it. The patch still applies to b77a24c's files with shifted hunks, so the comparison either fails on those lines or loses the run that sets bits 7 to 14 of a reported base.
     - moderate
     - The base is the frozen files of 7fa058a with that commit's patch.
     - ``make rtl-base`` and its bad input ``make rtl-base-fault``
   * - Lesser
     - The spare flops need D, SI and SE tied, so that a register made from one can join a chain in metal. The memory clock gates stand beside the memory clock pins, in the north channels. An interior island's area is covered by its neighbours, so taking one out would not fail the distance check. Release 1.2's first tree had 3.7 ps of margin on core insertion.
     - minor
     - The spare flops are scan flops with D, SI and SE on the tie net. The distance rule counts flip-flops and latches and leaves clock gates out, and its bad input takes out the north-east corner island. The clock targets are judged on the routed tree, and a flow setting changes only where a figure of the new layout calls for it, with the reason in the run record.
     - ``make check-spares`` and ``make check-spares-fault``, ``make clock-figures`` and ``make clock-figures-cts``, run record of release 1.4

Not checked by the seventh review: how the equivalence checker treats a register that drives nothing, how many pins the pin placer would have moved, the clone depth that CI uses, and the timing, IR drop and congestion of the new layout.

.. list-table:: Eighth review, metal-only ECO
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-52
     - The kit's scan flop has no reset pin, so the D net of ``stat_accepted`` already carries the reset (``!rst & writeback``). New logic fed from that net, the report push and ``c3_valid`` computes ``c3_valid & (rst | !writeback) & !push``, which is 1 in the first cycle of a core reset while an accepted chunk is in stage c3, where the patched RTL gives 0. The counter is held in reset in that cycle, so the bench and the gate simulation pass, and the fault would first show in sign-off's equivalence check after routing.
     - serious
     - The new logic takes the reset from the reset net itself, not through a neighbour's D net. The connected netlist is proved against the patched RTL before routing.
     - the pre-route proof of the connected netlist, sign-off equiv and rtl checks on the ECO
   * - DR-53
     - Release 1.4's final DEF carries none of the flow's routing obstructions, and four spare grid points stand 1.5 to 2.4 um outside the keep-out's edges. A changed net from one of those islands to a register on the far side takes its shortest path through the keep-out on M2 to M4, and the frozen layers, the mask XOR, DRC and the LEF comparison all pass on it.
     - serious
     - The scratch routing session creates the keep-out's M1 to M4 obstructions and the closed M5 tracks along the memory pin edges before it routes.
     - the views report on the ECO's GDS, with no M1 to M4 shape inside the keep-out
   * - DR-54
     - The new function needs ``c3_valid``, which also reaches the issue gate, the occupancy sum and the queue enables and may be wired on M6 or M7. The router routes a net that gains a pin again whole, so held to M1 to M5 it loses its upper segments, and the frozen layers and the mask list then show M6 or M7 changed.
     - serious
     - Only nets wired on M5 and below are chosen as inputs of the new logic. A check before routing lists the layers of every changed net in the start DEF and fails on any above M5.
     - the pre-route layer check and its bad input on M6, then sign-off's frozen check and the mask XOR
   * - DR-55
     - A chunk whose layer completes while it is in the tracker is now counted, but it enters the tracker in a cycle set by a pointer synchronized from the net clock, so the ports cannot show whether it was written or dropped. The Interface document had no row for this meeting and still said that drops for the generation or done bits are not counted, so a bench written from it could predict neither counter.
     - moderate
     - A row in the Interface document, section Requests that meet: written or dropped is free, and once one chunk of the layer is dropped every later one is too. The section Admission gives the new counting.
     - the late-chunk step of bench run ``slots``, which checks both counters against the model with the outcome resolved, and the cover ``c3_meets_completion``
   * - DR-56
     - ``ID`` reads 0x4B565831 in every release, so software cannot tell release 1.4 from release 1.4.1, nor which definition of ``CNT_DUPLICATE`` it reads.
     - moderate
     - A revision field in ``STATUS[7:4]``, 0 up to release 1.4 and 1 from release 1.4.1, placed where the metal change is smallest.
     - a bench step that reads ``STATUS``, and the own proof against release 1.4's netlist, which names the field's read data among the changed points
   * - Lesser
     - ``c3_duplicate`` is unread in the patched RTL, so synthesis drops it while the ECO's netlist keeps it. The old driver of a D input may be a hold buffer. A DEF streamed from another folder loses its signal vias. A mask XOR with a bad input on M6 alone would not show that a base-layer change is caught. A run whose goals read frozen figures fails without the frozen check.
     - minor
     - The run record says how sign-off treats the kept register. The ECO script checks the old driver before it disconnects it. Both GDS files are streamed from the flow's results folder. The XOR has a second bad input on a base layer, and the frozen layers run from V5 to the top of the stack. Every run of the ECO whose goals read frozen figures includes the frozen check.
     - run record of release 1.4.1, the mask XOR and its bad inputs, the ECO's own proof with a gate changed elsewhere as a bad input

Not checked by the eighth review: where ``stat_duplicate`` and its input nets are placed, which islands are nearest, the layers of the candidate nets, the driver of the D pin, the slack of the new path, whether the report push survives synthesis as one net, the time of CI and ``make signoff`` with the ECO, the mutants drawn on the changed line, and the protocol models.

The ninth review read the plan of the 1.25 GHz grade against the sources of release 1.4.1. A bench run at 800 ps on those sources gave the failing case of DR-57.

.. list-table:: Ninth review, 1.25 GHz speed grade
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-57
     - The throughput run drives the MAC clock at a fixed 0.65 ns, so the port gives a chunk every 3.25 ns. At 888.8 ps the core drains one every 3.56 ns, but at 800 ps every 3.2 ns, so the run measures the port and fails with a steady rate of 984 per thousand at a latency of 254 cycles. The frozen bench could then never pass.
     - serious
     - Before the freeze the run's port period follows the core period, with five net cycles well under four core cycles, and the run prints its port period. The bound of 990 stays.
     - the bench passing at 800 and 888.8 ps, with the throughput run's port period in its log, in the run record of the grade's bench
   * - DR-58
     - The idle window of the power check is fixed at 2,380 to 2,455 ns. At 800 ps the fixed core-cycle waits before the quiet gap shrink and the gap is 76.8 ns long, so it starts about 40 ns earlier, and the closing register reads fall inside the window. The idle goals would be judged with APB accesses crossing into the core.
     - serious
     - The window of the grade is taken from the 800 ps workload run's own log. An own check of the trace fails when a stream beat, a NoC handshake or an APB access falls inside it.
     - ``make idle-trace`` and its bad input ``make idle-trace-fault``, a window that holds an APB access, and later the idle power check on the grade's layout
   * - DR-59
     - The floorplan check holds the synthesized cells and memories to 52% of the fixed core area within one point. Release 1.2 measured 51.9%, which leaves about 240 um². One added stage on the 512-bit W path takes about 187 um², and 1% of growth elsewhere from a tighter synthesis about 63 um², which gives 53.04%.
     - serious
     - A starting utilization of at most 53% is a stated budget of the grade. Every synthesis setting and RTL change is judged against it, and it is checked at every synthesis. Repair during layout is not counted.
     - the floorplan check in CI on the 800 ps synthesis, and the area of each change in the run record of the grade's first placement
   * - DR-60
     - The plan gave full rate up to 204.8 ns of NoC latency, but the bound is 4 x 64 - 2 = 254 cycles, 203.2 ns. At 255 cycles the rate is 996 per thousand.
     - minor
     - The Specification gives 254 cycles and 203.2 ns.
     - the full-rate half of bench run ``throughput``, at 254 cycles
   * - DR-61
     - The old period is written into the project's own benches and make targets. The cover build passes ``+period_ns=0.8888``, the scan shift and reset benches toggle the core clock every 0.4444 ns, and the rate-switch bench takes the bench's default of 0.8888 ns, so coverage and the rate-switch test would be measured at the old period.
     - minor
     - Every own bench and make target takes the core period from the design description.
     - each own bench printing the period that it ran at, with 0.800 ns in the run record
   * - DR-62
     - The plan counted the east input budget as falling from 355.5 to 320 ps, which is the outside's share. The block's share falls from 533.3 to 480 ps, 50.6 ps after the smaller uncertainty, and a north path's by 37.3 ps. From release 1.2's placement figures ``noc_wready``, whose path is mostly the enable tree to the 512 beat flops, ends about 10 ps short and ``evt_ready`` at about +7 ps, besides ``noc_awready`` about 20 ps short.
     - minor
     - The derivation is corrected in the Specification, section Port budgets, and these ports are listed among the path classes of the first placement.
     - the table of port paths at 800 ps in the run record of the grade's first placement

Not checked by the ninth review: hold at FF with SLVT cells, the clock gate enables and the crossing bounds at 800 ps, for which no figures per path exist yet.

The tenth review read the requirements, the interface and the specification on the rate switch, and the parser and clock mux of the repair's first form, in which the switch started only at an edge with ``rx_tvalid`` low and the MAC was to judge the present value of ``rx_rate_ack``. It worked cases in a testbench of its own with a MAC that raises each chunk on its own clock. DR-63 and DR-69 are the faults that started the repair.

.. list-table:: Tenth review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-63
     - At 400G with ``rtx_ready`` low and payload-CRC failures filling the report FIFO, the MAC raises a header on ``net400_clk`` and holds it, and then sets ``net_rate_sel`` to 0. The parser left its drain state because no chunk had started, switched to ``net200_clk`` under the waiting header and took it there. The chunk came out as ``HEADER_CRC`` and later chunks were cut at the wrong beats. The same happened when ``net_rate_sel`` was changed and changed back before ``rx_rate_ack`` followed. Releases 1.0 to 1.4.1 have the fault.
     - serious
     - The switch starts with no chunk open, ``rx_rate_ack`` takes the new rate at that edge, and a header seen at the next edge is taken whole on the old clock before the mux switches (Specification, section Rate switch).
     - the steps of bench run ``rate_switch`` with a header waiting on a full report path and with changes taken back, also in the rate-switch netlist and hand-off tests
   * - DR-64
     - In the first form of the repair, a MAC that samples ``rx_rate_ack`` at its clock edge sets ``net_rate_sel`` to 0 at edge 311 of ``net400_clk`` and back to 1 at edge 314, and raises a header at edge 314, where it still reads 1. The parser, whose synchronized select still reads 0 and whose ``rx_tvalid`` was low, starts the switch at the same edge and takes two beats of that chunk on ``net200_clk``. The rule on the present value of ``rx_rate_ack`` asked the MAC to react within the cycle, which the port budgets (an output valid at 55% of the period, an input needed at 45%) rule out.
     - serious
     - The timing of ``rx_rate_ack`` is stated for a MAC that samples it with a register on each rate's clock and through a two-flop synchronizer on the same clock, and raises a header at a rate only while both copies name it. The parser takes a header seen one edge after the change at the old rate.
     - the review's sweep of pulse widths of 1 to 6 edges and header delays of 0 to 4 edges in both directions, 60 cases, and bench run ``rate_switch`` with a MAC model that samples in this way
   * - DR-65
     - The first form's advice for a MAC that decides from a registered copy counted its hold-off on the clock in effect, which the MAC cannot see during a switch, and 10 of 24 random runs of the review lost a chunk.
     - moderate
     - Withdrawn with DR-64. No hold-off is needed.
     - the review's random runs with the repaired parser, 9 runs of 67 to 86 switches, with no chunk lost
   * - DR-66
     - During a net reset the rate mux takes ``net_rate_sel`` straight from the pin. A pulse of 2.9 to 6.6 ns on it lets one side of the mux start while the other side is still turning back on, and gives low phases of 34 to 493 ps at both mux outputs (17 of 200 pulse widths in the review's sweep). The fault is in the reset path of the clock mux, since release 1.0.
     - moderate
     - The mux itself is mended, since any select that changes back before a switch has ended opened both gates. Each side has a busy flip-flop that the other side reads before it claims the output, and reads the other side's once more one edge after its claim (Specification, section Clock muxes). The select may change at any time.
     - bench run ``rate_switch`` with pulses of ``net_rate_sel`` inside net resets under traffic and every phase measured at both mux outputs, ``make rate-switch-netlist`` and ``make rate-switch-handoff``
   * - DR-67
     - The interface gave the end of a switch as two cycles of the new clock, and the parser returns to its idle state at the fourth rising edge of the new clock after the mux has switched.
     - minor
     - The Interface document and the Specification give the fourth edge.
     - the review's count over 109 switches, all at the fourth edge
   * - DR-68
     - During the hold and the mux change, a header at the new rate reaches the parser's next-state selects while the old clock still clocks them. Both selected values are equal there, but the crossing is not timed.
     - minor
     - ``rx_tvalid`` selects a next state only in the check and take states, where it comes from the running clock.
     - the RTL, and the bench run ``rate_switch``
   * - DR-69
     - The MAC model of the bench and of the rate-switch tests asked for a speed change only while no header was raised or after a header had been taken, never on the last beat, and never took a change back before ``rx_rate_ack`` followed. The requirement's evidence and the hand-off test passed on a design with DR-63.
     - serious
     - The MAC model asks for changes at every point that the interface allows, counts the changes that met a waiting header and those taken back, and fails when either count is zero.
     - bench run ``rate_switch``, ``make rate-switch-netlist`` and ``make rate-switch-handoff``

Not checked by the tenth review: a netlist with delays or metastability, the timing of the new ``rx_tvalid`` paths, the 615 ps floor against the duty cycle of real MAC clocks, and a core reset with the MAC clocks stopped.

The eleventh review read the requirements, the interface and the specification on the clock muxes and the rate switch, and the first form of the mended mux, in which only side 1 looked at the other side's busy flip-flop a second time. It worked cases in testbenches of its own: random select pulses of 1 ps to 30 ns at every clock pair of the four muxes, changes taken back after every delay in 37 ps steps, unknown and random start states, the scan side's clear, and the clock and reset block with the parser under reset sweeps. A divergence between a claim flip-flop and its busy flip-flop was modelled as a 30 ps delay of the busy flop's input.

.. list-table:: Eleventh review
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-70
     - Side 0's claim and busy flip-flops sample the same foreign net. Where they resolve apart at the edge at which side 1's busy flop falls, side 0's busy flop rises one ``net200_clk`` edge late, and side 1's second look, one ``net400_clk`` period after its claim, misses it. Both gates open, with phases down to 8 ps in 11 of 13 such dips of the select.
     - moderate
     - Side 0 also reads side 1's busy flip-flop a second time, one edge after its claim, and gives way.
     - the review's 135 dip runs under the delay model and its random runs, with no short phase
   * - DR-71
     - A domain's reset pin clears the ``scan_clk`` side of its scan mux at once. If ``scan_mode`` falls with the pin low while ``scan_clk`` is high, or the pin falls during the scan side's release, the functional side starts while the scan side's last pulse is held whole, and the net root shows a low phase of 260 ps (283 ps at the core root). The clear has worked this way since release 1.0.
     - moderate
     - None in this release, which mends the select path only. The integration notes, section Test mode, ask for ``scan_clk`` to be low whenever the clear can take effect.
     - the review's scan mux bench; listed as open
   * - DR-72
     - At the end of a net reset the rate mux's select moves from the pin to the parser's request, which was loaded from the synchronized pin. A pulse of the pin in the last few nanoseconds of the reset changes the request and back, the running side drops one pulse about three edges later, and the parser has already left its change state with ``rx_tready`` and ``rx_credit`` high. The MAC then counts one credit twice. Releases 1.0 to 1.4.1 have the same fault.
     - serious
     - The parser's change state also waits until four edges after the request was last written, which a normal switch always passes before its acknowledge follows.
     - the review's reset sweeps with pulses of 0.6 to 6 ns and its random runs, and bench run ``rate_switch`` with pulses near the end of net resets
   * - DR-73
     - A root parked on a ``scan_clk`` that stopped high stays high when ``scan_mode`` falls and the reset pin is asserted, because the held pulse cannot be ended without cutting it short.
     - minor
     - The integration notes ask for ``scan_clk`` to stop low.
     - none
   * - DR-74
     - From a random power-up state both gates of a mux can be open for up to 3.6 ns before the mux settles.
     - minor
     - The Specification states that the 615 ps floor holds from the first settled switch, with the resets held at power-up.
     - the review's 64 random starts, with no short phase after 3.6 ns and no deadlock
   * - DR-75
     - The sign-off configuration's crossing entries, the netlist fault of the rate-switch test and the Specification named flip-flops of the former mux.
     - minor
     - The crossings, the fault and the documents name the flip-flops of the mended mux.
     - the sign-off's crossings check and ``make own-checks-fault``

Not checked by the eleventh review: a netlist with delays, real metastability beyond the delay model, static timing of the new paths, traffic in its reset sweeps (the loss in DR-72 is inferred from the handshake levels at the MAC's edges), and the duty cycle and jitter of real clocks.
