..  ==========================================================================
..  13_low_power.rst
..  The low-power build laid out and signed off
..  ==========================================================================

=================================
Run 13: the low-power build
=================================

1. What was run
===============

Both levels of the low-power build were built from revision 2's patched
sources with the power patch (``make lp-source``), release 1.0's
constraints and the build's settings, in release 1.0's outlines, pins and
taps, and signed off with ``make signoff-lp SIGNOFF_FLAGS=--record``, which
runs the command on ``signoff/tsf_slice_lp.toml`` and then
``signoff/tsf_top_lp.toml`` and then ``make checks-lp``. ``make
handoff-lp`` and ``make mutant-proof-lp`` followed on the same layouts. The
trials below ran in scratch checkouts of the same scripts, each judged by
``signoff run --only power,clocks,slack,electrical`` on a routed and filled
slice, and a final DEF was seen to repeat exactly between checkouts at four
threads. Release 1.0, revision 2 and the 160 MHz grade were rebuilt with the
changed flow scripts and gave final DEFs identical to run 11's.

2. Trials and fixes
===================

The power patch's first form, on the release's flow, gave 38.41 mW, but
sign-off failed three checks. The clock slew at the typical corner reached
214 ps on ``u_search.s3_score[40]``, whose leaf buffer drove 7 registers of
one gate spread over 440 um::

    fail slew/func/typ_1p20V_25C: 214.46 ps (at most 150),
    u_search.s3_score[40]$_DFF_P_/CLK; 3 of 4305 pins over

A first fix gave each register that no nearer leaf of its gate could take
a new leaf driver beside it. It added 81 to 90 drivers and spread the
registers' clock over 0.395 to 0.444 ns, over the tree stage's stop of
0.35 ns, since the new leaves arrive early. The tree builder now keeps each
sink cluster within 220 um itself, and the spread is 0.18 ns after the
tree and 0.22 ns after routing.

Gate-level simulation failed from random and all-ones start states::

    fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL
    workload: end record 0: got end record 4ff0800000000010 (window 255
    mask 1000 leave 0 count 16), expected end record 4ff0f00000000040

The RTL failed the same way in Verilator from those states, and revision 2
did not. Taking one patched file at a time into revision 2 named the sector
stage's marker registers, the memory BIST's sequence and the bucket
writer's slot registers. Each is reset asynchronously and sits behind a new
gate that stays closed in reset. A simulation models the reset on its
falling edge, and the testbench starts with the reset already low, so these
registers took their reset values only on a clock edge during reset, which
their gates never gave. Every new gate over registers with an asynchronous
reset now also opens in reset, and all 12 runs pass from seeds 1 to 3 and
from all ones. The memory BIST's ``status_copied`` assertion read ``$past``
on the first edge and fired there from a random state. It now states the
same rule forward (a closed gate is never followed by a drain, finish or
collection) and was seen to fail again on its fault.

The slice's mutants then left one survivor of the new gating, with the
segment count's gate enable inverted (control mutant 91). The count enters
only the slice's end records, whose count field the merger does not pass
on, so no port shows it. Two assertions at that gate (``a_count_step`` and
``a_count_held``) now check that the count steps with each record and holds
otherwise, and both the simulator and Verilator stop on the inverted
enable::

    [143000] %Error: tsf_emitter.sv:549: Assertion failed in
    tsf_tb.dut.u_slice0.u_emitter.a_count_held

The sign-off command runs its mutants without the RTL's assertions, so the
mutant still counts as a survivor in its figure.

Last, buffer recovery took out a port's buffer that repair had renamed
after the repair pattern, and ``bist_en`` and ``bist_men`` then met logic
directly (``fail port_buffers``). Buffers on a port's net now stay.

3. Measures
===========

Each measure was judged on a routed and filled slice with the patched RTL,
against the same slice with measure 1 alone, as given in the following
table. Power is sign-off's on the workload.

=====================================  ========  =======  ============  ===========
Slice                                  Power mW  Saving   Setup slow    Hold fast
=====================================  ========  =======  ============  ===========
Revision 2's RTL, build's base flow    42.58     -        -             -
Measure 1, the power patch             38.49     4.09     +1.106        +0.114
Measure 1 and leaf sizing              38.15     0.34     +1.077        +0.077
Measure 1 and buffer recovery          38.43     0.06     +0.377        +0.116
Measure 1 and tree-stage hold          38.49     0.00     +0.988        +0.115
All four (this run)                    38.09     4.50     +0.416        +0.098
=====================================  ========  =======  ============  ===========

Revision 2's sign-off figure is 42.42 mW. The base flow adds the frozen
core height, the spare rule for chain ends and the 200 um leaf reach. One
more trial let the tree builder aim at the leaves' 0.12 ns slew itself. It
built stronger buffers and gave 38.61 mW, so the builder keeps the
release's aim. On release 1.0's RTL the three flow measures together saved
0.20 mW.

The slice's power by kind before and after is given in the following table,
in mW (``power/breakdown.py``).

==================  ==========  ===========
Kind                Revision 2  Low-power
==================  ==========  ===========
SRAM macros         18.233      18.231
Flops               14.088      10.570
Clock tree buffers  4.854       4.088
Clock gates         0.125       0.367
Hold cells          0.324       0.227
Repair buffers      2.096       1.963
Other logic         2.666       2.606
Fill, decap, tie    0.035       0.035
Total               42.421      38.087
==================  ==========  ===========

The slice's units before and after are given in the following table, in
mW.

===================  ==========  ===========
Unit                 Revision 2  Low-power
===================  ==========  ===========
``u_search``         9.673       9.322
``u_bank0`` and 1    10.694      10.404
``u_bucket0`` and 1  9.675       9.721
``u_fit``            3.805       3.715
``u_cand_table``     3.035       1.987
Clock trunk          2.560       1.253
``u_emitter``        1.202       0.432
``u_bucket_writer``  1.052       0.568
Spares               0.419       0.608
``u_bist``           0.251       0.021
===================  ==========  ===========

The clock trunk is the part of the tree above several units; the gates
moved some of its buffers below them, into the units. The top's own logic
fell from 15.96 mW to 13.73 mW (166.08 mW less four slices of 38.09 mW).

4. Results
==========

The verdicts were::

    SIGNOFF PASS tsf_slice_lp: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS tsf_top_lp: 30 passed; not applicable: frozen, rebuilt,
    faults, record
    checks-lp: PASS, logs in build/checks_lp
    handoff: PASS

The following table gives the build against release 1.1 (run 09, whose top
is revision 2), from the sign-off reports unless named. Slack is in ns.

==================================  ================  ================
Figure                              Release 1.1       Low-power build
==================================  ================  ================
Power at workload, slice / top      42.42 / 185.65    38.09 / 166.08
                                    mW                mW
Energy at workload, slice / top     2,666 / 11,667    2,394 / 10,437
                                    nJ                nJ
Slice setup, func/bist slow         +0.916            +0.416
Slice setup, func typ / fast        +1.919 / +2.460   +1.951 / +2.487
Slice hold, slow / typ / fast       +0.388 / +0.198   +0.352 / +0.197
                                    / +0.095          / +0.098
Slice setup and hold, shift         +23.50 / +0.095   +23.78 / +0.101
Top setup, func/bist slow           +0.878            +0.886
Top setup, func typ / fast          +1.943 / +2.290   +1.647 / +2.030
Top hold, slow / typ / fast         +0.396 / +0.230   +0.389 / +0.216
                                    / +0.105          / +0.095
Top setup and hold, shift           +1.350 / +0.100   +0.847 / +0.090
Top outputs, setup slow / hold      +1.547 / +0.176   +1.870 / +0.095
fast
Flat skew, slow / fast (checks)     0.341 / 0.200     0.491 / 0.207
Flat insertion, slow (checks)       3.585             3.749
Flat setup / hold (checks)          +0.725 / n/a      +0.208 / +0.110
Clock slew, slice / top (typ)       127.5 / 68.6 ps   99.0 / 72.6 ps
Slice clock skew (sign-off)         0.278             0.279
IR slice, VDD / VSS                 0.128% / 0.115%   0.123% / 0.106%
IR top, VDD / VSS                   0.525% / 0.383%   0.481% / 0.343%
IR top, spread load, VDD / VSS      0.647% / 0.542%   0.580% / 0.486%
IR sum at 1.25x, VDD / VSS          0.816% / 0.623%   0.755% / 0.562%
Cells, slice / top (synthesis)      21,901 / 9,029    21,796 / 8,822
Slice starting utilization          51.9%             52.0%
Slice clock gates                   42                131
Spares, slice / top                 114.2 / 97.8 um   113.2 / 98.2 um
Decap, slice / top                  94.0% / 97.4%     93.9% / 97.6%
Throughput, flush                   100.0%, 92        100.0%, 92
Mutants, slice / top (own bench)    27 / 27 of 30     26 / 26 of 30
Control mutants, slice / top (own)  19 / 18 of 20     18 / 18 of 20
Lines, branches, slice              99.77%, 99.64%    99.78%, 99.32%
==================================  ================  ================

The flat figures are the flow's own extraction with metal fill. The
slice's setup fell by 0.5 ns for 0.06 mW of buffer recovery, which keeps
0.5 ns on estimated wires. The flat skew rose by 0.15 ns because the
slice's gated branches arrive later than its free ones, and it stays within
0.7 ns. The throughput and the 14-cycle bound are unchanged, since the
testbench and every port's behaviour are revision 2's.

5. Mutants and coverage
=======================

The mutant draws follow the RTL, so the build's survivors differ from
release 1.1's. Every survivor of the new gating has a check at its gate or
a proof. Control mutant 91 of the slice (the segment count's enable
inverted) is caught by ``a_count_held`` in simulation (section 2), and
stays a survivor in sign-off's figure, which leaves assertions out. Mutant
12 of the top (``bist_ren`` stuck at 1 in a bank's read gate) adds register
loads only, and ``make mutant-proof-lp`` proves it equal with scan and test
mode held at 0, and refuses the same gate without its BIST term.

The other survivors are not of the gating. Slice 5, 9 and 108 are new
draws that survive on revision 2's RTL as well, checked by mutating it by
hand and running all 12 runs. Slice 19 and 21 and top 4 and 109 are
release 1.1's (Slough-TSF design review, section 8). The one branch that
the locked bench no longer reaches is the quality saturation of the fit,
which stage 7 reached before only by loading data in empty cycles.

6. Run apart and not run
========================

The kit's extra DRC rules ran apart on the build's top GDS (``signoff run
signoff/tsf_top_decks.toml --only drc -D top=build/tsf_top_lp -D
slice=build/tsf_slice_lp``) and found no violation of 862 rules in 1,948 s.
The stricter antenna deck (``make antenna-strict
TOP_LAYOUT=build/tsf_top_lp``) flagged no gate.

A first release run of all seven configurations from a clean checkout, with
the three sides of ``make signoff`` at once and CI, the decks and the
antenna deck running beside them, lost the routing checks of ``tsf_slice``
and ``tsf_slice_160`` to the kernel's out-of-memory killer::

    error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO
    257 STEP 5285

It was stopped, and ``make signoff`` now runs the 160 MHz grade and the
low-power build in turn on one side, beside the release on the other, as
in release 1.2's run of 67 minutes. The release run is still to be made.
The power figures of the SRAMs rest on the kit's typical Liberty and are
estimates.
