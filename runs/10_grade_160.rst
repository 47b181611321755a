..  ==========================================================================
..  10_grade_160.rst
..  The 160 MHz grade laid out and signed off
..  ==========================================================================

=================================
Run 10: the 160 MHz grade
=================================

1. What was run
===============

Both grade levels were built from revision 2's patched sources with the
grade's 6.25 ns constraints (``make gds-top-160 abstract-slice-160``), in
release 1.0's outlines, pins and taps, and signed off with ``signoff run
signoff/tsf_slice_160.toml --record`` and then ``signoff/tsf_top_160.toml
--record``. ``make checks-160``, ``make handoff-160`` and ``make
sram-report-160`` followed on the same layouts. The trials below ran in
scratch checkouts of the same scripts, one change at a time, and a final
DEF was seen to repeat exactly between checkouts at four threads.

2. Trials and fixes
===================

The first slice, built with the release's settings and the grade's SDC,
passed sign-off at +0.212 ns setup and +0.099 ns hold, but the grade's top
stopped when it read the constraints::

    [WARNING STA-3792] a model cannot know that these pins switch as one:
    u_slice1/scan_in[0], u_slice1/scan_in[1], u_slice1/scan_in[7], ...

Three of the slice's chains ended on spare flops, whose data pin is tied,
so the next slice's scan inputs carried one constant. The top's stitch
already keeps a spare flop from entering a slice; the grade's slice now
keeps one from ending a chain (``scan_end_on_spare``).

The rebuilt slice left one Metal1 spacing marker after detailed routing,
at the same pins in each of the router's passes. The routing stage now
reroutes the nets named by the markers, and those of every cell within
2 um and then 4 um, up to twice (0 markers after the second).

Sign-off of that slice failed on one path::

    fail setup/func/slow_1p08V_125C: -0.003022 ns (at least 0),
    u_bucket0.u_macro/A_DOUT[4] to u_bucket0.a_dout_q[4]$_DFF_P_/D

Port A of a bucket SRAM carries the BIST's reads, and the tree had
clocked that pin 0.16 ns after its capture registers. Both ports of each
bucket are now advanced. The flow's own extraction of the final layout,
which the project's flat timing reads, then gave -0.102 ns on the
candidate banks' write data::

    u_cand_table.buffer_count[1] ... hold7535/X (sg13g2_dlygate4sd3_1) 0.631
    ... hold7536/X (sg13g2_dlygate4sd3_1) 0.631 ... u_bank0.u_macro/A_DIN[0]
    -0.102 slack (VIOLATED)

The same path had +0.086 ns before the metal fill and +0.183 ns in
sign-off's extraction, and it held 1.26 ns of hold delay cells, put there
because the SRAMs' extra hold margin was counted on top of the route
stage's own. The grade repairs hold into the SRAMs to 0.15 ns at the tree
stage (release 0.25 ns) and setup with 0.3 ns in hand (release 0.1 ns).
The candidate banks' reads then became the worst paths (+0.07 ns) with
+0.46 ns on their inputs, so their clocks take a smaller advance too. One
trial of that change put the advance buffer on a net that already had 8
loads, over the fanout limit, and the stage now only taps a net with room.

Last, sign-off's clock slew at the typical corner reached 160 ps on one
spare flop (limit 150 ps). The tree builder had put it on a leaf 320 um
from the leaf's buffer. A first fix, buffering every clock wire over
200 um, added 194 buffers and 2.7 ns of insertion and was dropped. The
stage now moves every register more than 200 um from its leaf's driver to
the nearest leaf of the same root (5 moved, 3 spare flops had no nearer
leaf and stay), and the slew is 109 ps.

3. SRAM clock advance
=====================

Each listed SRAM clock pin is driven through its own buffer from the net
above its leaf, and the stage keeps the tap and buffer whose advance comes
nearest the stated one. The following table gives, from
``make sram-report-160`` on sign-off's own slow parasitics, each pin's
advance against the mean clock of the registers that capture its read
data, and the worst setup slack of its reads and of its inputs, in ns.

=================  ====  ======  =======  =======  ===================
Macro              Port  Stated  Advance  Read     Worst input
=================  ====  ======  =======  =======  ===================
``u_bucket0``      A     0.30    0.168    +0.203   +0.454 ``A_DIN[12]``
``u_bucket0``      B     0.25    0.157    +0.179   +0.530 ``B_MEN``
``u_bucket1``      A     0.30    0.221    +0.246   +0.647 ``A_DIN[12]``
``u_bucket1``      B     0.30    0.201    +0.211   +0.699 ``B_MEN``
``u_bank0``        A     0.12    0.025    +0.175   +0.423 ``A_DIN[0]``
``u_bank1``        A     0.12    0.206    +0.331   +0.398 ``A_DIN[0]``
=================  ====  ======  =======  =======  ===================

The advance after routing is smaller than at the tree stage (0.22 to
0.29 ns there), since routing moves the registers' clocks more than the
SRAMs'. In bist mode the reads are the same and every input has at least
+2.34 ns.

4. Top grid and the 5 um TopMetal2 spacing
==========================================

The grade keeps release 1.0's top grid. The kit's recommended 5 um spacing
between wide TopMetal2 straps was tried on the joints, each variant judged
by the top's drop with the slices' load spread along their straps
(``make ir-spread``) at the release's power scaled by 160/137, before the
grade's own power was known.

==============================  ========  ===========  ============
Joints (width, spacing, pitch)  Share     VDD drop     VSS drop
==============================  ========  ===========  ============
12, 3, 30 um (release)          40.0%     0.755%       0.633%
20, 5, 50 um                    40.0%     0.897%       0.748%
25, 5, 60 um                    41.7%     0.870%       0.769%
12, 5, 34 um                    35.3%     0.768%       0.632%
==============================  ========  ===========  ============

Fewer, wider joints at the same share meet each slice strap at fewer
places along the slice edges, and the drop rises over 0.8%. The one
variant under 0.8% gives up TopMetal2 share. The ring cannot take 5 um
either: a 2 um offset, two 12 um rails and 5 um give 31 um against the
30.24 um core margin, and rails of 11.6 um that fit lose share. The 5 um
spacing therefore stays open.

5. Results
==========

The verdicts were::

    SIGNOFF PASS tsf_slice_160: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS tsf_top_160: 30 passed; not applicable: frozen, rebuilt,
    faults, record
    checks-160: PASS, logs in build/checks_160
    handoff: PASS

The stages were judged at placement and global route before detailed
routing. The slice's worst setup was +0.160 ns at placement (ideal
clocks), +0.193 ns after the tree's repair and +0.178 ns at global route,
with 17 and 25 gcell edges over the adjusted capacity; the top's was
+0.909 ns, +0.811 ns and +0.732 ns.

The following table gives the grade against release 1.1 (run 09, whose top
is revision 2), from the sign-off reports unless named. Slack is in ns.

==================================  ================  ================
Figure                              Release 1.1       160 MHz grade
==================================  ================  ================
Core clock                          7.299 ns          6.25 ns
Slice setup, func/bist slow         +0.916            +0.177
Slice setup, func typ / fast        +1.919 / +2.460   +1.347 / +1.904
Slice hold, slow / typ / fast       +0.388 / +0.198   +0.404 / +0.242
                                    / +0.095          / +0.133
Slice setup and hold, shift         +23.50 / +0.095   +23.62 / +0.133
Top setup, func/bist slow           +0.878            +0.582
Top setup, func typ / fast          +1.943 / +2.290   +1.272 / +1.659
Top hold, slow / typ / fast         +0.396 / +0.230   +0.377 / +0.175
                                    / +0.105          / +0.065
Top setup and hold, shift           +1.350 / +0.100   +1.318 / +0.111
Flat skew, slow / fast (checks)     0.341 / 0.200     0.369 / 0.174
Flat insertion, slow (checks)       3.585             3.544
Flat setup, slow (checks)           +0.725            +0.084
Power at workload, slice / top      42.42 / 185.65    49.73 / 217.40
                                    mW                mW
IR slice, VDD / VSS                 0.128% / 0.115%   0.148% / 0.153%
IR top, VDD / VSS                   0.525% / 0.383%   0.624% / 0.449%
IR top, spread load, VDD / VSS      0.647% / 0.542%   0.758% / 0.635%
IR sum at 1.25x, VDD / VSS          0.816% / 0.623%   0.965% / 0.753%
Cells, slice (synthesis)            21,901            22,223
Cells, top (synthesis)              9,029             9,073
Slice starting utilization          51.9%             52.1%
Spares, slice / top                 114.2 / 97.8 um   114.1 / 97.2 um
Decap, slice / top                  94.0% / 97.4%     93.8% / 97.5%
Throughput, flush                   100.0%, 92        100.0%, 92
Mutants, slice / top                27 / 29 of 30     27 / 29 of 30
==================================  ================  ================

The flat setup figure is the flow's own extraction with metal fill, which
reads the candidate banks' write data 0.1 ns slower than sign-off. The
spread-load drop of release 1.1 is on the released top with release 1.0's
power. The grade's slice clock spread is 0.200 ns and its insertion
1.340 ns at the slow corner (sign-off), within the tree stage's 0.35 ns and
1.8 ns.

The top's port slacks with the flow's extracted wires are given in the
following table, in ns, in functional mode.

=================  ==========  =========  ==========  =========
Ports              Setup slow  Hold slow  Setup fast  Hold fast
=================  ==========  =========  ==========  =========
Cluster inputs     +1.320      +0.500     +2.448      +0.123
``clu*_ready``     +1.763      +0.523     +2.595      +0.205
``seg_tready``     +0.807      +0.691     +1.760      +0.239
Segment outputs    +0.528      +0.436     +1.621      +0.158
APB inputs         +9.236      +0.376     +10.170     +0.116
APB outputs        +9.291      +0.694     +10.230     +0.242
``tms``, ``tdi``   +25.453     +0.967     +26.914     +0.318
``tdo``            +2.010      +25.567    +2.459      +25.210
=================  ==========  =========  ==========  =========

6. Not run
==========

The kit's extra DRC rules and the stricter antenna deck were not run apart
on the grade's top GDS in this run; run 11 records both on the same GDS.
The slice's sign-off ran the extra rules. Figures
that rest on the SRAM macros' Liberty views (read timing, SRAM power) are
estimates.
