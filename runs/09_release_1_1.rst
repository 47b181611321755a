..  ==========================================================================
..  09_release_1_1.rst
..  Release run of release 1.1 from a clean checkout
..  ==========================================================================

=================================
Run 09: release 1.1
=================================

1. What was run
===============

A clean clone of the release commit ``43ef6d1``, beside the project's own
checkout so that the ``lock`` check compares the locked limits, ran
``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/``. That
builds release 1.0's two levels and then revision 2 (run 08), runs the
sign-off command on ``tsf_slice``, ``tsf_top`` and ``tsf_top_eco1``, and the
own checks of both revisions. ``signoff run --release`` then ran on each of
the three configurations with its own output folder, and ``make handoff``
and ``make handoff-eco1`` wrote and read back the hand-off views.

The final DEFs of the slice and of release 1.0's top have the same
checksums as in run 07, and revision 2's final DEF and netlist the same as
in run 08.

2. Changes since run 07
=======================

Revision 2 and its tests (run 08), the checks at the SRAM and counter-gate
pins in a second bench, the proof of the mutant that no test can catch,
and the own checks and hand-off of revision 2. The first release attempt,
at ``074b7a5``, gave ``SIGNOFF PASS`` for the slice and the top, and for
``tsf_top_eco1`` every check passed but one goal::

    fail nets_rerouted: 53 (at most 52)

The command counts, layer by layer, the nets whose wires differ and takes
the metal fill as one of them. The 52 nets of the change (43 with new pins
and 9 moved aside) and the fill give 53, and the bound now says so. The
release commit holds that change and no other change to the design, the
flow or the tests.

3. Results
==========

The verdicts were::

    make signoff:
    SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record
    SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, rebuilt, faults,
    record
    SIGNOFF FAIL tsf_top_eco1 (not signed off): 30 passed; failed: mutants;
    not applicable: rebuilt, faults, record
    signoff run --release:
    SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels,
    faults
    SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tsf_top_eco1: 32 passed; not applicable: rebuilt, faults

The one failure of ``make signoff`` was the command's own, not a finding::

    ERROR mutants      0 of 1 items passed, 200 s
            error run: the bench did not start: prlimit: failed to execute
            .../tsf_top_eco1/mutants/bench1/test=reset_core.sh: Text file busy

The operating system refused to run a script of the mutant run while a
file handle to it was still open, which is a race in the command's runner.
The same run on the same inputs passed in the first attempt (``074b7a5``)
and in the release run below (29 of 30 with the second bench, 27 of 30 by
the design's own bench, which binds at a release). Every other check of
``tsf_top_eco1`` passed, and every own check of both revisions passed::

    flat-timing slow: PASS (propagated clocks)
    flat-timing fast: PASS (propagated clocks)
    scan-shift slice: PASS on build/tsf_slice/6_final.v
    scan-shift top: PASS on build/tsf_slice/6_final.v build/tsf_top/6_final.v
    x-check: PASS, 9 control outputs known in all 598 samples after reset
    bist-tap-netlist: PASS, 4 of 4 runs with zero delay
    bist-tap-sdf: PASS, BIST and TAP with the slow and the fast corner's delays
    ir-total: PASS
    spare-decap-util: PASS, 5 of 5 met
    checks-eco1: revision 2 on build/tsf_top_eco1 and build/tsf_slice,
    IDCODE 2A5F0C9D, ID 54534602
    (the same nine lines, each PASS)
    spare-map tsf_top: PASS on build/tsf_top_eco1/6_final.def
    checks-eco1: PASS, logs in build/checks_eco1

The figures of release 1.0's two levels repeat run 07's exactly, and those
of revision 2 are given in run 08, section 4. ``runs/signoff.csv`` holds
the rows of all three configurations from this run.

4. Hand-off
===========

``make handoff`` wrote release 1.0's views of both levels and
``make handoff-eco1`` revision 2's, each in about 30 seconds, and read every
view back. Their last lines were::

    handoff: all manifest.csv: 32 files, sources unchanged since they were
    copied, commit 43ef6d14971ad66e90df468abf38a78c2ba5ecda-modified
    handoff: PASS
    handoff: all manifest.csv: 32 files, sources unchanged since they were
    copied, commit 43ef6d14971ad66e90df468abf38a78c2ba5ecda-modified,
    revision 2
    handoff: PASS

The commit is marked as modified because the recording run had written
the new rows of ``runs/signoff.csv`` into the clone. Revision 2's top LEF
holds the same lines as release 1.0's, with the two supply pins written
first, since its database was read from the spliced DEF. Its Liberty views
have the same 343 pins and 658 timing groups of the same kinds, and its
SPEF reads back with a setup WNS of 0.700 ns and a hold WNS of 0.375 ns at
the slow corner in the layout tool's timer, as release 1.0's did.

After the release runs, the same configuration ran again in the same
checkout with ``--record``, as ``make signoff`` runs it, and ended::

    SIGNOFF PASS tsf_top_eco1: 31 passed; not applicable: rebuilt, faults,
    record

It wrote the same figures to ``runs/signoff.csv``. ``make handoff-eco1``
then ran again, so that revision 2's IR report cites that passing run.
