==========================================
R06: make signoff from a clean build
==========================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run on an emptied build folder at commit ``b3719e1``. It rebuilt both levels from RTL to GDS and the partition's views (about two minutes), ran the whole sign-off of ``ring_conc`` and then of ``vbc_hub``, and then the project's own checks on the final layouts. It took 49 minutes and 45 seconds. Each level's rebuilt layout was identical to the one signed off before (R03, R04), and the recorded figures in ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS ring_conc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=21612 cell_area_um2=5.0042e+05 power_mw=21.141 setup_slack_ns=0.35546 hold_slack_ns=0.1259

   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vbc_hub: 31 passed; not applicable: frozen, rebuilt, record
   figures: synth_cells=21857 cell_area_um2=4.8283e+05 power_mw=113.94 setup_slack_ns=0.70656 hold_slack_ns=0.064621

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   clock_report: PASS, 0 failures
   clock_slew: PASS, vbc_hub func slow, every clock tree pin within its limit
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT PASS: 78 root cycles, clk_half on every second and clk_ring on every fourth root edge from the first running edge, in the root edge's time step
   equivalence ring_conc: build/ring_conc/place.v is equal to the RTL
   equivalence vbc_hub: build/vbc_hub/place.v is equal to the RTL

The top's power (113.9 mW) counts each partition with its own run's power. The static drop is 0.03% of the supply in the partition and 0.09% in the top, each fed over its own supply pins. Mutants: the partition's benches catch 28 of 30 and 18 of 20, the top's 27 of 30 and 18 of 20.

Not checked: metal density and fill, glitches on clocks and resets (the equivalence proofs run with two clocks and leave them out), and scan capture timing beyond sign-off's shift mode.
