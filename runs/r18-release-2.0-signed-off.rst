=====================================================
R18: release 2.0 signed off at both levels
=====================================================

A fresh clone of commit ``158f48f``, with an empty build folder, ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release``. It built release 1.1's layouts, the release 1.2 ECO and both release 2.0 levels, and signed off the four configurations one after another in 50 minutes:

.. code-block:: text

   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS ring_conc_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_r2: 32 passed; not applicable: frozen, rebuilt

``signoff/pending`` holds nothing, so every item was judged under the release bars. The top's goals passed with clock network and registers at 11.67 mW against at most 18.4 mW, power 67.20 mW against below 115.2 mW and a die of 6,402,161 um2 against at most 6,500,000 um2. Its mutants are 28 of 30 and 18 of 20 by the design's own bench, with 12, 31, 95 and 102 surviving, since the extra bench's long runs do not count at a release. 

Then ``make project-checks`` passed on the 2.0 layouts in the same run, and ``make reports`` wrote the generated documents and pictures committed with this record:

.. code-block:: text

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   func  slow clk_core  ring_conc  14756 sinks  2.916 .. 3.154 ns  spread 0.239  limit 5.1  ok
   func  slow clk_core  vbc_hub     3922 sinks  2.622 .. 2.935 ns  spread 0.313  limit 3.0  ok
   func  slow clk_half  vbc_hub      512 sinks  2.674 .. 2.787 ns  spread 0.113  limit 3.0  ok
   func  slow clk_core to clk_core    178697 pairs  worst skew 0.380 ns  ok
   tm2_spacing: PASS, 0 wide-line spacing violations (space under 5.0 um over more than 50.0 um)
   CLOCK ALIGNMENT WITH DELAYS PASS at slow and fast
   gating_check: PASS
   cmd_dist: PASS (k-induction, 2 steps, smtbmc yices, 72 s on 1 thread)
   rec_buffer: PASS (k-induction, 1 step, smtbmc yices, 38 s on 4 threads, even0 PASS odd0 PASS even1 PASS odd1 PASS)

The final netlists were proved equal to their release's RTL, the top's to the release 2.0 RTL. ``make handoff handoff-check`` then passed in the same clone in 6 minutes, with 36 figures of the hand-off constraints within 2% of their clock's period against the 2.0 sign-offs. ``make checks-broken`` passed on the same layouts in the working folder (R17's build, whose GDS equal these), every own check failing on its damaged input and the damaged units failing their proofs, in 10 minutes.

Every GDS of this run is byte for byte that of the working build: release 1.1's and release 1.2's as in R16, and release 2.0's as in R17. SHA-256 of the GDS:

.. code-block:: text

   7bef0a1ee2d1c515424f9ce16d0da74eab520041514ad3fa852f004ed8ce25cc  build/ring_conc/final.gds
   94dd6d0f78d9e514211c57b313eed67eb30ea3a21ae2717199c7a52d20d48b4d  build/vbc_hub/final.gds
   5dbd41ba6c3fa79d747844f8dc63d126ee55cc00ba20d35b2888e7902ef0c62b  build/ring_conc_eco/final.gds
   a7a43ef43614765508ac760217f86970de41d11d425b313c5964430b87b511d1  build/vbc_hub_eco/final.gds
   b8368a7cde66e56b1eed7d755550aee9c364fa3825f0f958caf3adde548e8e44  build/ring_conc_r2/final.gds
   2edde1d9a56c736edd86380c29f9309f7ef25de723829dd4f4a1190711ed9b86  build/vbc_hub_r2/final.gds

.. image:: images/vbc_hub_layout.png
   :alt: the release 2.0 top as built, rendered from its GDS

Release 1.2 against release 2.0
===============================

Figures from this run's sign-offs, but for the top's insertion, the pair skew and the flat hold, which are the project's clock report on each release's layouts (release 1.2: R12; release 2.0: this run), and synthesis's cell area (R11, R12, R17).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc``, 1.2
     - ``ring_conc``, 2.0
     - ``vbc_hub``, 1.2
     - ``vbc_hub``, 2.0
   * - synthesized cells (sign-off)
     - 21,798
     - 19,479
     - 21,857
     - 17,149
   * - cell area, synthesized (um2)
     - 547,896
     - 538,514
     - 562,075
     - 540,074
   * - cell area, placed (um2)
     - 501,516
     - 501,048
     - 482,828
     - 475,924
   * - die area (um2)
     - 1,204,362
     - 1,185,195
     - 6,530,294
     - 6,402,161
   * - registers behind inferred gates
     - 0 of 4,624
     - 2,230 of 4,624
     - 0 of 4,384
     - 3,658 of 4,426
   * - ``clock_power_mw``
     - 5.90
     - 5.92
     - 7.84
     - 7.13
   * - ``sequential_power_mw``
     - 14.34
     - 6.64
     - 19.79
     - 4.54
   * - clock network and registers, goal
     - 20.24
     - 12.56, at most 13.5
     - 27.63
     - 11.67, at most 18.4
   * - ``combinational_power_mw``
     - 0.87
     - 0.67
     - 1.35
     - 0.78
   * - ``macro_power_mw``
     - 0.26
     - 0.26
     - 86.30
     - 54.75
   * - ``power_mw``, goal
     - 21.38
     - 13.49, below 21.37
     - 115.27
     - 67.20, below 115.2
   * - sign-off's clock latency / skew of the level's own registers (ns)
     - 1.394 / 0.150
     - 1.354 / 0.180
     - 2.877 / 0.376
     - 2.669 / 0.381
   * - top sinks from the ``clk_core`` pin, slow, and margin to 3.0 ns
     -
     -
     - 2.894 ns, 0.106
     - 2.935 ns, 0.065
   * - setup / hold slack (ns)
     - +0.263 / +0.089
     - +0.095 / +0.100
     - +0.463 / +0.040
     - +0.475 / +0.059
   * - missed results, fill cycles, slot latency
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4

The 2.0 top's latest sinks are one gated bank of command queue entries, ``u_cmd_dist.g_queue[3].entry[1][12]`` to ``[17]``, at 2.935 ns (R17, and the same layouts here).

The landing checks
==================

A fresh clone of ``f5279d7``, which holds every input of this run and the R17 record, ran ``.ci/run`` (``make ci``) with an empty HOME. It passed 25 of 25 steps in 684 s, its first 7 minutes beside the last step of this run's reports, against 480 s for 22 steps in R16. The added steps are the release 2.0 sources, the 2.0 top's design, testbench and coverage (392 s, in the background) and the proofs of the changed units (123 s). The top's mutant check now runs on release 2.0's top and took 448 s.

Not checked: glitches on clocks and resets in the equivalence proofs, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells. No fill is added.
