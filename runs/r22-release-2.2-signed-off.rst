==================================================================
R22: release 2.2 signed off with releases 1.2 and 2.0, clean run
==================================================================

A fresh clone of ``2dbb451``, with ``../shared`` beside it and an empty build folder, ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release``. It built release 1.1's layouts, the release 1.2 ECO and both levels of releases 2.0 and 2.2, signed off releases 1.2, 2.0 and 2.2 in turn, ran the own checks of the 2.0 and 2.2 layouts and wrote both releases' documents, in 143 minutes.

.. code-block:: text

   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS ring_conc_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_r2: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ring_conc_22: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_22: 32 passed; not applicable: frozen, rebuilt

Every GDS is byte for byte that of the working build, releases 1.1, 1.2 and 2.0 as in R18 and R20. ``make release21`` at the same commit gave R20's SHA-256 for both 2.1 levels (``52d9a7ba…76f2``, ``67403f0b…8535``). SHA-256 of the GDS:

.. code-block:: text

   7bef0a1ee2d1c515424f9ce16d0da74eab520041514ad3fa852f004ed8ce25cc  build/ring_conc/final.gds
   94dd6d0f78d9e514211c57b313eed67eb30ea3a21ae2717199c7a52d20d48b4d  build/vbc_hub/final.gds
   5dbd41ba6c3fa79d747844f8dc63d126ee55cc00ba20d35b2888e7902ef0c62b  build/ring_conc_eco/final.gds
   a7a43ef43614765508ac760217f86970de41d11d425b313c5964430b87b511d1  build/vbc_hub_eco/final.gds
   b8368a7cde66e56b1eed7d755550aee9c364fa3825f0f958caf3adde548e8e44  build/ring_conc_r2/final.gds
   2edde1d9a56c736edd86380c29f9309f7ef25de723829dd4f4a1190711ed9b86  build/vbc_hub_r2/final.gds
   372806f5f407cf06b5a647fc0962f86233a39ef67ad6e6f63ba387647572e282  build/ring_conc_22/final.gds
   17fa482861c7316d8ac2119e8da666f26b115f9b777928fa6ee41e1be0b943f5  build/vbc_hub_22/final.gds

Release 2.1 against 2.2
=======================

Sign-off's figures, release 2.1 from R20 and release 2.2 from this run, every mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_133``
     - ``ring_conc_22``
     - ``vbc_hub_133``
     - ``vbc_hub_22``
   * - func slow, setup / hold (ns)
     - +0.257 / +0.318
     - +0.245 / +0.366
     - +0.324 / +0.321
     - +0.497 / +0.314
   * - func typ, setup / hold (ns)
     - +1.041 / +0.175
     - +0.894 / +0.207
     - +1.703 / +0.159
     - +1.706 / +0.163
   * - func fast, setup / hold (ns)
     - +1.245 / +0.084
     - +1.178 / +0.090
     - +2.367 / +0.066
     - +2.367 / +0.063
   * - shift slow, setup / hold (ns)
     - +15.272 / +0.318
     - +15.590 / +0.366
     - +12.540 / +0.321
     - +12.681 / +0.315
   * - shift typ, setup / hold (ns)
     - +16.701 / +0.175
     - +16.963 / +0.207
     - +14.952 / +0.159
     - +15.100 / +0.163
   * - shift fast, setup / hold (ns)
     - +17.516 / +0.084
     - +17.706 / +0.090
     - +16.364 / +0.066
     - +16.510 / +0.063
   * - capture slow, setup / hold (ns)
     - +15.272 / +0.318
     - +15.590 / +0.366
     - +12.540 / +0.321
     - +12.681 / +0.314
   * - capture typ, setup / hold (ns)
     - +16.701 / +0.175
     - +16.963 / +0.207
     - +14.952 / +0.159
     - +15.100 / +0.163
   * - capture fast, setup / hold (ns)
     - +17.516 / +0.084
     - +17.706 / +0.090
     - +16.364 / +0.066
     - +16.510 / +0.063
   * - clock network (mW)
     - 6.88
     - 6.70
     - 8.14
     - 8.12
   * - registers (mW)
     - 7.38
     - 7.58
     - 5.05
     - 5.18
   * - combinational (mW)
     - 0.74
     - 0.75
     - 0.87
     - 0.87
   * - macros (mW)
     - 0.29
     - 0.29
     - 62.02
     - 62.12
   * - power (mW)
     - 15.29
     - 15.31
     - 76.09
     - 76.29
   * - cells, synthesized
     - 19,600
     - 19,600
     - 17,156
     - 17,156
   * - cell area (um2)
     - 499,408
     - 513,049
     - 474,571
     - 495,954
   * - placed utilization (%)
     - 57.6
     - 58.7
     - 85.9
     - 86.3
   * - die area (um2)
     - 1,187,184
     - 1,187,184
     - 6,409,578
     - 6,409,578
   * - wire length (mm)
     - 1,331
     - 1,345
     - 2,001
     - 2,002
   * - IR drop (%)
     - 0.03
     - 0.04
     - 0.09
     - 0.09
   * - missed results, fill, slot latency
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4
   * - mutants caught, all / control (%)
     - 90.0 / 90.0
     - 90.0 / 90.0
     - 93.3 / 90.0
     - 93.3 / 90.0


The worst path of each class, timed in the layout tool with its extraction on the final layouts (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - ``ring_conc_133``
     - ``ring_conc_22``
     - ``vbc_hub_133``
     - ``vbc_hub_22``
   * - core internal
     - +0.360, lane divider
     - +0.323, lane divider
     - +0.384, ``u_rec_buffer.sram_data`` into ``u_arm_stats``
     - +0.570, ``u_arm_stats.pair_sum`` into ``voltage_sum``
   * - SRAM read
     - +0.292, history into ``u_writer.read_data``
     - +0.249, the same
     - +1.151, record into ``read_even``
     - +1.099, the same
   * - clk_core to divided
     - +0.839, ``rst_n`` recovery
     - +1.275, ``rst_n`` recovery
     - +1.181, ``part_rst_reg`` to ``u_ring1/rst_n``
     - +1.656, the same
   * - divided to clk_core
     - +1.475
     - +1.933
     - +0.567, ``ring_phase``
     - +0.516, ``vc_phase``
   * - ports in / out
     - +0.674 / +0.605
     - +0.732 / +0.327, ``cmd_ready``
     - +4.076 / +3.607
     - +4.360 / +3.570
   * - reset recovery
     - +0.839
     - +1.275
     - +1.719
     - +1.860
   * - clock gate enables
     - +0.674
     - +0.805
     - +0.935
     - +0.861

.. list-table:: Clock figures of the flat design, the project's clock report and clock alignment
   :header-rows: 1

   * - Figure
     - Release 2.1 (R20)
     - Release 2.2
     - Limit
   * - latest top sink, margin
     - 2.920 ns, 0.080 ns
     - 2.802 ns, 0.198 ns
     - 3.0 ns
   * - latest partition sink
     - 3.282 ns
     - 3.293 ns
     - 5.1 ns
   * - spread, top / partition, worst mode
     - 0.400 / 0.341 ns
     - 0.227 / 0.492 ns
     - 0.6 ns
   * - divided-clock edges, partitions / top
     - 0.548 / 0.381 ns
     - 0.469 / 0.216 ns
     - 0.6 ns
   * - pair skew, clk_core / clk_core to divided
     - 0.390 / 0.320 ns
     - 0.535 / 0.305 ns
     - 0.6 ns
   * - flat setup / hold
     - +0.257 / +0.033 ns
     - +0.246 / +0.056 ns
     - 0
   * - ``cmd_ready`` need of the worst partition, budget margin
     - 5.56 ns, +0.04 ns
     - 5.607 ns, -0.007 ns
     - 5.6 ns budget

R21 gives the causes: the 2.2 partition's later clk_core tree, which moved its clk_ring, its shift spread, the pair skew to its late capture registers and ``cmd_ready``'s need.

Spare cells and their reach
===========================

The spare check passed on both final layouts in ``make project-checks-22``:

.. code-block:: text

   groups        PASS  60 groups, 60 expected
   distance      PASS  132.9 um from hold4626 (sg13g2_buf_1) to the centre of g013, limit 150 um, over 25206 cells
   tie fanout    PASS  8 inputs at most (spare_ring_conc_g003_low_0), limit 8
   clock         PASS  37 registers on 37 leaf nets of clk_core, 7 to 7 cells from the root
   chains        PASS  no spare on the 4 chains of scan_chains.txt (4628 entries)
   SPARE CHECK PASS: ring_conc, 12 checks
   groups        PASS  128 groups, 128 expected
   partitions    PASS  none within 10 um of the 4 partitions
   distance      PASS  146.2 um from u_rec_buffer.u_rec1_even.u_macro_7597 (sg13g2_tiehi) to the centre of g037, limit 150 um, over 24764 cells
   tie fanout    PASS  8 inputs at most (spare_vbc_hub_g031_low_0), limit 8
   clock         PASS  23 registers on 20 leaf nets of u_clock_gen.u_gate_core.u_cell/GCLK, 8 to 10 cells from the root
   chains        PASS  no spare on the 4 chains of scan_chains.txt (4431 entries)
   SPARE CHECK PASS: vbc_hub, 13 checks

R21 gives the spare cells by type. Every group's cells lie within 35.3 um of half perimeter, no spare output is loaded, and no spare stands in the keep-out, a macro halo or a partition. The strict antenna deck, run on these two GDS (same SHA-256) in R21, found no violation.

Every own check passed on the 2.0 and the 2.2 layouts: scan shift through every chain, the four-state reset run, floorplan and scan targets, insertion, spread and pair skew, clock slew, TopMetal2 spacing, clock alignment with and without routed delays, the final netlists' equivalence with their RTL, the gating check, the 2.0 unit proofs and the spare check. The 2.2 clock report is byte for byte that of the working folder (R21).

.. code-block:: text

   equivalence ring_conc: build/ring_conc_22/final.v is equal to the RTL
   equivalence vbc_hub: build/vbc_hub_22/final.v is equal to the RTL
   corner slow: worst gap clk_ring partitions -0.4689 ns in root cycle 0 against u_ring1/u_writer.read_data[16]$_DFF_PN0_/CLK (limit 0.6)
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast

The paths with less setup slack than a spare gate's reach of 0.7 ns, from ``runs/reach_22.rst`` (func mode, slow corner, the project's sessions on the final layouts), are the paths that a metal-only fix cannot lengthen:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Endpoints under 0.7 ns
     - Worst slack (ns)
   * - ``ring_conc``
     - ``u_writer`` (history read data)
     - 64
     - 0.246
   * - ``ring_conc``
     - ``cmd_ready`` output
     - 1
     - 0.297
   * - ``ring_conc``
     - ``g_lane[0]`` (lane divider)
     - 47
     - 0.298
   * - ``ring_conc``
     - the level's own registers (``cmd_valid`` into clock gates and ``cmd_ready``)
     - 6
     - 0.635
   * - ``vbc_hub``
     - the partitions' ``u_writer`` and ``g_lane[0]``, all four copies
     - 256 and 188
     - 0.246 and 0.298
   * - ``vbc_hub``
     - phase outputs
     - 3
     - 0.500
   * - ``vbc_hub``
     - ``u_cmd_dist``, ``u_arm_stats``, ``u_timebase``
     - 3, 4, 1
     - 0.595, 0.615, 0.695

Every other path of both levels has 0.7 ns or more.

Hand-off and damaged inputs
===========================

In the same clone after the run, ``make handoff-22`` collected the 2.2 hand-off set and checked its constraints against sign-off in 397 s:

.. code-block:: text

   ring_conc: sign-off figures from build/signoff/ring_conc_22/report.json, verdict PASS
   vbc_hub: sign-off figures from build/signoff/vbc_hub_22/report.json, verdict PASS
   handoff_check: PASS, 36 figures within 2% of the path clock's period

Each level's manifest lists its spare cells (1,177 in 60 groups, 2,455 in 128 groups) with their cell types and origins. ``make checks-broken-22`` then passed in 143 s: every own check of release 2.1 failed on its damaged 2.2 input (scan shift, the four-state reset run, floorplan and scan targets, insertion, spread and pair skew, clock slew, TopMetal2 spacing, clock alignment with and without routed delays, equivalence, layer densities and the gating check), and the spare check failed on each of its damaged layouts:

.. code-block:: text

   inputs        FAIL  spare_ring_conc_g000_nand2_1_0 A is floating
   distance      FAIL  256.7 um from output2804 (sg13g2_buf_4) to the centre of g029, limit 150 um, over 25206 cells
   chains        FAIL  spare_ring_conc_g003_sdfrbp_1_0 is on chain 0
   tie fanout    FAIL  spare_ring_conc_g000_low_0 drives 14 inputs
   distance      FAIL  276.8 um from input6692 (sg13g2_buf_2) to the centre of g004, limit 150 um, over 24764 cells

Release 2.0's damaged cases, in the first half of ``make checks-broken``, were not run at this commit; their scripts and inputs are R20's.

``make ci`` passed 34 of 34 steps in 1,137 s in a fresh clone of ``2dbb451`` with an empty HOME, beside this run (R20: 33 steps in 952 s). Its 2.2 steps took: the partition through placement with its spares 13 s, its equivalence proof 12 s, the top's synthesis 3 s, the gating check 2 s, early sign-off 95 s and 78 s, the floorplan and scan targets 2 s and the spare check on the placed partition 2 s. The top's mutants in the background took 649 s.
