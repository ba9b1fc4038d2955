RTL freeze
==========

The RTL is frozen at commit 1fd57f2, the last commit that changes ``rtl/``. From here on an RTL change needs a reason from a sign-off report, a review finding or a failing test, and is recorded in this folder with that reason.

The outline was computed once from the synthesized netlist of that RTL at 52% starting utilization on a 1.6:1 die, and is now fixed in ``flow/config.mk`` as ``DIE_AREA`` and ``CORE_AREA``. The floorplan script takes those values and no longer sizes the die from the netlist.

.. list-table:: Frozen design
   :header-rows: 1

   * - Figure
     - Value
   * - RTL commit
     - 1fd57f2
   * - ``OUTSTANDING``
     - 32
   * - Cells at synthesis
     - 46,158 standard cells (12,681 registers) and 13 memories
   * - Standard-cell area at synthesis
     - 7,215.7 um2
   * - Memory area (13 macros)
     - 5,076.2 um2
   * - Die
     - 200.016 x 125.010 um (1.6000:1)
   * - Core
     - 195.696 x 120.690 um (23,618.6 um2), 2.16 um inside the die
   * - Starting utilization
     - 52.04%

The figures come from the floorplan stage and the floorplan check of the build of the freeze commit. The floorplan check in CI holds every later netlist to 52% within one point on this core, so a change that moves the synthesized area by more than about 2% fails it.
