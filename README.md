# Othrys-VBC submodule link hub

Othrys-VBC is the submodule link hub of an HVDC valve-base controller ASIC. One hub serves one converter arm of up to 512 submodules over four fiber rings. It deframes and checks every submodule's sample, keeps an eight-sample history of each, moves all samples to the arm's common instant and hands the aligned record, with the arm's voltage sum and extremes, to the valve controller. It carries the valve controller's firing commands back out over the rings. The block is built in IHP SG13G2 at a 120 MHz core clock, with divide-by-2 and divide-by-4 clocks made on the block, as a top level `vbc_hub` holding four copies of the hardened partition `ring_conc`.

![vbc_hub layout, rendered from its GDS](runs/images/vbc_hub_layout.png)

The top level as built, with the four partitions along the west edge, the four record SRAMs in the east column above the keep-out, and the TopMetal1 and TopMetal2 supply straps ([ring_conc alone](runs/images/ring_conc_layout.png)).

## Release 1.2

Release 1.2 fixes two functional defects of release 1.1 in the partition (design review rows 16 and 17) as a functional ECO on the released routed partition. Under bank contention, where both directions of a ring write one history bank in the same ring cycles, release 1.1 missed 22 or 23 of each partition's 128 results in the record window, and strobes closer than 89 ring cycles restarted a running lane, which counted results twice and slowed the lane. The history writer now lets a slot write take a bank only in a cycle that no lane requests, or once it has waited three cycles, and assertions at every lane start hold the lane, its pipeline and the result queue idle. Every present submodule's result is now in its record, under contention and with the closest strobes. The ports, clocks, memories, outline, pins and macro places of both levels are as released, and so are the top's netlist, placement and wiring.

The frozen RTL, testbench and scripts of release 1.1 are unchanged, so `make` still rebuilds its layouts. The RTL and testbench changes are patches in `eco/`, applied to copies under `build/eco/src`. `make eco` finds the changed logic at every compare point of the released and the resynthesized netlist, edits a copy of the released partition database, proves the edited netlist equal to the patched RTL and then reroutes the touched nets ([runs/r11-partition-eco.rst](runs/r11-partition-eco.rst)). The released top is merged again with the ECO partition's GDS and timed with its new views. Each level has an ECO sign-off configuration with the same locked limits and a `[frozen]` table against its released database (`signoff/ring_conc_eco.toml`, `signoff/vbc_hub_eco.toml`). The project's own checks, the generated documents and the hand-off set come from the ECO layouts, which are the ones that ship.

One `make signoff` from a clean checkout at commit `3016e38`, with the release bars, gave SIGNOFF PASS for all four configurations, release 1.1's `ring_conc` and `vbc_hub` and release 1.2's `ring_conc_eco` and `vbc_hub_eco`, and every one of the project's own checks passed on the release 1.2 layouts ([run R14](runs/r14-release-1.2-random-start.rst)). Release 1.2 was first signed off at commit `c5f44a5` ([run R12](runs/r12-release-1.2.rst)). Its testbench then stopped on the partition's start assertion at the first clock edge when the simulator started from random values, so at `3016e38` the hub reset falls just after time zero, and R14 signed off the release again with the same layouts and figures. Release 1.1's layouts came out byte for byte as in R10. Under bank contention and with strobe pairs 77 to 80 ring cycles apart, every record now holds every present result and a correct trailer (`FIGURE missed_results 0`, 275 fill cycles, against 22 or 23 missing results per partition and 300 fill cycles in release 1.1). The commits after it add run records, generated documents, notes and proofs outside sign-off, none of which is an input to a layout or a sign-off. Nothing stands in a pending list.

## Releases

Each release is named by the commit that its clean run signed off, and the commit that completed its records and documents.

| Release | Signed off at | Records completed at | Run | What it holds |
|---|---|---|---|---|
| 1.0 | `4286a18` | `8204bba` | R08 | both levels signed off, with the hand-off set |
| 1.1 | `b88bdb9` | `4b5775e` | R10 | the layouts of 1.0 and a stronger testbench |
| 1.2 | `3016e38` | the commit that adds R14's record | R14 | the partition's functional ECO for bank contention and lane restart, with the testbench's reset fixed for random starts (first signed off at `c5f44a5` in R12) |

## Targets and results

Figures of release 1.2 come from run R12, `make signoff` from a clean checkout at commit `c5f44a5`, which gave SIGNOFF PASS at all four configurations with the release bars. R14, the same at commit `3016e38`, gave the same layouts byte for byte and every figure below again. Release 1.1's figures (R10) are in [runs/r10-release-1.1.rst](runs/r10-release-1.1.rst), and R12 and R14 rebuilt its layouts byte for byte. Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (1.32 V, -40 C, minimum RC) for hold, with 5% on-chip variation and the specification's uncertainties.

| Target | Limit | ring_conc | vbc_hub | Run |
|---|---|---|---|---|
| Setup slack, every mode | >= 0 | +0.263 ns | +0.463 ns | R12 |
| Hold slack, every mode | >= 0 | +0.089 ns | +0.040 ns | R12 |
| Hold slack in capture mode, fast | >= 0 | +0.089 ns | +0.040 ns | R12 |
| Flat setup / hold across the hierarchy | >= 0 | | +0.469 / +0.040 ns | R12 |
| Insertion from the `clk_core` pin, top sinks | <= 3.0 ns | | 2.894 ns | R12 |
| Insertion from the `clk_core` pin, partition sinks | <= 5.1 ns | 3.113 ns | | R12 |
| Spread of one clock at one level, flat, every mode | <= 0.6 ns | 0.153 ns | 0.225 ns | R12 |
| Skew at register pairs, flat, one domain | <= 0.6 ns | | 0.271 ns | R12 |
| Skew at clk_core to divided-clock pairs, flat | <= 0.6 ns | | 0.264 ns | R12 |
| Divided-clock edges from the clk_core sinks, routed delays | <= 0.6 ns | 0.398 ns | 0.214 ns | R12 |
| Slot to history latency, with and without bank contention | <= 5 clk_ring cycles | 4 | | testbench, `latency` |
| Strobe to last record write, every record | <= 300 clk_core cycles | 275 | | testbench, all runs |
| Results of present submodules missing from their records | 0 | 0 | | testbench, all runs |
| Die area | <= 1,205,000 / 6,531,000 um2 | 1,204,362 um2 | 6,530,309 um2 | R12 |
| Partition starting utilization | 53% | 53.0% | | R03 |
| Channels between partitions | <= 40 um | | 37.8 um | R04 |
| Static IR drop per rail | <= 1.5% a level | 0.03% | 0.10% | R12 |
| TopMetal2 wide-line spacing | 5 um | | no line over 5 um wide | R12 |
| Mutants caught by the bench, all / control | >= 85% / 70% | 27 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | R12 |
| ECO size against the released partition | recorded | 322 cells added, 196 removed, none moved, 740 nets rerouted | none | R12 |
| Cells (synthesized, the top's own) | estimate 16,000 / 11,500 | 21,798 | 21,857 | R12 |

Known weaknesses and open items:

- The partition restarts a running lane without clearing its pipeline, result queue and credits, as release 1.1 did. With the released top no strobe finds the lane running, and assertions at every start hold that in every run, so the partition may only be used where strobes are at least 304 clk_core cycles apart and its result port is taken every cycle ([doc/spec.rst](doc/spec.rst), lane start; design review rows 18 to 20).
- With one lane a slot write that has waited three cycles always finds its bank free, so the forced take of the new arbitration is never exercised, and the partition's mutant 90, which never forces a write, survives every run (design review row 12). It is proved equivalent only where every strobe finds the lane idle, which is the partition's condition of use. A bounded search shows its result port differing after a restart of a running lane.
- Mutants of release 1.2 ([tests/mutants/README.rst](tests/mutants/README.rst)): in the partition 9, 12, 29 and 98 are proved equivalent on the patched RTL, and 90 as above. At the top 31 (an entry of a partition's result queue) and 100 (the record buffer's round robin) survive. The four partitions run in step, so the record buffer never holds a partition back and the order of its writes within a cycle never shows. Probe runs showed this in all 12 runs, but neither is proved. Sign-off, whose own analysis gives up after about a minute, counts all of these as survivors. At the top the long runs `command_count` and `drop_count` of the extra bench catch the long-count mutants, but do not count at a release.
- The ECO plan expected the slot latency to rise to 5 ring cycles. It stays at 4, because a write waits for the lane only while the lane runs, which ends at least 46 cycles before the next strobe.
- The top's worst hold is +0.040 ns, into the data pins of the record SRAM `u_rec1_odd`, and the partition's +0.089 ns after the ECO. The flat design's worst hold is the top's path at +0.040 ns, and the worst clk_core to clk_ring crossing +0.050 ns (R12).
- No fill is added. The kit's density deck finds Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 below their global minimums at both levels ([runs/density.rst](runs/density.rst)). Fill is left to the chip.
- Not checked: glitches on clocks and resets in the equivalence proofs.
- Release 1.1's own testbench still fails `make bench-misses` on its frozen RTL, as it must, since release 1.1's RTL and bench are kept unchanged (run again at commit `26bc81e`: 43 or 44 results of each partition missing after four restarts, against 23 before them).
- `make ci` does not meet its aim of 20 minutes. It passed 15 of 15 steps in fresh clones with an empty HOME, in 1,602 s at commit `16b3e54` and in 2,025 s at commit `10ec627`, as the machine's simulation speed varied ([run R13](runs/r13-ci-mutant-time.rst)). The top's mutant run is all but a few seconds of that. Its length is set by the extra bench's `drop_count`, which must see 65,536 records dropped and so simulates at least 20 million clk_core cycles. Sign-off runs it twice on the unmutated design, then on each mutant that the main bench misses, and again on the mutant drawn in place of one that it sets aside or proves equivalent, so four such runs follow one another. More threads do not shorten it, and holding the partitions in reset during the run did not either. Only taking the long runs out of the mutant check would meet the aim, and they are the only runs that catch mutants 12 and 94.

## Building and checking

The sign-off command `signoff` is needed, as installed on the design machine, together with the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists. `build/` is where every result goes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design and testbench of release 1.1, design, testbench and coverage of release 1.2 at both levels with the mutants of the whole design at the top, the partition's flow through placement, equivalence of its placed netlist with the RTL, early sign-off of both levels, the floorplan and scan targets, and the partition's ECO edit with its proof |
| `make` | both levels of release 1.1 from RTL to GDS with their netlists, LEF and per-corner Liberty views (about 2 minutes on eight threads) |
| `make eco` | the partition's release 1.2 ECO on a copy of its released database, with its proof, GDS and views; `make eco-top` merges the released top with it |
| `make signoff` | both levels from a clean checkout to GDS, the ECO, the four whole sign-off runs (release 1.1 and 1.2 of each level), the project's own checks on the release 1.2 layouts, then the generated documents under `runs/` |
| `make project-checks` | the project's own checks on the release 1.2 layouts: scan shift through every chain, the four-state reset run, floorplan targets, clock insertion, skew and flat timing, clock slew, TopMetal2 spacing, clock alignment at the gate level without and with the routed delays, equivalence, and the ECO's frozen exceptions against its patch |
| `make checks-broken` | every own check against its damaged input, each of which must fail |
| `make parasitics` | each level's final layout extracted at maximum, nominal and minimum RC |
| `make handoff` | the hand-off set of each level under `build/handoff/` with its manifest ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-check` | the hand-off constraints timed in plain OpenSTA sessions against sign-off's slack |
| `make reports` | the crossing report, the worst paths, the layer densities and the layout pictures under `runs/` |
| `make cases` | regenerates the testbench's cases from the reference model |
| `make bench-misses` | the release 1.1 testbench's runs that the frozen RTL fails (its listed misses), in the simulator; it fails while they do |
| `make bench-released-restart` | the release 1.2 testbench's `resets` run on the release 1.1 RTL with the start assertions, which must stop on one of them |

Stages rerun only when their inputs' contents change. `THREADS` pins the thread count (default 8).

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its units, pipelines, floorplan and clock distribution
- [doc/interface.rst](doc/interface.rst): ports, frames, records, commands, registers, access order and resets
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and every timing exception
- [doc/integration.rst](doc/integration.rst): what the chip provides and receives
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and in the release 1.2 ECO plan, their fixes and the tests that cover them
- [eco/](eco/): the release 1.2 patches of the partition's RTL and of the testbench
- [runs/](runs/runs.rst): the runs table and the record of each run that decided something
- [runs/crossings.rst](runs/crossings.rst): every register pair between clk_core and a divided clock, generated from the release 1.2 layouts
- [runs/paths.rst](runs/paths.rst): the worst paths of each level, mode and corner, generated from the release 1.2 layouts
- [runs/density.rst](runs/density.rst): each layer's density against the kit's density rules, generated from the release 1.2 layouts
- [tests/mutants/README.rst](tests/mutants/README.rst): what shows each mutant that the benches once missed
