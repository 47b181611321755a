..  ==========================================================================
..  20_rings.rst
..  Rings of fourteen entries and the refill term as a plain sum
..  ==========================================================================

=============================================================
Run 20: rings of fourteen entries and the refill term's sum
=============================================================

1. What was run
===============

Rows whose two previous rows differ much in hit count ran far over their
formula, and the refill term of the specification (section 4.4) carried a
queue term ``Q`` that restated the design's own timing. The search was
changed in every configuration, the term was restated as a plain sum, and
every level was laid out anew in its frozen outline and signed off with
``--record`` from clean checkouts (section 6). Row figures at the slice
come from a probe bound to each slice's cluster port in the simulator
(first acceptance of every row), which is not part of the project.

2. Cause and change
===================

Run 19 gave a previous row both windows' sixteen entries only when the
other previous row held no hit at all. One hit in the other row brought
back the queue of ``LANES + 2`` = 8 entries, whose entries left only once
the head word had passed them and they and the entry ``C`` places later had
landed. With a hit taking four cycles from its read to ``win_pad``, the
dense row was read at about one hit a cycle, while the other queue and
half of the bucket reads stayed idle::

    BENCH FAIL uneven: sector 0 window 65: rows 42 to 43 took 36 cycles over the refill bound

Each previous row now has a ring of ``2 LANES + 2`` = 14 entries, read at
two hits a cycle whatever the other row holds. An entry keeps the hit's
pad, ``te`` and the low eight bits of ``xe`` (a tested hit's ``dx`` lies
within +-102), and no rank, since a ring holds consecutive ranks. A row's
first read takes the entry of its SRAM's parity, so even entries load from
bucket 0 only, and the lanes read their entries in the compare cycle. The
slice has 4,197 registers after synthesis, against 4,203 in run 19.

A review of the rings by the specification alone, then through the
design, found one more fault (design review, section 16, item 27): the
refill gave a previous row far ahead of the head word one of the two reads
while the other row's hits were needed two a cluster. A row of 124
clusters on the even pads 0 to 126 and on pad 130, over a row on pads 0 to
127 and one on pads 200 to 213, took 136 cycles at the slice against 130
and a row start of 2. A row whose last landed hit lies 16 or more pads
beyond the head word now takes no read when the other row can take two,
and that row takes 130.

3. Refill term
==============

``R`` is now ``c_0 + ... + c_(N-1)`` with ``c_k = max(1, ceil(m_k / 2))``,
with no queue term, and the reference model no longer computes one
(``queue_cycles`` is gone). The bound holds for runs of consecutive rows
with their row start terms. A single row was seen one cycle over its own
bound where its first cluster was admitted with a hit in flight after a
row that took fewer cycles than its row start term (107 against 106). The
testbench judges runs of rows, so this is stated, not tested.

4. Rows at the slice
====================

The rows that showed the fault, from the first acceptance of a row to the
next row's, are given in the following table with their bounds (``max(N,
ceil(H / 2), R) + 6``).

===============================================  =====  =====  ======  =====
Row and previous rows                            N, H   Bound  Before  After
===============================================  =====  =====  ======  =====
86 on every third pad, one hit in ``r - 2``,     86,    92     132     92
every even pad in ``r - 1``                      129
The same with the previous rows swapped          86,    92     132     92
                                                 129
86 on every third pad, every 32nd pad in         86,    94     132     92
``r - 2``, every even pad in ``r - 1``           136
The same with the previous rows swapped          86,    94     132     92
                                                 136
26 on every tenth pad, every 32nd pad and        26,    81     106     71
every even pad, both orders                      136
86 on every third pad over every even pad        86,    92     92      92
alone (``one_previous``)                         128
124 on pads 0 to 126 and 130, far-ahead case     124,   130    161     130
                                                 142
Derivative: 128 on every second pad, one hit     128,   135    197     134
and every pad                                    257
Derivative: 128 on every second pad, every       128,   140    197     137
32nd pad and every pad, both orders              264
===============================================  =====  =====  ======  =====

"Before" is run 19's search (commit 7694d45), run on the same case files
with the probe. The rings without the far-ahead rule took 136 cycles in
the far-ahead row.

At the ports the new set ``uneven`` (and ``uneven_512``) times these rows
against the sum of their bounds and row start terms (230, 302, 232, 304
and 268 cycles). Run 19's search fails it at its first window, by 36
cycles (58 in the derivative). Without the far-ahead rule the rings fail
only window 0x45::

    BENCH FAIL uneven: sector 0 window 69: rows 42 to 43 took 2 cycles over the refill bound
    BENCH FAIL uneven_512: sector 0 window 69: rows 42 to 43 took 2 cycles over the refill bound

With the rule both sets pass, as do ``one_previous`` (304, 408 and 368
cycles in its windows 0x44 to 0x46, against 343, 408 and 407 with ``Q``)
and every other set.

5. Mutants and formal proofs
============================

The sign-off command's mutant runs (general draw of 30, control draw of
20) left the following survivors. Each is either answered or listed in
section 7.

=================  ====================================  ===========================
Level, mutant      Change                                Answer
=================  ====================================  ===========================
Slices (release,   ``marker_start`` loaded by a marker   Proved equivalent by
grade,             in every state (control 91)           ``make mutant-formal``
derivative)                                              (new) and
                                                         ``make mutant-formal-512``
Low-power slice,   Clock gate enable of the emitter's    Caught by a new inner
control 91         segment counter inverted              check
Low-power slice,   ``current_valid`` stuck at 0 in the   Argued equivalent, not
control 108        load of ``current_row``               proved
Tops, general 3    Bit 1 of ``mark_wait - 1`` inverted   ``make mutant-proof``
or 4
Low-power top,     ``bist_ren`` stuck at 1 in a bank's   ``make mutant-proof-lp``
general 12         ``read_last``
Tops, control 109  ``row_started | accept_cluster``      Open, throughput only
                   stuck at 0 in ``buffer_ready``
=================  ====================================  ===========================

The low-power slice's mutant 91 inverted the enable of the clock gate in
front of the emitter's segment counter, so the slice's end records carried
a wrong count. The top's merger counts segments itself and drops that
field, so no port of the top showed it, and the RTL's own assertion of the
counter fired in the simulator while the bench passed. The inner checks
now hold each slice's end-record count to the segment records that the
slice sent before it::

    BENCH FAIL straight: tsf_tb.dut.u_slice0.u_end_count_check: end record of window 33 carries count 163 after 4 segment records (at 136600)

A mutant run of the low-power slice alone (``--only coverage,mutants``,
commit ``b3def99``) then caught it in ``reset_core``. Mutant 108 loads
``current_row`` from the oldest due slot whenever the emitter's scan clock
runs. While a row is being scanned its slot is still in use and every
other used slot holds a later row, because the sector stage offers a
window's clusters in row order and no cluster of the next window before
the window's reset, so the oldest slot is the current one and the load
changes nothing. At the slice's own ports, with clusters out of order, it
would differ, so it is not proved.

The control mutant 91 of the release slice is the derivative's mutant 91,
whose invariant (the slice behind its sector stage accepts a marker only
in ``RUN``) the formal job now proves on both slices:
``emitter_marker_start proof PASS 18 s``, with the bare slice and the
early-marker stage failing at steps 11 and 13.

The low-power build's held-register assertions that the rings changed
(``a_land_valid`` and ``a_score_loaded``) each fired on a copy of the RTL
that loads the held value a cycle late, in the simulator and in Verilator.
``a_land_valid`` checks that some bucket lands, not each bucket, so a
fault that reads bucket 1's held tags while bucket 0 lands would pass it.

6. Sign-off
===========

Four clean checkouts ran ``make signoff-release``, ``signoff-160``,
``signoff-lp`` and ``signoff-512`` with ``SIGNOFF_FLAGS=--record``, the
layouts on four threads each, and at most two or three sign-off commands at
once. Every layout came through its stages on the first pass but the
grade slice's, whose clock tree stage stopped twice:

- At ``79d6998`` the tree hung all four bucket clock pins under one
  buffer, and the SRAM clock advance found no net with room for
  ``u_bucket1.u_macro/B_CLK``. Looking three levels up (``09fb94f``), the
  pin took a net whose advance was 0.57 ns against 0.30 wanted, and the
  grade's layout then passed sign-off at both levels, but ``checks-160``
  failed on flat skew::

      flat-timing slow: skew 0.791 ns over 19849 clock pins, earliest 2.899 ns at u_slice1/u_bucket1.u_macro/B_CLK (limit 0.7)

- At ``2c272cc`` a tap may not overshoot the wanted advance by more than
  0.15 ns, the search's B ports are advanced first, and a pin without room
  stays on its leaf. The flat skew came to 0.524 ns.

Revision 2's metal-only patch rerouted 50 nets on the new release top (43
changed nets, six neighbours moved aside, 47 of 49 spliced nets with new
routes), within its bound of 53. Its first sign-off run failed only
because ``signoff/pending`` still listed the goal (``nothing fails under
the pending row tsf_top_eco1:goals: remove the row``), and it passed once
the row was removed (``63ac08c``). The verdicts are given in the following
table, with the mutants caught of the general draw of 30 and of the
control draw of 20.

=================  ============================  ================  ===========  ===========
Level              Verdict                       Setup, hold       Mutants      Lines,
                                                                                branches
=================  ============================  ================  ===========  ===========
tsf_slice          SIGNOFF PASS, 29 passed       +0.616, +0.031    30, 19       99.3, 97.9%
tsf_top            SIGNOFF PASS, 30 passed       +0.775, +0.023    29, 19       99.6, 98.5%
tsf_top_eco1       SIGNOFF PASS, 31 passed       +0.775, +0.022    29, 19       99.6, 98.5%
tsf_slice_160      SIGNOFF PASS, 29 passed       +0.093, +0.108    30, 19       99.3, 97.9%
tsf_top_160        SIGNOFF PASS, 30 passed       +0.502, +0.083    29, 19       99.6, 98.5%
tsf_slice_lp       SIGNOFF PASS, 29 passed       +0.453, +0.093    30, 18       99.4, 97.7%
tsf_top_lp         SIGNOFF PASS, 30 passed       +0.824, +0.101    28, 19       99.6, 98.4%
tsf_slice_512      SIGNOFF PASS, 28 passed       +0.116, +0.125    30, 19       99.3, 97.9%
tsf_top_512        SIGNOFF PASS, 30 passed       +0.676, +0.092    29, 19       99.6, 98.5%
=================  ============================  ================  ===========  ===========

The own checks of each configuration ran in the same runs (``checks``,
``checks-eco1``, ``checks-160``, ``checks-lp`` and ``checks-512``, each
PASS), and the hand-off views were written and read back (``make
handoff``, ``handoff-eco1``, ``handoff-160`` and ``handoff-lp``, each
PASS). Their figures are given in the following table (slow corner, VDD).

=====================  =================  ==========  ===========  ===========
Configuration          Flat insertion,    Top IR at   IR sum at    Starting
                       skew (ns)          workload    1.25 x load  utilization
=====================  =================  ==========  ===========  ===========
Release 1.0            3.646, 0.462       0.529%      0.817%       51.7%
Revision 2             3.646, 0.461       0.529%      0.817%       51.7%
160 MHz grade          3.648, 0.524       0.607%      0.942%       52.4%
Low-power build        3.606, 0.547       0.476%      0.738%       51.7%
Derivative             4.023, 0.599       0.623%      0.964%       51.7%
=====================  =================  ==========  ===========  ===========

The workload gives ``throughput_pct`` 100.0 in every configuration (and on
revision 2's workload in the derivative), with a flush of 92 cycles (284 in
the derivative). A probe of the candidate table's write stamps read at most
12 cycles from a cluster's acceptance to its state write on the workload
and the ``dense`` set, in the release and the derivative, and the RTL's
assertion of the 14-cycle bound held in every run. The low-power slice
draws 37.39 mW and 2,350 nJ on the workload against its goals of 39.0 mW
and 2,452 nJ, and its top 163.63 mW and 10,283 nJ against 170.8 mW and
10,733 nJ. CI ran at ``09fb94f`` and at ``b3def99`` from clean checkouts
(``ci: 28 passed, 0 failed`` and ``ci: 29 passed, 0 failed``), in 58 and
57 minutes on a machine loaded with the sign-off runs, and at ``1ca4d94``
on the idle machine in 33 minutes (``ci: 29 passed, 0 failed``).

7. What is open
===============

- The control mutant 109 of every top changes throughput only and
  survives, and the low-power slice's control mutant 108 is argued
  equivalent but not proved (section 5).
- ``a_land_valid`` of the low-power build checks that some bucket lands,
  not each bucket.
- The bench does not reach a ring dropped whole, a row taking two reads
  when both rows' next hits lie in one SRAM, or a limit below ``win_pad``
  within an open row.
- The random rows of the review ran on the rings before the far-ahead
  rule, not after it.
- No ``signoff run --release`` has been run on these sources, and no
  release includes them.
- CI took 33 minutes on an idle machine, against the goal of about 20.
- The derivative's registers spread 0.382 ns in flat timing, more than the
  plan's 0.28 ns, within the flat skew limit.
- Still open from earlier runs: the kit's recommended 5 um TopMetal2
  spacing of the grade's ring and the items of the integration notes,
  sections 9 to 12.

8. Pictures
===========

The release top and slice after fill, from run 20 (each level's
``6_final.png``, reduced to 800 and 500 pixels wide with 64 colors):

.. image:: 20_top_final.png

.. image:: 20_slice_final.png
