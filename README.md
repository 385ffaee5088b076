# Othrys-VBC submodule link hub

Othrys-VBC is the submodule link hub of an HVDC valve-base controller ASIC. One hub serves one converter arm of up to 512 submodules over four fiber rings. It deframes and checks every submodule's sample, keeps an eight-sample history of each, moves all samples to the arm's common instant and hands the aligned record, with the arm's voltage sum and extremes, to the valve controller. It carries the valve controller's firing commands back out over the rings. The block is built in IHP SG13G2 at a 120 MHz core clock, with divide-by-2 and divide-by-4 clocks made on the block, as a top level `vbc_hub` holding four copies of the hardened partition `ring_conc`.

![vbc_hub layout, rendered from its GDS](runs/images/vbc_hub_layout.png)

The top level as built, with the four partitions along the west edge, the four record SRAMs in the east column above the keep-out, and the TopMetal1 and TopMetal2 supply straps ([ring_conc alone](runs/images/ring_conc_layout.png)).

## Release 1.1

Release 1.1 is tagged `v1.1`. It has the layouts of release 1.0 (`v1.0`) and a stronger testbench. The testbench's `resets` run now ends with records whose strobe restarts a running lane and with a check of the round-robin order at the window's end, which show the top's last two surviving mutants of the bench, and which found the restart defect listed below. The partition's write-position mutant is proved equivalent, and a generated report gives each layer's density. One `make signoff` from a clean checkout at commit `b88bdb9`, with the release bars, gave SIGNOFF PASS for `ring_conc` and `vbc_hub`, every one of the project's own checks passed, and `make checks-broken` saw each of them fail on its damaged input (run R10). Every layout, view and figure equals release 1.0's (run R08 at commit `4286a18`). The later commit adds that run's record. The RTL was frozen at commit `3766b99`. Nothing stands in a pending list.

Release 1.0 closed the timing evidence of both levels: the project's flat sessions read each corner's own extraction, scan capture is timed as a third mode, sign-off times the cells with the same Liberty revision as the flow, and the worst paths and every clock crossing are listed in generated documents ([runs/paths.rst](runs/paths.rst), [runs/crossings.rst](runs/crossings.rst)). It added the hand-off set (`make handoff`) with constraints that read without the sign-off install, clock alignment simulated with the routed delays, and tests or proofs for the mutants that survived.

## Targets and results

Figures come from run R08 at commit `4286a18`, and runs R09 and R10 (commits `e338649` and `b88bdb9`) rebuilt the same layouts and gave the same figures. The mutant row is R09's and R10's. Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (1.32 V, -40 C, minimum RC) for hold, with 5% on-chip variation and the specification's uncertainties.

| Target | Limit | ring_conc | vbc_hub | Run |
|---|---|---|---|---|
| Setup slack, every mode | >= 0 | +0.285 ns | +0.463 ns | R08 |
| Hold slack, every mode | >= 0 | +0.091 ns | +0.040 ns | R08 |
| Hold slack in capture mode, fast | >= 0 | +0.091 ns | +0.040 ns | R08 |
| Flat setup / hold across the hierarchy | >= 0 | | +0.469 / +0.039 ns | R08 |
| Insertion from the `clk_core` pin, top sinks | <= 3.0 ns | | 2.894 ns | R08 |
| Insertion from the `clk_core` pin, partition sinks | <= 5.1 ns | 3.106 ns | | R08 |
| Skew within a domain at each level | <= 0.6 ns | 0.163 ns | 0.206 ns | R08 |
| Skew at register pairs, flat, one domain | <= 0.6 ns | | 0.254 ns | R08 |
| Skew at clk_core to divided-clock pairs, flat | <= 0.6 ns | | 0.264 ns | R08 |
| Divided-clock edges from the clk_core sinks, routed delays | <= 0.6 ns | 0.397 ns | 0.214 ns | R08 |
| Slot to history latency | <= 5 clk_ring cycles | 4 | | testbench, `latency` |
| Strobe to last record write | <= 300 clk_core cycles | 275 | | testbench, `workload` |
| Die area | <= 1,205,000 / 6,531,000 um2 | 1,204,362 um2 | 6,530,309 um2 | R08 |
| Partition starting utilization | 53% | 53.0% | | R03 |
| Channels between partitions | <= 40 um | | 37.8 um | R04 |
| Static IR drop per rail | <= 1.5% a level | 0.03% | 0.10% | R08 |
| TopMetal2 wide-line spacing | 5 um | | no line over 5 um wide | R08 |
| Mutants caught by the bench, all / control | >= 85% / 70% | 28 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | R10 |
| Cells (synthesized, the top's own) | estimate 16,000 / 11,500 | 21,612 | 21,857 | R01, R03, R04 |

Known weaknesses and open items:

- Under bank contention (both directions of a ring writing one history bank in the same ring cycles) each partition misses 22 or 23 of its 128 results inside the record window, so the window does not hold there (design review, row 16).
- Under that contention a lane runs past the next strobe when strobes are closer than 89 ring cycles, and a strobe that finds it running restarts it. The frozen RTL then lets the results still in the lane's pipeline into the new record, whose trailer counts them twice (494 against 470 present words), and never returns the result-queue credit of a submodule abandoned after its first read, so the lane slows with each restart until the partition's reset: after four restarts each partition misses 43 or 44 results of a normal record, against at most 23 before (design review, row 17). `make bench-misses` runs the testbench's check of this case and fails. It is a listed miss, and the bench's `resets` run checks only the words of such records.
- The top's worst hold is +0.040 ns, into the data pins of the record SRAM `u_rec1_odd`, and the flat design's worst is +0.039 ns between clk_core and clk_ring in the partitions (+0.036 ns in plain OpenSTA, R07 and R08).
- Mutants at a release: the partition's snapshot-clock, write-position and lane-start mutants (9, 29 and 98) are proved equivalent to the RTL, but sign-off, whose own analysis gives up after about a minute, still counts them as survivors. The proof of 29 rests on two steps argued rather than checked by a tool, and models the clocks rather than proving them. At the top the long runs `command_count` and `drop_count` catch the sent-command counter bit and the record-drop saturation (12 and 94), but stand in an extra bench, which does not count at a release, so the release's mutant figures are the bench's alone ([tests/mutants/README.rst](tests/mutants/README.rst)).
- No fill is added. The kit's density deck finds Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 below their global minimums at both levels (Metal2 to Metal5 at 8 to 14% against 35%, TopMetal2 at 16% of the top against 25%), and at the top Metal1 to Metal5 under 25% in 10 to 35 windows of 800 x 800 um ([runs/density.rst](runs/density.rst)). Fill is left to the chip.
- Not checked: glitches on clocks and resets in the equivalence proofs.

## Building and checking

The sign-off command `signoff` is needed, as installed on the design machine, together with the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists. `build/` is where every result goes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbench, coverage and mutants at both levels, the partition's flow through placement, equivalence of its placed netlist with the RTL, early sign-off of both levels, and the floorplan and scan targets |
| `make` | both levels from RTL to GDS with their netlists, LEF and per-corner Liberty views (about 2 minutes on eight threads) |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs, the project's own checks, then the generated documents under `runs/` |
| `make project-checks` | the project's own checks on the final layouts: scan shift through every chain, the four-state reset run, floorplan targets, clock insertion, skew and flat timing, clock slew, TopMetal2 spacing, clock alignment at the gate level without and with the routed delays, and equivalence |
| `make checks-broken` | every own check against its damaged input, each of which must fail |
| `make parasitics` | each level's final layout extracted at maximum, nominal and minimum RC |
| `make handoff` | the hand-off set of each level under `build/handoff/` with its manifest ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-check` | the hand-off constraints timed in plain OpenSTA sessions against sign-off's slack |
| `make reports` | the crossing report, the worst paths, the layer densities and the layout pictures under `runs/` |
| `make cases` | regenerates the testbench's cases from the reference model |
| `make bench-misses` | the testbench's runs that the frozen RTL fails (listed misses), in the simulator; it fails while they do |

Stages rerun only when their inputs' contents change. `THREADS` pins the thread count (default 8).

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its units, pipelines, floorplan and clock distribution
- [doc/interface.rst](doc/interface.rst): ports, frames, records, commands, registers, access order and resets
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and every timing exception
- [doc/integration.rst](doc/integration.rst): what the chip provides and receives
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them
- [runs/](runs/runs.rst): the runs table and the record of each run that decided something
- [runs/crossings.rst](runs/crossings.rst): every register pair between clk_core and a divided clock, generated from the released layouts
- [runs/paths.rst](runs/paths.rst): the worst paths of each level, mode and corner, generated from the released layouts
- [runs/density.rst](runs/density.rst): each layer's density against the kit's density rules, generated from the released layouts
- [tests/mutants/README.rst](tests/mutants/README.rst): what shows each mutant that the benches once missed
