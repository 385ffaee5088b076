=========================================================================
R25: every own check against its damaged input, releases 2.0 and 2.3
=========================================================================

R24 ran ``make checks-broken-23`` only, so release 2.0's damaged cases had last run before release 2.3's commits. This run repeats all of them.

A fresh clone of ``19c793e`` took the build folder that R24 had filled from ``bd2e5ef``. No layout stage was redone, since their inputs' content had not changed. The parasitics and timing sessions of the project's measurements follow file dates, and the clone's scripts were newer, so those were extracted and run again from the same layouts. ``make -k checks-broken THREADS=4`` then passed in 23 minutes (1,390 s) with no failed target. Each of the 2.0 and 2.3 layouts' own checks failed on its damaged input, and the repairs' runs failed on the release 2.2 RTL. Excerpts from its log (the 2.3 half):

.. code-block:: text

   SCAN SHIFT FAIL: 1 of 4 chains
   RESET KNOWN FAIL: control outputs unknown in 200 of 200 cycles after reset
   FLOORPLAN CHECK FAIL: ring_conc, 1 checks failed
   FLOORPLAN CHECK FAIL: vbc_hub, 1 checks failed
   clock_report: FAIL, 4 failures
   clock_report: FAIL, build/measure_23/broken/clock_report/ring_conc_shift_fast.tsv has no end line, so its session did not finish
   clock_slew: FAIL, ring_conc func slow: 7915 clock tree pins over their transition limit, listed in build/measure_23/broken/clock_slew/ring_conc_func_slow.tsv
   FAIL shift slow: 384 register clock pins carry no clock (first u_writer.snapshot_count[101]$_DFF_PN0_/CLK), though other sessions clock them
   tm2_spacing: FAIL, 1 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT FAIL: 61 misalignments in 78 root cycles after the release
   CLOCK ALIGNMENT WITH DELAYS FAIL at slow: 3 misalignments
   equivalence ring_conc: the corrupted netlist was found different, as it must be
   distance      FAIL  256.7 um from output2804 (sg13g2_buf_4) to the centre of g029, limit 150 um, over 25418 cells
   BENCH RUN FAIL +test=stale_frame_start +period_ns=7.5: 4 failure lines (build/bench/repairs_broken_stale_frame_start.log)
   BENCH RUN FAIL +test=reset_held_commands +period_ns=7.5: 9 failure lines (build/bench/repairs_broken_reset_held_commands.log)
   ECO FROZEN LIST FAIL: build/measure_23/broken/ring_conc_23.toml: 1 removed cells not listed ['_15865_'], 0 listed cells not removed []

The 2.0 half also ran the released bench's restart run (``BENCH RUN FAIL +test=resets``, the assertion at ``ring_conc.sv:432``), the gating check (``clockgate$_1 on clk_core has an enable launched by clk_ring``) and the damaged proofs (``cmd_dist`` FAIL at step 6, ``rec_buffer`` FAIL at step 372 of 420 in 595 s).

The first attempt, in a clone of ``2daa8ea``, stopped at the damaged case of the clock alignment with delays. The check's own guard found the top's clock report older than the partition's parasitics, which had just been extracted again, and refused it. The target named none of the reports that it reads, so nothing ran them again. ``19c793e`` makes both clock alignment targets depend on the top's clock report sessions. In the second attempt these sessions ran again before the check.

``make ci``, through ``.ci/run`` with an empty HOME, passed 35 of 35 steps in a fresh clone of ``2daa8ea`` with an empty build, in 1,088 s.

Not run: sign-off. Since ``bd2e5ef``, which R24 signed off, the commits change the repairs' test cases (``33436d6``), the damaged inputs of the scan and floorplan checks (``84f5834``, ``7903a1b``), the make prerequisites above, records and documents. No RTL, constraint or flow file has changed, so every layout stands as R24 built it.
