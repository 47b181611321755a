..  ==========================================================================
..  specification.rst
..  Slough-TSF functional and timing specification
..  ==========================================================================

=============================
Slough-TSF specification
=============================

1. Design
=========

Slough-TSF is the track-segment finder of a TPC readout concentrator. It
serves four readout sectors. Each sector has a slice (``tsf_slice``), a
hardened partition that is laid out once and placed four times, as
``u_slice0`` to ``u_slice3`` from west to east, under the top level
(``tsf_top``). The top holds the cluster distributor, the segment merger, the
APB registers, the memory BIST controller and a JTAG-style TAP. The process
is IHP SG13G2 with the kit's standard cells and SRAM macros. The core clock
runs at 137 MHz (7.299 ns). A grade of the same function at 160 MHz
(6.25 ns) is given in section 10, and a low-power build of the 137 MHz part
in section 11.

Clusters arrive on four 40-bit streams, sorted by time window, pad row and
pad. A slice tests each cluster against the hits of the two previous rows of
its time window. It either extends the candidate of the best matching hit,
with a fixed-point helix-fit update, or starts a new candidate. A candidate
that is not extended in the next two rows ends, and if it has enough hits it
leaves as a 64-bit segment record. The merger sends the records of all four
slices on one AXI4-Stream, with one window-end record per time window.

Ports and registers are given in the interface description (Slough-TSF
interface, sections 2 to 5). This document gives the function, the formats
and the timing that a testbench needs.

2. Formats
==========

2.1 Cluster word
----------------

Each cluster stream carries 40-bit words. Bit 39 separates clusters from
end-of-window markers. The cluster fields are given in the following table.

=========  =======  ========================================================
Bits       Field    Meaning
=========  =======  ========================================================
39         marker   0 for a cluster
38:32      row      Pad row, 0 to 127
31:24      pad      Pad within the row, 0 to 255
23:22      subpad   Position within the pad, in quarter pads
21:12      time     Time bin within the window, 0 to 1023
11:0       charge   Cluster charge, carried for monitoring and not used
=========  =======  ========================================================

The position of a cluster is ``x = {pad, subpad}``, a 10-bit value in
quarter pads. Within a time window a stream must be sorted by row and, within
a row, by pad. The order of clusters on the same pad is free.

A marker (bit 39 set) ends a time window. Its bits 7:0 hold the number of the
window that it ends, and consecutive markers of a stream carry consecutive
numbers (modulo 256). Bits 38:8 are ignored at the top's ports. Inside the
design, the distributor uses two of them on the marker that it forwards to a
slice, as given in the following table.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
39         marker      1
9          start       The marker only names the window before the first
                       window of the sector (no flush, no record)
8          leave       The sector leaves the merge after this window
7:0        window      Window number
=========  ==========  =====================================================

2.2 Hit word
------------

Each stored cluster becomes a hit, written to a bucket SRAM after its fit
update, as the following 32-bit word.

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
31:22      x      Measured position, quarter pads
21:12      t      Measured time, time bins
11:6       sx     Pad slope of the candidate that ends at the hit, two's
                  complement, 1/8 pad per row (``sxf >>> 2``)
5:0        st     Time slope, two's complement, 1/2 time bin per row
                  (``stf >>> 2``)
=========  =====  ==========================================================

2.3 Candidate state
-------------------

The state of the candidate that ends at a hit is a 64-bit word in a candidate
bank. Positions and slopes carry three fraction bits, so ``xf`` and ``sxf``
count 1/32 pad and ``tf`` and ``stf`` count 1/8 time bin.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63:57      first_row   Row of the candidate's first hit
56:53      nhits       Hit count, 1 to 15, saturating
52:42      quality     Sum of scaled residuals, saturating at 2047
41:29      xf          Fitted position, unsigned
28:21      sxf         Fitted pad slope, two's complement
20:8       tf          Fitted time, unsigned
7:0        stf         Fitted time slope, two's complement
=========  ==========  =====================================================

2.4 Segment record
------------------

Every record is 64 bits. Bits 63:62 give its type. A segment record (type 0)
holds the fields in the following table.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
63:62      type        0
61:60      sector      Sector number, set by the merger (0 from a slice)
59:52      window      Window number
51:45      first_row   First row of the segment
44:38      last_row    Row of the segment's last hit
37:34      nhits       Hit count
33:24      x           ``xf[12:3]``, quarter pads
23:16      sx          ``sxf``
15:8       st          ``stf``
7:0        quality     ``quality``, saturated at 255
=========  ==========  =====================================================

Bit 63 of every record is 0. A window-end record (type 1) closes a window. A slice sends one to the merger
for each window, and the merger replaces the four by one of its own, which is
the only record with TLAST. The two forms are given in the following table.
All bits not listed are 0.

=========  =====================================  =========================
Bits       Slice end record                       Merger end record
=========  =====================================  =========================
63:62      1                                      1
59:52      window                                 window
47:44      0                                      sectors that took part
16         leave flag of the window's marker      0
15:0       segments of the slice in the window    segments of the window
=========  =====================================  =========================

Counts saturate at 65,535.

3. Slice function
=================

3.1 Rows and storage
--------------------

A slice keeps the hits of the last four rows of the current window in four
row slots. Row ``r`` uses slot ``r[1:0]``. Each slot holds up to 128 hits,
counted by rank, the order in which the row's clusters were stored. Hit ``k``
of row ``r`` is in bucket SRAM ``k[0] ^ r[0]`` at address ``{r[1:0], k[6:1]}``,
so consecutive hits of a row alternate between the two bucket SRAMs and every
SRAM holds four rows of 64 hits. The starting SRAM changes with each row.

A cluster is stored when its row has fewer than 128 hits. Otherwise it is
accepted, counted (``evt_dropped``) and discarded. It then starts no
candidate and extends none.

The state of hit ``k`` of row ``r`` is in candidate bank ``r[0]`` at address
``{r[1], k}``. Each bank therefore holds two rows, and banks alternate by
row.

Beside the banks, the slice keeps two flags for every hit of the four slots
(4 x 128 of each). ``matched`` is set when a later cluster extends the hit's
candidate. ``enough`` is set when the hit's candidate has at least
``cfg_min_hits`` hits. Both are cleared for a slot when its row's first
cluster is stored.

Rows may be skipped. Rows ``r - 1`` and ``r - 2`` are found by number. A
previous row that holds no hits, or whose slot holds another row, is empty.

3.2 Neighbor search
-------------------

A cluster of row ``r`` at position ``xc``, pad ``pc`` and time ``tc`` is tested
against hits of rows ``r - 1`` and ``r - 2`` (row distance ``d`` of 1 or 2).

**Tested set.** The hits ``h_j`` of a previous row are taken in rank order,
which is also pad order, since pads never fall within a row. The tested set
of a cluster in that row is drawn from a run of ``C`` consecutive hits, with
``C = LANES / 2`` because each previous row has half of the comparator
lanes. The design has ``LANES = 6``, so ``C = 3``. The pad half-width is 4.
The run starts at hit ``h_s`` and the tested hits are chosen from it as
follows::

    s       first j with pad(h_j) >= pc - 4, for which h_(j+C) does not
            exist or pad(h_(j+C)) - pc >= pc - pad(h_j)
    run     h_s to h_(s+C-1), as far as they exist
    tested  the hits of the run with pad <= pc + 4

The run therefore holds the ``C`` hits from ``pc - 4`` on that lie nearest
to ``pc``. At equal distance on opposite sides the lower pad is kept, and
of several hits on one pad those nearer in rank to the cluster's place are
kept. For example, in a row with hits on pads 96, 97, 98 and 100, a cluster
at pad 100 tests the hits on pads 97, 98 and 100. No hit within reach that
is left out is nearer to ``pc`` than a tested hit, and the result never
depends on timing.

**Extrapolation.** A hit is extrapolated to row ``r`` in units of 1/8 pad and
1/2 time bin::

    xe = 2*x + sx*d        te = 2*t + st*d
    dx = 2*xc - xe         dt = 2*tc - te

**Match.** A tested hit matches when ``|dx| <= cfg_tol_x`` and
``|dt| <= cfg_tol_t``. Its score is ``|dx| + |dt|``.

**Best match.** The best match is the matching hit with the smallest key
``(d, score, rank)``, so any match in row ``r - 1`` is preferred to one in
row ``r - 2``. Several clusters may extend the same hit. Each then forks the
candidate, and each new state starts from the same old state.

3.3 Fit update
--------------

A stored cluster with a best match extends that candidate. Its new state is
computed from the old state ``S`` of the matched hit, the cluster and ``d``.
All values are integers, ``>>>`` is an arithmetic shift (rounding towards minus
infinity), and ``clamp(v, lo, hi)`` saturates::

    Xm  = xc << 3                  Tm  = tc << 3
    Xp  = xf + sxf*d               Tp  = tf + stf*d
    Rx  = clamp(Xm - Xp, -1024, 1023)
    Rt  = clamp(Tm - Tp, -1024, 1023)
    a   = GA[min(nhits, 8)]        b   = GB[min(nhits, 8)]
    cx  = (a*Rx) >>> 7             ct  = (a*Rt) >>> 7
    csx = (b*Rx) >>> 7             cst = (b*Rt) >>> 7
    if d == 2:  csx = csx >>> 1;   cst = cst >>> 1
    xf'      = clamp(Xp + cx, 0, 8191)
    tf'      = clamp(Tp + ct, 0, 8191)
    sxf'     = clamp(sxf + csx, -128, 127)
    stf'     = clamp(stf + cst, -128, 127)
    nhits'   = min(nhits + 1, 15)
    quality' = min(quality + ((|Rx| + |Rt|) >> 3), 2047)
    first_row' = first_row

The gains are the growing-memory least-squares gains of a straight line,
``A = 2(2k-1)/(k(k+1))`` and ``B = 6/(k(k+1))`` with ``k = nhits + 1``, in
units of 1/128, and constant from eight hits on. They are given in the
following table.

========  ====  ====  ====  ====  ====  ====  ====  ====
nhits     1     2     3     4     5     6     7     8+
========  ====  ====  ====  ====  ====  ====  ====  ====
GA        128   107   90    77    67    59    53    48
GB        128   64    38    26    18    14    11    9
========  ====  ====  ====  ====  ====  ====  ====  ====

A stored cluster without a match starts a candidate with ``xf = xc << 3``,
``tf = tc << 3``, ``sxf = stf = 0``, ``nhits = 1``, ``quality = 0`` and
``first_row = r``.

The new state is written to the cluster's own location, together with its hit
word (``x = xc``, ``t = tc``, ``sx = sxf' >>> 2``, ``st = stf' >>> 2``). The
``enough`` flag of the cluster's hit is set when ``nhits' >= cfg_min_hits``,
also for a new candidate (``nhits' = 1``), and the ``matched`` flag of the
matched hit is set.

3.4 Emission
------------

A candidate whose last hit is in row ``q`` has ended once the slice has started
a row above ``q + 2``, or at the end of its window. Every ended candidate
with ``enough`` set and ``matched`` clear leaves as one segment record, with
``last_row = q`` and the current window number. A slice emits the rows in
ascending order, and the hits of a row in rank order. The records of one
window therefore leave a slice sorted by ``(last_row, rank)``, followed by
the slice's end record of that window.

3.5 Time windows and configuration
----------------------------------

A marker ends the window. The slice finishes the clusters in flight, emits
all candidates of the window that are still due, sends its end record with
the marker's window number and leave flag, and clears its row slots. The next
window then starts with empty buckets. The window number of the records of a
window is one more than that of the previous marker (modulo 256). A start
marker sets this number without a flush or a record. Window numbers are
compared modulo 256, by the sign of their 8-bit difference.

The slice copies ``cfg_min_hits``, ``cfg_tol_x`` and ``cfg_tol_t`` at the
start of each window (after reset, after a start marker and after each
flush), so a configuration change never splits a window.

4. Slice timing
===============

4.1 Offer and acceptance
------------------------

The distributor decides which cluster may be offered to a slice, from the
window status that the slice publishes. This keeps every accepted cluster
testable at once, so the time from acceptance to the state write is bounded.
The rules are as follows.

- ``clu_pend`` is high whenever the distributor's output register holds a
  word, and ``clu_data`` then shows it, offered or not. The slice reads the
  head's row and pad from it to move its windows.
- The distributor raises ``clu_valid`` in cycle ``t + 1`` for a cluster only
  if, in cycle ``t``, ``win_open`` was high, the cluster's row equalled
  ``win_row`` and its pad was at most ``win_pad``. It raises it for a marker
  only if ``win_mark`` was high in cycle ``t``.
- A word is accepted in a cycle with ``clu_valid`` and ``clu_ready`` both
  high. ``clu_data`` is stable while ``clu_valid`` is high and ``clu_ready``
  is low.
- Every status that the slice publishes stays true for a word offered in the
  next cycle. Within a row, ``win_pad`` never falls while ``win_open`` is
  high. Before it opens a new row, the slice holds ``win_open`` low for at
  least one cycle.

4.2 Windows and refill
----------------------

Each previous row has a queue of ``2 LANES + 2`` hits (fourteen at six
lanes), in rank order, kept as a ring of entries. An entry holds a hit's
pad, its extrapolated ``te`` and the low eight bits of its extrapolated
``xe``. A tested hit lies within four pads of its cluster and its slope
moves ``xe`` by at most 64, so ``dx`` of a tested hit lies within +-102 and
its low eight bits give it exactly. A hit's rank is not stored, since a
queue holds consecutive ranks. The refill reads one hit from each bucket SRAM per cycle
on port B, two in all, and a read of two consecutive hits of one row always
uses both SRAMs. A row's first read takes the entry whose index has the
parity of its SRAM, so even entries are loaded from bucket 0 and odd
entries from bucket 1 only. The depth lets either previous row be read at
two hits a cycle far enough ahead of its clusters to serve one cluster a
cycle, whatever the other row holds, since a hit takes four cycles from its
read to ``win_pad`` and the queue also holds the head word's run. Reads
still in flight when the head word shows a new row are discarded and count
in none of its limits. The refill reads a hit of the row being written only after
the hit has been written (the row-completion scoreboard), so the two ports
of a bucket SRAM never touch one word in the same cycle. A hit read in cycle
``t`` is in the read data register at the macro in cycle ``t + 2`` and in
its queue entry from cycle ``t + 3``. It is said to have arrived from cycle
``t + 2`` and to have landed from cycle ``t + 3``.

**Drop.** Entries leave a queue only while a head word of the current row
waits on ``clu_data``, outside a flush. Let ``p`` be the head word's pad. A
landed entry ``j`` leaves its queue when it is stale or dominated::

    stale       pad(j) < p - 4
    dominated   entry j + C has landed and pad(j) + pad(j + C) < 2p

Entry ``j + C`` is the entry ``C`` places later in rank order. It counts
only when it lies before the queue's tail, because with a full queue the
index ``j + C`` wraps round to the head. Pads never fall within a row, so
every later cluster of the row has ``pc >= p``. A stale hit is out of reach
of all of them, and a dominated hit is in the run (section 3.2) of none of
them. Both conditions hold for an entry whenever they hold for a later one,
so the entries that leave are a run from the head of the queue. The lanes of an
accepted cluster are copied into its pipeline registers in cycle 1, so a
hit that leaves later never changes its compare, and a gap in the stream
does not empty the queue. While the port holds no word of the row, the
queue keeps its entries and may stop taking reads, which delays the next
cluster's lanes but not its compare.

**Lanes.** The lanes of a cluster are selected in the cycle after its
acceptance, when the cluster is the head word. They are the ``C`` queue
entries from the first one that stays, and each is tested when it has
landed and has ``pad <= pc + 4``. They then hold the cluster's run and its
tested set. The lanes read their entries' ``xe`` and ``te`` in the next
cycle. An entry that a lane tests is neither dropped nor loaded again
before that cycle ends, because a freed entry is loaded three cycles after
its read at the earliest.

**Limits.** The slice computes ``win_pad`` as the smallest of the two rows'
limits. A limit is formed in each cycle ``t``, with the reads of cycle
``t`` counted as in flight. A row that has no further hits to load has the
limit 255. Otherwise let ``L`` be the pad of the last hit that has arrived,
and ``h`` the pad of the ``C``-th hit from the end of the queue and the
reads in flight. While that hit has not arrived, ``h = L``. The row's limit
is given in the following table.

==========================================  ====================================
Hits in the queue and in flight              Limit
==========================================  ====================================
None arrived                                 -1
Fewer than ``C``                             ``L - 5``
At least ``C``                               ``max(L - 5, floor((h + L) / 2))``
==========================================  ====================================

A row whose limit is below 0 closes the window (``win_open`` low). The
limit saturates at 255, and within an open row ``win_pad`` holds its
highest value. A limit formed in cycle ``t`` is on ``win_pad`` in cycle
``t + 1``, so the cluster that it admits is accepted in cycle ``t + 2`` at
the earliest and has its lanes selected in cycle ``t + 3``, when every hit
read up to cycle ``t`` has landed. The limits therefore guarantee that the
queue holds the run of any cluster with ``pc <= win_pad``. Every hit not
yet read has a pad of at least ``L``. Where ``pc <= (h + L) / 2``, none of
the last ``C`` hits read lies farther from ``pc`` than such a hit, so none
of them is dominated by it and the run ends before it. Where
``pc <= L - 5``, no such hit is within reach.

**Refill order.** The reads of both previous rows are decided together in
each cycle. A row can take a read when the entry at its queue's tail is
free or leaves in that cycle and its next hit has been written, and two
reads when the next entry and the next hit allow it as well. A row is far
ahead when its last landed hit has ``pad >= p + 16``. When one row is far
ahead, the other is not and can take two reads, the row far ahead takes
none in that cycle. Then the first row of the following table that applies
decides the reads.

==========================================  ===============================
Case                                         Reads
==========================================  ===============================
Only one row can take reads                  That row, two if it can
One row is behind, the other is not, and     The row behind, two
the row behind can take two
The rows' next hits are in different SRAMs   One each
The rows' next hits are in the same SRAM     The leading row, two if it can,
                                             or the other row when only it
                                             can take two
==========================================  ===============================

A row is behind when none of its hits has landed or its last landed hit has
``pad < p + 4``, so the head word's reach is not yet covered. The leading
row is the row whose last landed hit has the lower pad. A row none of whose
hits has landed counts as the lower, and row ``r - 1`` leads at a tie. In
the first cycle of a new row neither row is behind, and the
first hits of rows ``r - 1`` and ``r - 2`` lie in different SRAMs, so each
previous row takes its first hit, and a single previous row its first two.
The order serves first the row whose hits the next clusters need, and
leaves no SRAM idle while a row can take a read from it. A row far ahead
holds hits for clusters at least 12 pads on, while the clusters before
them may need two new hits each of the other row.

``win_mark`` is a one-cycle pulse followed by at least two cycles low, so a
second marker cannot be offered before the first has been seen.

4.3 Pipeline
------------

The stages of a cluster after its acceptance in cycle 0 are given in the
following table. A stage's registers load at the end of its cycle.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
1      Port register, slot allocation, queue move and lane selection
2      Lane entry reads and lane compares
3      Best-match select over the lanes, state read address at the bank
       (the SRAM takes it at the cycle's end)
4      Read data registered at the macro edge, with no logic before it,
       ``matched`` flag
5      Prediction and residuals
6      Gain products
7      Updates, saturation, hit word and ``enough`` flag
8      State and hit-word write (the SRAMs take them at the cycle's end)
=====  ===================================================================

The state of a cluster is therefore written 8 cycles after its acceptance
when nothing holds it.

**Bank access.** In each cycle a candidate bank serves, in this order of
priority, the state read of cycle 3, then the oldest pending write (the write
buffer's first, else the write of cycle 8), then an emitter read. A write
that cannot be done waits in the write buffer, in order, and its hit-word
write waits with it, so the scoreboard counts a hit as written only when both
are written. A read displaces a write only for a match two rows back (bank
``r[0]``, which the row is writing), or at a row change (see below).

**Bank hold.** The slice accepts a cluster in cycle ``c`` only if the writes
in the buffer at the start of ``c``, plus the clusters in cycles 1 to 3 of
their flight during ``c``, plus one, is at most four. Because ``clu_ready``
is a register, a cycle in which it was high counts as an acceptance whether
or not a word was offered, which can only make the hold stricter. The write buffer
therefore holds at most four writes, and no buffered write can be passed by
more reads than leave the bound. A read that displaces a write costs about
one acceptance cycle.

**Row-change hold.** The first state read of a new row (cycle 3) uses bank
``~r[0]``, which the previous row's last writes (cycle 8) may still use. The
first cluster of a row is therefore accepted no earlier than 7 cycles after
the last cluster of the previous row, 6 cycles without an acceptance. The
refill of the new row's queues runs in these cycles, and where the first
cluster needs more hits than they load, the row start term of section 4.4
applies. A write of the previous row
still in the buffer is served like any other, under the bank hold.

**Latency bound.** A cluster's flight holds 8 stages and at most four
buffered writes ahead of its own, so its state is written within 12 cycles.
The specification's limit is 14. An assertion in the RTL checks the bound on
every stored cluster.

**Emitter reads.** The emission of the rows up to ``r - 3`` starts once the
head word shows row ``r`` (or a marker) and every cluster of the earlier rows
has passed cycle 4, where its ``matched`` flag is set. The emitter reads the
state of an ended candidate in a cycle in which neither the pipeline nor the
write buffer uses that bank. A new row may take slot ``r[1:0]`` only when the
emitter has finished the row that held it, so the first cluster of row
``q + 4`` waits for the emission of row ``q``. Since emission starts before
row ``q + 4`` is accepted, empty rows cannot deadlock it. The emitter also waits while the output queue (eight records) is
full.

4.4 Throughput
--------------

A row with ``N`` clusters forwarded to the slice (stored or dropped), whose two
previous rows of the same window hold ``H`` stored hits together (at most 128
each), takes::

    cycles = max(N, ceil(H / 2)) + 6

from its first acceptance to the next row's first acceptance. The term 6 is
the row-change hold. This equals the requirement's figure of one cycle per
cluster and one more for each two previous-row hits beyond twice the
clusters, with the fixed hold added. Further cycles come only from the stall
terms given in the following table.

============  ==========================================================  ============================
Term          Cause                                                        Cycles
============  ==========================================================  ============================
Bank hold     A state read displaces a buffered write                      One for each such read
Emitter       An emitter read finds no free bank cycle, or the output      The emitter's wait
              queue is full (the merger serves one record per cycle
              for all four slices, and waits for the slowest sector at
              each window)
Row start     The first cluster of the next row waits for the hits that    ``max(e_0(0), e_1(0)) - 1``
              its limits need
Refill        The refill cannot read the hits that the clusters need in    ``R - max(N, ceil(H / 2))``
              time
Turnaround    After a short row, the new row's first window waits for      The writes' wait
              hits of the previous row that are not yet written
Flush         The end of a window                                          The flush
============  ==========================================================  ============================

The row start and refill terms are given cluster by cluster. Cluster ``k``
of a row (``k = 0`` for the first) lies at pad ``pc_k``. With the stored
hits of previous row ``w`` arriving in rank order, ``e_w(k)`` is the number
of them that the limits of section 4.2 need before they admit ``pc_k``, and
the other quantities follow from it::

    e_w(k)  smallest n with limit(n) >= pc_k, where limit(n) is the limit of
            section 4.2 once hits 0 to n - 1 of row w have arrived and none
            is in flight (255 when they are all of the row's hits)
    m_k     hits of both rows with rank at least max(e_w(0), ..., e_w(k - 1))
            and below e_w(k)
    c_0     1
    c_k     max(1, ceil(m_k / 2))
    R       c_0 + c_1 + ... + c_(N-1)

**Row start.** The refill of a row's queues starts when the row's first
cluster becomes the head word, and a hit takes four cycles from its read to
``win_pad``. The first cluster is accepted at most
``max(e_(r-1)(0), e_(r-2)(0)) - 1`` cycles later than the row-change hold
alone allows, and no later than that hold where neither previous row holds
hits. These cycles count to the previous row. A row whose first cluster
lies beyond many hits of the previous rows therefore reads them before its
first acceptance, and takes fewer cycles after it.

**Refill.** With no other term, a row takes at most
``max(N, ceil(H / 2), R) + 6`` cycles. The refill reads two hits a cycle,
so a cluster that needs ``m_k`` hits beyond those of the clusters before it
takes ``c_k`` cycles. A queue of ``2 LANES + 2`` holds the head word's run
and the hits that the next clusters need with the reads in flight, so no
term is added for the queues, whichever previous row is dense and whatever
the other holds.

The bound holds for a run of consecutive rows, each with its row start
term: the sum of the rows' cycles is at most the sum of their bounds and of
the row start terms of the rows that end them. A single row can exceed its
own bound by one cycle where its first cluster is admitted with a hit still
in flight and the row before it took fewer cycles than its row start term
allowed.

The following table gives rows whose clusters match no hit, so no bank
hold applies. Their clusters lie at ``x = 4p + 1`` on the given pads. The
design's cycles are those from the row's first acceptance to the next
row's at the slice, from the probe of run 20. The previous rows are row
``r - 1`` on every even pad and row ``r - 2`` as given, or the reverse
where the table says so.

=========================================  ====  ===  =======  ===  =====  ======
Clusters, row ``r - 2``                    N     H    Formula  R    Bound  Design
=========================================  ====  ===  =======  ===  =====  ======
Every third pad, no hits                   86    128  92       86   92     92
Every fourth pad, no hits                  64    128  70       64   70     70
Every fifth pad, no hits                   52    128  70       52   70     70
Every third pad, one hit on pad 128        86    129  92       86   92     92
Every third pad, one hit on pad 128 in     86    129  92       86   92     92
``r - 1`` and every even pad in ``r - 2``
Every third pad, every 32nd pad            86    136  92       88   94     92
Every third pad, every 32nd pad in         86    136  92       88   94     92
``r - 1`` and every even pad in ``r - 2``
Every tenth pad, every 32nd pad            26    136  74       75   81     71
Every tenth pad, every 32nd pad in         26    136  74       75   81     71
``r - 1`` and every even pad in ``r - 2``
Every third pad, every even pad            86    256  134      86   134    133
Every second pad, no hits, with row        128   256  134      128  134    134
``r - 1`` on every pad (derivative)
Every third pad, no hits, with row         86    256  134      86   134    132
``r - 1`` on every pad (derivative)
Every second pad, every 32nd pad, with     128   264  134      134  140    137
row ``r - 1`` on every pad (derivative)
=========================================  ====  ===  =======  ===  =====  ======

A row far ahead of the head word (section 4.2) gives the following case.
Row ``r - 2`` holds a hit on each of pads 0 to 127 and row ``r - 1`` one on
each of pads 200 to 213. Row ``r`` holds clusters on the even pads 0 to
126, each of which needs two new hits of row ``r - 2``, and then 60
clusters on pad 130, so ``N = 124``, ``H = 142``, ``R = 124`` and the bound
is 130 cycles. The design takes 130 (run 20).

The testbench holds rows of this kind to the bound over the timed rows of
each window (sets ``one_previous`` and ``uneven``). It times them at the
top's cluster ports, which take a row's first words while the slice still
works through the rows before them, so a window is timed from a row that
follows a row of 128 clusters.

The sustained workload runs all four slices at full cluster rate. Its tracks
cross every row, and its rows hold at least 16 clusters, so only the
row-change hold applies. The testbench sums, over every row of a window but
the first and the last, the measured cycles and the formula's cycles. Both
are taken at the top's cluster ports. The first row is left out because a
port takes the next window's first words during the previous window's flush,
and the last because no next row ends it. The testbench prints ``FIGURE throughput_pct X``, where ``X``
is 100 times the formula's sum over the measured sum for the slowest sector,
and ``FIGURE flush_cycles X``, the most cycles from the last marker of a
window accepted at a cluster port to that window's end record on
``seg_tdata``.

5. Top function
===============

5.1 Cluster distributor
-----------------------

The distributor has one stage per sector. It registers the port, queues the
words (four deep, behind the port register and ahead of the output register)
and forwards them to the slice under the rules of section 4.1. A forwarded
marker has bits 38:10 cleared, and bits 9 and 8 are driven by the
distributor alone (start and leave), never taken from the link. It discards, and counts in ``DISCARDED``, every cluster that breaks the
order (a row below the previous cluster's row, or the same row and a smaller
pad, within a window). The reference is the last cluster forwarded, and it
restarts at every marker, so a discarded cluster does not change it.

Each sector has an enable, set by software. A disabled sector's words are
accepted at the port and discarded, so its link never stalls. A change of
enable takes effect when the sector's next marker passes the distributor, as
follows.

- Enabling: the marker is forwarded as a start marker. The sector joins the
  merge from the next window, unless the merger is already past that window.
  Then the marker is discarded, the sector stays out of the merge, and it
  tries again at its next marker, so a link that restarts its numbering can
  never hold the other sectors back.
- Disabling: the marker is forwarded with the leave flag. The slice flushes
  as usual, and the merger stops waiting for the sector only after it has
  taken that window's end record, so every segment of the window comes
  before the merger's end record. A sector that has left rejoins only after
  the merger has closed its leave window, and its markers are discarded as
  a disabled sector's until then.
- After a core reset, each enabled sector discards its clusters up to its
  first marker, which is forwarded as a start marker and is not counted as
  discarded, under the same rule. Window numbers then count from it.

A forced disable (``KILL``) is for a dead link. A word already offered to
the slice is completed first, and ``KILL`` has no effect while the ports are
closed for BIST. A sector whose leave marker is still queued counts as
enabled in effect, so it still gets its forced marker. ``KILL`` closes the
port of a sector that is enabled in effect for a few cycles, even when it
only drops queued words. A disabled sector's port never stalls. The
distributor stops taking
the sector's port, drops the words queued for it (counted in ``DISCARDED``), and
forwards a marker with the leave flag for the sector's current window (one
more than the last marker forwarded to the slice). The sector is then
disabled, and its enable bit in ``CTRL`` is
cleared. On a sector that is not enabled in effect, or that has not yet
passed its first marker, ``KILL`` only clears the enable bit and drops the
queued words.

5.2 Segment merger
------------------

The merger sends the records of one window at a time, in window order. A
record of a sector is sent when it belongs to the current window. The order
between sectors within a window is free. When every sector that takes part
has delivered its end record of the window, the merger sends its own end
record, with TLAST. A sector that has not joined, or that joins at a later
window, is finished with the current window.

After a core reset the merger's first window is the first window of the first
sector to join, and sectors that join in one cycle count in ascending sector
order. A sector whose start marker names a window that the merger has
passed is kept out (section 5.1), so records of an earlier window arise only
from a sector that joins in the same cycle as another's first join. Those
records are discarded, and the segment records among them are counted
(``LATE``). A late end record is not counted, and with the leave flag it still
takes its sector out of the merge. Release 1.0 counted late end records too
(Slough-TSF interface, section 7). When no
sector takes part, the merger restarts at the first window of the next sector
to join, as after reset.

The merger's end record counts the segment records that it sent for the
window, and its mask holds the sectors whose end record of the window it
took. A sector whose next record belongs to a later window is finished with
the current one. A window in which no sector takes part gets no end record,
and the merger moves on to the next window in which one does. Records of a
sector that is not in the merge, or of a window before the current one, are
discarded at any time, and the segment records among them are counted in
``LATE``.

``seg_tvalid``, ``seg_tdata`` and ``seg_tlast`` follow AXI4-Stream. Data are
held while ``seg_tvalid`` is high and ``seg_tready`` low.

5.3 Memory BIST
---------------

A BIST run is started from the TAP (``BIST_CTRL``). The controller closes
every cluster port (``clu*_ready`` low), the distributor discards every word
that it holds for the slices (counted in ``DISCARDED``), and the merger takes
and discards every slice record from then on, so no window can hold the run
up. The segment records among them count in ``LATE``, and a window cut short by
BIST gets no end record. The controller then waits until every slice reports ``idle``, which
requires no head word (``clu_pend`` low), no cluster, refill read, buffered
write or emitter read in flight, and an empty output queue. It then runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) over all 16 SRAMs at once, after eight quiet cycles in a
row, at core speed, with all-zero
and all-one words. The first pass uses port A of every SRAM, and the second
pass port B of the bucket SRAMs. Each SRAM has a sticky fail flag.

The BIST enable of a macro changes only with both of its memory enables low
in the cycle before and the cycle after, as the macro's datasheet requires.
A core reset clears the memory enables at once and the BIST enable one cycle
later. A TAP reset does not stop a running BIST. BIST overwrites the buckets
and banks, so after a run the cluster ports stay closed until the next core
reset.

The TAP sets its BIST request on the falling edge of ``tck`` in Update-DR,
with ``BIST_CTRL`` selected and a shifted 1, and loads the instruction
register on the falling edge in Update-IR, as IEEE 1149.1 requires. An update
is therefore complete even when ``tck`` stops low after it. The request
reaches the controller through a two-stage synchronizer, and the TAP clears
it once it sees the controller's acknowledge through a synchronizer of its
own. ``trst_n`` clears the request and selects IDCODE at once.

The TAP's ``BIST_STATUS`` register captures a copy of the controller's
``busy``, ``done``, ``pass`` and fail flags, which a four-phase handshake
started by the TAP refreshes. The TAP raises ``status_request`` while its
synchronized ``status_held`` is low. The controller loads a snapshot of the
flags in every cycle in which its synchronized request is low, and
``status_held`` follows that request. The TAP loads its copy at the first
edge at which it sees ``status_held`` high with its request still high, and
then drops the request. It acts on its synchronized ``status_held`` only
when the request has not changed at the two edges before, so that every
value it acts on was sampled after the request's last change. The
controller's request synchronizer resets to 1, and ``status_held`` resets
to 0 and follows the request only from the third cycle after a core reset's
release, so the synchronizer's reset value never raises it. The TAP's
synchronizer of ``status_held`` resets to 1, so after a TAP reset the TAP
first waits for ``status_held`` low. Neither the snapshot nor the copy is
reset.

The snapshot never changes while the TAP may load it. The TAP loads only
while its request is high and it sees ``status_held`` high in a sample taken
after the request rose. The controller raises ``status_held`` only after it
has sampled that request high, and from then on it holds the snapshot until
it samples the request low, which the TAP drops only at its load. A core
reset holds the snapshot through the synchronizer's reset value and lowers
``status_held``. A TAP that sees that low raises or keeps its request, and
the controller holds the snapshot again before it raises ``status_held``,
because it raises it only in answer to the request that it samples after the
reset. A TAP reset lowers the request and leaves the TAP waiting for
``status_held`` low, so its next load belongs to a new handshake.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The three clocks are mutually asynchronous. They are given in the following
table.

=====  ========  ==================================================
Clock  Period    Domain
=====  ========  ==================================================
clk    7.299 ns  Slices, distributor, merger, BIST, core registers
pclk   20 ns     APB bridge
tck    50 ns     TAP, and every scan flop in shift mode
=====  ========  ==================================================

Every register of the APB map is in the core domain. The APB bridge passes
each access to the core through a four-phase handshake whose address and
data registers are held stable and are not reset.

6.2 Resets
----------

Each domain has its own reset. ``rst_n`` and ``presetn`` are asserted
asynchronously and released through a synchronizer in their domain, and each
slice has its own synchronizer for ``rst_n``. ``trst_n`` resets the TAP
directly, so that the controller moves on the first rising edge of ``tck``
after its release, as IEEE 1149.1 requires. Its release must therefore meet
recovery and removal at every TAP register. The constraints give ``trst_n``
the TAP's input budget against ``tck`` (Slough-TSF integration notes,
section 6), so the timer checks its release at the registers of either edge
of ``tck``, and those that update on the falling edge have the 3 ns from the
end of the budget to that edge. The effect of each reset alone is given in
the following table.

=========  ===================================================================
Reset      Effect
=========  ===================================================================
rst_n      Slices, distributor, merger, BIST and core registers return to
           their reset values. Every ``clu*_ready`` and ``seg_tvalid`` is low
           from the reset's assertion until the first edge after its
           release, and the sectors then wait for their first marker. An APB
           access to a core register during core reset completes with
           ``pslverr`` and has no effect, and so does an access that was
           waiting for the core when the reset came.
presetn    The bridge returns to idle. A core write in flight lands whole or
           not at all, and is never changed into a write of other data or to
           another address. A new access waits until the previous handshake
           has ended. Core registers keep their values.
trst_n     The TAP goes to Test-Logic-Reset with IDCODE selected. A running
           BIST goes on, and its result stays readable.
=========  ===================================================================

6.3 Modes
---------

The sign-off modes are ``func``, ``shift`` and ``bist``. In ``shift``,
``test_mode`` and ``scan_en`` are 1 and a clock mux at the southwest corner
drives the core and APB trees from ``tck``. A slice then sees ``tck`` on its
``clk`` port. ``bist`` is ``func`` with the BIST enable held at 1. In test
mode the reset synchronizers are bypassed, so ``rst_n`` resets the core
directly.

Scan has eight chains. Chain ``k`` runs from ``scan_in[k]`` through the top's
segment ``k`` and then through chain ``k`` of slices 0 to 3, to
``scan_out[k]``.

7. Floorplan
============

7.1 Slice arrangement
---------------------

The slice is arranged from north to south in the order of its data flow.
Clusters enter on the north edge and meet the bucket SRAMs and the search.
The fit reads and writes the candidate banks further south, next to the
segment, control and clock pins on the south edge. Every signal pin of the
kit's SRAMs is on the master's bottom edge, which faces south at R0 and
north at MX. Each pair of SRAMs therefore faces across the band of logic that
uses both of them, and the backs of the two pairs meet in a gap.

The regions of the slice are given in the following table, from north to
south, in core coordinates. The four macros are flush with the west edge of
the core.

=================  ======  =====================  =============================
Region             Orient  y (um)                 Contents
=================  ======  =====================  =============================
Bucket SRAM 0      R0      1,208.71 to 1,345.68   Pins to the south
Search band                796.62 to 1,208.71     Bucket writer, refill, hit
                                                  queues and lanes, best-match
                                                  select, window status
Bucket SRAM 1      MX      659.65 to 796.62       Pins to the north
Gap                        649.65 to 659.65       Backs of bucket SRAM 1 and
                                                  bank 0
Candidate bank 0   R0      530.87 to 649.65       Pins to the south
Fit band                   118.78 to 530.87       Fit pipeline, emitter, output
                                                  queue, BIST collar
Candidate bank 1   MX      0.00 to 118.78         Pins to the north
=================  ======  =====================  =============================

Both bucket SRAMs face the search band, because the bucket writer writes port
A of both and the refill reads port B of both. Both banks face the fit band,
which reads and writes the candidate states. Each macro has a halo of 20 um
on its pin edge, which leaves room for the pin escapes, and 5 um on its other
three edges. The 10 um gap is taken up by the two back halos and holds no
rows.

East of the macros, a column of logic runs the full height of the slice. It
is 367.32 um wide beside the banks and 448.97 um wide beside the bucket
SRAMs. The macros block Metal1 to Metal4, so the buses between the bands run
in this column, as do the candidate flags and the write buffer. No cell is
placed in an area 85 um wide east of bank 0, from its top down to 70 um below
its pin edge. Run 01 found the pin escapes of the bank and the column's
vertical traffic over the capacity of Metal2 there.

7.2 Slice outline
-----------------

The macros of one slice are given in the following table. The slice holds
two of each.

===============================  ==============  ===============  ==========
Macro                            Use             Size (um)        Area (um2)
===============================  ==============  ===============  ==========
RM_IHPSG13_2P_256x32_c2_bm_bist  Bucket SRAM     702.83 x 136.97  96,267
RM_IHPSG13_1P_256x64_c2_bm_bist  Candidate bank  784.48 x 118.78  93,181
Total of four                                                     378,894
===============================  ==============  ===============  ==========

The outline follows from the synthesized netlist, with every flop counted at
the size of its scan twin. In run 02 the slice at six lanes had 21,905 cells
of 429,561 um2. The starting utilization is 52%, counted as cell and macro area
over core area::

    core area    (429,561 + 378,894) / 0.52          = 1,554,721 um2

The width of the core is the wider macro, its 5 um halo and the east column.
The column is chosen so that the top (section 7.3) comes out at 3:1. With a
slice core of ``Wc`` by ``Hc = 1,554,721 / Wc``, the die of the slice adds
9.60 um to the width and 15.12 um to the height, and the top adds its
channels, strips, halos and margins::

    top width    4 (Wc + 9.60) + 3 x 30.24 + 2 x 39.84 + 2 x 30.24
                                                      = 4 Wc + 269.28
    top height   Hc + 15.12 + 120.96 + 75.60 + 2 x 7.56 + 2 x 30.24
                                                      = Hc + 287.28
    ratio 3      4 Wc^2 - 592.56 Wc - 3 x 1,554,721  = 0
                 Wc                                   = 1,156.44 um
    column       1,156.44 - 784.48 - 5.00             = 366.96, taken as 367 um

The core is then snapped to whole sites and rows::

    width        784.48 + 5.00 + 367                  = 1,156.48 um
                 rounded up to 2,410 sites            = 1,156.80 um
    height       1,554,721 / 1,156.80                 = 1,343.99 um
                 rounded up to 356 rows               = 1,345.68 um
    core         1,156.80 x 1,345.68                  = 1,556,683 um2
    utilization  808,455 / 1,556,683                  = 51.9%
    die          core, 4.80 um east and west,
                 7.56 um north and south              = 1,166.40 x 1,360.80 um

The two bands share the height that the macros and the gap leave, half
each::

    bands        1,345.68 - 2 x 136.97 - 2 x 118.78 - 10  = 824.18 um
    each band    824.18 / 2                                = 412.09 um

The clock tree, timing repair and the spare cells add to the cells after
the floorplan. In run 02 the standard cells reached 487,076 um2 at sign-off,
13% more than the synthesized area, and the utilization 55.6%. A 10% larger
netlist makes the top about 0.1 squarer by the same arithmetic.

RTL freeze is declared at commit ``fbb7314``, and the outlines of both
levels are fixed with it. They are given in the following table. Later RTL
changes need a reason from a report, a review or a failing test.

=========  =========================  =========================
Level      Die (um)                   Core (um)
=========  =========================  =========================
tsf_slice  1,166.40 x 1,360.80        1,156.80 x 1,345.68
tsf_top    4,896.48 x 1,632.96        4,836.00 x 1,572.48
=========  =========================  =========================

7.3 Top arrangement
-------------------

The top is a rectangle of 3:1, with the four slices in a row from
``u_slice0`` in the west to ``u_slice3`` in the east, all in R0. The scan
outputs on a slice's east edge then face the scan inputs of the next slice
across the channel. The regions of the top are given in the following table,
in die coordinates.

===========  ===================================  ==========================
Region       Position                             Contents
===========  ===================================  ==========================
North strip  75.60 um high, y = 1,527.12 to       The distributor's four
             1,602.72 um                          sector stages, each above
                                                  its slice
Slices       Origins at x = 70.08, 1,266.72,      ``u_slice0`` to
             2,463.36 and 3,660.00 um,            ``u_slice3``
             y = 158.76 um
Channels     30.24 um between slices and          Clock branches to the
             39.84 um at each end                 north strip, scan hops,
                                                  repeaters, TopMetal1
                                                  straps
South strip  120.96 um high, y = 30.24 to         Clock entry, control
             151.20 um                            units, merger, clock
                                                  trunk and H
Margin       30.24 um all round the core          Supply ring
===========  ===================================  ==========================

A row of 7.56 um (two rows of sites) is kept free between each strip and the
slices, which keeps the strips' cells clear of the slice edges. The size of
the top follows from the slices, the channels and the strips::

    core width   39.84 + 4 x 1,166.40 + 3 x 30.24 + 39.84  = 4,836.00 um
    core height  120.96 + 7.56 + 1,360.80 + 7.56 + 75.60  = 1,572.48 um
    die          core and 30.24 um all round    = 4,896.48 x 1,632.96 um
    ratio        4,896.48 / 1,632.96                       = 3.00

Each strip is sized for its cells at 50% utilization, and never below its
least height (75.60 um in the north, 120.96 um in the south). In run 03 the
north strip's cells took 96,214 um2 and the south strip's 145,524 um2, which
need 39.8 um and 60.2 um. The least heights therefore set both strips.

The top's units are fenced in their strips for global placement, as given in
the following table. A unit in the south strip takes the width that holds its
cells at 50%, and a sector stage takes the width of its slice.

=============  ======  ======================  ================================
Fence          Strip   x (um)                  Units
=============  ======  ======================  ================================
clock_entry    South   30.24 to 70.56          Core and APB clock muxes, beside
                                               the clock pin
control        South   70.56 to 1,491.84       APB bridge and registers, TAP,
                                               BIST controller, reset
                                               synchronizers
merger         South   1,958.40 to 2,938.56    Merger, at the centre
sector0 to     North   Over ``u_slice0`` to    The distributor's stage of each
sector3                ``u_slice3``            sector
=============  ======  ======================  ================================

The fences steer global placement and are then removed, so that buffers that
the clock tree and repair add inside a unit are not pushed to its edge.

7.4 Pins
--------

The pins of both levels are given in the following table.

========  ================  =========  ======================================
Level     Edge              Layer      Ports
========  ================  =========  ======================================
Top       North             Metal4     ``clu0_*`` to ``clu3_*``, each group
                                       over the north pins of its slice
Top       South             Metal4     ``seg_t*``, within 300 um at the
                                       centre
Top       South, west end   Metal4     ``clk``, 60 um from the west corner
Top       West              Metal3     APB, TAP, ``rst_n``, ``scan_in``,
                                       ``scan_out``, ``scan_en`` and
                                       ``test_mode``, in the southern 700 um
                                       of the core
Top       North and south   TopMetal2  ``VDD`` and ``VSS`` taps
Slice     North             Metal4     ``clu_*`` and ``win_*``, above the east
                                       column
Slice     South             Metal4     ``seg_*``, ``cfg_*``, ``evt_*``,
                                       ``idle``, ``bist_*``, ``rst_n``,
                                       ``scan_en`` and ``test_mode``, below
                                       the east column
Slice     South             Metal4     ``clk``, at the middle of the east
                                       column, 977.76 um from the west edge
Slice     West              Metal3     ``scan_in``, four in each band
Slice     East              Metal3     ``scan_out``, four in each band
Slice     North and south   TopMetal1  ``VDD`` and ``VSS`` strap ends
========  ================  =========  ======================================

A slice has 60 pins on its north edge and 111 on its south edge, all within
the 367.32 um of the column. Scan chains 0 to 3 cross the search band and 4
to 7 the fit band. Their pins stand 20 um apart about the middle of their
band, and each ``scan_out`` is at the height of its ``scan_in``. The top has
168 pins on its north edge, 68 on its south edge and 107 on its west edge.

7.5 Layers and power grid
-------------------------

The layers of each level are given in the following table.

=====  ====================  =================================================
Level  Signals               Supply
=====  ====================  =================================================
Slice  Metal1 to Metal4      Metal1 rails, Metal5 straps over the SRAMs,
                             TopMetal1 straps
Top    Metal1 to Metal5      Metal1 rails, TopMetal1 straps, TopMetal2 straps
                             and the TopMetal1 and TopMetal2 ring
=====  ====================  =================================================

The slice's abstract blocks every layer that the slice uses over its whole
area. It blocks TopMetal2 only between the bands that the slice keeps free of
TopMetal2 fill: 40 um along its north and south edges, and ten corridors
30 um wide whose centres lie 100 + 120k um (k = 0 to 9) from its south edge.
The top therefore routes its signals only in the strips and the channels, and
crosses the slices on TopMetal2 only in those bands.

In the slice, TopMetal1 straps run north and south from edge to edge, macros
included. They are 6 um wide, with a VSS and a VDD strap in every 60.48 um
(the first VSS strap 12 um from the west edge of the core, each VDD strap
30.24 um east of a VSS strap). Over each SRAM, Metal5 straps 3 um wide at a
pitch of 25 um cross the macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps. The pitch leaves a
strap of each net over the shortest pin run of 38.8 um. ``VDDARRAY!`` is on
VDD.

At the top, the supply enters from the chip's core ring through five
TopMetal2 taps per rail, 20 um wide, three on the south edge and two on the
north. A VDD and a VSS tap stand side by side, 30 um apart, around a sixth, a
half and five sixths of the die's width in the south, and a quarter and
three quarters in the north, as given in the following table.

=====  ===============================  ===============================
Edge   VDD tap centres, x (um)          VSS tap centres, x (um)
=====  ===============================  ===============================
South  801.08, 2,433.24, 4,065.40       831.08, 2,463.24, 4,095.40
North  1,209.12, 3,657.36               1,239.12, 3,687.36
=====  ===============================  ===============================

Each tap is a TopMetal2 stub from its rail's ring side out to the die edge,
where the chip's ring wires reach it. VDD is the outer ring, so each VSS
stub passes through a 30 um gap in the VDD ring side, and a TopMetal1 bridge
under the gap joins the two ends of the VDD side.

The ring is 12 um wide per rail, in TopMetal2 and TopMetal1, with 3 um
spacing and 2 um from the core. TopMetal1 straps, 6 um wide with a VDD and a
VSS strap in every 60.48 um, run north and south through the strips and the
channels. In the strips, TopMetal2 straps 12 um wide in pairs 3 um apart run
east and west every 30 um and end on the ring. The last pair at each slice
edge is the joint: its outer strap straddles the edge, from 8 um outside to
4 um inside, so it lands on the strip's TopMetal1 straps and on the slices'
alike, and its inner strap lies in the slice's edge band. The outer strap is
VSS at the south edge and VDD at the north edge. In each of the slice's ten
corridors a pair of TopMetal2 straps, 8 um wide and 3 um apart, crosses all
four slices and the channels from ring to ring and joins every slice
TopMetal1 strap that it crosses. The top finds the corridors from the
obstructions in the slice's abstract. Each channel between two slices holds
a VDD and a VSS TopMetal1 strap, 6 um wide and 3 um apart, from ring to ring,
joined to every TopMetal2 strap of its net that it crosses. The strips'
straps do not fall into the channels evenly, since their pitch does not
divide the slices' spacing, and those that did are taken out.

Before the corridors and the straddling joints, the slices' straps were fed
only through the channels, and the top's drop at workload power reached
2.38% (section 7.6).

7.6 IR-drop split
-----------------

The limit is a static drop of 2% per rail at 1.25 times full-load power.
Full load is the sustained workload with every slice at full cluster rate.
The drops of the two levels add, and static drop scales with current, so the
limit is split as follows::

    (0.8% in a slice + 0.8% at the top) x 1.25   = 2.0%
    0.8% of 1.20 V at workload power              = 9.6 mV per level

Each level's analysis runs on the power of the sustained workload, from its
first cluster to its last end record. The slice's analysis is fed at its
joints, on both ends of every TopMetal1 strap 3 um inside the die, and covers
TopMetal1 and everything below it. The corridors feed the straps along their
length as well, so this is the worse case for the slice. The top's analysis
is fed at the five taps of each rail and takes each slice as a load on its
supply pins. The measured drops are given in the following table.

=====  ==============  ================  ================  =====  =====
Level  Workload power  Drop (VDD)        Drop (VSS)        Limit  Run
=====  ==============  ================  ================  =====  =====
Slice  42.4 mW         0.128% (1.54 mV)  0.115% (1.38 mV)  0.8%   07
Top    185.7 mW        0.525% (6.30 mV)  0.383% (4.60 mV)  0.8%   07
=====  ==============  ================  ================  =====  =====

At 1.25 times the workload the two levels sum to
``(0.128% + 0.525%) x 1.25 = 0.816%`` on VDD and 0.623% on VSS, inside 2%.
With the slices' TopMetal2 fed only through the channels, before the
corridors, the top's drop was 2.38% on VDD. The fifth review solved the
top's network of run 06 with each slice's load spread along its straps,
which gave 0.90% on VDD at a south VDD joint, fed then through up to 1.7 mm
of TopMetal2. The channel straps of section 7.5 came from that finding, and
the sign-off figure fell from 0.588% (run 06) to 0.525%. The same solution
of the release's network gives 8.05 mV (0.67%) on VDD with the load spread
along the straps, inside the 0.8% budget.

8. Clocking
===========

8.1 Core clock path
-------------------

The core clock pin ``clk`` is on the south edge, 60 um from the west corner.
The core clock mux (``u_core_clock_mux``, selected by ``test_mode``) stands
beside it in the corner fence. The mux drives a root buffer alone, and from
there the trunk runs east along a row a quarter up the south strip to the
centre of a balanced H. The H runs along a row three quarters up the strip,
so that its west half does not run beside the trunk, whose wire would load it
more than the east half. It reaches a leaf buffer in the strip's top row under
each slice's ``clk`` pin, at the foot of the slice's east column, and the
slice pin's net carries nothing else. Inside the slice, the tree climbs the
column and turns west into each band, because the macros block Metal1 to
Metal4 elsewhere.

The trunk and the H are built by script from ``sg13g2_buf_16`` cells at most
500 um apart, placed by hand and then held. They route on Metal4 and Metal5
at twice the normal width and spacing, which keeps their delay low and the
four branches alike. Run 03 built 49 such cells. The positions along the
path are given in the following table, in die coordinates of the top.

=========================  =============================================
Point                      x (um)
=========================  =============================================
Clock pin and mux          60
H centre                   2,762.80
First level of the H       1,646.16 and 4,039.44
Slice clock pins           1,047.84, 2,244.48, 3,441.12 and 4,637.76
=========================  =============================================

The H centre lies 80 um west of the middle of the four slice pins
(2,842.80 um). With the centre at the middle, the west half, which runs
through the busier part of the strip, reached its pins 35 ps late once
routed.

The top's registers take the clock from 14 taps. Each tap serves one strip
and the nearest slice pin, with separate taps for the registers behind clock
gates. Each branch of the H drives its leaf and one tap root, so all four
branches carry the same load. A north tap climbs the channel east of its
slice. The taps are balanced to the slices' registers by ``sg13g2_buf_2``
delay cells ahead of each tap buffer, aimed 0.10 ns early on the trial global
route, since routing and extraction make the top's trees later against the
slices'.

8.2 Insertion and skew
----------------------

The clock budgets are given in the following table. Insertion is counted from
the clock pin, at the slow and fast corners.

=======================================  ==============================
Item                                     Budget
=======================================  ==============================
Clock pin to each slice's ``clk`` pin    3.0 ns
Spread of the four slice pins            0.05 ns
Slice ``clk`` pin to any register or     1.8 ns
SRAM clock pin of the slice
Clock pin to any register or SRAM        5.1 ns
clock pin
Skew inside a slice, at its ports        0.5 ns
Skew across the hierarchy                0.7 ns
=======================================  ==============================

The two parts of the path add to ``3.0 + 1.8 = 4.8 ns``, which leaves 0.3 ns
of the 5.1 ns limit for the top's own registers and the difference between
estimated and extracted wires. The skew across the hierarchy is measured over
every register and SRAM clock pin of both levels by the flat timing check.
The measured figures at the slow corner are given in the following table.

=======================================  ====================  =====
Item                                     Measured              Run
=======================================  ====================  =====
Clock pin to each slice's ``clk`` pin    2.176 to 2.181 ns     07
(flat, final)
Slice ``clk`` pin to its registers and   1.142 to 1.404 ns     07
SRAMs (flat, final)
Skew inside a slice (sign-off, at its    0.278 ns (0.117 ns)   07
ports)
Top's own registers (flat)               3.244 to 3.587 ns     07
Clock pin to any register (flat)         3.587 ns              07
Skew across the hierarchy (flat)         0.342 ns (fast,       07
                                         0.200 ns)
=======================================  ====================  =====

The slice's tree builder is bounded to 0.15 ns of skew, and its clock tree
stage stops if the registers spread over more than 0.35 ns, half the
hierarchy's limit. Unbounded, the builder had spread the slice's registers
and SRAMs over 0.68 ns to gain setup, and the skew across the hierarchy was
0.690 ns (run 05). The top's registers are aimed at the slices' own spread,
and in run 07 they lie 75 ps before the slices' earliest and 2 ps after
their latest.

8.3 APB and test clocks
-----------------------

``pclk`` enters on the west edge and passes the APB clock mux in the corner
fence, which selects ``tck`` in test mode. ``tck`` enters on the west edge and
clocks the TAP and the first and last flop of every scan chain (section 9.1).
It also runs to the test inputs of both clock muxes, straight from the pin's
own net. The APB and test clock trees each start at a root buffer that the
balance treats as a tap. The three clocks are mutually asynchronous in
function and are not balanced against each other.

8.4 Shift mode
--------------

With ``test_mode`` at 1, both clock muxes select ``tck``. The core and APB
trees then carry ``tck``, every slice sees it on its ``clk`` pin, and the
clock gates are held open by ``scan_en``. Paths between two functional clocks
are then timed for hold between trees that are balanced only to some tens of
picoseconds. A delay cell (``sg13g2_dlygate4sd2_1``) ahead of each register
input that such a path reaches covers the difference. Scan inputs are left to
the lockup latches of section 9.1.

9. Test
=======

9.1 Scan chains
---------------

The design has eight scan chains, and every flop is scanned. Chain ``k`` runs
from ``scan_in[k]`` through the top's segment ``k``, then through chain ``k``
of ``u_slice0`` to ``u_slice3``, and back to ``scan_out[k]``.

Each slice has eight chains on its own clock tree, stitched by location. Its
flops are cut into eight stripes from north to south, and each stripe is
matched to the scan pins at its height. Within a stripe the chain runs west to
east in columns 40 um wide, down one column and up the next. A slice has no
lockup latch. Its last flop drives ``scan_out[k]`` directly, and
``scan_in[k]`` goes straight to its first flop. The hop from one slice to the
next crosses a channel at the top and gets its hold buffers there.

The order of chain ``k`` at the top is given in the following table.

====  =============  ==================================================
Step  Tree in shift  Element
====  =============  ==================================================
1     ``tck``        ``scan_in[k]`` into the chain's first flops, on
                     the test clock tree (falling-edge flops first)
2                    Lockup latch
3     APB            APB flops (chain 0 only)
4                    Lockup latch (chain 0 only)
5     Core           The chain's share of the top's core flops, which
                     are ordered west to east through the north strip
                     and back east to west through the south strip
6     Core           Chain ``k`` of ``u_slice0`` to ``u_slice3``
7                    Lockup latch beside ``u_slice3``
8     ``tck``        A rising-edge flop of the test clock tree into
                     ``scan_out[k]``
====  =============  ==================================================

A lockup latch (``sg13g2_dllrq_1``, with ``RESET_B`` tied high) stands
wherever a chain changes trees at the top, and nowhere else. It is clocked by
the launching side's tree and placed beside the launching flop. The 107 APB
flops fit in the first part of chain 0, so chain 0 has three latches and the
other chains two each, 17 in all (run 03).

The chains balance over their whole length. A slice's flops are cut into
eight chains whose lengths differ by one at most, and the top's segments make
up the difference, so that whole chains differ by one flop at most. In runs
02 and 03 the slice had 4,301 scan flops and the top 2,932, with the spare
flops (section 9.2) included::

    slice chains   4,301 / 8             = 538 (chains 0 to 4), 537 (5 to 7)
    whole chain    (2,932 + 4 x 4,301) / 8 = 2,517 flops
    top segments   2,517 - 4 x 538        = 365 (chains 0 to 4)
                   2,517 - 4 x 537        = 369 (chains 5 to 7)

Run 03 shifted all eight chains of 2,517 flops through the final top.

No chain ends on the first stage of a synchronizer, and no such stage stands
before a lockup latch. That stage may be metastable in function, and its
output must reach only its second stage. The stitch swaps it with another
flop of the same tree and edge where the order would put it there.

9.2 Spare cells
---------------

Spare cells stand in clusters, and each cluster holds a scan flop. The cells of
one cluster are given in the following table.

=================  =====  ==========
Cell               Count  Area (um2)
=================  =====  ==========
sg13g2_sdfrbp_1    1      68.95
sg13g2_tiehi       1      7.26
sg13g2_tielo       2      14.52
sg13g2_nand2_1     1      7.26
sg13g2_nor2_1      1      7.26
sg13g2_inv_1       1      5.44
sg13g2_mux2_1      1      18.14
sg13g2_buf_1       1      7.26
Total              9      136.08
=================  =====  ==========

Every gate input and the flop's data input are tied low, with at most eight
loads on a tie cell, and the flop's reset is tied high. The flop takes the
core clock and ``scan_en`` and joins its local chain, so that it is clocked
and tested like every other flop until an ECO uses it.

Every flop must lie within 120 um of a cluster. Clusters are placed at the
centres of the cells of a grid whose half-diagonal is 80% of that reach,
which leaves room for clusters that move off a macro. The grid of each level
follows::

    cell span  1.414 x 0.8 x 120                       = 135.76 um
    slice      1,156.80 / 9 by 1,345.68 / 10          = 128.53 x 134.57 um
    top        4,836.00 / 36 by 1,572.48 / 12         = 134.33 x 131.04 um

A grid point that falls on a macro or its halo moves to the nearest row with
room for a cluster, and is dropped where that brings it within half a pitch
of a cluster already placed. The results are given in the following table.

=====  ==========  ========  =====================  =====
Level  Grid        Clusters  Farthest flop (um)     Run
=====  ==========  ========  =====================  =====
Slice  9 x 10      68        111.9                  02
Top    36 x 12     72        97.2                   03
=====  ==========  ========  =====================  =====

9.3 Decap and fill
------------------

After global routing and repair, decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``) cover at least 60% of the row area that is left free. They
go in before detailed routing, so the router sees their Metal1 and keeps its
spacing to it. Decap added after routing can break the Metal1 spacing rule
(M1.b). Plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) take every
site that is left after routing, and metal fill follows on Metal2 to
TopMetal2. The slice keeps its TopMetal2 fill 40 um clear of its north and
south edges, where the top's joints land. Decap covered 94.1% of the free row
area in the slice (run 02) and 97.6% at the top (run 03).

9.4 Layout labels
-----------------

Every port and every supply of both levels carries a text label on its pin
layer in the GDS, and the GDS step fails on a port without one. The top's
labels are on its edge pins and its TopMetal2 taps, and each slice's labels
are on its own edge pins and its TopMetal1 straps. LVS then matches the nets
of the four identical slices by name. The SRAMs compare as abstract cells, by
their named pins (``VDD!``, ``VDDARRAY!``, ``VSS!`` and every signal pin).

10. 160 MHz grade
=================

10.1 Grade
----------

The 160 MHz grade runs revision 2's function on a core clock of 6.25 ns in
func and bist. Both levels are laid out anew in release 1.0's outlines, with
its pins, pin order and supply taps, so that the grade can take the place of
the 137 MHz block on a chip. The RTL is revision 2's patched copy without
change, and the testbench is the same. The grade's levels are
``tsf_slice_160`` and ``tsf_top_160``, and their modules keep the names
``tsf_slice`` and ``tsf_top``. ID and IDCODE are those of revision 2
(Slough-TSF interface, section 7), so only the views and the hand-off
manifest tell the grade from revision 2.

The items in which the grade differs are given in the following table.

==================================  =========================  =========================
Item                                Release 1.0, revision 2    160 MHz grade
==================================  =========================  =========================
Core clock in func and bist         7.299 ns (137 MHz)         6.25 ns (160 MHz)
Bounds taken from the core period   From 7.299 ns              From 6.25 ns (section
                                                               10.2)
Layout of both levels               Run 07, revision 2 as a    New, run 10
                                    metal-only change
SRAM clock pins of a slice          On the register tree       All six ahead of their
                                                               capture registers
                                                               (section 10.4)
Slice cells after synthesis         21,512, of them 4,197      22,655, of them 4,197
(run 20)                            registers                  registers
Slice starting utilization          51.7%                      52.4%
(run 20)
Top cells after synthesis           9,081                      9,089
(run 20)
Workload power, slice and top       42.4 mW, 185.7 mW          49.7 mW, 217.4 mW
==================================  =========================  =========================

Everything else is kept from sections 1 to 9. This holds for the ``pclk``
and ``tck`` clocks, the clock uncertainty of 0.22 ns for setup and 0.05 ns
for hold, the 5% derate and the corners. It holds for the port budgets in
ns (Slough-TSF integration notes, section 6), the limits of 5.1 ns insertion
and 0.7 ns skew with the SRAM clock pins counted, the 14-cycle latency bound
and the throughput formula in cycles. It also holds for the IR-drop limits,
the 120 um spare reach, the 60% decap share, and clean DRC, LVS, antennas
and fill. The slice's core stays at 1,156.80 x 1,345.68 um, and its 22,655
cells after synthesis (run 20) stand against the ceiling of 36,000. At 6.25 ns the testbench measures
a throughput of 100.0% of the formula and a flush of 92 cycles (run 10).

The flow differs from release 1.0's in four ways. No scan chain ends on a
spare flop. A register more than 200 um from its leaf's driver joins a
nearer leaf of the same root. Hold into the SRAMs is repaired to 0.15 ns
over the constraints at the clock tree stage, not 0.25 ns. Setup repair
keeps 0.3 ns in hand, not 0.1 ns, because metal fill took up to 0.19 ns off
the banks' write data in the flow's extraction. Each slice ``scan_out``
leaves through the buffer that placement puts on every output.

10.2 Constraint bounds
----------------------

Release 1.0 took several bounds from the core period. The grade's
constraints take them again from 6.25 ns, as given in the following table,
in ns. The port budgets of the top are set in ns and stay as they are.

=======================================  ==========  =======  =====
Bound                                    Share       7.299    6.25
=======================================  ==========  =======  =====
Each slice port, delay outside the       Half        3.65     3.125
slice (func and bist)
Slice's raw ``rst_n``, maximum delay     Half        3.65     3.125
Top's APB and TAP crossings to and       One period  7.299    6.25
from ``clk``, maximum delay
Top's ``rst_n``, maximum delay           One period  7.299    6.25
Top's ``rst_n`` to each slice's          Half        3.65     3.125
``rst_n`` pin, maximum delay
=======================================  ==========  =======  =====

The raw reset from the top's pin to a slice's synchronizer therefore keeps
one core period in all, half at the top and half inside the slice. The flat
timing check times it from the port to the synchronizer. In run 10 it
reaches every slice with at least 3.761 ns of recovery slack at the slow
corner and 0.501 ns of removal slack at the fast corner.

10.3 Timing budgets at 6.25 ns
------------------------------

The pipeline of section 4.3 is unchanged, so every path between registers
has 6.25 ns less the margins. The tightest are the SRAM read paths, because
the macro's access time takes most of the period. Each macro's read data is
registered beside the macro with no logic before it (cycle 4 of section
4.3), so the read path is the macro's clock-to-output into that register.
The kit's slow Liberty views (1.08 V, 125 C) give the following figures at a
sharp clock edge and light load. The capture register is a scan flop
(``sg13g2_sdfrbpq_1``)::

    clock to DOUT, bucket SRAM (2P 256x32)     5.25 ns rising, 5.15 ns falling
    clock to DOUT, candidate bank (1P 256x64)  5.15 ns rising, 5.04 ns falling
    setup of sg13g2_sdfrbpq_1 at D             0.32 ns rising, 0.34 ns falling

With the 5% derate on the macro's delay and 0.22 ns of setup uncertainty,
the read paths leave the following for wire, load and a late SRAM clock::

    period less uncertainty   6.25 - 0.22                    = 6.03 ns
    bucket SRAM read          6.03 - 5.25 x 1.05 - 0.34      = 0.18 ns
    candidate bank read       6.03 - 5.15 x 1.05 - 0.34      = 0.28 ns

At 7.299 ns the same paths kept 1.23 ns and 1.33 ns. The macro's tables add
0.02 ns to the access time at 5 fF on DOUT, 0.08 ns at 34 fF and 0.04 ns for
a clock edge of 0.1 ns, and a clock tree that reaches the SRAM's clock pin
after its capture registers takes the difference as well. With every SRAM
clock pin on the register tree, the refill reads of run 10 missed by up to
0.04 ns at the clock tree stage.

Each SRAM clock pin is clocked ahead of the registers that capture its read
data instead. An advance of ``a`` gives the read path ``a`` more and takes
``a`` from every path into that port of the macro, since the macro then
captures its inputs ``a`` earlier. The macro's inputs differ in how much of
that they can give. Address, data and byte mask have negative setup times,
while the enables need up to about 0.97 ns. The setup times at the slow
corner are given in the following table, as the worse of rising and falling
edges, once for clock and input edges of 0.11 ns and once as the largest
value in the macro's table.

===========================  ======================  ======================
Pins                         At 0.11 ns edges        Largest
===========================  ======================  ======================
``*_MEN``                    +0.45 ns                +0.97 ns
``*_WEN``                    +0.44 ns                +0.97 ns
``*_REN``                    +0.12 ns                +0.65 ns
``*_ADDR``                   -0.60 ns                -0.07 ns
``*_DIN``, ``*_BM``          -0.80 ns (bucket),      -0.34 ns (bucket),
                             -0.77 ns (bank)         -0.31 ns (bank)
===========================  ======================  ======================

The paths into the enables come from the slice's registers through some
logic, and the advance is taken from them.
Release 1.0's emitter path into ``A_MEN`` of ``u_bank0`` had +1.081 ns at
7.299 ns, which leaves +0.032 ns at 6.25 ns, and an advance of 0.2 to 0.3 ns
would make it fail by 0.17 to 0.27 ns (design review, section 10). The
advance of each pin is therefore chosen from both sides, the read slack of
its port and the worst slack into the same port, and no more is taken than
the read needs.

10.4 SRAM clock advance
-----------------------

Each advanced SRAM clock pin leaves its leaf of the slice's tree and is
driven through a buffer of its own from one of the nets up to three levels
above its leaf that has room for one more load under the fanout limit of
8. The clock tree stage tries each such net with buffers of four sizes and
keeps the one whose advance comes nearest the wanted figure, refusing any
that advances the pin by more than 0.15 ns over it, since the flat skew
limit counts the SRAM clock pins. The pins are taken in the order of the
following table, the search's reads first, and a pin left with no such
net stays on its leaf. The BIST clock pins of the macros stay on their
leaves. The wanted advance of each pin is set in the grade's layout
settings, and the reasons are given in the following table, in ns.

==========================  ======  ==============================================
Pins                        Wanted  Reason
==========================  ======  ==============================================
``B_CLK`` of both bucket    0.25,   The refill reads (section 4.2), which the
SRAMs                       0.30    tree alone left short
``A_CLK`` of both bucket    0.30    The BIST reads of port A, which read 3 ps
SRAMs                               short at sign-off of the first grade layout
``A_CLK`` of both           0.12    The state reads, which became the slice's
candidate banks                     worst paths at +0.07 ns once the buckets were
                                    advanced, while their inputs had +0.46 ns
==========================  ======  ==============================================

In run 20 ``A_CLK`` of ``u_bucket1`` found no net with room and stays on its
leaf, with a read slack of +0.112 ns at the clock tree stage, and ``B_CLK``
of ``u_bucket1`` took a net further up (0.379 ns at the clock tree stage,
0.431 ns in flat timing at the slow corner).

The advance reached, the worst read slack and the worst slack into each port
are given in the following table for run 10, in ns. The figures are at the
slow corner in func, on sign-off's own parasitics, with the advance counted
from the mean clock of the registers that capture the port's read data. In
bist the read slacks are the same, and the BIST's own inputs have at least
+2.34 ns.

=====================  ====  =======  ======  ==============================
Macro                  Port  Advance  Read    Worst input
=====================  ====  =======  ======  ==============================
``u_bucket0.u_macro``  A     0.168    +0.203  +0.454 (``A_DIN[12]``)
``u_bucket0.u_macro``  B     0.157    +0.179  +0.530 (``B_MEN``)
``u_bucket1.u_macro``  A     0.221    +0.246  +0.647 (``A_DIN[12]``)
``u_bucket1.u_macro``  B     0.201    +0.211  +0.699 (``B_MEN``)
``u_bank0.u_macro``    A     0.025    +0.175  +0.423 (``A_DIN[0]``)
``u_bank1.u_macro``    A     0.206    +0.331  +0.398 (``A_DIN[0]``)
=====================  ====  =======  ======  ==============================

Every port keeps more slack on its inputs than on its reads. The read of
``u_bank0`` is the slice's worst setup path. For that pin the nearest tap
and buffer gave 0.042 ns at the clock tree stage against the wanted 0.12 ns,
and the final layout 0.025 ns.

10.5 Clock insertion and skew
-----------------------------

The slice's tree builder is bounded to 0.15 ns of skew, and its clock tree
stage stops at a register spread over 0.35 ns (section 8.2). Both bounds
count registers only, and the stage applies them before the advance. The
advanced SRAM clock pins are a stated exception to them, because they are
early on purpose. The hierarchy's limit of 0.7 ns counts every register and
every SRAM clock pin, advanced or not, and the flat timing check measures
it. An advanced pin lies at most its advance before the earliest of its
capture registers, so the budget is::

    register spread in a slice     0.35 ns (the clock tree stage's stop)
    largest wanted advance         0.30 ns
    skew across the hierarchy      0.35 + 0.30 = 0.65 ns, within 0.7 ns

The top's registers must then fall within the slices' spread, as in release
1.0 (section 8.1). The figures of run 10 at the slow corner are given in the
following table.

=======================================  ====================  =====
Item                                     Measured              Run
=======================================  ====================  =====
Clock pin to each slice's ``clk`` pin    2.162 to 2.169 ns     10
(flat, final)
Slice ``clk`` pin to its registers and   1.013 to 1.375 ns     10
SRAMs (flat, final)
Spread of a slice's registers after the  0.190 ns              10
tree (clock tree stage)
Spread of a slice's registers and SRAM   0.362 ns              10
clock pins (flat, final)
Top's own registers (flat)               3.188 to 3.482 ns     10
Clock pin to any register or SRAM        3.544 ns              10
clock pin (flat)
Skew across the hierarchy (flat)         0.369 ns (fast,       10
                                         0.174 ns)
=======================================  ====================  =====

The earliest clock pin of the hierarchy is ``A_CLK`` of ``u_bank1`` in
``u_slice1``, at 3.175 ns. The top's registers lie 13 ps after it and 62 ps
before the slices' latest register.

10.6 Slack and port timing
--------------------------

Setup and hold slack of run 10 in every mode at each corner are given in
the following table, in ns, from the sign-off command.

=====  ======  ========  ========  ========  ========  ========  ========
Level  Mode    Setup     Hold      Setup     Hold      Setup     Hold
               slow      slow      typ       typ       fast      fast
=====  ======  ========  ========  ========  ========  ========  ========
Slice  func    +0.177    +0.404    +1.347    +0.242    +1.904    +0.133
Slice  shift   +23.619   +0.404    +24.068   +0.242    +24.310   +0.133
Slice  bist    +0.177    +0.404    +1.347    +0.242    +1.904    +0.133
Top    func    +0.582    +0.377    +1.272    +0.175    +1.659    +0.065
Top    shift   +1.318    +0.401    +1.912    +0.228    +2.225    +0.111
Top    bist    +0.582    +0.377    +1.272    +0.175    +1.659    +0.065
=====  ======  ========  ========  ========  ========  ========  ========

With half the period outside, the slice's worst output keeps +1.345 ns of
setup slack (``win_row``) at the slow corner. At the top, the worst
port paths in func are given in the following table, in ns. The worst setup
path at the slow corner (+0.729 ns) lies between a slice's ``scan_out`` and
a lockup latch, so every input has more than that.

===============  ======  ======  ========================================
Check            Slow    Fast    Port
===============  ======  ======  ========================================
Output setup     +0.582  +1.659  ``seg_tdata[7]``
Output hold      +0.646  +0.205  ``seg_tdata[36]`` (slow), ``pready``
                                 (fast)
Input hold       +0.377  +0.065  ``clu1_data[34]``
===============  ======  ======  ========================================

10.7 IR drop
------------

The grade keeps the limits of section 7.6. The workload power is 17% above
release 1.0's, close to the ratio of the clocks (160 / 137 = 1.17). The
sign-off analysis of each level, fed as in section 7.6, gives the drops in
the following table.

=====  ==============  ================  ================  =====  =====
Level  Workload power  Drop (VDD)        Drop (VSS)        Limit  Run
=====  ==============  ================  ================  =====  =====
Slice  49.73 mW        0.148% (1.78 mV)  0.153% (1.83 mV)  0.8%   10
Top    217.40 mW       0.624% (7.48 mV)  0.449% (5.39 mV)  0.8%   10
=====  ==============  ================  ================  =====  =====

At 1.25 times the workload the two levels sum to
``(0.148% + 0.624%) x 1.25 = 0.965%`` on VDD and 0.753% on VSS, inside 2%.
The top's network solved with each slice's load spread along its straps,
which the sign-off command does not model, gives 9.09 mV (0.758%) on VDD and
7.62 mV (0.635%) on VSS in run 10, inside the 0.8% budget. It is not a
sign-off figure.

The grade keeps release 1.0's top grid. Three grids with the kit's
recommended 5 um TopMetal2 spacing (TM2.bR) were tried on the grade's top,
each judged by the same spread-load solution at release 1.0's power scaled
by 160 / 137 (216.82 mW for the top, 49.54 mW for a slice). The joints and
strip straps of each, with the share of TopMetal2 that each rail takes, are
given in the following table.

==================================  ==========  ==========  ====================
Straps                              TopMetal2   Drop (VDD)  Outcome
                                    per rail
==================================  ==========  ==========  ====================
12 um in pairs 3 um apart, every    40%         0.755%      Kept (VSS 0.633%)
30 um (release 1.0)
20 um in pairs 5 um apart, every    40%         0.897%      Over 0.8%
50 um
25 um in pairs 5 um apart, every    41.7%       0.870%      Over 0.8%
60 um
12 um in pairs 5 um apart, every    35%         0.768%      Less TopMetal2 than
34 um                                                       release 1.0
==================================  ==========  ==========  ====================

The wider joints at the larger pitches meet each slice's TopMetal1 straps at
fewer places along the slice edges, which is the likely cause of their higher
drop. The last grid stays under 0.8% only by taking less TopMetal2 than
release 1.0, which the grade does not allow. The ring cannot take the 5 um
spacing either, since 2 um from the core, two rails of 12 um and 5 um between
them need 31 um of the 30.24 um margin, and rails of 11.6 um that would fit
take less TopMetal2. The 5 um spacing therefore stays an open item
(Slough-TSF integration notes, section 11).

11. Low-power build
===================

11.1 Build
----------

The low-power build runs revision 2's function at 137 MHz (7.299 ns) and
takes at least 8% less power and energy than revision 2 on the sustained
workload. Both levels are laid out anew in release 1.0's outlines, with its
pins, pin order, supply taps and grid, so that the build can take the place
of the 137 MHz block on a chip. The build's levels are ``tsf_slice_lp`` and
``tsf_top_lp``, and their modules keep the names ``tsf_slice`` and
``tsf_top``. ID and IDCODE are those of revision 2 (Slough-TSF interface,
section 7), so only the views and the hand-off manifest tell the build from
revision 2. The constraints are release 1.0's in every mode.

The RTL is revision 2's patched copy with a power patch of its own, which
make applies to a further copy (``make lp-source``). The patch adds clock
gates through the ``tsf_clock_gate`` wrapper and assertions on the
registers that now hold where they loaded. It leaves every port's behaviour
as in revision 2, and the testbench and the workload's case files are
revision 2's without change.

The power is measured as for the sign-off of every level: in func mode at
the typical corner (1.20 V, 25 C), on the bench's ``workload`` run between
its ``workload_start_ns`` and ``workload_end_ns`` (62,845.7 ns), with the
extracted parasitics of the filled layout. The average power can be lowered
by a design that takes longer over the same work, since a slice draws
about 12 mW with its clocks running and no traffic, so the energy over the
workload is bound as well. The goals are given in the following table.

=========================  ===========  ==========  ===========
Figure                     Revision 2   Goal        Reduction
=========================  ===========  ==========  ===========
Slice power                42.42 mW     39.0 mW     8%
Slice energy               2,666 nJ     2,452 nJ    8%
Top power, four slices     185.65 mW    170.8 mW    8%
Top energy, four slices    11,667 nJ    10,733 nJ   8%
=========================  ===========  ==========  ===========

Everything else is kept from sections 1 to 9: clocks, uncertainty, derate,
corners, port budgets, the limits of 5.1 ns insertion and 0.7 ns skew, the
14-cycle latency bound, the throughput formula, the clock fanout and slew
limits, the 0.12 ns hold margin after routing, the IR-drop limits, the
120 um spare reach, the 60% decap share, and clean DRC, LVS, antennas and
fill.

11.2 Where the power goes
-------------------------

Release 1.2's sign-off of the slice gives 42.42 mW on the workload and of
the top 185.65 mW, of which 169.69 mW are the four slices. The slice's
power by kind is given in the following table (run 12).

==================  ======  =========  =====
Kind                Cells   Power, mW  Share
==================  ======  =========  =====
SRAM macros         4       18.233     43.0%
Flops               4,301   14.088     33.2%
Clock tree buffers  748     4.854      11.4%
Clock gates         42      0.125      0.3%
Hold cells          1,270   0.324      0.8%
Repair buffers      5,577   2.096      4.9%
Other logic         16,521  2.666      6.3%
==================  ======  =========  =====

The SRAM figure rests on the kit's typical Liberty. Every SRAM access of
the workload is used: each bank takes 3,072 reads and 3,072 writes and each
bucket 6,072 reads and 3,072 writes, and no read feeds a result that is
thrown away, so the build drops no access. The flops are the part that the
build can lower. A scan flop that is clocked and holds takes about 5.9 uW at
137 MHz for its clock pin alone, and a closed gate costs about 3 uW, so a
group pays for a gate where it holds in enough cycles. Of the slice's 4,301
flops, 3,088 were behind a clock gate (6.09 mW), 278 had a load condition
and no gate (1.64 mW) and 935 were clocked on every edge (6.36 mW). The
top's own logic takes 15.96 mW, of which its flops take 8.68 mW and its
clock tree 5.90 mW, with the trunk and H at 3.36 mW.

11.3 Measures
-------------

The build takes five measures. Each is judged by the sign-off power of a
placed and routed slice, since the layout tool's own estimate has no
workload. The estimates and the savings measured on the slice are given in
the following table.

=====================================  ===========  ===========  ========================
Measure                                Estimate     Measured     Slack given up
=====================================  ===========  ===========  ========================
1. Clock gates on held register        3.6 mW at    4.09 mW      None (setup +1.106 ns
   groups (section 11.4)               the flops,                at sign-off)
                                       0.9 mW at
                                       the leaves
2. Leaf drivers sized down             0.3 mW       0.34 mW      None in setup; hold
                                                                 0.114 to 0.077 ns at
                                                                 sign-off
3. Repair buffers taken out and        0.5 to       0.06 mW      Setup 1.106 to
   cells sized down at the slow        0.8 mW                    0.377 ns
   corner
4. Hold repair at the tree stage only  0 to 0.1 mW  0.00 mW      None
   where it misses
5. A clock gate on each search lane's  1.3 mW       1.08 mW      None (setup +0.392 to
   hit, score and rank registers                                 +0.449 ns at sign-off)
=====================================  ===========  ===========  ========================

Measure 1 is measured as the slice with the patched RTL and the build's
tree against revision 2's RTL with the same flow (42.58 mW), and measures 2
to 4 each against measure 1 alone (38.49 mW). The first four together gave
38.09 mW with the search of release 1.3 (run 13), and 39.21 mW with the
search of section 3.2 (run 17). Measure 5 is measured against the latter,
with all five at 38.13 mW (run 18). Measure 3 saves little because most of the slice's logic is
already at the smallest drive, and the repair puts back about 320 of the
520 buffers that it takes out to restore the slew limits.

11.4 Gated register groups
--------------------------

A gate that opens on a register's own load condition changes no value that
the design holds. The groups that now hold on edges where they used to
load are read only after a load, and each has an assertion in the patched
RTL or a written proof (Low-power build: registers that now hold, sections
1 and 2). Each assertion was seen to fail on a copy of the RTL with one
fault that reads the held value or loads it late (run 13). The gated groups,
with the share of workload edges on which the gate stays closed, are given
in the following table. Savings are estimates at 5.9 uW a held flop less
3 uW a gate.

========================================  =====  ===========================  ======  =======
Registers                                 Flops  Gate opens on                Closed  Saving
========================================  =====  ===========================  ======  =======
``u_fit`` stages 5 to 8                   432    The previous stage's valid   28.6%   718 uW
Bank read data ``dout_q``                 128    A read on the edge before    64.3%   480 uW
Bucket read data ``b_dout_q``             64     A read on the edge before    29.5%   105 uW
``u_search`` read and landing tags        68     A read issued or in flight   29.3%   112 uW
``u_search`` row and window counters      27     A new row or window          95.5%   149 uW
``u_search`` ``due_limit``                8      A new window or a due step   81.3%   35 uW
``u_search`` lane hits, scores and        288    The lane's tested flag, a    78.3%   1.29 mW
ranks                                            gate a lane
``u_bucket_writer`` slot registers        92     Each slot's load condition   86.8%   435 uW
``u_bucket_writer`` ``marker_data``       10     A marker at the port         98.8%   55 uW
``u_emitter`` marker, window, scan,       93     Each group's own condition   90 to   512 uW
read, format, count and queue pointers                                        100%
BIST collar (``u_bist``)                  38     A BIST enable at the collar  100%    221 uW
Candidate flags, 8 groups a slot by       1,024  The slot's clear or load of  96.6%   760 uW
rank                                             the group
Top: distributor port words               160    A word taken at the port     28.6%   258 uW
Top: marker windows and joins             100    A marker at the port or      100%    566 uW
                                                 accepted
Top: last forwarded cluster position      60     A cluster forwarded          28.6%   89 uW
Top: merger window state                  64     A join, record or window     99%     367 uW
                                                 end
Top: memory BIST sequence and status      75     A BIST run                   100%    440 uW
Top: APB control and discard steps        38     A write, KILL or a step      100%    218 uW
========================================  =====  ===========================  ======  =======

The merger's output records (about 0.8 mW) are not gated, because
``seg_tdata`` shows them while ``seg_tvalid`` is low, and the search's
window pointers load on about 70% of edges. Spare flops stay clocked, since
an ECO that uses one needs its clock. Every new gate whose registers have an
asynchronous reset also opens while the reset is asserted, because a
simulation that starts in reset has no reset edge and would leave those
registers at their start values (Low-power build: registers that now hold,
section 4).

11.5 Clock tree and repair
--------------------------

The slice has 143 clock gates, against 42 in revision 2. The registers
behind one gate can lie 400 um apart, and with release 1.0's tree a leaf of
such a gate read 214 ps of slew at sign-off, against 150 ps. The tree
builder therefore keeps each sink cluster within 220 um, and registers more
than 200 um from their leaf's driver join a nearer leaf of the same gate.
Leaves keep at most 8 sinks, the sign-off fanout limit. After the tree,
each leaf driver takes the smallest of ``sg13g2_buf_1``, ``sg13g2_buf_2``
and ``sg13g2_buf_4`` that keeps its sinks' slew within 0.12 ns at the slow
corner on estimated wires, and only while its sinks stay within the latest
register arrival of the tree as built. The final wires are held to 0.21 ns
at the slow corner, which stands for about 137 ps at the typical corner,
where sign-off applies its limit. The margin covers the 160 ps that sign-off
once read on a leaf that the tree builder had accepted (run 10).

Repair buffers on paths with 1 ns of setup slack or more are taken out, and
cells are sized down while setup keeps 0.5 ns on estimated wires. Routing
took about 0.25 ns and metal fill up to 0.19 ns off the estimate in earlier
layouts, which leaves about 0.2 ns in the flow and 0.4 ns at sign-off. Hold
is repaired at the tree stage only where it misses, and into the SRAMs to
0.15 ns over the constraints, because the route stage repairs every end to
0.12 ns on extracted wires.

12. 512-entry derivative
========================

12.1 Derivative
---------------

The 512-entry derivative serves the inner readout sectors, whose pad rows
carry up to twice the hits of the outer ones. It runs revision 2's function
at 137 MHz (7.299 ns) on the kit's 512-word SRAM macros, so that a row slot
holds 256 hits instead of 128. The low-power build's clock gates are not
part of it. Both levels are laid out anew in new outlines. The levels are
``tsf_slice_512`` and ``tsf_top_512``, built in ``build/tsf_slice_512`` and
``build/tsf_top_512``, and their modules keep the names ``tsf_slice`` and
``tsf_top``. Instance, clock, mode and port names are those of release 1.0,
and the macro instances keep theirs (``u_bucket0.u_macro``,
``u_bucket1.u_macro``, ``u_bank0.u_macro`` and ``u_bank1.u_macro``).

The RTL, the testbench and the reference model are revision 2's patched
copies with the derivative's own patches, which make applies to a further
copy (``make d512-source``). The SRAM wrappers ``tsf_sram_2p512x32`` and
``tsf_sram_1p512x64`` take the place of the 256-word ones. The derivative's
case files are generated by its patched model.

The items in which the derivative differs from revision 2 are given in the
following table.

============================  ==============================  ==============================
Item                          Revision 2                      512-entry derivative
============================  ==============================  ==============================
Bucket SRAM (two a slice)     ``RM_IHPSG13_2P_256x32_c2_bm_   ``RM_IHPSG13_2P_512x32_c2_bm_
                              bist``, 702.83 x 136.97 um      bist``, 685.49 x 219.77 um
Candidate bank (two a slice)  ``RM_IHPSG13_1P_256x64_c2_bm_   ``RM_IHPSG13_1P_512x64_c2_bm_
                              bist``, 784.48 x 118.78 um      bist``, 784.48 x 191.34 um
Macro area of a slice         378,894 um2                     601,505 um2
Hits of a row slot            128, of them 64 of each rank    256, of them 128 of each rank
                              parity                          parity
Rank                          7 bits, 0 to 127                8 bits, 0 to 255
Flag rows (``matched``,       4 x 128 of each                 4 x 256 of each
``enough``)
Memory BIST                   March C- over 256 words         March C- over 512 words
APB ``ID``                    0x54534602                      0x54534402
IDCODE                        0x2A5F0C9D                      0x2A5F1C9D (part number
                                                              0xA5F1, version 2)
Slice cells, planned and      18,000 and 36,000               25,000 and 50,000
ceiling
Top's own cells, planned and  10,000 and 20,000               10,000 and 20,000
ceiling
Static IR-drop share at       0.8% slice, 0.8% top            0.5% slice, 1.1% top
workload power
Outlines                      Release 1.0's                   New
============================  ==============================  ==============================

The slice's estimate adds the second half of the flag rows (1,024 flops,
section 12.3), the wider emitter scan and the wider ranks and addresses to
revision 2's 21,901 cells. The ceilings are twice the estimates, as for
release 1.0. The IR-drop limit stays 2% per rail at 1.25 times the
workload's power, split between the levels as follows::

    (0.5% in a slice + 1.1% at the top) x 1.25   = 2.0%
    0.5% of 1.20 V at workload power              = 6.0 mV in a slice
    1.1% of 1.20 V at workload power              = 13.2 mV at the top

Everything else is revision 2's. This holds for the formats of section 2,
the search of section 3 with ``LANES = 6`` and its queues of fourteen
hits, the pipeline of section 4.3 and its
14-cycle bound, the bank and row-change
holds, the stall terms and the throughput formula of section 4.4, the top's
function of section 5, the modes, the scan chains, the APB map and the TAP
instructions. It holds as well for the clocks, uncertainty, derate,
corners and port budgets, the limits of 5.1 ns insertion and 0.7 ns skew,
the 120 um spare reach, the 60% decap share, and clean DRC, LVS, antennas
and fill.

12.2 Capacity and addressing
----------------------------

A row slot holds up to 256 hits, counted by rank ``k`` (8 bits, 0 to 255).
Hit ``k`` of row ``r`` is in bucket SRAM ``k[0] ^ r[0]`` at address
``{r[1:0], k[7:1]}``, so consecutive hits of a row still alternate between
the two bucket SRAMs, and every bucket SRAM holds four rows of 128 hits.
The state of hit ``k`` of row ``r`` is in candidate bank ``r[0]`` at address
``{r[1], k[7:0]}``, with 256 slots a row and two rows a bank. Both addresses
are 9 bits wide and use every word of their macro, as given in the
following table.

====================  ====================  =================================
SRAM                  Address               Contents
====================  ====================  =================================
Bucket ``k[0]^r[0]``  ``{r[1:0], k[7:1]}``  Four rows, 128 hits of each
                                            (one rank parity a row)
Bank ``r[0]``         ``{r[1], k[7:0]}``    Two rows, 256 states of each
====================  ====================  =================================

For example, hit 200 of row 5 is in bucket SRAM 1 at address 0x0E4, and its
state is in bank 1 at address 0x0C8. Hit 255 of row 2 is in bucket SRAM 1
at address 0x17F, and its state in bank 0 at address 0x1FF.

A cluster is stored when its row has fewer than 256 hits. The 257th and
every later cluster of a row is accepted, counted (``evt_dropped`` and
``DROPPED``) and discarded, as in revision 2, so it starts no candidate and
extends none. A hit at rank 128 or above is tested, extended and emitted
exactly as one below it.

The refill, the tested set and the window limits of section 4.2 count hits,
not ranks, and are unchanged. In the formula of section 4.4 each previous
row adds at most 256 stored hits to ``H``, so a row after two full rows
takes at least ``ceil(512 / 2) + 6 = 262`` cycles.

12.3 Flags and emission
-----------------------

``matched`` and ``enough`` keep one row of 256 flags for each of the four
row slots, cleared for a slot when its row's first cluster is stored, as in
section 3.1. Four rows are live at once. While row ``r`` is accepted, its
own flags are written, the ``matched`` flags of rows ``r - 1`` and
``r - 2`` are set by its matches, and row ``r - 3`` is emitted, which reads
both of its flags. The two flags therefore take ``2 x 4 x 256 = 2,048``
flops, 1,024 more than in revision 2 (``2 x 4 x 128``). Three rows of 256
(768 flops a flag) would leave the emitted row without flags.

The emitter reads the state of an ended candidate of row ``q`` from bank
``q[0]`` at ``{q[1], k}``. The rows that follow use the banks as given in
the following table, so only row ``q + 4`` writes the words that the
emitter reads.

=========  ==========  ===============  ===================================
Row        Bank        Address bit 8    Against the words of row ``q``
=========  ==========  ===============  ===================================
``q + 1``  ``~q[0]``   ``q[1]``         Other bank
``q + 2``  ``q[0]``    ``~q[1]``        Same bank, other half
``q + 3``  ``~q[0]``   ``~q[1]``        Other bank
``q + 4``  ``q[0]``    ``q[1]``         Same words
=========  ==========  ===============  ===================================

Row ``q + 4`` also takes slot ``q[1:0]``, which it may do only when the
emitter has finished row ``q`` (section 4.3). The first cluster of row
``q + 4`` therefore waits for the emission of row ``q``, and every state
read of row ``q`` comes before the first write of row ``q + 4``, whatever
the number of hits. The emission of row ``q`` starts once the head word
shows row ``q + 3`` and every cluster of the earlier rows has passed cycle
4. From then on the emitter shares bank ``q[0]`` with the last writes of
row ``q + 2`` and with the state reads (cycle 3) of the clusters of row
``q + 3`` that extend a hit of row ``q + 2``. The writes of row ``q + 3``
and its reads of row ``q + 1`` go to the other bank. The emitter takes at
most one state read a cycle, and its record reaches the output register
three cycles after the read, as long as the output queue has room.

The worst case is a full row ``q`` whose 256 candidates all have ``enough``
set and all end at once, because rows ``q + 1`` and ``q + 2`` extend none
of them. Let the first cluster of row ``q + 3`` be accepted in cycle 0, and
let all ``N`` clusters of that row arrive one a cycle and extend hits of
row ``q + 2``. Bank ``q[0]`` is then busy with their state reads up to
cycle ``N + 2``, and the emission takes the following cycles::

    last state read of row q + 3       cycle N + 2
    256 emitter reads, one a cycle     cycles N + 3 to N + 258
    last record in the output register cycle N + 261
    first cluster of row q + 4         at most cycle N + 263
    formula for row q + 3              N + 6 cycles (N >= H / 2)

With one slice served alone and ``seg_tready`` high, one record leaves every
cycle, the output queue never fills, and row ``q + 4`` starts at most 257
cycles later than the formula gives (519 against 262 cycles at
``N = 256``). When all four slices end a full row in the same cycle, the
merger's one record a cycle is shared by 1,024 records. This design serves
the lowest sector first, and the order stays free (section 5.2), so sector 3 sends its last record about 1,024 cycles after the banks came
free, and its row ``q + 4`` starts about ``N + 1,030`` cycles after row
``q + 3``. A slice whose queue is full stops reading until the merger takes
a record. Each cycle in which ``seg_tready`` is low adds to the wait. These
waits are the stall terms of section 4.4 (emitter reads that find no free
bank cycle or a full output queue), which the formula does not cover. No
state is lost in any of them, because row ``q + 4`` cannot write before the
emission has ended. Clusters that arrive meanwhile wait in the
distributor's queue and then at the port.

12.4 Output queue
-----------------

Each slice queues eight records, in the output register and seven entries
behind it, and the emitter counts its reads and records in flight against
that room (section 4.3). The depth is derived again for the flush of the
derivative's workload (section 12.6), in which every candidate is extended
up to the last row of its window. At a window's end the two rows before
the last hold no record, and the last row holds one record for each of the
64 tracks of every slice, 256 records in all.

The merger sends one record a cycle for all four slices, and takes each
sector's records through an input buffer of two (section 5.2). Among the
sectors with a record of the current window this design serves the lowest
first, and the order stays free (section 5.2). A
slice keeps up with one record a cycle when the merger serves it alone,
because the emitter reads one state a cycle while fewer than eight records
are queued or in flight, and a record reaches the output register three
cycles after its read. Four records of room would be enough for that. The
four emitters together offer up to four records a cycle, so from the first
record on the merger always finds one waiting. Sector 0 is served first,
while sectors 1 to 3 fill their queues and buffers (ten records each), and
each of them then carries on at one record a cycle from its own emitter.
The flush therefore takes the merger's 256 cycles and a fixed part, and no
queue depth can make it shorter. The figures below are the workloads'
results, not limits::

    revision 2's workload flush, 64 records     92 cycles
    fixed part                                  92 - 64       = 28 cycles
    derivative's workload flush, 256 records    28 + 256      = 284 cycles

The fixed part covers the marker's way through the distributor, the
clusters still in flight, the emitter's scan of the last rows, the slices'
end records and the merger's own end record. The output queue therefore
stays eight records. The testbench reports the flush as ``FIGURE
flush_cycles``, 284 cycles in the derivative's workload and 92 in revision
2's (run 15), which are results and not limits.

12.5 Memory BIST over 512 words
-------------------------------

The memory BIST runs March C- (section 5.3) over all 512 words of every one
of the 16 macros at once, first through port A of every macro and then
through port B of the bucket SRAMs, with all-zero and all-one words. The
BIST address at the slice's port (``bist_addr``) is 9 bits wide. Elements
0 and 5 take one cycle a word and elements 1 to 4 two, so a pass takes ten
cycles a word. The cycles of a run from the start of the drain (section
5.3), with the slices idle, to ``done`` are given in the following table.

=============================  ==========  ==========
Step                           Revision 2  Derivative
=============================  ==========  ==========
Eight quiet cycles             8           8
Entry                          1           1
March through port A           2,560       5,120
Change to port B               6           6
March through port B           2,560       5,120
Exit and result                8           8
Total                          5,143       10,263
Time at 7.299 ns               37.5 us     74.9 us
=============================  ==========  ==========

The march therefore takes twice revision 2's cycles. The TAP's request
reaches the controller through a synchronizer, and the drain waits as long
as the slices have work, so a run seen from the TAP takes a few cycles
more. The fail flags, ``BIST_FAIL`` and the TAP's ``BIST_STATUS`` keep
their meaning (Slough-TSF interface, sections 4 and 5).

A fault in any word must be found, and the upper half of every macro is new
in the derivative. A stuck bit in a word at an address from 256 to 511 of
any macro must set that macro's fail flag, bit ``4s + i`` of ``BIST_FAIL``
and of ``BIST_STATUS`` for SRAM ``i`` of slice ``s`` (bucket 0, bucket 1,
bank 0 and bank 1), and end the run with ``done`` high and ``pass`` low.
The testbench forces such a fault after a passing run and runs BIST again.
Forcing it reaches into a macro model, so only the testbench's build with
the checks at the macro pins does it, since the design's own bench reaches
nothing inside the design.

12.6 Testbench and workload
---------------------------

The derivative's testbench is revision 2's with the derivative's ID,
IDCODE, row capacity and BIST length, and it reads the case files that the
derivative's model writes. Every case set of revision 2 is made again by
that model from the same stimulus under the same file names, so the
counters of rows of more than 128 clusters and the ``ID`` values read over
APB are the derivative's. The ``workload`` set is replaced by the
derivative's own, and revision 2's workload runs as ``rev2_load``.

The sustained workload (the ``workload`` run) runs all four slices at full
cluster rate. Each sector has two windows of 15 rows, and every row holds
one cluster on each of the 256 pads, 128 of each rank parity. Of these, 64
belong to tracks that start in the window's first row on pads
``2 + floor(7k / 2)`` (``k`` = 0 to 63) and climb one pad a row, so every
track crosses every row of its window and stays inside the pad range. The
other 192 are single clusters in a time band of their own for each row
modulo 3, apart from the tracks' band, so they match no hit and start
candidates that never reach ``cfg_min_hits``. A track's cluster on pad
``p`` tests the hits on pads ``p - 1`` to ``p + 1`` of the row before, the
first of which is its own track's, and extends it. One hit a pad keeps the
refill at one hit of each previous row per accepted cluster. No cluster
extends a hit two rows back, no row is short, and no candidate ends with
``enough`` set before its window ends, so only the row-change hold applies.
Every row but the first takes the formula's
``max(256, ceil(512 / 2)) + 6 = 262`` cycles.

The run measures the rows of section 4.4 against the formula and prints
``FIGURE throughput_pct``, which must reach 100, and ``FIGURE
flush_cycles`` (section 12.4), with the power window's
``workload_start_ns`` and ``workload_end_ns`` as before. The ``rev2_load``
run feeds revision 2's workload (three windows of 128 rows, 16 tracks on
every sector) and must reach 100% of the formula as well. Its name does
not contain ``workload``, because sign-off takes the goal's figure and the
power window from the run of that name, and it prints its figure as
``FIGURE rev2_throughput_pct``.

The sets that the derivative adds are given in the following table. Each
runs on all four sectors with fixed seeds. Their records are checked as in
every run, and their counters at the end. Every match that a set relies on
is checked by its generator against the model.

=============  ==========================================================
Set            Contents and checks
=============  ==========================================================
``full_row``   In each of two windows, with the full row in bank 0
               (row 14) and in bank 1 (row 21), a row of 256 hits (ranks
               0 to 63 two to a pad on pads 0 to 31, then one a pad) and
               two clusters beyond them on pads 223 and 240, which are
               accepted, counted in ``DROPPED`` and not stored. Tracks
               enter the full row at ranks from 128 to 255 and at rank 0.
               The following rows extend hits of the full row one and two
               rows on, ranks 0 and 255 among them, and some tracks end in
               the full row and are emitted from ranks above 127. The
               tracks that run into the two dropped clusters go on from
               their hits of the row before, two rows back.
``high_rank``  One window of ten rows on each sector, starting at a
               different row on each. Every row holds one hit a pad. A
               track has a hit every other row and climbs one pad from
               one to the next, and even and odd rows hold separate tracks
               in time bands apart. From the window's third row on, every
               cluster extends the hit two rows back on the pad one below
               its own, in both banks and both bucket SRAMs, so the states
               of ranks 0 to 254 are read and those of ranks 1 to 255
               written. Tracks that leave the pad range end inside
               the window and the others at its end, and every candidate
               of four hits or more is emitted.
``row_end``    In each of two windows, with row ``q`` in bank 0 (row 6)
               and in bank 1 (row 17), rows ``q - 3`` to ``q`` hold one
               hit a pad on tracks that climb one pad a row, so that 253
               candidates of the full row ``q`` have four hits. Row
               ``q + 1`` is empty and row ``q + 2`` extends none of them,
               so all end at once, and the 128 clusters of row ``q + 3``
               extend hits of row ``q + 2`` at full rate in bank
               ``q[0]``. The emitter then reads row ``q`` while those
               reads, the other slices and the output queue hold it back,
               and the first cluster of row ``q + 4`` waits for it
               (section 12.3). The set's script draws the segment stream's
               ready at random, as in the ``backpressure`` run.
=============  ==========================================================

The ``dense`` set of revision 2 has a row of 143 clusters, which a row of
the derivative stores whole, so its records are revision 2's and its
``DROPPED`` counters read 0 where revision 2 reads 15. The drops of a full
row are tested by ``full_row``.

The bench holds at most twelve runs, so some runs play several sets in
turn, with all three resets and a fresh watchdog between them. The runs are
given in the following table.

================  ================================================
Run               Sets
================  ================================================
``workload``      ``workload``
``rev2_load``     ``rev2_load``
``capacity``      ``full_row``, ``high_rank``, ``row_end``
``dense``         ``dense``, ``straight``, ``refill``,
                  ``straight_512``, ``refill_512``
``bist``          ``bist``, ``status_reset``, ``tap_update``,
                  ``status_handshake``
``late``          ``late``, ``merge_edge``
Six more          ``reset_core``, ``reset_apb``, ``reset_tap``,
                  ``backpressure``, ``enable``, ``apb``, one set each
================  ================================================

Before its windows, ``full_row`` resets the core alone in mid-traffic, once
a row holds 200 clusters, and reads ``ID`` and IDCODE in the first cycles
after the reset ends, so a core reset is seen at the new capacity as well.
The ``bist`` run polls the status over APB and requires the BIST to end
within the cycles of section 12.5. The bench with the checks at the macro
pins then forces a stuck bit in word 300 of bucket SRAM 1 of slice 2 and
runs the BIST again, which must end with ``done`` high, ``pass`` low and
fail flag 0x0200 over both the TAP and APB.

12.7 Read timing of the 512-word macros
---------------------------------------

The 512-word macros give their read data about 1.3 ns later than the
256-word ones, so a read path that ends in an ordinary scan flop lacks
about 0.16 ns at the slow corner with ideal clocks (run 15, placement). A
second read cycle is not possible, because the refill reads each bucket
SRAM in every cycle, and no register stage is added in front of a macro,
because a stage between the fit and a bank would add a cycle to the
14-cycle path and to the row-change hold. The read paths are therefore
closed in two steps, and the pipeline, the stall terms and the latency
bound stay revision 2's.

The path is shortened first. Every read-data register sits in its wrapper
on the macro's DOUT pin, with no other load on that net, as in revision 2.
Each register that takes read data is placed as ``sg13g2_sdfbbp_1``, the
scan flop whose setup is least at the tree's slews (0.21 to 0.26 ns at the
slow corner, against 0.32 to 0.34 ns for ``sg13g2_sdfrbpq_1``, in the same
footprint). Its set input joins its reset input, which is tied high, since
the read-data registers have no reset. This gained about 0.1 ns on every
read. Each advanced clock pin is then driven by a buffer of its own that
stands at the pin and drives nothing else, so the pin sees a sharp slew.

Each macro's clock pins are then advanced against the registers that
capture their read data. The clock tree stage takes each listed pin off its
leaf and drives it from one of the three nets above the leaf, through one
buffer or two in a chain. Of these, it keeps the choice whose advance comes
nearest the wanted figure. The amounts wanted and the reasons are given in
the following table, in ns.

=====================  ====  ======  ===============================================
Macro                  Port  Wanted  Reason
=====================  ====  ======  ===============================================
``u_bucket0.u_macro``  A     0.35    BIST reads. Read slack lacking on the first
                                     tree with the faster capture flops, plus
                                     0.1 ns for routing.
``u_bucket0.u_macro``  B     0.40    Refill reads. As for port A, and more, since
                                     the repairs after the tree took 0.1 ns off
                                     them.
``u_bucket1.u_macro``  A     0.32    BIST reads, as for ``u_bucket0``.
``u_bucket1.u_macro``  B     0.40    Refill reads, as for ``u_bucket0``.
``u_bank0.u_macro``    A     0.20    State reads, as for the buckets' port A.
``u_bank1.u_macro``    A     0.18    State reads, as for the buckets' port A.
=====================  ====  ======  ===============================================

The advance reached and the worst slacks of each port are given in the
following table for run 15, in ns, on sign-off's own parasitics. The
advance is counted from the mean clock of the registers that capture the
port's read data. Read and input slacks are setup slacks in func at the
slow corner, and hold slacks at the fast corner. In bist the read slacks
are the same and the BIST's own inputs have at least +1.44 ns of setup.

=====================  ====  =======  ======  ======  ===========================  ==========
Macro                  Port  Advance  Read    Read    Worst input, setup           Worst
                                      setup   hold                                 input hold
=====================  ====  =======  ======  ======  ===========================  ==========
``u_bucket0.u_macro``  A     0.339    +0.230  +0.153  +1.022 (``A_DIN[5]``)        +0.252
``u_bucket0.u_macro``  B     0.513    +0.289  +0.148  +0.544 (``B_MEN``)           +0.293
``u_bucket1.u_macro``  A     0.219    +0.083  +0.143  +1.156 (``A_DIN[5]``)        +0.227
``u_bucket1.u_macro``  B     0.502    +0.337  +0.159  +0.571 (``B_MEN``)           +0.259
``u_bank0.u_macro``    A     0.180    +0.104  +0.141  +1.107 (``A_DIN[1]``)        +0.233
``u_bank1.u_macro``    A     0.142    +0.096  +0.137  +1.140 (``A_MEN``)           +0.222
=====================  ====  =======  ======  ======  ===========================  ==========

Every port keeps more setup slack on its inputs than on its reads. The
inputs of port B keep +0.54 ns against the plan's +0.7 ns, because port B's
enable comes from the refill's choice in the same cycle. The advances of
port B lie above the plan's 0.35 to 0.40 ns, because the nets above a leaf
are shared by the six pins under the tree's fanout limit of 8, so the
nearest choice for both B pins came 0.1 ns over the wanted figure. The
report is made by ``make sram-report-512``.

12.8 Outline
------------

The outline follows from the derivative's first synthesis, with every flop
counted at the size of its scan twin, as in section 7.2. The macros of one
slice are given in the following table. The slice holds two of each.

===============================  ==============  ===============  ==========
Macro                            Use             Size (um)        Area (um2)
===============================  ==============  ===============  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist  Bucket SRAM     685.49 x 219.77  150,650
RM_IHPSG13_1P_512x64_c2_bm_bist  Candidate bank  784.48 x 191.34  150,103
Total of four                                                     601,505
===============================  ==============  ===============  ==========

The first synthesis (run 15) gave the slice 27,191 cells, 5,317 of them
registers, against the estimate of 25,000 and the ceiling of 50,000. Their
area is 455,098 um2 as synthesized and 532,419 um2 with the scan twins,
against the estimate of about 530,000 um2. The top's own logic gave 9,060
cells against 10,000 and 20,000. The slice's core area at 52% and the 3:1
arithmetic of section 7.2 give the following::

    core area    (532,419 + 601,505) / 0.52          = 2,180,623 um2
    ratio 3      4 Wc^2 - 591.6 Wc - 3 x 2,180,623   = 0
                 Wc                                   = 1,354.9 um
    column       1,354.9 - 784.48 - 5.00              = 565.4, taken as 565 um
    width        784.48 + 5.00 + 565                  = 1,354.48 um
                 rounded up to 2,822 sites            = 1,354.56 um
    height       2,180,623 / 1,354.56                 = 1,609.85 um
                 rounded up to 426 rows               = 1,610.28 um
    utilization  1,133,924 / (1,354.56 x 1,610.28)    = 52.0%
    die          core, 4.80 um east and west,
                 7.56 um north and south              = 1,364.16 x 1,625.40 um
    bands        (1,610.28 - 2 x 219.77 - 2 x 191.34 - 10) / 2
                                                      = 389.03 um each

The top keeps release 1.0's channels (30.24 um between slices and 39.84 um
at the ends), strips (75.60 um north and 120.96 um south), halos and
margins, so its die follows from the slice's::

    top width    4 x 1,364.16 + 3 x 30.24 + 2 x 39.84 + 2 x 30.24
                                                      = 5,687.52 um
    top height   1,625.40 + 75.60 + 120.96 + 2 x 7.56 + 2 x 30.24
                                                      = 1,897.56 um
    ratio        5,687.52 / 1,897.56                  = 3.00

Against release 1.0's top of 4,896.48 x 1,632.96 um the derivative's top is
16% wider and 35% larger (10.79 against 8.00 mm2).

12.9 Floorplan
--------------

The slice keeps release 1.0's arrangement, because the data flow is
unchanged. The four macros stand flush west with their pins facing two
bands: the bucket SRAMs (``u_bucket0`` at R0, ``u_bucket1`` at MX) face
the search band, where the refill, the queues and the lanes take their read
data, and the candidate banks (``u_bank0`` at R0, ``u_bank1`` at MX) face
the fit band, where the state reads and writes are. The east column of
565 um holds the bucket writer, the emitter, the candidate table's flags
and the pins. The cluster and window pins lie on the north edge and the
record, configuration, event and test pins on the south edge, both over the
east column, in release 1.0's order, and the scan pins face the next
slice's across the channels, four in each band. The bucket SRAMs are 99 um
narrower than the banks, and the column reaches into the search band by
that much.

The stack takes 822 um of the 1,610 um core height against 512 um in
release 1.0, and each band is 389 um high against 412 um. The floorplan was
judged at placement and global route (run 15). With ideal clocks, scan
flops, clock gates, the 5% derate and the uncertainty, the placed slice had
a worst setup slack of -0.160 ns (2.2% of the period), on the bucket SRAMs'
reads alone, which the clock advance closes. The first global route
converged to 24 tracks over capacity on 24 edges, and the routed slice left
41 edges over the adjusted capacity and no router marker. No path needed an
RTL change.

12.10 Clock
-----------

The clock keeps release 1.0's structure: a trunk east along the top's south
strip and a balanced H to the four slices' clock pins, and in each slice a
tree bounded to 0.15 ns of skew with the advanced SRAM pins. The insertion
budget is 3.5 ns to each slice's pin and 1.6 ns inside the slice. The
slice's earliest clock pins are its advanced SRAM pins, so the top's own
registers are aimed at the slices' registers with 0.20 ns of the largest
advance counted (layout settings of the top). Aimed at all the slice's
clock pins, the top's registers came 0.3 ns ahead of the slices' registers,
and aimed with the whole advance of 0.46 ns, the top's own spread of 0.4 ns
took its latest registers past the slices' latest and the flat skew to
0.720 ns.

The flat clock figures of run 15 are given in the following table, in ns,
over every register and SRAM clock pin of both levels.

=============================  ===========  ===========  =========
Figure                         Slow corner  Fast corner  Limit
=============================  ===========  ===========  =========
Slice pins (trunk and H)       2.338-2.360  0.978-0.984  3.5
Insertion, latest pin          3.857        1.577        5.1
Flat skew                      0.631        0.233        0.7
Registers alone, spread        0.392        0.167        0.28 (plan)
Top's own registers, spread    0.368        0.164
Largest SRAM advance           0.540        0.201
=============================  ===========  ===========  =========

The flat skew holds at both corners. The registers' own spread is over the
plan's budget of 0.28 ns, because the top's own registers spread over
0.37 ns at the slow corner, against the slices' 0.23 ns. Within the limit
of 0.7 ns this leaves 0.07 ns.

12.11 Grid and IR drop
----------------------

Both levels keep release 1.0's grid: TopMetal1 straps 6 um wide at a pitch
of 60.48 um over the slice, Metal5 straps over each SRAM, and at the top a
TopMetal2 ring fed by five taps a rail, three on the south edge and two on
the north, with TopMetal2 pairs across the slices in the corridors that the
slice's metal fill leaves free. The slice is 277 um taller, so it keeps 13
corridors at release 1.0's pitch of 120 um, against 10. The drops of run 15
are given in the following table, at the workload's power on the typical
corner (49.49 mW a slice and 215.85 mW in all, estimates on the kit's
typical SRAM Liberty).

==================================  ========  ========  =========
Drop                                VDD       VSS       Limit
==================================  ========  ========  =========
Slice, sign-off                     0.152%    0.141%    0.5%
Top, sign-off                       0.624%    0.423%    1.1%
Top, spread-load solution           0.778%    0.614%    1.1%
Sum at 1.25 times full load         0.971%    0.705%    2.0%
==================================  ========  ========  =========

The top's drop is 0.10% and 0.13% over release 1.0's 0.525% by sign-off
and 0.647% by the spread-load solution, below the plan's estimate of about
0.71% and 0.88%, and within the top's share of 1.1%.

12.12 First pass and RTL freeze
-------------------------------

Both levels went through scan, clock tree, routing, fill and GDS in the
outlines of section 12.8 and passed sign-off in every mode at the first
full pass (run 15). The own checks (``make checks-512``) passed: flat timing
with setup, hold, raw reset, skew and insertion at both corners, scan shift
through all eight chains of each level, the four-state reset, BIST and TAP
on the final netlist with IDCODE 0x2A5F1C9D at zero delay and with the
extracted delays of both corners, with a fault above word 255 found, the IR
sum and the spread-load drop, spares, decap and the starting utilization.
No report, review or failing test called for an RTL change after the
derivative's RTL patch. The testbench then covered 99.85% of the lines and
99.42% of the branches at the top, and 99.77% and 99.64% in the slice.

The derivative's RTL freeze is declared at commit ``2a4aab3``, whose
``derivative/rtl.patch`` is the frozen RTL, and both outlines are fixed with
it. They are given in the following table. Later derivative RTL changes
need a reason from a report, a review or a failing test.

=============  =========================  =========================
Level          Die (um)                   Core (um)
=============  =========================  =========================
tsf_slice_512  1,364.16 x 1,625.40        1,354.56 x 1,610.28
tsf_top_512    5,687.52 x 1,897.56        5,627.04 x 1,837.08
=============  =========================  =========================
