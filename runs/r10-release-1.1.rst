======================================================
R10: release 1.1, make signoff from a clean checkout
======================================================

A fresh clone of commit ``b88bdb9``, with an empty build folder, ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--release``. That commit holds the testbench of R09, the proof of mutant 29 under ``tests/mutants/`` and the layer density report, which ``make signoff`` now writes with the other generated documents. The run rebuilt both levels from RTL to GDS, byte for byte the GDS of R09, ran the whole sign-off of both levels with the release bars, the project's own checks and the generated documents. It took 44 minutes and 20 seconds, 16 of them in the density deck. ``make checks-broken`` and ``make bench-misses`` followed in the same clone.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 392 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ring_conc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_interp_cycles=275 bench_slot_latency_ring_cycles=4 synth_cells=21857 die_area_um2=6.5303e+06 core_area_um2=6.4299e+06 cell_area_um2=4.8283e+05 wire_length_um=1.7258e+06 power_mw=115.02 period_ns=8.333 setup_slack_ns=0.46278 hold_slack_ns=0.039919 timed_endpoints=42901 exceptions=12 excepted_endpoints=17582 max_delays_ns=48.333
   SIGNOFF PASS vbc_hub: 32 passed; not applicable: frozen, rebuilt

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
   density ring_conc: 10 layers read, 8 outside their limits, rules broken: AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c
   density vbc_hub: 10 layers read, 8 outside their limits, rules broken: AFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c, TM2.c

The clock slew check passed in all six sessions. Every figure equals R09's and R08's, and the mutants at the release are those of R09: 28 of 30 and 19 of 20 in the partition, 29 of 30 and 19 of 20 at the top. The generated documents under ``runs/`` came out the same apart from their first line, which names the commit.

``make checks-broken`` passed in 122 s: every own check failed on its damaged input, the density report among them on a log with one figure written with a decimal comma. ``make bench-misses`` failed, as it must while the restart defect of design review row 17 stands, with the trailer and missing-result lines of R09.

The density report is a measurement, not a check. With no fill, every layer but GatPoly and LBE is below the kit's global minimum at both levels, and at the top Metal1 to Metal5 are under 25% in 10 to 35 windows of 800 x 800 um (``runs/density.rst``). Fill is left to the chip.

Not checked: glitches on clocks and resets, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
