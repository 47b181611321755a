..  ==========================================================================
..  18_signoff.rst
..  Sign-off of every level after the repairs
..  ==========================================================================

=================================================
Run 18: sign-off of every level after the repairs
=================================================

1. What was run
===============

The layouts of run 17 were signed off at every level from clean checkouts,
with the own checks of each configuration. ``make signoff-release`` and
``make signoff-160`` ran in a clean checkout of ``286aa6a`` (the state
after run 17), ``make signoff-512`` in one of ``60d4ad9`` after the
derivative's fix of section 4, and the low-power levels in the working
tree after the fixes of sections 2 and 3, whose final DEFs a clean checkout
of ``7d673db`` rebuilt exactly. Every clean checkout rebuilt the final DEFs
of run 17 exactly where its sources had not changed. After the testbench
change of section 6, all nine levels were rebuilt and signed off again
by one ``make signoff`` from a clean checkout of ``1e2d534`` (section 7).
Every run used ``--record``.

2. Low-power goals
==================

The repaired search took the low-power slice to 39.21 mW and 2,464.2 nJ
on the workload, against the build's goals of 39.0 mW and 2,452 nJ, and
the top to 170.86 mW and 10,738 nJ against 170.8 mW and 10,733 nJ. The
power breakdown (``power/breakdown.py``) put 1.26 mW in the search's lane
registers (``s2_xe``, ``s2_te``, ``s2_lane_rank``) and 0.55 mW in its
compare registers (``s3_score``, ``s3_lane_rank``), which loaded on every
stored cluster. A count in the simulator showed that on the workload only
lane 0 of each window is ever tested (6,096 and 6,048 of 6,144 clusters),
and a lane's values are read only where it is tested. Each lane now has a
clock gate of its own, opened by its tested flag, and assertions
``a_lane_loaded`` and ``a_score_loaded`` check that a tested lane and a
matched lane hold what they took. Each fired on a copy of the RTL whose
gate never opened for lanes 1 and 2::

    ERROR: rtl/tsf_search.sv:827: [ProcAssertFail] concurrent assertion failed

The slice before and after is given in the following table, from the
sign-off command.

====================  ===========  ===========  =======
Slice                 Before       After        Goal
====================  ===========  ===========  =======
Power                 39.21 mW     38.13 mW     39.0
Energy                2,464.2 nJ   2,396.2 nJ   2,452
Setup, hold (ns)      +0.392,      +0.449,      >= 0
                      +0.110       +0.117
Clock gates           131          143
``u_search``          10.245 mW    9.190 mW
====================  ===========  ===========  =======

The top gives 166.71 mW and 10,477 nJ against 170.8 mW and 10,733 nJ.

3. Low-power top's clock slew
=============================

The low-power top, laid out again on the new slice views, failed its clock
class on one pin::

    fail slew/func/typ_1p20V_25C: 166.34 ps (at most 150),
    u_distributor.g_sector[3].u_stage.join_window[0]$_DFF_PN0_/CLK; 1 of 2953 pins over

That register sat at y = 150 um, 1,390 um from the leaf driver that it
shared with its two neighbours behind the same gate. The top's tree stage
now takes a sink cluster span where a level sets ``cts_cluster_diameter``,
and the low-power top sets 220 um, as its slice does. The next layout gave
``SIGNOFF PASS``.

4. Derivative's flat skew
=========================

``checks-512`` on the derivative of run 17 failed its flat timing at the
slow corner::

    flat-timing slow: skew 0.739 ns over 24471 clock pins, earliest 3.390 ns
    at u_slice3/u_bucket1.u_macro/B_CLK (limit 0.7)

The earliest pins were port B of the buckets, advanced by 0.40 ns, whose
reads kept 0.157 and 0.260 ns of setup slack at sign-off. At 0.32 ns the
flat figures are as given in the following table.

======================================  ===========  ===========
Derivative, flat, slow corner           Run 17       Run 18
======================================  ===========  ===========
Skew (limit 0.7 ns)                     0.739 ns     0.536 ns
Registers alone                         0.418 ns     0.300 ns
Insertion (limit 5.1 ns)                4.129 ns     3.964 ns
Setup WNS                               +0.126 ns    +0.080 ns
Slice setup slack at sign-off           +0.123 ns    +0.109 ns
======================================  ===========  ===========

5. Own checks
=============

``spare-decap-util`` held every slice to 52 +- 1% starting utilization with
its own constants, while the floorplan check reads the target and margin
from the level's settings, which allow 1.5% in the grade's and the
low-power slice's frozen outline. ``checks-160`` and ``checks-lp`` failed
on 53.2% for that reason alone. The check now reads the same settings, and
fails with the release's settings on the low-power floorplan. ``make
signoff-lp`` and the other single-configuration targets failed at once in
a clean checkout with ``--record``, because only ``make signoff`` made the
folder of the lock file, so each run now makes it.

6. Mutant survivors
===================

Three survivors of run 17 were answered (Slough-TSF design review,
section 15). Slice mutant 21, which raised the window limit by up to 5
pads, is caught by an upper bound on ``win_pad`` in the window check::

    BENCH FAIL straight/refill: tsf_tb.dut.u_slice0.u_window_check: win_pad 14
    in row 44, above the ceiling 13 from the reads of rows 43 and 42

Top mutant 15, the TAP's copy loaded in almost every ``tck`` cycle, is
caught by six short core resets that end while the TAP's request is low::

    BENCH FAIL bist/status_reset: BIST status 00000 at tck edge 3 after a
    core reset of 15.33 ns, clk running, expected 40000

Slice mutant 17 changes no output and is proved equivalent by ``make
mutant-proof MUTANT_PATCH=tests/cases/mutants/search_tag_second.patch``::

    Verdict: EQUIVALENT (exit 0)

7. Results
==========

The verdicts on the sources before the testbench change are given in the
following table, with setup slack at the slow corner and hold at the fast
corner in ns.

=================  ========  ==========================  ================  ========
Level              Commit    Verdict                     Setup, hold       Mutants
=================  ========  ==========================  ================  ========
tsf_slice          286aa6a   SIGNOFF PASS, 28 passed     +0.849, +0.119    27, 19
tsf_top            286aa6a   SIGNOFF PASS, 29 passed     +0.881, +0.059    28, 19
tsf_top_eco1       286aa6a   SIGNOFF PASS, 30 passed     +0.837, +0.059    28, 19
tsf_slice_160      286aa6a   SIGNOFF PASS, 28 passed     +0.147, +0.108    27, 19
tsf_top_160        286aa6a   SIGNOFF PASS, 29 passed     +0.684, +0.081    28, 19
tsf_slice_lp       7d673db   SIGNOFF PASS, 29 passed     +0.449, +0.117    26, 18
tsf_top_lp         6322f92   SIGNOFF PASS, 30 passed     +0.867, +0.054    27, 19
tsf_slice_512      60d4ad9   SIGNOFF PASS, 27 passed     +0.109, +0.114    27, 19
tsf_top_512        60d4ad9   SIGNOFF PASS, 29 passed     +0.756, +0.081    28, 19
=================  ========  ==========================  ================  ========

The mutants are those caught of the general draw of 30 and the control
draw of 20. The lock class is not applicable in a clean checkout, so those
runs count one class fewer. ``make checks``, ``checks-eco1``,
``checks-160`` (with the corrected utilization check, on the same final
DEFs), ``checks-lp`` and ``checks-512`` passed.

The nine levels were then signed off on the sources with the testbench
change, from one clean checkout of ``1e2d534`` (the hand-off fix of
section 8 changes no layout or check), with ``make signoff
SIGNOFF_FLAGS=--record`` on a new machine, which rebuilt every level from
RTL. The verdicts are given in the following table. Mutants are those
caught of the general draw of 30 and of the decided mutants of the control
draw of 20, and lines and branches are covered by the design's own bench
alone, all from the sign-off command.

=================  ==========================  ================  ========  ===========
Level              Verdict                     Setup, hold       Mutants   Lines,
                                                                           branches
=================  ==========================  ================  ========  ===========
tsf_slice          SIGNOFF PASS, 28 passed     +0.849, +0.119    28, 19    99.6, 99.3%
tsf_top            SIGNOFF PASS, 29 passed     +0.881, +0.059    29, 19    99.7, 99.2%
tsf_top_eco1       SIGNOFF PASS, 30 passed     +0.837, +0.059    29, 19    99.7, 99.2%
tsf_slice_160      SIGNOFF PASS, 28 passed     +0.147, +0.108    28, 19    99.6, 99.3%
tsf_top_160        SIGNOFF PASS, 29 passed     +0.684, +0.081    29, 19    99.7, 99.2%
tsf_slice_lp       SIGNOFF PASS, 28 passed     +0.449, +0.117    28, 18    99.6, 99.0%
tsf_top_lp         SIGNOFF PASS, 29 passed     +0.867, +0.054    28, 19    99.7, 99.1%
tsf_slice_512      SIGNOFF PASS, 27 passed     +0.109, +0.114    28, 19    99.6, 99.3%
tsf_top_512        SIGNOFF PASS, 29 passed     +0.756, +0.081    29, 19    99.7, 99.2%
=================  ==========================  ================  ========  ===========

Slack, power and energy equal those of the earlier runs on every level, so
the testbench change moved only the mutant and coverage figures. The
release slice's survivors are 17 (proved equivalent, section 6) and 18 (a
register that is never reset), and the release top's is 3. The design's
own bench alone catches 80.0% of the release slice's general draw. The lock
and record classes are not applicable in a clean checkout. ``make checks``,
``checks-eco1``, ``checks-160``, ``checks-lp`` and ``checks-512`` passed
in the same run: flat timing at both corners, scan shift through every
chain of both levels, the control outputs known after reset, BIST through
the TAP with zero delay and with the slow and fast corners' delays, the IR
sum and the spare, decap and utilization checks. Their figures equal those
of section 7's first runs: flat insertion and skew at the slow corner of
3.573 and 0.343 ns (release), 3.572 and 0.344 ns (revision 2), 3.576 and
0.475 ns (grade), 3.777 and 0.597 ns (low-power build) and 3.964 and 0.536
ns (derivative). The whole run took 196 minutes, and make reported no error.
The design's own bench alone caught 80.0% of the general draw at the
release and grade slices, 76.7% at the low-power slice, 83.3% at the
derivative slice, and 86.7% to 90.0% at the tops.

8. Hand-off views
=================

The IR report of the hand-off read a fixed drop limit, so the low-power
build's views failed against its own limit. It now reads the limit of the
sign-off configuration that the report names. In the clean checkout of
section 7, ``make handoff``, ``handoff-eco1``, ``handoff-160`` and
``handoff-lp`` wrote and read back the views of each configuration:
each ended with ``handoff: PASS``. Their manifests name commit ``1e2d534``
with the tree marked modified, since the recorded figures had been written
to ``runs/signoff.csv`` in that checkout.

9. What is open
===============

- No ``signoff run --release`` has been run on the repaired sources, and
  no release includes them. The design's own bench alone catches 80.0% of
  the release slice's general draw, below the 85% that ``--release``
  requires, since slice mutant 21 is caught only by the inner-check bench.
- The derivative's registers spread 0.300 ns in flat timing at the slow
  corner, against the plan's 0.28 ns (section 4).
- The port-timing tables of the Slough-TSF integration notes, sections 3,
  6, 11 and 12, give the released layouts' figures, not these.
- Still open from earlier runs: the kit's recommended 5 um TopMetal2
  spacing of the grade's ring, the control mutant that changes throughput
  only, the nine nets that the router moved aside for revision 2 in
  release 1.1, and the items of the integration notes, sections 9 to 12.

10. Pictures
============

The low-power top and the derivative slice, laid out again in this run,
are shown below.

.. image:: 18_top_lp_final.png

.. image:: 18_slice_512_final.png
