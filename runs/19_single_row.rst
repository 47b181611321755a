..  ==========================================================================
..  19_single_row.rst
..  Single previous row, refill term, slice utilization
..  ==========================================================================

====================================================================
Run 19: single previous row, refill term and the slices' utilization
====================================================================

1. What was run
===============

Three faults were mended in every configuration: rows whose only previous
row holds more hits than they have clusters ran far over their formula,
the late clause of the specification's refill term granted several times
the design's cycles, and the grade's and the low-power slice's starting
utilization needed a margin of 1.5% in their frozen outlines. Row figures
come from the testbench and from a probe bound to each slice's cluster
port in the simulator (first and last acceptance of every row), which is
not part of the project. All nine levels were then laid out anew and
signed off by one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout (section 6).

2. Single previous row
======================

The new testbench set ``one_previous`` offers, on every sector, a row of
128 clusters on every even pad, then a row of 86 clusters on every third
pad (64 and 52 in further windows), then two rows that match nothing. On
the sources before the change it failed::

    BENCH FAIL straight/one_previous: sector 0 window 65: rows 41 to 42 took 40 cycles over the formula

With one previous row only window 0 read. Its queue of eight was full in
every cycle, an entry left only when the head word moved, and a hit read
into it reached ``win_pad`` four cycles later, so the row took about one
hit a cycle in a rhythm of three acceptances and two stalls, while window
1's entries and half of the bucket reads stayed unused. A row whose
previous row is empty and whose row ``r - 2`` is dense took the same 132
cycles in window 1.

At a row's first head word the search now checks whether one of the two
previous rows holds no stored hits. Window 0 then takes the other row over
all sixteen entries as one ring (with the extrapolation distance and the
match slot of row ``r - 2`` where that is the row), and its lanes reach
the upper half through window 1's multiplexers. The rows before and after
are given in the following table, as cycles from a row's first acceptance
to the next row's (at the top's ports before the change, and at the slice
after it, where the ports give the same figures).

=============================================  =======  ======  =====
Row (clusters over the previous row's hits)    Formula  Before  After
=============================================  =======  ======  =====
86 on every third pad over 128                 92       132     92
64 on every fourth pad over 128                70       99      70
52 on every fifth pad over 128                 70       105     69
86 over 128 in row ``r - 2``, row ``r - 1``    92       132     92
empty
Derivative: 128 on every second pad over 256   134      195     134
Derivative: 86 on every third pad over 256     134      199     132
=============================================  =======  ======  =====

At the ports ``one_previous`` now gives 226, 204 and 203 cycles for rows 41
and 42 against 226, 204 and 204, and ``one_previous_512`` 396 and 394
against 396. Every other set gives the figures of run 18 (``refill``: 399,
401 and 398 against 402).

3. Refill term
==============

The late clause made a cluster late once its limits needed hits beyond
eight from the run start of the cluster five places before it, which held
for nearly every cluster once a previous row held more than about 1.2 hits
a cluster, and a late cluster cost ``ceil(m_k / 2) + 5`` cycles or more.
The first restatement bounded the queues by their reach in a recurrence.
A review of it by the specification alone found rows that exceed it, and
the design confirmed them: clusters on every tenth pad under one row on
every even pad and one on every 32nd pad took 106 cycles against its 82,
because entries that a run passes over leave a queue of eight only once
they and the entry three places on have landed.

The term now takes ``R = max(c_0 + ... + c_(N-1), Q)`` with
``c_k = max(1, ceil(m_k / 2))``, where ``Q`` is the cycles from the row's
first acceptance to its last when the queues, reads, limits and offers of
the specification's sections 4.1 and 4.2 are followed cycle by cycle. The
reference model computes ``Q`` (``queue_cycles``). On 73 rows of random
pads and counts over zero, one or two previous rows (four windows on each
sector, seed 11), ``Q`` equalled the design's first-to-last acceptance
count in every row, and in every row of the specification's table. In
none of the 25 rows over a single previous row did ``Q`` exceed
``max(N, ceil(H / 2), c_0 + ... + c_(N-1))``, and in 20 of the 48 rows over
two previous rows it did, by 1 to 20 cycles (138 against 118 for 104
clusters over 128 and 9 hits). The rows that show the term are given in
the following table (cycles from a row's first acceptance to the next
row's, at the slice).

==============================================  =======  ===  =====  ======
Previous rows under the clusters                Formula  Q    Bound  Design
==============================================  =======  ===  =====  ======
86 clusters, even pads and every 32nd pad       92       126  132    132
26 clusters, even pads and every 32nd pad       74       100  106    106
86 clusters, even pads in both rows             134      127  134    133
37 clusters, even pads and every 32nd pad       74       107  113    113
==============================================  =======  ===  =====  ======

The ``one_previous`` set gained three windows of such rows, judged against
the sum of the rows' bounds and row-start terms: 328, 401 and 400 cycles
at the ports against 342, 408 and 406. With every bound lowered by 8 the
run failed (``rows 41 to 43 took 1 cycles over the refill bound``).

4. Slices' utilization
======================

Synthesis of the slices now runs at the highest effort and keeps its
fanout trees for the layout, and the search holds its window heads and
tails as entry indices (14 registers where the one-hot vectors took 48).
The grade's and the low-power slice's settings take the release's margin
of 1% again. The starting utilization at placement in the frozen outlines
is given in the following table, from the floorplan check.

=====================================  =======  =======  =========  ==========
Sources                                Release  Grade    Low-power  Derivative
=====================================  =======  =======  =========  ==========
Run 18                                 52.81%   53.22%   53.20%     52.51%
Highest effort, run 18's RTL           52.29%   52.73%   52.42%     52.03%
Single-row ring, one-hot heads         52.58%   53.05%   52.95%     52.47%
Heads and tails as indices             52.38%   52.77%   52.63%     52.31%
=====================================  =======  =======  =========  ==========

5. Mutant survivors
===================

The mutant runs of section 6 left two survivors beyond those answered
before. Slice mutant 28 held window 1's lane 2 out of the best-match
compare (``s3_match[5]`` stuck at 0 where a later lane with a lower score
beats an earlier one), and top mutant 26 set one bit of window 1's tail in
the window limit's pad select (``window_tail[28]``). The ``straight`` set
gained two windows for them, written from the specification: a track on
pad 101 that skips row 63, whose row-64 cluster matches two tested hits of
row 62 with the lower score on the third, and rows whose only admitted
clusters need the last hit of their run two rows back. On the RTL the set
passes, and with each mutant applied to a copy of ``tsf_search.sv`` it
fails::

    BENCH FAIL straight: sector 1 record 55: got segment ... rows 60..62 hits 3 ..., expected ... rows 60..66 hits 6
    BENCH FAIL straight: end record 3: got end record 4240f00000000004 (... count 4), expected ... (count 12)

The mutant of the top's window limit is caught in the form that pins the
bit for every read amount and for two reads. Pinned for one read only it
raises ``win_pad`` near a row's start without admitting a cluster early,
and pinned for no read in flight no set sees a change of ``win_pad``, so it
may be equivalent. Which form the mutant run applied was not settled. The
mutant runs of section 6 ran before these windows were added.

The proof of slice mutant 17 (``search_tag_second.patch``) was run again
on the new search and gave EQUIVALENT, and derivative mutant 18's proof
passed in 2,387 s (Formal proofs of slice mutants, section 6).

6. Sign-off
===========

All nine levels were laid out anew and signed off with ``--record``. One
``make signoff`` ran from a clean checkout of ``63f7baf``. Its release
slice failed only its clock class, on one pin behind the compare gate::

    fail slew/func/typ_1p20V_25C: 159.59 ps (at most 150), u_search.s3_x[3]$_DFF_P_/CLK; 1 of 4271 pins over

The release's settings then took ``clock_leaf_reach 200``, which the other
slices already set, and the release's levels were laid out and signed off
again at ``3b77672`` (``make signoff-release``). The grade's levels passed
in the first run. The low-power slice's first run lost its DRC to a stray
kill from a script that watched the runs, not to a finding, and the
low-power levels were signed off again at ``3b77672``. The derivative's
slice failed its clock class in the same way as the release's::

    fail slew/func/typ_1p20V_25C: 167.53 ps (at most 150), u_search.s3_score[34]$_DFF_P_/CLK; 1 of 5387 pins over

It now keeps each sink cluster within 220 um (``cts_cluster_diameter``),
as the low-power slice does, and the derivative's levels were laid out and
signed off again at ``2d1d531`` (``make signoff-512``). Its top's run had
not ended when this record was written, so ``tsf_top_512`` and
``checks-512`` have no verdict in run 19. Revision 2's metal-only patch
rerouted 54 nets on the new release top, against its bound of 53: the
router moved ten neighbours aside for the patch's routes, one more than
the nine that the bound counts from the layout of run 08. That goal stays
open in ``signoff/pending``. The verdicts are given in the following
table. Mutants are those caught of the general draw of 30 and of the
control draw of 20, and lines and branches are covered by the design's own
bench alone, all from the sign-off command.

=================  ============================  ================  ========  ===========
Level              Verdict                       Setup, hold       Mutants   Lines,
                                                                             branches
=================  ============================  ================  ========  ===========
tsf_slice          SIGNOFF PASS, 29 passed       +0.610, +0.116    28, 19    99.6, 99.3%
tsf_top            SIGNOFF PASS, 30 passed       +0.926, +0.063    28, 19    99.7, 99.3%
tsf_top_eco1       SIGNOFF FAIL, goals           +0.630, +0.063    28, 19    99.7, 99.3%
tsf_slice_160      SIGNOFF PASS, 29 passed       +0.190, +0.131    28, 19    99.6, 99.3%
tsf_top_160        SIGNOFF PASS, 30 passed       +0.559, +0.065    28, 19    99.7, 99.3%
tsf_slice_lp       SIGNOFF PASS, 29 passed       +0.379, +0.113    28, 18    99.6, 99.1%
tsf_top_lp         SIGNOFF PASS, 30 passed       +1.149, +0.044    27, 19    99.7, 99.1%
tsf_slice_512      SIGNOFF PASS, 28 passed       +0.133, +0.106    29, 19    99.6, 99.3%
=================  ============================  ================  ========  ===========

The own checks of each configuration ran in the same runs: flat timing at
both corners, scan shift through every chain of both levels, the control
outputs known after reset, BIST through the TAP with zero delay and with
both corners' delays, the IR sum and the spare, decap and utilization
checks. Their figures are given in the following table (slow corner,
VDD).

=====================  =================  ==========  ===========  ===========
Configuration          Flat insertion,    IR at       IR sum at    Starting
                       skew (ns)          workload    1.25 x load  utilization
=====================  =================  ==========  ===========  ===========
Release 1.0            3.465, 0.417       0.538%      0.830%       52.4%
Revision 2             3.465, 0.418       0.538%      0.830%       52.4%
160 MHz grade          3.522, 0.446       0.621%      0.959%       52.8%
Low-power build         3.784, 0.485       0.477%      0.740%       52.6%
=====================  =================  ==========  ===========  ===========

The workload gives ``throughput_pct`` 100.0 in every configuration. A
probe bound to the candidate table's write stamps read at most 12 cycles
from a cluster's acceptance to its state write on the workload and the
``dense`` set, and the RTL's assertion of the 14-cycle bound held in every
run. The low-power slice draws 37.96 mW and 2,386 nJ on the workload
against 39.0 mW and 2,452 nJ. The low-power top draws 166.00 mW and 10,432 nJ against 170.8 mW and 10,733 nJ.

7. What is open
===============

- Revision 2's metal-only patch reroutes 54 nets against its bound of 53
  (section 6), so ``tsf_top_eco1`` is not signed off.
- ``tsf_top_512`` and ``checks-512`` have no verdict in run 19 (section
  6). ``runs/signoff.csv`` holds run 19's figures for every other level and
  run 18's for ``tsf_top_512``.
- No ``signoff run --release`` has been run on these sources, and no
  release includes them.
- Top mutant 26 is caught only in the forms that pin its bit for every
  read amount or for two reads (section 5), and the mutant runs of section
  6 ran before the new windows.
- CI took 37 and 49 minutes on a machine loaded with the sign-off runs
  (``ci: 28 passed, 0 failed`` both times), since the slices are
  synthesized at the highest effort, and the derivative's
  mutant 18 proof (40 minutes) runs outside it.
- The derivative's registers spread more in flat timing than the plan's
  0.28 ns (section 6 gives the figure), and the port-timing tables of the
  Slough-TSF integration notes give the released layouts' figures.
- Still open from earlier runs: the kit's recommended 5 um TopMetal2
  spacing of the grade's ring, the control mutant that changes throughput
  only, and the items of the integration notes, sections 9 to 12.

8. Pictures
===========

The release top and slice after fill, from run 19:

.. image:: 19_top_final.png

.. image:: 19_slice_final.png
