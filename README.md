# Othrys-VBC submodule link hub

Othrys-VBC is the submodule link hub of an HVDC valve-base controller ASIC. One hub serves one converter arm of up to 512 submodules over four fiber rings. It deframes and checks every submodule's sample, keeps an eight-sample history of each, moves all samples to the arm's common instant and hands the aligned record, with the arm's voltage sum and extremes, to the valve controller. It carries the valve controller's firing commands back out over the rings. The block is built in IHP SG13G2 at a 120 MHz core clock, with divide-by-2 and divide-by-4 clocks made on the block, as a top level `vbc_hub` holding four copies of the hardened partition `ring_conc`.

![vbc_hub layout](runs/images/vbc_hub_final.png)

## Targets and results

Figures come from the sign-off runs and the project's own checks recorded in [runs/](runs/runs.rst), on the layouts that `make signoff` rebuilds at commit `b3719e1`. Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, with extracted parasitics, 5% on-chip variation and the specification's uncertainties.

| Target | Limit | ring_conc | vbc_hub | Run |
|---|---|---|---|---|
| Setup slack, both modes | >= 0 | +0.355 ns | +0.707 ns | R06 |
| Hold slack, both modes | >= 0 | +0.126 ns | +0.065 ns | R06 |
| Flat setup / hold across the hierarchy | >= 0 | | +0.462 / +0.066 ns | R05 |
| Insertion from the `clk_core` pin, top sinks | <= 3.0 ns | | 2.875 ns | R05 |
| Insertion from the `clk_core` pin, partition sinks | <= 5.1 ns | 3.010 ns | | R05 |
| Skew within a domain at each level | <= 0.6 ns | 0.168 ns | 0.213 ns | R05 |
| Skew at register pairs, flat, one domain | <= 0.6 ns | | 0.204 ns | R05 |
| Skew at clk_core to divided-clock pairs, flat | <= 0.6 ns | | 0.197 ns | R05 |
| Slot to history latency | <= 5 clk_ring cycles | 4 | | testbench, `latency` |
| Strobe to last record write | <= 300 clk_core cycles | 275 | | testbench, `workload` |
| Partition starting utilization | 53% | 53.0% | | R03 |
| Channels between partitions | <= 40 um | | 37.8 um | R04 |
| Static IR drop per rail | <= 1.5% a level | 0.03% | 0.09% | R06 |
| TopMetal2 wide-line spacing | 5 um | | no line over 5 um wide | R05 |
| Cells (synthesized, the top's own) | estimate 16,000 / 11,500 | 21,612 | 21,857 | R01, R03, R04 |

Both levels are signed off. One `make signoff` from a clean build at commit `b3719e1` rebuilt both levels from RTL to GDS and gave SIGNOFF PASS for `ring_conc` (29 checks) and for `vbc_hub` (31 checks, the partition's run included), and every one of the project's own checks passed (run R06). The RTL was frozen at commit `3766b99`. Nothing stands in a pending list.

The crossing report of every register pair between clk_core and a divided clock, with launch and capture insertion and slack at both corners, is written by `make report-crossings` to `build/reports/crossings_vbc_hub.rst`; its summary is in R05.

Known weaknesses of the tests: at one lane no run has a slot write take a history bank from a lane read, so that rule of the access order is specified but not exercised. The mutants that survive change nothing that a port shows in these runs: in the partition the snapshot gate's clock inverted, the write position without reset, one wait bound of the writer and one lane start condition (each planted by hand and compared cycle by cycle), and at the top a sent-command counter bit that needs 16,384 commands, the soft-reset stretch length (bounded only from below) and the lane read grant, which one lane never needs.

Not checked: metal density and fill (the kit's density rules run only on request, and TopMetal2 covers 16% of the top against the kit's 25% minimum, so fill is left to the chip), and glitches on clocks and resets in the equivalence proofs. Sign-off's figures rest on the kit's full SRAM timing views.

## Building and checking

The sign-off command `signoff` is needed, as installed on the design machine, together with the synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists. `build/` is where every result goes; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, testbench, coverage and mutants at both levels, the partition's flow through placement, equivalence of its placed netlist with the RTL, early sign-off of both levels, and the floorplan and scan targets |
| `make` | both levels from RTL to GDS with their netlists, parasitics, LEF and per-corner Liberty views, the hand-off set (about 2 minutes on eight threads) |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs, then the project's own checks |
| `make project-checks` | the project's own checks on the final layouts: scan shift through every chain, the four-state reset run, floorplan targets, clock insertion, skew and flat timing, clock slew, TopMetal2 spacing, clock alignment at the gate level, and equivalence |
| `make cases` | regenerates the testbench's cases from the reference model |

Stages rerun only when their inputs' contents change. `THREADS` pins the thread count (default 8).

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its units, pipelines, floorplan and clock distribution
- [doc/interface.rst](doc/interface.rst): ports, frames, records, commands, registers, access order and resets
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and every timing exception
- [doc/integration.rst](doc/integration.rst): what the chip provides and receives
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them
- [runs/](runs/runs.rst): the runs table and the record of each run that decided something
