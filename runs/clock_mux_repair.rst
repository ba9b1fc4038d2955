Clock mux repair
================

During a net reset the rate mux follows ``net_rate_sel`` directly. A pulse of that pin of a few nanoseconds inside a reset opened both gates of the mux, and the outputs of the rate mux and the net scan mux carried phases far under 615 ps. The interface lets the MAC change the pin at any time, so the fault was in the design, and it had been there since release 1.0. This record covers the failing steps, the cause, the mended mux, the two further faults that its design review and the new bench steps found, and the layouts of the 1.25 GHz grade with the repaired RTL.

Failing case
------------

The ``rate_switch`` run now ends with 208 net resets under traffic, each holding one pulse of ``net_rate_sel`` of 2.9 to 6.6 ns, and measures every phase at both mux outputs (commit 412417e). On a copy of the sources with the former mux (``git show f8b418e^:rtl/kvx_clk_gmux.sv``):

::

   ERROR at 18191.743 ns: rate mux clock low phase of 341.0 ps        (simulator, 0.8 ns, seed 1)
   ERROR at 18012.915 ns: rate mux clock low phase of 8.0 ps          (Verilator, 0.8 ns)
   ERROR at 17608.199 ns: rate mux clock low phase of 291.0 ps        (netlist test on its synthesis)

Cause
-----

Each side of ``kvx_clk_gmux`` passed its select through two flip-flops to its gate, and started only once the other side's stopped flag was clear. That flag did not show an enable still in the other side's synchronizer. When the select changed and changed back within a switch, the side that had started went on to its gate while the other side, seeing it stopped, turned back on, and both gates opened. Outside a reset the parser holds its request until the acknowledge follows, which is why only the reset path showed it.

Repair
------

Commit f8b418e gives each side a claim, a confirm and an enable flip-flop and one busy flip-flop, set with the claim and cleared a cycle after the gate has closed, which the other side reads before it claims. One edge after its claim a side reads the other side's busy flop again and withdraws if it is set. In the first form only side 1 made that second look. Its design review (DR-70) showed that side 0's claim and busy flops, which sample the same foreign net, can resolve apart, and with the busy flop's input modelled 30 ps late both gates opened in 11 of 13 dips of the select. Commit f61f4fd gives side 0 the second look too. A scratch simulation of the mux alone, with 4,000 random select changes and pulses of 0.3 to 20 ns at the rate mux's clocks and the scan muxes' pairs, gave no phase under half of the faster input's period; the former mux gave phases down to 1 ps there.

The mux no longer has the synchroniser structure that the sign-off's crossings check verifies, because a claim flop also feeds the busy flop. At the first layout the check failed 4 of 15 items on the claim and busy flops of all four muxes. Their crossings and the reset pins' clear of the scan side now stand as scheme ``other`` with their reasons (da2a9ee), and are printed as not verified. The bench's phase measurements and the design review stand in for the structural check there.

Reset exit
----------

The new steps then failed on the mended mux at the end of a reset, as the design review had found (DR-72):

::

   ERROR at 18001.150 ns: rx_credit rose at an edge of net200_clk while rx_rate_ack names net400_clk
   BENCH FAIL: 42 errors                                              (Verilator, make bench)

The mux select moved from the pin to the parser's request two net edges before the parser left reset. A pulse of the pin ending near the rise of ``net_rst_n`` changed the request and changed it back, the running side dropped a pulse about three edges later, and the parser had already left its change state with ``rx_tready`` and ``rx_credit`` high, so the MAC counted one credit twice and beats were lost. The parser's change state now also waits until four edges after its request was last written (f61f4fd). That held the stream outputs low over the gap, but 169 to 179 of the 208 resets still dropped a port clock edge. The mux now keeps the pin until the parser itself leaves reset, when its request has caught up (1ff36b1), and no edge is dropped.

Verdicts
--------

The rate-switch netlist test on the synthesized netlist of 1ff36b1 printed:

::

   net resets under traffic: 208, 158 of them in mid-chunk, 485 beats cut, 221 chunks sent again
   pulses of net_rate_sel inside a net reset: 208, 104 low at 400G and 104 high at 200G, 2.900 to 6.600 ns wide
   pulses starting within 300 ps of the fall of net_rst_n: 72, ending within 300 ps before its rise: 52, ending after its rise: 52
   rate mux clock phases measured: 34608, shortest high 615.0 ps, shortest low 616.0 ps
   net clock phases measured: 34608, shortest high 615.0 ps, shortest low 616.0 ps
   port clock edges dropped after a net reset with rx_tready and rx_credit low: 0 at the rate mux, 0 at the net root
   BENCH PASS

The ``rate_switch`` run with the mux probes (``make rate-switch-rtl``) gives the same counts on the RTL with 34,590 phases. It passes in both simulators at 0.8 and 0.8888 ns, seeds 1 to 3, and ``make bench`` passes 12 of 12 runs. ``rate-switch-rtl-fault``, a copy in which side 1 ignores side 0's busy flop, fails with ``rate mux clock low phase of 44.0 ps``, and ``rate-switch-netlist-fault`` fails with ``net clock low phase``.

.. list-table:: Layouts of the grade, SS
   :header-rows: 1

   * - Figure
     - 2f3ec49, before
     - f8b418e, first form
     - f61f4fd, second look, request age
     - 1ff36b1, pin until parser reset ends
   * - synthesized cells
     - 41,837
     - 42,257
     - 42,021
     - 41,764
   * - flow's final setup / hold at FF (ps)
     - +29.0 / +13.3
     - +5.2 / +12.2
     - +1.1 / +12.1
     - +36.7 / +13.3
   * - sign-off setup / hold (ps), ``--only slack,electrical``
     - +39.1 / +9.1
     - +1.9 / +9.4
     - +4.9 / +10.7
     - +41.2 / +11.6
   * - core insertion, first tree / routed (ps)
     - 355.5 / 324.3
     - 355.1 / 324.9
     - not measured
     - 361.1 / 325.1

The slack moves by up to 40 ps between layouts whose RTL differs only in a few flip-flops of the clock and reset block and the parser, which is the spread of placement and tree building. The worst setup path of the flow at f61f4fd was a port path, ``rtx_ready`` into the report merge, not a mux path.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 313ed47, on the layout of 1ff36b1, gave ``SIGNOFF PASS kvx_rx_fast: 29 passed`` and its release run ``SIGNOFF PASS kvx_rx_fast: 30 passed`` with record 20 of 20: setup +41.2 ps and hold +11.6 ps over every mode and corner, power 27.62 mW, IR drop 0.43%, gatesim 24 of 24, crossings 16 of 16, and mutants 29 of 30 and 19 of 20. The idle window gave 10.42 mW (registers and tree 8.73 mW, goals 6 of 6). Every own check passed except three, which stand in ``signoff/pending``: core insertion at the first tree (361.1 ps against 350 ps), the LEF against release 1.2's, and the views check, whose SS models are 17.45 ps pessimistic on the hold rise arc of ``apb_psel`` against OpenSTA's flat timing while the router's own flat timing equals them.

::

   SIGNOFF PASS kvx_rx_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS kvx_rx_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   own checks failed: clock-figures-cts lef-release-1.2 views-check

The two surviving mutants were in the core scan mux. ``enable1`` stuck at 0 kept the core root off in scan mode, and the bench never asked the core domain for anything there. A step of the ``reset_apb`` run that accesses a core register through the APB crossing in scan mode (520ec73) fails with it in both simulators, and CI's mutant run at 520ec73 caught 30 of 30. The other, the claim terms of the core side's busy flop stuck at 0, makes that flop rise two core edges late. Side 1 looks again a ``scan_clk`` period after its claim, when the flop is set, so no short phase follows while ``scan_clk`` is slower than about twice the core clock, and 640 ``scan_mode`` patterns in a scratch bench only moved the first ``scan_clk`` pulse one cycle earlier. It survives (19 of 20 in CI too).

Not checked
-----------

A netlist simulation with delays, real metastability of the claim and busy flops beyond the review's delay model, and the duty cycle of real MAC clocks. When a reset pin clears a scan mux, the functional side can still start during a ``scan_clk`` pulse in progress, which is kept whole (DR-71), a fault since release 1.0 that this repair leaves, and the integration notes ask for ``scan_clk`` to be low when it can take effect.
