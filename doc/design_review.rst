=============
Design review
=============

The plan was reviewed against the requirements before design work, and again for four further cases. Rows 16 and 17 were found later by test development, and release 1.2 fixes them by an ECO of the routed partition. Rows 18 to 20 come from a review of that ECO before it was made, given the requirements, the proposed change, and the released specification and RTL of ``hist_writer``, ``interp_lane`` and ``ring_conc``. That review also found the new bank arbitration sound at one lane, a forced wait of three cycles both needed and enough, one pending write for each direction enough, the write wait bounded at two and three lanes, and the arbitration's path to the SRAM pins no deeper than before. The release 2.0 plan, which gates the registers' clocks, was reviewed the same way before its synthesis, and rows 21 to 25 come from that review. Rows 26 and 27 come from a review of the plan that completes release 2.0 at the top, rows 28 to 31 from a review of the release 2.1 plan, and rows 32 to 36 from a review of the release 2.2 plan, which adds spare cells, made the same way. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none), and the test or run that covers it. Runs named here are the testbench's runs (``+test=NAME``) or flow and sign-off steps recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 2.5 ns of insertion inside the partition, partition sinks reach 4.1 ns while top sinks stay under 3.0 ns, so every register pair between the top and a partition carries about 1.4 ns of skew against 0.6 ns.
     - high
     - At most 1.8 ns inside the partition on a wide Metal5 trunk (sinks 3.0 to 3.4 ns), top sinks 2.4 to 3.0 ns with the partition-facing registers late, and every top-to-partition signal in clk_core.
     - The project's skew and insertion script on the flat design at both corners, and the crossing report.
   * - 2
     - Divided clocks made by counter flip-flops rise a delta after clk_core in zero-delay simulation, so a one-cycle clk_core pulse launched on a clk_ring edge is captured in simulation and never on the chip.
     - high
     - clk_half and clk_ring are clock-gated pulses of the root clock from three gates of one cell type.
     - Run ``clocks`` (a one-cycle pulse on a ring input launched on a clk_ring edge must not be seen), in RTL and gate-level simulation.
   * - 3
     - A divider ahead of the scan bypass mux is unclocked in shift mode and outside every clock tree.
     - high
     - One bypass mux at the root, with the enable counter and the gates after it.
     - Sign-off's constrained check in mode ``shift`` at ``vbc_hub``, the scan shift simulation through every chain, and run ``scan`` (every register on clk_scan, with all three gates held open).
   * - 4
     - With only clk_core at the boundary, a PHY or valve controller that picks the wrong clk_core edge of four loses the capture window (16.7 + 2 x 8.333 = 33.4 ns against 32.3 ns).
     - high
     - Phase outputs ``ring_phase``, ``vc_phase`` and ``axi_phase``, each a register of its divided clock toggling from 0 after reset.
     - Run ``clocks`` (phase outputs from the first cycle after reset) and the gate-level clock-alignment simulation.
   * - 5
     - A latency figure that subtracts the lane's read time lets a history writer six times too slow still read 5 or less.
     - high
     - A strobe uses exactly the samples written before it (sample counts snapshotted at the strobe). The bench sweeps the strobe one ring cycle at a time against every slot in both directions with a break, and an assertion in ``hist_writer`` bounds the same latency.
     - Run ``latency`` (``FIGURE slot_latency_ring_cycles``, 4 against the limit of 5, swept with and without the bank contention of row 16) and the planted fault ``tests/faults/slow_history_write.patch``, which takes every slot two ring cycles late (6) and must fail the bench. In release 1.1 a delay of one ring cycle brought the figure to 5 and passed. That delay was not run on release 1.2.
   * - 6
     - In an up-counter divider clk_ring rises 8.333 ns after clk_half, while the timing analysis assumes both on edge 1.
     - medium
     - Both gate enables decode count zero of one counter, so both divided clocks rise on the same root edges.
     - The gate-level clock-alignment simulation.
   * - 7
     - With slot writes given priority, one lane loses about 37 cycles to bank conflicts and the record takes 308 cycles.
     - medium
     - Lane reads go first. A write takes its bank in a cycle that no lane requests, or once it has waited three cycles (two in release 1.1).
     - Run ``workload`` (``FIGURE interp_cycles``) at the chosen ``LANES``, and the trial-synthesis record.
   * - 8
     - One set of statistics is overwritten by the next record before the trailer goes out, and the sum and extremes need 75 bits.
     - medium
     - Statistics kept with each buffer and swapped with it, sent in three trailer beats.
     - Run ``back_to_back`` with every trailer checked against the reference model.
   * - 9
     - One partition in reset holds the shared command path, so the other rings get no commands and records never complete.
     - medium
     - One command queue per partition, commands for a partition in reset dropped and counted, records closed 300 cycles after the strobe with missing submodules marked.
     - Run ``commands`` (soft reset of one ring in mid-traffic, commands for all four).
   * - 10
     - A reader that stalls across a swap either tears the record being read or delays the next record past its window.
     - medium
     - A record is written only into a released buffer, otherwise dropped and counted.
     - Run ``backpressure`` (``vc_rec_ready`` low across two swaps).
   * - 11
     - Choosing a submodule's direction only after both directions' slots have arrived holds a slot for most of a frame.
     - medium
     - Selection from the previous clockwise frame's break location, so every slot is written as it arrives.
     - Runs ``latency`` (with a break) and ``break`` (a break that moves between frames).
   * - 12
     - With two lanes and rings 1 to 3 in reset, ring 0's lanes read both history banks for 128 cycles, so a slot completing just after the strobe waits 32 ring cycles for a write.
     - high
     - A write that has waited three cycles takes its bank (two in release 1.1), and that cycle's lane read waits. Lanes can therefore be held by writes for one cycle at a time. With one lane every write finds its bank free within three cycles, so the lane is never held (row 16).
     - Run ``latency`` with rings 1 to 3 in soft reset, and the assertion in ``hist_writer``. With one lane a write that has waited three cycles always finds its bank free, so no run takes a bank from the lane and the forced take is not exercised. The partition's mutant 90 of release 1.2, which never forces a write, survives every run, and is proved equivalent only where every strobe finds the lane idle (``tests/mutants/README.rst``).
   * - 13
     - A phase output timed only to its divided clock arrives before the next clk_core edge at the fast corner and after it at the slow corner, so outside logic reads opposite phases at the two corners.
     - medium
     - Each phase output also carries an output delay of 3.5 ns against clk_core, and the outside logic registers it at the clk_core edge after the divided clock's edge.
     - Sign-off's slack check at both corners on the phase outputs, and the crossing report.
   * - 14
     - A submodule that stops reporting keeps a valid sample count, so it is extrapolated without bound, counted as present, and its short time field wraps into a plausible value.
     - medium
     - A submodule with no history write for three frame starts has its count cleared, reads as missing and leaves the statistics until two new samples arrive. Three frames (at most 840 ring cycles) lie well inside the 4,096-cycle range of the sample time.
     - Run ``stale``.
   * - 15
     - One full command queue holds the single ``vc_cmd_ready`` low, so commands for the other rings wait.
     - medium
     - ``vc_cmd_ready`` stays high out of reset. A registered ``vc_cmd_space`` flag per ring tells the valve controller where there is room, and a command for a full queue is dropped and counted.
     - Run ``commands`` (one queue filled while the other rings' commands go out).
   * - 16
     - When both directions of a ring deliver slots of one history bank in the same ring cycles (counterclockwise frames 128 ring cycles behind the clockwise ones, with the break at slot 64), the release 1.1 writer lets a write that has waited one cycle take the bank whenever both directions wait on it. A write then takes the bank every second cycle, each stolen cycle shifts the lane's bank pattern against the next writes, and each partition misses 22 or 23 of its 128 results inside the 300-cycle window. A trailer that counted 393 present submodules against 371 present result words, seen once in a trial run of an earlier version of that test, is explained by row 17.
     - high
     - Release 1.2, an ECO of the routed partition. A slot write takes its bank in a cycle in which no lane requests it, or once it has waited three cycles. With one lane each bank is free in two of every four cycles, so the lane is never refused a read. The assertion in ``hist_writer`` allows five clk_core edges from a flip to its write.
     - Run ``resets``, whose contention records are checked word by word, trailers included, and enter ``FIGURE interp_cycles``. ``FIGURE missed_results`` (results of present submodules missing from the run's records) is held to 0 by a sign-off goal. Run ``latency`` under the contention (``FIGURE slot_latency_ring_cycles``, 4 against the limit of 5, as without it).
   * - 17
     - Under the contention of row 16 a release 1.1 lane runs longer than the 304 clk_core cycles between the closest strobes, so a strobe 77 to 80 ring cycles after the previous one finds it running and restarts it. The results still in its pipeline then enter the new record as well and are counted twice in the trailer's sum and count (494 against 470 present words in the first such record of the run below). A submodule whose first history read was granted before the restart never delivers its result, so its result-queue credit (``queue_owed``) is never returned, and the lane issues more slowly after each such restart until the partition is reset. After four restarts each partition misses 43 or 44 results of a record whose strobe finds the lane idle, against at most 23 before them.
     - high
     - Release 1.2 removes the cause and leaves the restart as it was. With the arbitration of row 16 the lane's last read comes about 258 cycles and its last result leaves the port about 273 cycles after the strobe, so no strobe of the released top finds the lane running. The specification states this as the partition's condition of use (rows 18 and 20).
     - Run ``resets`` with the close strobe pairs under the contention, whose records and the normal record after them are checked word by word with their trailers and enter ``FIGURE missed_results``. The start assertions in ``interp_lane`` and ``ring_conc`` in every run, seen to fail on the release 1.1 RTL in that run (``make bench-released-restart``).
   * - 18
     - A restart that clears only the lane. With the lane held by result-queue credit at a strobe, the partition's queue and port register still hold results of the earlier strobe (submodules 99 to 107 in the worked case), and the top takes them into the new record, because it takes a word before it sees the strobe. The restarted lane then delivers them again, the trailer counts them twice, the 512th write closes the record nine writes early and the last results go missing. Clearing the lane alone cannot mend this while the top stays as released.
     - high
     - The restart is not changed. With the arbitration of row 16 the lane's reads end about 258 cycles and its last result leaves the port about 273 cycles after the strobe, against the minimum spacing of 304, and the top takes results at the four lanes' combined rate, so a strobe never finds the lane or the queue busy. Assertions at every start hold this, and the specification states it as the partition's condition of use, together with the fuller restart that a different top would need.
     - The start assertions in every run of the release 1.2 testbench, seen to fail on the release 1.1 RTL in run ``resets`` with the close strobe pairs under contention (``make bench-released-restart``).
   * - 19
     - An ECO made register by register misses the SRAM pins. The history SRAMs' enable, write enable and address are driven from the arbitration without a register, so a compare of registers alone leaves their cones as released. Under contention the SRAM then writes in a cycle in which the patched registers grant the lane's read, a result is interpolated from a wrong sample and the slot word is written twice.
     - high
     - The changed logic is found at every compare point of the two netlists (register inputs, macro input pins and output ports), and the edited netlist is proved equal to the patched RTL before routing.
     - That proof as a step of the ECO, and sign-off's equivalence check of the final netlist against the patched RTL synthesized afresh.
   * - 20
     - After the arbitration change no top-level case reaches a restart, because the second strobe of each close pair finds the lane idle. New restart logic would have no coverage and its mutants would survive.
     - medium
     - As row 18, no restart logic is added, and the start assertions take its place.
     - The start assertions, as in row 18.

Release 2.0
===========

The review of the release 2.0 plan was given the requirements, the whole plan, the released figures (outlines, SRAM sizes, cell counts, insertion, slack and power) and the released RTL and specification. It found no fault in the top's insertion with a gate added, setup on the load conditions, hold into the SRAMs, the outline, the channels, IR drop, capture mode, the soft resets, the gates' equivalence or zero-delay gate simulation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - ``frame_start``, the clk_core register of ``tb_frame``, is the load condition of ``u_cmd``'s ``read_ptr``, ``cmd_slot_valid`` and ``cmd_slot_data`` (324 clk_ring bits). Gated as one bank, it reaches only the gate's enable pin, so the bank's 324 pairs leave the crossing report, which pairs register data pins. The real capture point, the gate's clock pin, lies about 0.7 ns ahead of the flip-flops behind a drive-1 gate and its tree, and the skew comes to about 0.63 ns against 0.6 ns.
     - high
     - A bank whose load condition is launched in another clock domain is not gated, and the specification lists it with that reason. Synthesis itself left the partition's ``u_cmd`` slot banks ungated. At the top, ``scripts/gating_check.tcl`` found 223 gates whose enable clk_half launches into clk_core banks: the command queue entries of ``u_cmd_dist`` (212 gates), the SRAM address of ``u_rec_buffer`` (8) and the periodic count of ``u_timebase`` (3). Those banks are excluded from gating in ``flow/vbc_hub_r2.tcl``, and the check then passes at both levels.
     - ``make gating-check-ring_conc_r2`` and ``make gating-check-vbc_hub_r2``, run on the synthesized netlists with the functional constraints in the landing checks and at sign-off, which fail on any gate whose enable is launched by a clock other than the gate's own. The crossing report of the 2.0 layouts.
   * - 22
     - Sign-off books a register's clock-pin energy under ``sequential_power_mw`` and a gate's under ``clock_power_mw``. A gate on a 3-bit bank adds about 0.009 pJ a cycle to the clock figure and takes about 0.1 pJ from the register figure, so with 256 small banks in ``hist_writer`` the partition's clock figure can end near three quarters of release 1.2's while the saving shows among the registers. A goal on the clock figure alone would fail a design that saves power.
     - medium
     - The goals bound ``clock_power_mw + sequential_power_mw`` at two thirds of release 1.2's at each level, and ``power_mw`` below release 1.2's.
     - Those goals in ``signoff/ring_conc_r2.toml`` and ``signoff/vbc_hub_r2.toml``. In R15 the partition meets both (12.48 mW against 13.5 mW), and the top misses the first (22.71 mW against 18.4 mW), because its ungated command queue entries and written maps keep most of its register power.
   * - 23
     - ``sg13g2_slgcp_1`` reaches the 150 ps clock-pin slew limit at the typical corner near 0.035 pF. Eight scan flip-flops with about 60 um of wire load it with 0.034 to 0.044 pF (150 to 185 ps), and a tree builder that clusters eight or fewer sinks leaves such a bank on the gate alone.
     - high
     - Every inferred gate drives a tree of its own. At the top ``flow/cts_vbc_hub.tcl`` builds a tree below each gate and pads the gated trees at their roots until the registers behind the gates reach their domain's target. In the partition the tree builder builds below the gates.
     - Sign-off's clocks check (clock-pin slew at the typical corner at most 150 ps) and the project's clock slew check, on the 2.0 layouts.
   * - 24
     - The plan expected the timer to pass no clock edge through a gate whose test enable is held at 1, and the project's clock report skipped a register clock pin without a clock. A shift-mode session with the gates' test pins held would then measure insertion, spread, pair skew and flat timing on the ungated registers alone and still pass.
     - high
     - The project's shift-mode sessions leave the gates' test pins free, and every own script fails on a register clock pin that carries no clock. Note that this timer was seen to pass the clock through a gate whose test pin is held at 1. On release 1.2 and on the first 2.0 partition all 4,630 register clock pins were clocked in shift with the test pin held, and the clock stopped only with the test and enable pins both held at 0.
     - ``make check-gates-broken``, which holds a gate closed with both pins at 0 and must see the clock report, clock slew and path report sessions and the clock report's summary fail.
   * - 25
     - The plan's gating width did not follow from its rule. Against ``sg13g2_mux2_1`` (18.1 um2) the gate (30.84 um2) pays from 2 bits and against ``sg13g2_a22oi_1`` (10.9 um2) from 3, never first at 4, and a width of 4 leaves the 2-bit staleness and 3-bit position banks (640 flip-flops per partition) ungated. The top's written maps have a condition for each bit, so none of their 1,024 bits can be counted as gated.
     - medium
     - N is derived in the specification from the hold cells of the release 1.2 partition netlist, and is 3. The partition is synthesized with a weight of power so that its 3-bit position banks are gated. The registers whose bits each have their own condition and the banks below three bits are listed in the specification as ungated, with every other ungated register and its reason.
     - The specification's tables of gated and ungated registers at each level, counted from the synthesized netlists of R15, and the share gated.

Release 2.0 at the top
======================

The plan that completes release 2.0 at the top changes ``cmd_dist`` and ``rec_buffer`` so that the command queue entries and the written maps load under clk_core conditions and are gated. Its review was given the requirements, the whole plan, the earlier findings, and the released RTL, interface specification and the R15 record. It found no fault in the arrival stage's timing, in entries that load during a soft reset, in the gating checks of the new gates, in ``cmd_ready``'s path, in the maps' reads at index 0, 255 and past the end, in the power estimate, in the die area, or in the hub reset, shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - With free inputs the changed ``rec_buffer`` is not equal to release 1.2's. After a strobe opens buffer 0 and submodule 2's result sets bit 1 of the even map, a read at index 1 takes bit 0 in release 1.2, which shifts its map, and bit 1 in release 2.0, and the present flag differs two cycles later. ``cmd_dist`` with a free ``half_edge`` pushes the new boundary command in release 1.2 while the arrival stage still holds the previous one. Under the top's real inputs one record window is too short a bound: index 255 is read about 774 cycles after the strobe, and a 300-cycle bound reaches index 18, so a selection wrong from index 32 upwards would pass.
     - high
     - ``rec_buffer`` is proved together with ``vc_port``, both units with ``half_edge`` from ``clock_gen``'s own counter, by induction with the shifted-map invariant (release 1.2's map equals release 2.0's shifted down by the reads since the clear), with every assumption stated in ``tests/release2/README.rst``. ``cmd_data`` is compared only while ``cmd_valid`` is high. An undecided proof counts as a miss.
     - ``make prove-release2``: ``cmd_dist`` by 2-step induction and ``rec_buffer`` with ``vc_port`` by 1-step induction in four tasks, one for each map, both PASS, in the landing checks and the project checks. ``make prove-release2-broken``: a selection that takes the wrong index from 32 upwards leaves the induction undecided and fails from reset at step 372, and a ``cmd_dist`` that pushes with ``half_edge`` low fails at step 6.
   * - 27
     - The plan held the top's insertion at 2.95 ns so that a later ECO buffer would fit under the 3.0 ns limit. A ``sg13g2_buf_1`` adds 0.115 ns unloaded at the slow corner and a ``sg13g2_buf_2`` driving eight flip-flops about 0.21 ns, so a sink at 2.95 ns would reach 3.07 to 3.16 ns. A margin that protects one buffer would put the latest top sinks at 2.79 ns, close to the earliest that the partitions' sinks and the 0.6 ns pair skew allow.
     - medium
     - The target stays the specification's 3.0 ns, and the run record gives the margin and the sinks that set it.
     - The project's clock report on the 2.0 layouts: run R17 gives the top's latest sinks, 2.935 ns (clk_core) and 2.787 ns (clk_half), a margin of 0.065 ns, and the registers that set it.


Release 2.1 at 133 MHz
======================

The plan for the 133 MHz speed grade closes release 2.0 at a 7.5 ns core period with the same function, ports and limits in nanoseconds. Its review was given the requirements and the whole plan. It found no fault in the period arithmetic (7.25 ns against 8.08 ns for core paths, 6.5 ns for a core-to-ring crossing less its tree difference), in the port figures at the new periods, in the power goals (16.5 and 82.1 mW), in the insertion split against the unchanged limits, or in scan shift at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The plan has no fix for the phase outputs. Their bound against clk_core is the 2.0 top's worst path (+0.475 ns), so at 7.5 ns it stands near -0.36 ns. The launch side (insertion, clock to output, the route to the pin) does not change with the period, and a phase output is a register driving its pin, with no logic to pipeline.
     - high
     - The outside's 3.5 ns capture figure stays. ``ring_phase``'s pin leaves by the middle channel on the west edge, its register is fenced in the west strip beside it, and a clk_ring chain of 400 um stages along the channel clocks it. ``vc_phase`` and ``axi_phase`` hang on a clk_half tree of their own. The phase trees are padded to 2.45 ns, the earliest that keeps shift's spread and the divided-clock edges within 0.6 ns of the latest top sinks. ``reset_ctrl`` is held below ``clock_gen``, since its synchronizer otherwise follows ``ring_phase`` west and the ``rst_n`` input bound fails.
     - The phase outputs' setup and hold against clk_core at both corners in the 2.1 sign-off (``ring_phase`` +0.517 ns at the slow corner, R19), and their rows in the worst-path report.
   * - 29
     - The plan's fallback for the history SRAM read does not exist. The macro's clock-to-output is 6.38 to 6.60 ns at the slow corner, so 7.5 - 0.25 - 6.45 x 1.05 leaves about 0.48 ns for setup, wire and the clock difference. The data is registered at the macro's pins already, and a register on the address, which the arbitration drives, would delay every slot write by a core cycle against the 5 clk_ring cycle latency limit.
     - high
     - The budget is stated in the specification and closed in layout. No register is added on the path.
     - The history read rows of each bank in the 2.1 worst-path report at the slow corner, and the slot latency figure of the 2.1 sign-off (4 ring cycles, R19). The 64 capture registers are clocked one buffer later than the macros, which took the read from +0.158 to the partition's +0.257 ns worst setup slack (R19).
   * - 30
     - An 830-cycle proof depth never reaches a partition readout. That depth is the top's record readout, while a partition result needs two samples of its submodule, and one direction writes one slot per eight core cycles, so the second sample of the last submodule comes about 1,024 cycles after the first.
     - high
     - The depth is derived for each level (for the partition, two frames with their sync words, a strobe and the last result at the port, about 2,350 core cycles from reset), or the proof is an induction with any memory shared by both copies stated as an assumption. Release 2.1 changes no RTL, so it has no unit proof. An RTL change would need one.
     - The 2.1 run record, which lists the RTL changes (none) and so the proofs owed (none).
   * - 31
     - A plain reset stage in the partition breaks scan shift. It would be stitched into a chain, and in shift its output, which drives the asynchronous reset of every partition register, would clear the chains at the first 0 through it. It would also delay assertion to a clock edge.
     - high
     - Such a stage would be a synchronizer stage, cleared asynchronously by ``rst_n``, released through the register and bypassed while ``scan_mode`` is high, with its release one core cycle later stated in the specification. Release 2.1 needs none, because the top drives ``rst_n`` from a register beside each partition and the partition's ``rst_n`` budget is derived from that (``doc/constraints.rst``).
     - The scan shift simulation through every 2.1 chain and the four-state reset run on the 2.1 netlists, in the 2.1 project checks.

Release 2.2 spare cells
=======================

The release 2.2 plan lays out both 133 MHz levels again with groups of spare cells, for a function fix that changes metal and via layers only. Its review found the five cases below, T1 to T5. The group's mix, which lacked ``a22oi_1``, was corrected by the check against the release 1.2 ECO and the release 2.0 units that the plan itself asked for, and is noted in the specification instead.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32 (T1)
     - A spare register in one of the top's channel groups is a clk_core sink about 2 mm west of ``clock_gen``. The top kept only 0.080 ns under its 3.0 ns insertion limit in release 2.1, so one such sink lands 0.2 to 0.4 ns over the limit, or about 40 of them widen the clk_core spread toward 1.0 ns against 0.6 ns.
     - high
     - Spare registers stand only among a level's existing clk_core leaves, which are the partition's core and the top's east column. The channel and west-strip groups hold gates only.
     - The top's insertion with its spares against release 2.1's 2.920 ns, in the 2.2 run record and the project's clock report, and the spare check's register rule.
   * - 33 (T2)
     - With one ``sg13g2_tielo`` a group, each tie drives 25 inputs. Sign-off holds every driver to the kit's fanout limit of 8, and every group fails the electrical check. If a repair buffers the tie nets instead, the spares leave their group's ties.
     - high
     - Four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` in each group, none driving more than eight inputs, all held against the repairs (dont_touch) with their nets.
     - The electrical check of the 2.2 sign-offs and the spare check's tie fanout.
   * - 34 (T3)
     - The plan's top grid covers the east column and the channels, but the ring-port buffers and ``ring_phase`` stand in the 20 um west strip with no group within 150 um. The nearest channel group is about 230 um away beside the middle of ``u_ring1`` and about 460 um at the north end of ``u_ring0``.
     - medium
     - The top's groups cover every row that the top's cells use, the west strip included, where they hold gates only.
     - The spare check's worst distance at the top.
   * - 35 (T4)
     - A top fix that feeds a spare gate from a partition has no antenna diode. The top needs a diode beside each gate that a partition drives, and a metal-only fix cannot add one, so a spare ``nand2_1`` that masks ``cmd_ready`` 150 um from the partition's edge would break the kit's antenna rule in the GDS while sign-off passes.
     - high
     - Two ``sg13g2_antennanp`` in each group on a tie net, for a fix to move onto its new net, and the strict antenna deck run once on each 2.2 GDS as the baseline.
     - The spare check's group contents and the recorded strict antenna run.
   * - 36 (T5)
     - The plan's reach of 0.3 ns counts one wire leg. A spare gate put into a path adds two legs and its own delay, about 0.7 ns at the slow corner, so a fix chosen for a path with 0.3 to 0.7 ns of slack fails setup, and a metal-only change cannot resize or buffer to recover.
     - medium
     - The reach is stated as about 0.7 ns, and the run record lists each level's paths with less slack.
     - That list in the 2.2 run record.
