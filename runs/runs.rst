====
Runs
====

Each run that decided something has a record beside this table. The RTL was frozen at commit ``3766b99``, and later commits change only the testbench's cases, the flow, the checks and the documents. Release 1.2 (R11 on) changes the partition's RTL and the testbench by the patches in ``eco/``, applied to copies, and its layout by an ECO on the released partition database. Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with the specification's uncertainties and 5% derates. Up to R06 sign-off timed the cells with the flow platform's copy of their Liberty (revision 0.1.3), and from R07 with the kit's own (revision 0.1.4), which the flow reads. Placed figures use ideal clocks and placement parasitics.

The own checks are the project's checks beside sign-off. ``make project-checks`` runs them on the release 2.0 layouts, in about 2 minutes on 4 threads: the scan shift through every chain, the four-state reset run, the floorplan targets, clock insertion, skew and flat timing, clock slew, TopMetal2 spacing, clock alignment at the gate level without and with the routed delays, the final netlists' equivalence with their release's RTL, the gating check and the proofs of the changed top units. It then runs the ECO's own checks on release 1.2, which hold its final netlist against the patched RTL and its frozen exceptions against its patch. ``make checks-broken`` runs every own check against a damaged input made from the release 2.0 layouts, each of which must fail. ``make reports`` writes the crossings, worst paths and layer densities of the release 2.0 layouts under ``build/documents/``, copies them into ``runs/`` and renders the layout pictures. The first line of each generated document names the commit it was made at and any files of the checkout outside ``runs/`` that differed from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - R01
     - ``f80f8ce``
     - ring_conc
     - synthesis, LANES 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 548,464 at LANES 1
   * - R02
     - ``f2cb3cd``
     - ring_conc
     - placement
     - +0.612
     - 0
     - not run
     - none (84% worst cell)
     - not run
     - 548,464 (synthesis)
   * - R02
     - ``f2cb3cd``
     - vbc_hub
     - placement
     - -2.496
     - -22.5
     - not run
     - 6.4% of die over 100%
     - not run
     - 538,213 (synthesis)
   * - R02
     - ``43acf2e``
     - vbc_hub
     - placement
     - -2.559
     - -22.08
     - not run
     - 2.8% of die over 100%
     - not run
     - 538,213 (synthesis)
   * - R03
     - ``2847fc4``
     - ring_conc
     - GDS, whole sign-off
     - +0.355
     - 0
     - +0.126
     - none
     - 0
     - 500,424
   * - R04
     - ``6208cf9``
     - vbc_hub
     - GDS, whole sign-off
     - +0.707
     - 0
     - +0.065
     - none
     - 0
     - 482,828
   * - R05
     - ``2847fc4``
     - both, flat
     - own checks on the final layouts
     - +0.462
     - 0
     - +0.066
     - 
     - 
     - 
   * - R06
     - ``b3719e1``
     - both
     - clean rebuild, whole sign-off of both levels, own checks
     - +0.355 / +0.707
     - 0
     - +0.126 / +0.065
     - none
     - 0
     - 500,424 / 482,828
   * - R07
     - ``5ddb05b``
     - both
     - per-corner flat checks, capture mode, sign-off on the kit's Liberty
     - +0.285 / +0.463
     - 0
     - +0.091 / +0.040
     - none
     - 0
     - 500,424 / 482,828
   * - R08
     - ``4286a18``
     - both
     - release 1.0: clean checkout, whole sign-off of both levels with the release bars, own checks
     - +0.285 / +0.463
     - 0
     - +0.091 / +0.040
     - none
     - 0
     - 500,424 / 482,828
   * - R09
     - ``e338649``
     - both
     - restart records in the testbench, clean checkout, whole sign-off of both levels with the release bars, own checks
     - +0.285 / +0.463
     - 0
     - +0.091 / +0.040
     - none
     - 0
     - 500,424 / 482,828
   * - R10
     - ``b88bdb9``
     - both
     - release 1.1: clean checkout, whole sign-off of both levels with the release bars, own checks, density report
     - +0.285 / +0.463
     - 0
     - +0.091 / +0.040
     - none
     - 0
     - 500,424 / 482,828
   * - R11
     - ``fefef16``
     - both, release 1.2 ECO
     - functional ECO of the partition, incremental route, whole sign-off of both ECO configurations with ``--record``
     - +0.263 / +0.463
     - 0
     - +0.089 / +0.040
     - none
     - 0
     - 501,520 / 482,828
   * - R12
     - ``c5f44a5``
     - all four
     - release 1.2: clean checkout, release 1.1's levels and the ECO, four whole sign-offs with the release bars, own checks, hand-off
     - +0.263 / +0.463
     - 0
     - +0.089 / +0.040
     - none
     - 0
     - 501,516 / 482,828
   * - R13
     - ``16b3e54``
     - vbc_hub_eco
     - landing checks from a clean checkout, the top's mutant run timed step by step (no layout)
     - 
     - 
     - 
     - 
     - 
     - 
   * - R14
     - ``3016e38``
     - all four
     - release 1.2 again, with the testbench's reset fixed for random starts: clean checkout, four whole sign-offs with the release bars, own checks, hand-off
     - +0.263 / +0.463
     - 0
     - +0.089 / +0.040
     - none
     - 0
     - 501,516 / 482,828
   * - R15
     - ``b85041b`` to ``782390b``
     - ring_conc_r2, vbc_hub_r2
     - release 2.0 with register clock gating: synthesis, both levels to GDS, whole sign-offs (the partition passes, the top misses its clock and register power goal, 22.71 mW against 18.4), own checks
     - +0.370 / +0.458
     - 0
     - +0.069 / +0.100
     - none
     - 0
     - 502,173 / 477,548
   * - R16
     - ``bacc818``
     - all four
     - release 2.0 from a clean checkout: four whole sign-offs with the release bars (release 1.2's two and ring_conc_r2 pass, vbc_hub_r2 fails on its pending power goal alone), own checks, reports, hand-off; make ci in 480 s at ``ad14c6f``
     - +0.370 / +0.458
     - 0
     - +0.069 / +0.100
     - none
     - 0
     - 502,173 / 477,548
   * - R17
     - ``66eb3ad`` to ``158f48f``
     - ring_conc_r2, vbc_hub_r2
     - release 2.0 at the top: cmd_dist and rec_buffer changed and proved, the partition laid out again with its cmd_ready budget, the top's clock tree rebuilt around its gates, whole sign-offs (the partition passes, the top passes every check and goal and fails only on the stale pending row), own checks
     - +0.095 / +0.475
     - 0
     - +0.100 / +0.059
     - none
     - 0
     - 501,048 / 475,924
   * - R18
     - ``158f48f``
     - all four
     - release 2.0 from a clean checkout: four whole sign-offs with the release bars, all SIGNOFF PASS, own checks, reports; make ci in 684 s at ``f5279d7``
     - +0.095 / +0.475
     - 0
     - +0.100 / +0.059
     - none
     - 0
     - 501,048 / 475,924
   * - R19
     - ``f67761b``
     - ring_conc_133, vbc_hub_133
     - release 2.1 at 7.5 ns in the working folder: both whole sign-offs passed every check but the partition's first record of figures, own checks on the 2.1 layouts, make ci in 863 s at ``4e64f90``
     - +0.257 / +0.324
     - 0
     - +0.084 / +0.066
     - none
     - 0
     - 499,408 / 474,571
   * - R20
     - ``74ef232``
     - all six
     - releases 1.2, 2.0 and 2.1 from a clean checkout: six whole sign-offs with the release bars, all SIGNOFF PASS, own checks of 2.0 and 2.1, reports, hand-off sets
     - +0.257 / +0.324
     - 0
     - +0.084 / +0.066
     - none
     - 0
     - 499,408 / 474,571
   * - R21
     - ``3b0bb1c``
     - ring_conc_22, vbc_hub_22
     - release 2.2 with spare cells in the working folder: the partition's whole sign-off passed, the top's figures recorded, own checks and the spare check on the 2.2 layouts, strict antenna deck clean
     - +0.245 / +0.497
     - 0
     - +0.090 / +0.063
     - none
     - 0
     - 513,049 / 495,954
   * - R22
     - ``2dbb451``
     - all six
     - releases 1.2, 2.0 and 2.2 from a clean checkout: six whole sign-offs with the release bars, all SIGNOFF PASS, own checks and spare check of 2.0 and 2.2, reports, the 2.2 hand-off set, make ci in 1,137 s
     - +0.245 / +0.497
     - 0
     - +0.090 / +0.063
     - none
     - 0
     - 513,049 / 495,954
   * - R23
     - ``dcdfaae``
     - ring_conc_23, vbc_hub_23
     - release 2.3 in the working folder: the four repairs with their runs, the partition as an ECO on 2.2's after a new layout failed the flat clocks, the top's clocks closed, the partition's whole sign-off passed, the top's figures recorded, every own check on the 2.3 layouts passed
     - +0.243 / +0.548
     - 0
     - +0.090 / +0.080
     - none
     - 0
     - 514,841 / 508,593
   * - R24
     - ``bd2e5ef``
     - all six
     - releases 1.2, 2.0 and 2.3 from a clean checkout: six whole sign-offs with the release bars, all SIGNOFF PASS, own checks of 2.0 and 2.3, reports, the 2.3 damaged checks and hand-off set, make ci in 867 s
     - +0.243 / +0.548
     - 0
     - +0.090 / +0.080
     - none
     - 0
     - 514,841 / 508,593
   * - R25
     - ``19c793e``
     - ring_conc_r2, vbc_hub_r2, ring_conc_23, vbc_hub_23
     - every own check against its damaged input, releases 2.0 and 2.3 and the 1.2 frozen list, on R24's layouts: all failed as they must; make ci 35 of 35 at 2daa8ea in 1,088 s
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
