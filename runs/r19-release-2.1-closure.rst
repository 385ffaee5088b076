================================================
R19: release 2.1, both levels closed at 7.5 ns
================================================

Release 2.1 is release 2.0 closed at a 7.5 ns core period (clk_half 15.0 ns, clk_ring 30.0 ns). This run adds its configurations, constraints and build folders, reads the worst paths of the first 2.1 layouts, fixes each failing class at its cause, and signs off both 2.1 levels in the working folder, at commits ``48dfe7e`` to ``f67761b``. No RTL changed, and every limit in nanoseconds is release 2.0's.

Constraints
===========

``constraints/ring_conc_133.func.sdc`` and ``constraints/vbc_hub_133.func.sdc`` take their periods from ``core_period``. The partition's clk_core budgets are computed in the file from the needs of each side in nanoseconds and the period (``doc/constraints.rst``, release 2.1): 3.9 ns in and 3.95 ns out. The first partition took ``rst_n`` at 2.6 ns, a first figure before the top's need was measured, and routed at +0.143 ns. With ``rst_n``'s partition side taken as its recovery path's length (2.475 ns), the partition synthesized again and routed at -0.056 ns, on ``res_ready`` into ``queue_owed`` through the result queue's logic and a 0.62 ns hold buffer on the input. Measured on the 2.0 top, the top drives ``rst_n`` 0.40 to 0.57 ns after the mean partition sink and ``res_ready`` 0.67 ns after it, from registers beside each partition, so both inputs take the top's share of 1.4 ns alone. ``cmd_ready`` takes 5.6 ns, and the 2.1 top needs it 4.94 to 5.56 ns before the next edge at M.

First layouts
=============

Both levels were synthesized at 7.5 ns with release 2.0's scripts and settings. The partition's ideal-clock placement read -0.148 ns on the lane's divider (``g_lane[0].u_lane.divide_remainder``), and the tree and its repair took it to +0.083 ns. The top's placement read -0.180 ns from ``u_axil_regs.read_index`` (clk_half) into ``ring_word`` (clk_core), and +0.665 ns or better after the tree once the phase outputs were mended. The classes of the first layouts at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Slack (ns)
     - Path and cause
   * - top
     - phase output
     - -0.657
     - ``ring_phase`` register to its pin: the register stood by ``clock_gen`` and reached the west edge through ten inverters (1.1 ns), on a tree padded by eight buffers to 2.70 ns
   * - top
     - phase outputs
     - +0.247, +0.351
     - ``vc_phase``, ``axi_phase``, on clk_half's tree at about 2.65 ns
   * - top
     - core internal
     - +0.506
     - ``u_arm_stats.pair_sum`` into ``voltage_sum``
   * - top
     - reset recovery
     - +2.34
     - ``u_reset_ctrl.u_rst_sync.q`` at the command queue entries
   * - partition
     - port
     - -0.056
     - ``res_ready`` into ``queue_owed`` (above)
   * - partition
     - history SRAM read
     - +0.158 at sign-off
     - ``u_hist_even.u_macro`` into ``u_writer.read_data``: clock-to-output 6.75 ns derated, capture register at the pin (0.4 ps of wire), clocked 0.07 ns before the macro
   * - partition
     - reset recovery
     - +0.97
     - ``rst_n`` into ``u_writer.staleness``
   * - partition
     - crossings, clock gates
     - above +1.0
     - none near

Attempts
========

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Kept
   * - ``ring_phase``'s pin at the middle channel's west end, its register fenced in the west strip beside it, the clk_ring chain in 300 um stages
     - ``ring_phase`` +0.185 ns at 2.82 ns of insertion, but the chain stages applied to every tree put the top's clk_core sinks at 3.33 ns
     - chain stages for the clk_ring tree alone
   * - clk_ring chain of ``sg13g2_buf_16`` in 400 um stages, target 2.3 ns, and a clk_half tree of its own for ``vc_phase`` and ``axi_phase`` at 2.3 ns
     - phases +0.52 to +0.78 ns, but ``rst_n`` -0.59 ns: the reset synchronizer and its scan-mode muxes had followed ``ring_phase`` to the west edge
     - yes
   * - ``reset_ctrl`` fenced below ``clock_gen`` (60 x 75.6 um)
     - top +0.665 ns after the tree, +0.649 ns routed
     - yes
   * - partition history capture registers one ``sg13g2_buf_2`` later, 22 leaf nets
     - partition routed +0.183 to +0.292 ns, sign-off +0.257 ns, the lane stage after them at +1.72 ns
     - yes
   * - the project's clock report on that top
     - top sinks up to 3.085 ns (``u_timebase.tb_t0``), shift spread 0.666 ns, ``vc_phase`` and ``ring_phase`` 0.61 to 0.63 ns before the latest clk_core sinks, clk_core to clk_half pair skew 0.612 ns: four failures
     - no
   * - every clk_core and clk_half target 0.06 to 0.15 ns lower, phase trees padded to 2.45 ns
     - top sinks 2.639 to 2.920 ns, shift spread 0.400 ns, pair skew 0.390 ns, divided-clock edges within 0.548 ns, top routed +0.384 ns
     - yes

The phase registers' tap is bounded by checks that no timing path shows. ``ring_phase`` is the top's only clk_ring register, and ``vc_phase`` and ``axi_phase`` only toggle and drive their pins, so no register pair limits them. In shift, though, every top register is one clk_scan domain whose spread is held to 0.6 ns, and the clock alignment check holds each divided-clock edge within 0.6 ns of the clk_core sinks. The 2.1 layouts built again in an empty build folder at 6 threads came out with the same GDS SHA-256 as in the working folder.

Sign-off and checks
===================

Whole sign-offs of the final layouts in the working folder:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ring_conc_133: run once with --record, and commit it
   SIGNOFF FAIL ring_conc_133 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail ring_conc: build/signoff/ring_conc_133/report.json says FAIL
   SIGNOFF FAIL vbc_hub_133 (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record

Every check of the partition passed but the record of its figures, which a new configuration has none of, and the top failed only because it reads the partition's verdict. The partition's figures were then written by ``--only`` runs with ``--record`` (setup, hold, power, area, cells, bench, endpoints), and the top's by its whole run. R20 signs both off from a clean checkout. ``make project-checks-133`` passed on the final layouts in 7 minutes:

.. code-block:: text

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   func  slow clk_core  ring_conc  14756 sinks  2.941 .. 3.282 ns  spread 0.341  limit 5.1  ok
   func  slow clk_core  vbc_hub     3922 sinks  2.639 .. 2.920 ns  spread 0.281  limit 3.0  ok
   func  slow clk_half  vbc_hub      512 sinks  2.520 .. 2.748 ns  spread 0.228  limit 3.0  ok
   func  slow clk_core to clk_core    178652 pairs  worst skew -0.390 ns  ok
   func  slow setup WNS 0.257 ns  TNS 0.000 ns  0 endpoints  ok
   func  fast hold  WNS 0.033 ns  TNS 0.000 ns  0 endpoints  ok
   clock_report: PASS, 0 failures
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast
   equivalence ring_conc: build/ring_conc_133/final.v is equal to the RTL
   equivalence vbc_hub: build/vbc_hub_133/final.v is equal to the RTL
   gating_check: PASS

The top's insertion margin is 0.080 ns at clk_core, set by ``u_axil_regs.ring_word[45]`` at 2.920 ns, and 0.252 ns at clk_half (``u_axil_regs.axi_rdata[15]``, 2.748 ns). The partition's sinks reach 3.282 ns at the late history capture registers (``u_ring2/u_writer.read_data[50]``), 1.818 ns inside its 5.1 ns limit. In the 2.1 top the scan stitching by location put ``ring_phase`` at the end of chain 17, which holds a clk_core, a clk_half and a clk_ring segment, in place of chain 19 in release 2.0. The floorplan check and the scan shift simulation pass on it.

``make ci`` passed 33 of 33 steps in 863 s in a fresh clone of ``4e64f90`` with an empty HOME, against 684 s for 25 steps in R18. Its eight new steps are the 2.1 sources, the 2.1 partition through placement (11 s) with its equivalence proof, the 2.1 top's synthesis, the gating check of both levels, early sign-off of both 2.1 levels (87 s each) and the 2.1 partition's floorplan and scan targets.

Release 2.0 still builds as released: after every flow change of this run its six GDS came out with R18's SHA-256.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_r2``, R17
     - ``ring_conc_133``
     - ``vbc_hub_r2``, R17
     - ``vbc_hub_133``
   * - setup / hold slack (ns)
     - +0.095 / +0.100
     - +0.257 / +0.084
     - +0.475 / +0.059
     - +0.324 / +0.066
   * - clock network + registers (mW)
     - 5.92 + 6.64
     - 6.88 + 7.38
     - 7.13 + 4.54
     - 8.14 + 5.05
   * - combinational / macros (mW)
     - 0.67 / 0.26
     - 0.74 / 0.29
     - 0.78 / 54.75
     - 0.87 / 62.02
   * - power (mW), 2.1 goal
     - 13.49
     - 15.29, at most 16.5
     - 67.20
     - 76.09, at most 82.1
   * - cells, synthesized
     - 19,479
     - 19,600
     - 17,149
     - 17,156
   * - cell area (um2)
     - 501,048
     - 499,408
     - 475,924
     - 474,571
   * - die area (um2)
     - 1,185,195
     - 1,187,184
     - 6,402,161
     - 6,409,578

Power rose 13.3% in the partition and 13.2% at the top against the clock ratio's 11.1%. The partition core was sized again from its 2.1 netlist at 53% starting utilization, 2,277.12 x 502.74 um, within the RTL-freeze outline.

Not checked in this run: ``make checks-broken`` and the hand-off set, which R20 runs on the release layouts.
