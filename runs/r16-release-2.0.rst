=====================================================================
R16: release 2.0 from a clean checkout, and the landing checks' time
=====================================================================

A fresh clone of commit ``bacc818``, with an empty build folder, ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release`` in 47 minutes. It built release 1.1's layouts, the release 1.2 ECO and both release 2.0 levels, and signed off the four configurations one after another:

.. code-block:: text

   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS ring_conc_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

   FAIL  goals        6 of 7 items passed, 0 s
           fail clock_and_register_power_mw: 22.705 (at most 18.4) [open: 22.71 mW against 18.4. ...]
   SIGNOFF FAIL vbc_hub_r2 (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt

Under the release bars an open item fails, so the top of release 2.0 is not signed off. Its one failing item is the goal on clock network and register power that ``signoff/pending`` holds with its cause (R15). Every other check and goal of the top passed, the mutants at 28 of 30 and 18 of 20 among them. Because the top's sign-off failed, make stopped the ``signoff`` target before its last two steps, and ``make project-checks`` and ``make reports`` were then run in the same clone. Every project check passed, in 14 minutes:

.. code-block:: text

   FLOORPLAN CHECK PASS: ring_conc
   FLOORPLAN CHECK PASS: vbc_hub
   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 20 chains
   RESET KNOWN PASS: every control output known for 200 cycles after a 4-cycle reset
   func  slow clk_core  vbc_hub     3880 sinks  2.662 .. 2.978 ns  spread 0.316  limit 3.0  ok
   func  slow clk_ring  ring_conc   3764 sinks  3.002 .. 3.110 ns  spread 0.108  limit 5.1  ok
   func  slow clk_core to clk_core    185372 pairs  worst skew -0.358 ns  ok
   gating_check: 261 clock gates, 4654 clock pins behind them, 4388 registers at this level
   gating_check: PASS

In the same clone ``make checks-broken`` passed in 134 s, every own check failing on its damaged input, the gating check's among them, and ``make handoff handoff-check`` passed with 36 figures within 2% of their clock's period.

Release 1.1's and release 1.2's GDS came out byte for byte as those of the working build of release 1.2 kept from before release 2.0, and both release 2.0 GDS as those of R15. R14 recorded no hashes, so the comparison with R14 itself rests on that build and on every figure of release 1.2 being R14's, as it is. Every figure of release 2.0 equals R15's. SHA-256 of the GDS, for later runs to compare:

.. code-block:: text

   7bef0a1ee2d1c515424f9ce16d0da74eab520041514ad3fa852f004ed8ce25cc  build/ring_conc/final.gds
   94dd6d0f78d9e514211c57b313eed67eb30ea3a21ae2717199c7a52d20d48b4d  build/vbc_hub/final.gds
   5dbd41ba6c3fa79d747844f8dc63d126ee55cc00ba20d35b2888e7902ef0c62b  build/ring_conc_eco/final.gds
   a7a43ef43614765508ac760217f86970de41d11d425b313c5964430b87b511d1  build/vbc_hub_eco/final.gds
   b59bc274876dc62ffff572fd47c322e11602a1254a42d7b118422da2b65d7e5e  build/ring_conc_r2/final.gds
   42e3f555050ea3bda1e9ede7ebfa1a98fd97c197bc68d688ece87de586b52c91  build/vbc_hub_r2/final.gds

.. list-table:: Release 1.2 against release 2.0 in this run
   :header-rows: 1

   * - Figure
     - ring_conc_eco
     - ring_conc_r2
     - vbc_hub_eco
     - vbc_hub_r2
   * - setup / hold slack (ns)
     - +0.263 / +0.089
     - +0.370 / +0.069
     - +0.463 / +0.040
     - +0.458 / +0.100
   * - power (mW)
     - 21.38
     - 13.42
     - 115.27
     - 78.36
   * - clock network + registers (mW)
     - 5.90 + 14.34
     - 5.85 + 6.63
     - 7.84 + 19.79
     - 7.61 + 15.10
   * - die area (um2)
     - 1,204,362
     - 1,184,947
     - 6,530,294
     - 6,416,996
   * - synthesized cells
     - 21,798
     - 19,489
     - 21,857
     - 19,590
   * - missed results, fill cycles
     - 0, 275
     - 0, 275
     - 0, 275
     - 0, 275

The landing checks
==================

A fresh clone of ``ad14c6f`` ran ``.ci/run`` (``make ci``) with an empty HOME and the machine otherwise idle. It passed 22 of 22 steps in 480 s, against 1,602 to 2,025 s in R13. The top's mutant check, now without the extra bench's long runs, took 425 s and caught 28 of 30 and 18 of 20. The release 2.0 steps took 175 s together, most of it in the two early sign-offs, beside the mutant check. The first attempt at ``782390b`` failed in 1 s on two points, both mended in ``ad14c6f``: sign-off refuses two lists of open items, and ``tb/pending`` was an empty file beside the new ``signoff/pending``, and the check of the generated cases found the new closed-gate test input, which is now named as a damaged input.

Not checked: glitches on clocks and resets in the equivalence proofs, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
