=================================
R01: trial synthesis and LANES
=================================

The partition was synthesized at the slow corner (1.08 V, 125 C) with each allowed number of interpolation lanes, to set ``LANES`` nearest the partition's estimate of 16,000 cells. Unit syntheses of the partition at commit ``f80f8ce`` gave the counts below. The result time is measured at the partition's result port in a partition simulation with ``res_ready`` held high, from the strobe to the last of 128 results.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Results after the strobe (clk_core cycles)
   * - 1
     - 22,124
     - 4,544
     - 271
   * - 2
     - 27,650
     - 5,382
     - 152
   * - 3
     - 32,364
     - 6,027
     - 190

Three lanes are slower than two because two single-port banks serve at most two reads a cycle, and three lanes contend for them. One lane comes nearest 16,000 cells, so ``LANES`` is 1. At one lane the top's two record writes a cycle match the four partitions' combined rate, so the record window is set by the lane: the testbench's workload run then measured 275 clk_core cycles from the strobe to the last record write (``FIGURE interp_cycles``), against the limit of 300.

The flow's own synthesis of the same RTL (commit ``f2cb3cd``) gave 21,614 cells and 548,464 um2 for the partition, 159,440 um2 of it the two history SRAMs, and 19,457 cells and 538,213 um2 for the top with the partitions as black boxes. The top is 1.7 times its estimate of 11,500 cells. Most of the excess is in the four eight-entry command queues (1,248 flip-flops), the two 512-bit written maps and the record buffer's parity queues.

The partition is larger than its estimate mainly because ``hist_writer`` keeps a write position, a sample count and a staleness count for each of 128 submodules, and a snapshot of position and count taken at every strobe (2,222 registers, 7,131 cells).

Not checked here: timing of the lane counts other than 1 after placement.
