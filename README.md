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

![Top-level layout](runs/07_top_final.png)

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
as a metal-only patch of the new release top. Their sign-off is given in
run 17 and below; the releases' figures further down are those of the
released layouts.

The verdicts of run 17 are given in the following table, with setup slack
at the slow corner and hold at the fast corner from the sign-off command.

| Level | Verdict | Setup, hold (ns) | What failed |
|---|---|---|---|
| `tsf_slice` | SIGNOFF PASS, 29 passed | +0.849, +0.119 | none |
| `tsf_top` | SIGNOFF PASS, 30 passed | +0.881, +0.059 | none |
| `tsf_top_eco1` | not ended at this commit (run 17, section 4) | | |
| `tsf_slice_160` | SIGNOFF FAIL, 28 passed | +0.147, +0.108 | mutants (24 of 30), run before the window check joined its inner bench; run again alone with it, 27 of 30 |
| `tsf_top_160` | SIGNOFF FAIL, 29 passed | +0.684, +0.081 | levels (its slice's verdict) |
| `tsf_slice_lp` | SIGNOFF FAIL, 27 passed | +0.392, +0.110 | mutants (23 of 30, as for the grade), power 39.21 mW and energy 2,464 nJ against 39.0 mW and 2,452 nJ |
| `tsf_top_lp` | SIGNOFF FAIL, 27 passed | +0.960, +0.102 | power 170.86 mW and energy 10,738 nJ against 170.8 mW and 10,733 nJ, levels, and mutants (an old testbench copy) |
| `tsf_slice_512` | SIGNOFF PASS, 28 passed | +0.123, +0.135 | none |
| `tsf_top_512` | SIGNOFF PASS, 30 passed | +0.515, +0.076 | none |

The design is therefore not signed off at this commit. The low-power
build's power and energy goals are missed by 0.5% in the slice and 0.04%
at the top, because the repaired search adds about 8% of the slice's
cells; no recovery has been tried yet.

## Targets and results

The main targets of the specification are given against the signed-off
figures in the following table. Slack is at the slow corner with 5% derate,
hold at the fast corner. The grade's core clock is 6.25 ns, and the
low-power build has goals on the workload's power and energy. Every other
target is in Slough-TSF releases, section 6.

| Target | Limit | Release 1.0 | Revision 2 | 160 MHz grade | Low-power build |
|---|---|---|---|---|---|
| Slice setup, hold slack | >= 0 | +0.916, +0.095 ns | the same | +0.177, +0.133 ns | +0.416, +0.098 ns |
| Top setup, hold slack | >= 0 | +0.885, +0.101 ns | +0.878, +0.100 ns | +0.582, +0.065 ns | +0.847, +0.090 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.587, 0.342 ns | 3.585, 0.341 ns | 3.544, 0.369 ns | 3.749, 0.491 ns |
| Cluster accepted to state written | <= 14 cycles | 12 | 12 | 12 | within 14 |
| Throughput against the formula | >= 100% | 100.0% | 100.0% | 100.0% | 100.0% |
| Top IR drop at workload power (VDD) | <= 0.8% | 0.525% | 0.525% | 0.624% | 0.481% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.816% | 0.816% | 0.965% | 0.755% |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Mutants caught, slice and top | >= 26 of 30 | 27, 27 | 27, 27 | 27, 27 | 26, 26 |
| Lines, branches covered | >= 90% | 99.9%, 99.4% | the same | the same | 99.8%, 99.3% (slice) |
| Workload power, slice and top | <= 39.0, <= 170.8 mW (low-power build) | 42.42, 185.65 mW | the same | 49.73, 217.40 mW | 38.09, 166.08 mW |

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's macro views are abstract.

## Closed and open

Every target above and in Slough-TSF releases, section 6, is closed for
release 1.0, revision 2, the grade and the low-power build, with sign-off,
the own checks of every top and the hand-off views of each, read back.
Revision 2 met its metal-only goals (no cell added, removed, moved or
resized, 53 nets rerouted against a bound of 53).

The repairs of run 17 are not yet signed off at every level (see above).
Still open from the releases are the kit's recommended 5 um TopMetal2 spacing, which the
grade's ring does not fit, the mutant of the control draw that changes
throughput only, the nine nets that the router moved aside for revision 2's
routes, and the items of the Slough-TSF integration notes, sections 9 to
12. Their figures are in Slough-TSF releases, section 7.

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
`runs/15_derivative_first_pass.rst`, on the sources of commit `74225d4`,
whose final DEFs a clean checkout of `e5fa690` rebuilt exactly) gave the
figures in the following table. Both levels gave `SIGNOFF PASS`,
and `make checks-512` passed.

| Target | Limit | Derivative, run 15 |
|---|---|---|
| Slice setup, hold slack | >= 0 | +0.084, +0.102 ns |
| Top setup, hold slack | >= 0 | +0.775, +0.068 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.857, 0.631 ns |
| Registers' own flat spread (largest SRAM advance) | 0.28 ns planned | 0.392 ns (0.540 ns) |
| Throughput, derivative's and revision 2's workload | >= 100% | 100.0%, 100.0% |
| Slice, top IR drop at workload power (VDD) | <= 0.5%, <= 1.1% | 0.152%, 0.624% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.971% |
| Mutants caught, slice and top, run 16 (own bench alone) | >= 26 of 30 | 29 (27), 29 (27) |
| Cells, slice and top | <= 50,000, <= 20,000 | 27,191, 9,060 |

The slice's four surviving mutants of run 15 are answered (run 16,
`runs/16_derivative_mutants.rst`). Mutants 7 and 21 are caught by the
inner-check bench, which the slice's mutant run now includes, and mutants
18 and 91 are proved equivalent by `make mutant-formal-512`.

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
| `make mutant-proof`, `make mutant-proof-lp`, `make mutant-formal-512` | The proofs of the surviving mutants that are equivalent |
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
