# Slough-TSF

Slough-TSF is the track-segment finder of a TPC readout concentrator, in
IHP SG13G2 at 137 MHz. It takes four sorted cluster streams, one per readout
sector, tests each cluster against the hits of the two previous pad rows,
extends or starts a candidate with a fixed-point helix-fit update, and sends
the finished segments on one AXI4-Stream. Each sector has a slice
(`tsf_slice`, four SRAM macros), a hardened partition placed four times under
the top (`tsf_top`), which holds the cluster distributor, the segment merger,
the APB registers, the memory BIST controller and a TAP.

![Top-level layout](runs/07_top_final.png)

**Release 1.0** is commit `0f2ebe6`. **Status: signed off.** One
`make signoff` from a clean checkout of that commit gave `SIGNOFF PASS
tsf_slice` and `SIGNOFF PASS tsf_top`, every own check passed, and
`signoff run --release` passed at both levels (run 07,
`runs/07_release.rst`). `signoff/pending` is empty.

**RTL freeze** is declared at commit `fbb7314`. The outlines fixed with it
are the slice's die of 1,166.40 x 1,360.80 um (core 1,156.80 x 1,345.68 um)
and the top's die of 4,896.48 x 1,632.96 um (core 4,836.00 x 1,572.48 um).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The specification's targets are given against the measured figures of run
07, the release run of commit `0f2ebe6`. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.22 ns setup uncertainty, hold at the
fast corner (1.32 V, -40 C), both from the sign-off command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 137 MHz, slice setup slack | 7.299 ns, >= 0 | +0.916 ns | 07 |
| Slice hold slack | >= 0 | +0.095 ns | 07 |
| Top setup slack (on the slice's views) | >= 0 | +0.885 ns | 07 |
| Top hold slack | >= 0 | +0.101 ns | 07 |
| Setup and hold in shift and bist, both levels, every corner | >= 0 | met, lowest +0.095 ns (hold) | 07 |
| Clock insertion from the corner pin (flat) | <= 5.1 ns | 3.587 ns slow | 07 |
| Clock skew across the hierarchy (flat) | <= 0.7 ns | 0.342 ns slow, 0.200 ns fast | 07 |
| Raw reset to each slice's synchronizer (flat) | recovery and removal >= 0 | >= 4.90 ns and >= 0.50 ns | 07 |
| Cluster accepted to state written | <= 14 cycles | 12 cycles (RTL assertion, worst seen) | 07 (bench) |
| Sustained throughput against the formula | >= 100% | 100.0% | 07 (bench) |
| Slice starting utilization | 52% | 51.9% | 07 |
| Top aspect ratio, channels | about 3:1, <= 40 um | 3.00:1, 30.24 um | 07 |
| Static IR drop, slice at workload power (VDD, VSS) | <= 0.8% | 0.128%, 0.115% | 07 |
| Static IR drop, top at workload power (VDD, VSS) | <= 0.8% | 0.525%, 0.383% | 07 |
| Static IR drop, sum at 1.25 x full load (VDD, VSS) | <= 2% | 0.816%, 0.623% | 07 |
| Flop to nearest spare cluster | <= 120 um | 114.2 um slice, 97.8 um top | 07 |
| Decap share of free row area | >= 60% | 94.0% slice, 97.4% top | 07 |
| DRC, LVS, antennas, both levels | clean | clean | 07 |
| Top DRC with the kit's extra rules (run apart) | clean | 0 violations of 862 rules | 07 |
| Antennas across the slice edges (stricter deck, run apart) | ratio < 200 | no gate at 200; worst between 150 and 200 in run 06 | 07, 06 |
| BIST through the TAP on the final netlists, with forced faults | pass | pass, zero delay and with SDF at both corners | 07 |
| Scan shift through every chain, both levels | pass | 8 chains of 537 to 538 flops (slice), 8 of 2,517 (top) | 07 |
| Mutants caught, slice and top | >= 26 of 30 | 27 and 27 | 07 |
| Lines and branches covered | >= 90% | 99.9% and 99.4% | 07 |
| Cells, slice (planned 18,000) | <= 36,000 | 21,901 | 07 |
| Cells, top's own logic (planned 10,000) | <= 20,000 | 9,036 | 07 |

Figures that rest on the SRAM macros' Liberty views (read timing, SRAM
power) are estimates, since the kit's macro views are abstract.

The kit's extra DRC rules are left out of the top's sign-off configuration,
which the command allows above 10,000 cells, because they run on one core
and outlast a sign-off run at this size (31 minutes for the extra rule set
alone). They were run apart with `signoff run signoff/tsf_top_decks.toml
--only drc` on the final top GDS and found no violation. The stricter
antenna deck for nets across the slice edges runs apart as well
(`make antenna-strict`, 17 minutes on one core) and flagged no gate.

Closed at the release: every target in the table above, and the hand-off
views of both levels (`make handoff`, each view read back). Open, with their
figures: three of the top's mutants survive (27 of 30 caught, above the bar
of 26), and the items of the integration notes, section 9. The top's drop
with each slice's load spread along its straps, which the sign-off command
does not model, is 0.67% on VDD on the release's network by the fifth
review's own solution (0.90% before the channel straps); it is not a
sign-off figure.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants and coverage through sign-off, slice flow through placement, equivalence of the placed slice, early sign-off of both levels, the floorplan check and the own checks' bad-input cases |
| `make gds-slice`, `make gds-top` | A level from RTL to a filled GDS |
| `make signoff` | Every level rebuilt to GDS, then the sign-off command on each and the own checks |
| `make handoff` | The hand-off views of both levels from their final layouts, each read back once, with a manifest, in `build/handoff` |
| `make checks` | The own checks (flat timing, scan shift, four-state reset, BIST and TAP on the netlist with and without extracted delays, IR sum, spares and decap) |
| `make antenna-strict` | The stricter antenna deck on the top's GDS (run apart) |
| `make model` | The reference model's tests |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.

## Required tools

- `signoff`, the machine's sign-off command. Only its `SIGNOFF PASS` signs
  the design off, and the project neither wraps nor repeats its checks.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs.
- OpenROAD and KLayout (pictures and the GDS merge), Python 3, GNU make.
- The IHP SG13G2 kit under `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/cases/` | Reference model, case generator and the generated cases |
| `tb/` | Testbench, and the own checks' netlist benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages (floorplan, grid, scan, placement, clock tree, routing, finish, GDS) |
| `checks/` | The own sign-off scripts and the floorplan check |
| `tools/` | Everything that names the tools |
| `signoff/` | Sign-off configurations, the specification's locked limits, the pending list |
| `runs/` | Run table and run records with layout pictures |
