RTL freeze
==========

The RTL is frozen at commit f3c9cbe, which sets ``OUTSTANDING`` to the planned 64. It replaces the freeze at commit 1fd57f2, which had 32 entries. The reason for the change is the later review of the architecture in the Design review, items DR-26 to DR-28: 64 entries bring the synthesized count nearer to 48,000, 64 is the planned value, and it doubles the write latency at which full rate holds (254 cycles against 126). The same commit takes the handshake inputs out of deep logic, which 64 entries made necessary for ``noc_awready`` (runs record of the re-sizing). From here on an RTL change needs a reason from a sign-off report, a review finding or a failing test, and is recorded in this folder with that reason.

The outline was computed again from the synthesized netlist of f3c9cbe at 52% starting utilization on a 1.6:1 die, by the floorplan script with the outline left open in the configuration, and is fixed in ``flow/config.mk`` as ``DIE_AREA`` and ``CORE_AREA``. The old core would have given 53.0% at 64 entries (12,523.8 um2 on 23,618.6 um2), at the edge of the floorplan check's tolerance of one point, so the outline was computed again rather than left to the check.

.. list-table:: Frozen design
   :header-rows: 1

   * - Figure
     - 1fd57f2 (32 entries)
     - f3c9cbe (64 entries)
   * - Cells at synthesis, buffers and ties aside
     - 45,983
     - 47,216
   * - Cells at synthesis, all
     - 46,158 (12,681 registers)
     - 47,405 (13,071 registers)
   * - Standard-cell area before scan
     - 7,215.7 um2
     - 7,447.6 um2
   * - Memory area (13 macros)
     - 5,076.2 um2
     - 5,076.2 um2
   * - Die
     - 200.016 x 125.010 um (25,004.0 um2)
     - 201.744 x 126.090 um (25,437.9 um2), 1.6000:1
   * - Core
     - 195.696 x 120.690 um (23,618.6 um2)
     - 197.424 x 121.770 um (24,040.3 um2), 2.16 um inside the die
   * - Starting utilization
     - 52.04%
     - 52.09%

The cells at synthesis come from ``make size`` and the synthesis log, the areas and the outline from the floorplan stage of each freeze commit. The floorplan check in CI holds every later netlist to 52% within one point on this core, so a change that moves the synthesized area by more than about 2% fails it.

Release 1.1
-----------

The RTL of release 1.1 is frozen at commit 3ee5f52, which adds clock gating to the function frozen at f3c9cbe and changes no port, register or cycle of behaviour. The reason is the power of release 1.0 in its sign-off power check, M400 at TT: 85.2 mW at the workload (memories 58.8, registers 16.9, clock tree 6.9, other logic 2.6) and 82.35 mW with the port idle and every clock running (memories 58.58, registers 16.82, clock tree 6.95). Every register and every memory clock pin toggled in every cycle, and the memories' views charge each clock edge whether or not the macro is accessed. The memory gates came first at commit a34365c and the register gates at 3ee5f52. The design review's items DR-34 to DR-37 cover the change.

The outline stays as frozen at f3c9cbe. The gates and their enables add 1,298 cells at synthesis and 122 um2 of cell area, which keeps the starting utilization within the floorplan check's point.

.. list-table:: Frozen design, release 1.1
   :header-rows: 1

   * - Figure
     - f3c9cbe (release 1.0)
     - 3ee5f52 (release 1.1)
   * - Cells at synthesis, buffers and ties aside
     - 47,216
     - 48,514
   * - Cells at synthesis, all
     - 47,405 (13,071 registers)
     - 48,699 (13,071 registers)
   * - Clock gates at synthesis
     - 8 (in the clock muxes)
     - 397 (8 in the clock muxes, 21 at memory clock pins, 368 on register banks)
   * - Standard-cell and memory area at synthesis
     - 12,523.8 um2
     - 12,683.8 um2
   * - Starting utilization on the frozen core
     - 52.09%
     - 52.76%

The enable multiplexers stay, because each register keeps its release 1.0 load condition and most gate enables are simpler supersets of it, so the count rose instead of falling. The planned size stays at the specification's 48,000, which the new count meets within 1.1%.
