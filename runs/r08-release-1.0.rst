==================================================
R08: release 1.0, make signoff from a clean checkout
==================================================

A fresh clone of commit ``4286a18``, with an empty build folder, ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``. It rebuilt both levels from RTL to GDS and the partition's views, ran the whole sign-off of ``ring_conc`` and then of ``vbc_hub`` with the release bars, the project's own checks on the final layouts, and the generated documents under ``runs/`` (``runs/crossings.rst``, ``runs/paths.rst`` and the layout pictures). It took 24 minutes and 23 seconds. The recorded figures had been written by sign-off's own record runs on the same layouts (commit ``fdfa0e1``), and the release compared every figure with them. ``make handoff``, ``make handoff-check`` and ``make checks-broken`` followed in the same clone.

.. code-block:: text

   PASS  record       16 of 16 items passed
   figures: synth_cells=21612 die_area_um2=1.2044e+06 cell_area_um2=5.0042e+05 power_mw=21.313 period_ns=8.333 setup_slack_ns=0.28482 hold_slack_ns=0.090824
   SIGNOFF PASS ring_conc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=21857 die_area_um2=6.5303e+06 cell_area_um2=4.8283e+05 power_mw=115.02 period_ns=8.333 setup_slack_ns=0.46278 hold_slack_ns=0.039919
   SIGNOFF PASS vbc_hub: 32 passed; not applicable: frozen, rebuilt

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   clock_report: PASS, 0 failures
   clock_slew: PASS, vbc_hub capture fast, every clock tree pin within its limit
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT PASS: 78 root cycles, clk_half on every second and clk_ring on every fourth root edge from the first running edge, in the root edge's time step
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast: every divided-clock sink within 0.6 ns of the clk_core sinks it is timed against, every edge in turn
   equivalence ring_conc: build/ring_conc/place.v is equal to the RTL
   equivalence vbc_hub: build/vbc_hub/place.v is equal to the RTL

Every layout and every flat figure equals R07's. Both levels meet the outline goals (1,204,362 and 6,530,309 um2). The static drop is 0.03% of the supply in the partition and 0.10% in the top.

Mutants at the release count the bench alone: the partition's catch 28 of 30 and 19 of 20, the top's 28 of 30 and 18 of 20. The extra bench of the top, whose ``command_count`` and ``drop_count`` runs also catch the sent-command counter bit (12) and the record-drop saturation (94), is left out at a release. The survivors are 9, 29 and 98 in the partition and 12, 24 and 94 at the top. Of these, 9 and 98 were since proved equivalent to the RTL by induction (commit ``db6f4d0``), and ``tests/mutants/README.rst`` gives what shows each of the others and the proofs' results.

Clock alignment with the routed delays, worst gap of each domain from the clk_core sinks that it is timed against:

.. list-table::
   :header-rows: 1

   * - Domain
     - Slow (ns)
     - Fast (ns)
   * - clk_half, top
     - -0.178
     - -0.084
   * - clk_ring, top (``ring_phase``)
     - -0.214
     - -0.116
   * - clk_ring, partitions
     - +0.397
     - +0.225

Every own check failed on its damaged input in ``make checks-broken``: the scan shift on a broken chain, the reset run on an unreset phase register, the floorplan check on a flipped history macro and a cell in the keep-out, the clock report on a delayed clock net and on a session without its end line, the clock slew on a tightened limit, the TopMetal2 spacing on a close pair of wide lines, both clock-alignment runs on a damaged enable and on a clk_ring tree moved by 1 ns, and equivalence on a netlist with one multiplexer's inputs swapped.

``make handoff`` wrote both levels' sets with their manifests. ``make handoff-check`` first stopped in every session, because the annotation step that the project's sessions share asked OpenSTA for a port's net in a way that only the router's timer takes. That step was mended (commit ``86fed65``) and the check was run again in the same clone. It timed the hand-off constraints in plain OpenSTA sessions and found all 36 figures within 2% of the period of the path's clock, the largest difference being -0.122 ns (top, shift, slow, against 0.8 ns):

.. code-block:: text

   level      mode     corner  check  hand-off SDC             hand-off (ns)  sign-off (ns)  difference  tolerance          result  flat (ns)
   ring_conc  func     slow    setup  ring_conc.func.slow.sdc  0.2843         0.2848         -0.0005     0.6666 (clk_ring)  pass    0.2843
   ring_conc  func     fast    hold   ring_conc.func.fast.sdc  0.0917         0.0908         +0.0008     0.6666 (clk_ring)  pass    0.0917
   vbc_hub    func     slow    setup  vbc_hub.func.sdc         0.4708         0.4628         +0.0080     0.1667 (clk_core)  pass    0.4708
   vbc_hub    func     fast    hold   vbc_hub.func.sdc         0.0400         0.0399         +0.0001     0.1667 (clk_core)  pass    0.0362
   vbc_hub    capture  slow    setup  vbc_hub.capture.sdc      12.9012        13.0230        -0.1218     0.8000 (clk_scan)  pass    12.9012
   handoff_check: PASS, 36 figures within 2% of the path clock's period

The last column is the worst slack of every path in the same session. At the top's fast corner it is +0.036 ns, a path inside one partition copy, which the top's own sign-off times through the partition's Liberty view.

Not checked: metal density and fill, glitches on clocks and resets, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
