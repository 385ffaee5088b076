# Othrys-VBC submodule link hub

Othrys-VBC is the submodule link hub of an HVDC valve-base controller ASIC. One hub serves one converter arm of up to 512 submodules over four fiber rings. It deframes and checks every submodule's sample, keeps an eight-sample history of each, moves all samples to the arm's common instant and hands the aligned record, with the arm's voltage sum and extremes, to the valve controller. It carries the valve controller's firing commands back out over the rings. The block is built in IHP SG13G2 at a 120 MHz core clock (release 2.0) and at 133.33 MHz (release 2.1), with divide-by-2 and divide-by-4 clocks made on the block, as a top level `vbc_hub` holding four copies of the hardened partition `ring_conc`.

![vbc_hub layout, rendered from its GDS](runs/images/vbc_hub_layout.png)

The release 2.0 top level as built, with the four partitions along the west edge, the four record SRAMs in the east column above the keep-out, and the TopMetal1 and TopMetal2 supply straps ([ring_conc alone](runs/images/ring_conc_layout.png)). Release 2.1 keeps the arrangement, with `ring_phase` leaving by the middle channel ([its top](runs/images/vbc_hub_133_layout.png), [its partition](runs/images/ring_conc_133_layout.png)).

## Targets and results

Release 2.1, the current release, is release 2.0 closed at 133.33 MHz (clk_core 7.5 ns). Its figures are from run R19, whole sign-offs of both 2.1 levels and the project's own checks on their layouts in the working folder, and R20 gave them again from a clean checkout ([runs/r20-release-2.1-signed-off.rst](runs/r20-release-2.1-signed-off.rst)). Release 2.0's are from R17, and R18 and R20 gave them again. Release 1.2's figures (R12, and again R14 at commit `3016e38`) are in [runs/r12-release-1.2.rst](runs/r12-release-1.2.rst), and release 1.1's (R10) in [runs/r10-release-1.1.rst](runs/r10-release-1.1.rst). Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (1.32 V, -40 C, minimum RC) for hold, with 5% on-chip variation and the specification's uncertainties. Every limit in nanoseconds is the same for both releases.

| Target | Limit | ring_conc 2.0 | ring_conc 2.1 | vbc_hub 2.0 | vbc_hub 2.1 |
|---|---|---|---|---|---|
| Core clock | | 8.333 ns | 7.5 ns | 8.333 ns | 7.5 ns |
| Setup slack, every mode | >= 0 | +0.095 ns | +0.257 ns | +0.475 ns | +0.324 ns |
| Hold slack, every mode | >= 0 | +0.100 ns | +0.084 ns | +0.059 ns | +0.066 ns |
| Flat setup / hold across the hierarchy | >= 0 | | | +0.477 / +0.026 ns | +0.257 / +0.033 ns |
| Insertion from the `clk_core` pin, top sinks | <= 3.0 ns | | | 2.935 ns | 2.920 ns |
| Insertion from the `clk_core` pin, partition sinks | <= 5.1 ns | 3.154 ns | 3.282 ns | | |
| Spread of one clock at one level, flat, every mode | <= 0.6 ns | 0.255 ns | 0.341 ns | 0.313 ns | 0.400 ns |
| Skew at register pairs, flat, one domain | <= 0.6 ns | | | 0.380 ns | 0.390 ns |
| Skew at clk_core to divided-clock pairs, flat | <= 0.6 ns | | | 0.394 ns | 0.320 ns |
| Divided-clock edges from the clk_core sinks, routed delays | <= 0.6 ns | 0.522 ns | 0.548 ns | 0.248 ns | 0.381 ns |
| Slot to history latency, with and without bank contention | <= 5 clk_ring cycles | 4 | 4 | | |
| Strobe to last record write, every record | <= 300 clk_core cycles | 275 | 275 | | |
| Results of present submodules missing from their records | 0 | 0 | 0 | | |
| Die area, within the RTL-freeze outline | 1,204,362 / 6,530,309 um2 | 1,185,195 um2 | 1,187,184 um2 | 6,402,161 um2 | 6,409,578 um2 |
| Clock network and registers | 2.0: <= 13.5 / 18.4 mW | 12.56 mW | 14.26 mW | 11.67 mW | 13.19 mW |
| Power | 2.0: < 21.38 / 115.27 mW, 2.1: <= 16.5 / 82.1 mW | 13.49 mW | 15.29 mW | 67.20 mW | 76.09 mW |
| Registers behind inferred clock gates | every bank of 3 or more bits with a condition of its own domain | 2,230 of 4,624 | 2,230 of 4,624 | 3,658 of 4,426 | 3,658 of 4,426 |
| Partition starting utilization | 53% | 53.0% | 53.0% | | |
| Channels between partitions | <= 40 um | | | 37.8 um | 37.8 um |
| Static IR drop per rail | <= 1.5% a level | 0.03% | 0.03% | 0.07% | 0.09% |
| TopMetal2 wide-line spacing | 5 um | | | no line over 5 um wide | no line over 5 um wide |
| Mutants caught by the bench, all / control | >= 85% / 70% | 27 of 30 / 18 of 20 | 27 of 30 / 18 of 20 | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 |
| Cells (synthesized, the top's own) | estimate 16,000 / 11,500 | 19,479 | 19,600 | 17,149 | 17,156 |

## Releases

Release 2.1 is the current release: release 2.0 closed at a 7.5 ns core period (133.33 MHz), with the same RTL, ports, memories, modes, testbench and limits in nanoseconds. Its constraints, budgets and layout settings are its own (`constraints/*_133.func.sdc`, `flow/*_133.tcl`), and `make release21` builds both levels in `build/ring_conc_133` and `build/vbc_hub_133` ([run R19](runs/r19-release-2.1-closure.rst)). Release 2.0 is built from release 1.2's sources with register clock gating at both levels, and two top units, `cmd_dist` and `rec_buffer`, are changed (in `release2/rtl`) so that their command queue entries and written maps are gated too ([run R18](runs/r18-release-2.0-signed-off.rst)). Releases 2.0 and 1.2 are still built and signed off by every `make signoff`, with their GDS byte for byte as released, and release 1.1's layouts are still built as the start of the release 1.2 ECO. What each release holds and changed, how it was signed off, its figures and what it left open are in [doc/release_notes.rst](doc/release_notes.rst). Each release is named below by the commit that its clean run signed off, and by the commit that completed its records and documents.

| Release | Signed off at | Records completed at | Run | What it holds |
|---|---|---|---|---|
| 1.0 | `4286a18` | `8204bba` | R08 | both levels signed off, with the hand-off set |
| 1.1 | `b88bdb9` | `4b5775e` | R10 | the layouts of 1.0 and a stronger testbench |
| 1.2 | `3016e38` | `10ec627` | R14 | the partition's functional ECO for bank contention and lane restart, with the testbench's reset fixed for random starts (first signed off at `c5f44a5` in R12) |
| 2.0 | `158f48f` | `47a566c` | R18 | register clock gating at both levels, the top's command queues and written maps changed to be gated, both levels laid out again in a smaller outline, with release 1.2 still built and signed off (the top first failed its power goal at `bacc818`, R16) |
| 2.1 | `74ef232` | `d38e1c3` | R20 | release 2.0 closed at 133.33 MHz: budgets derived at the 7.5 ns period, the history capture registers clocked late, the phase registers at their pins on early taps, lower top tree targets, with releases 1.2 and 2.0 still built and signed off |

## Known weaknesses and open items

- The partition restarts a running lane without clearing its pipeline, result queue and credits, as release 1.1 did. With the released top no strobe finds the lane running, and assertions at every start hold that in every run, so the partition may only be used where strobes are at least 304 clk_core cycles apart and its result port is taken every cycle ([doc/spec.rst](doc/spec.rst), lane start; design review rows 18 to 20).
- With one lane a slot write that has waited three cycles always finds its bank free, so the forced take of the new arbitration is never exercised, and the partition's mutant 90, which never forces a write, survives every run (design review row 12). It is proved equivalent only where every strobe finds the lane idle, which is the partition's condition of use. A bounded search shows its result port differing after a restart of a running lane.
- Mutants ([tests/mutants/README.rst](tests/mutants/README.rst)): in the partition 9, 12, 29 and 98 are proved equivalent on the patched RTL, and 90 as above. At the top 31 (an entry of a partition's result queue) and 100 (the record buffer's round robin) survive on release 1.2, and on release 2.0 31 and 102, which like 100 changes only the order of the even record writes within a cycle (not examined in simulation). The four partitions run in step, so the record buffer never holds a partition back and the order of its writes within a cycle never shows. Probe runs showed this in all 12 runs, but neither is proved. Sign-off, whose own analysis gives up after about a minute, counts all of these as survivors. At the top the long runs `command_count` and `drop_count` of the extra bench catch the long-count mutants, but do not count at a release.
- The ECO plan expected the slot latency to rise to 5 ring cycles. It stays at 4, because a write waits for the lane only while the lane runs, which ends at least 46 cycles before the next strobe.
- The 2.0 top's insertion reaches 2.935 ns at the slow corner, 65 ps under its limit, set by one gated bank of command queue entries, so an ECO buffer on a top clock path must come out of its tree's padding. The flat design's worst hold is +0.026 ns at the fast corner, and the partition's setup slack is +0.095 ns on its reset recovery path (R17).
- Release 2.1's top sinks reach 2.920 ns (`u_axil_regs.ring_word[45]`), 80 ps under the limit, and its flat hold is +0.033 ns at the fast corner. The clk_ring edges at the partitions' sinks lie 0.548 ns after the top's earliest clk_core sink (`u_rec_buffer.drops_at_close[29]`, 2.64 ns) against the 0.6 ns limit, since the top's targets came down for its insertion limit while the partitions' clk_ring sinks stay at up to 3.21 ns. The phase registers' taps (2.45 ns) are held by the shift spread and the clock alignment check, not by timing (R19).
- Release 2.1's `cmd_ready` budget, 5.6 ns, keeps 0.04 ns against the 2.1 top's need of 5.56 ns, while the partition brings `cmd_ready` to its pin 0.55 ns inside its share ([doc/constraints.rst](doc/constraints.rst)). A top laid out again must be read against it.
- The proof of the 2.0 `rec_buffer` lets its copy read release 1.2's value of each register that both copies have, each compared at every step. That this equals two separate copies rests on an argument, not on the tool ([tests/release2/README.rst](tests/release2/README.rst)).
- No fill is added. The kit's density deck finds Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 below their global minimums at both levels ([runs/density.rst](runs/density.rst)). Fill is left to the chip.
- Not checked: glitches on clocks and resets in the equivalence proofs.
- Release 1.1's own testbench still fails `make bench-misses` on its frozen RTL, as it must, since release 1.1's RTL and bench are kept unchanged (run again at commit `26bc81e`: 43 or 44 results of each partition missing after four restarts, against 23 before them).
- `make ci` leaves the extra bench's long runs `command_count` and `drop_count` out of the top's mutant check. There they ran four times in a row and held CI at 27 to 34 minutes ([run R13](runs/r13-ci-mutant-time.rst)). Without them the check catches 28 of 30 and 18 of 20, the release figures. Mutants 12 (bit 14 of ring 2's sent-command count in the RING_CMD read) and 94 (REC_DROPS wrapping past 16'hFFFF, 95 in release 2.0's draw) are caught only by the long runs, which CI still runs once in the top's coverage check and `make signoff` runs in the whole sign-off of the top. Under the release bars the extra bench does not count, so there both are survivors. Since release 2.0's top changed, CI's mutant check runs on release 2.0's top (`vbc_hub_r2`), whose RTL release 2.1 keeps. `make ci` passed 33 of 33 steps in a fresh clone with an empty HOME in 863 s and 952 s with the release 2.1 steps (R19, R20), and 25 of 25 in 684 s before them (R18), against 1,602 to 2,025 s with the long runs.
- Three small banks of the 2.0 top (36 bits: the record count and the AXI read and write indexes) load under a condition of their own domain, but synthesis took no enable for them, even with each written in a block of its own, so they stay ungated against the rule.
- The 2.0 partition's `cmd_ready` budget, 6.2 ns, keeps 0.13 ns against the top's need on its R17 layout, 6.07 ns, which moved by up to 0.5 ns between layouts of the top ([doc/constraints.rst](doc/constraints.rst)).

## Building and checking

The sign-off command `signoff` is needed, as installed on the design machine, together with the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists. Every result goes under `build/`, which may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: release 1.1's lock, design and testbench, release 1.2's design, testbench and coverage at both levels, the partition's flow through placement with its placed netlist's equivalence to the RTL, early sign-off of both levels, the floorplan and scan targets and the partition's ECO edit with its proof, and for release 2.0 the top's design, testbench and coverage with the mutants of the whole design (without the extra bench's long runs), the proofs of the changed top units (`make prove-release2`), the gated partition through placement with its equivalence proof, the gated top's synthesis, the gating check and early sign-off of both levels and the partition's floorplan and scan targets, and for release 2.1 the partition through placement with its equivalence proof, the top's synthesis, the gating check, early sign-off of both levels and the partition's floorplan and scan targets |
| `make` | both levels of release 1.1 from RTL to GDS with their netlists, LEF and per-corner Liberty views (about 2 minutes on eight threads) |
| `make eco` | the partition's release 1.2 ECO on a copy of its released database, with its proof, GDS and views, and `make eco-top` merges the released top with it |
| `make release2` | both levels of release 2.0, with register clock gating, to GDS with their views, in `build/ring_conc_r2` and `build/vbc_hub_r2`: the partition from the release 1.2 sources, the top from them with the units of `release2/rtl` copied over (`make r2-sources`, into `build/r2/src`) |
| `make release21` | both levels of release 2.1 at the 7.5 ns core period to GDS with their views, in `build/ring_conc_133` and `build/vbc_hub_133`, from release 2.0's sources (copied to `build/r21/src` by `make r21-sources`) |
| `make signoff` | release 1.1's levels, the release 1.2 ECO and both levels of releases 2.0 and 2.1 from a clean checkout, the whole sign-offs of `ring_conc_eco`, `vbc_hub_eco`, `ring_conc_r2`, `vbc_hub_r2`, `ring_conc_133` and `vbc_hub_133` in turn, then the project's own checks on the release 2.0 and 2.1 layouts and the generated documents of both under `runs/` |
| `make project-checks` | the project's own checks on the release 2.0 layouts (scan shift through every chain, the four-state reset run, floorplan targets, clock insertion, skew and flat timing, clock slew, TopMetal2 spacing, clock alignment at the gate level without and with the routed delays, equivalence of the final netlists with their release's RTL, the gating check and the proofs of the changed top units, about 2 minutes on 4 threads), then the ECO's own checks on release 1.2 (its final netlist against the patched RTL and its frozen exceptions against its patch) |
| `make project-checks-133` | the same own checks on the release 2.1 layouts, with the 2.1 constraints and period, in `build/checks_133` and `build/measure_133` |
| `make checks-broken` | every own check against a damaged input made from the release 2.0 layouts, each of which must fail, the proofs of the changed top units against damaged copies (`make prove-release2-broken`), and then the own checks against damaged inputs from the release 2.1 layouts (`make checks-broken-133`) |
| `make parasitics` | each level's release 2.0 final layout extracted at maximum, nominal and minimum RC |
| `make handoff` | the hand-off set of each release 2.0 level under `build/handoff/` with its manifest ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-check` | the hand-off constraints timed in plain timing sessions against the slack of the release 2.0 sign-off |
| `make reports` | the crossing report, the worst paths and the layer densities of release 2.0 under `build/documents/`, copied into `runs/`, and the layout pictures |
| `make reports-133`, `make handoff-133` | the same documents and pictures of release 2.1 (`runs/*_133.rst`, `runs/images/*_133_layout.png`), and release 2.1's hand-off set under `build/handoff_133/` with its check |
| `make cases` | regenerates the testbench's cases from the reference model |
| `make bench-misses` | the runs of the release 1.1 testbench that its frozen RTL fails (its listed misses), in the simulator, and fails while they do |
| `make bench-released-restart` | the release 1.2 testbench's `resets` run on the release 1.1 RTL with the start assertions, which must stop on one of them |

Stages rerun only when their inputs' contents change. `THREADS` pins the thread count (default 8).

Release 1.2 starts from release 1.1, whose frozen RTL, testbench and scripts are unchanged, so `make` still rebuilds its layouts. The RTL and testbench changes of release 1.2 are patches in `eco/`, applied to copies under `build/eco/src`, and `make eco` edits a copy of the released partition database and reroutes the touched nets ([runs/r11-partition-eco.rst](runs/r11-partition-eco.rst)). `make signoff` signs release 1.2 off with `signoff/ring_conc_eco.toml` and `signoff/vbc_hub_eco.toml`, each with the same locked limits and a `[frozen]` table against its released database. Release 1.1's own sign-off configurations have left `make signoff`, because release 1.2 supersedes it, but `make signoff-ring_conc` and `make signoff-vbc_hub` still sign its layouts off by hand.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its units, pipelines, floorplan and clock distribution
- [doc/interface.rst](doc/interface.rst): ports, frames, records, commands, registers, access order and resets
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and every timing exception
- [doc/integration.rst](doc/integration.rst): what the chip provides and receives
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and in the release 1.2 ECO, 2.0 and 2.1 plans, their fixes and the tests that cover them
- [doc/release_notes.rst](doc/release_notes.rst): what each release holds and changed, how it was signed off, its figures and what it left open
- [eco/](eco/): the release 1.2 patches of the partition's RTL and of the testbench
- [release2/rtl/](release2/rtl/): the release 2.0 top units `cmd_dist` and `rec_buffer`, which the build copies over release 1.2's
- [tests/release2/README.rst](tests/release2/README.rst): the proofs of those units against release 1.2's, with their assumptions
- [runs/](runs/runs.rst): the runs table and the record of each run that decided something
- [runs/crossings.rst](runs/crossings.rst): every register pair between clk_core and a divided clock, generated from the release 2.0 layouts
- [runs/paths.rst](runs/paths.rst): the worst paths of each level, mode and corner, generated from the release 2.0 layouts
- [runs/density.rst](runs/density.rst): each layer's density against the kit's density rules, generated from the release 2.0 layouts
- [runs/crossings_133.rst](runs/crossings_133.rst), [runs/paths_133.rst](runs/paths_133.rst) and [runs/density_133.rst](runs/density_133.rst): the same for the release 2.1 layouts
- [tests/mutants/README.rst](tests/mutants/README.rst): what shows each mutant that the benches once missed

The first line of each generated document names the commit it was made at, and any files of the checkout outside `runs/` that differed from it.
