=====================================================
R11: functional ECO of the partition for release 1.2
=====================================================

Release 1.2 changes the history writer's bank arbitration (a slot write takes a bank only in a cycle that no lane requests, or once it has waited three cycles) and adds the start assertions, as ``eco/rtl.patch``. The RTL, testbench and scripts of release 1.1 stay as they were, and the change is made on a copy of the released routed partition (``make eco``, ``flow/eco_edit.tcl`` and ``flow/eco_route.tcl``). This record covers the ECO stage from commit ``ca0a8dd`` to ``fefef16``, and the whole sign-off runs of both ECO configurations at ``fefef16`` with ``--record``.

Patch
=====

Synthesis of the patched RTL with the frozen script gave 21,798 cells against the released netlist's 21,612, with the unchanged logic mapped differently (238 against 114 ``mux2_1``, for example), so the two netlists cannot be matched cell by cell. ``scripts/eco_patch.py`` cuts both at every register, latch, clock gate, macro and output port and compares the 14,393 compare points that both hold by signature. 64 changed:

- the lane's issue registers (``granted_valid``, ``issue_index``, ``issue_phase``, ``issue_position``, ``issue_present``, ``issue_valid``, ``lookup_index``, ``lookup_step``, ``running``),
- ``queue_owed`` in the partition,
- the writer's ``pending_valid``, ``pending_wait`` and ``event_valid``,
- ``A_ADDR``, ``A_REN`` and ``A_WEN`` of both history SRAMs, which no register separates from the arbitration.

Their cones from the new netlist, built back until a net matches one that the database holds, came to 173 cells, and 196 released cells then drove nothing and were removed. ``A_MEN`` and ``A_DIN`` kept their released cones, since a write and a lane read together enable the bank as before, and the written word is chosen as before.

The first patch, from signatures over 4,096 vectors with ones and zeros equally likely, left bits 6 and 7 of ``lookup_index`` as released: their next state differs only where a carry runs through six bits while a write takes the bank in the changed way. The proof of the edited netlist against the patched RTL ended INCONCLUSIVE after about ten minutes and named those two points, so the stage stopped before routing. With 32,768 vectors in eight densities of ones the patch found 64 points, and the proof passed in about 6 s:

.. code-block:: text

   eco_patch: 64 of 14393 compare points changed, 173 cells added, 196 removed (0 diodes)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

Routing and repair
==================

The new cells are placed at the centre of the cells they connect to and legalized with every released cell locked. The 319 nets that the edit touched are rerouted with an incremental global route and the detailed router. Four rounds of the route stage were needed before sign-off passed:

.. list-table::
   :header-rows: 1

   * - Route stage
     - Sign-off setup / hold (ns)
     - Cells added / removed
     - Finding
   * - repair on global routes, then on extracted wires with hold aimed at the flow's 0.1 ns
     - +0.214 / +0.120
     - 843 / 196
     - five released cells moved by antenna repair, which frozen placement refused
   * - every released cell locked for the whole stage
     - +0.260 / +0.120
     - 843 / 196
     - 365 hold buffers on paths the ECO does not touch, and 189 released nets buffered on estimates
   * - released nets held, hold aimed 0.05 ns, no round on extracted wires when the router reads +0.30 ns
     - -0.122 / not read
     - 267 / 196
     - a new ``inv_1``, ``nand3_1`` and ``a221oi_1`` chain into ``lookup_index[2]`` over long nets, 3.03 ns slew at ``lookup_step[3]``
   * - a round on extracted wires always, setup aimed 0.5 ns, slew and load 30% inside their limits
     - +0.263 / +0.089
     - 322 / 196
     - none

The last row is ``fefef16``. The failing path of the third row, from sign-off's report:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12247 ns (at least 0), u_writer.pending_index[0]$_DFF_PN0_/Q to g_lane[0].u_lane.lookup_index[2]$_DFFE_PN0P_/D
        6  106.3050    0.6642    0.5514    5.8932 ^ eco_cell_32/Y (sg13g2_inv_1)
        2   75.2361    1.0651    1.1680    7.0612 v eco_cell_58/Y (sg13g2_nand3_1)
        1   89.6597    1.8073    1.8651    8.9263 ^ eco_cell_59/Y (sg13g2_a221oi_1)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[0].u_lane.lookup_step[3]$_DFFE_PN0P_/D 3.033 ns (at most 2.507)

The router's own extraction gave that path +0.301 ns. Sign-off reads it with maximum RC and its derates, which cost most on weak cells driving long nets, so the route stage now aims 0.5 ns and keeps slew and load 30% inside their limits on the nets it may repair.

The top's netlist, placement and wiring are the released ones. Its GDS is merged again with the ECO partition's GDS, and its views are written again with the ECO partition's views.

Results
=======

Figures of the whole sign-off runs at ``fefef16`` are in the table, against release 1.1 (R10). The testbench figures before the ECO come from ``make bench-released-restart``, which runs the release 1.2 testbench on the released RTL, and from R09.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Results missing under bank contention, each partition
     - 22 or 23 of 128 (``22 23 23 22`` on rings 0 to 3)
     - 0 (``FIGURE missed_results 0``)
   * - Fill cycles of a contention record
     - 300, closed by the window
     - 275, as every other record
   * - Records after close strobe pairs
     - trailer 494 against 470 present words, 43 or 44 missing after four restarts
     - every word and trailer as expected, start assertions hold
   * - Slot latency, with and without contention
     - 4 ring cycles
     - 4 ring cycles
   * - ring_conc setup / hold
     - +0.285 / +0.091 ns
     - +0.263 / +0.089 ns
   * - vbc_hub setup / hold
     - +0.463 / +0.040 ns
     - +0.463 / +0.040 ns
   * - ECO size (sign-off's frozen check)
     -
     - 322 cells added, 196 removed, 0 resized, 0 moved, 740 nets rerouted

The ECO plan expected the slot latency to move to 5 ring cycles. It stays at 4, because a write waits for the lane only while the lane runs, and the lane ends its reads about 258 cycles after its strobe, at least 46 before the next, so no strobe finds a write held back.

Not checked or not shown
========================

- The forced take after three cycles never happens with one lane, so no run exercises it (mutant 90 of the partition's draw survives).
- The partition mutants 9, 29 and 98 were proved equivalent on the release 1.1 RTL. Mutant 12 (``snapshot_position`` never reset) is new in this draw and is not proved.
- The top's mutants 31 (an entry of the partition's result queue) and 100 (the record buffer's round robin) survive, since with every result in its record the order and depth of the queues no longer show at the ports.
