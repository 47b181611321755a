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

![Top-level layout](runs/20_top_final.png)

**Release 1.3** is commit `3d93725` and is signed off. It holds release 1.0
(commit `0f2ebe6`), revision 2 of the top (`tsf_top_eco1`, release 1.1,
commit `43ef6d1`), the 160 MHz grade (release 1.2, commit `ddad9e5`) and
the low-power build. All seven configurations gave `SIGNOFF PASS` under
`signoff run --release` from a clean checkout (run 14,
`runs/14_release_1_3.rst`). The history of the releases, with their
verdicts, closed items and every figure, is in
[Slough-TSF releases](doc/releases.rst).

## Sources after release 1.3

The sources at this commit carry, in every configuration, changes that no
release includes yet. The search tests the three hits nearest to a
cluster, and each previous row has a ring of 2 LANES + 2 = 14 entries that
the refill fills at two hits a cycle, whatever the other row holds, giving
way to the other row when its own last hit lies 16 or more pads ahead of
the head word. A row therefore takes at most
`max(N, ceil(H / 2), R) + 6` cycles, with `R` the sum of
`c_k = max(1, ceil(m_k / 2))` over its clusters (the Slough-TSF
specification, section 4.4), and the testbench holds rows over one dense
and one sparse or empty previous row to that bound (sets `one_previous`
and `uneven`). The TAP takes its BIST request and instruction update on the
falling edge of `tck`, starts each BIST status handshake itself, and the
release of `trst_n` is timed as recovery and removal against `tck`. The
slices are synthesized at the highest effort. Runs 17 and 19 record the
earlier of these changes and run 20 (`runs/20_rings.rst`) the rings.

Every level was laid out anew in its frozen outline from this design, and
revision 2 again as a metal-only patch of the new release top. The
verdicts are given in the following table, with setup slack at the slow
corner and hold at the fast corner from the sign-off command (run 20).

| Level | Verdict | Setup, hold | Commit |
|---|---|---|---|
| `tsf_slice` | SIGNOFF PASS | +0.616, +0.031 ns | `79d6998` |
| `tsf_top` | SIGNOFF PASS | +0.775, +0.023 ns | `79d6998` |
| `tsf_top_eco1` | SIGNOFF PASS (50 nets rerouted, at most 53) | +0.775, +0.022 ns | `63ac08c` |
| `tsf_slice_160` | SIGNOFF PASS | +0.093, +0.108 ns | `2c272cc` |
| `tsf_top_160` | SIGNOFF PASS | +0.502, +0.083 ns | `2c272cc` |
| `tsf_slice_lp` | SIGNOFF PASS | +0.453, +0.093 ns | `79d6998` |
| `tsf_top_lp` | SIGNOFF PASS | +0.824, +0.101 ns | `79d6998` |
| `tsf_slice_512` | SIGNOFF PASS | +0.116, +0.125 ns | `79d6998` |
| `tsf_top_512` | SIGNOFF PASS | +0.676, +0.092 ns | `79d6998` |

Each configuration was laid out and signed off with `--record` from a
clean checkout of the commit given, in `make signoff-release`,
`signoff-160`, `signoff-lp` and `signoff-512` runs side by side, and
revision 2 again on the same layout once `63ac08c` had emptied
`signoff/pending`. The commits after `79d6998` change no layout input of
the release, the low-power build or the derivative: `09fb94f` and
`2c272cc` change the grade slice's settings and the SRAM clock advance,
whose steps for the derivative are unchanged, since it sets no bound on
overshoot and every one of its pins found a net with room, and
the others change documents, the formal proofs, the power probe and the
testbench's inner checks. The own checks passed in the same runs
(`checks`, `checks-eco1`, `checks-160`, `checks-lp` and `checks-512`), and
the hand-off views were written and read back (`make handoff`,
`handoff-eco1`, `handoff-160` and `handoff-lp`, each PASS).

## Targets and results

The main targets of the specification are given against the figures of
run 20 in the following table. Slack is at the slow corner with 5% derate,
hold at the fast corner. The grade's core clock is 6.25 ns, and the
low-power build has goals on the workload's power and energy. The
released layouts' figures and every other target are in Slough-TSF
releases, section 6.

| Target | Limit | Release 1.0 levels | Revision 2 | 160 MHz grade | Low-power build |
|---|---|---|---|---|---|
| Slice setup, hold slack | >= 0 | +0.616, +0.031 ns | the same | +0.093, +0.108 ns | +0.453, +0.093 ns |
| Top setup, hold slack | >= 0 | +0.775, +0.023 ns | +0.775, +0.022 ns | +0.502, +0.083 ns | +0.824, +0.101 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 3.646, 0.462 ns | 3.646, 0.461 ns | 3.648, 0.524 ns | 3.606, 0.547 ns |
| Cluster accepted to state written | <= 14 cycles | 12 | 12 | 12 | within 14 |
| Throughput against the formula | >= 100% | 100.0% | 100.0% | 100.0% | 100.0% |
| Slice starting utilization in the frozen outline | 52 +- 1% | 51.7% | the same | 52.4% | 51.7% |
| Top IR drop at workload power (VDD) | <= 0.8% | 0.529% | 0.529% | 0.607% | 0.476% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.817% | 0.817% | 0.942% | 0.738% |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Mutants caught, slice and top (by the own bench alone, which binds at a release) | >= 26 of 30 | 30 (28), 29 (27) | 30 (28), 29 (27) | 30 (28), 29 (27) | 30 (27), 28 (26) |
| Lines, branches covered by the own bench | >= 90% | 99.3, 97.9%; 99.6, 98.5% | 99.6, 98.5% (top) | 99.3, 97.9%; 99.6, 98.5% | 99.4, 97.7%; 99.6, 98.4% |
| Workload power, slice and top | <= 39.0, <= 170.8 mW (low-power build) | 41.63, 182.78 mW | the same | 48.89, 214.39 mW | 37.39, 163.63 mW |
| Workload energy, slice and top | <= 2,452, <= 10,733 nJ (low-power build) | 2,616, 11,487 nJ | the same | 2,631, 11,536 nJ | 2,350, 10,283 nJ |

The accepted-to-written figure of 12 cycles comes from a probe of the
candidate table's write stamps in the simulator on the workload and the
`dense` set (release and derivative RTL; the grade runs revision 2's RTL,
whose slice is the release's). The RTL's assertion of the 14-cycle bound
held in every run of every configuration.

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's macro views are abstract. The starting utilization is counted
from the floorplan (cells and macros over the core) in the frozen outline,
and every slice takes the margin of 1%.

## Closed and open

Every target above is met by the sources at this commit, with sign-off
and the own checks of every configuration (run 20). Revision 2's metal-only
patch reroutes 50 nets on the new release top, within its bound of 53, and
`signoff/pending` is empty. The changed sources have not been through
`signoff run --release` or a release.

The following remain open or were not run:

- The control mutant 109 of every top (`buffer_ready` without its row
  terms) changes throughput only and survives, as since release 1.1. The
  low-power slice's control mutant 108 is argued equivalent from the
  sector stage's offer order but not proved (run 20, section 5).
- The low-power build's `a_land_valid` checks that some bucket lands, not
  each bucket.
- The bench does not reach a few branches of the search: a ring dropped
  whole, a row taking two reads when both rows' next hits lie in one SRAM,
  and a limit below `win_pad` within an open row (lines 99.3%, branches
  97.9% on the release slice).
- About 35,000 rows of random pads were run on the rings before the
  far-ahead rule, not after it.
- CI (`ci: 29 passed, 0 failed`) took 33 minutes on an idle machine at
  `1ca4d94`, and 57 minutes at `b3def99` on one loaded with the sign-off
  runs, against the goal of about 20.
- Still open from earlier runs: the kit's recommended 5 um TopMetal2
  spacing of the grade's ring, and the items of the Slough-TSF integration
  notes, sections 9 to 12, whose figures are in Slough-TSF releases,
  section 7. The port-timing tables of the integration notes give the
  released layouts' figures, not those of run 20.

No ECO or metal-change script is retired: revision 2's patch (`eco/`,
`flow/eco*.tcl`, `flow/eco_splice.py`) runs on the new release top as
before.

## 512-entry derivative

The derivative serves the inner readout sectors, whose rows carry up to
twice the hits. It is revision 2's function without the low-power build's
gates, on the kit's 512-word SRAM macros at 137 MHz, in outlines of its own
(the Slough-TSF specification, section 12): a slice die of 1,364.16 x
1,625.40 um (core 1,354.56 x 1,610.28 um) and a top die of 5,687.52 x
1,897.56 um (core 5,627.04 x 1,837.08 um), frozen at commit `2a4aab3`. Its
levels are `tsf_slice_512` and `tsf_top_512`, its changes are patches in
`derivative/` that `make d512-source` applies to a copy of revision 2's
sources, and its sign-off configurations are `signoff/tsf_slice_512.toml`
and `signoff/tsf_top_512.toml`. No release includes it yet. Its figures
are given in the following table (run 20).

| Target | Limit | Run 20 |
|---|---|---|
| Slice setup, hold slack | >= 0 | +0.116, +0.125 ns |
| Top setup, hold slack | >= 0 | +0.676, +0.092 ns |
| Clock insertion, skew (flat, slow) | <= 5.1, <= 0.7 ns | 4.023, 0.599 ns |
| Registers' own flat spread (largest SRAM advance) | 0.28 ns planned | 0.382 ns (0.392 ns) |
| Throughput, derivative's and revision 2's workload | >= 100% | 100.0%, 100.0% |
| Slice starting utilization in the frozen outline | 52 +- 1% | 51.7% |
| Slice, top IR drop at workload power (VDD) | <= 0.5%, <= 1.1% | 0.148%, 0.623% |
| IR drop sum at 1.25 x full load (VDD) | <= 2% | 0.964% |
| Mutants caught, slice and top (by the own bench alone) | >= 26 of 30 | 30 (28), 29 (27) |
| Cells after synthesis, slice and top | <= 50,000, <= 20,000 | 26,606, 9,074 |

Both levels gave `SIGNOFF PASS` and `make checks-512` passed. The
registers' own flat spread stays over the plan's 0.28 ns, as in earlier
runs, while the flat skew with the SRAM clock pins keeps within 0.7 ns.

The slice's surviving mutants of its first pass are answered (run 16,
`runs/16_derivative_mutants.rst`): mutants 7 and 21 are caught by the
inner-check bench, which the slice's mutant run includes, and mutant 91 is
proved equivalent by `make mutant-formal-512`. Mutant 18 belonged to a
search that no longer exists, and its proof files (`tests/formal`) and the
release slice's mutant 17 patch apply to the sources at commit `7694d45`
and are no longer run.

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
| `make mutant-proof`, `make mutant-proof-lp`, `make mutant-formal`, `make mutant-formal-512` | The proofs of the surviving mutants that are equivalent (`make mutant-formal-512-quick`, which CI runs, runs the same tasks as `make mutant-formal-512`) |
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
