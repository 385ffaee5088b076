========================================================
R21: release 2.2, spare cells in both 133 MHz levels
========================================================

Release 2.2 lays out release 2.1 again with spare cells, so that a function fix after tape-out can change the metal and via layers alone. This run adds the spare step, its configurations and checks, reads the worst paths of the first 2.2 layouts, fixes what the spares and the new layouts broke at its cause, and records both levels' sign-off figures in the working folder, at commits ``2dc4dc2`` to ``3b0bb1c`` and the release candidate after them. No RTL, constraint, period or limit changed.

Spare step
==========

``flow/spares.tcl`` runs in the placement stage between global placement and scan stitching (``doc/spec.rst``, release 2.2). The grid's tiles keep every point within 137.5 um of a tile's centre: 16 x 4 tiles of 142.3 x 125.7 um in the partition, 21 x 16 tiles of 137.5 x 136.6 um at the top, where only the tiles that hold rows take a group. Each group is packed at sites of its own and placed LOCKED. A first build let the legalizer place the groups' cells, and at the top it spread a channel group over 868 um, because the channels have four rows and the cells that did not fit went to the next channel. Packed at their own sites, no group spreads over more than 35.3 um.

The mix check against the release 1.2 ECO and the release 2.0 units (``runs/spare_mix_22.rst``) found ``a22oi_1`` used more than any gate but the inverter (30 of the ECO's 173 cells, 995 and 920 in ``cmd_dist`` and ``rec_buffer``), so every group took one.

First layouts
=============

The first 2.2 layouts (60 groups in the partition, 51 with a register, and 128 at the top, 44 with a register) were timed in the layout tool with its extraction, against release 2.1's final layouts read the same way:

.. list-table::
   :header-rows: 1

   * - Class
     - ``ring_conc_133``
     - ``ring_conc_22``, first
     - ``vbc_hub_133``
     - ``vbc_hub_22``, first
   * - core internal
     - +0.360
     - +0.389
     - +0.384
     - +0.598
   * - SRAM read
     - +0.292
     - +0.362
     - +1.151
     - +1.167
   * - clk_core to divided
     - +0.839
     - +1.422
     - +1.181
     - +1.465
   * - divided to clk_core
     - +1.475
     - +1.349
     - +0.567
     - +0.470
   * - ports in / out
     - +0.674 / +0.605
     - +0.414 / +0.460
     - +4.076 / +3.607
     - +3.503 / +3.711
   * - reset recovery
     - +0.839
     - +1.422
     - +1.719
     - +2.360
   * - clock gate enables
     - +0.674
     - +0.538
     - +0.935
     - +0.756

No class failed. The partition's ports lost 0.15 to 0.26 ns on ``cmd_ready``, whose register stands mid-core, 1.15 mm from its pin in both releases, and reached the pin through four inverters where release 2.1 had two. The worst top divided-clock path moved from ``ring_phase`` to ``vc_phase``.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Change
     - Result
   * - 6 of the partition's 51 spare registers and 10 of the top's 44 on leaf nets of their own (spare check)
     - a register joined a group where the tile held eight clk_core registers gated or not, but it is a sink of the ungated tree, which had no sink near it
     - count only the ungated registers on the root net
     - 37 registers in the partition and 23 at the top, all on shared leaves but one top register
   * - that top register on a leaf of its own
     - its tile's ungated registers face the partitions and hang on the late tree
     - after the tree, ``flow/spare_clocks.tcl`` moves such a register to the nearest leaf of its root that clocks the level's own registers and has fewer than eight loads, and removes the emptied leaf buffer
     - every spare register on a shared leaf
   * - floorplan check: 37 scan flops on no chain, SCE from a tie
     - the check counted the spare registers
     - the chain and shift-enable rules leave ``spare_*`` out and count them
     - pass
   * - clock alignment with delays: the partitions' clk_ring edges 0.6825 ns after the top's earliest clk_core sink, against 0.6
     - the 2.2 partition's clk_core tree came out 0.08 ns later (mean 1.310 against 1.229 ns at placement; more ``buf_4`` and fewer ``buf_8``), and clk_ring, padded to its mean, followed with two root delays
     - the 2.2 partition leaves clk_ring at its own insertion (``balanced_clocks`` empty)
     - edges within 0.469 ns, clk_ring about 0.2 ns before the partition's clk_core mean, the crossings inside the partition at +1.27 ns or better. In shift both trees run clk_scan, so the partition's shift spread rose to 0.492 ns (release 2.1: 0.341 ns), inside its 0.6 ns limit

A root buffer sized to ``buf_16`` after the tree (release 2.1's root) took the partition's clk_core mean only to 1.274 ns, and the tree builder's own ``-root_buf`` to 1.580 ns, so neither was kept.

The new layouts then put the 2.2 partition's clk_core sinks 0.05 ns later than release 2.1's at the top as well (mean 3.119 against 3.065 ns at ``u_ring1``), and two figures that count from them moved:

.. list-table::
   :header-rows: 1

   * - Top layout
     - Latest top sink (limit 3.0)
     - clk_core pair skew (limit 0.6)
     - ``cmd_ready`` need (budget 5.6)
   * - release 2.1
     - 2.920
     - 0.390
     - 5.56
   * - 2.2, release 2.1's targets
     - 2.802
     - 0.535
     - 5.607
   * - 2.2, partition-facing trees 0.1 ns later
     - 2.959
     - 0.381
     -
   * - 2.2, ungated facing tree one ``buf_2`` later
     - 2.945
     - 0.478
     - 5.568

The pair skew runs from ``reset_ctrl``'s partition resets to the partitions' late history capture registers, and ``cmd_ready``'s need ends at ``cmd_dist``'s drop counts. Both end on the top's ungated partition-facing tree, whose latest sinks also set the top's insertion, so a later tree trades the insertion margin for the other two. Raising the gated facing tree alone moved neither, because the drop counts are ungated. The release keeps release 2.1's targets: the top's insertion margin is 0.198 ns, and the pair skew stays inside its limit, but ``cmd_ready``'s 5.6 ns budget is 0.007 ns short of ``u_ring1``'s need on the 2.2 top, where release 2.1 kept 0.04 ns. The layout tool times that path flat at +0.83 ns, so only a partition that delivered ``cmd_ready`` at its budget's limit would miss. The cause is the 2.2 partition's later clk_core tree, which no setting tried here brought back.

Spare check
===========

.. code-block:: text

   groups        PASS  60 groups, 60 expected
   distance      PASS  132.9 um from hold4626 (sg13g2_buf_1) to the centre of g013, limit 150 um, over 25206 cells
   tie fanout    PASS  8 inputs at most (spare_ring_conc_g003_low_0), limit 8
   clock         PASS  37 registers on 37 leaf nets of clk_core, 7 to 7 cells from the root
   SPARE CHECK PASS: ring_conc, 12 checks
   groups        PASS  128 groups, 128 expected
   keep-out      PASS  none inside the 1 placement blockages, 1254 inside the 3 soft ones
   distance      PASS  146.2 um from u_rec_buffer.u_rec1_even.u_macro_7597 (sg13g2_tiehi) to the centre of g037, limit 150 um, over 24764 cells
   tie fanout    PASS  8 inputs at most (spare_vbc_hub_g031_low_0), limit 8
   clock         PASS  23 registers on 20 leaf nets of u_clock_gen.u_gate_core.u_cell/GCLK, 8 to 10 cells from the root
   SPARE CHECK PASS: vbc_hub, 13 checks

.. list-table:: Spare cells
   :header-rows: 1

   * - Level
     - Groups, with a register
     - Cells
     - Area (um2)
     - By type
   * - ``ring_conc``
     - 60, 37
     - 1,177
     - 12,349
     - 120 each of ``nand2_1``, ``nor2_1``, ``inv_1``, ``antennanp``, 60 each of ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_4``, ``tiehi``, 240 ``tielo``, 37 ``sdfrbp_1``
   * - ``vbc_hub``
     - 128, 23
     - 2,455
     - 22,488
     - 256 each of ``nand2_1``, ``nor2_1``, ``inv_1``, ``antennanp``, 128 each of ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``buf_4``, ``tiehi``, 512 ``tielo``, 23 ``sdfrbp_1``

The top's groups are 48 in the east column (all 23 registers), 66 in the channels and 14 in the west strip. The spare registers' own clock-pin power is 0.084 mW in the partition and 0.029 mW at the top, read in the layout tool at the slow corner. Their share of the leaf wires is in the clock network's figure. ``make checks-broken-22``'s spare cases fail as they must: a floating input, a removed group (256.7 um in the partition, 276.8 um at the top), a stitched register and a tie at 14 inputs.

The strict antenna deck found no violation on either 2.2 GDS (``ring_conc`` ``372806f5…e282`` in 582 s, ``vbc_hub`` ``17fa4828…43f5`` in 1,370 s).

Own checks
==========

``make project-checks-22`` passed on the final layouts:

.. code-block:: text

   func  slow clk_core  ring_conc  14904 sinks  3.042 .. 3.293 ns  spread 0.251  limit 5.1  ok
   func  slow clk_core  vbc_hub     3945 sinks  2.661 .. 2.802 ns  spread 0.142  limit 3.0  ok
   func  slow clk_half  vbc_hub      512 sinks  2.575 .. 2.789 ns  spread 0.214  limit 3.0  ok
   func  slow clk_ring  ring_conc   3764 sinks  2.801 .. 2.931 ns  spread 0.130  limit 5.1  ok
   shift slow clk_scan  ring_conc  18668 sinks  3.047 .. 3.539 ns  spread 0.492             ok
   shift slow clk_scan  vbc_hub     4458 sinks  2.821 .. 3.048 ns  spread 0.227             ok
   func  slow clk_core to clk_core    178678 pairs  worst skew 0.535 ns  ok
   func  slow clk_core to clk_ring     15701 pairs  worst skew -0.305 ns  ok
   func  slow setup WNS 0.246 ns   func fast hold WNS 0.056 ns
   corner slow: worst gap clk_ring partitions -0.4689 ns in root cycle 0 against u_ring1/u_writer.read_data[16]$_DFF_PN0_/CLK (limit 0.6)
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   equivalence ring_conc: build/ring_conc_22/final.v is equal to the RTL
   gating_check: PASS

Release 2.1 builds as released: after the flow changes of this run, ``make release21`` gave R20's SHA-256 for both 2.1 GDS.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_133``, R20
     - ``ring_conc_22``
     - ``vbc_hub_133``, R20
     - ``vbc_hub_22``
   * - setup / hold slack (ns)
     - +0.257 / +0.084
     - +0.245 / +0.090
     - +0.324 / +0.066
     - +0.497 / +0.063
   * - flat setup / hold (ns)
     -
     -
     - +0.257 / +0.033
     - +0.246 / +0.056
   * - latest sinks, margin (ns)
     - 3.282 (5.1)
     - 3.293 (5.1)
     - 2.920, 0.080
     - 2.802, 0.198
   * - spread, flat, worst mode (ns)
     - 0.341
     - 0.492, shift
     - 0.400, shift
     - 0.227, shift
   * - divided-clock edges (ns)
     - 0.548
     - 0.469
     - 0.381
     - 0.216
   * - clock network + registers (mW)
     - 6.88 + 7.38
     - 6.70 + 7.58
     - 8.14 + 5.05
     - 8.12 + 5.18
   * - combinational / macros (mW)
     - 0.74 / 0.29
     - 0.75 / 0.29
     - 0.87 / 62.02
     - 0.87 / 62.12
   * - power (mW), goal
     - 15.29
     - 15.31, at most 16.5
     - 76.09
     - 76.29, at most 82.1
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
   * - placed utilization
     - 57.6%
     - 58.7%
     - 85.9%
     - 86.3%
   * - die area (um2)
     - 1,187,184
     - 1,187,184
     - 6,409,578
     - 6,409,578

The top's power counts each partition copy with its own run's power, so its figures were written once the partition's whole run had passed on its final GDS. The outlines are release 2.1's. The partition's utilization at the floorplan is 53.0% of the netlist's cells, and the spares and the tree take it to 58.7% placed.

The partition's whole sign-off passed on its final layout:

.. code-block:: text

   SIGNOFF PASS ring_conc_22: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's figures were written by an ``--only`` run with ``--record`` (bench, power, timing, constraints, area and the partition's verdict), and its DRC ran apart. Not run in the working folder: the top's whole sign-off on its final layout and the hand-off set, which R22 runs from a clean checkout.
