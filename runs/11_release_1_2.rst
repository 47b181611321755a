..  ==========================================================================
..  11_release_1_2.rst
..  Release run of release 1.2 from a clean checkout
..  ==========================================================================

=================================
Run 11: release 1.2
=================================

1. What was run
===============

A clean clone of the release commit ``ddad9e5``, beside the project's own
checkout so that the ``lock`` check compares the locked files, ran ``make
signoff`` from an empty ``build/``. Its two sides ran at once, each with
four layout threads: release 1.0's two levels with revision 2, and the
160 MHz grade. Each side built its levels, ran the sign-off command on its
slice and then on its tops, and then its own checks. ``signoff run
--release`` then ran on each of the five configurations with its own
output folder, and ``make handoff``, ``make handoff-eco1`` and ``make
handoff-160`` wrote and read back the hand-off views.

The final DEFs of release 1.0's two levels and of revision 2 have the same
checksums as in run 09, and those of the grade the same as in run 10.

2. Changes since run 10
=======================

The documents of the grade, the README, and one change to the make files:
each content stamp is written through a file of its own, since both sides
check the stamps that they share at the same time. No change to the
design, the flow or the tests.

3. Results
==========

``make signoff`` ended with exit 0 after 67 minutes. The verdicts were::

    make signoff, release side:
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsf_top_eco1: 32 passed; not applicable: rebuilt, faults
    checks-eco1: PASS, logs in build/checks_eco1
    make signoff, grade side:
    SIGNOFF PASS tsf_slice_160: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top_160: 31 passed; not applicable: frozen, rebuilt,
    faults
    checks-160: PASS, logs in build/checks_160
    signoff run --release:
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsf_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tsf_slice_160: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top_160: 31 passed; not applicable: frozen, rebuilt,
    faults

Every own check of the three tops passed, among them for the grade::

    flat-timing slow: setup WNS 0.084 ns, hold WNS 0.362 ns
    flat-timing slow: skew 0.369 ns over 19991 clock pins, earliest 3.175 ns
    at u_slice1/u_bank1.u_macro/A_CLK (limit 0.7)
    bist-tap-sdf: PASS, BIST and TAP with the slow and the fast corner's delays
    ir-total: PASS
    ir-spread: PASS, VDD 9.09 mV (0.758%), VSS 7.62 mV (0.635%), limit 0.80%

Each of the three hand-offs ended ``handoff: PASS``, its manifest naming
the commit, and revision 2's and the grade's naming what they are::

    handoff: all manifest.csv: 32 files, sources unchanged since they were
    copied, commit ddad9e5..., 160 MHz grade with clk 6.25 ns, revision 2's
    function (ID 0x54534602, IDCODE 0x2A5F0C9D)

The figures of every configuration repeat those of runs 09 and 10, since
the layouts are the same, and the sign-off command's ``record`` check held
each run to its row in ``runs/signoff.csv``.

4. Run apart
============

On the grade's top GDS of run 10, which run 11 repeats, the kit's extra
DRC rules found no violation (862 rules, 1,509 s with
``signoff/tsf_top_decks.toml -D top=build/tsf_top_160 -D
slice=build/tsf_slice_160``), and the stricter antenna deck flagged no
gate (``make antenna-strict ANTENNA_GDS=build/tsf_top_160/6_final.gds``).
