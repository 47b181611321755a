..  ==========================================================================
..  08_revision2.rst
..  Revision 2 as a metal-only patch of the released top
..  ==========================================================================

=================================
Run 08: revision 2
=================================

1. What was run
===============

Revision 2 changes how ``LATE`` counts and gives new ID and IDCODE values
(Slough-TSF interface, section 7). It was made as a metal-only patch of the
released top's final database, ``make eco1``, on the spare clusters that
the floorplan placed for it. The trials below ran on release 1.0's build
of run 07. The figures of section 4 are those of the release run of
revision 2 (run 09), whose ``make signoff`` builds the patch from a clean
checkout and signs it off with the other two levels.

2. Patch
========

The patched RTL changes three lines. Its synthesis and the released top's
final netlist were simulated from the same 8,192 random register states.
Five of the 2,860 registers take a new next state: ``u_merger.late_discard``,
``u_apb_regs.read_data[0]`` and ``[1]``, and ``u_tap.data_shift[28]`` and
``[29]``. The gates of the patch take ten signals of the patched RTL, found
in the routed netlist by their function, as given in the following table.

=============================  =======================  ========================
Signal                         Net of the layout        Note
=============================  =======================  ========================
``late_mask[0]`` to ``[3]``    ``u_merger._0824_``,     Equal, logic outputs
                               ``_0850_``, ``_0869_``,
                               ``_0877_``
``head_end[0]``, ``[3]``       ``net3329``,             Complements, behind
                               ``net7945``              buffers, at selects
``head_end[1]``, ``[2]``       ``u_merger._0854_``,     Equal
                               ``_0865_``
ID address decode              ``u_apb_regs._0929_``    Equal
``capture_dr`` with IDCODE     ``u_tap._108_``          Equal, behind an
selected                                                inverter
=============================  =======================  ========================

The twelve spare gates that the patch uses are given in the following table.
No cluster's scan flop is used. Every gate lies in the south strip's row of
clusters at y = 94.5 um.

=====================  ========================  ==============================  ========
Gate                   Spare                     Function                        x (um)
=====================  ========================  ==============================  ========
``late_segment0``      ``spare_0_16_mux2_1``     Late sector 0, a segment        2257.92
``late_segment1``      ``spare_0_17_mux2_1``     Late sector 1, a segment        2392.32
``late_mask2_copy``    ``spare_0_16_buf_1``      Buffer of ``late_mask[2]``      2262.72
``late_segment2``      ``spare_0_14_mux2_1``     Late sector 2, a segment        1989.12
``late_segment3``      ``spare_0_15_mux2_1``     Late sector 3, a segment        2123.52
``late_none_low``      ``spare_0_17_nor2_1``     Neither of sectors 0 and 1      2388.96
``late_none_high``     ``spare_0_15_nor2_1``     Neither of sectors 2 and 3      2120.16
``late_count``         ``spare_0_15_nand2_1``    New data of ``late_discard``    2118.24
``id_bit0``            ``spare_0_2_mux2_1``      ID bit 0 to 0                   377.28
``id_bit1``            ``spare_0_1_mux2_1``      ID bit 1 to 1                   242.88
``idcode_bit28``       ``spare_0_9_mux2_1``      IDCODE bit 28 to 0              1317.60
``idcode_bit29``       ``spare_0_8_mux2_1``      IDCODE bit 29 to 1              1183.20
=====================  ========================  ==============================  ========

The patch gives 43 nets new pins: the 12 gates' outputs, the old data nets
of the 5 registers, the 10 nets of the table above and 16 tie-low nets that
the gates' inputs leave. The router moved 9 neighbours of the new routes
aside (``net3038``, ``net5127``, ``net6465``, ``net6626``, ``net6668``,
``net8804``, ``u_merger._0584_``, ``u_merger.first_window[24]`` and
``u_tap.status_copy[0]``), so 52 nets have other wires than at release.

The picture shows the merger's part of the patch with the new routes alone
(other nets' wires and the metal fill left out).

.. image:: 08_eco_merger.png

3. Trials
=========

The first sign-off of the patch failed four checks. Each was traced to its
cause and fixed in the patch script, not in the design.

``electrical`` found a fanout of 9 (limit 8) on the buffer that drives the
IDCODE capture signal, to which the patch had added two selects. The script
now takes, of the nets equal to a probe, one that keeps the fanout limit with
the new loads, and a copy behind a buffer or inverter before a logic output.

``equiv`` and ``rtl`` found the new data of ``read_data[0]`` and ``[1]``
different from the patched RTL. The net taken for the ID address decode also
read ``u_mbist.fail[14]``, in a term that the random states had missed. A
candidate net must now read no register, port or block pin that its probe
does not read.

``frozen`` flagged every layer from Metal1 to Metal5, since its ``layers``
list names the layers that must stay, not those that may change. It now
holds TopVia1 to TopMetal2.

The router also moved wires far from the patch, onto moved tracks and to
make room: 413 nets differed from release with every net marked dont_touch.
Only the changed nets' routes are now spliced into the edited layout. A
router check of that splice found 11 markers, each between a new route and
a neighbour that the router had moved aside. Those neighbours take their new
routes too, and the second splice is clean.

The flow's setup slack at the slow corner fell from 0.700 to 0.319 ns in one
trial. The merger's longest path runs through the small gate that drives
``late_mask[2]``, which the patch had loaded with 296 um of new wire. The
spares are now chosen by the new wire that each needs (the script had read
no place for the cells that timing repair added, that gate among them), and
a spare buffer beside that gate takes the new load. The slack returned to
0.700 ns, as at release.

4. Results
==========

The release run's sign-off of ``tsf_top_eco1`` (``--release``) ended, in
part::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS tsf_top_eco1: 32 passed; not applicable: rebuilt, faults

``frozen`` found no change of ports, pins, pin order, outline, clock tree,
placement, base layers or the layers above Metal5. ``equiv`` compared the
final netlist with the synthesized patched RTL and ``rtl`` with the patched
RTL, and every item of each passed.

Setup and hold slack of the top in every mode at each corner are given in
the following table, release 1.0 (run 07) against revision 2.

=====  ========  ========  ========  ========  ========  ========  ========
Mode   Revision  Setup     Hold      Setup     Hold      Setup     Hold
                 slow      slow      typ       typ       fast      fast
=====  ========  ========  ========  ========  ========  ========  ========
func   1.0       +0.885    +0.396    +1.942    +0.230    +2.290    +0.105
func   2         +0.878    +0.396    +1.942    +0.230    +2.290    +0.105
shift  1.0       +1.351    +0.385    +1.953    +0.199    +2.257    +0.101
shift  2         +1.350    +0.384    +1.952    +0.199    +2.256    +0.100
bist   1.0       +0.885    +0.396    +1.942    +0.230    +2.290    +0.105
bist   2         +0.878    +0.396    +1.942    +0.230    +2.290    +0.105
=====  ========  ========  ========  ========  ========  ========  ========

The other figures are given in the following table.

===================================  ============  ============  ==========
Figure                               Run 07        Revision 2    Limit
===================================  ============  ============  ==========
Flat skew, slow                      0.342 ns      0.341 ns      0.7 ns
Flat skew, fast                      0.200 ns      0.200 ns      0.7 ns
Flat insertion, slow                 3.587 ns      3.585 ns      5.1 ns
Raw reset into the slices, slow      4.90 ns       4.90 ns       >= 0
(least recovery slack)
Top IR drop, VDD and VSS, workload   0.525%,       0.525%,       0.8%
                                     0.383%        0.383%
IR sum at 1.25 x full load, VDD      0.816%,       0.816%,       2%
and VSS                              0.623%        0.623%
Workload power of the block          185.65 mW     185.65 mW     none
Flop to the nearest cluster with     97.8 um       97.8 um       120 um
an unused scan flop
Spare gates in use                   0 of 360      12 of 360     none
Decap share of free row area         97.4%         97.4%         60%
Cell area                            311,986 um2   311,986 um2   none
Wire length                          1,694,371 um  1,697,186 um  none
Cells added, removed, moved,         none          none          0
resized
Nets rerouted                        none          52 and the    53
                                                   metal fill
===================================  ============  ============  ==========

The own checks of revision 2 passed with its IDCODE and ID: scan shift
through every chain of the top (eight chains of 2,517 flops through the
four slices in order), the four-state reset (9 control outputs known in all
598 samples), BIST and TAP on the final netlist at zero delay (fault-free
and with a forced stuck bit in three SRAMs) and with the extracted delays
of both corners, flat timing, the IR sum, and spares and decap. The worst
setup path of revision 2 at the slow corner is the merger's window path
through the gate that drives ``late_mask[2]`` (+0.878 ns). Release 1.0's
worst was a scan path into a lockup latch (+0.885 ns), so the patch costs
7 ps of the block's setup slack and nothing else that the table lists.

The decks with the kit's extra rules ran apart on revision 2's GDS
(``signoff run signoff/tsf_top_decks.toml --only drc -D
top=build/tsf_top_eco1``, 1,187 s) and passed, 862 rules with no marker.
The stricter antenna deck (``make antenna-strict
TOP_LAYOUT=build/tsf_top_eco1``) flagged no gate at its limits.

5. Not run
==========

The patch script's simulation screens the patch before routing. The proof
of the final netlist against the patched RTL and its synthesized netlist is
the sign-off command's ``equiv`` and ``rtl``. The nine moved neighbours come
from the router, which moves sound wires to make room. Holding every other
net as a fixed shape in a scratch session, which would bring the count to
the 43 nets that the change needs, was not tried.
