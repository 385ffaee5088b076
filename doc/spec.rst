==========================
Othrys-VBC hub: the design
==========================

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

The parameter ``LANES`` of ``ring_conc`` sets the number of interpolation lanes. It is set by its default value only, and is 1: trial synthesis gave 22,124 cells at one lane, 27,650 at two and 32,364 at three, so one lane comes nearest the partition's estimate of 16,000 cells, and at one lane the four partitions together offer exactly the top's two record writes a cycle.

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

A slot's last ring word is sampled by the input register of ``ring_rx`` at clk_ring edge E. The slot's fields, CRC verdict and sample time are registered at E+1, and ``break_locator`` flips the take toggle of the selected direction at E+2, eight clk_core cycles after E. ``hist_writer`` sees the flip at the next clk_core edge. With one lane it writes the bank at most four edges later, which happens when two writes for one bank arrive together and the second waits three cycles (see bank arbitration below). The longest path from E to the bank write is therefore 13 clk_core cycles. A write waits for the lane only while the lane runs, and the lane ends its reads about 258 cycles after its strobe, at least 46 cycles before the next one, so no strobe ever finds a write held back by the lane. Counted from the ring cycle in which the last ring word arrives to the first strobe that uses the sample, the slot latency is therefore 4 ring cycles with and without bank contention, against the limit of 5. An assertion in ``hist_writer`` holds every write to five clk_core edges after its flip is seen. The fifth edge is needed only with two or three lanes, where both directions can wait three cycles on one bank.

The strobe reaches ``hist_writer`` one clk_core cycle after the partition's port register, and the snapshot of every submodule's write position and count is taken at that edge. The sample count of a write is updated two cycles after the write, so a write in the strobe's own clk_core cycle is never counted.

Bank arbitration
----------------

Each history bank takes one access a cycle, either a lane read or a slot write. ``hist_writer`` holds one pending write for each direction. A pending write takes its bank in a cycle in which no lane requests that bank. When both directions wait on one bank, the write that has waited longer goes first, and the clockwise one on equal waits. A write that has waited three cycles takes its bank even when a lane requests it, and that lane repeats its read in a later cycle.

A lane reads the newest and the previous sample of a submodule in consecutive cycles from the submodule's own bank, and it walks its submodules in order. At full rate it therefore holds one bank for two cycles and then the other bank for two. With one lane that started idle, each bank is free in at least two of every four cycles, and two writes for one bank go in successive free cycles. A write that has waited three cycles then always finds its bank free, so the lane is never refused a read, whatever the slot traffic. A strobe that restarts a running lane breaks this, since the lane's new reads of bank 0 can fall between the old ones (lane start, below). The hardest traffic is bank contention, in which both directions of a ring deliver slots of one bank in the same ring cycles, for example with the break at slot 64 and the counterclockwise frames 128 ring cycles behind the clockwise ones.

Three cycles is the least forced wait that leaves the lane's reads alone. When two writes for one bank arrive together in the last free cycle before the lane's two reads of that bank, the second write can go only in the cycle after those reads, after waiting three cycles. With two or three lanes, which can hold both banks at once, the forced take bounds the wait. A direction takes a slot at most once in eight clk_core cycles, so one pending write for each direction is enough.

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

The result then passes the partition's output queue and port register, two more cycles. With one lane a partition delivers its 128 results between 15 and 271 clk_core cycles after the strobe at its port, and slot writes never delay it. The lane's last read comes about 258 clk_core cycles after the strobe, and its last result leaves the partition's port register about 273 cycles after it.

Lane start
----------

Every strobe starts the lane afresh. Strobes are at least 304 clk_core cycles apart (interface chapter), and the top takes one result of each parity every clk_core cycle, whether a record is open or not, which is the rate at which the four lanes together deliver them. A strobe therefore finds the lane idle, its pipeline, the result queue and the port register empty, and no result-queue credit (``queue_owed``) outstanding. Assertions in ``interp_lane`` and ``ring_conc`` check this at every start once the partition's reset has acted. A simulator that applies an asynchronous reset only at its falling edge leaves the reset registers at their start values until the first clock edge, so from a random start the hub reset must fall after time zero, as it does in the testbench. Otherwise the assertions can fail at that edge.

The partition must only be used where this holds. A strobe that finds the lane running restarts its issue logic alone. The results still in its read-return and arithmetic pipeline then enter the new record as well, and the credit of a submodule whose first read was granted is never returned, so the lane issues more slowly until the partition is reset. A top that can hold the result port back, or that strobes more closely, needs a fuller restart. Such a restart must also discard the partition's result queue and port register and return their credits, and the partition must stop delivering the results of a strobe before that strobe's record window closes, because the top takes a result word before it sees the next strobe.

Release 1.1 let a waiting write take its bank from the lane after two cycles, or after one when both directions waited on one bank. Under bank contention each partition then missed 22 or 23 of its 128 results in the record window, and the lane's reads could last 342 cycles, past the closest strobe. The restart by that strobe counted results twice in the new record's trailer and slowed the lane until the partition's reset. That release therefore required strobes at least 89 ring cycles apart under bank contention (design review rows 16 and 17).

Record window
-------------

The strobe's clk_core cycle is cycle 0 of a record. ``rec_buffer`` takes results in cycles 1 to 299 and writes each to its SRAM two cycles after it is taken, one even and one odd write a cycle. A record is closed by its 512th write, or at the end of cycle 299, when its fill cycles read 300. Four partitions at one lane each offer two results a cycle together, which matches the two writes a cycle, so the window is set by the lane. The testbench's workload measures 275 cycles from the strobe to the record's last result write (``FIGURE interp_cycles``). The close at the end of cycle 299 caps this figure at 300, so a record that lost results still passes on it. The testbench therefore also counts the results of present submodules that are missing from the records of a run (``FIGURE missed_results``), which must be 0, under bank contention and with the closest strobes as well.

Floorplan
=========

Partition
---------

The partition's core is sized from its synthesized netlist, with every flip-flop counted at the size of its scan twin, at a starting utilization of 53%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, scan flip-flops included
     - 456,282 um2 (389,024 synthesized, 67,258 for 4,624 scan flip-flops)
   * - history SRAMs
     - 2 x 79,720 um2
   * - core at 53%
     - 615,722 / 0.53 = 1,161,739 um2
   * - core
     - 134 rows x 4,778 sites, 2,293.44 x 506.52 um
   * - die
     - 2,308.80 x 521.64 um

The core's height is chosen so that four partitions stacked with their channels, the west strip and the top's column give the top an aspect of 1.3. With A the core area, the core height h solves 1.3 (4h + 3c + m_y) = A / h + s + c + w + m_x, where c is the channel, s the west strip, w the column and m_x, m_y the margins, and it is rounded to whole rows.

The ring ports are on the west edge, the timebase, command, result and status ports on the east edge with ``clk_core`` and ``clk_ring`` at its mid-height, and the scan ports on the south edge near the west end. The even history bank stands against the north edge in R0 with its pins facing down, and the odd bank against the south edge in MX with its pins facing up, moved west by its width and a channel, so each bank faces a logic band of its own. The partition routes Metal1 to TopMetal1 and brings its supplies out on TopMetal1 straps, with Metal5 straps across the banks' Metal4 supply pins.

Top
---

The figures are those of the signed-off build (``runs/`` R04). The four partitions are stacked along the west edge in ring order, ``u_ring0`` at the north, with 37.8 um channels (ten rows) between them and a 30.24 um strip along the west edge for the ring port buffers. Soft placement blockages keep the top's cells out of the channels. The top's logic fills a column along the east edge, sized from the top's own cell area at 45% utilization, its SRAMs with their halos, and the keep-out:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - top cells, scan flip-flops included
     - 427,870 um2
   * - record SRAMs with halos
     - 242,388 um2
   * - keep-out
     - 300 x 300 um
   * - stack height
     - 2,199.96 um
   * - column width
     - (427,870 / 0.45 + 242,388 + 90,000) / 2,199.96 = 583.3 um
   * - core
     - 2,922.33 x 2,199.96 um
   * - die
     - 2,938.08 x 2,222.64 um (1.32:1)

The four record SRAMs stand in one stack against the east edge above the keep-out, each turned so that its pin edge faces west into the column, with the even SRAMs below the odd ones because the two even SRAMs share one write-data bus and the two odd ones another. In R0 each pair faced its pins into one 30 um channel, and the 372 pins of a pair overflowed it. ``clock_gen`` sits on the column's west side at the die's mid-height and ``axil_regs`` near the north edge. The 300 x 300 um keep-out at the southeast corner carries a placement blockage and routing blockages on every layer, and the power grid stops outside it. The top routes up to TopMetal2 and joins each partition's TopMetal1 straps from TopMetal2 straps 4.8 um wide, which stay below the 5 um width at which the kit's wide-line spacing applies.

Clock distribution
==================

All insertion figures are from the ``clk_core`` pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - Point
     - Plan (ns)
     - Built (ns)
   * - ``clock_gen`` root mux input
     - 0.6
     - 0.60
   * - clock-gate outputs
     - 1.1
     - 1.11
   * - partition clock pins, all eight
     - 1.6
     - 1.51 to 1.57
   * - partition sinks
     - 3.0 to 3.4
     - pin plus 1.21 to 1.35
   * - top sinks
     - 2.4 to 3.0
     - 2.51 to 2.59
   * - top sinks facing the partitions
     - late in the top's range
     - 2.84 to 2.89

The top's trees are built per group: a trunk of four buffers from the pin to the root mux, then one driver per clock gate feeding a tap between each pair of neighbouring partitions, so that the four partitions' clk_core and clk_ring pins see identical wires, and separate tap nets for the top's clk_core registers, its partition-facing registers, its clk_half registers and the clk_ring phase register. Each top tap is delayed at its root until a sample of its registers reaches its target. Inside the partition the clk_ring tree is delayed at its root until its mean arrival matches clk_core's, so every register of both clocks lies within 0.15 ns.

Release 2.0
===========

Release 2.0 gates the clocks of the registers that load under a condition, removes their hold multiplexers, and lays out both levels again in the outline that the gated partition gives. Its function, ports, clocks, modes and memories are release 1.2's. The partition's RTL is release 1.2's, and two top units, ``cmd_dist`` and ``rec_buffer``, are changed so that their command queue entries and written maps load under clk_core conditions and can be gated (`Command queues and written maps`_). The gates are inferred by synthesis, so the RTL keeps its load conditions and the equivalence proof of each level covers the gates. The port budgets are release 1.2's but for the partition's ``cmd_ready``, which has a budget of its own. Figures of this chapter come from the synthesis and layout of run R17 unless another run is named, and R15 gives those of the first 2.0 layouts, before the two top units changed.

Clock gating
------------

Every bank of N or more registers that shares one load condition launched in the bank's own clock domain is clocked through a gate. The gate is ``sg13g2_slgcp_1``, the kit's latch-based gate with a test enable, and its enable is timed against its clock as a clock-gating check. Synthesis leaves an inferred gate's test enable tied low, and the scan insertion moves it to ``scan_en``. Every gate is therefore held open in shift mode, and in capture mode each follows its load condition. The history snapshot's gate in ``hist_writer`` is instantiated in the RTL as before.

N is the least bank width at which a gate costs less area than the hold cells that it replaces. The gate is 30.84 um2. In the release 1.2 partition netlist the most common hold cell, counted at the registers whose D input reads their own Q within two cells, is ``sg13g2_a22oi_1`` (10.9 um2) at 1,032 registers, against ``sg13g2_mux2_1`` (18.1 um2) at 107. Two bits of ``a22oi_1`` (21.8 um2) cost less than a gate and three (32.7 um2) more, so N = 3.

These registers are not gated:

- banks whose load condition is launched in another clock domain, so that every crossing stays a register pair in the crossing report and its skew check. In the partition these are the ``u_cmd`` slot banks (``read_ptr``, ``cmd_slot_valid`` and ``cmd_slot_data``, clk_ring registers loaded under the clk_core ``frame_start``) and ``u_writer.pending_*``, whose load condition comes from the clk_ring ``take_toggle``. At the top they are clk_core banks loaded under conditions that clk_half launches: the SRAM address of ``u_rec_buffer`` (the read request), the periodic count of ``u_timebase`` (the register file's period), and the counts, valid flags and drop counts of ``u_cmd_dist`` (the soft reset).
- banks below three bits, among them the partition's 2-bit staleness banks.
- registers with no load condition, which load every cycle: the lane's pipeline, the receive and transmit data, the partition's status outputs and the top's arrival stage, for example.
- three banks of the top that load under a condition of their own domain but for which synthesis took no enable: ``u_rec_buffer.record_count`` (on the strobe) and ``u_axil_regs.read_index`` and ``write_index`` (on the AXI address handshakes). Each was written in a block of its own for this release, and synthesis still built it with a multiplexer and no gate, so the units keep release 1.2's text there. They are left open against the rule.
- ``clock_gen``, ``reset_ctrl`` with the reset synchronizer, and the lockup latches of the scan chains, which are built ungated.

Synthesis builds the load condition of the partition's 3-bit history position banks into their increment, and takes each bit for a register of its own. The partition is therefore synthesized with a weight of power, which lets synthesis see the shared condition and gate those banks too. The top's units are synthesized one at a time, each with its clocks on its own ports, because synthesis takes no enable at any register whose clock passes the root's scan bypass mux, and the netlists of the units are joined into the level's netlist afterwards.

Command queues and written maps
-------------------------------

In release 1.2 the 1,248 command queue entries of ``cmd_dist`` load under a push that carries the clk_half boundary registers and the soft reset, and the 1,024 bits of ``rec_buffer``'s written maps each have a condition of their own and shift under clk_half's read request, so the gating rules keep both ungated. In R15 they took 10.8 mW of the top's 15.10 mW of register power. Release 2.0 changes the two units so that both load under clk_core conditions alone. The changed units are in ``release2/rtl``, and the build copies them over release 1.2's sources in ``build/r2/src``, from which the 2.0 top is synthesized and against which it is proved. Their ports, latencies and the beats at ``vc_port``'s port are release 1.2's, which ``make prove-release2`` proves by induction under the top's inputs (``tests/release2/README.rst``).

``cmd_dist`` takes the boundary registers (valid, ring and command) into an arrival stage of clk_core registers at every core edge. A command launched at a clk_half edge is held there from the core edge midway through the clk_half period, where static timing already captured the crossing in release 1.2, and the queue pushes from the arrival stage at the next core edge with ``half_edge`` high, the edge at which release 1.2 pushed from the boundary register. A command's latency to the partition, the space flags, the drop counts and the order against a soft reset are unchanged. The entries no longer hold during a soft reset, because the count and ``cmd_valid`` are cleared then and the entries' content is unused, and ``cmd_data`` is defined only while ``cmd_valid`` is high. Each entry loads on a push into its slot or on a pop, both launched by clk_core registers and the partition's ``cmd_ready``. The crossing report pairs the boundary registers with the arrival stage, at one core period and without an exception.

``rec_buffer`` no longer shifts its maps on a read. A read takes bit ``read_index`` of its buffer's map through a 256-to-1 selection, so a map bit loads only when a record write sets it or the buffer's open clears it, both launched in clk_core. Each map is held in 64 words of W = 4 bits. A word loads whole, on the clear of its buffer or on a write whose address falls in it, and is a bank behind one gate. The present flag keeps its two register stages after the selection, so it stays aligned with the read data.

W follows from the gate's clock power against the register power that it saves, and from the load that a gate drives. On sign-off's workload an ungated map bit took 4.27 uW (R15: 4.37 mW for 1,024 bits), and a gate's clock pin takes about 1.9 uW (R17: 0.75 mW for the 389 gates of ``rec_buffer``). A word of W bits saves about W x 4.27 - 1.9 uW, so a gate pays from one bit, and the saving per bit grows from 3.8 uW at W = 4 to 4.0 uW at W = 8. Synthesis puts at most about six registers behind one gate, the load that a drive-1 gate carries within its slew limit, and splits a larger bank over several gates, so a word of eight would take two gates and save nothing more. W = 4 is the largest power of two within that load and at least N = 3, and it splits the address into word and bit without arithmetic. The 256 map gates take 7,895 um2.

Registers and cells
-------------------

Cell counts and areas are synthesis's own and include the SRAMs, and at the top the four partition instances, at no area. Sign-off's ``synth_cells`` leaves these out, so it reads two fewer in the partition and eight fewer than the top's netlist (21,798 and 21,857 in release 1.2, 19,479 and 17,149 in release 2.0). Release 1.2's figures are those of its synthesis of the patched RTL (R11), and at the top those of the released top's synthesis (R12). The partition of R17 is synthesized with its ``cmd_ready`` budget, so its netlist differs from R15's by a few cells.

.. list-table:: Partition
   :header-rows: 1

   * - Quantity
     - Release 2.0 (R17)
     - Release 2.0 (R15)
     - Release 1.2
     - Estimate
   * - registers
     - 4,624
     - 4,624
     - 4,624
     -
   * - registers behind inferred gates
     - 2,230 (48.2%)
     - 2,230 (48.2%)
     - 0
     -
   * - inferred gates
     - 537
     - 537
     - 0
     -
   * - registers behind the history snapshot's gate
     - 768 (16.6%)
     - 768 (16.6%)
     - 768
     -
   * - ungated, in all
     - 1,626
     - 1,626
     - 3,856
     -
   * - ungated, load condition from the other clock domain (``u_cmd`` slot banks 324, ``u_writer.pending_*`` 90)
     - 414
     - 414
     -
     -
   * - ungated, banks below three bits (staleness 256, and 13 bits of the receivers' states, the hop tracker, the lane's issue flags, the transmit valids, ``res_valid`` and ``command_write``)
     - 269
     - 269
     -
     -
   * - ungated, loaded every cycle
     - 943
     - 943
     -
     -
   * - synthesized cells
     - 19,481
     - 19,491
     - 21,800
     - 16,000
   * - cell area
     - 538,514 um2
     - 538,335 um2
     - 547,896 um2
     -

.. list-table:: Top
   :header-rows: 1

   * - Quantity
     - Release 2.0 (R17)
     - Release 2.0 (R15)
     - Release 1.2
     - Estimate
   * - registers
     - 4,426, with the 42 of the arrival stage
     - 4,384
     - 4,384
     -
   * - registers behind inferred gates
     - 3,658 (82.6%), among them the queue entries (1,248) and the map words (1,024)
     - 1,386 (31.6%)
     - 0
     -
   * - inferred gates
     - 738, 224 of them in ``cmd_dist`` and 389 in ``rec_buffer`` (256 on the map words)
     - 258
     - 0
     -
   * - ungated, in all
     - 768
     - 2,998
     - 4,384
     -
   * - ungated, load condition launched by clk_half (R17: ``u_cmd_dist`` drop counts 64, counts 16 and valid flags 4, ``u_rec_buffer.sram_address`` 32, ``u_timebase.periodic_count`` 16; R15 also the queue entries, 1,248)
     - 132
     - 1,296
     -
     -
   * - ungated, a condition for each bit (the written maps of R15)
     - 0
     - 1,024
     -
     -
   * - ungated, the rest of ``cmd_dist`` in R15 (its drop counts)
     - 0
     - 64
     -
     -
   * - ungated, ``clock_gen`` and ``reset_ctrl``
     - 24
     - 24
     -
     -
   * - ungated, a condition of their own domain that synthesis did not take (``u_rec_buffer.record_count`` 16, ``u_axil_regs.read_index`` and ``write_index`` 10 each)
     - 36
     - 36
     -
     -
   * - ungated, banks below three bits (the record buffer's states, pointers and taken flags, ``vc_port``'s state, ``axi_bresp`` and single flags)
     - 37
     - 26
     -
     -
   * - ungated, loaded every cycle
     - 539
     - 528
     -
     -
   * - synthesized cells
     - 17,165 in the units' runs, 17,157 in the joined netlist
     - 19,606 in the units' runs, 19,598 in the joined netlist
     - 21,865
     - 11,500
   * - cell area
     - 540,074 um2, the sum of the units' runs
     - 547,747 um2, the sum of the units' runs
     - 562,075 um2
     -

In R17 the banks below three bits and those loaded every cycle are counted from the netlist by whether a register's D input reads its own Q, and ``cmd_dist``'s counts and valid flags are booked with the banks that clk_half's soft reset loads. The changed units take 4,976 cells and 104,363 um2 (``cmd_dist``) and 7,635 cells and 350,193 um2 with the SRAMs (``rec_buffer``), against 6,319 cells and 108,827 um2 and 8,733 cells and 353,402 um2 in R15.

Every register of the top is also clocked through one of ``clock_gen``'s three gates, which make the clocks and are not counted above. The top's 741 gates are those three and the 738 inferred ones.

Floorplan of release 2.0
------------------------

The partition's core is sized again from the gated netlist in the same way as before, with every flip-flop at its scan twin's size and the gates included, at 53%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, scan flip-flops and gates included
     - 446,290 um2 (R15: 446,110 um2)
   * - history SRAMs
     - 2 x 79,720 um2
   * - core at 53%
     - 605,730 / 0.53 = 1,142,886 um2
   * - core
     - 133 rows x 4,736 sites, 2,273.28 x 502.74 um (R15: 4,735 sites)
   * - die
     - 2,288.64 x 517.86 um, 1,185,195 um2 against 1,204,362 um2 in release 1.2

The top keeps its arrangement. The four partitions stand along the west edge in ring order with 37.8 um channels and the 30.24 um strip, and the column along the east edge is sized from the top's own cells at 45%, its SRAMs with their halos and the keep-out:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - top cells, scan flip-flops included
     - 406,466 um2 (R15: 413,524 um2)
   * - record SRAMs with halos
     - 242,388 um2
   * - keep-out
     - 300 x 300 um
   * - stack height
     - 4 x 517.86 + 3 x 37.8 = 2,184.84 um
   * - column width
     - (406,466 / 0.45 + 242,388 + 90,000) / 2,184.84 = 565.55 um
   * - core
     - 2,884.43 x 2,184.84 um
   * - die
     - 2,900.16 x 2,207.52 um (1.31:1), 6,402,161 um2 against 6,530,309 um2 in release 1.2 and 6,416,996 um2 in R15

Pin sides and the pin order by interface are as in release 1.2. At the top ``timebase``, which sends ``tb_t0`` and ``tb_time`` to all four partitions, is fenced at mid-height above ``clock_gen`` in a 120 x 151.2 um region. With the larger record buffer it had settled at the column's top, 4.6 ns short into ``u_ring3`` at placement. The scan insertion rebuilds each flip-flop as its scan twin, and for the 2.0 top the twin keeps its flip-flop's fence, which release 1.2's top did not do for the register file and ``clock_gen``.

Clock distribution of release 2.0
---------------------------------

In the partition the placer puts each inferred gate by the registers that it drives, and the tree builder builds to the gates' clock pins and below each gate.

At the top most registers sit behind gates (3,658 of 4,426), and the placer left a gate between its registers, its enable and its clock, up to 800 um from its registers. Before the tree is built, each gate is therefore moved to the middle of its registers. A gate whose registers lie within 60 um drives them itself, since six scan flip-flops' pins and 60 um of wire are about the load at which a drive-1 gate reaches its slew limit (design review row 23), and the tree builder's two buffer levels below such a gate would add about 0.3 ns to its registers. The other 143 gates drive their registers through one ``sg13g2_buf_4`` placed among them, about 0.2 ns. The tree is then built to the gates' clock pins. The gates hang on trees of their own beside the ungated trees of their domain, split by whether their registers face the partitions and by whether they drive through a buffer, and each tree's root is padded until a sample of its registers, not of its gates, reaches the tree's target. The top's clk_core trees share one ``sg13g2_buf_16`` at ``clock_gen``, so that the root gate's load, and with it the partitions' pins, stays as with release 1.2's four trees.

The targets are mean insertion at the slow corner on placement parasitics, and they are set from where the routed sinks land. Routed, the gated trees spread over about 0.2 ns and the sinks land 0.1 to 0.2 ns after their placement figure, while the top's sinks must stay under the 3.0 ns limit and within 0.6 ns of the partitions' sinks, which reach 3.15 ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Target (ns)
     - Release 1.2 (ns)
     - Routed, the project's clock report, R17 (ns)
   * - clk_core, bulk, ungated
     - 2.72
     - 2.72
     - 2.82 to 2.86
   * - clk_core, facing the partitions, ungated
     - 2.72
     - 2.78
     - 2.77 to 2.81
   * - clk_core, gated, facing the partitions
     - 2.70
     -
     - 2.83 to 2.94
   * - clk_core, gated, the rest
     - 2.60
     -
     - 2.62 to 2.76
   * - gates that drive through a buffer
     - 0.20 below their tree's
     -
     - 2.64 to 2.93
   * - clk_half, ungated
     - 2.64
     - 2.72
     - 2.77 to 2.79
   * - clk_half, gated
     - 2.60
     -
     - 2.67 to 2.74
   * - clk_ring
     - 2.55
     - 2.55
     - 2.74

The gated trees hang from one chain stage at ``clock_gen`` rather than two and are padded in steps of about 0.1 ns (``sg13g2_buf_16``), against 0.14 ns for the ungated trees (``sg13g2_buf_4``). Release 1.2's top sinks reached 2.894 ns against the 3.0 ns limit (R12). Figures from the ``clk_core`` pin at the slow corner, routed:

.. list-table::
   :header-rows: 1

   * - Point
     - Plan (ns)
     - The layout flow's extraction, R17 (ns)
     - The project's clock report, R17 (ns)
   * - ``clock_gen`` root mux input
     - 0.6
     - 0.60
     -
   * - clock-gate output of ``clock_gen`` (clk_core)
     - 1.1
     - 1.23
     -
   * - partition clock pins, clk_core
     - 1.6
     - 1.73
     -
   * - partition sinks
     - 3.0 to 3.4
     - pin plus 1.13 to 1.36
     - 2.92 to 3.15, mean 3.08
   * - top sinks, clk_core
     - 2.4 to 3.0
     - 2.38 to 2.69
     - 2.62 to 2.94
   * - top sinks, clk_half
     - 2.4 to 3.0
     - 2.43 to 2.58
     - 2.67 to 2.79

The latest top sinks are one gated bank of command queue entries, ``u_cmd_dist.g_queue[3].entry[1][12]`` to ``[17]`` at 2.935 ns, then the gated ``u_timebase.tb_t0`` registers at 2.928 ns, so the top's insertion has 0.065 ns to the limit at clk_core and 0.213 ns at clk_half (latest ``u_vc_port.stage2_index``). One ECO buffer on a clock path adds 0.12 to 0.21 ns at the slow corner (design review row 27), so an ECO that adds a clock buffer at the top must take it from the padding of the tree it joins. The worst register pair between the levels has 0.38 ns of skew against the 0.6 ns limit.

Scan of release 2.0
-------------------

The chains are stitched again after placement, four in each partition (1,156 flip-flops each) and four at the top (1,106 or 1,107 each, 4,426 in all). The inferred gates' test enables join the flip-flops on the shift enable tree, 537 gates in the partition and 738 at the top. Shift runs through every chain with every gate held open by ``scan_en``.

Power of release 2.0
--------------------

Power is measured as sign-off's figures on its workload: ``power_mw`` and its groups. A register's clock-pin energy is booked with the registers (``sequential_power_mw``) and a gate's with the clock network (``clock_power_mw``), so a gate on a small bank raises the clock figure while it lowers the register figure. The goals therefore bound the sum of the two groups at two thirds of release 1.2's at each level, and ``power_mw`` below release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``ring_conc``, release 1.2 (R12)
     - ``ring_conc``, release 2.0 (R15)
     - ``ring_conc``, release 2.0 (R17)
     - ``vbc_hub``, release 1.2 (R12)
     - ``vbc_hub``, release 2.0 (R15)
     - ``vbc_hub``, release 2.0 (R17)
   * - ``clock_power_mw``
     - 5.90
     - 5.85
     - 5.92
     - 7.84
     - 7.61
     - 7.13
   * - ``sequential_power_mw``
     - 14.34
     - 6.63
     - 6.64
     - 19.79
     - 15.10
     - 4.54
   * - clock and registers, goal
     - 20.24
     - 12.48, at most 13.5
     - 12.56, at most 13.5
     - 27.63
     - 22.71, at most 18.4 (missed)
     - 11.67, at most 18.4
   * - ``combinational_power_mw``
     - 0.87
     - 0.67
     - 0.67
     - 1.35
     - 1.20
     - 0.78
   * - ``macro_power_mw``
     - 0.26
     - 0.26
     - 0.26
     - 86.30
     - 54.45
     - 54.75
   * - ``power_mw``, goal
     - 21.38
     - 13.42, below 21.37
     - 13.49, below 21.37
     - 115.27
     - 78.36, below 115.2
     - 67.20, below 115.2

At the top the SRAMs and the four partitions are booked as macros. Both levels meet both goals. In R15 the top missed the goal on clock and registers, because its command queue entries (6.42 mW) and written maps (4.38 mW) stayed ungated. In R17, with the entries and the map words behind gates, the entries take 0.01 mW, the map words 0.05 mW and the arrival stage 0.19 mW, and the 738 inferred gates take 1.46 mW of the clock network. By unit, from sign-off's power of each instance (``scripts/power_units.py``), the registers of ``cmd_dist`` fell from 6.99 to 0.76 mW with 0.40 mW for its 224 gates, and those of ``rec_buffer`` from 5.78 to 1.45 mW with 0.75 mW for its 389 gates. The top's other clock cells fell from 7.04 to 5.60 mW, because on every edge its trees now reach 738 gates and 768 ungated registers, against 258 gates and 2,998 ungated registers in R15.

Release 2.1
===========

Release 2.1 is the 133 MHz speed grade of release 2.0: the same RTL, ports, memories, modes, floorplan arrangement and limits in nanoseconds, closed at a core period of 7.5 ns (clk_half 15.0 ns, clk_ring 30.0 ns). clk_scan stays at 40 ns in shift and capture. Both levels are laid out again from release 2.0's sources and scripts, with the settings of ``flow/ring_conc_133.tcl`` and ``flow/vbc_hub_133.tcl`` on top, into ``build/ring_conc_133`` and ``build/vbc_hub_133``. No RTL changed, so each level's netlists are proved equal to release 2.0's RTL. The budgets at the new periods are derived in ``doc/constraints.rst`` (release 2.1).

Closing at 7.5 ns
-----------------

Every path of release 2.0 with less than 0.83 ns of slack fails at 7.5 ns as it stands. On the first 2.1 layouts, synthesized at 7.5 ns with release 2.0's settings, three classes failed or came close:

.. list-table::
   :header-rows: 1

   * - Path
     - First 2.1 layout
     - Cause
     - Fix
   * - ``ring_phase`` to its pin against clk_core (top)
     - -0.657 ns after the tree
     - the register stood by ``clock_gen``, 2.5 mm from its pin on the west edge, and reached it through ten inverters (1.1 ns), on a tree padded to 2.70 ns
     - the pin leaves by the middle channel, the register is fenced in the west strip beside it, and a clk_ring chain of 400 um stages of ``sg13g2_buf_16`` along the channel clocks it, padded to 2.45 ns
   * - ``vc_phase``, ``axi_phase`` against clk_core (top)
     - +0.25 and +0.35 ns
     - clk_half's tree padded to about 2.65 ns
     - a clk_half tree of their own, padded to 2.45 ns
   * - ``res_ready`` to ``queue_owed`` (partition)
     - -0.056 ns
     - a 3.9 ns input budget against the result queue's logic and a hold buffer on the input
     - the budget follows the top's measured need (``doc/constraints.rst``)
   * - history SRAM read (partition)
     - +0.158 ns at sign-off
     - the capture registers stood at the macros' pins but were clocked 0.07 ns before the macros
     - the 64 capture registers take their clock one buffer later than the macros

Moving ``ring_phase`` west first pulled ``reset_ctrl``'s synchronizer and its scan-mode muxes with it, since the synchronized reset drives ``ring_phase``'s reset pin directly, and ``rst_n`` then missed its 3.75 ns bound by 0.59 ns across the die. ``reset_ctrl`` is therefore fenced below ``clock_gen`` (60 x 75.6 um). No path needed an RTL change, so release 2.1 has no unit proof and no reset stage in the partition (design review rows 30 and 31).

Clock distribution of release 2.1
---------------------------------

The insertion limits stay 3.0 ns for top sinks and 5.1 ns for partition sinks. With release 2.0's targets the first 2.1 top's sinks landed about 0.15 ns later than release 2.0's, up to 3.085 ns (``u_timebase.tb_t0``) in the project's clock report, so release 2.1 lowers every clk_core and clk_half target of the top. The partition-facing trees keep within 0.6 ns of the 2.1 partition's sinks, which reach 3.34 ns at the history capture registers that are clocked one buffer late.

The phase registers take the earliest tap that the other limits leave them. ``ring_phase`` is the top's only clk_ring register, and ``vc_phase`` and ``axi_phase`` drive only their own toggles and pins, so no register pair of theirs limits them. The divided-clock edges must still lie within 0.6 ns of the clk_core sinks, and in shift every top register is one clk_scan domain whose spread is held to 0.6 ns. Phase trees padded to 2.3 ns put ``vc_phase`` 0.634 ns before ``u_timebase.tb_t0`` and shift's spread at 0.666 ns, so they are padded to 2.45 ns. The clk_ring chain to ``ring_phase`` starts at ``clock_gen`` and runs along the middle channel in stages of at most 400 um of ``sg13g2_buf_16``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Release 2.0 target (ns)
     - Release 2.1 target (ns)
   * - clk_core, bulk, ungated
     - 2.72
     - 2.64
   * - clk_core, facing the partitions, ungated
     - 2.72
     - 2.62
   * - clk_core, gated, facing the partitions
     - 2.70
     - 2.55
   * - clk_core, gated, the rest
     - 2.60
     - 2.52
   * - clk_half, ungated
     - 2.64
     - 2.58
   * - clk_half, gated
     - 2.60
     - 2.52
   * - ``vc_phase`` and ``axi_phase``
     - 2.60 or 2.64, with clk_half
     - 2.45
   * - clk_ring (``ring_phase``)
     - 2.55
     - 2.45

The routed 2.1 sinks, from the ``clk_core`` pin at the slow corner in the project's clock report (R19):

.. list-table::
   :header-rows: 1

   * - Point
     - Release 2.0, R17 (ns)
     - Release 2.1, R19 (ns)
   * - partition sinks, clk_core
     - 2.92 to 3.15
     - 2.94 to 3.28
   * - partition sinks, clk_ring
     -
     - 3.07 to 3.22
   * - top sinks, clk_core
     - 2.62 to 2.94
     - 2.64 to 2.92
   * - top sinks, clk_half
     - 2.67 to 2.79
     - 2.52 to 2.75
   * - ``ring_phase``
     - 2.74
     - 2.67

The top's insertion has 0.080 ns to the limit at clk_core (``u_axil_regs.ring_word[45]``) and 0.252 ns at clk_half. The partition's latest sinks are its history capture registers, one buffer behind their tree.

Scan of release 2.1
-------------------

The chains are stitched by location after placement as in release 2.0. In the 2.1 top ``ring_phase`` stands in the west strip, and it ends chain 17, behind the chain's clk_core and clk_half segments and a second lockup latch, in place of chain 19. ``scan_out[17]`` is timed against clk_half with the other top chains.

Power of release 2.1
--------------------

On sign-off's workload, with the testbench's clock at 7.5 ns (R19):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``ring_conc``, 2.0 (R17)
     - ``ring_conc``, 2.1
     - ``vbc_hub``, 2.0 (R17)
     - ``vbc_hub``, 2.1
   * - ``clock_power_mw``
     - 5.92
     - 6.88
     - 7.13
     - 8.14
   * - ``sequential_power_mw``
     - 6.64
     - 7.38
     - 4.54
     - 5.05
   * - ``combinational_power_mw``
     - 0.67
     - 0.74
     - 0.78
     - 0.87
   * - ``macro_power_mw``
     - 0.26
     - 0.29
     - 54.75
     - 62.02
   * - ``power_mw``, 2.1 goal
     - 13.49
     - 15.29, at most 16.5
     - 67.20
     - 76.09, at most 82.1

Both levels rose by about 13%, against the clock ratio's 11.1%. The gating is release 2.0's: 2,230 of the partition's 4,624 registers and 3,658 of the top's 4,426 sit behind gates.

Release 2.2
===========

Release 2.2 is release 2.1 laid out again with spare cells, so that a function fix after tape-out can be made in the metal and via layers alone. The RTL, ports, memories, modes, periods, constraints, limits, floorplan arrangement, outlines and testbench are release 2.1's. Both levels are built with release 2.1's settings, and ``flow/ring_conc_22.tcl`` and ``flow/vbc_hub_22.tcl`` on top of them turn on the spare step (``flow/spares.tcl``) and name the net that clocks the spare registers. The layouts are built into ``build/ring_conc_22`` and ``build/vbc_hub_22``, and the 2.2 top holds the 2.2 partition. The spare cells drive nothing, and each level's netlist is proved against the release 2.1 RTL. The counts in this chapter are those of the first 2.2 layouts. The sign-off figures are given in the 2.2 run record.

Spare groups
------------

Spare cells stand in groups, at most one in each tile of a grid over the core (`Spread and grid`_). Every group holds the same gates, diodes and ties. A group also holds a scan flip-flop where its tile already holds a leaf cluster of the level's ungated clk_core registers (`Spare registers`_).

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - Inputs on the group's ties
   * - ``sg13g2_nand2_1``
     - 2
     - 4
   * - ``sg13g2_nor2_1``
     - 2
     - 4
   * - ``sg13g2_inv_1``
     - 2
     - 2
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
   * - ``sg13g2_a22oi_1``
     - 1
     - 4
   * - ``sg13g2_o21ai_1``
     - 1
     - 3
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_buf_4``
     - 1
     - 1
   * - ``sg13g2_antennanp``
     - 2
     - 2
   * - ``sg13g2_sdfrbp_1``
     - 1, in a tile with a leaf cluster of ungated clk_core registers
     - D, SCD and SCE low, RESET_B high
   * - ``sg13g2_tielo``
     - 4
     -
   * - ``sg13g2_tiehi``
     - 1
     -
   * - a group of gates
     - 19 cells
     - 28 low
   * - a group with a register
     - 20 cells
     - 31 low, 1 high

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - With a register
     - Spare cells
   * - ``ring_conc``
     - 60
     - 37
     - 1,177
   * - ``vbc_hub``
     - 128
     - 23
     - 2,455

Mix of a group
--------------

The mix follows the cells that the design's earlier fixes used. ``runs/spare_mix_22.rst``, written by ``scripts/spare_mix.py``, counts the cell types that the release 1.2 partition ECO created (``build/ring_conc_eco/patch.tcl``) and the cell types of release 2.0's changed units (``build/vbc_hub_r2/synth.cmd_dist.v`` and ``synth.rec_buffer.v``) against one group, with flip-flops, clock gates, buffers, ties and memories counted apart from the logic gates. The ECO's 173 new cells are mostly ``a22oi_1`` (30), ``o21ai_1`` (27), ``inv_1`` (25), ``nand2_1`` (16), ``nor2_1`` (15) and ``a21oi_1`` (11). The logic gates of ``cmd_dist`` and ``rec_buffer`` are mostly ``inv_1`` (1,177 and 1,411), ``a22oi_1`` (995 and 920), ``a21oi_1``, ``o21ai_1``, ``nor2_1`` and ``nand2_1``. Of the ECO's cells 133 are of a type that a group holds, and of the units' logic gates 90.7% and 92.0%. ``mux2_1`` is used by the ECO (5) and by neither unit.

Note that the plan's mix had no ``a22oi_1``, although it is the commonest gate of the ECO and, after the inverter, of the two units together. The check above found this, and one ``a22oi_1`` was added to every group.

Spread and grid
---------------

Every standard cell of a level's own logic has a spare group within 150 um (Manhattan). The grid is derived from that rule. A point of a tile of w x h lies at most (w + h)/2 from the tile's centre. Of the 150 um, 12.5 um are kept for a group's own width and its place in the rows, so (w + h)/2 may be at most 137.5 um, and w + h at most 275 um. With r tile rows over a core of height H, a tile is at most 275 - H/r wide, and the core's width over that, rounded up, gives the columns. The flow takes the r that gives the fewest tiles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``ring_conc``
     - ``vbc_hub``
   * - core
     - 2,277.12 x 502.74 um
     - 2,888.16 x 2,184.84 um
   * - tiles, columns x rows
     - 16 x 4 = 64
     - 21 x 16 = 336
   * - tile
     - 142.32 x 125.69 um
     - 137.53 x 136.55 um
   * - farthest point from the tile's centre, (w + h)/2
     - 134.00 um
     - 137.04 um
   * - next fewest tiles
     - 22 x 3 = 66
     - 20 x 17 = 340
   * - tiles with a group
     - 60
     - 128

Four tiles of the partition have no rows free of the history SRAMs and their halos. The other 60 hold a group each, 37 of them with a register. At the top only the tiles that hold rows take a group, and no group stands in the keep-out, a macro halo or a partition, because the rows leave them out. The top's groups cover the east column (48 groups, 23 with a register), the three channels between the partitions (66) and the west strip of ring-port buffers and ``ring_phase`` (14), whose rows are 20.16 um wide.

Each group is packed widest cell first into 20.16 um (42 sites) of the fewest nearby rows that hold it, three for a group of gates and four for a group with a register. It stands at sites that no other group takes, at the point of its tile's rows nearest the tile's centre. A fence too small for ten groups (the phase register's, in the west strip) is left to its own cells, and a larger fence takes a group like any other rows (at the top ``g079`` stands in the ``timebase`` fence). The spare cells are placed LOCKED. The detailed placer moves other cells around them and never moves them.

Spare registers
---------------

A group holds a register only where its tile already holds eight or more ungated clk_core registers of the level after global placement, one leaf cluster of the tree (the tree builder's cluster size). Such tiles lie over most of the partition core and, at the top, in the east column alone. The channel and west-strip groups hold gates only, because a clk_core sink out there, up to about 2.3 mm west of ``clock_gen``, would break the top's insertion limit or its clk_core spread (design review row 32).

The register's CLK is connected to the domain's root net ahead of the tree, which in the partition is the ``clk_core`` port net and at the top the output of ``clock_gen``'s clk_core gate ``u_clock_gen.u_gate_core.u_cell``, the net that the top's ungated clk_core registers share. The tree builder then takes the register as a sink of the ungated clk_core tree, behind no register-bank clock gate, puts it on a leaf net near it and balances it with the others. At the top the spare registers join the bulk clk_core tree. A tile counted with its gated registers too would let a spare register stand where no ungated sink is near, and the tree builder then gives it a leaf net shared with other spare registers only. A first 2.2 build counted them so, and 6 of the partition's 51 spare registers and 10 of the top's 44 had such leaves. The top's ungated registers that face the partitions hang on a late tree of their own, so a tile can still hold a spare register whose bulk-tree neighbours are too few for a leaf. After the tree, each spare register whose leaf clocks none of the level's own registers is moved to the nearest leaf net of the same root that does and has fewer than eight loads, and the leaf buffer it leaves without loads is removed (``flow/spare_clocks.tcl``). In the 2.2 layouts this moves one register of the top and none of the partition.

The scan stitcher skips every instance named ``spare_*``, and the spare registers are on no chain and not on the shift enable tree. Their clock pins load the clk_core leaves, so their clock power is part of each level's power goal, which stays release 2.1's (16.5 mW for the partition, 82.1 mW for the top).

Ties and diodes
---------------

Every spare input is tied through the group's own ties, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The low inputs are shared out over the four tielo in turn, and no tie drives more than eight inputs, the kit's fanout limit.

.. list-table::
   :header-rows: 1

   * - Tie net
     - Group of gates
     - Group with a register
   * - ``low_0`` to ``low_3``
     - 7 inputs each
     - 8, 8, 8 and 7 inputs
   * - ``high``
     - none, kept for a fix that needs a constant one
     - the register's RESET_B

The top's flow puts an antenna diode beside every gate that a partition drives, since the antenna check of either level does not see a wire that crosses a partition's edge whole. Because a metal-only fix cannot add a cell, each group holds two ``sg13g2_antennanp`` on its low tie nets, for a fix to move onto a new net that needs one (design review row 35). The kit's antenna deck is run once in its strict form on each 2.2 GDS, outside ``make signoff``, as the baseline against which the GDS of a metal-only fix is compared. The 2.2 run record gives its result.

Timing reach
------------

A spare gate put into a path adds two wire legs, from the driver to the group and from the group back to the load, of up to 150 um each. Each leg is about 30 fF on a drive-1 output, and with the gate's own delay the spare adds about 0.7 ns at the slow corner. A metal-only change cannot resize a cell or add a buffer, so a path with less setup slack than that cannot take a spare gate. The 2.2 run record lists those paths of each level by unit.

Names
-----

.. list-table::
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - spare cell
     - ``spare_<level>_<group>_<cell>_<k>``
     - ``spare_ring_conc_g017_nand2_1_1``
   * - low tie net
     - ``spare_<level>_<group>_low_<k>``, k from 0 to 3
     - ``spare_vbc_hub_g004_low_2``
   * - high tie net
     - ``spare_<level>_<group>_high``
     - ``spare_vbc_hub_g004_high``

``<level>`` is ``ring_conc`` or ``vbc_hub``. ``<group>`` is ``g000`` upwards, numbered by tile from the southwest corner, west to east along each tile row and then row by row northwards, over the tiles that hold a group. ``<cell>`` is the kit's cell name without ``sg13g2_``, and ``<k>`` counts the cells of that type in the group from 0. No other instance or net of either level begins with ``spare``, and a sign-off ``[frozen]`` table can name every spare cell and tie net with ``spare*``.

Clock distribution of release 2.2
---------------------------------

The top keeps release 2.1's tree targets. The 2.2 partition's clk_core tree comes out about 0.08 ns later than release 2.1's at placement (mean 1.31 against 1.23 ns), and with clk_ring padded at its root to that mean, as in the earlier releases, the partitions' clk_ring edges lay 0.68 ns after the top's earliest clk_core sink, against the 0.6 ns limit. The 2.2 partition therefore leaves clk_ring at its own insertion, about 0.2 ns before its clk_core sinks. Its crossings between the two clocks keep over 1.2 ns of setup slack, and their hold is repaired as any other path's. In shift both trees run clk_scan, so the partition's shift spread is 0.492 ns, against 0.341 ns in release 2.1 and the 0.6 ns limit.

The later partition sinks also move the mean sink M from which ``cmd_ready``'s output budget counts. On the 2.2 top ``u_ring1`` needs ``cmd_ready`` 5.607 ns before the next edge at M, 0.007 ns more than the 5.6 ns budget (``doc/constraints.rst``). The path's own slack in the flat timing is +0.8 ns, so the shortfall matters only to a partition that delivers ``cmd_ready`` at its budget's limit. Aiming the top's partition-facing tree later would cover it, but the same tree holds the top's latest sinks, and one more pad buffer took them to 2.945 ns or more against the 3.0 ns limit.

Spares in the flow
------------------

The spare step runs in placement. It follows global placement, because a group's register depends on where the clk_core registers were placed, and it comes ahead of scan stitching, port buffering, ``repair_design`` and the clock tree. The gates, ties and tie nets are marked dont_touch, and every spare cell is placed LOCKED.

.. list-table::
   :header-rows: 1

   * - Step
     - Spares
   * - scan stitching
     - skips ``spare_*``, so no spare register is stitched or joins the shift enable tree
   * - port buffering and ``repair_design``
     - neither size, buffer nor remove the dont_touch gates, ties and tie nets
   * - clock tree
     - takes each spare register as a clk_core sink, and a register left on a leaf of its own moves to the nearest shared leaf
   * - ``repair_timing``, setup and hold
     - as ``repair_design``. The register has no data path to repair.
   * - detailed placement, at every stage
     - moves no spare cell, since all are LOCKED

The register is not marked dont_touch, because the tree builder stops at a register that may not be touched.

``scripts/spare_check.py`` reads each 2.2 level's final layout and fails on a group count or group contents other than the above, a standard cell of the level's own logic over 150 um from a group, a tie driving more than eight inputs, a loaded spare output, a spare input off its group's ties, a spare register off the clk_core leaves, behind a gate or on a chain, a spare in the keep-out, a macro halo or a partition, and a name outside the rule. It runs in ``make project-checks-22``, and ``make checks-broken-22`` shows it failing on damaged layouts.

Release 2.3
===========

Release 2.3 is release 2.2 with four function repairs. The ports, registers, memories, modes, periods, constraints, limits, floorplan arrangement and outlines are release 2.2's, and the RTL is release 2.2's with ``release23/rtl.patch``. The partition is a functional ECO on the routed 2.2 partition, whose clock tree, ports and placed cells, spare cells included, stay as they were. The top, whose repairs add registers, is laid out again around it with release 2.2's flow and settings, and ``flow/vbc_hub_23.tcl`` adds what its clock tree needed (`Clock distribution of release 2.3`_). The testbench is release 2.2's with ``release23/tb.patch`` and three new cases, listed in ``tests/release23/README.rst``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Repair
     - Interface chapter
   * - ``hist_writer``
     - A history write in the cycle of a frame start counts after it. When that frame start finds the submodule's staleness at 2, the count becomes 1.
     - Sample history
   * - ``cmd_dist``
     - At the first cycle of a soft reset the drop count takes the commands of the ring's top queue, one arriving and those that its partition holds (`Held commands`_).
     - Commands
   * - ``cmd_dist``
     - The drop count also restarts where the CTRL bit rises, so a soft reset set again within or at the end of an earlier one's stretch clears ``RING_CMD``.
     - Resets
   * - ``rec_buffer``, ``axil_regs``
     - While ``soft_active[n]`` is set, no result word is taken from partition n, and its counters read their reset values (`Outputs of a partition in reset`_).
     - Records, Registers

Held commands
-------------

The partition holds up to two commands at its command port and eight in ``cmd_queue``, and its reset clears them. ``cmd_dist`` keeps a copy of that state for each ring: the port's count, the queue's write and read pointers and its registered ready. The port count rises with each pop of the top queue and falls when the port hands a command on, which it does while the queue's ready is high. At a clk_ring edge the queue's read pointer takes the write pointer when the frame start, registered once as in the partition, is high. The copy reads only what the partition reads, the pop, ``ring_edge`` from ``clock_gen`` and ``tb_frame``, and it is held clear while the ring is in soft reset, when the partition holds nothing.

At the first cycle of a soft reset the drop count takes the top queue's count, an arriving command, the port's count and the commands that wait in the partition's queue after that edge's frame start. A command popped at that edge moves from the top queue to the port, so the sum leaves the pop out and does not read ``cmd_ready``, which reaches the drop count only through a drop at a full queue. Commands that a frame start has taken are not counted. An assertion in ``cmd_dist`` holds the copy to at most two commands at the port and eight in the queue.

Outputs of a partition in reset
-------------------------------

``reset_ctrl`` sets ``part_rst_reg[n]`` low and ``soft_active[n]`` high at the same clk_core edge. The partition's outputs are cleared after that edge, through the route to its pin, its reset buffer tree and each register's clear-to-Q arc, which no timing session counts because the timer's preset and clear arcs are off. ``rec_buffer`` takes no result word of ring n and ``axil_regs`` takes 0 for ring n's counters and 0xFFFF for its hop latencies at every edge while ``soft_active[n]`` is set, so no capture sees the clear in flight. When ``soft_active[n]`` falls the partition is still in reset, with its outputs at rest, and it leaves reset at a ring edge through ``part_rst_reg[n]``, whose release recovery and removal time. ``cmd_dist`` needed no change here, because ``cmd_valid`` falls at the edge at which ``part_rst_reg`` falls, so no pop reads the partition's ``cmd_ready`` in the next cycle.

The partition's ECO
-------------------

The 2.3 partition RTL is synthesized with release 2.2's settings, and ``scripts/eco_patch.py`` compares its netlist with the routed 2.2 partition's at every register, clock gate, macro and port. 640 inputs changed, all of them the sample counts' next values and the enables of their clock gates. The patch builds their new cones from nets that the routed netlist already has, which adds 946 cells and removes 741, and the edited netlist is proved equal to the 2.3 RTL before the changed nets are routed. No cell moves, and the clock tree, the scan chains, the ports and the spare groups are release 2.2's. A count changes only where the submodule's index meets a frame start and a staleness of 2, which few random vectors reach, so the patch compares 65,536 vectors at each density, where the default 4,096 left 71 changed inputs unseen and the proof failed.

A first 2.3 partition laid out anew with release 2.2's flow came out with a clk_core tree one to two levels deeper than release 2.2's, and its sinks lay up to 0.18 ns later in the flat design. The flat pair skew to the top, the shift spread and the hold of the partition's clk_ring to clk_core crossings then failed, and no setting of the tree builder brought the depth back, which is why the partition is an ECO.

Clock distribution of release 2.3
---------------------------------

The 2.3 top is laid out again around the ECO partition with release 2.2's settings, which left three trees short of their aims. ``flow/vbc_hub_23.tcl`` sets each of them:

.. list-table::
   :header-rows: 1

   * - Tree
     - On the first 2.3 top
     - Setting
   * - partition-facing registers
     - spans 1,850 um, because ring 3's drop counter and queue count lie 280 um further south than in release 2.2, and takes six levels in place of four, 0.2 ns over its aim
     - its chain keeps one stage, at ``clock_gen``
   * - partition resets and the first entry of each command queue
     - 0.1 to 0.2 ns ahead of the other partition-facing registers, 0.64 to 0.70 ns from the partitions' latest sinks
     - clocked one buffer later
   * - gates that drive their banks through a buffer
     - latest sinks at 3.067 ns
     - ``buf_16`` in the clock pin's trunk and this tree's chain, ``buf_8`` as the gates' drive buffers
