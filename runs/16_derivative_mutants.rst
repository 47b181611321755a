..  ==========================================================================
..  16_derivative_mutants.rst
..  Surviving mutants of the derivative's slice
..  ==========================================================================

===================================================
Run 16: surviving mutants of the derivative's slice
===================================================

1. What was run
===============

Run 15 left four mutants of the derivative slice's mutant run uncaught.
This run answers them without a change to the derivative's RTL. The slice's
mutant run was repeated with the design's own bench alone (``signoff run
signoff/tsf_slice_512.toml --only coverage,mutants``), then again with the
inner-check bench added to the slice's configuration, as the top's
configuration already has it. The top's bench and mutant run were repeated
with the same testbench patch. ``make mutant-formal-512`` ran the two new
proofs and their bad inputs. No layout was made for this run, so it has no
row in the run table. The sign-off command was version 1.6d.

2. Survivors
============

The survivors of the design's own bench were those of run 15, as given in
the following table.

====  ======  ==========================================================
No.   Draw    Change
====  ======  ==========================================================
7     All     ``tsf_slice_bist.sv:91``, ``u_bist.mem_wen`` stuck at 1
18    All     ``tsf_search.sv:483``, ``u_search.window_tail`` never reset
21    All     ``tsf_search.sv:572``, bit 6 of ``{8{oldest_needed[index]}}
              & entry_pad[w][index]`` stuck at 0
91    Ctrl.   ``tsf_emitter.sv:84``, the match of ``if (accept_marker)``
              stuck at 1 for ``u_emitter.marker_start``
====  ======  ==========================================================

Sign-off does not let the design's own bench reach inside the design, and
its runs can neither force an SRAM fault nor see ``win_pad``, so mutants 7
and 21 could only be caught by the inner-check bench. That bench was not
part of the slice's configuration. It now is, and its new window check
holds ``win_pad`` at the slice to at least the limit that the refill reads
define (Slough-TSF specification, section 4.2). Two runs then failed::

    BENCH FAIL reset_tap: tsf_tb.dut.u_slice0.u_bank0.u_macro.u_bank_check.u_port_a:
      port A operation 512 has write 1 and read 1, the march a read (at 17280000)
    BENCH FAIL capacity/full_row: tsf_tb.dut.u_slice0.u_window_check:
      win_pad 203 in row 14, below the limits 206 and 204 of rows 13 and 12 (at 1958000)

Mutant 21 changes timing only. The workload run gave the same figures with
it as without it (throughput 100.00%, end at 60,207.9 ns), and the check
fired only in the ``capacity`` run, on full rows whose refill lags behind
the clusters. Writing the check showed that section 4.2 did not state the
limit while the hit that sets it is still being read. The RTL then raises
the limit only to ``last + 4``, and the section now says so.

Mutants 18 and 91 change no output of the slice in the top, and no test can
catch them. An earlier comparison of whole synthesized netlists ended with
no verdict for both. The proofs in ``tests/formal`` therefore work on the
smallest sound scope, as given in the following table.

====  ==========================  =================================  =======
No.   Proof                       Scope                              Result
====  ==========================  =================================  =======
18    Equal outputs in every      Miter of the search and its        PASS,
      cycle after a reset         mutant, free inputs, k-induction   251 s
                                  with invariants
91    A marker is accepted only   One sector stage and the slice,    PASS,
      in ``RUN``                  SRAMs cut out, PDR                 13 s
====  ==========================  =================================  =======

Each proof fails on a bad input. A marker wait of one cycle and a tail that
the first load does not set give output differences at steps 7 and 3, and
the bare slice and a stage that offers a marker without ``win_mark`` break
the invariant at steps 11 and 13. ``make mutant-formal-512`` took 6.2
minutes and now runs in CI.

3. Figures
==========

The mutant and coverage figures before and after are given in the following
table, with release 1.1's bars of 26 of 30 and 18 of 20.

==================================  ==============  ==============  ==============
Figure                              Slice, before   Slice, after    Top, after
==================================  ==============  ==============  ==============
Mutants caught, all                 27 of 30        29 of 30        29 of 30
Mutants caught, control             19 of 20        19 of 20        19 of 20
Own bench alone, all and control    27, 19          27, 19          27, 18
Lines covered                       99.77%          99.77%          99.85%
Branches covered                    99.64%          99.64%          99.42%
Coverage and mutants, time          469 s           1,083 s         808 s
==================================  ==============  ==============  ==============

The slice's remaining survivors (18 and 91) are the two proved mutants. The
top's are mutant 3, proved by ``make mutant-proof-512``, and mutant 109,
which changes throughput only and stays open as in release 1.1. The top's
bench passed with 17 of 17 items, throughput 100% and a flush of 284 cycles.

4. Full sign-off of the slice
=============================

The slice was laid out again from a clean build (``make gds-slice-512``,
2.4 minutes) and signed off whole with the new configuration, in 28.5
minutes::

    SIGNOFF PASS tsf_slice_512: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults

Its layout figures equal run 15's (setup +0.084 ns at the slow corner, hold
+0.102 ns at the fast corner, IR drop 0.152% of VDD, 49.49 mW of workload
power on the typical SRAM Liberty, an estimate), and the mutant class gave
the figures of section 3. The run was made without ``--record``, so
``runs/signoff.csv`` keeps run 15's figures. The top's whole sign-off was not
repeated. Its bench, coverage and mutant classes ran with the changed
testbench (section 3), and its layout did not change.

5. Rebuild on a new machine
===========================

The build machine was replaced before this run. ``make signoff`` was run
from a clean checkout of ``a36b53a`` (the state before this run) beside the
work above, and ended in 179 minutes with all nine levels at ``SIGNOFF
PASS`` and ``make checks``, ``checks-eco1``, ``checks-160``, ``checks-lp``
and ``checks-512`` passing. It took 60 minutes longer than on the old
machine, because the runs of sections 2 to 4 and a CI run shared the cores.
The final DEFs are given in the following table, by the first 16 digits of
their SHA-256. The seven released levels equal run 14's, and the
derivative's slice equals the build of section 4.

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
tsf_slice_512      3a72af2d82cc6858
tsf_top_512        a83b5bc51a973ffb
=================  ==================

The derivative's own checks gave run 15's figures, among them::

    flat-timing slow: skew 0.631 ns over 24469 clock pins, earliest 3.226 ns
      at u_slice3/u_bucket0.u_macro/B_CLK (limit 0.7)
    flat-timing slow: registers alone spread 0.392 ns over 24445 clock pins
    ir-spread: PASS, VDD 9.34 mV (0.778%), VSS 7.36 mV (0.614%), limit 1.10%
    checks-512: PASS, logs in build/checks_512
