===============================================================
R23: release 2.3, the function repairs laid out and closed
===============================================================

Release 2.3 repairs four faults of release 2.2's RTL (``release23/rtl.patch``, ``doc/spec.rst``, release 2.3) and adds a failing-then-passing test for each (``tests/release23/README.rst``). This run builds the repaired levels, closes their clocks in the flat design, and records both levels' sign-off figures in the working folder, at commits ``7c9da6d`` to ``dcdfaae``. No constraint, period, limit, port or floorplan arrangement changed.

Repairs and tests
=================

The four runs fail on the release 2.2 RTL and pass on release 2.3's (``make bench-repairs`` and ``make bench-repairs-broken``, a few seconds each). The twelve runs of the released testbench pass on the 2.3 sources in the simulator and in sign-off's bench check. ``make check-cases`` gives every earlier case byte for byte. Sign-off's bench takes at most twelve runs, so the three new cases stand as an extra bench of the 2.3 configurations, which counts for coverage and mutants outside a release run.

Partition: a new layout, then an ECO
====================================

The 2.3 partition was first laid out anew with release 2.2's flow. Its own timing was as good as release 2.2's (setup +0.278, hold +0.103 ns in the layout tool), but its clk_core tree came out with paths of seven to nine levels where release 2.2's had six to seven, and its clock pin took a ``buf_16`` root in place of a ``buf_8``, whose load brought the top's partition taps 0.1 ns later. In the flat design its sinks lay up to 0.18 ns later than release 2.2's, and the project's clock report failed:

.. code-block:: text

   FAIL func slow clk_core to clk_core: skew 0.747 ns from u_reset_ctrl.part_rst_reg[2] to u_ring2/u_writer.read_data[6], limit 0.6
   FAIL shift slow clk_scan at ring_conc: spread 0.619 ns, limit 0.6
   FAIL func fast hold: WNS -0.021 ns, TNS -0.409 ns, 62 endpoints

The hold misses were the partitions' own clk_ring to clk_core crossings, which the partition's timing had closed with +0.1 ns, since the flat design delivered clk_ring to the partitions' pins earlier against clk_core than release 2.2's. A ``buf_8`` root fixed the pin load but added 0.06 ns inside, and no tree setting tried at the tree step (a ``buf_16`` tree, clusters of 12, 400 um between buffers, a load ratio of 1) took the depth back below nine levels. The partition is therefore a functional ECO on the routed 2.2 partition, as release 1.2's was on release 1.1's (``release23.mk``):

- The patch compared 16,004 inputs of registers, clock gates, macros and ports. 640 changed: the 512 sample-count bits' next values and the enables of their 128 clock gates.
- At the patch's default of 4,096 vectors a density it found 569, and the edited netlist was not proved equal to the 2.3 RTL (inconclusive after 552 s, 71 clock gate inputs differing). A count changes only where one submodule's index meets a frame start and a staleness of 2, which a density of one half reaches about twice in 4,096 vectors, so ``scripts/eco_patch.py`` took a ``--group`` option. At 65,536 and at 262,144 vectors it found the same 640, and the proof passed.
- 946 cells added and 741 removed by the edit, none moved, 3,331 nets routed again, and 7 hold cells from the repair after routing (sign-off: 953 added). The ports, clock tree, scan chains and spare groups are release 2.2's, which the frozen check holds against ``build/ring_conc_22/final.def``.

Top clocks
==========

The 2.3 top, laid out around the ECO partition with release 2.2's settings, placed ``cmd_dist``'s ring 3 logic 280 um further south, and its trees came out differently. Each setting of ``flow/vbc_hub_23.tcl`` answers a failure of the flat clock report on an earlier 2.3 top; settings of the tree step leave the placement as it was:

.. list-table::
   :header-rows: 1

   * - Top
     - Failed
     - Cause
     - Setting
   * - first
     - latest top sink 3.038 ns (limit 3.0)
     - the partition-facing tree spans 1,850 um and took six levels (0.86 ns) in place of four (0.70 ns)
     - its chain keeps one stage, at ``clock_gen``
   * - on the ECO partition
     - pair skew 0.700 ns (partition resets to the late capture registers) and -0.642 ns (``cmd_ready`` to the first queue entries)
     - the partition resets and first entries sat 0.1 to 0.2 ns ahead of the other partition-facing registers
     - those take their clock one buffer later
   * - next
     - latest top sink 3.067 ns
     - the tree of the gates that drive their banks through a buffer came out 0.28 ns over its aim, behind a ``buf_2`` root
     - ``buf_16`` in the clock pin's trunk (3.006 ns) and in that tree's chain, ``buf_8`` drive buffers (2.989 ns)

Figures
=======

The flat design's figures, from the project's clock report, clock alignment and timing sessions on the final layouts (``make project-checks-23``, every check passing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (R22)
     - Release 2.3
     - Limit
   * - latest top sink, margin
     - 2.802 ns, 0.198 ns
     - 2.989 ns, 0.011 ns
     - 3.0 ns
   * - latest partition sink
     - 3.293 ns
     - 3.387 ns
     - 5.1 ns
   * - spread, top / partition, worst mode (shift)
     - 0.227 / 0.492 ns
     - 0.459 / 0.558 ns
     - 0.6 ns
   * - divided-clock edges, partitions / top
     - 0.469 / 0.216 ns
     - 0.532 / 0.437 ns
     - 0.6 ns
   * - pair skew, clk_core / clk_core to divided
     - 0.535 / 0.305 ns
     - 0.499 / 0.388 ns
     - 0.6 ns
   * - flat setup / hold
     - +0.246 / +0.056 ns
     - +0.243 / +0.046 ns
     - 0
   * - ``cmd_ready`` need of the worst partition
     - 5.653 ns (``u_ring1``)
     - 5.047 ns (``u_ring3``)
     - 5.6 ns budget

The ``cmd_ready`` needs of this table come from a timing session of the flat design at the slow corner that is not part of the project: the required time at the partition's output buffer of the worst path through ``cmd_ready``, from M plus the period, with M the mean of the partition's clk_core sinks in the clock report. The same session on the 2.2 layouts reads 5.653 ns where R21's session read 5.607 ns. In release 2.3 the drop count's restart no longer reads ``cmd_ready``, and the worst paths end at the first queue entries, whose clock now comes later.

Sign-off figures in the working folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_22``
     - ``ring_conc_23``
     - ``vbc_hub_22``
     - ``vbc_hub_23``
   * - setup / hold slack (ns)
     - +0.245 / +0.090
     - +0.243 / +0.090
     - +0.497 / +0.063
     - +0.548 / +0.080
   * - power (mW), goal
     - 15.31
     - 15.34 (<= 16.5)
     - 76.29
     - 77.24 (<= 82.1)
   * - cells synthesized / cell area (um2)
     - 19,600 / 513,049
     - 19,681 / 514,840
     - 17,156 / 495,954
     - 17,689 / 508,590
   * - spare groups, with a register, worst distance
     - 60, 37, 132.9 um
     - 60, 37, 132.9 um
     - 128, 23, 146.2 um
     - 128, 21, 148.0 um

The partition's whole sign-off passed on its final layout:

.. code-block:: text

   SIGNOFF PASS ring_conc_23: 30 passed; not applicable: rebuilt, levels, faults, record

The top's figures were written by an ``--only`` run with ``--record`` (bench, power, timing, constraints, areas and the partition's verdict). Not run in the working folder: the top's whole sign-off and the damaged inputs of the 2.3 checks, which R24 runs from a clean checkout.

Left open
=========

- The top's latest sink keeps 0.011 ns to its 3.0 ns limit, and the worst spare distance 2.0 um to its 150 um, so a top that is laid out again must be checked against both.
- The partition's mutants: 27 of 30 and 18 of 20 caught, as in release 2.2, with survivors 90 and 99 among the control mutants.
- The first queue entries' later clock serves the pairs with the partitions; their own paths inside the top met timing at every corner.
