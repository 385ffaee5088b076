# Othrys-VBC submodule link hub

Othrys-VBC is the submodule link hub of an HVDC valve-base controller ASIC. One hub serves one converter arm of up to 512 submodules over four fiber rings. It deframes and checks every submodule's sample, keeps an eight-sample history of each, moves all samples to the arm's common instant and hands the aligned record, with the arm's voltage sum and extremes, to the valve controller. It carries the valve controller's firing commands back out over the rings. The block is built in IHP SG13G2 as a top level `vbc_hub` holding four copies of the hardened partition `ring_conc`, with divide-by-2 and divide-by-4 clocks made on the block.

![vbc_hub 2.3 layout, rendered from its GDS](runs/images/vbc_hub_23_layout.png)

The release 2.3 top with its spare groups marked ([2.3 partition](runs/images/ring_conc_23_layout.png), [2.0 top](runs/images/vbc_hub_layout.png)).

## Targets and results

Figures come from the working folder and again from a clean checkout of the signed-off commit. Setup is timed at the slow corner (1.08 V, 125 C, maximum RC) and hold at the fast corner (1.32 V, -40 C, minimum RC), with 5% on-chip variation. Every limit in nanoseconds holds for both grades, and release 2.3 is the 133 MHz grade.

| Target | Limit | ring_conc 2.0 | ring_conc 2.3 | vbc_hub 2.0 | vbc_hub 2.3 |
|---|---|---|---|---|---|
| Runs, commit | | R17, R18 `158f48f` | R23, R24 `bd2e5ef` | R17, R18 `158f48f` | R23, R24 `bd2e5ef` |
| Core clock period (ns) | | 8.333 | 7.5 | 8.333 | 7.5 |
| Setup / hold slack, every mode (ns) | >= 0 | +0.095 / +0.100 | +0.243 / +0.090 | +0.475 / +0.059 | +0.548 / +0.080 |
| Flat setup / hold (ns) | >= 0 | | | +0.477 / +0.026 | +0.243 / +0.046 |
| Latest sinks from the `clk_core` pin (ns) | partition 5.1, top 3.0 | 3.154 | 3.387 | 2.935 | 2.989 |
| Spread of a clock at one level, flat (ns) | <= 0.6 | 0.255 | 0.558 | 0.313 | 0.459 |
| Pair skew, flat, one domain / clk_core to divided (ns) | <= 0.6 | | | 0.380 / 0.394 | 0.499 / 0.388 |
| Divided-clock edges from clk_core sinks, routed (ns) | <= 0.6 | 0.522 | 0.532 | 0.248 | 0.437 |
| Slot to history latency | <= 5 clk_ring cycles | 4 | 4 | | |
| Strobe to last record write | <= 300 clk_core cycles | 275 | 275 | | |
| Present results missing from records | 0 | 0 | 0 | | |
| Die area, within the RTL-freeze outline (um2) | 1,204,362 / 6,530,309 | 1,185,195 | 1,187,184 | 6,402,161 | 6,427,592 |
| Clock network and registers (mW) | 2.0: <= 13.5 / 18.4 | 12.56 | 14.17 | 11.67 | 14.10 |
| Power (mW) | 2.0: < 21.38 / 115.27, 2.3: <= 16.5 / 82.1 | 13.49 | 15.34 | 67.20 | 77.24 |
| Registers behind inferred clock gates | each bank of 3 or more bits loaded in its own domain | 2,230 of 4,624 | 2,230 of 4,624 | 3,658 of 4,426 | 3,622 of 4,482 |
| Spare groups, worst distance from a cell (um) | <= 150 | | 60, 132.9 | | 128, 148.0 |
| Partition starting utilization | 53% | 53.0% | 53.0% | | |
| Channels between partitions (um) | <= 40 | | | 37.8 | 37.8 |
| Static IR drop per rail | <= 1.5% a level | 0.03% | 0.04% | 0.07% | 0.08% |
| TopMetal2 wide-line spacing | 5 um | | | no wide line | no wide line |
| Mutants caught by the bench, of 30 / of 20 control | >= 85% / 70% | 27 / 18 | 27 / 18 | 28 / 18 | 28 / 16 |

## Releases

Release 2.3 is current and supersedes 2.2. Each release is named by the commit that its clean run signed off and the one that completed its records, and the [release notes](doc/release_notes.rst) give its contents, build, figures and open items.

| Release | Signed off at | Records completed at | Run | What it holds |
|---|---|---|---|---|
| 1.0 | `4286a18` | `8204bba` | [R08](runs/r08-release-1.0.rst) | both levels, with the hand-off set |
| 1.1 | `b88bdb9` | `4b5775e` | [R10](runs/r10-release-1.1.rst) | 1.0's layouts, a stronger testbench |
| 1.2 | `3016e38` | `10ec627` | [R14](runs/r14-release-1.2-random-start.rst) | the partition's functional ECO |
| 2.0 | `158f48f` | `47a566c` | [R18](runs/r18-release-2.0-signed-off.rst) | register clock gating at both levels |
| 2.1 | `74ef232` | `d38e1c3` | [R20](runs/r20-release-2.1-signed-off.rst) | release 2.0 at a 7.5 ns core period |
| 2.2 | `2dbb451` | `fa3ee54` | [R22](runs/r22-release-2.2-signed-off.rst) | release 2.1 with spare cells for metal-only fixes |
| 2.3 | `bd2e5ef` | `e8953a1` | [R24](runs/r24-release-2.3-signed-off.rst) | four function repairs, the partition as an ECO on 2.2's |

## Open items

- Strobes must be 304 clk_core cycles apart or more and results taken every cycle, since a running lane restarts without clearing ([spec](doc/spec.rst)).
- The partition's mutant 90 is proved equivalent only with idle starts, and the top's 31 and 102 not at all ([mutants](tests/mutants/README.rst)).
- The 2.3 top's released bench catches 16 of 20 control mutants, and the repairs' cases two more.
- The 2.0 top's sinks keep 0.065 ns to their limit, so an ECO clock buffer there must come from its tree's padding ([spec](doc/spec.rst)).
- The 2.3 top keeps 0.011 ns to its 3.0 ns insertion limit and 2.0 um to the 150 um spare rule ([R23](runs/r23-release-2.3-closure.rst)).
- The 2.3 repairs' runs are an own check and an extra bench, since sign-off's bench is full ([tests](tests/release23/README.rst)).
- Three small top banks (36 bits) stay ungated against the rule ([notes](doc/release_notes.rst), 2.0).
- The 2.0 `rec_buffer` proof rests partly on an argument ([proofs](tests/release2/README.rst)).
- No fill, so most layers are below the density minimums ([densities](runs/density.rst)).
- No glitch check on clocks and resets ([tools](tools/README.rst)).
- CI's mutant check leaves out the extra bench's long runs ([notes](doc/release_notes.rst), 2.0).

## Building and checking

The project needs its sign-off command, `signoff`, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst). Results go under `build/`, which may be a link. Stages rerun only when their inputs' contents change, and `THREADS` sets the thread count (default 8).

`make signoff` rebuilds everything from a clean checkout: release 1.1's levels, the 1.2 ECO, release 2.0, the 2.2 partition and release 2.3, the six whole sign-offs of releases 1.2, 2.0 and 2.3 in turn, and the own checks and documents of the 2.0 and 2.3 layouts. `make release21` and `make release22` still build releases 2.1 and 2.2. Every released GDS comes out again byte for byte. `SIGNOFF_FLAGS=--release` applies the release bars.

`make ci` runs the landing checks:

- the generated cases and the locked limits
- the design and testbench of release 1.1, and of 1.2 and the 2.0 top with coverage
- the mutants of the whole design at the 2.0 top, without the extra bench's long runs
- for 1.1 and 2.0, the partition through placement and its equivalence proof, the top's synthesis, early sign-off of both levels, the partition's floorplan and scan targets, and for 2.0 the gating check
- for 2.3, the repaired design and bench, the repairs' runs on 2.3 and 2.2, the partition's ECO with its proof and frozen list, the top's synthesis, the gating check and early sign-off of both levels
- the ECO edit and the changed 2.0 top units, with their proofs

| Command | What it does |
|---|---|
| `make` | release 1.1's levels to GDS with their views |
| `make eco`, `make eco-top` | the 1.2 ECO of the partition, and the top merged with it |
| `make release2`, `make release21`, `make release22`, `make release23` | release 2.0, 2.1, 2.2 or 2.3 to GDS with its views |
| `make project-checks`, `make project-checks-23`, `make checks-broken` | the [own checks](runs/runs.rst) of the 2.0, 1.2 and 2.3 layouts, and each on a damaged input, where it must fail |
| `make cases` | the testbench's cases, from the reference model |

## Documents

The design is described in [doc/spec.rst](doc/spec.rst), its ports in [doc/interface.rst](doc/interface.rst), its timing in [doc/constraints.rst](doc/constraints.rst) and its integration in [doc/integration.rst](doc/integration.rst). [doc/design_review.rst](doc/design_review.rst) holds the faults found in the plans and their fixes. [runs/runs.rst](runs/runs.rst) lists the runs and records, beside the reports of the 2.0 layouts ([crossings](runs/crossings.rst), [paths](runs/paths.rst), [densities](runs/density.rst)) and of 2.3 ([crossings](runs/crossings_23.rst), [paths](runs/paths_23.rst), [spare reach](runs/reach_23.rst), [densities](runs/density_23.rst)).
