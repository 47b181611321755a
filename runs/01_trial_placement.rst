..  ==========================================================================
..  01_trial_placement.rst
..  First placement of both levels at full size
..  ==========================================================================

=====================================
Run 01: trial placement of both levels
=====================================

1. What was run
===============

Both levels were synthesized from the first complete RTL (eight lanes) and
taken through floorplan, scan swap, scan stitch and timing-driven global
placement with ``make place-top``, which builds the slice and its placed
abstract first. The slice synthesized to 24,998 cells (4,521 registers), and
the top's own logic to 8,705 cells (2,819 registers).

2. Results
==========

The placed figures are given in the following table.

==========================  ======================  ======================
Figure                      tsf_slice               tsf_top
==========================  ======================  ======================
Die (um)                    1,099.20 x 1,519.56     4,628.64 x 1,791.72
Core (um)                   1,089.60 x 1,504.44     4,568.16 x 1,731.24
Utilization                 51.9% (scan netlist),   28.3% in the strips
                            54.0% placed
WNS, TNS (ns)               +0.926, 0               +0.432, 0
Global-route overflow       40 tracks, 38 edges     30 tracks, 28 edges
Scan                        8 chains of 565 flops   8 chains of 352 or 353
                                                    own flops, 17 lockup
                                                    latches
==========================  ======================  ======================

The top's reported WNS was 0.000 ns on a lockup latch that borrows time on
the path from ``u_slice3``'s ``scan_out``. The worst flop-to-flop path had
+0.432 ns, which the table gives.

The slice's overflow sits at the mouth of the fit band beside
``u_bank0``, where the candidate flags (``u_cand_table.enough``) and the
search's row registers cross the east column::

    violation type: Vertical congestion
      comment: capacity:17 usage:19 congestion:2
      bbox = (792.0000, 604.8000) - (799.2000, 612.0000)

3. Findings
===========

The placed timing target (WNS no worse than -0.36 ns) was met at both
levels, so no RTL change was needed for timing.

The slice's cell area at scan size is 471,650 um2, not the 400,000 um2 that
the plan assumed, so at 52% the slice grew to 1.52 mm in height and the top
to about 2.6:1. The next run widens the slice's east column to bring the top
to 3:1.

The top's units did not land where the floorplan puts them: the merger sat
at x of about 3.1 mm against a centre of 2.3 mm, and the APB, TAP and BIST
logic at 0.7 to 1.9 mm. Fencing them failed because most gates of the flat
netlist carry no unit name (WNS fell to -3.0 ns with the named cells
fenced). The next run keeps the top's unit names through synthesis.

4. Lane count
=============

After this run the slice was synthesized at each candidate lane count, and
the sustained workload was run at four and six lanes. The results are given
in the following table.

======  ======  =========  =========================
Lanes   Cells   Registers  Throughput (workload run)
======  ======  =========  =========================
4       19,089  3,875      84.67% (below the goal)
6       21,905  4,233      100.00%
8       24,689  4,451      100.00%
12      30,652  5,027      not run
======  ======  =========  =========================

Four lanes come nearest to the planned 18,000 cells but miss the locked
throughput goal of 100%, so the design takes six lanes, the next nearest.
This run itself was made at eight lanes.

5. Not checked
==============

Clock trees, routing, hold, DRC and sign-off were not run. The placed
overflow was not removed.

The layout pictures are ``01_trial_slice_place.png`` and
``01_trial_top_place.png``.
