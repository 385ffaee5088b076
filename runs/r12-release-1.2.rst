=========================================================
R12: release 1.2, make signoff from a clean checkout
=========================================================

A fresh clone of commit ``c5f44a5``, with an empty build folder, ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--release``. The run built release 1.1's two levels from RTL to GDS, then the partition's ECO from the patches in ``eco/`` on a copy of the released partition database, with the proof of its edited netlist, and the released top merged with it. It ran the four whole sign-offs with the release bars, the project's own checks on the release 1.2 layouts and the generated documents. It took 58 minutes (3485 s). ``make checks-broken`` and ``make handoff handoff-check`` followed in the same clone.

.. code-block:: text

   equivalence ring_conc: build/ring_conc_eco/eco_edit.v is equal to the RTL
   SIGNOFF PASS ring_conc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub: 32 passed; not applicable: frozen, rebuilt

   PASS  bench        16 of 16 items passed, 38 s
   PASS  frozen       7 of 7 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 308 s
   PASS  drc          3 of 3 items passed, 354 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 34 s
   PASS  frozen       4 of 4 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 24 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   clock_report: PASS, 0 failures
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT PASS: 78 root cycles, clk_half on every second and clk_ring on every fourth root edge from the first running edge, in the root edge's time step
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast: every divided-clock sink within 0.6 ns of the clk_core sinks it is timed against, every edge in turn
   equivalence ring_conc: build/ring_conc/place.v is equal to the RTL
   equivalence vbc_hub: build/vbc_hub/place.v is equal to the RTL
   equivalence ring_conc: build/ring_conc_eco/final.v is equal to the RTL
   eco_frozen_list: signoff/ring_conc_eco.toml lists the 196 cells that build/ring_conc_eco/patch.tcl removes

Every GDS is byte for byte that of the working build at ``fefef16``, and release 1.1's two GDS are those of R10. The clock slew check passed in all six sessions. The record check compared the ECO configurations' figures with the rows that R11 wrote, and every figure of the frozen configurations with R10's rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring_conc (1.1)
     - ring_conc_eco (1.2)
     - vbc_hub (1.1)
     - vbc_hub_eco (1.2)
   * - Setup slack, slow
     - +0.285 ns
     - +0.263 ns
     - +0.463 ns
     - +0.463 ns
   * - Hold slack, fast
     - +0.091 ns
     - +0.089 ns
     - +0.040 ns
     - +0.040 ns
   * - Results missing in the worst run
     -
     - 0
     -
     - 0
   * - Mutants by the bench, all / control
     - 28 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - Mutant run
     - 302 s
     - 308 s
     - 509 s
     - 621 s
   * - Power
     - 21.3 mW
     - 21.4 mW
     - 115.0 mW
     - 115.3 mW

The release 1.1 configurations still run release 1.1's testbench, which has no figure of missing results. The ECO's size, from sign-off's frozen check: 322 cells added, 196 removed, none resized or moved, 740 nets rerouted. At the top nothing was added or removed, and the netlist, clock tree and logic are the released ones.

Flat figures from the project's sessions on the release 1.2 layouts: setup +0.469 ns and hold +0.040 ns, the worst clk_core to clk_ring crossing hold +0.050 ns at the fast corner, insertion 2.894 ns at the top's sinks and 3.113 ns at the partitions', pair skew 0.271 ns in one domain and 0.264 ns between clk_core and a divided clock. With the routed delays the worst divided-clock gap is +0.398 ns in the partitions at the slow corner.

The mutants at the release, the bench alone: in the partition 9, 12 and 29, and in the control draw 90 and 98 survive. At the top 12 and 31, and in the control draw 94 and 100. 12 and 94 of the top are the long counters that the extra bench catches, which does not count at a release (``tests/mutants/README.rst``).

``make checks-broken`` passed in 96 s. Every own check failed on its damaged input, among them the ECO's frozen list on a copy that lacks one removed cell, and the release 1.2 testbench on the release 1.1 RTL stopped on the partition's start assertion (``ring_conc.sv:432`` in ``u_ring0``). ``make handoff`` collected the views of the release 1.2 layouts, and ``make handoff-check`` passed in 305 s with 36 figures within 2% of their clock's period against the ECO configurations' sign-off figures.

The generated documents under ``runs/`` come from this run. Their first line names commit ``c5f44a5`` with uncommitted changes, which are the documents and pictures that the same run had written before them. The density report, a measurement, finds with no fill the same layers below the kit's global minimums as in R10 (``runs/density.rst``).

Not checked: glitches on clocks and resets, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
