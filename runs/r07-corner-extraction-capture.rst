==================================================================
R07: each corner's own extraction, capture mode and the kit's Liberty
==================================================================

The layouts of R06 were timed again on three counts. The project's flat sessions now read a maximum-RC extraction at the slow corner and a minimum-RC extraction at the fast corner (``make parasitics``). Sign-off gained a third mode, ``capture``. Sign-off also times the cells with the kit's own Liberty. The layouts were not changed, and the figures below were repeated by the clean sign-off of R08.

Per-corner extraction
=====================

``make parasitics`` extracts each level's final layout with the flow platform's rules file (``IHP_rcx_patterns.rules``), the one that sign-off reads, and scales the result to the two RC corners. The platform's rules hold one nominal model. The kit's own maximum, nominal and minimum rule sets were extracted on the same layouts, and their ratios give the scaling:

.. list-table::
   :header-rows: 1

   * - Level
     - Maximum RC, capacitance / resistance
     - Minimum RC, capacitance / resistance
   * - ring_conc
     - x1.1146 / x1.0221
     - x0.8850 / x0.9779
   * - vbc_hub
     - x1.1140 / x1.0261
     - x0.8818 / x0.9739

The extraction runs in OpenROAD, whose nominal result on the same layout equals sign-off's typical one (266.56 pF in all at the top). Before, the flat sessions read the layout flow's own nominal SPEF at both corners. Every figure of R05 moved as follows (functional mode unless named, ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - R05, one nominal extraction
     - R07, each corner's own
     - Limit
   * - latest clk_core sink in the partitions, slow / fast
     - 3.010 / 1.291
     - 3.096 / 1.336
     - 5.1
   * - latest clk_ring sink in the partitions, slow / fast
     - 2.997 / 1.289
     - 3.106 / 1.368
     - 5.1
   * - latest clk_core sink in the top, slow / fast
     - 2.875 / 1.223
     - 2.894 / 1.228
     - 3.0
   * - latest clk_half sink, slow / fast
     - 2.728 / 1.158
     - 2.753 / 1.172
     - 3.0
   * - clk_core spread at one level, slow
     - 0.213
     - 0.206
     - 0.6
   * - worst clk_core pair skew, slow / fast
     - 0.204 / 0.094
     - 0.254 / 0.131
     - 0.6
   * - worst clk_core to divided-clock pair skew, slow / fast
     - 0.197 / 0.094
     - 0.264 / 0.157
     - 0.6
   * - worst clk_scan pair skew, shift, slow
     - 0.193
     - 0.211
     - 0.6
   * - flat setup slack, slow / fast
     - +0.462 / +2.639
     - +0.469 / +2.654
     - 0
   * - flat hold slack, slow / fast
     - +0.212 / +0.066
     - +0.263 / +0.039
     - 0
   * - crossing hold, clk_core to clk_ring, fast
     - +0.077
     - +0.039
     - 0
   * - crossing hold, clk_half to clk_core, fast
     - +0.255
     - +0.229
     - 0
   * - crossing hold, clk_ring to clk_core, fast
     - +0.137
     - +0.116
     - 0
   * - worst clock-pin slew, clk_ring, slow
     - 0.279
     - 0.278
     - 2.507 (Liberty)

The flow's nominal SPEF comes from the platform's other rules file (``rcx_patterns.rules``), which on the partition gave a fifth of this extraction's total resistance (1.03 against 4.87 Mohm), so the trees read 0.02 to 0.11 ns early there. The worst flat hold, +0.039 ns at fast, is the clk_core to clk_ring pair ``u_ring3/ring_time[5]`` to ``u_ring3/u_rx_ccw.in_time[5]``: two cells, 0.19 ns of data, captured 0.24 ns after launch. Nothing misses a limit, so the flow was not changed.

The kit's Liberty at sign-off
=============================

The hand-off check found that sign-off timed the cells with the flow platform's copy of the kit's Liberty, revision 0.1.3, while synthesis, the layout flow, the partition's views and the project's own sessions read the kit's revision 0.1.4, whose delays are longer. Each sign-off configuration now names the kit's files for its three corners (commit ``5ddb05b``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold, revision 0.1.3 (R06)
     - Setup / hold, revision 0.1.4 (R07, R08)
   * - ring_conc
     - +0.355 / +0.126
     - +0.285 / +0.091
   * - vbc_hub
     - +0.707 / +0.065
     - +0.463 / +0.040

The top's sign-off slack now agrees with the flat sessions (+0.469 / +0.039) within 6 ps, and the partition's with its own session (+0.284 ns setup).

Capture mode
============

Capture holds ``scan_mode`` high and ``scan_en`` low, so clk_scan runs through the root mux and the open gates of ``clock_gen`` into all three trees, and the partition's snapshot gate follows its enable. Every path is timed from one clk_scan edge to the next.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slow / fast
     - Hold slow / fast
   * - ring_conc
     - +15.162 / +17.474
     - +0.385 / +0.091
   * - vbc_hub
     - +13.023 / +16.638
     - +0.265 / +0.040
   * - flat, own sessions
     - +12.901 / +16.591
     - +0.263 / +0.039

Hold between the trees at the fast corner is no worse than in functional mode, because the trees part at the same point (the root mux) in both modes and the divided clocks rise on the same root edge. The worst capture hold at each level is the same path as in functional mode.

Worst paths
===========

``make report-paths`` writes the worst setup and hold path of each level, mode and corner to ``runs/paths.rst``, from sign-off's timing reports and from the project's own sessions, with the history-memory reads. What limits each, and the next change for margin:

- Partition setup, +0.285 ns (slow, func): ``rst_n`` to the recovery check of ``u_cmd.cmd_slot_valid[2]`` on clk_ring. The port arrives 4.3 ns after the mean clk_core arrival, and timing repair has strung 16 buffers (2.4 ns) on the reset net. A reset tree built with the clock tree, or one more register stage of reset in the partition, would recover most of those 2.4 ns.
- Partition hold, +0.091 ns (fast, every mode): ``ring_time[5]`` to ``u_rx_ccw.in_time[5]``, clk_core to clk_ring with 0.19 ns of data. In the flat design the same pair reads +0.039 ns, since the two trees part at the top's root mux and the derates act on the whole path below it. An inter-clock hold uncertainty between clk_core and clk_ring in the partition's constraints would make the partition's repair cover the top's unshared path.
- History read, +0.747 ns setup (slow, func, own session): ``u_hist_odd.u_macro`` clock-to-output of 6.7 ns into ``u_writer.read_data[53]``, registered at once. The memory's access time sets it. The next step for margin is to clock the history memories earlier than the writer's registers, or to give the read a second cycle with a proved multicycle path.
- Top setup, +0.463 ns (slow, func): ``u_rec_buffer.queue_count[13]`` to ``u_rec_buffer.drops_at_close[28]``, a chain of 30 cells (6.97 ns) whose capture clock arrives 0.48 ns before its launch clock. Balancing these two registers' clocks would give back up to 0.48 ns.
- Top hold, +0.040 ns (fast, every mode): ``u_rec_buffer.sram_data[59]`` into the data input of ``u_rec1_odd``, whose clock pin is 0.15 ns later than the launching register's. A hold margin aimed at the SRAM inputs in timing repair would widen it.
- Top setup in shift and capture, +13.0 ns (slow): ``u_ring0`` to ``scan_out[0]`` across the top, against half the clk_scan period.

Not checked here: the flat sessions time with the router's timer, whose results matched sign-off's to 6 ps on these paths but are not sign-off. Glitches on clocks and resets, and metal density, are not checked.
