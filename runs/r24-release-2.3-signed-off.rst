====================================================================
R24: release 2.3 signed off with releases 1.2 and 2.0, clean run
====================================================================

A fresh clone of ``bd2e5ef``, with ``../shared`` beside it and an empty build folder, ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release``. It built release 1.1's layouts, the release 1.2 ECO, both levels of release 2.0, the 2.2 partition as the ECO's start and both levels of release 2.3, signed off releases 1.2, 2.0 and 2.3 in turn, ran the own checks of the 2.0 and 2.3 layouts and wrote both releases' documents, in 170 minutes.

.. code-block:: text

   SIGNOFF PASS ring_conc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS ring_conc_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_r2: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ring_conc_23: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vbc_hub_23: 32 passed; not applicable: frozen, rebuilt

Every GDS is byte for byte that of the working build, and releases 1.1, 1.2 and 2.0 as in R18 and R22. ``make release22`` in the same clone gave R22's SHA-256 for both 2.2 levels (``372806f5…e282``, ``17fa4828…43f5``). SHA-256 of the GDS:

.. code-block:: text

   7bef0a1ee2d1c515424f9ce16d0da74eab520041514ad3fa852f004ed8ce25cc  build/ring_conc/final.gds
   94dd6d0f78d9e514211c57b313eed67eb30ea3a21ae2717199c7a52d20d48b4d  build/vbc_hub/final.gds
   5dbd41ba6c3fa79d747844f8dc63d126ee55cc00ba20d35b2888e7902ef0c62b  build/ring_conc_eco/final.gds
   a7a43ef43614765508ac760217f86970de41d11d425b313c5964430b87b511d1  build/vbc_hub_eco/final.gds
   b8368a7cde66e56b1eed7d755550aee9c364fa3825f0f958caf3adde548e8e44  build/ring_conc_r2/final.gds
   2edde1d9a56c736edd86380c29f9309f7ef25de723829dd4f4a1190711ed9b86  build/vbc_hub_r2/final.gds
   98e594badc449449cc77bb633fd8ee54e9c2fdb32d727c207616a7543549fb56  build/ring_conc_23/final.gds
   905ce687da630f387c308bccce0e75f0e61c5512d99683ca2e172f95a1019959  build/vbc_hub_23/final.gds

Release 2.2 against 2.3
=======================

Sign-off's figures, release 2.2 from R22 and release 2.3 from this run, every mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ring_conc_22``
     - ``ring_conc_23``
     - ``vbc_hub_22``
     - ``vbc_hub_23``
   * - setup / hold (ns)
     - +0.245 / +0.090
     - +0.243 / +0.090
     - +0.497 / +0.063
     - +0.548 / +0.080
   * - worst setup path
     - history SRAM read
     - history SRAM read (``u_hist_odd`` to ``u_writer.read_data[54]``)
     - ``vc_phase`` output
     - ``axi_phase`` output
   * - power (mW), goal
     - 15.31
     - 15.34 (<= 16.5)
     - 76.29
     - 77.24 (<= 82.1)
   * - cells synthesized / cell area (um2)
     - 19,600 / 513,049
     - 19,681 / 514,841
     - 17,156 / 495,954
     - 17,689 / 508,593
   * - die area (um2)
     - 1,187,184
     - 1,187,184
     - 6,409,578
     - 6,427,592
   * - ECO cells added / removed / moved
     -
     - 953 / 741 / 0
     -
     -
   * - mutants caught, of 30 / of 20 control
     - 27 / 18
     - 27 / 18
     - 28 / 18
     - 28 / 16

The flat design's figures of ``make project-checks-23`` in this clone equal R23's: latest top sink 2.989 ns (limit 3.0), latest partition sink 3.387 ns, spreads 0.459 / 0.558 ns in shift, pair skew 0.499 / 0.388 ns, divided-clock edges 0.532 / 0.437 ns, flat setup and hold +0.243 / +0.046 ns, and the spare check's worst distances 132.9 and 148.0 um.

The top's mutants at the release bars are those of the released bench, 16 of 20 control mutants. Two of its four control survivors, 100 (the staleness repair of ring 0's submodule 91) and 103 (ring 2's copy of the partition's queue never seeing a frame take commands), belong to the repairs. The repairs' cases at this commit did not reach them, and they were changed after it (``33436d6``): an ``--only mutants`` run of ``vbc_hub_23`` in the working folder then caught both, 18 of 20 with the extra bench.

Beside sign-off
===============

In the same clone, after the run, at ``7903a1b`` (``bd2e5ef`` with the repairs' improved cases and the damaged inputs taken from the ECO partition's final layout, since at ``bd2e5ef`` the scan and floorplan cases looked for its placed layout, which an ECO does not write):

- ``make checks-broken-23`` passed in 214 s, every own check of the 2.3 layouts failing on its damaged input, the repairs' runs on the release 2.2 RTL and a frozen list short of one cell included. Release 2.0's damaged cases were not rerun at this commit.
- ``make handoff-23`` passed in 462 s: 36 figures within 2% of sign-off, and each manifest lists every spare cell.
- ``make release22`` gave release 2.2's GDS byte for byte.

- ``make ci`` passed all 35 steps in 867 s in a fresh clone of ``bd2e5ef`` with an empty HOME, beside this run.
- The strict antenna deck (``make antenna-strict-23``) found no violation on either 2.3 GDS, in 519 s and 1,287 s, on the working build's GDS (same SHA-256).

Reports
=======

``make reports-23`` wrote ``runs/crossings_23.rst``, ``runs/paths_23.rst``, ``runs/reach_23.rst``, ``runs/density_23.rst`` and the layout pictures ``runs/images/ring_conc_23_layout.png`` and ``runs/images/vbc_hub_23_layout.png``, copied from this clone.
