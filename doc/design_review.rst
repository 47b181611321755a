..  ==========================================================================
..  design_review.rst
..  Slough-TSF design review findings and their fixes
..  ==========================================================================

=============================
Slough-TSF design review
=============================

1. Review
=========

The plan of Slough-TSF, the track-segment finder with four hardened slices
under one top, was given an independent review before design work started.
Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Its budgets were recomputed,
and only faults that could be shown with a failing case were reported. The
plan was then fixed, and the Slough-TSF specification carries the result.

A second review of the same kind took the fixed plan (section 3), a third
and a fourth took the design with the changes made since then (sections 4
and 5), and a fifth took the changes made while closing the layout
(section 6). Section 7 lists the changes, section 8 the mutants that
survived the release's mutant run, section 9 the review of revision 2,
section 10 the review of the 160 MHz grade, section 11 the review of the
low-power build, section 12 the review of the 512-entry derivative,
section 13 the mutants that survived the derivative slice's mutant run,
section 14 the change of the tested set, section 15 the mutants that
survived after that change and section 16 the queues of the previous
rows.

A finding is closed when the test or run that covers it passes. The runs
marked as not yet run need the layout.

2. First review
===============

The findings of the first review are given in the following table. Where the
second review changed a fix, the table gives the fix now in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix now in the design
     - Covered by
   * - 1.1
     - Rows of 20 clusters at full rate, with the state read at stage S and
       the write at S + 3. Row r's first clusters read bank ``~r[0]`` in the
       cycles in which row r - 1's last three clusters write it. The bank is
       a single-port macro, so either a write is lost or three stalls follow
       that the plan did not list (87% of the formula), and the 14-cycle
       count misses them.
     - High
     - A row-change hold. The first cluster of a row is accepted no earlier
       than 7 cycles after the last cluster of the previous row. The hold is
       the fixed term 6 of the throughput formula and lies inside the
       12-cycle latency bound (Slough-TSF specification, sections 4.3 and 4.4).
     - Directed rows whose first cluster matches the previous row's last
       hits. The 14-cycle assertion. The ``workload`` run (throughput).
   * - 1.2
     - N = 10 clusters and H = 20 previous-row hits, 14 of them in even pad
       bins.
       Port B of the even bucket gives one hit per cycle, so the row takes 14
       cycles where ``max(N, ceil(H / 2))`` gives 10. At H = 2N with random
       bins the expected loss is 10 to 15%. A row also holds only 64 hits of
       each parity.
     - High
     - Rank bins replace the pad-parity bins (finding 2.6). A row holds 128
       hits in any mix, and a cluster that finds its row full is accepted,
       counted and discarded.
     - The ``workload`` run (throughput). The ``dense`` run.
   * - 1.3
     - A window ends with 100 ended candidates, 10 of them tracks. The hit
       count is only in the 64-bit state, so all 100 states are read, 70 of
       them from one bank, against a flush term of 10 cycles. Four slices
       that flush together also share the merger's one record per cycle.
     - Medium
     - An ``enough`` flag for every hit beside its ``matched`` flag, so the
       emitter reads only the states of candidates that leave as records.
       The flush is reported apart from the throughput figure
       (``flush_cycles``).
     - A window end with noise candidates, checking the emitted set and
       ``flush_cycles``.
   * - 1.4
     - Sector 2 is disabled at row 40 of window 7 while ``seg_tready`` is low.
       The distributor drops the marker of window 7 and slice 2 never
       flushes. The merger then either waits for an end record that never
       comes or sends the TLAST of window 7 before slice 2's segments.
     - High
     - A change of enable takes effect when the sector's next marker passes
       the distributor. A disable forwards that marker with the leave flag
       (finding 2.1).
     - The ``enable`` run.
   * - 1.5
     - BIST starts at row 40 of window 5 and leaves every word at 0. When
       ``ready`` returns, the scoreboard still marks rows 39 and 40 as
       written, so zero hits and zero states enter the search. A core reset
       during the march clears the BIST enable one cycle after an access,
       which the SRAM's datasheet forbids.
     - Medium
     - A BIST start waits until every cluster port is closed and every slice
       is idle, and the ports stay closed after the run until the next core
       reset. A core reset clears the memory enables at once and the BIST
       enable one cycle later, and an assertion in each SRAM wrapper checks
       the rule. A TAP reset does not stop a running BIST.
     - The ``bist`` run, with ``rst_n`` and ``trst_n`` asserted during the
       march.
       The SRAM wrapper assertion.
   * - 1.6
     - A lockup latch (``sg13g2_dllrq_1``) passes its data after the falling
       edge, about 0.5 ns later at the slow corner. With half the period
       outside the slice, each ``scan_out`` of a slice misses setup in shift
       by 0.5 to 0.85 ns.
     - Medium
     - No lockup latch in the slices. Each ``scan_out`` of a slice comes
       straight from a flop, and latches stand only at the top, where a chain
       changes trees.
     - Shift-mode timing of the slice. Not yet run.
   * - 1.7
     - In shift, the TAP's registers take ``tck`` after about 0.5 ns, while
       the first flop after ``scan_in[k]`` is on the core tree behind the test
       mux, at about 4 to 5 ns. The clocks check allows 3% of 50 ns at most,
       so it fails in shift.
     - High
     - The first and last flop of each chain are on the TAP's tree at the
       west end, joined to the core and APB trees by lockup latches. The
       functional ports carry no budget in shift, where the tester holds
       their inputs and masks their outputs.
     - The clocks check in shift. The scan shift simulation. Not yet run.
   * - 1.8
     - A write of 0x0F to one register has been launched, and the core's
       first synchronizer stage has taken the request. ``presetn`` then
       clears request, address and data together. The core writes 0 to
       address 0, and a toggle request cleared from 1 raises a second, false
       write.
     - Medium
     - The bridge's address and data registers are held stable and never
       reset. A write in flight lands whole or not at all, and a new access
       waits until the previous handshake has ended (Slough-TSF
       specification, section 6.2).
     - The ``reset_apb`` run, with ``presetn`` asserted at each phase of a
       write.
   * - 1.9
     - Over the slices TopMetal1 belongs to the slices and TopMetal2 runs
       east and west, so the top carries current north only in channels of
       at most 40 um. The SRAM current alone drops about 7.9 mV through them,
       against the top's share of 7.2 mV, before any logic current.
     - High
     - The slices' TopMetal1 straps are the north-south path. They join the
       top's TopMetal2 along each slice's north and south edges, and each
       slice's IR analysis is fed at those joints. The limit is split as
       0.8% in a slice and 0.8% at the top at workload power, 2.0% in sum at
       1.25 times full load (Slough-TSF specification, section 7.6).
     - The IR check at both levels, fed as planned. Not yet run.
   * - 1.10
     - A balanced H from the middle of the die gives every slice 4.0 mm of
       trunk, not 3.5 mm. A clock pin at the centre of the slice's south edge
       lies under a candidate bank, which blocks every signal layer of the
       slice, so the slice's tree climbs about 2.4 mm. With buffers every
       200 um on 6.4 mm of wire, the insertion reaches about 5.2 ns against
       5.1 ns.
     - Medium
     - The slice's clock pin is at the foot of its east logic column. The
       trunk and the H are built by script on Metal5 with buffers placed by
       hand, within 3.0 ns to each slice's pin and 1.8 ns inside the slice.
       The top's registers take the clock from the H (Slough-TSF
       specification, section 8).
     - Insertion and skew from the flat timing script. Not yet run.

3. Second review
================

The second review worked six cases through the fixed plan. They are given in
the following table, with the outcome now in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 2.1
     - Sector 1 is disabled during window 9. The merger stopped waiting for
       the sector when the enable changed, before slice 1 had flushed, so
       slice 1's segments of window 9 could follow the merger's end record of
       window 9. With link 1 dead, no marker arrives at all, so the disable
       never takes effect and the merger waits for window 9 forever.
     - High
     - Fixed. The distributor forwards the sector's next marker with the
       leave flag, the slice copies the flag into its end record, and the
       merger stops waiting for the sector only after that end record. A
       forced disable (``KILL``) inserts the missing marker for a dead link.
     - The ``enable`` run.
   * - 2.2
     - The plan kept the candidate flags for three rows (3 x 128), but four
       are live. A track whose last hit is in row 10 has ended once row 13
       starts, and the emitter reads it during row 13. Row 13 uses the same
       flags as row 10, and its first stored cluster clears them before the
       emission, so the track's record is lost.
     - High
     - Fixed. Four rows of both flags, indexed by ``row[1:0]`` like the
       buckets. The first cluster of row q + 4 waits until the emitter has
       finished row q.
     - The ``dense`` run, with many candidates ending in one row.
   * - 2.3
     - The 14-cycle count took the stages, the row-change hold and the bank
       holds, but not the wait for the refill nor the turnaround. A row of
       two clusters at pads 200 and 250 follows rows that hold 40 hits in
       all. Both clusters are accepted at once, the refill brings two hits
       per cycle, and the second cluster's state is written about 28 cycles
       after its acceptance.
     - High
     - Fixed. The slice publishes its window status (``win_open``,
       ``win_row``, ``win_pad``), and the distributor offers only clusters
       that the windows already cover, so every accepted cluster is tested
       at once. The state is written within 12 cycles (Slough-TSF
       specification, section 4.3).
     - The 14-cycle assertion, on every stored cluster in every run.
   * - 2.4
     - After a core reset in mid-stream, link 0 next ends window 41 and
       link 2, one window behind, ends window 40. The slices' window numbers
       are unknown after the reset, so the merger pairs slice 0's window 41
       with slice 2's window 40.
     - High
     - Fixed. Each sector discards its input up to and including its first
       marker, which the distributor forwards as a start marker that numbers
       the windows. The merger merges by window number and counts a sector
       that starts later as finished with the earlier windows. Records of
       windows before the merger's first are discarded and counted
       (``LATE``).
     - The ``reset_core`` run, with the links out of step.
   * - 2.5
     - A cluster at pad 100 continues a track from a hit on pad 100 of row
       r - 1, where that row also holds hits on pads 96 to 99. The four lanes
       of the row held whichever hits the refill had loaded, so the model and
       the RTL tested different sets.
     - Medium
     - Fixed. The tested set is the run of ``LANES / 2`` consecutive hits
       nearest to the cluster's pad (Slough-TSF specification, section 3.2),
       so the result does not depend on timing, and no hit within reach is
       left out for one farther away. In the case above the hits on pads 98,
       99 and 100 are tested (finding 23).
     - The ``straight`` run and the model tests of the tested set.
   * - 2.6
     - A row of 16 clusters follows rows that hold 32 hits, 20 of them in
       even pad bins. Port B of the even bucket gives one hit per cycle, so
       the refill takes 20 cycles where the required figure allows 16. Fixed
       pad bins cannot reach the required throughput.
     - High
     - Fixed. Bins by rank, so consecutive hits of a row alternate between
       the two bucket SRAMs and the starting SRAM changes with each row. The
       refill reads two hits per cycle in any mix, and the deviation in the
       plan's formula is removed (Slough-TSF specification, section 4.4).
     - The ``workload`` run (throughput). The ``dense`` run.

Every finding of the second review is closed.

4. Third review
===============

The architecture was changed during design (section 5). A third review of
the same kind took the specification with those changes and worked cases
through it cycle by cycle. Its findings are given in the following table,
with the outcome now in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 3.1
     - Row r - 1 holds hits at pads 8 to 12 and the head cluster is at pad
       10. The four lanes hold pads 8 to 11 and are full, so the limit
       ``last - 5`` gives 6, the cluster is never offered, no hit can leave
       and the refill cannot load. The slice waits forever.
     - High
     - Fixed. Each previous row has a queue of ``LANES + 2`` hits, and the
       limit is raised to ``h + 4`` for the ``LANES / 2``-th hit from the
       queue's end, so a full window always admits the head (Slough-TSF
       specification, section 4.2).
     - The ``dense`` and ``workload`` runs.
   * - 3.2
     - Nine clusters at one pad match a hit two rows back after five
       clusters without a match. The bubbles for the displaced writes fall
       three cycles after each match, the write buffer reaches five entries
       and a state is written 17 cycles after acceptance.
     - High
     - Fixed. ``clu_ready`` is held low while the buffered writes and the
       clusters not yet past their state read could exceed four, so the
       buffer never holds more than four writes and every state is written
       within 12 cycles.
     - The 14-cycle assertion in every run, and the matches two rows back
       of the ``dense`` run. A dedicated stress of the buffer is not in the
       testbench.
   * - 3.3
     - At a row change the new row's reads one row back take the bank that
       still holds the previous row's buffered writes, with no bubble
       charged, so those writes wait for 51 cycles.
     - High
     - Fixed by the same rule, which counts buffered writes across the row
       change.
     - The 14-cycle assertion in every run.
   * - 3.4
     - Sixteen straight tracks 16 pads apart. With four lanes per row and
       about five cycles from a head change to a new offer, the slice takes a
       cluster every 1.55 cycles, 71% of the formula.
     - High
     - Fixed. The queue of ``LANES + 2`` hits runs ahead of the lanes, and
       the limit admits clusters up to the queue's lookahead.
     - The ``workload`` run (``throughput_pct`` of 100).
   * - 3.5
     - A cluster waits for 50 cycles of refill while nothing is in flight,
       ``idle`` rises, BIST starts, and the cluster is then offered and
       writes a bank during March C-.
     - Medium
     - Fixed. ``idle`` requires no head word and no refill read in flight,
       and the distributor discards every word that it holds when the ports
       close for BIST.
     - The ``bist`` run, started in mid-traffic.
   * - 3.6
     - The merger waits at window 7 for sector 1, whose marker has not yet
       arrived, while sector 0 holds a record of window 8. BIST closes the
       ports, the marker never comes, and sector 0 never becomes idle.
     - Medium
     - Fixed. From the BIST request the merger takes and discards every
       slice record. The segment records among them are counted in
       ``LATE`` (the end records too in release 1.0).
     - The ``bist`` run.
   * - 3.7
     - ``KILL`` drops a queued marker 5 and sends a leave marker numbered 6,
       so the merger waits for window 5 forever.
     - Medium
     - Fixed. The forced marker is numbered from the last marker forwarded
       to the slice, and a sector that has not passed its first marker only
       has its enable cleared.
     - The ``enable`` run.
   * - 3.8
     - Hits at pads 1 and 3 are loaded and the head is at pad 0, so the
       limit is -2, which an 8-bit ``win_pad`` cannot hold.
     - Medium
     - Fixed. A limit below 0 closes the window, and the limit saturates at
       255.
     - The comparison with the model in every run.
   * - 3.9
     - A full output queue, while the merger waits for the slowest sector,
       holds the emitter and then the first cluster of row q + 4, a stall
       that the formula did not list.
     - Low
     - Fixed in the specification (section 4.4).
     - Not a test.
   * - 3.10
     - A sector that joins in the cycle in which the merger closes a window,
       and a core reset while a BIST request crosses from the TAP, had no
       stated outcome.
     - Low
     - Fixed. The Slough-TSF interface (section 6) states that the order is
       free and gives both outcomes.
     - Not a test.

5. Fourth review
================

A fourth review took the specification once the slice's RTL had settled,
with the queue of ``LANES + 2`` hits, the bank hold by ``clu_ready``, the
BIST start that discards, and six lanes. Its findings are given in the
following table. Where a directed test of the slice or the top showed that
the RTL already followed the rule, only the specification changed, and the
table says whether the testbench holds the case.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 4.1
     - Row 4 holds hits at pads 10, 12, 14 and 60. Cluster A at pad 12 is
       accepted, the link pauses for 12 cycles, and cluster B at pad 13
       follows. Read literally, the eviction rule empties the queue during
       the pause, so B misses the hit at pad 14.
     - High
     - The RTL keeps the hits (eviction follows the head word, or the last
       accepted cluster while there is none). The specification now says so
       (section 4.2).
     - A directed slice-level test with pauses of 0 to 30 cycles. Not yet in
       the testbench.
   * - 4.2
     - After a quiet spell, eight clusters in a row match two rows back.
       Counting the hold after the cycle's bank operation lets a buffered
       write be passed by every read, and it lands 16 to 20 cycles after
       acceptance.
     - High
     - The RTL counts the buffered writes at the start of the cycle and the
       clusters before their state read, as the specification now states
       (section 4.3). The worst latency seen in a random search was 12
       cycles.
     - The 14-cycle assertion in every run, and the ``dense`` run's windows
       of matches two rows back with their cycle bounds.
   * - 4.3
     - Rows 10, 11, 12 and 14 with row 13 empty: if emission of row 10
       waited for row 14's first acceptance, and row 14 waited for row 10's
       slot, the window would never end. If emission started at the head's
       row change, a match two rows back still in flight could be missed.
     - Medium
     - The RTL starts emission from the head word once every earlier cluster
       has set its ``matched`` flag. The specification now says so (section
       4.3).
     - Directed slice-level tests. The ``dense`` run holds skipped rows; the
       in-flight match is not yet in the testbench.
   * - 4.4
     - A previous row with a hit on every pad and clusters six pads apart:
       the next cluster's tested hits lie beyond the queue, and each step
       costs about five cycles against the formula's two.
     - Medium
     - Listed as a stall term of the formula (the queue refill, section
       4.4). The sustained workload does not raise it.
     - Not a test.
   * - 4.5
     - The tested set depends on ``C = LANES / 2``, but ``LANES`` was not
       stated, so a testbench could not predict the records.
     - Medium
     - Fixed. The specification states ``LANES = 6`` and ``C = 3``.
     - Every run's comparison with the model.
   * - 4.6
     - A killed sector's link restarts its numbering at 0 and the sector is
       enabled again while the others are at window 100. It joins at window
       1, its records count as late, and the merge waits for its window 100
       for 99 windows.
     - Medium
     - Fixed in the RTL and the model. A start marker whose window the
       merger has passed is discarded and the sector stays out until a
       later marker (section 5.1).
     - A directed top-level test. Not yet in the testbench.
   * - 4.7
     - A link sends a marker with bit 9 set. If the distributor passed it
       on, the slice would take it as a start marker and never send the
       window's end record.
     - Low
     - The RTL already drives bits 9 and 8 itself. The specification now
       says so (section 5.1).
     - A directed top-level test. Not yet in the testbench.
   * - 4.8
     - Section 4.2 said both that the lanes are the queue's first entries
       and that they are the first entries with ``pad >= pc - 4``.
     - Low
     - Fixed. Only the selection rule is stated.
     - A directed slice-level test.
   * - 4.9
     - An APB access at the edge where the core leaves reset had no stated
       outcome.
     - Low
     - Fixed. The interface (section 6) states that the order is free.
     - The ``reset_core`` run accepts either outcome.

6. Fifth review
===============

A fifth review took the changes made while closing the design: the power
grid with TopMetal2 corridors over the slices and straddling joints, the
repair on extracted wires after routing, the bound on the slice's clock
tree and the flat timing of the raw core reset. The reviewer worked with the
scripts and the trial layouts and wrote out the top's power network. Its
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 5.1
     - The sign-off analysis ties each slice's load to the ends and the
       middle of all its straps through 1 mOhm resistors, so it draws the
       slice's 36 mA wherever the grid is strongest. Spread along the
       straps, the same load gave 10.76 mV (0.90%) on VDD at slice 1's
       south VDD joint, where the tool reported 0.60%.
     - Medium
     - Taken with 5.2. The figure rests on the reviewer's own solution of
       the written network and is not a sign-off figure. Even so, 1.25 x
       (0.90% + 0.13%) = 1.29% stays inside the 2% limit.
     - Sign-off IR of runs 06 and 07 (0.525% on VDD in run 07). The same
       solution of the release's network with the load spread along the
       straps gives 8.05 mV (0.67%) at a slice's corridor, under the 0.8%
       budget.
   * - 5.2
     - Each straddling joint serves one rail (VSS at the south edge, VDD at
       the north), and the strip straps' pitch does not divide the slices'
       spacing, so the channel between slices 1 and 2 held no full-height
       strap of either rail. The south VDD joints were fed through up to
       1.7 mm of TopMetal2.
     - Medium
     - Fixed. Every channel between slices now holds a TopMetal1 strap of
       each rail from ring to ring, joined to every TopMetal2 strap of its
       net that it crosses (Slough-TSF specification, section 7.5).
     - Stage check of the grid's connectivity; sign-off IR of run 07; the
       spread-load solution of 5.1 on the release's network (0.67%).
   * - 5.3
     - VDD is the outer ring on both edges, so the VSS taps on the inner
       ring cannot be reached from the chip's ring on TopMetal2 without
       crossing VDD.
     - High
     - Fixed. Every tap is a TopMetal2 stub out to the die edge. The VSS
       stub passes through a 30 um gap in the VDD ring side, whose ends are
       joined under the gap on TopMetal1, and the two rails' taps of a place
       stand 30 um apart.
     - Sign-off DRC and LVS of the release run.
   * - 5.4
     - The slice's tree builder was given a skew bound of 0.15 ns but
       reported 168 ps plus 68 ps for routing, and the final registers
       spread over 0.261 ns. Nothing checked the spread.
     - Low
     - Fixed. The clock tree stage stops when the registers spread over
       more than 0.35 ns, half the hierarchy's limit, and the final stage
       reports the spread.
     - Stage check (0.182 ns after the tree); flat timing.
   * - 5.5
     - TopMetal2 lines over 5 um wide that run side by side for more than
       50 um keep 3 um where the kit recommends 5 um (TM2.bR).
     - Low
     - Not changed. The rule is a recommendation that the kit's deck does
       not flag, and wider gaps would narrow the straps or the ring.
     - The top's decks with the extra rules (run 06).
   * - 5.6
     - The repair after routing wrote its database without complaint when
       timing stayed under its floors, and four slice scan outputs, driven
       by flops with no buffer, keep slews over the flow's own 0.6 ns bound
       at the top.
     - Low
     - The stage now stops when setup or hold is still under its floor
       after the last round. The slews stay inside the library's limit,
       which sign-off judges, and are not changed.
     - Stage check.

The reviewer found the corridor geometry, the TopMetal1 and TopMetal2
density (42.8% and 51.6%), the ring's current density, the repair round and
the flat reset constraints sound.

7. Changes during design
========================

The architecture was changed during design in the ways given in the following
table, with the review that took each.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Reason
     - Review
   * - Bucket bins by rank (Slough-TSF specification, section 3.1)
     - Two hits per cycle in any mix (finding 2.6)
     - Third review
   * - Offer by window status (Slough-TSF specification, section 4.1)
     - Every accepted cluster is tested at once, which bounds the latency
       (finding 2.3)
     - Third review
   * - Order check in the distributor (Slough-TSF specification, section 5.1)
     - The slice sees only ordered words, and discarded words are counted at
       the top (``DISCARDED``)
     - Third review
   * - Fixed tested set (Slough-TSF specification, section 3.2)
     - The result does not depend on timing (finding 2.5)
     - Third review
   * - Queue of ``LANES + 2`` hits for each previous row, lane selection in
       cycle 1 and compares in cycle 2 (Slough-TSF specification, sections
       4.2 and 4.3)
     - Findings 3.1 and 3.4
     - Fourth review
   * - Bank hold by ``clu_ready``, with a write buffer of at most four
       (Slough-TSF specification, section 4.3)
     - Findings 3.2 and 3.3
     - Fourth review
   * - BIST start that discards queued words and slice records
       (Slough-TSF specification, section 5.3)
     - Findings 3.5 and 3.6
     - Fourth review
   * - Six lanes, so three tested hits per previous row
     - Nearest to the planned 18,000 cells among the lane counts that meet
       the throughput goal (four lanes reached 84.67%)
     - Fourth review
   * - TopMetal2 corridors over the slices, straddling joints, channel
       straps and tap stubs (Slough-TSF specification, section 7.5)
     - The top's drop at workload power (2.38% before), and findings 5.2
       and 5.3
     - Fifth review

8. Mutant survivors
===================

The release's mutant run of the top caught 27 of the 30 mutants of the
general draw and 18 of the 20 of the control draw. The survivors are given
in the following table, numbered as in that run, with the test or proof
that now answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - No.
     - Mutant
     - Draw
     - Outcome
     - Covered by
   * - 3
     - ``rtl/tsf_search.sv:640``, bit 1 of ``mark_wait - 2'd1`` inverted
       in ``u_slice0``. The marker wait counts 2, 3, 0 in place of 2, 1, 0.
     - General
     - Equivalent. Only ``mark_wait != 0`` is read, and both counts reach 0
       two cycles after a marker offer. The equivalence check proved the
       mutant's slice netlist equal to the design's from a reset of four
       cycles, with the registers free and the glitch rule off. A wait
       shortened by one cycle is refused, with a difference at
       ``win_mark``.
     - ``make mutant-proof``
   * - 8
     - ``rtl/tsf_slice_bist.sv:99``, ``mem_portb`` stuck at 0 in
       ``~mem_portb`` in ``u_slice2``. Port A of every SRAM repeats the
       buckets' port B pass.
     - General
     - Caught. The ideal SRAM models show nothing at the ports, but the
       banks run their march a second time (``port A enabled where the
       march does not use it``).
     - BIST port check, ``reset_tap`` and ``bist`` runs
   * - 18
     - ``rtl/tsf_event_counter.sv:20``, the clock-gate enable of the
       ``DISCARDED3`` counter stuck at 1.
     - General
     - Caught. The gate opens in every cycle and the counter adds zero.
       The next read of the register falls below the open cycles
       (``register 04c reads 2, below the 935 events seen at the pins``).
     - Counter-gate check, every run that reads ``DISCARDED3``
   * - 93
     - ``rtl/tsf_slice_bist.sv:100``, ``mem_b_men`` stuck at 1 in
       ``u_slice3``.
     - Control
     - Caught. Port B of the buckets is enabled outside its pass and
       outside BIST (``port B enabled with its BIST enable low``).
     - BIST port check, every run
   * - 109
     - ``rtl/tsf_search.sv:608``, ``row_started | accept_cluster`` stuck
       at 0 in ``u_slice2``. A started row closes its window while two or
       more state writes are buffered.
     - Control
     - Survives. Only throughput changes. In the ``dense`` run, window 128
       of sector 2 takes 1,202 cycles in place of 1,162, inside its bound
       of 1,222 (the formula and one cycle for each cluster that extends a
       hit two rows back, Slough-TSF specification, section 4.4). The
       specification gives no tighter bound.
     - Not a test

The BIST port check follows every port of the 16 SRAMs at the macro pins.
Each enabled cycle must be the next operation of March C- over the 256
addresses, with all-0 and all-1 words and no idle cycle within a pass, on
port A of every SRAM and then on port B of each bucket. A port enabled
outside its pass fails the run, as do a BIST enable that changes beside a
memory enable, a functional enable during BIST and a run that ends early
without a core reset. Outside BIST, the functional writes of a macro may
not outnumber its slice's ``STORED`` count. The counter-gate check requires
every read of an event counter to return at least the number of cycles in
which its clock gate was open.

Both checks watch pins inside the design, at the SRAM macros and the clock
gate cells, which keep their names in the RTL and in the flat netlist of
the mutant run. Sign-off does not let the design's own bench reach inside
the design, so the checks are built into a second bench from the same
testbench, which sign-off counts for coverage and mutants but not at a
release. With both benches the mutant run catches 29 of 30 and 19 of 20,
and the design's own bench alone stays at the release's 27 of 30 and 18 of
20. Lines and branches stay covered at 99.9% and 99.4%.

9. Revision 2
=============

Revision 2 changes how ``LATE`` counts and gives new ID and IDCODE values
(Slough-TSF interface, section 7). It is made as a metal-only change of the
released top on its spare gates. A sixth review of the same kind took the
RTL patch, the spare-gate patch and its routed netlist, and the documents.
It worked the late records of each cause through the merger cycle by cycle
(a window before the current one, a sector outside the merge, and a BIST
run), checked the next state of each patched register by hand, and proved
the patched netlist equal to the netlist synthesized from the patched RTL
at every register input, clock-gate enable, output port and slice input
pin. Its findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 6.1
     - A BIST run is started with records waiting, and the merger discards
       16 segment and 4 end records under ``discard_all``. The ``bist`` run
       resets the core before it reads ``LATE``, so a design that still
       counts the end records there (``LATE`` 20 in place of 16) passes
       every run.
     - Medium
     - Fixed in the testbench of revision 2. The ``bist`` run reads the
       counters before its core reset, and the sum of ``SEGMENTS0`` to
       ``SEGMENTS3`` must equal the segment records sent plus ``LATE``.
     - The ``bist`` run of revision 2
   * - 6.2
     - The own checks of revision 2 had run on an earlier patch database,
       with other spare gates and another net for the ID select.
     - Low
     - Fixed. ``make signoff`` builds the patch and runs its checks in the
       same run.
     - Run 08
   * - 6.3
     - The specification (sections 5.2 and 5.3) and finding 3.6 still
       counted late end records, and the integration notes did not give
       the new IDCODE.
     - Low
     - Fixed in the documents.
     - This document and the integration notes, section 10
   * - 6.4
     - The patch script compares the next state of every register over
       random states only, not the clock-gate enables, output ports or
       block input pins.
     - Note
     - Kept. The patch script's check screens the patch before routing,
       and the sign-off command's ``equiv`` and ``rtl`` checks prove the
       final netlist against the patched RTL and its synthesized netlist.
     - Sign-off of ``tsf_top_eco1``

The review found no fault in the function. ID changes only in bits 1 and
0, IDCODE only in bits 29 and 28 (version 2, bit 0 still 1), no cell is
added, removed or resized, no scan, clock or reset pin is touched, an
unknown select gives no unknown output since both data inputs are then 0,
and no port feeds a changed register, so the block's timing model keeps
its shape.

10. 160 MHz grade
=================

The plan of the 160 MHz grade (Slough-TSF specification, section 10) was
given a seventh review of the same kind, by a reviewer with no part in the
plan, who took the requirements, the plan and release 1.0's figures. It
recomputed the SRAM paths at 6.25 ns from the release's slacks and the
kit's Liberty views, and the top's grid from the fifth review's network.
Its findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 11
     - The plan clocked every SRAM 0.2 to 0.3 ns ahead of its capture
       registers. The advance is taken from every path into the macro, and
       the enables have positive setup times. Release 1.0's emitter path
       into ``A_MEN`` of ``u_bank0`` had +1.081 ns at 7.299 ns, so +0.032 ns
       at 6.25 ns and -0.17 to -0.27 ns with that advance. The refill's
       paths into ``B_MEN`` and ``B_ADDR`` of the buckets fare alike, while
       the bucket reads needed only 0.05 to 0.06 ns.
     - High
     - Fixed. Each SRAM clock pin takes its own advance, chosen from both
       sides, the read slack of its port and the worst slack into it, and
       the advanced pins are counted in the skew across the hierarchy
       (Slough-TSF specification, sections 10.3 to 10.5).
     - Sign-off setup slack of run 10, the SRAM report of each advanced pin
       (``make sram-report-160``) and the flat skew
   * - 12
     - The plan moved the top's TopMetal2 to the kit's recommended 5 um
       spacing. The ring then needs 2 + 12 + 5 + 12 = 31 um of the 30.24 um
       margin, and strap pairs at the same pitch shrink from 12 to 10 um, 17%
       less TopMetal2. The spread-load drop of 0.67% becomes about 0.78% at
       the grade's power, and up to 0.94% with the narrower straps.
     - Medium
     - Release 1.0's grid is kept. Three grids with 5 um spacing were tried,
       and each either went over 0.8% or took less TopMetal2 than the
       release (Slough-TSF specification, section 10.7). The spacing stays
       an open item (Slough-TSF integration notes, section 11).
     - The three grid attempts of run 10, each judged by ``make ir-spread``

11. Low-power build
===================

The plan of the low-power build (Slough-TSF specification, section 11) was
given an eighth review of the same kind. The reviewer had no part in the
plan and took the requirements, the plan, the released design and the
per-instance power of release 1.2's slice sign-off. It worked the plan's
power budget group by group against that report. Its findings are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 13
     - The plan took the 1,481 flops at 1 to 2 uW as clocked registers that
       hold, at 1.3 to 1.5 uW each. Every one of them is already behind a
       clock gate (the candidate table's matched and enough-hits flags,
       buffer, queue and window entries), and a clocked flop that holds
       takes 5.9 uW. A new gate there saves nothing and costs about 3 uW.
     - High
     - Fixed. The gates go on the groups that no gate covers: the
       registers with a load condition, the BIST collar, the SRAM
       read-data registers and the pipeline stages that load every cycle,
       each chosen from its hold share in the workload (Slough-TSF
       specification, sections 11.2 to 11.4). The gates saved 4.09 mW of
       the slice's 42.58 mW on the same flow.
     - Run 12 (power by group and hold shares) and run 13 (power by kind
       before and after)
   * - 14
     - Leaves grown to the 150 ps slew limit break sign-off's clock fanout
       limit of 8, which the flow already meets with 601 leaves. Within the
       limit the leaf count falls only to 538, about 0.3 mW, and sizing to
       the limit leaves no margin, since sign-off once read 160 ps on a
       leaf that the tree builder had accepted.
     - High
     - Fixed. Leaves keep at most 8 sinks. Each leaf driver is sized down
       only while its sinks' slew stays within 0.12 ns at the slow corner
       on estimated wires, and the final wires are held to 0.21 ns at the
       slow corner, which stands for about 137 ps at the typical one. The
       new gates' registers can lie 400 um apart, so the tree builder keeps
       each sink cluster within 220 um (Slough-TSF specification, section
       11.5). The measure saved 0.34 mW.
     - Sign-off clock slew and fanout of run 13
   * - 15
     - Hold repair to the least delay, with more gated registers, leaves a
       path that the flow reads at +0.01 ns at about -0.05 ns in sign-off,
       for at most 0.32 mW of hold cells in all.
     - Medium
     - Fixed. Repair after routing keeps the release's 0.12 ns of hold.
       Only the clock tree stage's own margin is lowered, since the route
       stage repairs every end to 0.12 ns again.
     - Sign-off hold slack of run 13 in every mode at the fast corner
   * - 16
     - The power goal is an average over a workload window that ends with
       the last end record. With the clocks running and no traffic a slice
       draws about 12 mW, so a window 16.5% longer meets 39.0 mW without
       saving any energy.
     - Medium
     - The specification's limits hold the workload's energy as well as
       its power, with the workload, mode and corner fixed and the case
       files locked with the testbench. Both are reported at both levels.
     - Sign-off power and energy of run 13, and the bench's throughput
   * - 17
     - The top's goal leaves its own logic about 7% less than its
       15.97 mW, while its clock trunk and H (about 1.9 mW) are fixed by the
       pin and the outline and its main registers are already gated.
     - Low
     - The top's own power was broken down like the slice's before its
       measures were chosen (run 12, section 3), and its measures were
       taken from that breakdown.
     - Run 12 and the top's sign-off power of run 13

12. 512-entry derivative
========================

The plan of the 512-entry derivative (Slough-TSF specification, section 12)
was given a ninth review of the same kind. The reviewer had no part in the
plan and took the requirements, the whole plan and the kit's Liberty and
LEF views of the 512-word macros. Its findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 18
     - The first plan put a register in front of every macro input, since
       the clock advance comes off their setup. A register between the fit
       and a bank writes each state one cycle later, which adds a cycle to
       the accept-to-written path and to the row-change hold, so a
       16-cluster row measures about 95% of the formula. About 250 new
       paths into the macros would also need hold cells.
     - Medium
     - Fixed. No register stage is added. The pipeline, the 14-cycle bound
       and the stall terms are revision 2's, and each advance is chosen
       against the inputs' slacks, which keep at least +0.54 ns (Slough-TSF
       specification, section 12.7).
     - The 14-cycle assertion in every bench run, the ``workload`` run
       (throughput 100%) and the SRAM report of run 15
   * - 19
     - The first plan sized the advance with 0.11 ns of flop setup, which
       ``sg13g2_sdfrbp_1`` reaches only at a 2.5 ns clock slew (0.30 ns at
       the tree's slews), and release 1.0's bucket read took 0.23 ns more
       than the Liberty sum. With 0.35 ns kept for the registers' spread,
       the flat skew would reach 0.72 to 0.76 ns against 0.7 ns.
     - Medium
     - Fixed. The read paths are shortened first: the read-data registers
       take ``sg13g2_sdfbbp_1``, whose setup is about 0.1 ns less, and each
       advanced pin has a buffer of its own. The advances are then 0.14 to
       0.51 ns, and the flat timing check reports the registers' spread and
       each advance beside the flat skew. In run 15 the flat skew is
       0.631 ns at the slow corner. The registers' own spread is 0.392 ns
       against the plan's 0.28 ns, because the top's registers spread over
       0.37 ns, and stays listed.
     - Flat timing of ``make checks-512`` and ``make sram-report-512``
       (run 15)
   * - 20
     - Against the plan's first estimate of the top the derivative's top
       would be 53% larger and 22% wider, and the drop by the spread-load
       solution about 0.95%. Against release 1.0's real die of 4.90 x
       1.63 mm the plan's growth holds.
     - Low
     - Fixed. The plan names release 1.0's die as the basis. The first
       synthesis gives a top of 5,687.52 x 1,897.56 um, 16% wider and 35%
       larger than release 1.0's, as the plan estimated.
     - Outline of run 15 (Slough-TSF specification, section 12.8) and the
       top's drop by both methods (section 12.11)
   * - 21
     - The enables' setup at the slow corner is up to 0.97 ns, not
       0.85 ns, and the plan's table quoted the single-port macro's
       lightest row beside the two-port macro's whole table.
     - Low
     - Fixed in the plan. The input slacks of section 12.7 are sign-off's
       own, with the Liberty's setup of every pin.
     - SRAM report of run 15
   * - 22
     - 768 flag flops alone take about 53,000 um2, so 6,000 more cells in
       60,000 to 80,000 um2 leave about 5 um2 a cell for the rest, below
       the smallest inverter.
     - Low
     - Fixed. The estimate is about 100,000 um2 and 25,000 cells. The first
       synthesis gave 27,191 cells and 532,419 um2 with the scan twins,
       102,858 um2 more than revision 2. The flags take four rows of 256,
       1,024 flops more than revision 2, not the plan's 768, because the
       emitted row ``r - 3`` is live beside rows ``r`` to ``r - 2``
       (Slough-TSF specification, section 12.3).
     - Synthesis of run 15 (section 12.8)

13. Mutant survivors of the 512-entry derivative
================================================

The first mutant run of the derivative's slice (run 15) caught 27 of the 30
mutants of the general draw and 19 of the 20 of the control draw, with the
design's own bench alone. The slice's sign-off configuration now also runs
the inner-check bench, as the top's does, and the bench checks ``win_pad``
at the slice against the refill reads. The survivors are given in the
following table, numbered as in that run, with the test or proof that now
answers each.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - No.
     - Mutant
     - Draw
     - Outcome
     - Covered by
   * - 7
     - ``tsf_slice_bist.sv:91``, ``mem_wen`` stuck at 1. Every BIST read
       becomes a write, so no read is compared and a faulty memory passes.
     - General
     - Caught by the BIST port check, since the march's reads show a write
       (``port A operation 512 has write 1 and read 1, the march a
       read``).
     - Inner-check bench, ``reset_tap`` and ``bist`` runs
   * - 18
     - ``tsf_search.sv:483``, ``window_tail`` without its reset.
     - General
     - Equivalent. A row's first load sets the tail before any read, limit
       or lane uses it. A miter of the search and its mutant is proved by
       k-induction to give equal outputs in every cycle after a reset, and
       the same proof finds a difference with a marker wait of one cycle
       and with a tail that the first load does not set.
     - ``make mutant-formal-512``
   * - 21
     - ``tsf_search.sv:572``, bit 6 of the oldest needed pad stuck at 0
       for one queue entry of row ``r - 1``. The window's limit falls
       below the specification's, and only timing changes.
     - General
     - Caught by the window check, which holds ``win_pad`` to at least the
       limit that the refill reads define (``win_pad 203 in row 14, below
       the limits 206 and 204 of rows 13 and 12``).
     - Inner-check bench, ``capacity`` run
   * - 91
     - ``tsf_emitter.sv:84``, ``marker_start`` loaded by an accepted
       marker in every state, not only in ``RUN``.
     - Control
     - Equivalent in the top. The distributor's stage offers a marker only
       after ``win_mark``, which the search raises only in ``RUN``, so the
       slice accepts a marker only in ``RUN``, where both load the same
       value. The invariant is proved on one sector stage and the slice
       together by PDR, and fails on the bare slice and behind a stage
       that offers a marker without ``win_mark``.
     - ``make mutant-formal-512``

The window check was written from the Slough-TSF specification, section
4.2, and showed that the section did not state the limit while the hit
that sets it is still being read. The section now does. With both benches
the slice's mutant run catches 29 of 30 and 19 of 20, and the design's own
bench alone stays at 27 of 30 and 19 of 20. Lines and branches stay covered
at 99.77% and 99.64%.

14. Tested set
==============

The tested set of section 3.2 of the Slough-TSF specification was changed
after the derivative's first pass, in every configuration. The failing case
and the change are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 23
     - Rows 10 to 15 hold a straight track on pad 100, and rows 10 to 14
       hold columns on pads 96, 97 and 98 as well, far from the track in
       time. The three hits left of the cluster took the lanes, since the
       tested set was the first ``LANES / 2`` hits from ``pc - 4`` on, so
       the hit on pad 100 was never tested and the track was lost. In rows
       of a hit on every pad no straight track could be extended, and none
       of the 32 straight tracks among 128 hits a row of the ``straight``
       set was found whole.
     - High
     - Fixed. The tested set is drawn from the run of ``LANES / 2``
       consecutive hits nearest to the cluster's pad, from ``pc - 4`` on.
       No hit within reach that is left out is nearer than a tested hit,
       and the lanes, the model and the RTL follow the same rule.
     - The ``straight`` run (also ``straight_512`` in the derivative) and
       the model tests of the tested set

15. Mutant survivors of the repaired search
===========================================

The first mutant runs after the change of section 14 (run 17) left three
survivors in the release slice and two in the top beyond those of sections
8 and 13, numbered as in those runs. Each is given in the following table
with the test or proof that now answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - No.
     - Mutant
     - Draw
     - Outcome
     - Covered by
   * - Slice 17
     - ``tsf_search.sv:384``, ``next_bucket[1]`` stuck at 1 in the
       condition that tags the second hit of a two-hit read of row
       ``r - 2``.
     - General
     - Equivalent. Only the last landed pad reads the tag, and bucket 1
       lands last whenever bucket 0's read is not tagged as the second,
       so the pad is the same. The slice's netlists differ and are proved
       equal from reset.
     - ``make mutant-proof`` with ``search_tag_second.patch``, on the
       sources at commit 7694d45. The search of section 16 has no such
       tag.
   * - Slice 21
     - ``tsf_search.sv:507``, the landed pad of entry 6 of row ``r - 1``
       taken from bucket 0's read register in every cycle. The window
       limit rises above the specification's by up to 5 pads.
     - General
     - Caught by the window check, which now also holds ``win_pad`` to at
       most the limit that the refill reads define (``win_pad 14 in row
       44, above the ceiling 13 from the reads of rows 43 and 42``).
     - Inner-check bench, ``straight`` run
   * - Top 15
     - ``tsf_tap.sv:310``, the load condition of the TAP's copy of the
       BIST flags inverted, so the copy follows the snapshot in almost
       every ``tck`` cycle.
     - General
     - Caught at the ports. After a core reset of two to three ``clk``
       cycles that ends while the TAP's request is low, the third capture
       shows the cleared flags, against the flags from before the reset
       that Slough-TSF interface, section 5, gives for the first to fourth
       captures (``BIST status 00000 at tck edge 3 after a core reset of
       15.33 ns``).
     - ``bist`` run, ``status_reset`` set

With these tests the release slice's mutant run catches 28 of 30 and 19 of
20, and the top's 29 of 30 and 19 of 20. The design's own bench alone
catches 80.0% of the slice's general draw, below the 85% that a release
requires, since mutant 21 is caught by the inner-check bench only.

16. Queues of the previous rows
===============================

Rows whose only previous row with stored hits is denser than the row were
found to take far more than their formula, and the refill term of section
4.4 of the Slough-TSF specification granted ordinary rows several times
the design's cycles. Each previous row now has a ring of ``2 LANES + 2``
entries, the refill term is the sum of the ``c_k`` alone, and the change
was reviewed as the plan was, by working concrete rows through the
specification alone and then through the design. The failing cases and
the review's findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 24
     - A row of 86 clusters on every third pad over a single previous row
       of 128 hits on every even pad took 132 cycles against 92. The
       queue of ``LANES + 2`` was full in every cycle, so the row read
       about one hit a cycle while the other queue and half of the reads
       stayed unused.
     - High
     - Fixed. Each previous row has a queue of fourteen entries and is
       read at two hits a cycle whatever the other row holds. The row
       takes 92 cycles (70 with 64 and with 52 clusters), and rows over
       one row of 128 hits and one of a single hit or eight meet the bound
       in both orders.
     - ``one_previous`` and ``uneven`` (``one_previous_512`` and
       ``uneven_512`` in the derivative)
   * - 25
     - The refill term's late clause granted ``ceil(m_k / 2) + 5`` cycles
       or more to nearly every cluster once a previous row held more than
       about 1.2 hits a cluster. Two previous rows on every even pad under
       86 clusters on every third pad were granted 531 cycles, and the
       design took 133.
     - High
     - Fixed. ``R`` is the sum of the ``c_k``, with no term for the queues.
       Every row of the specification's table runs within
       ``max(N, ceil(H / 2), R) + 6``.
     - ``one_previous`` and ``uneven``, model tests
   * - 26
     - The sum of the ``c_k`` takes each cluster's reads by itself, so two
       previous rows with two hits on every fourth pad under 256 clusters
       get a bound of 324 cycles against a formula of 262.
     - Medium
     - Kept. The sum is the count that the requirement's figure is judged
       by, and the bound stays an upper bound.
     - None
   * - 27
     - The refill order gave a previous row far ahead of the head word one
       of the two reads in every cycle, while the other row's hits were
       needed two a cluster. A row of 124 clusters on the even pads 0 to
       126 and on pad 130, over a row with hits on pads 0 to 127 and one
       with hits on pads 200 to 213, took 136 cycles at the slice against
       its bound of 130 and the next row's start term of 2.
     - High
     - Fixed. A row whose last landed hit lies 16 or more pads beyond the
       head word takes no read when the other row can take two. The row
       takes 130 cycles.
     - ``uneven`` window 0x45 (also in ``uneven_512``), which fails by 2
       cycles at the ports without the rule
   * - 28
     - A row's first cluster can be admitted with a hit still in flight.
       Where the row before took fewer cycles than its row start term
       allowed, the row took one cycle over its own bound (107 against
       106), though the two rows together stayed within their bounds.
     - Low
     - Stated. The bound holds for runs of consecutive rows with their row
       start terms, and the testbench judges runs of rows.
     - ``refill``, ``one_previous`` and ``uneven``
   * - 29
     - Reads in flight at a row change were not said to be discarded.
     - Low
     - Stated. The design discards them.
     - Inner-check bench, ``straight`` run
   * - 30
     - The specification let entries leave while no head word waits, but
       the design drops entries only while a head word of the current row
       is at the port.
     - Low
     - Stated as the design does it. It delays a later cluster's lanes
       where the stream has gaps and changes no compare.
     - Inner-check bench, ``straight`` run
   * - 31
     - Section 12.1 gave the derivative's queues the old depth, and the
       table's clusters were not said to match nothing, though a bank hold
       would add to a row that extends hits two rows back.
     - Low
     - Both stated.
     - None

The review also worked through the eight low bits of ``xe`` that an entry
keeps, the lanes' entry reads one cycle after selection, the drops from a
full ring, about 35,000 rows of random pads and counts over one or two
previous rows, clumps of hits on a few pads and tight blocks of clusters,
on the design before the rule of item 27. Nine of the random rows took one
or two cycles over their own bound. The random rows were not run again on
the design with that rule.
