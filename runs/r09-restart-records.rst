==================================================================
R09: restart records, two more mutants shown, and sign-off again
==================================================================

The top's lane read-grant mutant (24) and its even round-robin mutant (100) had survived every run. Both act only where the record buffers or a lane meet a case that the bench never made: a strobe that finds a lane still running, and four rings whose results reach the record buffers in the same cycles while the window closes on them. The ``resets`` run now ends with four pairs of one-shot strobes under the bank contention of design review row 16, the second strobe of each pair 77 to 80 ring cycles after the first, so that it restarts every partition's lane. Each record of these pairs must hold, for every submodule, its result or the missing word. In these records and in the contention records before them, the rings that lose one result more of each parity at the window's end must be neighbours in the order 0, 1, 2, 3, which is what a round robin over identical traffic gives.

Mutant 24 gives a wrong word for submodule 384 in the second record of the third pair, and mutant 100 lets rings 1 and 3 lose the extra even result where the RTL lets rings 1 and 2 lose it:

.. code-block:: text

   BENCH FAIL ring cycle 9726: restart record: submodule 384 word c039ffff, expected c0136d60 or missing
   BENCH FAIL ring cycle 9726: restart record: even results missing 7 8 7 8 on rings 0 to 3, not in round-robin order

The same records show a defect of the frozen RTL, now design review row 17. A restarted lane's pipeline still delivers its results into the new record, so the trailer counts those submodules twice, and a submodule whose first history read was granted before the restart never delivers a result, so its credit in the partition's result queue is never returned and the lane issues more slowly after each restart. This explains the trailer that counted 393 present submodules against 371 present words in an earlier trial run. ``resets`` checks only the words of restart records. The trailer's sum and count, and a record after the restarts whose strobe finds the lane idle, are checked with ``+strict_restarts``, which ``make bench-misses`` runs in the simulator and which fails:

.. code-block:: text

   BENCH FAIL ring cycle 9166: trailer beat 256 000001ee00ce0f8a against sum 00c0228e count 470
   BENCH FAIL ring cycle 9446: trailer beat 256 000001de00c4d56f against sum 00bc8f68 count 464
   BENCH FAIL ring cycle 10993: restarts: ring 0 misses 44 results after the restarts, against 23 before them
   BENCH FAIL ring cycle 10993: restarts: ring 3 misses 43 results after the restarts, against 23 before them

A fresh clone of commit ``e338649``, with an empty build folder, then ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` in 28 minutes and 29 seconds. Both levels were rebuilt from RTL and every layout, view and slack figure equals R08's, so the recorded figures were not written again:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_interp_cycles=275 bench_slot_latency_ring_cycles=4 synth_cells=21857 die_area_um2=6.5303e+06 core_area_um2=6.4299e+06 cell_area_um2=4.8283e+05 wire_length_um=1.7258e+06 power_mw=115.02 period_ns=8.333 setup_slack_ns=0.46278 hold_slack_ns=0.039919 timed_endpoints=42901 exceptions=12 excepted_endpoints=17582 max_delays_ns=48.333
   SIGNOFF PASS vbc_hub: 32 passed; not applicable: frozen, rebuilt

   SIGNOFF PASS ring_conc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of ``make project-checks`` passed as in R08. ``make ci`` passed in another fresh clone of the same commit with an empty HOME, in 23 minutes (10 of 10 steps), 22 of them the top's bench, coverage and mutants. The generated documents under ``runs/`` came out the same apart from their first line, which names the commit.

.. list-table::
   :header-rows: 1

   * - Mutants caught by the bench alone, all / control
     - R08
     - R09
   * - ring_conc
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - vbc_hub
     - 28 of 30 / 18 of 20
     - 29 of 30 / 19 of 20

With the extra bench, which sign-off counts outside a release, the top's mutants were all caught (30 of 30 and 20 of 20, ``signoff run signoff/vbc_hub.toml --only bench,coverage,mutants`` at commit ``b6d2ab7``). The top's remaining survivors at a release are the sent-command counter bit (12) and the record-drop saturation (94), which only the extra bench's long runs reach. The partition's are 9, 29 and 98, which are proved equivalent to the RTL (``tests/mutants/README.rst``; the proof of 29, ``tests/mutants/prove_rotation.py``, was added after this run and is not a sign-off input).

The corrected note on partition views asks for each corner's timing view to be written in a session of its own, since with several corners loaded the fast view takes the slow clock-to-output. ``flow/abstract.tcl`` already writes one view a session. The first entry of the first clock-to-output table in each view reads 3.287 ns at slow, 2.077 ns at typical and 1.386 ns at fast, so the fast view carries its own delays.

Not checked: metal density and fill, glitches on clocks and resets, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
