# Othrys-VBC submodule link hub

Othrys-VBC is the submodule link hub of an HVDC valve-base controller ASIC. One hub serves one converter arm of up to 512 submodules over four fiber rings. It deframes and checks every submodule's sample, keeps an eight-sample history of each, moves all samples to the arm's common instant and hands the aligned record, with the arm's voltage sum and extremes, to the valve controller. It carries the valve controller's firing commands back out over the rings. The block is built in IHP SG13G2 as a top level `vbc_hub` holding four copies of the hardened partition `ring_conc`, with divide-by-2 and divide-by-4 clocks made on the block.

![vbc_hub layout, rendered from its GDS](runs/images/vbc_hub_layout.png)

The release 2.0 top, with the partitions along the west edge and the record SRAMs in the east column ([partition](runs/images/ring_conc_layout.png), [2.1 top](runs/images/vbc_hub_133_layout.png), [2.1 partition](runs/images/ring_conc_133_layout.png)).

## Targets and results

Figures come from the working folder ([R17](runs/r17-release-2.0-top-gating.rst), [R19](runs/r19-release-2.1-closure.rst)) and again from a clean checkout of the signed-off commit. Setup is timed at the slow corner (1.08 V, 125 C, maximum RC) and hold at the fast corner (1.32 V, -40 C, minimum RC), with 5% on-chip variation and the specification's uncertainties. Every limit in nanoseconds holds for both grades.

| Target | Limit | ring_conc 2.0 | ring_conc 2.1 | vbc_hub 2.0 | vbc_hub 2.1 |
|---|---|---|---|---|---|
| Runs, commit | | R17, R18 `158f48f` | R19, R20 `74ef232` | R17, R18 `158f48f` | R19, R20 `74ef232` |
| Core clock period (ns) | | 8.333 | 7.5 | 8.333 | 7.5 |
| Setup / hold slack, every mode (ns) | >= 0 | +0.095 / +0.100 | +0.257 / +0.084 | +0.475 / +0.059 | +0.324 / +0.066 |
| Flat setup / hold (ns) | >= 0 | | | +0.477 / +0.026 | +0.257 / +0.033 |
| Latest sinks from the `clk_core` pin (ns) | partition 5.1, top 3.0 | 3.154 | 3.282 | 2.935 | 2.920 |
| Spread of a clock at one level, flat (ns) | <= 0.6 | 0.255 | 0.341 | 0.313 | 0.400 |
| Pair skew, flat, one domain / clk_core to divided (ns) | <= 0.6 | | | 0.380 / 0.394 | 0.390 / 0.320 |
| Divided-clock edges from clk_core sinks, routed (ns) | <= 0.6 | 0.522 | 0.548 | 0.248 | 0.381 |
| Slot to history latency | <= 5 clk_ring cycles | 4 | 4 | | |
| Strobe to last record write | <= 300 clk_core cycles | 275 | 275 | | |
| Present results missing from records | 0 | 0 | 0 | | |
| Die area, within the RTL-freeze outline (um2) | 1,204,362 / 6,530,309 | 1,185,195 | 1,187,184 | 6,402,161 | 6,409,578 |
| Clock network and registers (mW) | 2.0: <= 13.5 / 18.4 | 12.56 | 14.26 | 11.67 | 13.19 |
| Power (mW) | 2.0: < 21.38 / 115.27, 2.1: <= 16.5 / 82.1 | 13.49 | 15.29 | 67.20 | 76.09 |
| Registers behind inferred clock gates | each bank of 3 or more bits loaded in its own domain | 2,230 of 4,624 | 2,230 of 4,624 | 3,658 of 4,426 | 3,658 of 4,426 |
| Partition starting utilization | 53% | 53.0% | 53.0% | | |
| Channels between partitions (um) | <= 40 | | | 37.8 | 37.8 |
| Static IR drop per rail | <= 1.5% a level | 0.03% | 0.03% | 0.07% | 0.09% |
| TopMetal2 wide-line spacing | 5 um | | | no wide line | no wide line |
| Mutants caught by the bench, of 30 / of 20 control | >= 85% / 70% | 27 / 18 | 27 / 18 | 28 / 18 | 28 / 18 |

## Releases

Release 2.1 is the current release. Each is named by the commit that its clean run signed off and the one that completed its records. The [release notes](doc/release_notes.rst) give each release's contents, build, sign-off, figures and open items.

| Release | Signed off at | Records completed at | Run | What it holds |
|---|---|---|---|---|
| 1.0 | `4286a18` | `8204bba` | [R08](runs/r08-release-1.0.rst) | both levels signed off, with the hand-off set |
| 1.1 | `b88bdb9` | `4b5775e` | [R10](runs/r10-release-1.1.rst) | the layouts of 1.0 and a stronger testbench |
| 1.2 | `3016e38` | `10ec627` | [R14](runs/r14-release-1.2-random-start.rst) | the partition's functional ECO for bank contention and lane restart |
| 2.0 | `158f48f` | `47a566c` | [R18](runs/r18-release-2.0-signed-off.rst) | register clock gating at both levels, with the top's command queues and written maps changed to be gated |
| 2.1 | `74ef232` | `d38e1c3` | [R20](runs/r20-release-2.1-signed-off.rst) | release 2.0 at a 7.5 ns core period |

## Open items

- Strobes must be at least 304 clk_core cycles apart and the result port taken every cycle, since a running lane restarts without clearing ([spec](doc/spec.rst), lane start).
- The partition's mutant 90 is proved equivalent only with idle starts, and the top's 31 and 102 not at all ([mutants](tests/mutants/README.rst)).
- The top's sinks keep 0.065 ns (2.0) and 0.080 ns (2.1) to their limit, so an ECO clock buffer there must come from its tree's padding ([spec](doc/spec.rst)).
- The partition's `cmd_ready` budget keeps 0.13 ns (2.0) and 0.04 ns (2.1) to the top's need ([constraints](doc/constraints.rst)).
- Three small top banks (36 bits) stay ungated against the rule ([notes](doc/release_notes.rst), 2.0).
- The 2.0 `rec_buffer` proof rests partly on an argument ([proofs](tests/release2/README.rst)).
- No fill is added, so most layers are below the kit's density minimums ([densities](runs/density.rst)).
- Glitches on clocks and resets are not checked in the equivalence proofs ([tools](tools/README.rst)).
- CI's mutant check leaves out the extra bench's long runs ([notes](doc/release_notes.rst), 2.0).

## Building and checking

The project needs its sign-off command, `signoff`, as installed on the design machine, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst). Results go under `build/`, which may be a link to a cache folder. Stages rerun only when their inputs' contents change, and `THREADS` sets the thread count (default 8).

`make signoff` rebuilds everything from a clean checkout. It builds release 1.1's levels, the 1.2 ECO and both levels of releases 2.0 and 2.1, runs their six whole sign-offs in turn, then the own checks and documents of the 2.0 and 2.1 layouts. Every released GDS comes out again byte for byte. `SIGNOFF_FLAGS=--release` applies the release bars.

`make ci` runs the landing checks:

- the generated cases and the locked limits
- the design and testbench of release 1.1, and of 1.2 and the 2.0 top with coverage
- the mutants of the whole design at the 2.0 top, without the extra bench's long runs
- for 1.1, 2.0 and 2.1, the partition through placement and its equivalence proof, the top's synthesis, early sign-off of both levels, the partition's floorplan and scan targets, and from 2.0 on the gating check
- the ECO edit and the changed 2.0 top units, with their proofs

| Command | What it does |
|---|---|
| `make` | release 1.1's levels to GDS with their views (about 2 minutes on eight threads) |
| `make eco`, `make eco-top` | the 1.2 ECO of the partition, and the released top merged with it |
| `make release2`, `make release21` | release 2.0 or 2.1 to GDS with its views |
| `make project-checks`, `make checks-broken` | the [own checks](runs/runs.rst) of the 2.0 and 1.2 layouts, and each on a damaged input, where it must fail |
| `make cases` | the testbench's cases, from the reference model |

## Documents

The design is described in [doc/spec.rst](doc/spec.rst), its ports in [doc/interface.rst](doc/interface.rst), its timing in [doc/constraints.rst](doc/constraints.rst) and its integration in [doc/integration.rst](doc/integration.rst). [doc/design_review.rst](doc/design_review.rst) holds the faults found in the plans and their fixes. [runs/runs.rst](runs/runs.rst) lists the runs and records, beside the reports of the 2.0 layouts ([crossings](runs/crossings.rst), [paths](runs/paths.rst), [densities](runs/density.rst)) and of 2.1 ([crossings](runs/crossings_133.rst), [paths](runs/paths_133.rst), [densities](runs/density_133.rst)).
