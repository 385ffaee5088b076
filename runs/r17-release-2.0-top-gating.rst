===================================================================
R17: release 2.0 at the top, command queues and written maps gated
===================================================================

R15 put 10.8 mW of the 2.0 top's 15.10 mW of register power in two banks that the gating rules kept ungated: the 1,248 command queue entries of ``cmd_dist``, whose push carries clk_half signals, and the 1,024 bits of ``rec_buffer``'s written maps, each with its own condition and shifted under clk_half's read request. This run changes the two units (``release2/rtl``, doc/spec.rst, "Command queues and written maps"), synthesizes and lays out the top again around a partition laid out again with a ``cmd_ready`` budget of its own, and signs off both 2.0 levels in the working folder, at commits ``66eb3ad`` to ``158f48f``.

RTL and proofs
==============

``cmd_dist`` gets a clk_core arrival stage behind the clk_half boundary registers, and the queue pushes from it at the same clk_half edge as before, so the entries' load condition is launched in clk_core. ``rec_buffer`` reads bit ``read_index`` of a map through a selection in place of shifting it, and holds each map in 4-bit words that load whole. The locked testbench passed on the 2.0 RTL with all 16 runs (``signoff --only design,bench``): missed results 0, fill 275 clk_core cycles, slot latency 4 ring cycles.

``make prove-release2`` proves both units equal to release 1.2's at their ports by induction (``tests/release2/README.rst``):

.. code-block:: text

   clocks: PASS (k-induction, 8 steps of one clk_core edge each, smtbmc yices, 1 s on 1 thread)
   cmd_dist: PASS (k-induction, 2 steps, smtbmc yices, 68 s on 1 thread)
   rec_buffer: PASS (k-induction, 1 step, smtbmc yices, 26 s on 4 threads, even0 PASS odd0 PASS even1 PASS odd1 PASS)

The damaged units fail: a selection that takes the wrong index from 32 upwards leaves the induction undecided and fails from reset at step 372, and a ``cmd_dist`` that pushes with ``half_edge`` low fails at step 6. The rec_buffer proof lets the 2.0 copy read release 1.2's value of every register that both copies have, each of which is compared at every step, because the induction on two separate copies had not ended after 25 minutes. That step rests on an argument, not on the tool.

Synthesis
=========

A map word written one bit at a time gave each bit its own enable, and synthesis left all 1,024 bits ungated. Written whole, each word got one gate, 256 in all. The drop counts of ``cmd_dist`` came out behind 12 gates whose enable the soft reset of clk_half launches, which the gating check refused, so they join the gating exceptions. The record count and the AXI address registers, each tried in a block of its own, still got no gate, so those changes were dropped. The gating check passes at both levels (741 and 538 gates with the instantiated ones). The top's placed and final netlists are proved equal to the release 2.0 RTL, the partition's to the release 1.2 RTL.

.. code-block:: text

   Note: [SEQ-011] module cmd_dist: 224 clock gates for 1248 bits, of which 0 keep a multiplexer
   Note: [SEQ-011] module rec_buffer: 389 clock gates for 1731 bits, of which 0 keep a multiplexer
   gating_check: 741 clock gates, 5176 clock pins behind them, 4430 registers at this level
   gating_check: PASS

Layout
======

The first top placement was 3.7 ns short on ``tb_t0`` into ``u_ring3``. The scan swap rebuilt each flip-flop outside its fence, so the timebase and the register file's flops were free, and with the larger record buffer the timebase sat at the column's top, its paths running through the channels to the partitions' far ends. The 2.0 top now keeps each scan twin in its flop's fence and fences ``timebase`` at mid-height above ``clock_gen``, which left -0.48 ns at placement and +0.69 ns after routing.

The clock tree took most of the run. The project's clock report read the routed top sinks, in order of the attempts:

.. list-table::
   :header-rows: 1

   * - Tree
     - Top sinks, clk_core / clk_half (ns)
     - Worst pair skew (ns)
     - What was seen
   * - R15's tree with the new netlist
     - 2.71 to 3.03 / 2.74 to 3.08
     - 0.47
     - two buffer levels below every gate, and 0.3 ns of spread in the gated trees
   * - gates driving up to six registers directly, targets lowered
     - 2.75 to 3.08 / 2.60 to 2.82
     - not read
     - some gates far from their registers
   * - the same, with a new partition
     - 2.77 to 3.51 / up to 2.91
     - 0.69, failing
     - the placer had left gates up to 800 um from their registers
   * - trees below the gates again, gated trees on one chain stage and padded to 2.60 ns
     - 2.57 to 2.88 / 2.55 to 2.89
     - 0.60, failing
     - the gated entries, which face the partitions, now too early for the partitions' sinks
   * - gates that face the partitions on a late gated tree
     - 2.60 to 3.02 / 2.58 to 2.93
     - 0.57
     - 0.14 ns padding steps too coarse for the window left
   * - padding of the gated trees in steps of about 0.1 ns
     - 2.60 to 2.93 / 2.54 to 2.90
     - 0.54
     - passed, but the partition laid out again for its ``cmd_ready`` budget put its sinks 0.1 ns later, and the top's rose to 3.05 ns
   * - gates moved to the middle of their registers, driving them directly within 60 um
     - 2.63 to 2.99 / 2.58 to 2.75
     - 0.49
     - passed by 7 ps, the gates whose registers span more than 60 um late behind their trees
   * - those gates through one buffer, on trees of their own padded 0.2 ns lower
     - 2.72 to 2.94 / 2.62 to 2.79
     - 0.59
     - the root gate's larger load made the partitions' pins 0.1 ns later, and flat hold at the fast corner failed at -0.018 ns
   * - the top's clk_core trees on one shared buffer
     - 2.75 to 2.96 / 2.63 to 2.85
     - 0.48
     - flat hold still -0.004 ns: the legalization after the gates' moves had moved the partitions' clock taps
   * - no legalization before the tree
     - 2.65 to 2.95 / 2.72 to 2.96
     - 0.37
     - flat hold +0.033 ns
   * - clk_half's ungated target 2.64 ns
     - 2.62 to 2.94 / 2.67 to 2.79
     - 0.38
     - kept

The partition was laid out again three times for its ``cmd_ready`` budget. The top needed ``cmd_ready`` 5.06 ns before the next edge at the mean partition sink on the first 2.0 top, and 5.52 to 6.07 ns on later ones, through the pop into the drop counts and the entry gates' enables. The budget went from 4.4 to 5.2, 5.8 and then 6.2 ns. One edit of the partition's constraints lost their scan port section, and placement stopped on unconstrained scan ports. Since then the file is release 1.2's with one budget changed. The partition's tree came out 0.05 to 0.1 ns later than R15's after these layouts, with setup at +0.095 ns against +0.370 ns, on the partition's reset recovery path.

Sign-off and checks
===================

Whole sign-offs of the final layouts:

.. code-block:: text

   SIGNOFF PASS ring_conc_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/clock_and_register_power_mw: nothing fails under the pending row vbc_hub_r2:goals:clock_and_register_power_mw: remove the row
   SIGNOFF FAIL vbc_hub_r2 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, record

The top's one failure was the pending row of R15's missed goal, which the goal now meets, so the row was removed. Both runs recorded their figures in ``runs/signoff.csv``. The release run R18 signs both levels off again from a clean checkout. ``make project-checks`` passed on these layouts (floorplan, scan shift, reset, clock report, clock slew, TopMetal2 spacing, clock alignment without and with routed delays, equivalence, gating checks, proofs):

.. code-block:: text

   func  slow clk_core  ring_conc  14756 sinks  2.916 .. 3.154 ns  spread 0.239  limit 5.1  ok
   func  slow clk_core  vbc_hub     3922 sinks  2.622 .. 2.935 ns  spread 0.313  limit 3.0  ok
   func  slow clk_half  vbc_hub      512 sinks  2.674 .. 2.787 ns  spread 0.113  limit 3.0  ok
   func  slow clk_core to clk_core    178697 pairs  worst skew 0.380 ns  ok
   func  fast hold  WNS 0.026 ns  TNS 0.000 ns  0 endpoints  ok
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast

The top's insertion margin is 0.065 ns at clk_core, set by one gated bank of command queue entries, ``u_cmd_dist.g_queue[3].entry[1][12]`` to ``[17]`` at 2.935 ns, with the gated ``u_timebase.tb_t0`` registers next at 2.928 ns. At clk_half it is 0.213 ns (``u_vc_port.stage2_index``). An ECO buffer on a top clock path (0.12 to 0.21 ns at the slow corner) must therefore be taken from the padding of its tree.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_r2``, R15
     - ``ring_conc_r2``, R17
     - ``vbc_hub_r2``, R15
     - ``vbc_hub_r2``, R17
   * - setup / hold slack (ns)
     - +0.370 / +0.069
     - +0.095 / +0.100
     - +0.458 / +0.100
     - +0.475 / +0.059
   * - clock network + registers (mW)
     - 5.85 + 6.63 = 12.48
     - 5.92 + 6.64 = 12.56
     - 7.61 + 15.10 = 22.71
     - 7.13 + 4.54 = 11.67
   * - power (mW)
     - 13.42
     - 13.49
     - 78.36
     - 67.20
   * - die area (um2)
     - 1,184,947
     - 1,185,195
     - 6,416,996
     - 6,402,161
   * - registers behind inferred gates
     - 2,230 of 4,624
     - 2,230 of 4,624
     - 1,386 of 4,384
     - 3,658 of 4,426
   * - inferred gates
     - 537
     - 537
     - 258
     - 738
   * - synthesized cells (sign-off)
     - 19,489
     - 19,479
     - 19,590
     - 17,149
   * - top insertion, slow (ns)
     -
     -
     - 2.978
     - 2.935
   * - mutants, all / control, bench alone
     - 27 / 30, 18 / 20
     - 27 / 30, 18 / 20
     - 28 / 30, 18 / 20
     - 28 / 30, 18 / 20

Every power group of the top, from sign-off on its workload:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - release 1.2 (R12)
     - release 2.0, R15
     - release 2.0, R17
   * - ``clock_power_mw``
     - 7.84
     - 7.61
     - 7.13
   * - ``sequential_power_mw``
     - 19.79
     - 15.10
     - 4.54
   * - ``combinational_power_mw``
     - 1.35
     - 1.21
     - 0.78
   * - ``macro_power_mw`` (four partitions and the record SRAMs)
     - 86.30
     - 54.45
     - 54.75
   * - ``leakage_power_mw``
     - 0.006
     - 0.006
     - 0.006
   * - ``power_mw``
     - 115.27
     - 78.36
     - 67.20

The power of the two changed units, from sign-off's power of each instance (``scripts/power_units.py``):

.. list-table::
   :header-rows: 1

   * - Registers (mW)
     - R15
     - R17
   * - ``cmd_dist`` queue entries (1,248)
     - 6.42
     - 0.01
   * - ``cmd_dist`` arrival stage (42)
     -
     - 0.19
   * - ``cmd_dist``, all registers / its gates
     - 6.99 / 0
     - 0.76 / 0.40 (224 gates)
   * - ``rec_buffer`` written maps (1,024)
     - 4.38
     - 0.05
   * - ``rec_buffer``, all registers / its gates
     - 5.78 / 0.28
     - 1.45 / 0.75 (389 gates)

Not done or not checked: the top's survivors 31 and 102 are not proved (``tests/mutants/README.rst``), the three small top banks stay ungated, no fill is added, and glitches are not checked. The partition's setup margin fell to +0.095 ns.
