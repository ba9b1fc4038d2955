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
