..  ==========================================================================
..  17_repairs.rst
..  Repairs of the search, the refill, the TAP and the reset timing
..  ==========================================================================

==========================================================================
Run 17: repairs of the search, the refill, the TAP and the reset timing
==========================================================================

1. What was run
===============

Tests at the top's ports and a reading of the constraints showed five
faults on legal input, each present in every configuration. Each was mended
at its cause in the RTL of release 1.0 (``rtl/``), from which revision 2,
the grade, the low-power build and the derivative are patched, or in the
constraints, and each has a testbench set that fails on the sources of
commit ``4b70a22`` and passes after the mend. All nine levels were then laid
out anew from their synthesized netlists in their frozen outlines, and
revision 2 was made again as a metal-only patch of the new release top.
The sign-off command (version 1.6d) ran on every level with ``--record``,
several levels at a time, in the order in which ``make signoff`` runs them
within each configuration.

2. Faults and mends
===================

**Tested set.** Each cluster tested the first three hits from ``pc - 4``
on, so three hits left of a cluster took the lanes, and a straight track's
hit at the cluster's own pad was never tested. In full rows with 8 straight
tracks among 128 hits, 0 to 1 of 32 tracks were found whole. The rule of
the Slough-TSF specification, section 3.2, now takes the run of three
consecutive hits nearest to the cluster, and the queue drops a hit once the
hit three places on is nearer to the head pad (section 4.2). The window
limit follows as ``max(L - 5, floor((h + L) / 2))``. Design review finding
2.5 is closed, and finding 23 reviews the change. The model, every case
file that the rule changes and the derivative's workload (whose tracks now
climb one pad a row, since with a hit on every pad the nearest run holds
pads ``p - 1`` to ``p + 1``) were made again by the generator. The locked
workload stimulus is unchanged.

**Refill.** When both rows' next hits lay in one bucket SRAM, the refill
served the row with fewer queued hits. After a sparse row, the near row
stayed nearly full with hits far ahead while the far row needed a read
every cycle, and at equal fill the near row took one read and left the
other SRAM idle. The refill now serves first a row whose last loaded hit is
behind the head, then keeps both SRAMs busy, then serves the row with the
lower last pad. A cost that follows from where the hits lie alone is the
new row-start stall term of section 4.4, which lists the stall terms in a
table.

**TAP update edge.** The BIST request was set on the rising edge of
``tck`` that leaves Update-DR, so with ``tck`` stopped low after the
falling edge no run started. The request and the instruction register now
update on the falling edge in Update-DR and Update-IR.

**BIST status handshake.** A short core reset dropped the core's valid flag
and restarted its acknowledge synchronizer at 1, and the core could then
reload the snapshot while the TAP was loading its copy. The TAP now starts
each handshake, and the core holds the snapshot from sampling the request
until it sees it low. The TAP acts only on a sample of ``status_held``
taken after its request rose.

**trst_n.** The release of ``trst_n`` was bounded only by a maximum delay
with no clock, so no recovery or removal check was made. The port now has
the TAP's 22 ns input budget against ``tck`` in func and bist, the timer
checks recovery and removal at all 53 TAP registers, and ``make
trst-timing`` fails on the old constraints.

3. Tests before and after
=========================

Each set was run on the sources of ``4b70a22`` and on the mended sources,
as given in the following table.

=====================  ===============================================  ==============================
Set                    Before the mend                                  After
=====================  ===============================================  ==============================
``straight``           Track records missing (end record count 12       All records, 4 track records
                       against 16)
``refill``             Rows 41 to 43 take 414, 405 and 409 cycles at    399, 401 and 398 cycles
                       the ports against the formulas' 402 (row 43:
                       148 against 134 at the slice)
``refill_512``         802, 798 and 800 against 786                     783, 781 and 783
``tap_update``         ``STATUS`` 0 in a read begun 19 ``clk`` edges    Busy within 4 ``clk`` edges
                       after the falling edge
``status_handshake``   The copy took a value 31.3 ns after the          356 copies, each after a still
                       snapshot changed (inner checks)                  snapshot
``trst-timing``        53 TAP registers reached, none with a            Recovery +1.737 ns (falling
                       recovery check                                   edge), removal +0.895 ns, slow,
                                                                        synthesized netlist
=====================  ===============================================  ==============================

The workload keeps ``FIGURE throughput_pct`` at 100.0 in every
configuration, with a flush of 92 cycles (284 in the derivative), and the
RTL assertion of the 14-cycle bound held in every run, with 12 cycles the
most seen. The window check of the derivative's inner bench was seen to
fail on a search whose ``win_pad`` was one pad low (``win_pad 111 in row 7,
below the limits 124 and 112``).

4. Layouts and sign-off
=======================

The first layouts of the release and derivative slices took their core
height from the new netlist again and grew by 22.68 and 18.90 um, with both
tops taller, and the release slice's die-area goal failed::

    fail die_area_um2/max: 1.6137e+06 (at most 1.5875e+06)

Both slices now hold the core height frozen at RTL freeze, as the grade and
the low-power slice did, and the release slice no longer ends a scan chain
on a spare flop, which had made the top's route stage refuse the
constraints (``STA-3792`` on ``u_slice1/scan_in[0]`` and ``[1]``). Revision
2's metal-only patch applied to the new release top with 0 router markers.
In the frozen outlines the grade's and the low-power slice's starting
utilization is 53.2% and 53.1%, and their floorplan check allows 1.5%.

The slices' first mutant runs caught 24 of 30 (23 in the low-power
build). The survivors were refill and limit mutants of the new search,
which change only when rows open. The window check of section 4.2 then
moved from the derivative's testbench into the base testbench's inner
checks, and every slice's configuration runs it, so the release slice
catches 27 of 30 and 19 of 20. The grade's and the low-power slice's whole
runs had started before that change. The grade slice's mutant class, run
again alone with it (``signoff run signoff/tsf_slice_160.toml --only
coverage,mutants``), passed with 27 of 30 and 19 of 20 and the same
survivors as the release slice. The low-power slice's had not ended at
this record.

The sign-off verdicts are given in the following table. ``tsf_top_eco1``
was stopped once, because five sign-off runs and a CI run at once left the
machine without memory, and started again; it had not ended at this
record. A first run of ``tsf_slice_512`` was killed for the same reason
and run again.

=================  ===========================  ================  ==========================================
Level              Verdict                      Setup, hold (ns)  Failed
=================  ===========================  ================  ==========================================
tsf_slice          SIGNOFF PASS, 29 passed      +0.849, +0.119    none
tsf_top            SIGNOFF PASS, 30 passed      +0.881, +0.059    none
tsf_top_eco1       not run to its end
tsf_slice_160      SIGNOFF FAIL, 28 passed      +0.147, +0.108    mutants, 24 of 30 (bench before the window
                                                                  check)
tsf_top_160        SIGNOFF FAIL, 29 passed      +0.684, +0.081    levels (the slice's verdict)
tsf_slice_lp       SIGNOFF FAIL, 27 passed      +0.392, +0.110    mutants, 23 of 30; goals, 39.21 mW
                                                                  (39.0) and 2,464.2 nJ (2,452)
tsf_top_lp         SIGNOFF FAIL, 27 passed      +0.960, +0.102    goals, 170.86 mW (170.8) and 10,738 nJ
                                                                  (10,733); levels; mutants, run on a
                                                                  stale copy of the testbench
tsf_slice_512      SIGNOFF PASS, 28 passed      +0.123, +0.135    none
tsf_top_512        SIGNOFF PASS, 30 passed      +0.515, +0.076    none
=================  ===========================  ================  ==========================================

Every layout class passed on every level that ran (slack, clocks,
electrical, grid, IR, DRC with 0 violations, LVS, antenna, routing,
equivalence). The IR drop of the slices is 0.126% to 0.159% of VDD and of
the grade's top 0.621%, all on the typical SRAM Liberty and so estimates.
The repaired search adds about 8% of the slice's cells at synthesis
(``tsf_slice`` 23,377 synthesized and 30,733 placed cells).

5. What is open
===============

- The whole-run ``SIGNOFF PASS`` of ``tsf_top_eco1``, ``tsf_slice_160``,
  ``tsf_top_160`` and the low-power levels, and ``make checks`` on the new
  layouts, which were not run.
- The low-power build's power and energy goals, missed by the figures
  above after the search's growth. No recovery was tried.
- Slice survivors 17 (which of a pair of reads counts as the later one) and
  21 (a landed pad taken from the wrong bucket), which raise the window
  limit or move it by one hit's gap only. Catching 21 needs an upper bound
  on ``win_pad`` beside the lower one.
- Top survivor 15, the copy load condition of the TAP inverted, which the
  port checks of ``status_handshake`` do not see in the flattened mutant
  run.

6. Pictures
===========

The new release top and slice are shown below.

.. image:: 17_top_final.png

.. image:: 17_slice_final.png
