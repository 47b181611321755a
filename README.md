# Slough-TSF

Slough-TSF is the track-segment finder of a TPC readout concentrator, in
IHP SG13G2 at 137 MHz. It takes four sorted cluster streams, one per readout
sector, tests each cluster against the hits of the two previous pad rows,
extends or starts a candidate with a fixed-point helix-fit update, and sends
the finished segments on one AXI4-Stream. Each sector has a slice
(`tsf_slice`, four SRAM macros), a hardened partition placed four times under
the top (`tsf_top`), which holds the cluster distributor, the segment merger,
the APB registers, the memory BIST controller and a TAP. A 160 MHz grade
(`tsf_slice_160`, `tsf_top_160`) and a low-power build of the 137 MHz part
(`tsf_slice_lp`, `tsf_top_lp`) are laid out anew in the same outlines, pins
and supply taps. A 512-entry derivative (`tsf_slice_512`, `tsf_top_512`)
on the 512-word SRAM macros has outlines of its own.

![Top-level layout](runs/17_top_final.png)

**Release 1.3** is commit `3d93725` and is signed off. It holds release 1.0
(commit `0f2ebe6`), revision 2 of the top (`tsf_top_eco1`, release 1.1,
commit `43ef6d1`), the 160 MHz grade (release 1.2, commit `ddad9e5`) and
the low-power build. All seven configurations gave `SIGNOFF PASS` under
`signoff run --release` from a clean checkout (run 14,
`runs/14_release_1_3.rst`). The history of the releases, with their
verdicts, closed items and every figure, is in
[Slough-TSF releases](doc/releases.rst).

## Repairs after release 1.3

The sources at this commit carry five repairs in every configuration, so
no release includes them yet: the search tests the three hits nearest to a
cluster instead of the first three from four pads left of it, the refill
serves the row whose hits the next clusters need, the TAP updates the BIST
request and the instruction on the falling edge of `tck`, the TAP starts
each BIST status handshake so that a short core reset can no longer change
the snapshot while the TAP loads it, and the release of `trst_n` is timed
as recovery and removal against `tck`. Each has a testbench set or check
that fails before the repair (run 17, `runs/17_repairs.rst`). All nine
levels were laid out anew in their frozen outlines, and revision 2 again
as a metal-only patch of the new release top.

Run 18 (`runs/18_signoff.rst`) signed every level off on these sources.
On the way the low-power build gained a clock gate on each search lane, so
that it stays within its power and energy goals with the larger search,
its top's tree keeps each sink cluster within 220 um, and the derivative
advances port B of its bucket SRAMs by 0.32 ns instead of 0.40 ns, so that
its flat skew stays within 0.7 ns. The verdicts at this commit are given
in the following table, with setup slack at the slow corner and hold at
the fast corner from the sign-off command.

| Level | Verdict | Setup, hold |
|---|---|---|
| `tsf_slice` | SIGNOFF PASS | +0.849, +0.119 ns |
| `tsf_top` | SIGNOFF PASS | +0.881, +0.059 ns |
| `tsf_top_eco1` | SIGNOFF PASS | +0.837, +0.059 ns |
| `tsf_slice_160` | SIGNOFF PASS | +0.147, +0.108 ns |
| `tsf_top_160` | SIGNOFF PASS | +0.684, +0.081 ns |
| `tsf_slice_lp` | SIGNOFF PASS | +0.449, +0.117 ns |
| `tsf_top_lp` | SIGNOFF PASS | +0.867, +0.054 ns |
| `tsf_slice_512` | SIGNOFF PASS | +0.109, +0.114 ns |
| `tsf_top_512` | SIGNOFF PASS | +0.756, +0.081 ns |

These come from one `make signoff` from a clean checkout of commit
`1e2d534`, which rebuilt every level from RTL, and the own checks of every
configuration passed in the same run (run 18, section 7). The hand-off
views of release 1.0's levels, revision 2, the grade and the low-power
build were written and read back from the same checkout (`make handoff`,
`handoff-eco1`, `handoff-160`, `handoff-lp`, each PASS).

## Targets and results

The main targets of the specification are given against the figures of
run 18 in the following table. Slack is at the slow corner with 5% derate,
hold at the fast corner. The grade's core clock is 6.25 ns, and the
low-power build has goals on the workload's power and energy. The
released layouts' figures and every other target are in Slough-TSF
releases, section 6.

| Target | Limit | Release 1.0 levels | Revision 2 | 160 MHz grade | Low-power build |
|---|---|---|---|---|---|
| Slice setup, hold slack | >= 0 | +0.849, +0.119 ns | the same | +0.147, +0.108 ns | +0.449, +0.117 ns |
| Top setup, hold slack | >= 0 | +0.881, +0.059 ns | +0.837, +0.059 ns | +0.684, +0.081 ns | +0.867, +0.054 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.573, 0.343 ns | 3.572, 0.344 ns | 3.576, 0.475 ns | 3.777, 0.597 ns |
| Cluster accepted to state written | <= 14 cycles | 12 | 12 | 12 | within 14 |
| Throughput against the formula | >= 100% | 100.0% | 100.0% | 100.0% | 100.0% |
| Top IR drop at workload power (VDD) | <= 0.8% | 0.547% | 0.547% | 0.621% | 0.477% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.862% | 0.862% | 0.975% | 0.731% |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Mutants caught, slice and top (by the own bench alone, which binds at a release) | >= 26 of 30 | 28 (24), 29 (27) | 28 (24), 29 (27) | 28 (24), 29 (27) | 28 (23), 28 (26) |
| Lines, branches covered by the own bench | >= 90% | 99.6, 99.3%; 99.7, 99.2% | 99.7, 99.2% (top) | 99.6, 99.3%; 99.7, 99.2% | 99.6, 99.0%; 99.7, 99.1% |
| Workload power, slice and top | <= 39.0, <= 170.8 mW (low-power build) | 43.18, 188.88 mW | the same | 50.86, 222.11 mW | 38.13, 166.71 mW |
| Workload energy, slice and top | <= 2,452, <= 10,733 nJ (low-power build) | 2,714, 11,870 nJ | the same | 2,736, 11,951 nJ | 2,396, 10,477 nJ |

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's macro views are abstract.

## Closed and open

Every target above is met by the sources at this commit, with sign-off
and the own checks of every configuration (run 18), but for the slices'
mutants caught by the own bench alone, which bind only at a release.
Revision 2 met its metal-only goals again on the new release top (no cell
added, removed, moved or resized). The repaired sources have not yet been
through `signoff run --release` or a release.

Still open are the kit's recommended 5 um TopMetal2 spacing, which the
grade's ring does not fit, the mutant of the control draw that changes
throughput only, the nine nets that the router moved aside for revision
2's routes in release 1.1, and the items of the Slough-TSF integration
notes, sections 9 to 12, whose figures are in Slough-TSF releases, section
7. The port-timing tables of the integration notes give the released
layouts' figures, not those of run 18. The design's own bench alone
catches 80.0% of the release and grade slices' general mutant draw, 76.7%
of the low-power slice's and 83.3% of the derivative slice's, below the
85% that `--release` requires, since mutants such as slice mutant 21 are
caught only by the inner-check bench (Slough-TSF design review, section
15).

## 512-entry derivative

The derivative serves the inner readout sectors, whose rows carry up to
twice the hits. It is revision 2's function without the low-power build's
gates, on the kit's 512-word SRAM macros at 137 MHz, in new outlines (the
Slough-TSF specification, section 12). Its levels are `tsf_slice_512` and
`tsf_top_512`, its changes are patches in `derivative/` that `make
d512-source` applies to a copy of revision 2's sources, and its sign-off
configurations are `signoff/tsf_slice_512.toml` and
`signoff/tsf_top_512.toml`. No release includes it yet.

Its RTL is frozen at commit `2a4aab3`, with a slice die of 1,364.16 x
1,625.40 um (core 1,354.56 x 1,610.28 um) and a top die of 5,687.52 x
1,897.56 um (core 5,627.04 x 1,837.08 um). Its first full pass (run 15,
`runs/15_derivative_first_pass.rst`) and its layouts with the repairs of
run 17 (run 18) gave the figures in the following table. Both levels gave
`SIGNOFF PASS` in both, and `make checks-512` passed.

| Target | Limit | Run 15 | Run 18 |
|---|---|---|---|
| Slice setup, hold slack | >= 0 | +0.084, +0.102 ns | +0.109, +0.114 ns |
| Top setup, hold slack | >= 0 | +0.775, +0.068 ns | +0.756, +0.081 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.857, 0.631 ns | 3.964, 0.536 ns |
| Registers' own flat spread (largest SRAM advance) | 0.28 ns planned | 0.392 ns (0.540 ns) | 0.300 ns (0.396 ns) |
| Throughput, derivative's and revision 2's workload | >= 100% | 100.0%, 100.0% | 100.0%, 100.0% |
| Slice, top IR drop at workload power (VDD) | <= 0.5%, <= 1.1% | 0.152%, 0.624% | 0.166%, 0.642% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.971% | 1.011% |
| Mutants caught, slice and top | >= 26 of 30 | 29, 29 (run 16) | 28 (25), 29 (27) |
| Cells, slice and top | <= 50,000, <= 20,000 | 27,191, 9,060 | 28,446, 9,074 |

The slice's surviving mutants of run 15 are answered (run 16,
`runs/16_derivative_mutants.rst`): mutants 7 and 21 are caught by the
inner-check bench, which the slice's mutant run includes, and mutants 18
and 91 are proved equivalent by `make mutant-formal-512`.

Open: the run of `signoff run --release` with the outlines in the
specification's limits, the registers' flat spread over the plan's 0.28 ns,
and the control mutant 109 (throughput only) as in release 1.1.

## Building and testing

`.ci/run` installs what is missing, checks that the design tools are
present and runs `make ci`, the test command. A stage is redone when the
content of its inputs changes, and `build/` may be a link elsewhere.

| Command | What it does |
|---|---|
| `make ci` | Model tests, the testbenches, mutants and coverage through sign-off, the mutant proofs, the slice flow through placement with its equivalence, early sign-off and floorplan checks of every level and the own checks' bad inputs |
| `make gds-slice`, `make gds-top` | A level from RTL to a filled GDS (`-160` and `-lp` for the grade and the low-power build) |
| `make eco1`, `make lp-source` | Revision 2's metal-only patch, and the low-power build's patched sources |
| `make d512-source`, `make bench-512`, `make gds-slice-512`, `make gds-top-512`, `make signoff-512`, `make checks-512`, `make sram-report-512` | The derivative's patched sources, its testbench, its layouts, their sign-off and own checks, and its SRAM clock advances |
| `make bench`, `make mutants`, `make model` | Testbench, mutants and coverage, model tests (`bench-eco1`, `bench-160`, `bench-lp` for the variants) |
| `make signoff` | Every level rebuilt to GDS, the sign-off command on each and the own checks of every top, as two sides that run at once |
| `make checks` | The own checks (`-eco1`, `-160`, `-lp` for the variants) |
| `make handoff` | Hand-off views of both levels, each read back, in `build/handoff` (`-eco1`, `-160`, `-lp` for the variants) |
| `make antenna-strict`, `make ir-spread` | The stricter antenna deck on the top, and the top's drop with spread slice loads |
| `make mutant-proof`, `make mutant-proof-lp`, `make mutant-formal-512` | The proofs of the surviving mutants that are equivalent (`make mutant-formal-512-quick`, which CI runs, leaves out the 40-minute proof of the derivative's mutant 18) |
| `make power-analysis`, `make sram-report-160` | Workload power by unit and register group, and the grade's SRAM clock advances |
| `make trst-timing` | The release of `trst_n` as recovery and removal against `tck` at every TAP register, on the synthesized top |

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` signs
  the design off, and the project neither wraps nor repeats its checks.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs.
- OpenROAD and KLayout (pictures and the GDS merge), SymbiYosys with Yosys,
  Yices and ABC (the mutant proofs in `tests/formal`), Python 3 with NumPy,
  GNU make.
- The IHP SG13G2 kit under `$PDK_ROOT`.
