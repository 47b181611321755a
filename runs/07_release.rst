..  ==========================================================================
..  07_release.rst
..  Release run of release 1.0 from a clean checkout
..  ==========================================================================

=================================
Run 07: release 1.0
=================================

1. What was run
===============

A clean clone of the release commit ``0f2ebe6``, beside the project's
own checkout so that the ``lock`` check compares the locked limits, ran
``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` and then
``signoff run signoff/tsf_slice.toml --release`` and
``signoff run signoff/tsf_top.toml --release``, each with its own output
folder. ``make handoff`` then wrote and read back the hand-off views.

The top's decks with the kit's extra rules and the stricter antenna deck ran
apart on the top GDS of the first attempt below, at commit ``59fe2d7``. Its
layout inputs are those of the release commit, and its final DEF of each
level has the same checksum as this run's (section 4).

2. Changes since run 06
=======================

The fifth review (design review, section 6) found that the channel between
slices 1 and 2 held no full-height strap of either rail, and that the VSS
taps on the inner ring could not be reached on TopMetal2 from the chip's
ring. Each channel between slices now holds a TopMetal1 strap of each rail,
and every tap is a TopMetal2 stub out to the die edge, the VSS stub through a
gap in the VDD ring bridged on TopMetal1. The clock tree stage of the slice
checks the registers' spread, and the repair after routing stops the flow
when timing stays under its floors.

The first attempt, from a clean clone of ``59fe2d7``, gave SIGNOFF PASS at
both levels, but one own check failed::

    bist-tap fault-free slow-sdf: $setup of tsf_bist_tap_tb.dut.u_tap.tdo$_DFF_NN0_
    (sg13g2_sdfrbpq_1) violated at 2580 ps by 46 ps
    bist-tap-sdf: FAIL, BIST and TAP with the slow and the fast corner's delays

The bench starts its clocks at 100 ns, and at 2.58 ns the netlist was still
settling from its unknown start, so no clock edge was involved. The check now
counts violations before the clocks start apart, and its bad input, an
unsynchronized crossing first flagged at 140 ns, still fails it. The release
commit holds that change and no other change to the design or the flow.

3. Results
==========

The verdicts were::

    make signoff:
    SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, rebuilt, faults,
    record
    signoff run --release:
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels,
    faults
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup and hold slack in every mode at each corner are given in the following
table, in ns.

=====  ======  ========  ========  ========  ========  ========  ========
Level  Mode    Setup     Hold      Setup     Hold      Setup     Hold
               slow      slow      typ       typ       fast      fast
=====  ======  ========  ========  ========  ========  ========  ========
Slice  func    +0.916    +0.388    +1.919    +0.198    +2.460    +0.095
Slice  shift   +23.529   +0.388    +23.998   +0.198    +24.258   +0.095
Slice  bist    +0.916    +0.388    +1.919    +0.198    +2.460    +0.095
Top    func    +0.885    +0.396    +1.942    +0.230    +2.290    +0.105
Top    shift   +1.351    +0.385    +1.953    +0.199    +2.257    +0.101
Top    bist    +0.885    +0.396    +1.942    +0.230    +2.290    +0.105
=====  ======  ========  ========  ========  ========  ========  ========

The own checks ended::

    flat-timing slow: skew 0.342 ns over 19991 clock pins (limit 0.7)
    flat-timing slow: insertion 3.587 ns (limit 5.1)
    flat-timing fast: skew 0.200 ns over 19991 clock pins (limit 0.7)
    flat-timing slow: PASS (propagated clocks)
    flat-timing fast: PASS (propagated clocks)
    scan-shift slice: PASS on build/tsf_slice/6_final.v
    scan-shift top: PASS on build/tsf_slice/6_final.v build/tsf_top/6_final.v
    x-check: PASS, 9 control outputs known in all 598 samples after reset
    bist-tap-netlist: PASS, 4 of 4 runs with zero delay
    bist-tap-sdf: PASS, BIST and TAP with the slow and the fast corner's delays
    ir-total: VDD   0.128%   0.525%   0.160%   0.656%   0.816%
    ir-total: VSS   0.115%   0.383%   0.144%   0.479%   0.623%
    ir-total: PASS
    spare-decap-util: PASS, 5 of 5 met

The zero-delay BIST runs named the SRAM with the forced stuck bit alone,
through the TAP and over APB: slice 1 SRAM 0 on port A, slice 2 SRAM 1 on
port B and slice 3 SRAM 2 (a candidate bank). With extracted delays the
timed runs saw violations only on synchronizers' first stages (88 at the
slow corner, 10 at the fast), and one at the slow corner before the clocks
started. The raw reset reaches every slice's synchronizer with at least
4.90 ns of recovery slack and 0.50 ns of removal slack. In the flat run at
the slow corner the top's registers arrive from 3.244 to 3.587 ns and the
slices' from 3.319 to 3.585 ns.

The main figures against run 06 are given in the following table.

================================  ============  ============  ============
Figure                            Run 06        Run 07        Limit
================================  ============  ============  ============
Top setup, slow                   +0.872 ns     +0.885 ns     >= 0
Top hold, fast                    +0.079 ns     +0.101 ns     >= 0
Flat skew, slow                   0.302 ns      0.342 ns      0.7 ns
Flat skew, fast                   0.181 ns      0.200 ns      0.7 ns
Flat insertion, slow              3.579 ns      3.587 ns      5.1 ns
Top IR drop, VDD, workload        0.588%        0.525%        0.8%
Top IR drop, VSS, workload        0.449%        0.383%        0.8%
IR sum at 1.25 x full load, VDD   0.896%        0.816%        2%
Top gcell edges over capacity     40            11            none
Top cell area                     313,022 um2   311,986 um2   none
================================  ============  ============  ============

The slice is built from the same inputs as in run 06 and its figures did not
change.

4. Checks run apart
===================

The first attempt's final DEF of each level has the same checksum as this
run's, and its GDS differs only in the dates that the GDS writer stamps. On
that top GDS the stricter antenna deck flagged no gate at the deck's limits
(17 minutes), and the top's decks with the kit's extra rules passed::

    PASS  drc          3 of 3 items passed, 3162 s
    deck: ran 862 KLayout rules, density; 0 violations
    black boxes, not checked inside: tsf_slice (passed in its own run)

The extra rule set alone took 31 minutes on one core. On run 06's GDS it
also passed. Its report there held five Metal2 minimum-area markers, each a
piece of a slice wire that the black box of the slice cuts near the slice's
edge; the whole wires measure 1.2 to 3.9 um2 in the slice, and the command
did not count them.

5. Hand-off
===========

``make handoff`` wrote the views of both levels in 20 seconds and read each
back. Its last lines were::

    handoff: tsf_top tsf_top.gds: top cell tsf_top, 4896.48 x 1632.96 um as the
    LEF, 4 tsf_slice, 8 RM_IHPSG13_1P_256x64_c2_bm_bist, 8
    RM_IHPSG13_2P_256x32_c2_bm_bist, 44 layers and datatypes, 345 pins labelled
    handoff: tsf_top tsf_top_slow_1p08V_125C.spef: every loaded net annotated,
    setup WNS 0.700 ns, hold WNS 0.375 ns
    handoff: tsf_top tsf_top_fast_1p32V_m40C.spef: every loaded net annotated,
    setup WNS 2.241 ns, hold WNS 0.134 ns
    handoff: all manifest.csv: 32 files, sources unchanged since they were copied
    handoff: PASS

The manifest names the commit as modified, since ``runs/signoff.csv`` had just
been written by the run.

6. After the release
====================

The commits after the release commit hold these records and move one
command of the layout tool, the estimates from the extraction rules, behind
a hook in ``tools/``. Rebuilt from the release's netlists with the hook, both
levels gave final DEFs with the same checksums as this run.

7. Not checked
==============

Figures that rest on the SRAM macros' Liberty views (read timing, SRAM
power) are estimates, since the kit's macro views are abstract. The timed
BIST and TAP runs take the fault-free case only; the forced faults run at
zero delay. The fifth review's solution of the top's network with each
slice's load spread along its straps, repeated on this run's network, gives
8.05 mV (0.67%) on VDD, against 10.76 mV before the channel straps; it is not
a sign-off figure, and VSS was not repeated.
