Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derate, 10% on the memories, and the locked uncertainties. Before the clock tree, clocks are ideal. Areas are in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS core / net400 / net200 (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - 9a2882a
     - synthesis
     - 55,090
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 13,498
     - first_synthesis.rst
   * - first placement
     - d550b95
     - global placement
     - 54,421
     - +36 / -11,658 / -10,569
     - -17,086,663 (net400)
     - not run
     - not run
     - not run
     - 13,381
     - first_synthesis.rst
   * - placement after the CRC fix
     - 32d33f5
     - detailed placement
     - 46,171
     - +12 / +57 / +640
     - 0
     - not run
     - 0.098 (placement)
     - not run
     - 12,169
     - placement.rst
