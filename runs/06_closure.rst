..  ==========================================================================
..  06_closure.rst
..  Closing run of both levels from a clean checkout
..  ==========================================================================

==========================================
Run 06: both levels signed off, one run
==========================================

1. What was run
===============

A clean clone of commit ``48be29f``, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record``. It synthesized both levels, built
them to filled GDS, ran the sign-off command on the slice and then on the
top, and ran every own check of ``make checks``. The whole run took 40
minutes. Each level's figures are in ``signoff.csv``.

The clone stood outside the project's parent folder, so the ``lock`` check
found no locked copy to compare with and was not applicable in this run. The
same check passes in the project's own checkout.

2. Causes and fixes since runs 04 and 05
========================================

The top missed setup by 0.137 ns after its rebuild in run 05. The worst path,
the APB crossing from ``u_apb_bridge.request_address`` to
``u_apb_regs.read_data``, was estimated at +0.66 ns at global route. The
control logic is spread over 1.4 mm of the south strip, and its long nets
were left on small drivers. Two things let that happen. The library's slew
limit of 2.5 ns was the only bound on repair, and the estimates took the
long upper-layer nets at about half the capacitance that extraction found.
Over all nets above 50 fF, extraction read 1.73 times the estimate. The
estimates now follow the kit's extraction rules, which leaves the slow
corner's 1.12 scale and the detours (1.23 times over the same nets). Repair
now keeps slews under 0.6 ns, and a new stage repairs setup and hold on the
extracted wires after routing and routes the touched nets again. At global
route the top reads +1.16 ns and after extraction +1.15 ns.

The flat skew of 0.690 ns came from inside the slices. Unbounded, the slice's
tree builder had spread its registers and SRAM clock pins over 0.68 ns to
gain setup. It is now bounded at 0.15 ns, and the registers spread over
0.262 ns after routing. The top's own registers lie within the slices' range
at both corners (section 3).

The flat timing check stopped on the SDC's bound at the slices' ``rst_n``
pins, which the flat netlist does not keep. It now leaves those lines out
and times the raw reset from the port to both stages of each slice's
synchronizer, as recovery and removal at both corners.

With the slices at workload power, the sign-off IR analysis of the top read
2.38% on VDD at a slice's centre (pre-run of this closure, on run 05's
layout). The slices' TopMetal1 straps were fed only through the channels.
The slice now keeps ten corridors free of TopMetal2 fill, which the top
crosses with strap pairs, each edge's outer joint straddles the slice edge,
and the ring is 12 um wide. The drop fell to 0.59%.

The slice's hold at the fast corner had fallen to 0.029 ns in a pre-run, on
a scan path into a gated register that sign-off read 0.06 ns worse than the
flow did. The repair after routing now holds 0.12 ns in the slice and 0.10 ns
at the top in the flow's view.

Three of the top's six surviving mutants are caught by two new bench runs
(``merge_edge`` and ``status_reset``). The three left are an equivalent
count order, an always-on clock-gate enable of a counter that adds zero, and
port A repeating port B's BIST accesses, which the ideal SRAM models cannot
show at the ports.

3. Results
==========

The verdicts were::

    SIGNOFF PASS tsf_slice: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS tsf_top: 29 passed; not applicable: lock, frozen, rebuilt,
    faults, record

Setup and hold slack in every mode at each corner are given in the following
table, in ns.

=====  ======  ========  ========  ========  ========  ========  ========
Level  Mode    Setup     Hold      Setup     Hold      Setup     Hold
               slow      slow      typ       typ       fast      fast
=====  ======  ========  ========  ========  ========  ========  ========
Slice  func    +0.916    +0.388    +1.919    +0.198    +2.460    +0.095
Slice  shift   +23.529   +0.388    +23.998   +0.198    +24.258   +0.095
Slice  bist    +0.916    +0.388    +1.919    +0.198    +2.460    +0.095
Top    func    +0.872    +0.320    +1.913    +0.151    +2.335    +0.079
Top    shift   +1.412    +0.388    +1.976    +0.229    +2.268    +0.116
Top    bist    +0.872    +0.320    +1.913    +0.151    +2.335    +0.079
=====  ======  ========  ========  ========  ========  ========  ========

The own checks ended::

    flat-timing slow: skew 0.302 ns over 19991 clock pins (limit 0.7)
    flat-timing slow: insertion 3.579 ns (limit 5.1)
    flat-timing fast: skew 0.181 ns over 19991 clock pins (limit 0.7)
    flat-timing slow: PASS (propagated clocks)
    flat-timing fast: PASS (propagated clocks)
    scan-shift slice: PASS on build/tsf_slice/6_final.v
    scan-shift top: PASS on build/tsf_slice/6_final.v build/tsf_top/6_final.v
    x-check: PASS, 9 control outputs known in all 598 samples after reset
    bist-tap-netlist: PASS, 4 of 4 runs with zero delay
    bist-tap-sdf: PASS, BIST and TAP with the slow and the fast corner's delays
    ir-total: VDD   0.128%   0.588%   0.160%   0.735%   0.896%
    ir-total: VSS   0.115%   0.449%   0.144%   0.561%   0.705%
    ir-total: PASS
    spare-decap-util: PASS, 5 of 5 met

The raw reset reaches every slice's synchronizer with at least 3.94 ns of
recovery slack and 0.44 ns of removal slack. In the flat run at the slow
corner, the top's registers arrive from 3.277 to 3.579 ns and the slices'
from 3.282 to 3.556 ns, with the slices' ``clk`` pins at 2.140 to 2.152 ns.

The main figures against runs 04 and 05 are given in the following table.

================================  ============  ============  ============
Figure                            Run 04 or 05  Run 06        Limit
================================  ============  ============  ============
Slice setup, slow                 +0.881 ns     +0.916 ns     >= 0
Slice hold, fast                  +0.034 ns     +0.095 ns     >= 0
Top setup, slow (flow's report)   -0.137 ns     +0.872 ns     >= 0
                                                (sign-off)
Top hold, fast                    not run       +0.079 ns     >= 0
Flat skew, slow                   0.690 ns      0.302 ns      0.7 ns
Flat skew, fast                   not run       0.181 ns      0.7 ns
Flat insertion, slow              4.41 ns       3.579 ns      5.1 ns
                                  (older top)
Slice clock spread, flat, slow    0.690 ns      0.274 ns      none
Top IR drop, VDD, workload        2.38%         0.588%        0.8%
Slice IR drop, VDD, workload      0.216%        0.128%        0.8%
IR sum at 1.25 x full load, VDD   not run       0.896%        2%
Top mutants caught                24 of 30      27 of 30      26 of 30
Slice cells (synthesis)           21,901        21,901        36,000
Top own cells (synthesis)         9,016         9,036         20,000
Top power at the workload         not run       185.6 mW      none
================================  ============  ============  ============

4. Checks run apart
===================

The stricter antenna deck (``make antenna-strict``) ran on this run's top GDS
in 17 minutes and flagged no gate at the deck's limits. With the limits
without diodes scaled to 0.75, it flagged 139 gates on the cumulative metal
rules and none on the via rules, so the worst cumulative metal ratio lies
between 150 and 200 (limit 200). On a trial of this top at half the limits,
604 gates lay at 100 or more.

The top's decks with the kit's extra rules (``signoff/tsf_top_decks.toml``)
were started on this run's GDS on one core. Their outcome is given in the
record of the release run.

5. Not checked
==============

The spread-load estimate of the top's IR drop in the fifth review (0.90% on
VDD) rests on the reviewer's own solution of the written network, and is not
a sign-off figure. The figures that rest on the SRAM macros' Liberty views
(read timing, SRAM power) are estimates, since the kit's macro views are
abstract. The grid changes of the fifth review (channel straps, tap stubs)
came after this run and are signed off in the release run.
