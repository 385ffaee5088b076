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

Release 2.0 gates the clocks of the registers that load under a condition, removes their hold multiplexers, and lays out both levels again in the outline that the gated partition gives. Its RTL is that of release 1.2, and its function, ports, clocks, modes, memories and port budgets are release 1.2's. The gates are inferred by synthesis, so the RTL keeps its load conditions and the equivalence proof of each level covers the gates. Figures of this chapter come from the synthesis and layout of release 2.0 (run R15) unless another run is named.

Clock gating
------------

Every bank of N or more registers that shares one load condition launched in the bank's own clock domain is clocked through a gate. The gate is ``sg13g2_slgcp_1``, the kit's latch-based gate with a test enable, and its enable is timed against its clock as a clock-gating check. Synthesis leaves an inferred gate's test enable tied low, and the scan insertion moves it to ``scan_en``. Every gate is therefore held open in shift mode, and in capture mode each follows its load condition. The history snapshot's gate in ``hist_writer`` is instantiated in the RTL as before.

N is the least bank width at which a gate costs less area than the hold cells that it replaces. The gate is 30.84 um2. In the release 1.2 partition netlist the most common hold cell, counted at the registers whose D input reads their own Q within two cells, is ``sg13g2_a22oi_1`` (10.9 um2) at 1,032 registers, against ``sg13g2_mux2_1`` (18.1 um2) at 107. Two bits of ``a22oi_1`` (21.8 um2) cost less than a gate and three (32.7 um2) more, so N = 3.

These registers are not gated:

- banks whose load condition is launched in another clock domain, so that every crossing stays a register pair in the crossing report and its skew check. In the partition these are the ``u_cmd`` slot banks (``read_ptr``, ``cmd_slot_valid`` and ``cmd_slot_data``, clk_ring registers loaded under the clk_core ``frame_start``) and ``u_writer.pending_*``, whose load condition comes from the clk_ring ``take_toggle``. At the top they are the command queue entries of ``u_cmd_dist``, the SRAM address of ``u_rec_buffer`` and the periodic count of ``u_timebase``, all clk_core banks loaded under conditions that clk_half launches.
- banks below three bits, among them the partition's 2-bit staleness banks.
- registers whose bits each have their own condition, the top's written maps ``map_even`` and ``map_odd``.
- registers with no load condition, which load every cycle: the lane's pipeline, the receive and transmit data, and the partition's status outputs, for example.
- the rest of the top's ``cmd_dist``, in which synthesis takes no enable once its queue entries are left out.
- three banks of the top that load under a condition of their own domain but for which synthesis took no enable: ``u_rec_buffer.record_count`` (on the strobe) and ``u_axil_regs.read_index`` and ``write_index`` (on the AXI address handshakes). They are left open against the rule.
- ``clock_gen``, ``reset_ctrl`` with the reset synchronizer, and the lockup latches of the scan chains, which are built ungated.

Synthesis builds the load condition of the partition's 3-bit history position banks into their increment, and takes each bit for a register of its own. The partition is therefore synthesized with a weight of power, which lets synthesis see the shared condition and gate those banks too. The top's units are synthesized one at a time, each with its clocks on its own ports, because synthesis takes no enable at any register whose clock passes the root's scan bypass mux, and the netlists of the units are joined into the level's netlist afterwards.

Registers and cells
-------------------

Cell counts and areas are synthesis's own and include the SRAMs, and at the top the four partition instances, at no area. Sign-off's ``synth_cells`` leaves these out, so it reads two fewer in the partition and eight fewer than the top's netlist (21,798 and 21,857 in release 1.2, 19,489 and 19,590 in release 2.0). Release 1.2's figures are those of its synthesis of the patched RTL (R11), and at the top those of the released top's synthesis (R12).

.. list-table:: Partition
   :header-rows: 1

   * - Quantity
     - Release 2.0 (R15)
     - Release 1.2
     - Estimate
   * - registers
     - 4,624
     - 4,624
     -
   * - registers behind inferred gates
     - 2,230 (48.2%)
     - 0
     -
   * - inferred gates
     - 537
     - 0
     -
   * - registers behind the history snapshot's gate
     - 768 (16.6%)
     - 768
     -
   * - ungated, in all
     - 1,626
     - 3,856
     -
   * - ungated, load condition from the other clock domain (``u_cmd`` slot banks 324, ``u_writer.pending_*`` 90)
     - 414
     -
     -
   * - ungated, banks below three bits (staleness 256, and 13 bits of the receivers' states, the hop tracker, the lane's issue flags, the transmit valids, ``res_valid`` and ``command_write``)
     - 269
     -
     -
   * - ungated, loaded every cycle
     - 943
     -
     -
   * - synthesized cells
     - 19,491
     - 21,800
     - 16,000
   * - cell area
     - 538,335 um2
     - 547,896 um2
     -

.. list-table:: Top
   :header-rows: 1

   * - Quantity
     - Release 2.0 (R15)
     - Release 1.2
     - Estimate
   * - registers
     - 4,384
     - 4,384
     -
   * - registers behind inferred gates
     - 1,386 (31.6%)
     - 0
     -
   * - inferred gates
     - 258
     - 0
     -
   * - ungated, in all
     - 2,998
     - 4,384
     -
   * - ungated, load condition launched by clk_half (``u_cmd_dist`` queue entries 1,248, ``u_rec_buffer.sram_address`` 32, ``u_timebase.periodic_count`` 16)
     - 1,296
     -
     -
   * - ungated, a condition for each bit (``map_even``, ``map_odd``)
     - 1,024
     -
     -
   * - ungated, the rest of ``cmd_dist`` (its drop counts)
     - 64
     -
     -
   * - ungated, ``clock_gen`` and ``reset_ctrl``
     - 24
     -
     -
   * - ungated, a condition of their own domain that synthesis did not take (``u_rec_buffer.record_count`` 16, ``u_axil_regs.read_index`` and ``write_index`` 10 each)
     - 36
     -
     -
   * - ungated, banks below three bits (the record buffer's states, pointers and taken flags, ``vc_port``'s state, ``axi_bresp`` and 10 single flags)
     - 26
     -
     -
   * - ungated, loaded every cycle
     - 528
     -
     -
   * - synthesized cells
     - 19,606 in the units' runs, 19,598 in the joined netlist
     - 21,865
     - 11,500
   * - cell area
     - 547,747 um2, the sum of the units' runs
     - 562,075 um2
     -

Every register of the top is also clocked through one of ``clock_gen``'s three gates, which make the clocks and are not counted above. The top's 261 gates are those three and the 258 inferred ones.

Floorplan of release 2.0
------------------------

The partition's core is sized again from the gated netlist in the same way as before, with every flip-flop at its scan twin's size and the gates included, at 53%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, scan flip-flops and gates included
     - 446,110 um2 (378,895 synthesized, 67,215 for 4,624 scan flip-flops)
   * - history SRAMs
     - 2 x 79,720 um2
   * - core at 53%
     - 605,550 / 0.53 = 1,142,547 um2
   * - core
     - 133 rows x 4,735 sites, 2,272.80 x 502.74 um
   * - die
     - 2,288.16 x 517.86 um, 1,184,947 um2 against 1,204,362 um2 in release 1.2

The top keeps its arrangement. The four partitions stand along the west edge in ring order with 37.8 um channels and the 30.24 um strip, and the column along the east edge is sized from the top's own cells at 45%, its SRAMs with their halos and the keep-out:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - top cells, scan flip-flops included
     - 413,524 um2
   * - record SRAMs with halos
     - 242,388 um2
   * - keep-out
     - 300 x 300 um
   * - stack height
     - 4 x 517.86 + 3 x 37.8 = 2,184.84 um
   * - column width
     - (413,524 / 0.45 + 242,388 + 90,000) / 2,184.84 = 572.73 um
   * - core
     - 2,891.13 x 2,184.84 um
   * - die
     - 2,906.88 x 2,207.52 um (1.32:1), 6,416,996 um2 against 6,530,309 um2 in release 1.2

Pin sides and the pin order by interface are as in release 1.2.

Clock distribution of release 2.0
---------------------------------

The placer puts each inferred gate by the registers that it drives, since it is connected to them. The tree is built to the gates' clock pins and from each gate to its registers, and the gated and ungated sinks of one domain are balanced together. At the top the inferred gates of each domain hang on a tree of their own beside the domain's ungated trees, and that tree's root is padded until the registers behind the gates, not the gates, reach the domain's target. The targets, those of release 1.2, are mean insertion at the slow corner on placement parasitics: 2.72 ns for the bulk of clk_core and for clk_half, 2.78 ns for the clk_core registers that face the partitions and 2.55 ns for clk_ring. The gated clk_core tree takes the bulk's target, so gated registers that face the partitions (the record buffer's result queue) are not late in the top's range. In the partition the tree builder builds below the gates.

Release 1.2's top sinks reached 2.894 ns against the 3.0 ns limit (R12), and a gate adds a cell on the way, so the top's insertion is budgeted again with the gate level in it, from the pin through ``clock_gen`` to the gates and the registers. Every top tree is padded to its target, so the gate's delay takes the place of some of the padding and the targets stay as they were. All figures are from the ``clk_core`` pin at the slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Plan (ns)
     - After the clock tree, placement parasitics (ns)
     - Routed, the layout flow's extraction (ns)
   * - ``clock_gen`` root mux input
     - 0.6
     -
     - 0.59
   * - clock-gate outputs of ``clock_gen``
     - 1.1
     -
     - 1.12 to 1.19
   * - partition clock pins, all eight
     - 1.6
     -
     - 1.61 to 1.65
   * - partition sinks
     - 3.0 to 3.4
     - pin plus 1.10 to 1.29
     - 2.77 to 3.00 (pin plus 1.12 to 1.35)
   * - top sinks
     - 2.4 to 3.0
     - 2.50 to 2.81
     - 2.67 to 2.97
   * - top sinks facing the partitions
     - late in the top's range
     -
     - 2.67 to 2.92

The latest top sinks are registers behind inferred gates in ``arm_stats`` (2.97 ns), and the latest partition sinks are gated position banks of ``hist_writer`` (3.00 ns). Read with the same extraction, release 1.2's top sinks lie between 2.66 and 2.87 ns and its partition sinks between 2.86 and 3.02 ns, so the 2.0 top's latest sinks are 0.1 ns later and nearer the 3.0 ns limit.

Scan of release 2.0
-------------------

The chains are stitched again after placement, four in each partition (1,156 flip-flops each) and four at the top (1,096 each). The inferred gates' test enables join the flip-flops on the shift enable tree, 537 gates in the partition and 258 at the top. Shift runs through every chain with every gate held open by ``scan_en``.

Power of release 2.0
--------------------

Power is measured as sign-off's figures on its workload: ``power_mw`` and its groups. A register's clock-pin energy is booked with the registers (``sequential_power_mw``) and a gate's with the clock network (``clock_power_mw``), so a gate on a small bank raises the clock figure while it lowers the register figure. The goals therefore bound the sum of the two groups at two thirds of release 1.2's at each level, and ``power_mw`` below release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``ring_conc``, release 1.2 (R12)
     - ``ring_conc``, release 2.0 (R15)
     - ``vbc_hub``, release 1.2 (R12)
     - ``vbc_hub``, release 2.0 (R15)
   * - ``clock_power_mw``
     - 5.90
     - 5.85
     - 7.84
     - 7.61
   * - ``sequential_power_mw``
     - 14.34
     - 6.63
     - 19.79
     - 15.10
   * - clock and registers, goal
     - 20.24
     - 12.48, at most 13.5
     - 27.63
     - 22.71, at most 18.4 (missed)
   * - ``combinational_power_mw``
     - 0.87
     - 0.67
     - 1.35
     - 1.20
   * - ``macro_power_mw``
     - 0.26
     - 0.26
     - 86.30
     - 54.45
   * - ``power_mw``, goal
     - 21.38
     - 13.42, below 21.37
     - 115.27
     - 78.36, below 115.2

At the top the SRAMs and the four partitions are booked as macros. The partition meets both goals. The top misses the goal on clock and registers, because most of its register power stays in ungated banks. Of its 15.10 mW of registers, the command queue entries of ``cmd_dist``, ungated because clk_half launches their load condition, take 6.42 mW and the written maps, with a condition for each bit, 4.38 mW, while all the registers behind inferred gates take 0.96 mW.
