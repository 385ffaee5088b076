======================================================================
R15: release 2.0, register clock gating and both levels laid out again
======================================================================

Release 2.0 synthesizes the release 1.2 sources with register clock gating and lays out both levels again in ``build/ring_conc_r2`` and ``build/vbc_hub_r2`` (``release2.mk``). The runs below were made in the working folder between commits ``b85041b`` and ``782390b``, and each was repeated once its cause was mended.

Synthesis
=========

A bank of three or more registers that shares a load condition of its own clock domain gets an ``sg13g2_slgcp_1`` (the specification derives N = 3). In the partition the first synthesis gated 1,835 bits behind 364 gates and left every bit of the 3-bit history positions ungated, because synthesis builds their load condition into the increment. With a weight of power it gated 2,230 bits behind 537 gates, the positions among them.

At the top synthesis gated nothing, with the note ``no enable can be taken``. Small cases showed why: it gates no register whose clock passes a mux cell, as the root's scan bypass does, and none in a design whose resets pass ``reset_ctrl``'s scan bypass beside a second clock. Each top unit is therefore synthesized apart with its clocks on its own ports, and the units are joined into the level's netlist (``scripts/merge_netlist.py``). The first joined netlist named each unit's numbered cells under the unit's path, so the register file's fence took its logic too, and paths from the partitions crossed the die twice (-4.70 ns at placement). Numbered cells now keep flat names, as in release 1.2, and the worst placement path became -1.92 ns, which the tree stage repaired.

``scripts/gating_check.tcl`` times each gate's enable on the synthesized netlist with the functional constraints. At the top it found 223 gates whose enable clk_half launches into clk_core banks:

.. code-block:: text

   gating_check: u_cmd_dist.clockgate$_1 on clk_core has an enable launched by clk_half
   ...
   212 u_cmd_dist, 8 u_rec_buffer (sram_address), 3 u_timebase (periodic_count)

Those banks are left ungated in ``flow/vbc_hub_r2.tcl``, and the check passes at both levels (538 and 261 gates, the instantiated ones included). ``make gating-check-broken`` gives one gate an enable from a clk_ring register and is refused. The placed netlists of both levels are proved equal to the release 1.2 RTL. The top's proof needs the reset named: without it the search ended with no answer after 7 minutes.

Layout and sign-off
===================

The scan swap moves the inferred gates' test enables onto the shift enable tree. At the top each gate gets a tree of its own, and the gated trees are padded until the registers behind the gates reach their domain's target. The partition's core, sized at 53% from the gated netlist, is 2,272.80 x 502.74 um.

.. code-block:: text

   SIGNOFF PASS ring_conc_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=1.1849e+06 power_mw=13.417 setup_slack_ns=0.37031 hold_slack_ns=0.068848
            clock_and_register_power_mw=12.482

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_n, vc_cmd_data[62], vc_cmd_data[63]
   FAIL  goals        6 of 7 items passed
           fail clock_and_register_power_mw: 22.707 (at most 18.4)
   SIGNOFF FAIL vbc_hub_r2 (not signed off): 29 passed; failed: electrical, goals

The repairs after the tree had taken three of the top's input port buffers out. The top now holds every input port buffer (``hold_port_buffers``), and its second run failed the power goal alone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2465 s   (first run: 28 of 30 and 18 of 20, with the long runs)
   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_and_register_power_mw: 22.705 (at most 18.4)
   SIGNOFF FAIL vbc_hub_r2 (not signed off): 30 passed; failed: goals

.. list-table:: Release 1.2 (R12) against release 2.0 (this run)
   :header-rows: 1

   * - Figure
     - ring_conc 1.2
     - ring_conc 2.0
     - vbc_hub 1.2
     - vbc_hub 2.0
   * - synthesized cells (sign-off)
     - 21,798
     - 19,489
     - 21,857
     - 19,590
   * - cell area (um2)
     - 501,516
     - 502,173
     - 482,828
     - 477,548
   * - die area (um2)
     - 1,204,362
     - 1,184,947
     - 6,530,294
     - 6,416,996
   * - registers behind inferred gates
     - 0
     - 2,230 of 4,624
     - 0
     - 1,386 of 4,384
   * - power (mW)
     - 21.38
     - 13.42
     - 115.27
     - 78.36
   * - clock network (mW)
     - 5.90
     - 5.85
     - 7.84
     - 7.61
   * - registers (mW)
     - 14.34
     - 6.63
     - 19.79
     - 15.10
   * - other logic (mW)
     - 0.87
     - 0.67
     - 1.35
     - 1.21
   * - SRAMs and partitions (mW)
     - 0.26
     - 0.26
     - 86.30
     - 54.45
   * - clock network and registers (mW), goal
     - 20.24
     - 12.48, at most 13.5
     - 27.63
     - 22.71, at most 18.4
   * - setup / hold slack (ns)
     - +0.263 / +0.089
     - +0.370 / +0.069
     - +0.463 / +0.040
     - +0.458 / +0.100

The top's own checks (``make project-checks`` on these layouts) passed: insertion at most 2.978 ns at the top and 1.439 ns inside the partition, pair skew at most 0.358 ns, clock slew, TopMetal2 spacing, scan shift through every chain, and the routed-delay alignment at +0.426 ns with no timing-check violation at either corner.

The top's power goal
====================

In sign-off's figures for each instance, the top's ungated command queue entries (1,248 flip-flops) take 6.42 mW and its written maps (1,024) 4.38 mW of the 15.10 mW of registers, and the 1,386 gated registers 0.96 mW. The queue entries load under a condition that clk_half launches, and the maps have a condition for each bit, cleared and shifted under clk_half's read request, so the gating rules leave both ungated. With those 10.8 mW and the remaining 4.3 mW of registers, the clock network would have to fall to 3.3 mW from 7.6 mW to meet 18.4 mW. A weight of power at the top, with the same exclusions, gated no further bank (1,366 bits against 1,386). The goal stands in ``signoff/pending`` with this cause.

Not checked here: glitches on clocks and resets, and three small top banks (36 bits) that load under a condition of their own domain but for which synthesis took no enable.
