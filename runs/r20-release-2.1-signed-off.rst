=================================================================
R20: release 2.1 signed off with releases 1.2 and 2.0, clean run
=================================================================

A fresh clone of ``74ef232``, with ``../shared`` beside it and an empty build folder, ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release``. It built release 1.1's layouts, the release 1.2 ECO and both levels of releases 2.0 and 2.1, signed off six configurations one after another under the release bars, ran the project's own checks on the release 2.0 and 2.1 layouts, and wrote both releases' documents and pictures, in 148 minutes. The two releases' layer density reports took about 45 minutes of it, most of that the kit's density deck on each top.

.. code-block:: text

   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS ring_conc_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_r2: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ring_conc_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_133: 32 passed; not applicable: frozen, rebuilt

A first clone under ``/var/cache`` had no ``../shared`` beside it, so sign-off's lock check read nothing (``N/A lock``) for ``ring_conc_eco``. That run was stopped after its first sign-off and started again in a clone beside ``../shared``, which this record reports. Release 2.1's sign-offs read the figures that R19 recorded, and both record checks passed.

Every GDS is byte for byte that of the working build: releases 1.1, 1.2 and 2.0 as in R18, and release 2.1 as in R19, whose SDC comment change of ``16d76da`` left both 2.1 levels' GDS unchanged. SHA-256 of the GDS:

.. code-block:: text

   7bef0a1ee2d1c515424f9ce16d0da74eab520041514ad3fa852f004ed8ce25cc  build/ring_conc/final.gds
   94dd6d0f78d9e514211c57b313eed67eb30ea3a21ae2717199c7a52d20d48b4d  build/vbc_hub/final.gds
   5dbd41ba6c3fa79d747844f8dc63d126ee55cc00ba20d35b2888e7902ef0c62b  build/ring_conc_eco/final.gds
   a7a43ef43614765508ac760217f86970de41d11d425b313c5964430b87b511d1  build/vbc_hub_eco/final.gds
   b8368a7cde66e56b1eed7d755550aee9c364fa3825f0f958caf3adde548e8e44  build/ring_conc_r2/final.gds
   2edde1d9a56c736edd86380c29f9309f7ef25de723829dd4f4a1190711ed9b86  build/vbc_hub_r2/final.gds
   52d9a7ba4d5802f08b92289d42046a2d027eb486f2c4e763e59e5077729476f2  build/ring_conc_133/final.gds
   67403f0b18ed68c39f7bf50935f89e2ffd5ba1953b5119c62c23dedd15e88535  build/vbc_hub_133/final.gds

Release 2.0 against 2.1
=======================

Sign-off's figures of this run, every mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_r2``
     - ``ring_conc_133``
     - ``vbc_hub_r2``
     - ``vbc_hub_133``
   * - func slow, setup / hold (ns)
     - +0.095 / +0.400
     - +0.257 / +0.318
     - +0.475 / +0.312
     - +0.324 / +0.321
   * - func typ, setup / hold (ns)
     - +1.191 / +0.223
     - +1.041 / +0.175
     - +2.009 / +0.166
     - +1.703 / +0.159
   * - func fast, setup / hold (ns)
     - +1.454 / +0.100
     - +1.245 / +0.084
     - +2.854 / +0.059
     - +2.367 / +0.066
   * - shift slow, setup / hold (ns)
     - +14.749 / +0.400
     - +15.272 / +0.318
     - +13.026 / +0.312
     - +12.540 / +0.321
   * - shift typ, setup / hold (ns)
     - +16.458 / +0.223
     - +16.701 / +0.175
     - +15.287 / +0.166
     - +14.952 / +0.159
   * - shift fast, setup / hold (ns)
     - +17.391 / +0.100
     - +17.516 / +0.084
     - +16.588 / +0.059
     - +16.364 / +0.066
   * - capture slow, setup / hold (ns)
     - +14.749 / +0.400
     - +15.272 / +0.318
     - +13.026 / +0.312
     - +12.540 / +0.321
   * - capture typ, setup / hold (ns)
     - +16.458 / +0.223
     - +16.701 / +0.175
     - +15.287 / +0.166
     - +14.952 / +0.159
   * - capture fast, setup / hold (ns)
     - +17.391 / +0.100
     - +17.516 / +0.084
     - +16.588 / +0.059
     - +16.364 / +0.066
   * - clock network (mW)
     - 5.92
     - 6.88
     - 7.13
     - 8.14
   * - registers (mW)
     - 6.64
     - 7.38
     - 4.54
     - 5.05
   * - combinational (mW)
     - 0.67
     - 0.74
     - 0.78
     - 0.87
   * - macros (mW)
     - 0.26
     - 0.29
     - 54.75
     - 62.02
   * - power (mW)
     - 13.49
     - 15.29
     - 67.20
     - 76.09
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
   * - utilization (%)
     - 57.8
     - 57.6
     - 85.9
     - 85.9
   * - wire length (mm)
     - 1,338
     - 1,331
     - 1,933
     - 2,001
   * - missed results, fill, slot latency
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4

The worst setup path of each class at the slow corner, read in a timing session of each final layout with the layout flow's extraction (the same layouts, by their GDS, as this run's). Sign-off's own extraction reads the 2.1 partition's history read 0.035 ns worse and the 2.0 partition's reset recovery 0.011 ns worse.

.. list-table::
   :header-rows: 1

   * - Level and class
     - Release 2.0 (ns)
     - Release 2.1 (ns)
     - Release 2.1 path
   * - partition, core internal
     - +0.708
     - +0.360
     - ``g_lane[0].u_lane.sample_spacing[4]`` into ``divide_remainder[1]``
   * - partition, history SRAM read
     - +0.802
     - +0.292
     - ``u_hist_even.u_macro`` into ``u_writer.read_data[14]``
   * - partition, reset recovery (core to ring)
     - +0.106
     - +0.839
     - ``rst_n`` into ``u_rx_cw.in_data[9]``
   * - partition, ring to core
     - +2.972
     - +1.475
     - ``u_break.cw_take_index[0]`` into ``u_writer.pending_position[0]``
   * - partition, ports in / out
     - +0.523 / +0.718
     - +0.674 / +0.605
     - ``cmd_valid`` into a clock gate's enable, ``cmd_ready``
   * - partition, clock-gating checks
     - +1.063
     - +0.674
     - ``cmd_valid`` into ``clockgate$_283``
   * - top, core internal
     - +0.851
     - +0.384
     - ``u_rec_buffer.sram_data[1]`` into ``u_arm_stats.pair_sum[16]``
   * - top, record SRAM read
     - +1.854
     - +1.151
     - ``u_rec_buffer.u_rec0_even.u_macro`` into ``read_even[24]``
   * - top, core to divided clocks
     - +2.238
     - +1.181
     - ``u_reset_ctrl.part_rst_reg[1]`` into ``u_ring1/rst_n``
   * - top, phase outputs (divided clocks to clk_core)
     - +0.532
     - +0.567
     - ``ring_phase``
   * - top, ports in / out
     - +5.333 / +5.418
     - +4.076 / +3.607
     - ``vc_rec_ready`` into ``u_vc_port.entry``, ``axi_wready``
   * - top, reset recovery
     - +2.558
     - +1.719
     - ``u_reset_ctrl.u_rst_sync.q`` into the record buffer's map words
   * - top, clock-gating checks
     - +1.341
     - +0.935
     - ``u_arm_stats.pair_low[1]`` into ``u_arm_stats.clockgate$_24``

Clock figures from the project's clock report on the final layouts, slow corner (release 2.0 from R17, release 2.1 from this run's project checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (ns)
     - Release 2.1 (ns)
   * - top sinks, clk_core, and the margin to 3.0 ns
     - 2.622 to 2.935, 0.065 (``u_cmd_dist.g_queue[3].entry[1][12]``)
     - 2.639 to 2.920, 0.080 (``u_axil_regs.ring_word[45]``)
   * - top sinks, clk_half
     - 2.674 to 2.787
     - 2.520 to 2.748
   * - partition sinks, clk_core, and the margin to 5.1 ns
     - 2.916 to 3.154, 1.946
     - 2.941 to 3.282, 1.818 (``u_ring2/u_writer.read_data[50]``)
   * - largest spread of one clock at one level
     - 0.313 (top)
     - 0.400 (top, shift)
   * - worst pair skew, one domain
     - 0.380
     - 0.390
   * - worst skew, clk_core to a divided clock
     - 0.394
     - 0.320
   * - divided-clock edges from the clk_core sinks, routed delays, partitions / top
     - 0.522 / 0.248
     - 0.548 / 0.381
   * - flat setup / hold, slow / fast
     - +0.477 / +0.026
     - +0.257 / +0.033

Own checks and documents
========================

``make project-checks`` passed on the release 2.0 layouts as in R18, its proofs included, and ``make project-checks-133`` on the release 2.1 layouts:

.. code-block:: text

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   clock_report: PASS, 0 failures
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT PASS: 78 root cycles, clk_half on every second and clk_ring on every fourth root edge
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast
   equivalence ring_conc: build/ring_conc_133/final.v is equal to the RTL
   equivalence vbc_hub: build/vbc_hub_133/final.v is equal to the RTL
   gating_check: PASS
   gating_check: PASS

``make reports`` and ``make reports-133`` wrote the crossing reports, worst paths and layer densities of both releases (``runs/crossings.rst``, ``runs/paths.rst``, ``runs/density.rst`` and their ``_133`` copies) and the layout pictures. The documents' first lines name commit ``224923d``, the clone's head when they were written, which differs from ``74ef232`` only in the damaged-netlist case below. Release 2.1's top as built, with ``ring_phase`` in the west strip at the middle channel:

.. image:: images/vbc_hub_133_layout.png
   :width: 60%

After the run, in the same clone, at ``224923d``:

- The two commands of ``make checks-broken`` passed: release 2.0's damaged inputs and proofs in 13 minutes, and ``make checks-broken-133`` in 99 s. Each own check failed on its damaged 2.1 input, among them the equivalence case, which swaps the inputs of a ``sg13g2_nand2b_1`` because the 2.1 partition has no multiplexer that fits the case.
- ``make handoff handoff-check`` and ``make handoff-133`` passed: 36 figures within 2% of their clock's period at each release.

``make ci`` passed 33 of 33 steps in 952 s in a fresh clone of ``224923d`` with an empty HOME, run beside the end of the release run, against 863 s at ``4e64f90`` (R19).
