=========================
Othrys-VBC hub: the design
=========================

The hub collects the samples of up to 512 submodules of one converter arm over four fiber rings, moves every sample to the arm's common instant and hands the aligned record to the valve controller. It also carries the valve controller's firing commands out over the rings. The top level ``vbc_hub`` holds four copies of the hardened partition ``ring_conc``, one per ring, and the top logic. What is seen at the ports and registers is specified in the interface chapter.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - partition
     - ``ring_conc``
     - ``u_ring0`` to ``u_ring3``
     - 2 x ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind ``sram_512x32``
   * - top
     - ``vbc_hub``
     - one
     - 4 x ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind ``sram_256x32``

The parameter ``LANES`` of ``ring_conc`` sets the number of interpolation lanes. It is set by its default value only.

Partition
=========

Ports
-----

Every signal between the top and a partition is launched and captured in clk_core, apart from the ring ports, which pass through the top in buffers alone. Every output is registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_ring``
     - in
     - 1
     -
     - clocks from ``clock_gen`` (clk_scan in shift mode)
   * - ``rst_n``
     - in
     - 1
     - clk_core
     - partition reset, active low, from a register in ``reset_ctrl``; used as asynchronous reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode; shift enable (clock gate test enable)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - clk_scan
     - scan chains, stitched after placement; ``scan_out`` is tied low in the RTL
   * - ``cw_rx_data``, ``ccw_rx_data``
     - in
     - 32
     - clk_ring
     - receive words
   * - ``cw_rx_valid``, ``cw_rx_frame``, ``ccw_rx_valid``, ``ccw_rx_frame``
     - in
     - 1
     - clk_ring
     - receive word valid and frame marker
   * - ``cw_tx_data``, ``ccw_tx_data``
     - out
     - 32
     - clk_ring
     - transmit words
   * - ``cw_tx_valid``, ``cw_tx_frame``, ``ccw_tx_valid``, ``ccw_tx_frame``
     - out
     - 1
     - clk_ring
     - transmit word valid and sync word
   * - ``tb_strobe``
     - in
     - 1
     - clk_core
     - common-instant strobe, one clk_core cycle
   * - ``tb_t0``
     - in
     - 12
     - clk_core
     - strobe time, valid with ``tb_strobe``
   * - ``tb_time``
     - in
     - 12
     - clk_core
     - ring time, changes only at clk_ring edges
   * - ``tb_frame``
     - in
     - 1
     - clk_core
     - frame start, high for exactly one ring cycle (four clk_core cycles, from a clk_ring edge to the next) in the ring cycle before each frame, when the ring time modulo 280 is 279
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - in, in, out
     - 1, 39, 1
     - clk_core
     - command: submodule in 38:32, command word in 31:0
   * - ``res_valid``, ``res_data``, ``res_ready``
     - out, out, in
     - 1, 32, 1
     - clk_core
     - result word, with bits 31:30 zero (the top adds the ring number)
   * - ``stat_crc_cw``, ``stat_crc_ccw``
     - out
     - 16
     - clk_core
     - CRC errors by direction
   * - ``stat_hop_cw``, ``stat_hop_ccw``
     - out
     - 16
     - clk_core
     - hop latency by direction
   * - ``stat_break``
     - out
     - 8
     - clk_core
     - break location B
   * - ``stat_lost_cw``, ``stat_lost_ccw``
     - out
     - 8
     - clk_core
     - lost frames by direction
   * - ``stat_cmd_sent``
     - out
     - 16
     - clk_core
     - commands sent

Units
-----

Data flows from the ring ports at the west edge to the result port at the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ring_rx`` (``u_rx_cw``, ``u_rx_ccw``)
     - clk_ring
     - word alignment, slot deframing, CRC check, arrival time; one slot record per slot
   * - ``ring_tx`` (``u_tx_cw``, ``u_tx_ccw``)
     - clk_ring
     - frame generation from ``tb_frame`` with command slots and CRC
   * - ``hop_tracker``
     - clk_core
     - sync round trip for each direction
   * - ``break_locator``
     - clk_ring
     - break location from the clockwise frame, and per slot the direction taken
   * - ``hist_writer``
     - clk_core
     - takes the selected slot records from clk_ring, writes the history banks, arbitrates the banks between writes and lane reads, keeps each submodule's write position, count and staleness, and takes their snapshot at the strobe
   * - ``sram_512x32`` (``u_hist_even``, ``u_hist_odd``)
     - clk_core
     - history banks: bank b holds submodules 2j + b at addresses 8j to 8j + 7
   * - ``interp_lane`` (``LANES`` copies)
     - clk_core
     - pipelined interpolation of one submodule every two cycles
   * - ``cmd_queue``
     - clk_core to clk_ring
     - eight commands for both transmit ports

The history read is registered at the SRAM's output pins with no logic in between, since the SRAM's clock-to-output of 6.45 ns at the slow corner leaves under 1.5 ns of the clk_core period.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``clock_gen``
     - clk_core
     - scan bypass mux at the root, three clock gates of one cell type (clk_core always enabled), two-bit enable counter
   * - ``reset_ctrl``
     - clk_core
     - ``rst_n`` synchronizer, domain resets, partition soft resets stretched to 8 cycles
   * - ``timebase``
     - clk_core
     - ring time, strobes and their suppression, frame start
   * - ``axil_regs``
     - clk_half
     - AXI4-Lite register file
   * - ``cmd_dist``
     - clk_half to clk_core
     - one command queue per partition, space flags, drops
   * - ``rec_buffer``
     - clk_core
     - record buffers on four ``sram_256x32``, two writes a cycle, window close, missing map
   * - ``arm_stats``
     - clk_core
     - voltage sum and extremes for each buffer
   * - ``vc_port``
     - clk_half
     - record readout, trailer beats, buffer release

Wrappers, one file each: ``sram_512x32``, ``sram_256x32`` (BIST inputs tied off, ``A_DLY`` tied to 1), ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux`` (``sg13g2_mux2_1`` on the clock), ``sync_cell`` (two flip-flops).

Record buffers
--------------

Buffer 0 is ``u_rec0_even`` and ``u_rec0_odd``, buffer 1 ``u_rec1_even`` and ``u_rec1_odd``. Submodule m is at address m / 2 of the even or odd SRAM by bit 0 of m. A buffer keeps a 512-bit map of the submodules written since its strobe and its own statistics, and both swap with it. ``vc_port`` reads both SRAMs of a buffer at one address per beat and substitutes the missing word for each submodule whose map bit is clear.

Pipelines
=========

Slot to history
---------------

A slot's last ring word is sampled by the input register of ``ring_rx`` at clk_ring edge E. The slot's fields, CRC verdict and sample time are registered at E+1, and ``break_locator`` flips the take toggle of the selected direction at E+2, eight clk_core cycles after E. ``hist_writer`` sees the flip at the next clk_core edge and writes the bank at most three edges later: a write waits for at most two lane reads, and two writes for one bank in one ring cycle are taken one after the other. The longest path from E to the bank write is therefore 12 clk_core cycles, three ring cycles, against the limit of five. An assertion in ``hist_writer`` holds every write to three clk_core edges after its flip is seen.

The strobe reaches ``hist_writer`` one clk_core cycle after the partition's port register, and the snapshot of every submodule's write position and count is taken at that edge. The sample count of a write is updated two cycles after the write, so a write in the strobe's own clk_core cycle is never counted.

Interpolation lane
------------------

Each lane issues one submodule every two clk_core cycles. Its pipeline has a fixed latency of 11 cycles from the first read grant to its result:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1, 2
     - reads of the newest and the previous sample (one bank, two cycles)
   * - 3
     - read data registered at the SRAM's output
   * - 4
     - voltage difference, sample spacing and distance to the instant
   * - 5 to 8
     - restoring division, four quotient bits a stage
   * - 9
     - partial products of the signed correction
   * - 10
     - rounded correction
   * - 11
     - sum, clamp and result word

The result then passes the partition's output queue and port register, two more cycles. With one lane a partition delivers its 128 results between 15 and 271 clk_core cycles after the strobe at its port.

Record window
-------------

The strobe's clk_core cycle is cycle 0 of a record. ``rec_buffer`` takes results in cycles 1 to 299 and writes each to its SRAM two cycles after it is taken, one even and one odd write a cycle. A record is closed by its 512th write, or at the end of cycle 299, when its fill cycles read 300. Four partitions at one lane each offer two results a cycle together, which matches the two writes a cycle, so the window is set by the lane: the testbench's workload measures 275 cycles.
