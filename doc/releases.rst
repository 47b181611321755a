..  ==========================================================================
..  releases.rst
..  Releases 1.0 to 1.3 and their results
..  ==========================================================================

=====================
Slough-TSF releases
=====================

1. Releases
===========

Slough-TSF is the track-segment finder of a TPC readout concentrator in IHP
SG13G2, with four slices (``tsf_slice``) under a top (``tsf_top``). It has
been released four times. Each release keeps every earlier configuration as
released and adds one that fits the same outlines, pins, pin order and
supply taps. The releases are given in the following table, with the run
that released each from a clean checkout and the runs that record what it
adds.

=======  ===========  ============================  ===========  ==============
Release  Commit       Adds                          Release run  Recorded in
=======  ===========  ============================  ===========  ==============
1.0      ``0f2ebe6``  Slice (``tsf_slice``) and     Run 07       Runs 01 to 07
                      top (``tsf_top``) at 137 MHz
1.1      ``43ef6d1``  Revision 2 of the top         Run 09       Run 08
                      (``tsf_top_eco1``)
1.2      ``ddad9e5``  160 MHz grade                 Run 11       Run 10
                      (``tsf_slice_160``,
                      ``tsf_top_160``)
1.3      ``3d93725``  Low-power build               Run 14       Runs 12 and 13
                      (``tsf_slice_lp``,
                      ``tsf_top_lp``)
=======  ===========  ============================  ===========  ==============

The verdict of ``signoff run --release`` on each configuration in each
release run is given in the following table, with the number of checks
passed.

=================  ===========  ===========  ===========  ===========
Configuration      1.0          1.1          1.2          1.3
=================  ===========  ===========  ===========  ===========
``tsf_slice``      PASS, 30     PASS, 30     PASS, 30     PASS, 30
``tsf_top``        PASS, 31     PASS, 31     PASS, 31     PASS, 31
``tsf_top_eco1``   n/a          PASS, 32     PASS, 32     PASS, 32
``tsf_slice_160``  n/a          n/a          PASS, 30     PASS, 30
``tsf_top_160``    n/a          n/a          PASS, 31     PASS, 31
``tsf_slice_lp``   n/a          n/a          n/a          PASS, 30
``tsf_top_lp``     n/a          n/a          n/a          PASS, 31
=================  ===========  ===========  ===========  ===========

Every release run built its configurations with ``make signoff`` from an
empty ``build/`` in a clean clone of the release commit, beside the
project's own checkout so that the sign-off command's ``lock`` check
compares the locked files. ``signoff run --release`` then ran on each
configuration with its own output folder, and the hand-off targets of the
release wrote and read back their views. The kit's extra DRC rules and the
stricter antenna deck were not run on release 1.3's GDS. They were clean on
each top's GDS in runs 07, 08, 11 and 13, which are streamed from the same
final DEFs.

RTL freeze is declared at commit ``fbb7314``. The outlines fixed with it are
given in the following table.

======  ======================  ======================
Level   Die (um)                Core (um)
======  ======================  ======================
Slice   1,166.40 x 1,360.80     1,156.80 x 1,345.68
Top     4,896.48 x 1,632.96     4,836.00 x 1,572.48
======  ======================  ======================

Later RTL changes need a reason from a report, a review or a failing test.
Revision 2 is kept as patches in ``eco/`` and the low-power build's gates as
a patch in ``power/``, so ``rtl/`` stays as released.

2. Release 1.0
==============

Release 1.0 is commit ``0f2ebe6``. It holds the slice and the top at
137 MHz (7.299 ns), signed off at both levels from a clean checkout of that
commit (run 07, ``runs/07_release.rst``). ``make`` still rebuilds it, and
its final layouts have the same checksums as then. Its figures are the
first results column of section 6.

3. Release 1.1, revision 2
==========================

Release 1.1 is commit ``43ef6d1``. It holds release 1.0's two levels
unchanged and revision 2 of the top (``tsf_top_eco1``), a metal-only change
of the released top on its spare gates. In revision 2 ``LATE`` counts
discarded segment records only, ``ID`` reads 0x54534602 and IDCODE is
0x2A5F0C9D (Slough-TSF interface, section 7). The patch itself is recorded
in run 08 (``runs/08_revision2.rst``).

One ``make signoff`` from a clean checkout of that commit gave
``SIGNOFF PASS`` for ``tsf_slice`` and ``tsf_top``, and every own check of
both revisions passed. Its run of ``tsf_top_eco1`` passed every check but
``mutants``, which stopped on an error of the command's own runner ("Text
file busy"), and the same configuration run again in that checkout gave
``SIGNOFF PASS tsf_top_eco1``. ``signoff run --release`` passed on all three
configurations (run 09, ``runs/09_release_1_1.rst``). ``signoff/pending`` is
empty.

Release 1.1 closed every target of section 6 for both revisions, the
metal-only goals of revision 2 (no cell added, removed, moved or resized,
53 nets rerouted against a bound of 53), the equivalence of the patched
layout with the patched RTL, and the hand-off views of both revisions
(``make handoff``, ``make handoff-eco1``, each view read back). Of release
1.0's surviving mutants, one is proved equivalent and two are caught by
checks at the macro and gate pins (Slough-TSF design review, section 8).

4. Release 1.2, 160 MHz grade
=============================

Release 1.2 is commit ``ddad9e5``. It adds the 160 MHz grade
(``tsf_slice_160``, ``tsf_top_160``), revision 2's function with the core
clock at 6.25 ns. Both levels are laid out anew in release 1.0's outlines,
pins, pin order and supply taps, so that the grade can take the 137 MHz
part's place in the chip (Slough-TSF specification, section 10). The grade
itself is recorded in run 10 (``runs/10_grade_160.rst``). Each bucket SRAM's
two clock pins and each candidate bank's clock pin are clocked ahead of the
registers that capture their read data, by the amounts of run 10, section 3.

One ``make signoff`` from a clean checkout of that commit built all five
configurations in 67 minutes and gave ``SIGNOFF PASS`` for ``tsf_slice``,
``tsf_top``, ``tsf_top_eco1``, ``tsf_slice_160`` and ``tsf_top_160``, and
every own check of the three tops passed. ``signoff run --release`` passed
on all five (run 11, ``runs/11_release_1_2.rst``).

Release 1.2 closed every target of section 6 for the grade at both levels,
with sign-off, the own checks of the grade at its 6.25 ns core clock, and
its hand-off views (``make handoff-160``, each view read back, the grade in
the manifest). The top's drop with each slice's load spread along its
straps, which the sign-off command does not model, became an own check
(``make ir-spread``, in ``make checks-160``). It gives 0.758% on VDD for the
grade and 0.647% on the released top. The kit's recommended 5 um TopMetal2
spacing stays open (section 7).

5. Release 1.3, low-power build
===============================

Release 1.3 is commit ``3d93725``. It adds the low-power build
(``tsf_slice_lp``, ``tsf_top_lp``), revision 2's function at 137 MHz with a
power patch of clock gates (``power/rtl.patch``, applied by make to a copy).
Both levels are laid out anew in release 1.0's outlines, pins, pin order and
supply taps (Slough-TSF specification, section 11). The build itself is
recorded in run 13 (``runs/13_low_power.rst``), and the breakdown that chose
its measures in run 12 (``runs/12_power_analysis.rst``).

One ``make signoff`` from a clean checkout of that commit built all seven
configurations in 69 minutes and gave ``SIGNOFF PASS`` for ``tsf_slice``,
``tsf_top``, ``tsf_top_eco1``, ``tsf_slice_160``, ``tsf_top_160``,
``tsf_slice_lp`` and ``tsf_top_lp``. Every own check of the four tops
passed, and ``signoff run --release`` passed on all seven (run 14,
``runs/14_release_1_3.rst``). On the workload the slice takes 38.09 mW and
2,394 nJ (goal 39.0 mW and 2,452 nJ), and the top with its four slices
166.08 mW and 10,437 nJ (goal 170.8 mW and 10,733 nJ). That is 10.2% and
10.5% below revision 2.

Release 1.3 closed every target of section 6 for the low-power build at
both levels, the goals on workload power and energy at both levels,
sign-off and the own checks, and its hand-off views (``make handoff-lp``,
each view read back, the build in the manifest). Its slice's setup slack
fell from +0.916 ns to +0.416 ns, of which buffer recovery gave away
0.73 ns for 0.06 mW. The design's own bench catches 26 of 30 mutants at each
level against 27 in release 1.1, and the survivors of the new gating are
checked at their gates in simulation or proved equal (run 13, section 5).
Its open items are those of the Slough-TSF integration notes, section 12.

6. Targets and results
======================

The specification's targets are given in sections 6.1 to 6.4 against the
measured figures of release 1.0 (run 07, commit ``0f2ebe6``), revision 2
(run 09, the release run of commit ``43ef6d1``, which repeats release 1.0's
figures where its two levels are concerned), the 160 MHz grade (run 10) and
the low-power build (run 13). Slack is at the slow corner (1.08 V, 125 C)
with 5% derate and 0.22 ns setup uncertainty, and hold at the fast corner
(1.32 V, -40 C), both from the sign-off command. The slice is the same in
release 1.0 and revision 2. The grade's limits are the same but for the core
clock, and its IR drop is at its own power. The low-power build's limits are
release 1.0's with goals on the workload's power and energy.

Figures that rest on the SRAM macros' Liberty views (read timing, SRAM
power) are estimates, since the kit's macro views are abstract.

6.1 Timing
----------

The timing targets and results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Target
     - Limit
     - Release 1.0
     - Revision 2
     - 160 MHz grade
     - Low-power build
   * - Core clock, slice setup slack
     - 7.299 ns (grade 6.25 ns), >= 0
     - +0.916 ns
     - +0.916 ns
     - +0.177 ns
     - +0.416 ns
   * - Slice hold slack
     - >= 0
     - +0.095 ns
     - +0.095 ns
     - +0.133 ns
     - +0.098 ns
   * - Top setup slack (on the slice's views)
     - >= 0
     - +0.885 ns
     - +0.878 ns
     - +0.582 ns
     - +0.886 ns (func), +0.847 ns (shift)
   * - Top hold slack
     - >= 0
     - +0.101 ns
     - +0.100 ns
     - +0.065 ns
     - +0.090 ns
   * - Setup and hold in shift and bist, every corner
     - >= 0
     - met, lowest +0.095 ns (hold)
     - met, lowest +0.095 ns (hold)
     - met, lowest +0.065 ns (hold)
     - met, lowest +0.090 ns (hold)
   * - Clock insertion from the corner pin (flat)
     - <= 5.1 ns
     - 3.587 ns slow
     - 3.585 ns slow
     - 3.544 ns slow
     - 3.749 ns slow
   * - Clock skew across the hierarchy (flat, SRAM pins counted)
     - <= 0.7 ns
     - 0.342 ns slow, 0.200 ns fast
     - 0.341 ns slow, 0.200 ns fast
     - 0.369 ns slow, 0.174 ns fast
     - 0.491 ns slow, 0.207 ns fast
   * - Raw reset to each slice's synchronizer (flat)
     - recovery and removal >= 0
     - >= 4.90 ns and >= 0.50 ns
     - >= 4.90 ns and >= 0.50 ns
     - >= 3.76 ns and >= 0.50 ns
     - >= 4.33 ns and >= 0.39 ns
   * - Cluster accepted to state written
     - <= 14 cycles
     - 12 cycles (RTL assertion, worst seen)
     - 12 cycles
     - 12 cycles
     - within 14 (the assertion holds in every run)
   * - Sustained throughput against the formula
     - >= 100%
     - 100.0%
     - 100.0%
     - 100.0%
     - 100.0%

6.2 Floorplan, supply and decks
-------------------------------

The targets on the floorplan, the supply network and the layout decks are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Target
     - Limit
     - Release 1.0
     - Revision 2
     - 160 MHz grade
     - Low-power build
   * - Slice starting utilization
     - 52% (grade: in the frozen outline)
     - 51.9%
     - 51.9%
     - 52.1%
     - 52.0%
   * - Top aspect ratio, channels
     - about 3:1, <= 40 um
     - 3.00:1, 30.24 um
     - 3.00:1, 30.24 um
     - 3.00:1, 30.24 um
     - 3.00:1, 30.24 um
   * - Static IR drop, slice at workload power (VDD, VSS)
     - <= 0.8%
     - 0.128%, 0.115%
     - 0.128%, 0.115%
     - 0.148%, 0.153%
     - 0.123%, 0.106%
   * - Static IR drop, top at workload power (VDD, VSS)
     - <= 0.8%
     - 0.525%, 0.383%
     - 0.525%, 0.383%
     - 0.624%, 0.449%
     - 0.481%, 0.343%
   * - Static IR drop, top with each slice's load spread along its straps (own
       solution, VDD, VSS)
     - <= 0.8%
     - 0.647%, 0.542%
     - the same
     - 0.758%, 0.635%
     - 0.580%, 0.486%
   * - Static IR drop, sum at 1.25 x full load (VDD, VSS)
     - <= 2%
     - 0.816%, 0.623%
     - 0.816%, 0.623%
     - 0.965%, 0.753%
     - 0.755%, 0.562%
   * - Flop to nearest spare cluster with an unused scan flop
     - <= 120 um
     - 114.2 um slice, 97.8 um top
     - 114.2 um slice, 97.8 um top (12 spare gates in use)
     - 114.1 um slice, 97.2 um top
     - 113.2 um slice, 98.2 um top
   * - Decap share of free row area
     - >= 60%
     - 94.0% slice, 97.4% top
     - 94.0% slice, 97.4% top
     - 93.8% slice, 97.5% top
     - 93.9% slice, 97.6% top
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
   * - Top DRC with the kit's extra rules (run apart)
     - clean
     - 0 violations of 862 rules (run 07)
     - 0 violations of 862 rules (run 08)
     - 0 violations of 862 rules (run 11)
     - 0 violations of 862 rules (run 13)
   * - Antennas across the slice edges (stricter deck, run apart)
     - ratio < 200
     - no gate at 200 (run 07)
     - no gate at 200 (run 08)
     - no gate at 200 (run 11)
     - no gate at 200 (run 13)

The kit's extra DRC rules are left out of the top's sign-off configuration,
which the command allows above 10,000 cells, because they run on one core
and outlast a sign-off run at this size (31 minutes for the extra rule set
alone). They were run apart with ``signoff run signoff/tsf_top_decks.toml
--only drc`` on the final top GDS and found no violation. They were run on
revision 2's top with ``-D top=build/tsf_top_eco1`` as well, on the grade's
with ``-D top=build/tsf_top_160 -D slice=build/tsf_slice_160``, and on the
low-power build's with ``-D top=build/tsf_top_lp -D
slice=build/tsf_slice_lp``. The stricter antenna deck for nets across the
slice edges runs apart as well (``make antenna-strict``, 17 minutes on one
core) and flagged no gate.

6.3 Test and verification
-------------------------

The targets on test and on the design's own verification are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Target
     - Limit
     - Release 1.0
     - Revision 2
     - 160 MHz grade
     - Low-power build
   * - BIST through the TAP on the final netlists, with forced faults
     - pass
     - pass, zero delay and with SDF at both corners
     - pass, with IDCODE 0x2A5F0C9D
     - pass, IDCODE 0x2A5F0C9D, core clock at 6.25 ns
     - pass, IDCODE 0x2A5F0C9D
   * - Scan shift through every chain, both levels
     - pass
     - 8 chains of 537 to 538 flops (slice), 8 of 2,517 (top)
     - the same
     - the same
     - 8 chains of 538 to 539 (slice), 8 of 2,519 (top)
   * - Mutants caught by the design's own bench, slice and top
     - >= 26 of 30
     - 27 and 27
     - 27 and 27 (top 29 of 30 with the checks at the macro pins)
     - the same as revision 2
     - 26 and 26
   * - Lines and branches covered
     - >= 90%
     - 99.9% and 99.4%
     - 99.9% and 99.4%
     - 99.9% and 99.4%
     - 99.8% and 99.3% (slice), 99.9% and 99.3% (top)

6.4 Size, power and the metal-only change
-----------------------------------------

The targets on cell count, workload power and energy, and revision 2's
metal-only change are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Target
     - Limit
     - Release 1.0
     - Revision 2
     - 160 MHz grade
     - Low-power build
   * - Cells, slice (planned 18,000)
     - <= 36,000
     - 21,901
     - 21,901
     - 22,223
     - 21,796
   * - Cells, top's own logic (planned 10,000)
     - <= 20,000
     - 9,036
     - 9,036 placed, 9,029 in the patched RTL's synthesis
     - 9,073
     - 8,822
   * - Workload power, slice and top with four slices
     - low-power build: <= 39.0 and <= 170.8 mW
     - 42.42 and 185.65 mW
     - 42.42 and 185.65 mW
     - 49.73 and 217.40 mW
     - 38.09 and 166.08 mW
   * - Workload energy, slice and top
     - low-power build: <= 2,452 and <= 10,733 nJ
     - 2,666 and 11,667 nJ
     - 2,666 and 11,667 nJ
     - 2,676 and 11,698 nJ
     - 2,394 and 10,437 nJ
   * - Metal-only change: cells added, removed, moved or resized
     - 0
     - n/a
     - 0
     - n/a
     - n/a
   * - Metal-only change: nets rerouted
     - <= 53 (43 needed, 9 moved aside, the fill)
     - n/a
     - 53
     - n/a
     - n/a

7. Open items
=============

The items that stay open across the releases are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Recommended 5 um TopMetal2 spacing, 160 MHz grade
     - Not taken by the grade, since the ring does not fit it (31 um against
       the 30.24 um margin), and fewer, wider joints at release 1.0's TopMetal2
       share raised the spread-load drop to 0.87% to 0.90% (run 10, section 4)
   * - Mutant of the control draw
     - Changes throughput only and survives. The design's own bench alone
       catches 27 of 30, above the bar of 26 (26 of 30 in the low-power build,
       section 6.3)
   * - Neighbours of revision 2's routes
     - Nine nets beside revision 2's routes were moved aside by the router, and
       count among its 53 rerouted nets (run 08)
   * - Items of chip integration
     - Those of the Slough-TSF integration notes, sections 9 to 11, and for the
       low-power build those of section 12
