..  ==========================================================================
..  15_derivative_first_pass.rst
..  The 512-entry derivative's first full pass
..  ==========================================================================

=============================================
Run 15: the 512-entry derivative, first pass
=============================================

1. What was run
===============

The specification's limits of the derivative were copied in first, and
release 1.0, revision 2, the 160 MHz grade and the low-power build were
rebuilt from clean checkouts (``make all``) before and after the flow
changes of this run. The derivative's sources were made by ``make
d512-source`` from revision 2's copy with the model, RTL and testbench
patches, in that order. Both levels were synthesized, laid out in new
outlines through scan, clock tree, routing, fill and GDS at four threads,
and run through ``signoff run`` on ``signoff/tsf_slice_512.toml`` and
``signoff/tsf_top_512.toml``, first before the testbench patch existed and
then with it and ``--record``. ``make checks-512``, ``make sram-report-512``
and ``make mutant-proof-512`` ran on the same layouts.

The released levels' final DEFs are given in the following table, by the
first 16 digits of their SHA-256. Both clean checkouts (commits ``f086df2``
and ``b7adf15``) gave the same files as run 14.

=================  ==================
Level              Final DEF
=================  ==================
tsf_slice          185b8d791864c1fd
tsf_top            72f2af84953896bc
tsf_top_eco1       87a6dc960a24d860
tsf_slice_160      8f0df2d159587cb9
tsf_top_160        f3d500ea305c4e65
tsf_slice_lp       e9ce4c0df0d31a34
tsf_top_lp         8f43c144a965c3f3
=================  ==================

A clean checkout of commit ``e5fa690`` rebuilt the derivative's final DEFs
exactly, slice ``3a72af2d82cc6858`` and top ``a83b5bc51a973ffb`` by the same
measure, so the figures below hold for it.

Before the derivative's RTL existed, revision 2's slice netlist with the
macros renamed (the ninth address bit tied to the first) was taken through
the slice's floorplan, placement and routing and the top's floorplan,
placement and clock tree, to try the stack, the bands and the top's outline.
Its figures are not used below.

2. Synthesis and outline
========================

The first synthesis gave the counts in the following table, against the
plan's estimates and the specification's ceilings.

===========================  ==========  ==========  ========  ========
Figure                       Release     Derivative  Estimate  Ceiling
===========================  ==========  ==========  ========  ========
Slice cells                  21,905      27,191      25,000    50,000
Slice registers              4,233       5,317
Slice cell area, synthesis   367,999     455,098
Slice cell area, scan twins  429,561     532,419     530,000
Top cells                    9,040       9,060       10,000    20,000
===========================  ==========  ==========  ========  ========

The release's column is release 1.0's synthesis with the same tools, whose
slice revision 2 keeps.

The outline follows by the specification's arithmetic (Slough-TSF
specification, section 12.8): a slice core of 1,354.56 x 1,610.28 um with
a 565 um east column, a slice die of 1,364.16 x 1,625.40 um, and a top die
of 5,687.52 x 1,897.56 um (3.00:1) with channels of 30.24 um between slices
and 39.84 um at the ends. The floorplan check passes with a starting
utilization of 51.99%::

    PASS utilization: 51.99% of a 1354.56 x 1610.28 um core
         (cells 532419 um2, macros 601505 um2), target 52 +/- 1%

3. Trials and fixes
===================

**Read paths.** Placed with ideal clocks, the slice's worst setup slack was
-0.160 ns, on the bucket SRAMs' reads alone (2.2% of the period). The first
tree advanced each SRAM clock pin toward 0.35 ns (buckets) and 0.20 ns
(banks) from the leaf buffer's input net or the net above. The taps lay
about 0.2 ns apart, and ``u_bank1`` found none nearer than its leaf, so its
read stayed short after routing and the route stage stopped::

    round2   slow      -0.068    -1.059     0.395     0.000
    Error: route_repair.tcl, 121 stage check, repair: setup or hold is
    still under its floor after 2 rounds

The read paths were shortened first, as the plan asks. The read-data
registers took ``sg13g2_sdfbbp_1``, whose setup at the slow corner is about
0.1 ns less than ``sg13g2_sdfrbpq_1``'s in the same footprint, which
brought every read up by about 0.1 ns. With advances toward 0.30 and
0.20 ns the routed slice reached +0.032 ns, on ``u_bucket1``'s port B at
0.201 ns of advance, still under the route stage's floor of 0.05 ns. The
advance stage then offered three levels of taps and a second buffer in
front of the one at the pin, which gives the steps between the taps, and
each pin was given the read slack that it lacked plus 0.1 ns. The slice
then routed at +0.090 ns and finished at +0.079 ns.

**Top balance.** The top aims its registers at the middle of the slice's
timing view, whose earliest pins are now the advanced SRAM pins. The first
top put its registers 0.3 ns ahead of the slices' registers. Counting the
whole 0.46 ns of advance moved them past the slices' latest registers, and
counting 0.20 ns of it kept them level, as given in the following table
(flat timing, slow corner, ns).

=======================  ==========  ==========  ========  ===========
Top aimed at             Top's regs  Registers   Flat      Check
                                     spread      skew
=======================  ==========  ==========  ========  ===========
Slice's timing view      3.341-3.710 0.510       0.619     PASS
With 0.46 ns of advance  3.548-3.947 0.399       0.720     FAIL
With 0.20 ns (kept)      3.465-3.833 0.392       0.631     PASS
=======================  ==========  ==========  ========  ===========

The registers' own spread of 0.392 ns stays over the plan's budget of
0.28 ns, since the top's own registers spread over 0.37 ns.

4. Results
==========

The SRAM clock pins' advances and slacks are given in the Slough-TSF
specification, section 12.7, from ``make sram-report-512``. Its lines at
the slow corner in func are::

    macro                port  capture  advance     read    input read_hold input_hold
    u_bank0.u_macro      A       1.451    0.180    0.104    1.107    0.445    0.627
    u_bank1.u_macro      A       1.446    0.142    0.096    1.140    0.406    0.619
    u_bucket0.u_macro    A       1.473    0.339    0.230    1.022    0.455    0.658
    u_bucket0.u_macro    B       1.505    0.513    0.289    0.544    0.455    0.800
    u_bucket1.u_macro    A       1.484    0.219    0.083    1.156    0.424    0.604
    u_bucket1.u_macro    B       1.497    0.502    0.337    0.571    0.500    0.631

The first sign-off runs, before the testbench patch, failed only in the
bench and what depends on it::

    SIGNOFF FAIL tsf_slice_512 (not signed off): 24 passed; failed: bench,
    coverage, mutants, gatesim, record
    SIGNOFF FAIL tsf_top_512 (not signed off): 25 passed; failed: bench,
    coverage, mutants, gatesim, levels, record

With the testbench patch both levels signed off::

    SIGNOFF PASS tsf_slice_512: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record
    SIGNOFF PASS tsf_top_512: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Mutants and coverage were those of the top's bench, as given in the
following table, with release 1.1's bars of 26 of 30 and 18 of 20.

==================================  ==============  ==============
Figure                              tsf_slice_512   tsf_top_512
==================================  ==============  ==============
Mutants caught, all                 27 of 30        29 of 30
Mutants caught, control             19 of 20        19 of 20
Lines covered                       99.77%          99.85%
Branches covered                    99.64%          99.42%
==================================  ==============  ==============

The top's figures count its bench with the checks at the macro pins. Its
own bench alone caught 27 of 30 and 18 of 20. The survivors are mutant 3
(the marker wait, proved equal on the derivative's slice by ``make
mutant-proof-512``) and mutant 109 (throughput only, open since release
1.1) at the top, and mutants 7, 18, 21 and 91 in the slice, which are still
to be answered.

The figures of both levels are given in the following table. Power is at
the typical corner on the workload, on the kit's typical SRAM Liberty, so
it is an estimate.

================================  ===============  ===============  =========
Figure                            tsf_slice_512    tsf_top_512      Limit
================================  ===============  ===============  =========
Setup slack, slow                 +0.084 ns        +0.775 ns        0
Hold slack, fast                  +0.102 ns        +0.068 ns        0
IR drop at workload power, VDD    0.152%           0.624%           0.5%, 1.1%
IR drop sum at 1.25 x, VDD                         0.971%           2.0%
Workload power (estimate)         49.49 mW         215.85 mW
Cell area                         612,164 um2      321,640 um2
Spare reach                       96.8 um          97.6 um          120 um
Decap share                       0.946            0.979            0.60
Throughput, workload and rev. 2   100%, 100%                        100%
Flush, workload and revision 2    284, 92 cycles
================================  ===============  ===============  =========

The own checks (``make checks-512``) gave the following lines::

    flat-timing slow: skew 0.631 ns over 24469 clock pins (limit 0.7)
    flat-timing slow: registers alone spread 0.392 ns over 24445 clock pins
    scan-shift top: PASS, 8 chains of 3076 to 3077 flops
    x-check: PASS, 9 control outputs known in all 598 samples after reset
    bist-tap-netlist: PASS, 5 of 5 runs with zero delay
    bist-tap-sdf: PASS, BIST and TAP with the slow and the fast corner's delays
    ir-spread: PASS, VDD 9.34 mV (0.778%), VSS 7.36 mV (0.614%), limit 1.10%
    spare-decap-util: PASS, 5 of 5 met
    ir-total: FAIL, build/signoff/tsf_top_512/report.json takes the drop
    without the power of the slices (levels check fail, macro power 197.969 mW)

The sum check failed only because the top's first sign-off run had a
failing slice. On the second run it passed::

    ir-total: VDD       0.152%     0.624%       0.190%     0.781%     0.971%
    ir-total: VSS       0.141%     0.423%       0.176%     0.529%     0.705%
    ir-total: PASS

The kit's extra DRC rules and the stricter antenna deck ran apart on the
top's GDS, with the slices merged in::

    signoff run signoff/tsf_top_512_decks.toml --only drc
    PASS  drc          3 of 3 items passed, 1444 s (862 KLayout rules, density)
    make antenna-strict ANTENNA_GDS=build/tsf_top_512/6_final.gds
    antenna-strict: PASS, no gate at or over the scaled limits

``make signoff`` from a clean checkout of commit ``d8b856a`` beside the
project then built and signed off all nine levels in 119 minutes, with
exit 0::

    SIGNOFF PASS tsf_slice_512: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults
    SIGNOFF PASS tsf_top_512: 31 passed; not applicable: frozen, rebuilt, faults
    checks-512: PASS, checks-160: PASS, checks-lp: PASS, checks-eco1: PASS

The seven released levels gave ``SIGNOFF PASS`` as in run 14.

5. Not run or unchecked
=======================

``signoff run --release`` was not run, since the outlines are not yet in
the specification's limits. The top's floorplan check read the release's
slice views at first, and now takes the derivative's from the top's
settings::

    PASS slice row: 4 blocks west to east, channels 30.24, 30.24, 30.24 um,
    no cell between
    PASS scan chains: 8 chains of 3076 to 3077 flops, 365 to 369 own and the
    rest in 4 blocks, 2946 own flops, 17 lockup latches
    5 passed, 0 failed
