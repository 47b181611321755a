..  ==========================================================================
..  14_release_1_3.rst
..  Release run of release 1.3 from a clean checkout
..  ==========================================================================

=================================
Run 14: release 1.3
=================================

1. What was run
===============

A clean clone of the release commit ``3d93725``, beside the project's own
checkout so that the ``lock`` check compares the locked files, ran ``make
signoff`` from an empty ``build/`` with nothing else running on the
machine. Its two sides ran at once, each with four layout threads: release
1.0's two levels with revision 2 on one, and the 160 MHz grade followed by
the low-power build on the other. Each side built its levels, ran the
sign-off command on each slice and then on its tops, and then the own
checks of each top. ``signoff run --release`` then ran on each of the
seven configurations with its own output folder, three at a time, and
``make handoff``, ``make handoff-eco1``, ``make handoff-160`` and ``make
handoff-lp`` wrote and read back the hand-off views.

The final DEFs of release 1.0's two levels, of revision 2 and of the grade
have the same checksums as in run 11, and those of the low-power build the
same as in run 13.

2. Changes since run 13
=======================

The README, which names the build release 1.3, and the records of run 13.
One change to the make files, made after run 13's first release attempt:
``make signoff`` runs the grade and then the low-power build on one side,
beside the release on the other, so that no more than two sign-off runs
share the machine's memory. No change to the design, the flow or the
tests.

3. Results
==========

``make signoff`` ended with exit 0 after 69 minutes (70 minutes of wall
time, 818% CPU, at most 21.3 GB of memory in use on the machine, sampled
every 20 s). The verdicts were::

    make signoff, release side:
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsf_top_eco1: 32 passed; not applicable: rebuilt, faults
    checks-eco1: PASS, logs in build/checks_eco1
    make signoff, grade and low-power side:
    SIGNOFF PASS tsf_slice_160: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top_160: 31 passed; not applicable: frozen, rebuilt,
    faults
    checks-160: PASS, logs in build/checks_160
    SIGNOFF PASS tsf_slice_lp: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top_lp: 31 passed; not applicable: frozen, rebuilt,
    faults
    checks-lp: PASS, logs in build/checks_lp
    signoff run --release:
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsf_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tsf_slice_160: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top_160: 31 passed; not applicable: frozen, rebuilt,
    faults
    SIGNOFF PASS tsf_slice_lp: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
    SIGNOFF PASS tsf_top_lp: 31 passed; not applicable: frozen, rebuilt,
    faults

The seven ``--release`` runs took 44 minutes, three at a time, the four
tops first.

The sign-off command's ``record`` check, not applicable in run 13 where
the low-power build's rows were first written, held each of its runs here
to its row in ``runs/signoff.csv``. Every own check of the four tops
passed (``make checks``, ``checks-eco1``, ``checks-160``, ``checks-lp``),
among them for the low-power build::

    flat-timing slow: setup WNS 0.208 ns, hold WNS 0.218 ns
    flat-timing slow: insertion 3.749 ns (limit 5.1)
    flat-timing slow: skew 0.491 ns over 20007 clock pins (limit 0.7)
    flat-timing fast: setup WNS 2.020 ns, hold WNS 0.110 ns
    flat-timing fast: skew 0.207 ns over 20007 clock pins (limit 0.7)
    bist-tap-sdf: PASS, BIST and TAP with the slow and the fast corner's delays
    ir-total: VDD 0.123% (slice), 0.481% (top), 0.755% (sum at 1.25x)
    ir-total: VSS 0.106% (slice), 0.343% (top), 0.562% (sum at 1.25x)
    ir-spread: PASS, VDD 6.96 mV (0.580%), VSS 5.83 mV (0.486%), limit 0.80%
    spare-decap-util: PASS, 5 of 5 met

The low-power build's sign-off power on the workload is 38.09 mW and
2,394 nJ for the slice and 166.08 mW and 10,437 nJ for the top, as in run
13. The SRAMs' share of it rests on the kit's typical Liberty and is an
estimate.

Each of the four hand-offs ended ``handoff: PASS`` in under 30 seconds,
its manifest naming the commit and what the build is::

    handoff: all manifest.csv: 32 files, sources unchanged since they were
    copied, commit 3d93725..., low-power build of revision 2's function
    (ID 0x54534602, IDCODE 0x2A5F0C9D)

The figures of every configuration repeat those of runs 11 and 13, since
the layouts are the same; their pictures stand with those records
(``runs/13_slice_lp_final.png`` and ``runs/13_top_lp_final.png`` for the
low-power build).

4. Run apart
============

The kit's extra DRC rules and the stricter antenna deck were not run on
this run's GDS. They were clean on each top's GDS in runs 07, 08, 11 and
13, which are streamed from the same final DEFs as here.
