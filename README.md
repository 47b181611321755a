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

![Top-level layout](runs/19_top_final.png)

**Release 1.3** is commit `3d93725` and is signed off. It holds release 1.0
(commit `0f2ebe6`), revision 2 of the top (`tsf_top_eco1`, release 1.1,
commit `43ef6d1`), the 160 MHz grade (release 1.2, commit `ddad9e5`) and
the low-power build. All seven configurations gave `SIGNOFF PASS` under
`signoff run --release` from a clean checkout (run 14,
`runs/14_release_1_3.rst`). The history of the releases, with their
verdicts, closed items and every figure, is in
[Slough-TSF releases](doc/releases.rst).

## Changes after release 1.3

The sources at this commit carry, in every configuration, five repairs and
three later changes, so no release includes them yet. The repairs (run 17,
`runs/17_repairs.rst`) make the search test the three hits nearest to a
cluster, make the refill serve the row whose hits the next clusters need,
move the TAP's BIST request and instruction update to the falling edge of
`tck`, let the TAP start each BIST status handshake, and time the release
of `trst_n` as recovery and removal against `tck`.

The later changes (run 19, `runs/19_single_row.rst`) are these. A row whose
previous rows hold stored hits in one of them only now has that row queued
over both windows' sixteen entries, so that a row of 86 clusters over 128
hits takes its formula's 92 cycles, where it took 132 (testbench set
`one_previous`). The specification's refill term counts the cycles that the
queue rules give a row in place of its late clause, so that it grants no
cycle to rows that run within the plain count. The slices are synthesized
at the highest effort and hold their window heads and tails as indices, so
that every slice starts within 52 +- 1% in its frozen outline with the
release's margin.

All nine levels were laid out anew in their frozen outlines, revision 2
again as a metal-only patch of the new release top. The verdicts at this
commit are given in the following table, with setup slack at the slow
corner and hold at the fast corner from the sign-off command (run 19).

| Level | Verdict | Setup, hold |
|---|---|---|
| `tsf_slice` | SIGNOFF PASS | +0.610, +0.116 ns |
| `tsf_top` | SIGNOFF PASS | +0.926, +0.063 ns |
| `tsf_top_eco1` | SIGNOFF FAIL, goals only (54 nets rerouted, at most 53) | +0.630, +0.063 ns |
| `tsf_slice_160` | SIGNOFF PASS | +0.190, +0.131 ns |
| `tsf_top_160` | SIGNOFF PASS | +0.559, +0.065 ns |
| `tsf_slice_lp` | SIGNOFF PASS | +0.379, +0.113 ns |
| `tsf_top_lp` | SIGNOFF PASS | +1.149, +0.044 ns |
| `tsf_slice_512` | SIGNOFF PASS | +0.133, +0.106 ns |
| `tsf_top_512` | SIGNOFF PASS (`checks-512` not run in run 19) | +0.668, +0.082 ns |

These come from `make signoff` runs with `--record` from clean checkouts
(run 19, section 6): the grade's levels at commit `63f7baf`, the release's
levels, revision 2 and the low-power build at `3b77672` after the release
slice's clock-tree setting, and the derivative at `2d1d531` after its own.
The own checks of each configuration passed in the same runs (`checks`,
`checks-eco1`, `checks-160`, `checks-lp`). The hand-off views of release
1.0's levels, revision 2, the grade and the low-power build were written
and read back from the same checkouts (`make handoff`, `handoff-eco1`,
`handoff-160`, `handoff-lp`, each PASS).

## Targets and results

The main targets of the specification are given against the figures of
run 19 in the following table. Slack is at the slow corner with 5% derate,
hold at the fast corner. The grade's core clock is 6.25 ns, and the
low-power build has goals on the workload's power and energy. The
released layouts' figures and every other target are in Slough-TSF
releases, section 6.

| Target | Limit | Release 1.0 levels | Revision 2 | 160 MHz grade | Low-power build |
|---|---|---|---|---|---|
| Slice setup, hold slack | >= 0 | +0.610, +0.116 ns | the same | +0.190, +0.131 ns | +0.379, +0.113 ns |
| Top setup, hold slack | >= 0 | +0.926, +0.063 ns | +0.630, +0.063 ns | +0.559, +0.065 ns | +1.149, +0.044 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.465, 0.417 ns | 3.465, 0.418 ns | 3.522, 0.446 ns | 3.784, 0.485 ns |
| Cluster accepted to state written | <= 14 cycles | 12 | 12 | 12 | within 14 |
| Throughput against the formula | >= 100% | 100.0% | 100.0% | 100.0% | 100.0% |
| Slice starting utilization in the frozen outline | 52 +- 1% | 52.4% | the same | 52.8% | 52.6% |
| Top IR drop at workload power (VDD) | <= 0.8% | 0.538% | 0.538% | 0.621% | 0.477% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.830% | 0.830% | 0.959% | 0.740% |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Mutants caught, slice and top (by the own bench alone, which binds at a release) | >= 26 of 30 | 28 (27), 28 (26) | 28 (27), 28 (26) | 28 (27), 28 (26) | 28 (26), 27 (25) |
| Lines, branches covered by the own bench | >= 90% | 99.6, 99.3%; 99.7, 99.3% | 99.7, 99.3% (top) | 99.6, 99.3%; 99.7, 99.3% | 99.6, 99.1%; 99.7, 99.1% |
| Workload power, slice and top | <= 39.0, <= 170.8 mW (low-power build) | 43.28, 189.12 mW | the same | 50.95, 222.38 mW | 37.96, 166.00 mW |
| Workload energy, slice and top | <= 2,452, <= 10,733 nJ (low-power build) | 2,720, 11,885 nJ | the same | 2,741, 11,965 nJ | 2,386, 10,432 nJ |

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's macro views are abstract.

## Closed and open

Every target above is met by the sources at this commit, with sign-off
and the own checks of every configuration (run 19), but for revision 2's
metal-only patch, which rerouted 54 nets on the new release top against
its bound of 53 (listed in `signoff/pending`), so `tsf_top_eco1` is not
signed off at this commit, and `checks-512`, which had not run on run 19's derivative layouts when
this was recorded (its top gave SIGNOFF PASS). The slice and top mutants that the own bench
alone catches bind only at a release. The changed sources have not been
through `signoff run --release` or a release.

The starting utilization is counted from the floorplan (cells and macros
over the core). The changes of run 19 bring every slice within 52 +- 1%
with the release's margin, where run 18's search had put the grade at
53.2% and the low-power slice at 53.1% with a margin of 1.5%.

Still open are the kit's recommended 5 um TopMetal2 spacing, which the
grade's ring does not fit, the mutant of the control draw that changes
throughput only, the nine nets that the router moved aside for revision
2's routes in release 1.1 (ten on run 19's top), and the items of the
Slough-TSF integration notes, sections 9 to 12, whose figures are in
Slough-TSF releases, section 7. The port-timing tables of the integration
notes give the released layouts' figures, not those of run 19. The two
mutants that survived run 19's mutant runs are caught by new windows of
the `straight` set, which ran after those runs, and the window-limit
mutant only in the forms that pin its bit for every read amount or for two
reads (run 19, section 5). The proof of the derivative's mutant 18 takes
40 minutes and runs outside CI. CI took 37 and 49 minutes on a machine
loaded with the sign-off runs, since the slices are now synthesized at the
highest effort, against 22.5 minutes before on an idle one.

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
run 17 (run 18) and its layouts of run 19 gave the figures in the
following table. Both levels gave `SIGNOFF PASS` in runs 15 and 18, and
`make checks-512` passed.

| Target | Limit | Run 15 | Run 18 | Run 19 |
|---|---|---|---|---|
| Slice setup, hold slack | >= 0 | +0.084, +0.102 ns | +0.109, +0.114 ns | +0.133, +0.106 ns |
| Top setup, hold slack | >= 0 | +0.775, +0.068 ns | +0.756, +0.081 ns | +0.668, +0.082 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.857, 0.631 ns | 3.964, 0.536 ns | not run |
| Registers' own flat spread (largest SRAM advance) | 0.28 ns planned | 0.392 ns (0.540 ns) | 0.300 ns (0.396 ns) | not run |
| Throughput, derivative's and revision 2's workload | >= 100% | 100.0%, 100.0% | 100.0%, 100.0% | 100.0%, 100.0% |
| Slice, top IR drop at workload power (VDD) | <= 0.5%, <= 1.1% | 0.152%, 0.624% | 0.166%, 0.642% | not run |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.971% | 1.011% | not run |
| Mutants caught, slice and top | >= 26 of 30 | 29, 29 (run 16) | 28 (25), 29 (27) | 29 (28), 29 (27) |
| Cells, slice and top | <= 50,000, <= 20,000 | 27,191, 9,060 | 28,446, 9,074 | 28,213, 9,074 |

The slice's surviving mutants of run 15 are answered (run 16,
`runs/16_derivative_mutants.rst`): mutants 7 and 21 are caught by the
inner-check bench, which the slice's mutant run includes, and mutants 18
and 91 are proved equivalent by `make mutant-formal-512`.

Open: `checks-512` on run 19's layouts, the run of
`signoff run --release` with the outlines in the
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
