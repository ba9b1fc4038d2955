First synthesis and the size of the outstanding table
=====================================================

The first synthesis of the whole RTL at ``OUTSTANDING`` = 64 (the RTL of commit 9a2882a and the register path that followed it, synthesis script ``tools/synth.tcl``, slow corner, RVT and LVT) gave 55,090 cells, 12,997 of them registers, in 13,498 um2 of cell area. The plan expected about 39,000 cells at this point and about 48,000 after buffers, repair and the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Unit synthesis (cells)
   * - admission (tracker, translator, reports)
     - 11,500
     - 16,514
   * - egress (write master, W path, readiness, events)
     - 11,000
     - 15,738

The outstanding table costs about 45 cells an entry, so the accepted range of 32 to 128 entries moves the count by about 4,300 cells. Every setting in the range lies above the planned 48,000, and 32 comes nearest, so ``OUTSTANDING`` is set to 32. Full rate then holds while the NoC write latency from AW handshake to B handshake is at most 4 x 32 - 2 = 126 core cycles (112 ns).

The difference from the plan comes from two places. The W path holds seven 512-bit register stages (the landing read register, a five-entry skid buffer and the output register), which the credit scheme needs to cover its six-cycle round trip without a path from ``noc_wready`` to the macro read enable. The tracker keeps 128 slots of valid, tag and base in flops with their read and update multiplexers, and 512 done bits. Neither is padding, and both serve the function as specified, so the planned size is corrected to the measured one in the specification's size section.

The first placement then showed that 8,000 of those cells, and a miss of 11.7 ns on the net clock, came from the CRC-32C update, which synthesis had built as a 297-level chain of the serial form. With the update written as one balanced XOR tree per bit, synthesis at 32 entries (commit 2218672) gives 46,405 cells, 12,674 of them registers, in 12,186 um2. At 64 entries the same RTL would give about 47,800 cells. The plan adds about 9,000 cells of buffers, repair and clock tree to the synthesized count, so the finished block is expected near 55,000 cells at 32 entries and near 57,000 at 64. The smaller table still comes nearest to the planned 48,000, and ``OUTSTANDING`` stays at 32.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - OUTSTANDING
     - Cells
     - Registers
     - Area (um2)
   * - first, serial CRC form
     - 64
     - 55,090
     - 12,997
     - 13,498
   * - balanced CRC trees
     - 32
     - 46,405
     - 12,674
     - 12,186

