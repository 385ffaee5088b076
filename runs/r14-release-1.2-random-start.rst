=====================================================================
R14: release 1.2 signed off again, with the reset from a random start
=====================================================================

Every run of sign-off's bench starts the simulator from its defaults. From a random start (``+verilator+rand+reset+1``) the release 1.2 testbench stopped in 11 of its 12 runs at the first clk_core edge, at 4 ns, on the partition's start assertion:

.. code-block:: text

   [4000] %Error: ring_conc.sv:432: Assertion failed in vbc_hub_tb.dut.u_ring0: 'assert' failed.

The bench held ``rst_n`` low from time zero, so the simulator saw no falling edge and applied no asynchronous reset before the first clock edge. The partition's reset register then still held its random value, high, and the assertion, which is disabled only while that reset is low, read random queue and strobe registers. In silicon an asynchronous reset acts while it is low, with no edge. Release 1.1's testbench on its own RTL passes from a random start. The release 1.2 testbench (``eco/tb.patch``) now starts ``rst_n`` high and lowers it at 1 ps, so that every asynchronous reset acts before the first edge. All 12 runs then passed from seed 1 and from two random starts. The specification states the condition at the lane start.

The testbench is an input of both ECO sign-offs, so release 1.2 was signed off again. A fresh clone of commit ``3016e38``, with an empty build folder, ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` in 64 minutes:

.. code-block:: text

   SIGNOFF PASS ring_conc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub: 32 passed; not applicable: frozen, rebuilt

   PASS  bench        16 of 16 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 383 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 715 s
   PASS  faults       1 of 1 items passed, 19 s
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt

Every project check passed as in R12, and every GDS is byte for byte that of R12. The figures equal R12's: setup and hold +0.263 and +0.089 ns in the ECO partition, +0.463 and +0.040 ns at the top, no result missing in the worst run, the same ECO size, and the same mutants caught at both levels, 27 of 30 and 18 of 20 in the partition and 28 of 30 and 18 of 20 at the top. ``make checks-broken`` passed in the same clone, where the release 1.2 testbench on the release 1.1 RTL still stops on the start assertion at the first close strobe (369.7 us), not at the first edge. ``make handoff handoff-check`` then passed with 36 figures within 2% of their clock's period. The two targets took 7 minutes together. The generated documents under ``runs/`` come from this run and differ from R12's only in their first line. It names commit ``3016e38``, with uncommitted changes for the two written after the crossing report, which the same run had written before them.

Sign-off's own checks do not show the fault: its bench runs start from the simulator's defaults, and its runs from random starts simulate the netlist, which holds no assertion. Not checked: glitches on clocks and resets, and the kit's extra DRC rules, which sign-off leaves out at a release of over 10,000 cells.
