# Slough-TSF

Slough-TSF is the track-segment finder of a TPC readout concentrator, in
IHP SG13G2 at 137 MHz. It takes four sorted cluster streams, one per readout
sector, tests each cluster against the hits of the two previous pad rows,
extends or starts a candidate with a fixed-point helix-fit update, and sends
the finished segments on one AXI4-Stream. Each sector has a slice
(`tsf_slice`, four SRAM macros), a hardened partition placed four times under
the top (`tsf_top`), which holds the cluster distributor, the segment merger,
the APB registers, the memory BIST controller and a TAP.

![Top-level layout](runs/03_top_final.png)

**Status: not signed off.** The slice is signed off (`SIGNOFF PASS
tsf_slice`, run 04). The top passes every timing, clock, power, routing,
crossing and equivalence check, and its remaining items, with six mutants
that no port-level test can show, stand in `signoff/pending` and in the run
records in `runs/`.

**RTL freeze** is declared at commit `fbb7314`. The outlines fixed with it
are the slice's die of 1,166.40 x 1,360.80 um (core 1,156.80 x 1,345.68 um)
and the top's die of 4,896.48 x 1,632.96 um (core 4,836.00 x 1,572.48 um).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The specification's targets are given against the measured figures, with
the run that measured each (records in `runs/`). Slack is at the slow corner
(1.08 V, 125 C) with 5% derate, hold at the fast corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice setup slack | 7.299 ns, >= 0 | +0.881 ns | 04 |
| Slice hold slack (fast) | >= 0 | +0.034 ns | 04 |
| Top setup / hold slack (sign-off, on the slice's views) | >= 0 | +0.906 / +0.041 ns in run 03; -0.137 ns setup after the rebuild of run 05 | 03, 05 |
| Clock insertion from the corner pin (flat, slow) | <= 5.1 ns | 4.41 ns, measured before the H was balanced | 03 |
| Insertion from the corner pin to each slice's pin | <= 3.0 ns | 1.887 to 1.898 ns | 03 |
| Clock skew across the hierarchy (flat) | <= 0.7 ns | 0.685 ns slow, 0.278 ns fast (run 03); 0.690 ns slow (run 05) | 03, 05 |
| Insertion inside the slice | <= 1.8 ns | 1.50 ns | 02 |
| Cluster accepted to state written | <= 14 cycles | 12 cycles (RTL assertion, worst seen) | bench |
| Sustained throughput against the formula | >= 100% | 100.0% | bench |
| Slice starting utilization | 52% | 52.0% | 02 |
| Top aspect ratio, channels | about 3:1, <= 40 um | 3.00:1, 30.24 um | 03 |
| Static IR drop, slice at workload power | <= 0.8% | 0.216% (VDD) | 02 |
| Static IR drop, top at workload power | <= 0.8% | 0.108% | 03 |
| Static IR drop, sum at 1.25 x full load | <= 2% | 0.41% (VDD), from an earlier top | 03 |
| Flop to nearest spare cluster | <= 120 um | 111.9 um slice, 97.2 um top | 02, 03 |
| Decap share of free row area | >= 60% | 94.1% slice, 97.7% top | 02, 03 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 04 |
| Slice DRC, LVS, antennas | clean | clean | 04 |
| Top DRC, LVS | clean | 8,192 off-grid Metal1 pins inside the kit's SRAM layout in run 03; clean on a merge with the signed-off slice (not yet a full run) | 03 |
| Cells, slice (planned 18,000) | <= 36,000 | 21,905 | 02 |
| Cells, top's own logic (planned 10,000) | <= 20,000 | 9,016 | 03 |

Figures that rest on the SRAM macros' Liberty views (read timing, SRAM
power) are estimates in the sense that the kit's macro views are abstract.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants and coverage through sign-off, slice flow through placement, equivalence of the placed slice, early sign-off of both levels, the floorplan check and the own checks' bad-input cases |
| `make gds-slice`, `make gds-top` | A level from RTL to a filled GDS |
| `make signoff` | Every level rebuilt to GDS, then the sign-off command on each and the own checks |
| `make handoff` | The hand-off views of both levels from their final layouts, each read back once, with a manifest, in `build/handoff` |
| `make checks` | The own checks (flat timing, scan shift, four-state reset, BIST and TAP on the netlist, IR sum, spares and decap) |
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
