Views check
===========

The hand-off views of the layout of commit 80a386b (RTL frozen at f3c9cbe, 64 outstanding writes) were written from the constraints in ``constraints/views``, which set no driving cell on any input, and checked against the block with ``make views-check`` and ``make views-report``. Both checks and the fixes below were first made on the layout of commit a6c319d (32 entries), and figures of that layout are named by its commit.

Driving cells
-------------

The sign-off constraints put ``BUFx4_ASAP7_75t_R`` on every input, the clock pins included. The views are written from constraints that differ from them only there. For each mode of commit 80a386b, the constraints written by the views session and the sign-off constraints written in the same way are equal line for line once their 603 driving-cell lines are taken out, so the reference pins and values of the 2,672 port budgets (2,704 in SHIFT) are the ones signed off.

On the layout of commit a6c319d the router's model writer was seen to ignore driving cells. The M400 model at SS written from the sign-off constraints, from the new ones, and from constraints with drivers on the data inputs alone were identical apart from their header. OpenROAD's writer does count them, and on ``rx_tvalid`` it gave a hold arc of 161.3 ps with the sign-off constraints against 149.1 ps without drivers. The new constraints make the views independent of which writer is used.

Model against flat timing
-------------------------

For M400 and M200 at SS and FF, the same port paths were timed flat on the hand-off netlist and extraction with the constraints that the models were written from, and on a wrapper that holds the model alone. Each input arc is the data delay from the pin less the capture clock's latency from its pin plus the register's setup or hold time, the worst over every register that the pin reaches. Each output arc is the arrival at the pin from the launching edge. The wrapper sets the flat run's loads and a 5% cell-delay derate, as the chip will. Differences are model minus block, and the table gives the larger of the rise and fall differences.

.. list-table:: Largest differences, commit 80a386b (ps)
   :header-rows: 1

   * - Arc
     - M400 SS
     - M400 FF
     - M200 SS
     - M200 FF
   * - ``rx_tvalid`` setup
     - +1.03
     - +3.71
     - +0.98
     - +3.70
   * - ``rx_tvalid`` hold
     - +6.22
     - +3.13
     - +6.26
     - +3.15
   * - ``noc_awready`` setup
     - +5.72
     - +2.09
     - +5.72
     - +2.09
   * - ``noc_awready`` hold
     - +0.06
     - +0.07
     - +0.06
     - +0.07
   * - ``apb_psel`` setup
     - -0.06
     - -0.05
     - -0.06
     - -0.05
   * - ``apb_psel`` hold
     - +5.21
     - +2.78
     - +5.21
     - +2.78
   * - ``noc_awvalid`` clock to output, late and early
     - +0.46, -0.16
     - +0.29, +0.06
     - +0.46, -0.16
     - +0.29, +0.06
   * - ``evt_valid`` clock to output, late and early
     - +0.04, -0.24
     - +0.20, -0.14
     - +0.04, -0.24
     - +0.20, -0.14
   * - ``rx_tready`` clock to output, late and early
     - +0.41, -0.20
     - +0.51, -0.28
     - +0.47, -0.13
     - +0.30, -0.26

Clock-to-output arcs agree within 0.51 ps. The setup and hold arcs of the models are at most 0.16 ps optimistic (``rx_tvalid`` hold fall at SS). On the pessimistic side the hold arcs are up to 6.26 ps larger than flat timing and the setup arcs up to 5.72 ps (``noc_awready`` setup fall at SS, at ``noc_awaddr[16]``). The check allows 3 ps on the optimistic side and 8 ps on the pessimistic side.

On the layout of commit a6c319d the same flat paths timed by the router's own timer on the final database gave exactly the model's values (173.56 ps for ``rx_tvalid`` hold at SS against 167.75 ps in OpenSTA), so the hold difference was the two delay calculators on the short early paths, not the model. That comparison was not repeated on commit 80a386b.

A first comparison on commit a6c319d without the wrapper's derate showed every clock-to-output arc 21 to 26 ps optimistic on both edges (``rx_tready`` late 513.04 ps against 538.55 ps). The model's delay arcs carry no derate while its check arcs hold the block's OCV, so the chip must apply its 5% derate to the model, as the Integration document says.

.. code-block:: text

   M400   SS     rx_tvalid    net400_clk hold         rise   138.82   145.04   +6.22  ok (u_ingress.u_parser.a_data[174]$_DFFE_PP_/D)
   M400   SS     noc_awready  core_clk   setup        fall   132.64   138.36   +5.72  ok (u_egress.u_write_master.noc_awaddr[16]$_SDFFE_PP0P_/D)
   M400   FF     rx_tvalid    net400_clk hold         rise    75.68    78.81   +3.13  ok (u_ingress.u_parser.a_data[121]$_DFFE_PP_/D)
   constraints build/views/kvx_rx_m400.sdc against build/views/check/kvx_rx_m400_signoff.sdc: 3539 lines, 2672 port budgets, 0 added, 0 missing, 603 driving cells of the signed-off constraints left out
   VIEWS CHECK PASS

SHIFT
-----

The SHIFT models were compared in the same way, at SS and FF, on the first chain's scan input and output and on one functional input and one output, all timed against ``scan_clk``. ``scan_in[0]`` reaches its first flop ``u_ingress.u_landing.read_ptr[2]`` at the scan data pin, and ``scan_out[0]`` shows the chain's last flop ``u_ingress.u_landing.u_release_sync.q[1]``, the second stage of a synchronizer. The table gives the rise and fall differences of each arc.

.. list-table:: SHIFT model against flat timing, layout of commit 80a386b (ps)
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``scan_in[0]`` setup
     - -0.01, 0.00
     - -0.04, -0.02
   * - ``scan_in[0]`` hold
     - -0.05, -0.07
     - +0.03, +0.01
   * - ``scan_out[0]`` clock to output, late
     - +0.38, +0.33
     - +0.18, +0.18
   * - ``scan_out[0]`` clock to output, early
     - -0.04, -0.09
     - -0.04, -0.26
   * - ``rx_tvalid`` setup
     - +0.22, +1.01
     - +3.69, +0.44
   * - ``rx_tvalid`` hold
     - +6.30, -0.08
     - +3.14, +0.02
   * - ``noc_awvalid`` clock to output, late
     - +0.54, +0.78
     - +0.34, +0.30
   * - ``noc_awvalid`` clock to output, early
     - -0.19, 0.00
     - -0.12, -0.15

The scan arcs agree within 0.4 ps, and at most 0.07 ps on the optimistic side (``scan_in[0]`` hold fall at SS). The functional arcs against ``scan_clk`` show the same pattern as in M400 and M200, with the hold of ``rx_tvalid`` up to 6.30 ps pessimistic on the short early path. All 32 arcs pass at 3 ps optimistic and 8 ps pessimistic.

.. code-block:: text

   SHIFT  SS     scan_in[0]   scan_clk   hold         fall   244.25   244.18   -0.07  ok (u_ingress.u_landing.read_ptr[2]$_SDFFE_PP0P_/SI)
   SHIFT  SS     scan_out[0]  scan_clk   output_late  rise   631.28   631.66   +0.38  ok (u_ingress.u_landing.u_release_sync.q[1]$_SDFF_PP0_/QN)
   SHIFT  SS     rx_tvalid    scan_clk   hold         rise   184.71   191.01   +6.30  ok (u_ingress.u_parser.a_data[174]$_DFFE_PP_/D)
   SHIFT  FF     scan_out[0]  scan_clk   output_early fall   292.39   292.13   -0.26  ok (u_ingress.u_landing.u_release_sync.q[1]$_SDFF_PP0_/QN)
   constraints build/views/kvx_rx_shift.sdc against build/views/check/kvx_rx_shift_signoff.sdc: 3571 lines, 2704 port budgets, 0 added, 0 missing, 603 driving cells of the signed-off constraints left out
   VIEWS CHECK PASS

The flat runs also give the worst slack at the ports without driving cells, the same in M400 and M200.

.. list-table:: Worst slack at the ports without driving cells, commit 80a386b (ps)
   :header-rows: 1

   * - Ports
     - Check
     - SS
     - FF
     - Path
   * - Inputs
     - setup
     - 43.18
     - 194.57
     - ``evt_ready`` to ``evt_layer[6]``
   * - Inputs
     - hold
     - 15.08
     - 1.58
     - ``apb_pwdata[10]`` to ``u_apb.cross_wdata[10]``
   * - Outputs
     - setup
     - 111.89
     - 254.28
     - ``output_report[14]`` to ``rtx_base[14]``
   * - Outputs
     - hold
     - 129.51
     - 56.21
     - ``noc_wdata[314]`` at SS, ``noc_wdata[192]`` at FF

With ``BUFx4_ASAP7_75t_R`` on every input, the recorded sign-off run of this layout (commit 9dc8702) gave 10.6 ps of hold at FF on the same input path.

In SHIFT the worst input hold without driving cells is on the scan inputs: 9.21 ps at SS (``scan_in[11]``) and 2.38 ps at FF (``scan_in[5]`` to ``u_admission.u_translator.pending_data[23]``). Input setup and output slack in SHIFT are over 650 ps and the worst output hold is 61.58 ps at FF.

LEF, GDS and netlist
--------------------

On the layout of commit a6c319d the abstract covered the whole outline on every layer, the keep-out included, so the chip could not have placed the monitor there. The LEF step now cuts the keep-out box, found in the database as the one hard placement blockage and its M1 to M4 obstructions, out of the obstructions on M1 to M4 and on the cell layers. ``make views-report`` gave this summary for commit 80a386b, here without the per-port table, the obstruction lines of M2 to M4, M6 to M9 and the cell layers, and the bus lists of the edge lines.

.. code-block:: text

   LEF build/views/kvx_rx.lef: macro kvx_rx, 201.744 x 126.090 um (1.60:1)
   signal pins: 1361 (603 inputs, 758 outputs)
   edge   layer  pins   from (um)   to (um)
   east   M4      661       0.780   125.292
   north  M5      141       4.044   197.676
   south  M5       37       4.044   161.580
   west   M4      522      37.452   123.852
   supply pin VDD: power, inout, on M9, 18 straps from south to north edge, 1.6 um wide, 54 shapes in all
   supply pin VSS: ground, inout, on M9, 19 straps from south to north edge, 1.6 um wide, 57 shapes in all
   obstruction M1: 4 rectangles, open (73.198 55.545) to (88.198 70.545)
   obstruction M5: 1 rectangles, whole outline
   keep-out expected at 73.198 55.545 to 88.198 70.545 um (15 x 15 um, centre at 40% of the width and mid-height)
   GDS build/views/kvx_rx.gds: cell kvx_rx, 201.744 x 126.090 um, 1363 labelled ports
   GDS labels off their LEF pin: 0
   GDS shapes on M1 to M4 inside the keep-out: 0
   netlist build/views/kvx_rx.v: 1361 port bits
   port sets: LEF 1361, GDS 1361, netlist 1361, supply LEF ['VDD', 'VSS'] GDS ['VDD', 'VSS']
   VIEWS REPORT PASS

The rate-switch test passed on the hand-off netlist of commit 80a386b (``make rate-switch-handoff``), with 50 changes, 320 chunks sent and written, and a shortest net clock phase of 615.0 ps.

Checks seen to fail
-------------------

``make views-check-fault`` and ``make views-report-fault`` were run on the views of commit 80a386b, and each of their cases failed as intended. The SHIFT case was added with the SHIFT comparison and run on the same views.

.. list-table::
   :header-rows: 1

   * - Case
     - Problems
     - First problem
   * - M200 model held to the M400 block at SS
     - 16
     - the model has no hold fall arc from ``net400_clk`` at ``rx_tvalid``
   * - M400 FF model held to the M400 SS block
     - 24
     - ``rx_tvalid`` hold fall 79.33 ps optimistic
   * - M400 SS model held to the SHIFT SS block
     - 32
     - the model has no hold fall arc from ``scan_clk`` at ``scan_in[0]``
   * - M400 SS at a tolerance of 0 ps
     - 23 of 24 arcs
     - ``rx_tvalid`` hold fall 0.16 ps optimistic
   * - ``rx_rate_ack`` renamed in a copy of the LEF
     - 2
     - 1 port in the LEF and not in the GDS

Only ``evt_valid`` late fall passed at a tolerance of 0 ps, where model and block both read 470.24 ps. These are the lines that the targets look for, with the two of the renamed port:

.. code-block:: text

   problem: M400 SS: the model has no setup rise arc from net400_clk at rx_tvalid
   problem: M400 SS: rx_tvalid setup rise model 84.27 ps, block 160.30 ps, 76.03 ps optimistic
   VIEWS CHECK FAIL
   problem: SHIFT SS: the model has no setup rise arc from scan_clk at scan_in[0]
   problem: 1 ports in the LEF and not in the GDS: ['rx_rate_acknowledge']
   problem: 1 ports in the LEF and not in the netlist: ['rx_rate_acknowledge']
   VIEWS REPORT FAIL

Before and after
----------------

.. list-table:: Views check on the two layouts
   :header-rows: 1

   * - Figure
     - a6c319d (32 entries)
     - 80a386b (64 entries)
   * - Largest hold difference, pessimistic
     - +6.03 ps (``noc_awready``, SS)
     - +6.26 ps (``rx_tvalid``, M200 SS)
   * - Largest setup difference, pessimistic
     - +1.66 ps (``noc_awready``, FF)
     - +5.72 ps (``noc_awready``, SS)
   * - Largest clock-to-output difference
     - 0.50 ps
     - 0.51 ps
   * - Input hold without drivers, SS / FF
     - 12.6 / 1.9 ps (``apb_pwdata[18]``)
     - 15.08 / 1.58 ps (``apb_pwdata[10]``)
   * - Output hold, SS / FF
     - 129.9 / 57.5 ps
     - 129.51 / 56.21 ps
   * - Input hold at FF with the sign-off drivers
     - 11.2 ps
     - 10.6 ps
   * - Problems at a tolerance of 0 ps
     - 24 of 24 arcs
     - 23 of 24 arcs

Not checked
-----------

Only the six ports above were compared in M400 and M200, and four in SHIFT. The router's timer was run on the flat paths once by hand on commit a6c319d, for the cause of the hold difference, and is not part of the check. The setup difference of ``noc_awready`` at SS on commit 80a386b was not traced. The insertion delays from the clock pins without driving cells are given in the Integration document, section Clocks at the pins, and are not compared with the models' clock tree arcs by any check.
