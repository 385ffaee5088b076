=============
Release notes
=============

The hub is delivered as the top level ``vbc_hub``, which holds four copies of the hardened partition ``ring_conc``, in IHP SG13G2. A release is named by the commit at which one ``make signoff`` from a clean checkout, with the release bars (``SIGNOFF_FLAGS=--release``), signed it off. Each figure below names the run that made it, and the record of every run is in ``runs/`` (`runs.rst <../runs/runs.rst>`__). Setup is timed at the slow corner and hold at the fast corner.

Release 2.3
===========

Release 2.3 is release 2.2 with four function repairs: a history write in the cycle of a frame start counts after it, a soft reset counts the commands that the partition loses with it, a soft reset set again within or right after an earlier one's stretch clears ``RING_CMD``, and nothing is taken from a partition's result port or counters while its soft reset may be clearing them (`spec.rst <spec.rst>`__, release 2.3). The ports, registers, memories, modes, periods, constraints, limits, floorplan arrangement and outlines are release 2.2's. ``make r23-sources`` applies ``release23/rtl.patch`` and ``release23/tb.patch`` to a copy of the 2.2 sources in ``build/r23/src``. ``make release23`` builds the partition as a functional ECO on the routed 2.2 partition in ``build/ring_conc_23``, with release 2.2's ports, clock tree and placed cells, spares included, and lays the top out again around it in ``build/vbc_hub_23`` with release 2.2's flow and the settings of ``flow/vbc_hub_23.tcl``. The configurations are ``signoff/ring_conc_23.toml``, whose frozen list names the 741 cells that the ECO removes, and ``signoff/vbc_hub_23.toml``. Release 2.3 supersedes release 2.2: ``make signoff`` signs off releases 1.2, 2.0 and 2.3, and ``make release22`` still builds release 2.2.

Each repair has a run that fails on release 2.2 and passes on release 2.3 (``tests/release23/README.rst``): three cases of the reference model and a run that forces a half-cleared result port. Sign-off's bench takes at most twelve runs, which the released testbench fills, so the three cases stand in the 2.3 configurations as an extra bench, which counts for coverage and mutants in every run but a release run. ``make bench-repairs`` runs all four on release 2.3, and ``make bench-repairs-broken`` passes only when each fails on the release 2.2 RTL. Both are in ``make project-checks-23``, ``make checks-broken-23`` and the landing checks.

The partition's ECO compares the 2.3 netlist with the routed 2.2 netlist at 16,004 inputs of registers, clock gates, macros and ports. 640 changed, the sample counts' next values and their clock gates' enables, and the edit adds 946 cells and removes 741, moves none and is proved equal to the 2.3 RTL before routing (R23). The partition was first laid out anew, but its clk_core tree came out up to two levels deeper than release 2.2's, and its sinks up to 0.18 ns later in the flat design broke the pair skew, the shift spread and the flat hold, which no tree setting mended (R23). The 2.3 top's settings (`spec.rst <spec.rst>`__, clock distribution of release 2.3) keep the partition-facing tree's chain to one stage, clock the partition resets and the first command queue entries one buffer later, and use stronger cells in the clock pin's trunk and for the gates that drive their banks through a buffer.

``make project-checks-23`` runs every own check of release 2.2 on the 2.3 layouts, the floorplan check against release 2.2's partition floorplan, the repairs' runs and the frozen list. ``make checks-broken`` ends with ``make checks-broken-23``, which adds the repairs' runs on the release 2.2 RTL and a frozen list short of one cell. ``make reports-23`` writes ``runs/*_23.rst`` and the layout pictures, and ``make handoff-23`` collects and checks the hand-off set. For release 2.3 the landing checks run the repaired design and bench, the repairs' runs on both RTL, the partition's ECO through its proof and frozen list, the top's synthesis, the gating check and early sign-off of both levels.

A fresh clone of commit ``bd2e5ef`` ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS for all six configurations, ``ring_conc_eco``, ``vbc_hub_eco``, ``ring_conc_r2``, ``vbc_hub_r2``, ``ring_conc_23`` and ``vbc_hub_23``, with every project check passing on the release 2.0 and 2.3 layouts (`R24 <../runs/r24-release-2.3-signed-off.rst>`__). Every GDS came out byte for byte as in the working build, and releases 1.1 to 2.0 as in R18. Release 2.3 is signed off at both levels, at 15.34 mW for the partition and 77.24 mW for the top, with setup and hold slack of +0.243 / +0.090 ns and +0.548 / +0.080 ns. ``make ci`` passed all 35 steps in 867 s in a fresh clone of the same commit with an empty HOME, and the strict antenna deck found no violation on either 2.3 GDS. In the same clone ``make checks-broken-23`` and ``make handoff-23`` passed at ``7903a1b``, whose damaged scan and floorplan inputs come from the ECO partition's final layout, and ``make release22`` gave R22's GDS. The repairs' cases for two surviving mutants of the top changed after this commit (R24); the release bars count the released bench alone, so the sign-off is the same.

Against release 2.2 (R22), the 2.3 top keeps 0.011 ns to its 3.0 ns insertion limit (0.198 ns) and its worst spare distance 2.0 um to the 150 um rule (3.8 um). The flat clk_core pair skew is 0.499 ns (0.535 ns), the shift spreads are 0.459 ns at the top and 0.558 ns in the partitions (0.227 and 0.492 ns), and the divided-clock edges lie within 0.532 ns (0.469 ns). The top needs ``cmd_ready`` at most 5.05 ns before the next edge at M, inside the 5.6 ns budget, since the drop count's restart no longer reads it (R23, a session outside the project). Release 2.0's open items stand for release 2.3: the three small ungated top banks, the top's unproved mutants 31 and 102, no fill and no glitch check.

Release 2.2
===========

Release 2.2 is release 2.1 laid out again with spare cells, so that a function fix after tape-out can be made in the metal and via layers alone. The RTL, ports, memories, modes, periods, constraints, limits, floorplan arrangement, outlines and testbench are release 2.1's. ``make release22`` builds both levels in ``build/ring_conc_22`` and ``build/vbc_hub_22`` from release 2.1's sources (``build/r21/src``), with release 2.1's settings and those of ``flow/ring_conc_22.tcl`` and ``flow/vbc_hub_22.tcl``. The configurations are ``signoff/ring_conc_22.toml`` and ``signoff/vbc_hub_22.toml``, each including the locked limits of the 133 MHz grade. Release 2.2 supersedes release 2.1: ``make signoff`` signs off releases 1.2, 2.0 and 2.2, and ``make release21`` still builds release 2.1 with its GDS byte for byte as in R20.

The spare step (``flow/spares.tcl``) runs after global placement and before scan stitching and the tree (`spec.rst <spec.rst>`__, release 2.2):

- 60 groups in the partition and 128 at the top, on a grid that keeps every cell of the level within 150 um of a group, at the top over the east column, the channels and the west strip. Each group holds two ``nand2_1``, two ``nor2_1``, two ``inv_1``, an ``a21oi_1``, an ``a22oi_1``, an ``o21ai_1``, an ``xor2_1``, a ``mux2_1``, a ``buf_4``, two ``antennanp`` and four ``tielo`` and a ``tiehi``, none of the ties driving more than eight inputs. The ``a22oi_1`` came from the check of the mix against the release 1.2 ECO and the release 2.0 units (``runs/spare_mix_22.rst``).
- An ``sdfrbp_1`` in each group whose tile holds a leaf cluster of ungated clk_core registers: 37 in the partition and 23 in the top's east column. Each is clocked from a clk_core leaf that clocks the level's own registers, behind no gate, and stays off the chains.
- Every spare is named ``spare_<level>_<group>_<cell>_<k>``, placed LOCKED, and its gates and ties are held against the repairs.

Two clock changes follow from the new layouts (R21). The 2.2 partition's clk_core tree came out about 0.08 ns later than release 2.1's, so the partition leaves clk_ring at its own insertion rather than padding it to clk_core's mean, which had put the partitions' clk_ring edges 0.68 ns after the top's earliest clk_core sink. After the tree, a spare register that the tree builder left on a leaf of its own moves to the nearest shared leaf (``flow/spare_clocks.tcl``).

``make project-checks-22`` runs every own check of release 2.1 on the 2.2 layouts, and the spare check (``scripts/spare_check.py``) with them. ``make checks-broken`` ends with ``make checks-broken-22``, whose spare cases are a floating spare input, a removed group, a stitched spare register and a tie over eight. ``make reports-22`` writes ``runs/*_22.rst``, the list of paths within a spare gate's reach (``runs/reach_22.rst``) and the layout pictures with the groups marked, and ``make handoff-22`` collects and checks the hand-off set, whose manifest lists every spare cell (`integration.rst <integration.rst>`__). ``make antenna-strict-22`` runs the strict antenna deck on both GDS, outside ``make signoff``: no violation on either (R21). For release 2.2 the landing checks take the partition through placement with its spares, its equivalence proof and its spare check, synthesize the top, and run the gating check, early sign-off of both levels and the partition's floorplan and scan targets.

A fresh clone of commit ``2dbb451`` ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS for all six configurations, ``ring_conc_eco``, ``vbc_hub_eco``, ``ring_conc_r2``, ``vbc_hub_r2``, ``ring_conc_22`` and ``vbc_hub_22``, with every project check passing on the release 2.0 and 2.2 layouts (`R22 <../runs/r22-release-2.2-signed-off.rst>`__). Every GDS came out byte for byte as in the working build, releases 1.1 to 2.0 as in R18, and ``make release21`` gave R20's GDS. Release 2.2 is signed off at both levels, at 15.31 mW for the partition and 76.29 mW for the top, with setup and hold slack of +0.245 / +0.090 ns and +0.497 / +0.063 ns. ``make handoff-22`` passed in the same clone, and ``make ci`` passed all 34 steps in 1,137 s in a fresh clone with an empty HOME.

Against release 2.1 (R20), the 2.2 top's insertion keeps 0.198 ns to its limit (0.080 ns), the divided-clock edges lie within 0.469 ns (0.548 ns), and the top's spread is 0.227 ns in shift (0.400 ns). The partitions' later clk_core sinks cost three figures. With clk_ring left early, the partition's spread in shift, where both of its trees run clk_scan, is 0.492 ns against the 0.6 ns limit (0.341 ns). ``cmd_ready``'s 5.6 ns budget is 0.007 ns short of ``u_ring1``'s need on the 2.2 top, where release 2.1 kept 0.04 ns, and the flat clk_core pair skew from ``reset_ctrl``'s partition resets to the partitions' late capture registers is 0.535 ns against 0.6 ns (0.390 ns). Aiming the top's partition-facing tree later covers both, but costs the insertion margin (R21).

Release 2.1
===========

Release 2.1 is the 133 MHz speed grade of release 2.0: the same RTL, ports, memories, modes, floorplan arrangement, testbench and limits in nanoseconds, closed at a 7.5 ns core period (clk_half 15.0 ns, clk_ring 30.0 ns, clk_scan 40 ns). The functional constraints of both levels take their periods from one variable, and every budget that follows from the period is derived again in ``doc/constraints.rst``. Shift and capture keep release 2.0's files. ``make release21`` builds both levels in ``build/ring_conc_133`` and ``build/vbc_hub_133`` from release 2.0's sources, which ``make r21-sources`` copies to ``build/r21/src``. The sign-off configurations are ``signoff/ring_conc_133.toml`` and ``signoff/vbc_hub_133.toml``, each with its locked limits at the 2.1 periods. Release 2.0 is still built and signed off by ``make signoff``, its GDS byte for byte as in R18.

No RTL changed. Both levels were synthesized at 7.5 ns and laid out again with release 2.0's scripts and the settings of ``flow/ring_conc_133.tcl`` and ``flow/vbc_hub_133.tcl`` (`spec.rst <spec.rst>`__, release 2.1):

- The partition's ``rst_n`` and ``res_ready`` budgets follow the top's need, measured on the 2.0 top, since the top drives both from registers beside each partition. ``cmd_ready`` keeps a budget of its own, 5.6 ns, against the 2.1 top's need of up to 5.56 ns.
- The partition clocks its 64 history capture registers one buffer later than the history SRAMs, which closes the read's 0.5 ns budget in layout (design review row 29).
- At the top, ``ring_phase``'s pin leaves by the middle channel with its register fenced in the west strip, on a clk_ring chain along the channel. ``vc_phase`` and ``axi_phase`` hang on a clk_half tree of their own, and every phase register takes an early tap at 2.45 ns (row 28). ``reset_ctrl`` is fenced below ``clock_gen``, and every clk_core and clk_half target of the top is 0.06 to 0.15 ns lower than release 2.0's, so that the top's sinks stay under 3.0 ns.

No reset stage was added to the partition, so the scan chains are unchanged in kind (row 31), and no unit proof is owed (row 30). The 2.1 netlists are proved equal to the release 2.0 RTL, and the locked testbench passes unchanged on the 2.1 RTL and netlists with its clock at 7.5 ns.

A fresh clone of commit ``74ef232`` ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS for all six configurations, ``ring_conc_eco``, ``vbc_hub_eco``, ``ring_conc_r2``, ``vbc_hub_r2``, ``ring_conc_133`` and ``vbc_hub_133``, with every project check passing on the release 2.0 and 2.1 layouts (`R20 <../runs/r20-release-2.1-signed-off.rst>`__). Every GDS came out byte for byte as in the working build, releases 1.1 to 2.0 as in R18. Release 2.1 is signed off at both levels. ``make checks-broken`` and both hand-off checks passed in the same clone.

``make project-checks-133`` runs the project's own checks on the 2.1 layouts with the 2.1 constraints and period, in ``build/checks_133`` and ``build/measure_133``. ``make checks-broken`` ends with ``make checks-broken-133``, which runs them against damaged inputs made from the 2.1 layouts. ``make reports-133`` writes the generated documents and pictures of the 2.1 layouts (``runs/*_133.rst``, ``runs/images/*_133_layout.png``), and ``make handoff-133`` collects and checks the 2.1 hand-off set (`integration.rst <integration.rst>`__). For release 2.1 the landing checks take the partition through placement with its equivalence proof, synthesize the top, and run the gating check, early sign-off of both levels and the partition's floorplan and scan targets. With them ``make ci`` passed all 33 steps in fresh clones with an empty HOME, in 863 s (R19) and 952 s (R20).

The 2.1 top's insertion keeps 0.080 ns to its limit, and its flat hold is +0.033 ns at the fast corner. The partitions' clk_ring edges lie 0.548 ns after the top's earliest clk_core sink (``u_rec_buffer.drops_at_close[29]``, 2.64 ns) against the 0.6 ns limit, because the top's tree targets came down for its insertion limit while the partitions' clk_ring sinks stay at up to 3.21 ns (R19). ``cmd_ready``'s 5.6 ns budget keeps 0.04 ns against the 2.1 top's need, so a top that is laid out again must be timed against it. Release 2.0's open items stand for release 2.1 too: the three small ungated top banks, the top's unproved mutants 31 and 102, no fill and no glitch check.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - ``ring_conc_r2`` (R17)
     - ``ring_conc_133`` (R19)
     - ``vbc_hub_r2`` (R17)
     - ``vbc_hub_133`` (R19)
   * - core clock
     - 8.333 ns
     - 7.5 ns
     - 8.333 ns
     - 7.5 ns
   * - setup / hold slack
     - +0.095 / +0.100 ns
     - +0.257 / +0.084 ns
     - +0.475 / +0.059 ns
     - +0.324 / +0.066 ns
   * - worst setup path
     - ``rst_n`` recovery
     - history SRAM read
     - phase outputs against clk_core
     - record SRAM data into ``u_arm_stats``
   * - flat setup / hold
     -
     -
     - +0.477 / +0.026 ns
     - +0.257 / +0.033 ns
   * - latest sinks, margin to the limit
     - 3.154 ns (5.1)
     - 3.282 ns (5.1)
     - 2.935 ns, 0.065 ns
     - 2.920 ns, 0.080 ns
   * - pair skew, flat
     -
     -
     - 0.380 ns
     - 0.390 ns
   * - power, goal
     - 13.49 mW
     - 15.29 mW, at most 16.5
     - 67.20 mW
     - 76.09 mW, at most 82.1
   * - cells, cell area, die area
     - 19,479, 501,048 um2, 1,185,195 um2
     - 19,600, 499,408 um2, 1,187,184 um2
     - 17,149, 475,924 um2, 6,402,161 um2
     - 17,156, 474,571 um2, 6,409,578 um2
   * - missed results, fill, slot latency
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4
     - 0, 275, 4
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

Release 2.0
===========

Release 2.0 gates the registers' clocks. Synthesis places an ``sg13g2_slgcp_1`` in front of every bank of three or more registers that shares a load condition launched in the bank's own clock domain, and the bank's hold multiplexers are removed. The gates' test enables are on ``scan_en``, so every gate is held open in shift. Banks loaded under a condition of another clock domain stay ungated, so that every crossing stays a register pair, and so do banks below three bits and registers with a condition for each bit (`spec.rst <spec.rst>`__, release 2.0). The RTL, ports, clocks, modes, memories, port budgets and testbench are those of release 1.2, and the release 1.2 testbench runs unchanged on every 2.0 netlist.

The partition is synthesized with a weight of power, because otherwise synthesis builds the load condition of the 3-bit history positions into their increment and leaves them ungated. Synthesis takes no enable at a register whose clock passes the root's scan bypass mux, so the top's units are synthesized apart, each with its clocks on its own ports, and their netlists are joined into the level's netlist. The gating check found 223 top gates whose enable clk_half launches into clk_core banks, 212 in ``u_cmd_dist``, 8 on the ``sram_address`` of ``u_rec_buffer`` and 3 on the ``periodic_count`` of ``u_timebase``. Those banks are left ungated, and the check then passes at both levels (538 and 261 gates, the instantiated ones included). The placed netlists of both levels are proved equal to the release 1.2 RTL (`R15 <../runs/r15-release-2.0-gating.rst>`__).

Both levels are laid out again by ``make release2`` in ``build/ring_conc_r2`` and ``build/vbc_hub_r2``. The partition takes the outline that its gated netlist gives at 53% starting utilization, a core of 2,272.80 x 502.74 um (R15). At the top each inferred gate drives a clock tree of its own, padded until the registers behind the gates reach their domain's target. The top's first sign-off also failed on three input ports whose buffers the repairs after the clock tree had removed, so the top now holds every input port buffer (R15). The sign-off configurations are ``signoff/ring_conc_r2.toml`` and ``signoff/vbc_hub_r2.toml``. The project's own checks, the generated documents, the layout pictures and the hand-off set come from the 2.0 layouts.

The release was first built and signed off in the working folder between commits ``b85041b`` and ``782390b`` (R15). A fresh clone of commit ``bacc818`` then ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release`` in 47 minutes (`R16 <../runs/r16-release-2.0.rst>`__). It built release 1.1's layouts, the release 1.2 ECO and both 2.0 levels, and signed off four configurations one after another. Sign-off passed ``ring_conc_eco`` with 31 items, ``vbc_hub_eco`` with 33 and ``ring_conc_r2`` with 30. It failed ``vbc_hub_r2`` on its goals alone, with 31 items passed, and the top is therefore not signed off. The failing item is the clock network and register power, 22.705 mW against at most 18.4, which ``signoff/pending`` holds as an open item with its cause. Under the release bars an open item fails.

Because the top's sign-off failed, make stopped ``signoff`` before its last two steps, and ``make project-checks`` and ``make reports`` were run in the same clone. Every project check passed, in 14 minutes. ``make checks-broken`` passed in 134 s, and ``make handoff handoff-check`` passed with 36 figures within 2% of their clock's period. The GDS of releases 1.1 and 1.2 came out byte for byte as the working build of release 1.2 kept from before release 2.0, and both 2.0 GDS as those of R15. Every figure of release 2.0 equals R15's. The record lists the SHA-256 of all six GDS for later runs to compare. ``make ci`` passed 22 of 22 steps in 480 s in a fresh clone of ``ad14c6f`` with an empty HOME (R16).

Since commit ``cd4788f``, made after release 1.2, the top's mutant check in ``make ci`` leaves out the extra bench's long runs ``command_count`` and ``drop_count``. In that check they ran four times in a row and held the landing checks at 27 to 34 minutes, 1,602 to 2,025 s (`R13 <../runs/r13-ci-mutant-time.rst>`__). Without them the check catches 28 of 30 and 18 of 20, the release figures. CI still runs the long runs once in the top's coverage check, and ``make signoff`` runs them in the top's whole sign-off. They alone catch the top's mutants 12 and 94 (95 in release 2.0's draw), so both are survivors under the release bars, where the extra bench does not count.

.. list-table:: Release 2.0
   :header-rows: 1

   * - Figure
     - ``ring_conc_r2``
     - ``vbc_hub_r2``
     - Run
   * - setup / hold slack
     - +0.370 / +0.069 ns
     - +0.458 / +0.100 ns
     - R16
   * - power
     - 13.42 mW
     - 78.36 mW
     - R16
   * - clock network + registers
     - 5.85 + 6.63 mW
     - 7.61 + 15.10 mW
     - R16
   * - clock network and registers, goal
     - 12.48 mW, at most 13.5
     - 22.71 mW, at most 18.4 (missed)
     - R15
   * - die area
     - 1,184,947 um2
     - 6,416,996 um2
     - R16
   * - synthesized cells
     - 19,489
     - 19,590
     - R16
   * - registers behind inferred gates
     - 2,230 of 4,624
     - 1,386 of 4,384
     - R15
   * - missed results, fill cycles
     - 0, 275
     - 0, 275
     - R16
   * - mutants caught, all / control
     -
     - 28 of 30 / 18 of 20
     - R16
   * - insertion from the ``clk_core`` pin, top sinks, slow
     -
     - 2.978 ns (limit 3.0)
     - R16

Against release 1.2 in the same run, power fell from 21.38 to 13.42 mW in the partition and from 115.27 to 78.36 mW at the top (R16). Of the top's 15.10 mW of registers, the ungated command queue entries of ``cmd_dist`` (1,248 flip-flops) take 6.42 mW and the written maps (1,024) 4.38 mW, while the 1,386 gated registers take 0.96 mW. The queue entries load under a condition that clk_half launches, and the maps have a condition for each bit, cleared and shifted under clk_half's read request, so the gating rules keep both ungated. To meet 18.4 mW with these registers, the clock network would have to fall to 3.3 mW from 7.6 mW. A weight of power at the top, with the same exclusions, gated no further bank (R15).

Three small top banks (36 bits, ``u_rec_buffer.record_count`` and ``u_axil_regs.read_index`` and ``write_index``) load under a condition of their own domain, but synthesis took no enable for them, so they stay ungated against the rule. Glitches on clocks and resets in the equivalence proofs are not checked, and sign-off leaves out the kit's extra DRC rules at a release of over 10,000 cells (R16). The top's clock network and register power goal stayed open at R16.

Release 2.0 at the top
----------------------

Release 2.0 was completed at the top by changing two of its units (`spec.rst <spec.rst>`__, "Command queues and written maps"). ``cmd_dist`` takes the clk_half boundary registers into a clk_core arrival stage and pushes from it at the same clk_half edge as before, so the queue entries load under clk_core conditions and no longer hold during a soft reset. ``rec_buffer`` reads bit ``read_index`` of a written map through a selection in place of shifting the map, and holds each map in 4-bit words that load whole on the clear or a write into the word. The changed units are in ``release2/rtl`` and are copied over release 1.2's sources for the 2.0 top (``make r2-sources``, into ``build/r2/src``), so release 1.2 still builds as released. ``make prove-release2`` proves both units equal to release 1.2's at their ports by induction, ``rec_buffer`` together with ``vc_port``, and ``make prove-release2-broken`` sees damaged copies fail. The proof of ``rec_buffer`` lets the 2.0 copy read release 1.2's value of every register that both copies have, each compared at every step, and that this model stands for two separate copies rests on an argument rather than on the proof tool (`tests/release2/README.rst <../tests/release2/README.rst>`__). The locked testbench passes unchanged on the 2.0 RTL and netlists. The partition's RTL is unchanged, and its ``cmd_ready`` has an output budget of its own, 6.2 ns, against the top's need of up to 6.07 ns (doc/constraints.rst).

The top's 3,658 of 4,426 registers now sit behind 738 gates. Its clock tree was built again around them: each gate is placed by its registers and drives them itself or through one buffer, the gated registers hang on trees of their own split by whether they face the partitions, and the targets keep the routed top sinks under 3.0 ns (2.935 ns, a margin of 0.065 ns) and every register pair between the levels within 0.6 ns (0.38 ns) (`R17 <../runs/r17-release-2.0-top-gating.rst>`__). The top's clock network and registers take 7.13 + 4.54 = 11.67 mW against at most 18.4 mW, its power is 67.20 mW, and its die 6,402,161 um2. The partition takes 12.56 mW and 13.49 mW, with setup at +0.095 ns (R17).

A fresh clone of commit ``158f48f`` ran ``make -k signoff THREADS=10 SIGNOFF_FLAGS=--release`` and gave SIGNOFF PASS for all four configurations, with every project check passing (`R18 <../runs/r18-release-2.0-signed-off.rst>`__). Release 2.0 is signed off at both levels. The three small top banks still stay ungated, and the top's mutants 31 and 102 survive unproved. Because the top changed, CI's mutant check now runs on release 2.0's top (``vbc_hub_r2``), whose RTL release 2.1 keeps. ``make ci`` passed 25 of 25 steps in 684 s in a fresh clone of ``f5279d7`` with an empty HOME (R18).

Release 1.2
===========

Release 1.2 fixes two functional defects of release 1.1 in the partition (design review rows 16 and 17). Under bank contention, where both directions of a ring write one history bank in the same ring cycles, release 1.1 missed 22 or 23 of each partition's 128 results in the record window. Strobes closer than 89 ring cycles then restarted a running lane, which counted results twice in the trailer and slowed the lane until the partition's reset. In release 1.2 the history writer lets a slot write take a bank only in a cycle that no lane requests, or once it has waited three cycles, and assertions at every lane start hold the lane, its pipeline and the result queue idle. Every present submodule's result is now in its record, under contention and with the closest strobes. The ports, clocks, memories, outline, pins and macro places of both levels are as released, and so are the top's netlist, placement and wiring.

The change is a functional ECO on the released routed partition. The frozen RTL, testbench and scripts of release 1.1 are unchanged, so ``make`` still rebuilds release 1.1's layouts, from which the ECO starts. The RTL and testbench changes are patches in ``eco/``, applied to copies under ``build/eco/src``. ``make eco`` finds the changed logic at every compare point of the released and the resynthesized netlist, edits a copy of the released partition database, proves the edited netlist equal to the patched RTL, reroutes the touched nets and writes the partition's GDS and views (`R11 <../runs/r11-partition-eco.rst>`__). ``make eco-top`` merges the released top again with the ECO partition's GDS, and the top is timed with the partition's new views. Each level has an ECO sign-off configuration, ``signoff/ring_conc_eco.toml`` and ``signoff/vbc_hub_eco.toml``, with the same locked limits and a ``[frozen]`` table against its released database. Sign-off's frozen check gives the ECO's size as 322 cells added, 196 removed, none resized or moved and 740 nets rerouted, and at the top nothing was added or removed (`R12 <../runs/r12-release-1.2.rst>`__).

The release was first signed off at commit ``c5f44a5``. A fresh clone ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in 58 minutes, and sign-off passed all four configurations, release 1.1's ``ring_conc`` (30 items) and ``vbc_hub`` (32) and release 1.2's ``ring_conc_eco`` (31) and ``vbc_hub_eco`` (33). Every project check passed on the release 1.2 layouts, and ``make checks-broken`` and ``make handoff handoff-check`` passed (R12). Release 1.1's own sign-off configurations have since left ``make signoff``, because release 1.2 supersedes it, and ``make signoff-ring_conc`` and ``make signoff-vbc_hub`` still sign its layouts off by hand. The testbench then stopped on the partition's start assertion at the first clk_core edge when the simulator started from random values, because the hub reset was held low from time zero and no asynchronous reset acted before that edge. At ``3016e38`` the testbench starts ``rst_n`` high and lowers it at 1 ps. A fresh clone of ``3016e38`` ran the same ``make signoff`` in 64 minutes, and sign-off again passed all four configurations with the same counts. Every GDS is byte for byte that of R12 and every figure equals R12's (`R14 <../runs/r14-release-1.2-random-start.rst>`__). Release 1.1's layouts came out byte for byte as in R10. The commits after ``3016e38`` add run records, generated documents, notes and proofs outside sign-off, none of which is an input to a layout or a sign-off.

.. list-table:: Release 1.2
   :header-rows: 1

   * - Figure
     - ``ring_conc_eco``
     - ``vbc_hub_eco``
     - Run
   * - setup / hold slack
     - +0.263 / +0.089 ns
     - +0.463 / +0.040 ns
     - R12, R14
   * - power
     - 21.4 mW
     - 115.3 mW
     - R12
   * - results missing in the worst run
     - 0
     - 0
     - R12, R14
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - R12, R14
   * - flat setup / hold
     -
     - +0.469 / +0.040 ns
     - R12
   * - insertion, top / partition sinks
     -
     - 2.894 / 3.113 ns
     - R12
   * - pair skew, one domain / clk_core to a divided clock
     -
     - 0.271 / 0.264 ns
     - R12

Under bank contention and with strobe pairs 77 to 80 ring cycles apart, every record holds every present result and a correct trailer (``FIGURE missed_results 0``, 275 fill cycles), against 22 or 23 missing results per partition and 300 fill cycles in release 1.1 (R11). The ECO plan expected the slot latency to rise to 5 ring cycles. It stays at 4, because a write waits for the lane only while the lane runs, and the lane ends its reads at least 46 cycles before the next strobe (R11).

The restart of a running lane is not changed. The partition may only be used where strobes are at least 304 clk_core cycles apart and its result port is taken every cycle, and the start assertions hold this in every run (spec.rst, lane start, and design review rows 18 to 20). With one lane the forced take after three cycles never happens, so no run exercises it and the partition's mutant 90 survives (R11, design review row 12). At the release the bench alone leaves the partition's mutants 9, 12 and 29 and, in the control draw, 90 and 98. At the top 12 and 31 survive, and 94 and 100 in the control draw. 12 and 94 of the top are the long counters that the extra bench catches, which does not count at a release (R12). The partition's 9, 12, 29 and 98 were later proved equivalent on the patched RTL (`tests/mutants/README.rst <../tests/mutants/README.rst>`__). With no fill, the density report finds the same layers below the kit's global minimums as in R10 (R12). Glitches on clocks and resets are not checked, and sign-off leaves out the kit's extra DRC rules at a release of over 10,000 cells (R14). Release 1.2 has nothing in a pending list.

Release 1.1
===========

Release 1.1 keeps the layouts of release 1.0 and adds a stronger testbench. Its ``resets`` run ends with four pairs of one-shot strobes under bank contention, the second strobe of each pair 77 to 80 ring cycles after the first, so that it restarts every partition's lane. Each record of these pairs must hold, for every submodule, its result or the missing word, and the rings that lose one result more of each parity must be neighbours in round-robin order. This shows the top's mutants 24 and 100, which had survived every run (`R09 <../runs/r09-restart-records.rst>`__). The release also holds the proof of mutant 29 under ``tests/mutants/`` and the layer density report, which ``make signoff`` writes with the other generated documents (`R10 <../runs/r10-release-1.1.rst>`__).

A fresh clone of commit ``b88bdb9`` ran ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` in 44 minutes and 20 seconds, 16 of them in the density deck. Both levels were rebuilt from RTL to GDS, byte for byte the GDS of R09. Sign-off passed ``ring_conc`` with 30 items and ``vbc_hub`` with 32, and every project check passed. ``make checks-broken`` passed in 122 s, the density report among the checks that failed on their damaged inputs. ``make bench-misses`` failed, as it must while the restart defect of design review row 17 stands (R10), and it keeps failing, because release 1.1's RTL and bench are kept unchanged.

.. list-table:: Release 1.1
   :header-rows: 1

   * - Figure
     - ``ring_conc``
     - ``vbc_hub``
     - Run
   * - setup / hold slack
     - +0.285 / +0.091 ns
     - +0.463 / +0.040 ns
     - R10
   * - power
     -
     - 115.02 mW
     - R10
   * - fill cycles, slot latency
     -
     - 275, 4 ring cycles
     - R10
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - R10

Every figure equals R09's and R08's (R10). The new records showed two defects of the frozen RTL, fixed in release 1.2. Under bank contention each partition misses 22 or 23 of its 128 results in the record window. A strobe that finds the lane running restarts it, so its pipeline's results are counted twice in the trailer and the lane issues more slowly after each restart, and after four restarts 43 or 44 results of each partition are missing, against 23 before them (R09, R11, and ``make bench-misses`` again at commit ``26bc81e``). Release 1.1 therefore required strobes at least 89 ring cycles apart under bank contention (spec.rst). With no fill, every layer but GatPoly and LBE is below the kit's global minimum at both levels, and fill is left to the chip. Glitches on clocks and resets are not checked, and sign-off leaves out the kit's extra DRC rules at a release of over 10,000 cells (R10).

Release 1.0
===========

Release 1.0 holds both levels signed off, with the hand-off set. The RTL was frozen at commit ``3766b99``, and both levels are built from it to GDS, with the partition's views.

A fresh clone of commit ``4286a18`` ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in 24 minutes and 23 seconds. It rebuilt both levels, ran the whole sign-off of ``ring_conc`` and then of ``vbc_hub`` with the release bars, the project's own checks on the final layouts and the generated documents. Sign-off passed ``ring_conc`` with 30 items and ``vbc_hub`` with 32, and compared every figure with those that its record runs had written on the same layouts at ``fdfa0e1``. Every project check passed, and every own check failed on its damaged input in ``make checks-broken``. ``make handoff-check`` first stopped in every session, on an annotation step that asked for a port's net in a way that only the router's timer takes. That step was mended at ``86fed65``, and the check then found all 36 figures within 2% of the period of the path's clock, the largest difference being -0.122 ns (`R08 <../runs/r08-release-1.0.rst>`__).

.. list-table:: Release 1.0
   :header-rows: 1

   * - Figure
     - ``ring_conc``
     - ``vbc_hub``
     - Run
   * - setup / hold slack
     - +0.285 / +0.091 ns
     - +0.463 / +0.040 ns
     - R08
   * - power
     - 21.313 mW
     - 115.02 mW
     - R08
   * - synthesized cells
     - 21,612
     - 21,857
     - R08
   * - cell area
     - 500,424 um2
     - 482,828 um2
     - R08
   * - static drop
     - 0.03%
     - 0.10%
     - R08
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - R08

Every layout and flat figure equals R07's, and both levels meet the outline goals of 1,204,362 and 6,530,309 um2 (R08). The mutants that survive the bench alone are 9, 29 and 98 in the partition and 12, 24 and 94 at the top. The top's extra bench also catches 12 and 94 but is left out at a release, and 9 and 98 were later proved equivalent to the RTL at ``db6f4d0``. Metal density and fill, glitches on clocks and resets and the kit's extra DRC rules at a release of over 10,000 cells are not checked (R08).
