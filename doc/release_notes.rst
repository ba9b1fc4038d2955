Release notes
=============

Release 1.5 (in progress)
-------------------------

Release 1.5 is a speed grade of the block with ``core_clk`` at 1.25 GHz (800.0 ps) in place of 1.125 GHz. Every other clock, mode, port, register and cycle of behaviour is that of release 1.4.1, except the rate switch and the clock muxes, on the same outline, pins, keep-out and memory places, so that the chip can take it in the same slot. At one W beat per core cycle the NoC rate becomes 80 GB/s, and full rate holds up to a write latency of 254 core cycles (203.2 ns). ``pclk`` must run above about 121 MHz. Its layout closes at 800 ps: ``make signoff`` at commit c1920d6 gave SIGNOFF PASS in M400, M200 and SHIFT, and its release run SIGNOFF PASS (record 20 of 20). Release 1.5 is not signed off, because one own target is not met: a LEF equal to release 1.2's, which gains obstructions on the SLVT implant layers. Release 1.4.1 (commit a661d56) is the last signed-off release.

The sources now hold the following.

- The patch of release 1.4.1, folded into the RTL, the reference model and the testbench. ``eco/``, the metal-only ECO stages, their configuration (``kvx_rx-eco``) and their checks have left, together with the tie-off proof against release 1.2, and release 1.4.1 is rebuilt from its own commit. ``make rtl-base`` holds the RTL, the memory and protocol models and the reference model to the files of a661d56 with its patch.
- The sign-off level ``kvx_rx_fast`` (``signoff/kvx_rx_fast.toml``, with the idle variant ``kvx_rx_fast_idle``), whose locked limits are those of ``kvx_rx`` with ``core_clk`` at 0.800 ns and 24 ps of setup uncertainty. The limits of ``kvx_rx`` are kept unchanged for release 1.4.1.
- Constraints in which every figure that follows the core period comes from one variable, ``core_period``: the core setup uncertainty, the east and north port delays, the crossing bounds of the core domain and the bounds on the reset inputs, now 800 ps.

- The testbench at any core period. The throughput run's port clock runs at 0.6 of the core period and the run prints it. Every run, own bench and make target takes the core period from the design description and prints it. Waits that follow the port or ``pclk`` are counted from those clocks. The slots run sends a chunk beyond its window that can meet its layer's completion, and the reset_core run cuts a counter write with a core reset. The bench passes at 800 and 888.8 ps with 1000 beats per thousand cycles and an event latency of 5 cycles, and it is frozen from here on, before any timing work.
- The idle window of the grade, 2,315 to 2,375 ns, taken from the 800 ps workload run and checked on its port trace (``make idle-trace``).
- SLVT for logic cells in synthesis and layout, at most 32% of cells.
- The repaired rate switch. Releases 1.0 to 1.4.1 can switch the net clock under a header that the MAC raised on the old clock and is waiting on ``rx_tready``, for example with the report path full, or after ``net_rate_sel`` was changed and changed back before ``rx_rate_ack`` followed. That chunk is then taken on the new clock, comes out as a ``HEADER_CRC`` drop, and later chunks are cut at the wrong beats. From this release ``rx_rate_ack`` takes the new rate when a switch starts, a header raised up to that edge is taken whole on the old clock, and the MAC judges ``rx_rate_ack`` by a register sample and a two-flop synchronizer on each rate's clock (Interface document, section Rate switch). The ``rate_switch`` bench run, the rate-switch netlist test and the hand-off test now change ``net_rate_sel`` under a waiting header, on every beat and back and forth before ``rx_rate_ack`` follows.
- The repaired clock mux. In releases 1.0 to 1.4.1 a glitch-free mux whose select changes back before a switch has ended can open both of its gates. During a net reset the rate mux follows ``net_rate_sel`` directly, and a pulse of 2.9 to 6.6 ns on that pin there gives phases far under 615 ps at the outputs of the rate mux and the net scan mux. From this release each side of the mux has a busy flip-flop that the other side reads before it claims the output, so the select may change at any time (Specification, section Clock muxes). The three scan muxes use the same module. The ``rate_switch`` bench run, the rate-switch netlist test and the hand-off test pulse ``net_rate_sel`` inside net resets under traffic and measure every phase at the outputs of both muxes.

The final layout at 800 ps has setup slack of +34.1 ps and hold slack of +12.2 ps over every mode and corner, 27.61 mW at the workload, 0.44% of IR drop and a starting utilization of 51.90% of the 53% budget. Once the clock tree is built, the core scan mux is moved halfway from the ``core_clk`` pin toward the core tree's root buffer, which brings core insertion to 347.0 ps at the first tree and 318.9 ps routed. The timing models are written with each input of a gate timed on its own, as the sign-off's timer does, and agree with flat timing of the block within 0.96 ps. The spare stage puts a memory channel's island halfway between its lowest and highest register, so that every register of this layout lies within 25 um of an island. The run records of the grade's bench, its first placement, the rate-switch repair, the clock mux repair and the first tree and timing models give the figures. The budgets that the layout must meet are derived in the specification, sections Timing and Area budget.

Release 1.4.1
-------------

Release 1.4.1 changes what ``CNT_DUPLICATE`` counts and adds a revision field to ``STATUS``. It is an ECO in the metal layers alone on the routed layout of release 1.4 (commit f7d1f39), made with that layout's spare cells. No cell is added, removed, moved or resized, and the base layers, the clock tree, the pins and the supply mesh are those of release 1.4.

For software, ``STATUS[7:4]`` reads 1 from this release and 0 in every earlier one, and ``STATUS[0]`` is still the core-in-reset flag. Where the revision reads 1, ``CNT_DUPLICATE`` counts every chunk that the tracker drops without a report: duplicates, chunks of another generation or of a done layer, and chunks whose layer completes while they are in the tracker. Where it reads 0, the counter holds duplicates alone. A chunk that meets its layer's completion is either written and counted in ``CNT_ACCEPTED`` or dropped and counted in ``CNT_DUPLICATE``, and which one is free at the ports. Once one chunk of a layer has been dropped in this way, every later chunk of that layer is dropped too. The Interface document, sections Registers and Requests that meet, gives the rules. Every other register, port and cycle of behaviour is that of release 1.4.

The masks to order are M2, M3, M4 and M5 and the vias V1, V2, V3 and V4, from the layer-by-layer XOR of release 1.4's GDS and this release's (``make eco-mask-xor``). M1, every base layer and everything from V5 up are unchanged. The outline, the pins, the LEF, the ports, clocks and arcs of the timing models and the floorplan are those of release 1.4, so the chip's floorplan does not change. The values in the timing models and the SPEF are the ECO layout's.

The RTL, testbench and flow of release 1.4 are not edited. At commit a661d56 the change is a patch in ``eco/`` that make applies to a copy, and ``make signoff`` rebuilds release 1.4, signs it off, applies the ECO to its final DEF and signs that off in the ECO's own configuration. The specification at that commit, section Metal-only ECO of release 1.4.1, describes the method and the checks. Six spare gates of islands 21 and 22 are used (``eco/spares_used.txt``), 17 nets are routed again, and no spare flop is used. From a fresh clone at commit a661d56, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.4 and the ECO in one make: release 1.4 gave SIGNOFF PASS (29 passed) and its release run SIGNOFF PASS (30 passed), the ECO gave SIGNOFF PASS (30 passed) and its release run SIGNOFF PASS (31 passed: the frozen table with no cell added, removed, moved or resized and 17 nets routed again, the fault caught, record 20 of 20), and every own check of both releases passed. Setup slack at SS is +33.2 ps against release 1.4's +29.8 ps, and hold, power (25.12 mW) and IR drop (0.56%) are those of release 1.4. Release 1.4.1 is signed off at commit a661d56. The run record of release 1.4.1 gives the figures.

Release 1.4 is commit f7d1f39 and release 1.4.1 commit a661d56. The Integration document, section Earlier releases, gives how each release is rebuilt.

Release 1.4
-----------

Release 1.4 has the function of release 1.3, with the counter clear now in the RTL. The RTL, the testbench with its reference model, the memory models and the protocol models are the frozen files of commit 7fa058a with that commit's release 1.3 patch applied, and nothing else. No port, register map entry or cycle of behaviour differs from release 1.3. The RTL and the synthesis script are those of release 1.3's patched synthesis, so the synthesized netlist is the same, 41,921 cells by the sign-off size check.

The layout is a new spin of the base layers on release 1.2's outline (193.104 x 120.690 um), keep-out and memory places. Every signal pin is placed and fixed at its release 1.2 position before placement, from ``flow/pins_release_1_2.csv``, which ``scripts/pin_table.py`` writes from release 1.2's final DEF. The LEF equals release 1.2's in pins and obstructions, so the chip's floorplan does not change. Spare cells are added after placement and ahead of the clock tree, in islands of 15 cells on a grid of about 20 um and in the memory channels that hold read registers (specification, section Spare cells), so that the next change, release 1.4.1, can be made as an ECO in the metal layers alone on this layout. The spare flops are clocked from the ungated trees and are on no scan chain.

The ECO stage of release 1.3, its patch and its make targets are removed, and release 1.3 is rebuilt from its own commit. The proofs of release 1.2 against releases 1.1.1 and 1.0 stay with release 1.2, because a counter write now completes without PSLVERR where both earlier releases answer it with PSLVERR. In their place the tie-off proof of release 1.3 is the release proof.

The new checks are ``make check-spares`` (every island complete with its masters, its inputs tied and its outputs open, and every flip-flop and latch within 25 um of an island), ``make equivalence-tieoff`` (the RTL with its clear strobes tied to zero proved equal to release 1.2's RTL), ``make rtl-base`` (the design files against 7fa058a's with its patch) and ``make lef-release-1.2`` (the LEF against release 1.2's, rebuilt from its commit). Their bad inputs are ``make check-spares-fault`` (the north-east corner island taken out), ``make equivalence-tieoff-fault`` (the strobes live, which must fail at ``apb_pslverr``), ``make rtl-base-fault`` (one file edited) and ``make lef-release-1.2-fault`` (one pin moved by a track). The scan shift check and the floorplan check's scan group list the spare flops by name.

The layout holds 42 islands (35 on the grid and 7 in memory channels), 630 spare cells and 80.8 um² (0.92% of the cell area), and every register lies within 21.63 um of an island. From a fresh clone at commit f7d1f39, ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29 passed, the clear-enable fault caught), the release run in the same make gave SIGNOFF PASS (30 passed, record 20 of 20), and every own check passed. The views check passes on this layout, so the arc of ``noc_awready`` that releases 1.2 and 1.3 missed by 8.2 ps is no longer open. The run record of release 1.4 gives the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3
     - Release 1.4
   * - Setup, M400 and M200, SS
     - at least 0
     - +31.5 ps
     - +29.8 ps
   * - Setup, SHIFT, SS
     - at least 0
     - +290.7 ps
     - +306.9 ps
   * - Hold, every mode, SS / FF
     - at least 0
     - +35.2 / +11.3 ps
     - +38.2 / +11.7 ps
   * - Power at the workload (estimate)
     - at most 64 mW
     - 24.90 mW
     - 25.12 mW
   * - Idle power / registers and tree (estimate)
     - at most 20.58 / 11.88 mW
     - 8.41 / 6.72 mW
     - 8.67 / 6.99 mW
   * - Static drop, worst rail (estimate)
     - at most 3%
     - 0.54%
     - 0.56%
   * - Core insertion / skew, routed
     - at most 350 / 80 ps
     - 314.1 / 31.0 ps
     - 315.4 / 37.4 ps
   * - Net insertion M400 / M200, skew
     - at most 420 ps, 80 ps
     - 311.9 / 319.4, 34.0 ps
     - 310.7 / 312.8, 48.1 ps
   * - Cell area, placed cells
     -
     - 8,460 um², 55,163
     - 8,610 um², 56,777

Open in 1.4: the bench is release 1.3's, so a counter write that a core reset interrupts is still not a bench step, and bit 15 of a window report's base is still set by no run.

Release 1.3 is commit 7fa058a, release 1.2 is commit b77a24c, release 1.1.1 is commit 5e561f9, release 1.1 is commit 8712824 and release 1.0 is commit 1d539fc. The Integration document, section Earlier releases, gives how each is rebuilt.

Release 1.3
-----------

Release 1.3 makes the five statistics counters clearable. A write of any value to ``CNT_ACCEPTED``, ``CNT_DUPLICATE``, ``CNT_REPORTED``, ``CNT_EVENTS`` or ``CNT_NOC_ERRORS`` clears that counter and completes without PSLVERR once the clear has taken effect. A count that meets the clear in its core cycle is counted after it. At the ports, the counter then holds at least the events that completed after the write's PREADY and at most those that completed after its PSEL rose. Release 1.2 answers such a write with PSLVERR. Every read and every other register are unchanged, and no register, clock gate or scan flop is added.

The change is made as an ECO on the routed layout of release 1.2 (b77a24c). The RTL, testbench and scripts of release 1.2 are not edited, and ``make signoff`` rebuilds release 1.2, signs it off, applies ``eco/counter_clear.patch`` to a copy of the design, runs the ECO on release 1.2's final DEF and signs that off in ``signoff/kvx_rx_eco.toml``. From a fresh clone at commit 7fa058a, ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for release 1.2 (28 passed) and for release 1.3 (30 passed, the frozen table and the clear-enable fault included), and ``signoff run signoff/kvx_rx_eco.toml --release`` in the same run gave SIGNOFF PASS (31 passed, record 20 of 20). The make run's status was 1 because the target of the ECO's idle window left out the frozen figures that its goals read. That target was mended at bd5587f and passed on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - Release 1.3
   * - Cells added by the ECO
     - at most 550
     -
     - 192
   * - Start cells removed, resized or moved
     - none moved
     -
     - 0, 0, 0
   * - Nets rerouted
     - at most 2,849
     -
     - 381
   * - LEF
     - equal to release 1.2's
     -
     - equal pin by pin
   * - Setup at SS, M400 and M200 / SHIFT
     - at least 0
     - +31.1 / +290.7 ps
     - +31.5 / +290.7 ps
   * - Hold at FF, every mode
     - at least 0
     - +11.3 ps
     - +11.3 ps
   * - Power in the workload / idle, M400 at TT
     - at most 64 / 20.58 mW
     - 24.90 / 8.40 mW
     - 24.90 / 8.41 mW

The window run of the frozen testbench now also sets bits 7 to 14 of a window report's base. Bit 15 needs more chunks than a layer can hold. The new targets are ``make eco-design``, ``eco-synth``, ``eco-final``, ``eco-views``, ``eco-signoff``, ``eco-release``, ``eco-checks``, ``eco-views-checks``, ``eco-cover``, ``eco-lef``, ``cone-size``, ``equivalence-eco`` and ``ir-open-gates``, each bad input beside its check.

Open in 1.3: the views check on the ECO's views fails on the same arc as release 1.2's (``noc_awready`` hold rise at SS, 16.2 ps pessimistic against 8 ps). The parser mutant of release 1.0 still survives. A counter write that a core reset interrupts is not a bench step.

Release 1.2
-----------

Release 1.2 makes the block smaller with the same function. Gated banks whose enable equals their load condition no longer select their own output, since their clock does not tick when they hold, and the 24 groups of such banks (4,618 flops) are listed in the specification, section Clock gating, beside every bank that keeps its select. Synthesis and layout may use the kit's xp and x1p5 logic cells, which routed with no pin-access or DRC fault, while the HB hold buffers stay barred for their weak drive. Standard-cell area at synthesis falls by 16.9%, and the outline is frozen again at 193.104 x 120.690 um (23,305.7 um²), 8.4% smaller. No port, register map entry or cycle changes, and the planned size is corrected to 41,800 cells. The RTL is frozen at fbd9784 and the design is built and signed off at commit b77a24c, where ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder gave SIGNOFF PASS with every own check passing, and ``signoff run --release`` on the same build gave SIGNOFF PASS (29 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1.1 (5e561f9)
     - Release 1.2 (b77a24c)
   * - Standard-cell area at synthesis
     - at least 5% below 7,607.6 um²
     - 7,607.6 um²
     - 6,324.5 um²
   * - Cells at synthesis, buffers and ties aside
     - about 41,800
     - 48,514
     - 41,820
   * - Die
     - 1.6:1 at 52%
     - 201.744 x 126.090 um, 52.76%
     - 193.104 x 120.690 um, 51.89%
   * - Standard-cell area in the final layout
     -
     - 9,701.0 um²
     - 8,443.8 um²
   * - Setup at SS, M400 and M200 / SHIFT
     - at least 0
     - +42.8 / +318.7 ps
     - +31.1 / +290.7 ps
   * - Hold at FF, every mode
     - at least 0
     - +10.9 ps
     - +11.3 ps
   * - Power in the workload / idle, M400 at TT
     - at most 64 / 20.58 mW
     - 26.55 / 9.42 mW
     - 24.90 / 8.40 mW
   * - Static IR drop, worst rail
     - at most 3%
     - 0.45%
     - 0.54%

The pins, supply straps and keep-out moved with the outline, and the Integration document gives their new positions. The new checks are ``make area-split``, ``make equivalence-paired`` and ``make equivalence-select-fault``, and ``make equivalence-release`` now proves the netlist against release 1.1.1 as well as release 1.0. The first-tree clock figures, which release 1.1.1 missed, are met.

Open in 1.2: the views check fails on the hold rise arc of ``noc_awready``, 16.2 ps pessimistic at SS against 8 ps allowed, on two AOI221xp5 cells that OpenSTA times slower than the router that writes the models. Timed flat in the router, the models agree within 0.96 ps. Bits 7 to 15 of a window report's base are set by no run (bits 7 to 14 from release 1.3's window step on). The parser mutant of release 1.0 still survives.

Release 1.1.1 is commit 5e561f9, release 1.1 is commit 8712824 and release 1.0 is commit 1d539fc. Each is rebuilt by checking its commit out in a worktree of its own with an empty build folder and running ``make signoff``.

Release 1.1.1
-------------

Release 1.1.1 keeps the RTL of release 1.1 (frozen at 3ee5f52) and corrects its SHIFT constraints. They held ``scan_en`` at 1, and OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so read with the kit's Liberty they left the 11,220 register clock pins behind register gates without a clock and 24,550 endpoints unconstrained. The sign-off command timed those registers all the same, and release 1.1's signed-off SHIFT figures stand, but the views check, the hand-off constraints and a chip team's OpenSTA saw the gap. SHIFT now leaves ``scan_en`` free and times it as an input against ``scan_clk``, so shift and capture at ``scan_clk`` are timed together. The flow, the clock figures and the views read each mode's constraints without edits. ``make check-constrained`` checks the constraints of every mode in CI and in ``make signoff``, and fails on release 1.1's SHIFT constraints. The CRC run now compares every report and event field at full width and catches the report FIFO mutant that survived release 1.1.

The recorded run at commit 9af1260 ended with SIGNOFF FAIL on ``crossings`` alone, which commit 3434ca9 mends by listing the scan muxes' functional-side stopped flags as synchronized crossings. From a fresh clone with an empty build folder at commit 5e561f9, ``make signoff SIGNOFF_FLAGS=--record`` then gave SIGNOFF PASS with every own check of that run passing, and ``signoff run --release`` on the same build gave SIGNOFF PASS. The layout is the one of 9af1260, byte for byte, and the figures below come from both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (a27ea0d)
     - Release 1.1.1 (9af1260, 5e561f9)
   * - Register clock pins with a clock in SHIFT, OpenSTA with the kit's Liberty
     - every one
     - 1,858 of 13,078
     - 13,078 of 13,078
   * - Unconstrained endpoints in SHIFT, same reading
     - none
     - 24,550
     - 0
   * - Setup at SS, M400 and M200 / SHIFT
     - at least 0
     - +28.7 / +318.5 ps
     - +42.8 / +318.7 ps
   * - Hold at FF, M400 and M200 / SHIFT
     - at least 0
     - +12.7 / +12.8 ps
     - +10.9 / +10.9 ps
   * - Power in the workload / idle, M400 at TT
     - at most 64 / 20.58 mW
     - 26.57 / 9.43 mW
     - 26.55 / 9.42 mW
   * - Mutants, all / control
     - 85% of 30 / 70% of 20
     - 28 / 20
     - 29 / 20

Open in 1.1.1: the views check fails on the hold fall arc of ``rx_tvalid``, 13.8 to 14.0 ps pessimistic at SS against 8 ps allowed, because the router's delay calculator, which writes the models, gives a cell with two inputs on one net the delay of both switching together and OpenSTA that of one. Timed flat in the router, the same arcs equal the models within 0.65 ps. At the first clock tree, on the flow's estimate of the wires, core insertion (350.1 ps) and net skew (81.9 ps) are just over their targets, as at release 1.1, and the routed layout meets both. Bits 7 to 15 of a window report's base are not set by any run. The parser mutant of release 1.0 still survives.

Release 1.1 is commit 8712824 and release 1.0 is commit 1d539fc. Each is rebuilt by checking its commit out in a worktree of its own with an empty build folder and running ``make signoff``.

Release 1.1
-----------

Release 1.1 adds clock gating to release 1.0. Each of the 21 memory clock pins has a gate enabled by the memory's access enable register, and 368 gates on register banks cover 11,184 of the 13,071 flops. Ports, registers and cycles of behaviour are unchanged, and the synthesized netlist is proved equal to the release 1.0 RTL with this release's memory wrappers. The RTL is frozen at 3ee5f52 on the outline of release 1.0. The release was built from an empty build folder at commit a27ea0d, where ``make signoff`` gave SIGNOFF PASS and recorded its figures, and the release run of the sign-off command gave SIGNOFF PASS at commit cb3c07f on the same build. The views were rebuilt by that ``make signoff`` and checked with ``make views-check``, ``make views-report`` and ``make rate-switch-handoff`` on that build, with the flat reference of the views check as fixed at commit 1157029. The run record of release 1.1 gives the verdicts and the before-and-after tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (11945aa)
     - Release 1.1 (a27ea0d)
   * - Power in the workload, M400 at TT
     - at most 64 mW
     - 85.2 mW
     - 26.6 mW
   * - Power idle, every clock running
     - at most a quarter of 1.0's
     - 82.35 mW
     - 9.43 mW
   * - Registers plus clock tree, idle
     - at most half of 1.0's
     - 23.76 mW
     - 7.74 mW
   * - Setup at SS, worst of all modes
     - at least 0
     - +33.6 ps
     - +28.7 ps
   * - Hold at FF, M400 and M200 / SHIFT
     - at least 0
     - +10.6 / +11.7 ps
     - +12.7 / +12.8 ps
   * - Skew, core / net / APB
     - at most 80 ps
     - 24.9 / 46.2 / 11.8 ps
     - 46.4 / 42.7 / 15.1 ps
   * - Insertion delay, ``core_clk``
     - at most 350 ps
     - 298.6 ps
     - 315.1 ps
   * - Insertion delay, net, M400 / M200
     - at most 420 ps, within 25 ps of each other
     - 325.3 / 334.9 ps
     - 321.3 / 328.0 ps, at most 6.8 ps apart per register
   * - Static IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 1.443% / 1.625%
     - 0.402% / 0.452%
   * - Cells at synthesis, buffers and ties aside
     - about 48,000
     - 47,216
     - 48,514

Every power figure rests on the memories' typical-only views, which charge 1.345 pJ on every clock edge whether or not the memory is accessed. The memory saving, from 58.8 to 14.5 mW at the workload and from 58.6 to 1.7 mW at idle, is therefore an estimate, and a real memory draws less with its enable low than at an access, so the saving in silicon is smaller. The idle window is 2,380 to 2,455 ns of the workload run, named in ``signoff/kvx_rx_idle.toml`` and run by ``make idle-power``.

Changes since release 1.0: the clock-gate wrapper and the gates in the memory wrappers and the units, ``scan_en`` as the test enable of every register gate, the memory gates fixed beside their pins by the flow and fed from the tree level that matches the domain's median arrival, OR2x6 merges in the clock muxes, a tree slew aim of 70 ps, scan_en left free in the flow's shift mode so that shift paths into gated registers are repaired, and the new checks ``make equivalence-release``, ``make idle-power``, ``make clock-figures-cts`` and the memory-gate rule of the floorplan check.

Open in 1.1: the parser mutant of release 1.0 still survives, and a second survivor holds bit 5 of the layer field of report FIFO entry 3 at 0 (first given as entry 0), which the locked bench's CRC run, on layers 0 to 3, cannot see. The memory gates are covered by the bench and not by the proof, because the proof compares the macros at their pins. At the first clock tree, on the flow's estimate of the wires, core insertion read 350.1 ps and net skew 81.9 ps, just over their targets, and the routed layout meets both. The items not checked for 1.0 below still apply.

Release 1.0 is commit 1d539fc. It is rebuilt by checking that commit out in a worktree of its own with an empty build folder and running ``make signoff``.

Release 1.0
-----------

Release 1.0 is the hand-off of ``kvx_rx``. It holds the views that the Integration document lists, built by ``make views`` from the final database, and the rate-switch test that runs on the hand-off netlist. The RTL is frozen at f3c9cbe with 64 outstanding writes. The release was built from an empty build folder at commit 11945aa, where ``make signoff`` gave SIGNOFF PASS and recorded its figures, and the release run of the sign-off command passed at commit 048ec8c on the same build. That layout is the same, byte for byte in its final DEF, as the one first built at commit 80a386b. The run record of the release gives the verdicts.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - State in 1.0
   * - RTL, testbench and reference model
     - RTL frozen at f3c9cbe with ``OUTSTANDING`` at 64, bench passing on RTL and netlists
   * - Layout
     - 201.744 x 126.090 um (25,437.9 um²), 52.1% starting utilization, within the locked die-area goal of 25,438 um²
   * - GDS, LEF, netlist, SPEF
     - from the final database, with the keep-out left open on M1 to M4 in the LEF
   * - Timing models
     - M400, M200 and SHIFT at SS and FF, one corner and one mode a file, written with no driving cell on any input, each compared with flat timing by ``make views-check``
   * - Constraints
     - M400, M200 and SHIFT, equal to the sign-off constraints apart from their driving cells
   * - Rate-switch test
     - ``make rate-switch-handoff`` on the hand-off netlist
   * - Floorplan picture
     - ``make pictures``

Figures
~~~~~~~

Setup, hold, power and IR drop are from the recorded sign-off run at commit 11945aa, which gave the same figures as the earlier recorded run of this layout at commit 9dc8702. Skew and insertion delay are from ``make clock-figures`` in the same run, with the sign-off driving cell on the clock pins. The insertion delay without a driving cell, which the timing models assume, is from ``make clock-latency`` at commit 048ec8c and is given in the Integration document. The clock phase is from the rate-switch test on the hand-off netlist at commit 048ec8c.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release build, commit 11945aa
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

The outstanding table has 64 entries, and the outline was computed again at RTL freeze for them. The handshake inputs ``rx_tvalid``, ``rx_tlast``, ``noc_awready`` and ``evt_ready`` only select between next values computed from registers. The hold ECO buffers every SHIFT endpoint under 12 ps and repeats, up to three rounds, until none is left. The timing models and the hand-off constraints are written from the constraints in ``constraints/views``, which set no driving cell on any input. The LEF leaves the keep-out open on M1 to M4 and on the cell layers, so that the chip can place the droop detector and process monitor there. Three checks of the views were added (``make views-check``, ``make views-report`` and ``make rate-switch-handoff``). The views check holds the models of all three modes to flat timing, and ``make clock-latency`` gives each clock's insertion delay with and without a driving cell on its pin.

Estimates
~~~~~~~~~

The kit's memories have a typical-only Liberty and no layout. Every figure that rests on them is an estimate: timing through the 13 memories at SS and FF, the hold at their pins, the memory arcs of the timing models, the power of 85.2 mW, and the static IR drop. Sign-off takes the memories' power from their Liberty in M400, 58.8 mW in the workload, which covers the 47 mW of the specification. The GDS leaves each memory as an empty cell, so the chip must replace it with a real memory of the same pins and size, and time and check the block again with that memory's views.

Not checked
~~~~~~~~~~~

The following were not checked for 1.0:

* the block in the chip's floorplan, power grid and timing, including flat timing across the chip with this block's netlist
* antennas, since the kit has no antenna rules
* the timing models on ports other than ``rx_tvalid``, ``rx_tready``, ``noc_awready``, ``noc_awvalid``, ``evt_valid`` and ``apb_psel`` in M400 and M200, and ``scan_in[0]``, ``scan_out[0]``, ``rx_tvalid`` and ``noc_awvalid`` in SHIFT
* the models' clock tree arcs against the measured insertion delay without a driving cell, which were compared by hand for ``core_clk`` in M400 at SS only

Open
~~~~

Mutant 4 of the sign-off's sample, in the parser's count of open chunks, survives. ``make formal`` shows that it can act only in the first cycle of a core reset during a rate switch, where it moves the switch by one net cycle, which the specification leaves free. The figures that rest on the memories' typical-only views are estimates, as listed above. Nothing stands in ``signoff/pending``.
