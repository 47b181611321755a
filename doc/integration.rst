..  ==========================================================================
..  integration.rst
..  Slough-TSF notes for chip integration
..  ==========================================================================

=============================
Slough-TSF integration notes
=============================

1. Design
=========

Slough-TSF is the track-segment finder of a TPC readout concentrator, handed
to chip integration as one hardened block (``tsf_top``) in IHP SG13G2. It
serves four readout sectors with four identical slices (``tsf_slice``,
instances ``u_slice0`` to ``u_slice3``) and 16 SRAM macros. It takes each
sector's clusters from that sector's link receiver on its north edge and
sends the segment records to the compression encoder on one AXI4-Stream on
its south edge. An APB slave and a TAP are on its west edge, and the core
clock enters at its southwest corner. The core clock runs at 137 MHz
(7.299 ns), and at 160 MHz (6.25 ns) in the grade of section 11.

The function is given in the Slough-TSF specification, and the ports and
registers in the Slough-TSF interface. The block is 4,896.48 x 1,632.96 um
and is placed unrotated, with the cluster ports facing the link receivers.
This outline is derived in the Slough-TSF specification, sections 7.2 and
7.3. It follows the slice's cell area, so it is fixed at RTL freeze.

2. Hand-off views
=================

``make handoff`` takes every view from the final layouts of both levels,
after ``make signoff``, and writes it to ``build/handoff/``. The views of the
top are given in the following table. The slice's views have the same form,
named ``tsf_slice``, so that the block can also be checked level by level.
``CORNER`` is one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and ``MODE`` one of ``func``, ``shift`` and ``bist``.

====================  ==========================  ==================================
View                  File                        Contents
====================  ==========================  ==================================
GDS                   ``tsf_top.gds``             Filled layout, with the four
                                                  slices and the 16 SRAMs merged
LEF                   ``tsf_top.lef``             Outline, pins, supply taps and
                                                  obstructions
Liberty               ``tsf_top_CORNER.lib``      Timing model at the ports, one
                                                  for each corner
Netlist               ``tsf_top.v``               Final netlist with scan, clock
                                                  tree and spare cells, without
                                                  fill, decap and diodes
Netlist with          ``tsf_top_physical.v``      Every cell, with supply pins
physical cells
SPEF                  ``tsf_top_CORNER.spef``     Extracted parasitics, one for
                                                  each corner
SDC                   ``tsf_top.MODE.sdc``        Constraints of each mode, written
                                                  by the timer from the final
                                                  layout, with every port budget
                                                  as a number
IR-drop report        ``tsf_top_ir.rpt``          Static drop of each rail, its
                                                  place, and the workload power
Spare-cell map        ``tsf_top_spares.tsv``,     Place, cells and scan flop of
                      ``tsf_top_spares.txt``      every spare cluster, and each
                                                  flop's distance to the nearest
Manifest              ``manifest.csv``            Level, kind, checksum and source
                                                  of every file, with the commit
====================  ==========================  ==================================

``make handoff-eco1`` writes the same views of revision 2 (section 10) to
``build/handoff_eco1``. Its top views come from the patched database, the
slice's views are release 1.0's, and the manifest gives the revision of
every file.

``make handoff-160`` writes the same views of the 160 MHz grade (section 11)
to ``build/handoff_160``. They are taken from the grade's layouts of both
levels, and the Liberty and SDC views from its constraints at 6.25 ns. The
manifest gives the grade, the core clock and the revision of every file.

Each view is read back once by a tool that uses it. The netlists are linked
with the LEF and Liberty views, each SPEF is read with its netlist and must
annotate every loaded net, each SDC is read alone in a fresh session, and the
GDS must hold the four slices, the 16 SRAMs and a label on every pin. A view
that fails to read fails the target.

Each Liberty view is written with only its own corner loaded. With several
corners loaded, the fast view takes the slow clock-to-output, which would
hide hold faults at the chip. The clock port's driving cell is left out of
the constraints that the views are written from, since it would be counted
into every arc. The SRAMs have no view at -40 °C, and their fast view at
1.32 V and -55 °C stands in at the fast corner.

3. Clock
========

The core clock pin ``clk`` is on the south edge, 60 um from the west corner,
beside the chip's clock buffer, which must drive it at least as strongly as an
``sg13g2_buf_8``. The block's limits for the core clock are given in the
following table. They hold at the slow and the fast corner.

=================================================  =======
Limit                                              Value
=================================================  =======
Insertion from ``clk`` to any register or SRAM       5.1 ns
clock pin
Skew across the hierarchy                          0.7 ns
=================================================  =======

The port budgets of section 6 count from the mean clock arrival at the block's
port registers. The chip's clock tree must therefore reach the link receivers
and the encoder at the block's mean register arrival, which the Liberty views
give. A difference between the two arrivals is taken from the budgets.

The clock arrival at the port registers of each interface, from the block's
clock pin (``clk``, ``pclk`` or ``tck``) with extracted wires, is given in
the following table for run 07, in ns as earliest, mean and latest. ``tdo``
is launched on the falling edge of ``tck``, and its figure counts from that
edge.

=================  ==========  =====================  =====================
Ports              Registers   Slow corner            Fast corner
=================  ==========  =====================  =====================
Cluster inputs     164         3.417, 3.454, 3.508    1.415, 1.435, 1.462
``clu*_ready``     4           3.424, 3.455, 3.508    1.423, 1.436, 1.461
``seg_tready``     1           3.447                  1.423
Segment outputs    131         3.437, 3.451, 3.471    1.417, 1.424, 1.431
APB inputs         33          3.239, 3.247, 3.258    1.363, 1.369, 1.376
APB outputs        34          3.254, 3.257, 3.258    1.374, 1.376, 1.377
``tms``, ``tdi``   8           3.998, 4.000, 4.001    1.607, 1.608, 1.608
``tdo``            1           3.990                  1.630
=================  ==========  =====================  =====================

These figures come from the layout tool's timer on the final database of run
07, with the flow's extraction, and not from the sign-off command.

``pclk`` (20 ns) and ``tck`` (50 ns) enter on the west edge. The three clocks
are mutually asynchronous, and the chip need not balance them against each
other.

The path from the pin to the slices and the top's registers is given in the
Slough-TSF specification, section 8.

In test mode, plain multiplexer cells at the southwest corner drive the core
and APB trees from ``tck``. These cells are not glitch-free, so ``test_mode``
must change only while ``clk``, ``pclk`` and ``tck`` are stopped.

4. Resets
=========

Each clock domain has its own reset. The resets are given in the following
table, and their effect is given in the Slough-TSF specification,
section 6.2.

===========  ========  ==================================================
Reset        Domain    Synchronization
===========  ========  ==================================================
``rst_n``    clk       Asserted asynchronously, released through a
                       two-stage synchronizer at the top and one in each
                       slice
``presetn``  pclk      Asserted asynchronously, released through a
                       two-stage synchronizer
``trst_n``   tck       Asserted asynchronously, released within the
                       TAP's input budget, resets the TAP only
===========  ========  ==================================================

The release of ``rst_n`` or ``presetn`` needs no timing relation to its
clock. The top and the slices have their own synchronizers, so they may
leave reset one ``clk`` cycle apart. This is not visible at the ports,
because every sector waits for its first marker after a core reset.

``rst_n`` must stay low for at least two ``clk`` cycles. ``clk`` must run
for the first two cycles of a core reset and from its release on, and may
stop in between. A core reset clears the SRAMs' memory enables at
once and their BIST enables one cycle later, which needs a clock edge.

``trst_n`` clears the TAP's registers directly, so its release must meet
recovery and removal to ``tck``. The chip must release it within the TAP's
input budget against ``tck`` (section 6), or hold ``tms`` high while it
rises, as IEEE 1149.1 recommends. With ``tms`` high the first edge leaves
the TAP in Test-Logic-Reset, whether or not it sees the release.

In test mode the synchronizers are bypassed, and ``rst_n`` and ``presetn``
reach the registers directly under the tester's control.

5. Power
========

The block has two supply nets, ``VDD`` at 1.20 V and ``VSS``. The chip's core
ring feeds them through five TopMetal2 taps per rail, three on the south edge
and two on the north. Each tap is a stub 20 um wide that reaches the die edge,
and inside the block it joins a supply ring of its own in the 30.24 um margin
of its core. The tap positions are given in the following table, in block
coordinates, and the LEF gives their shapes.

=====  ===============================  ===============================
Edge   VDD tap centres, x (um)          VSS tap centres, x (um)
=====  ===============================  ===============================
South  801.08, 2,433.24, 4,065.40       831.08, 2,463.24, 4,095.40
North  1,209.12, 3,657.36               1,239.12, 3,687.36
=====  ===============================  ===============================

The static IR-drop budgets of the block are given in the following table,
counted from the taps. The drop of the core ring up to the taps belongs to
the chip.

======================================  ====================================
Part                                    Budget per rail
======================================  ====================================
Each slice                              0.8% at workload power
Top                                     0.8% at workload power
Sum                                     2.0% at 1.25 times full load
======================================  ====================================

Workload power is that of the sustained workload with every slice at full
cluster rate, 185.7 mW for the block in run 07. The split and the grid of
each level are given in the Slough-TSF specification, sections 7.5 and 7.6,
and the hand-off's IR-drop reports give each level's figures.

6. Port budgets
===============

The port budgets are given in the following table. A budget is the time that
the chip may take outside the block, on inputs and outputs alike, counted from
the mean clock arrival at the block's port registers. The minimum external
delay is 0 ns, and hold is checked against it. Every data port is taken as
driven by an ``sg13g2_buf_2`` and as loaded with 20 fF.

==========  =====  =======  ============  ==================================
Interface   Clock  Budget   Modes         Ports
==========  =====  =======  ============  ==================================
Cluster     clk    2.9 ns   func, bist    ``clu*_data``, ``clu*_valid``,
                                          ``clu*_ready``
Segment     clk    3.65 ns  func, bist    ``seg_tdata``, ``seg_tvalid``,
                                          ``seg_tready``, ``seg_tlast``
APB         pclk   9 ns     func, bist    ``paddr``, ``psel``, ``penable``,
                                          ``pwrite``, ``pwdata``, ``prdata``,
                                          ``pready``, ``pslverr``
TAP, scan   tck    22 ns    func, shift,  ``tms``, ``tdi``, ``tdo``,
                            bist          ``scan_in``, ``scan_out``
TAP reset   tck    22 ns    func, bist    ``trst_n``
==========  =====  =======  ============  ==================================

``tdo`` changes on the falling edge of ``tck``. It is 0 outside Shift-IR and
Shift-DR and never floats, so a chip-level TAP chain must select it. The
budget of ``trst_n`` applies to its release, which is timed as recovery and
removal, and in shift it is held high. ``rst_n``, ``presetn``, ``scan_en``
and ``test_mode`` have no budget. The tester holds ``scan_en`` and
``test_mode`` steady for a whole shift or capture phase.

Inside the block every port path meets its budget with the slack given in
the following table, in ns, for run 07 in functional mode. The figures come
from the layout tool's timer with extracted wires, as in section 3.

=================  ===========  ===========  ===========  ===========
Ports              Setup slow   Hold slow    Setup fast   Hold fast
=================  ===========  ===========  ===========  ===========
Cluster inputs     +2.340       +0.459       +3.457       +0.143
``clu*_ready``     +2.757       +0.496       +3.651       +0.150
``seg_tready``     +1.889       +0.642       +2.787       +0.249
Segment outputs    +1.321       +0.523       +2.620       +0.156
APB inputs         +9.213       +0.461       +10.161      +0.141
APB outputs        +9.018       +0.526       +10.097      +0.168
``tms``, ``tdi``   +25.927      +0.635       +27.070      +0.200
``tdo``            +1.972       +25.585      +2.437       +25.223
=================  ===========  ===========  ===========  ===========

7. Test modes
=============

The modes are set by ``test_mode`` and ``scan_en`` as given in the following
table.

=======  =============  ===========  ==========  ==========================
Mode     ``test_mode``  ``scan_en``  Core clock  Use
=======  =============  ===========  ==========  ==========================
func     0              0            ``clk``     Normal operation
shift    1              1            ``tck``     Load and unload of the
                                                 eight scan chains
capture  1              0            ``tck``     Capture pulses of a
                                                 pattern
bist     0              0            ``clk``     Memory BIST at core speed
=======  =============  ===========  ==========  ==========================

In shift, the core and APB trees run on ``tck``, every slice sees ``tck`` on
its ``clk`` pin, and the clock gates are held open. Data go in on
``scan_in[k]`` and come out on ``scan_out[k]`` on the rising edge of ``tck``.
Each chain holds 2,517 flops, and the chains are described in the Slough-TSF
specification, section 9.1.
The sign-off modes are func, shift and bist (Slough-TSF specification, section
6.3), so capture has no timing sign-off of its own.

Memory BIST is run through the TAP, with ``test_mode`` at 0 and ``clk`` at its
functional rate. The steps are as follows.

1. Release ``rst_n`` and reset the TAP.
2. Load the instruction ``BIST_CTRL`` (``0010``) and shift a 1 into its data
   register. Update-DR requests the run.
3. The block closes every cluster port, discards the words and records in
   flight, and starts once every slice is idle.
   The run takes at least 5,120 ``clk`` cycles (10 operations on each of 256
   words in each of two passes), about 37 us.
4. Load ``BIST_STATUS`` (``0011``) and read its 19 bits until ``done`` is
   set.
   ``pass`` and the 16 fail flags give the result, which ``STATUS`` and
   ``BIST_FAIL`` also show over APB.
5. Assert ``rst_n`` to open the cluster ports again, since they stay closed
   after a run.

8. Layers
=========

The block routes its signals on Metal1 to Metal5 and its power on TopMetal1
and TopMetal2. Its LEF blocks every layer from Metal1 to TopMetal2 over the
whole block, so the chip routes nothing across it and connects only at the
pins. The pin layers are given in the following table.

=======================  ==================================  ==========
Edge                     Ports                               Layer
=======================  ==================================  ==========
North                    Cluster streams, each above its     Metal4
                         slice
South                    Segment stream, within 300 um at    Metal4
                         the centre
South, west end          ``clk``, 60 um from the corner      Metal4
West                     APB, TAP, resets, scan and test     Metal3
                         controls, in the southern 700 um
                         of the core
North and south          ``VDD`` and ``VSS`` taps            TopMetal2
=======================  ==================================  ==========

Every port and supply carries a text label in the GDS, so LVS at the chip
matches them by name. The pin places and the supply grid are given in the
Slough-TSF specification, sections 7.4 and 7.5.

9. Open items
=============

Release 1.0 is signed off at both levels (run 07), and revision 2 with it
(run 09). The items that stay open are given in the following table.

=====================================  ======================================
Item                                   Figure and reason
=====================================  ======================================
Mutants that the design's own bench    27 of 30 caught, above the bar of 26.
leaves                                 One is proved equivalent by the
                                       equivalence tool. Two (port A
                                       repeating port B's BIST accesses, an
                                       always-on counter gate) are caught by
                                       checks at the macro and gate pins,
                                       which run in a second bench that
                                       counts outside a release (29 of 30).
                                       One of the control draw changes
                                       throughput only and survives
Top IR drop under a spread load        0.67% on VDD by the fifth review's own
                                       solution of the release's network
                                       (0.90% before the channel straps),
                                       against 0.525% from the sign-off
                                       command. Not a sign-off figure
Recommended TopMetal2 spacing          Wide straps keep 3 um where the kit
(TM2.bR)                               recommends 5 um; the deck does not
                                       flag it
Liberty views and exceptions           The timing models leave out the
                                       exceptions that name ``-through`` or
                                       ``-to`` points inside the block, so a
                                       view can be tighter than the block
Port budget reference in the SDC       The hand-off SDC refers the budgets
                                       to register clock pins that the
                                       layout tool's timer picks; for
                                       ``pclk`` the pin arrives 121 ps off
                                       the one that sign-off picks, well
                                       inside the 9 ns APB budget
Constant slice outputs                 Three slice pins that are constant
                                       (such as ``seg_data[63]``) have no
                                       timing group in the slice's views
=====================================  ======================================

10. Revision 2
==============

Revision 2 changes the block's function in one register and its
identification, as given in the following table (Slough-TSF interface,
section 7). It was made as a metal-only change of release 1.0's top on its
spare gates. The slices are not touched.

===============  ==================================  ==========================
Item             Release 1.0                         Revision 2
===============  ==================================  ==========================
``LATE``         Discarded segment and window-end    Discarded segment records
                 records                             only
``ID``           0x54534601                          0x54534602
IDCODE           0x1A5F0C9D                          0x2A5F0C9D
===============  ==================================  ==========================

For chip integration nothing else changes. The outline, pins, pin order,
supply taps, clock tree and every cell and base layer are those of release
1.0, and only Metal1 to Metal5 and their vias carry new wires and fill. No
port feeds a changed register, so the timing model keeps its arcs and only
their values follow the new wires, and the supply network above Metal5 is
unchanged. A board's JTAG description must give the new IDCODE, and
software that reads ``LATE`` sees segments only.

The open items of revision 2 are those of section 9, and the following.

=====================================  ======================================
Item                                   Figure and reason
=====================================  ======================================
Neighbours moved by the router         9 nets beside the new routes have
                                       other wires than at release, so 52
                                       nets are rerouted where the change
                                       needs 43 (run 08)
Late record of a sector outside the    Discarded and not counted when it is
merge                                  an end record, as specified, but no
                                       bench run reaches that state
=====================================  ======================================

11. 160 MHz grade
=================

The 160 MHz grade (Slough-TSF specification, section 10) is revision 2's
function on a core clock of 6.25 ns, laid out anew at both levels in
release 1.0's outlines. It takes the place of the 137 MHz block without a
change at the chip. Both levels passed the sign-off command in run 10. The
items that differ for chip integration are given in
the following table.

=================  ==========================  ================================
Item               Release 1.0, revision 2     160 MHz grade
=================  ==========================  ================================
Core clock         7.299 ns (137 MHz)          6.25 ns (160 MHz)
``clk``
Liberty views      Written at 7.299 ns         Written from the grade's
                                               constraints at 6.25 ns
Port timing        Run 07 (sections 3 and 6)   Run 10, given below
Workload power     185.7 mW                    217.4 mW, 17% more
Hand-off views     ``build/handoff``,          ``build/handoff_160``, from
                   ``build/handoff_eco1``      ``make handoff-160``, with the
                                               grade in the manifest
=================  ==========================  ================================

The port budgets of section 6 stay as they are in ns, and the block meets
them at 6.25 ns. The mean clock arrival at the block's port registers, which
the chip's clock tree must match as in section 3, is given in the following
table for run 10, in ns. These figures come from the sign-off command.

=========  ==============================  ======  ======
Clock      Port registers                  Slow    Fast
=========  ==============================  ======  ======
``clk``    299 (cluster and segment)       3.252   1.466
``pclk``   67 (APB)                        3.119   1.303
``tck``    21 (TAP and scan)               3.808   1.609
=========  ==============================  ======  ======

The insertion from ``clk`` reaches 3.544 ns at the slow corner and the skew
across the hierarchy 0.369 ns, against the limits of 5.1 ns and 0.7 ns.
Inside the block every port path meets its budget with the slack given in
the following table, in ns, for run 10 in functional mode. The figures come
from the layout tool's timer with extracted wires, as in section 6, and the
sign-off command's worst output path (``seg_tdata[7]``, +0.582 ns at the
slow corner) agrees with them within 0.06 ns.

=================  ===========  ===========  ===========  ===========
Ports              Setup slow   Hold slow    Setup fast   Hold fast
=================  ===========  ===========  ===========  ===========
Cluster inputs     +1.320       +0.500       +2.448       +0.123
``clu*_ready``     +1.763       +0.523       +2.595       +0.205
``seg_tready``     +0.807       +0.691       +1.760       +0.239
Segment outputs    +0.528       +0.436       +1.621       +0.158
APB inputs         +9.236       +0.376       +10.170      +0.116
APB outputs        +9.291       +0.694       +10.230      +0.242
``tms``, ``tdi``   +25.453      +0.967       +26.914      +0.318
``tdo``            +2.010       +25.567      +2.459       +25.210
=================  ===========  ===========  ===========  ===========

The block draws 217.4 mW at workload power in run 10, and each level stays
within the IR-drop budgets of section 5 (Slough-TSF specification, section
10.7). The supply network must be sized for that power.

Everything else is as for revision 2. The outline, pins, pin order, supply
taps, layers (section 8), resets (section 4) and test modes (section 7) are
those of release 1.0, and each scan chain holds 2,517 flops. ID and IDCODE
are those of revision 2 (section 10), so software and a board's JTAG
description cannot tell the grade from revision 2 by reading them, and only
the hand-off manifest names the grade. A BIST run takes the same 5,120
``clk`` cycles, about 32 us at 6.25 ns. Each slice ``scan_out`` leaves
through the output buffer that placement puts on every port, in the grade
as in release 1.0.

The open items of the grade are those of section 9 on the mutants, the
Liberty views, the budget reference in the SDC and the constant slice
outputs, the late record of section 10, and those given in the following
table.

=====================================  ======================================
Item                                   Figure and reason
=====================================  ======================================
Recommended TopMetal2 spacing          Release 1.0's grid with 3 um is kept.
(TM2.bR)                               Of three grids with 5 um, two raised
                                       the spread-load drop on VDD to 0.870%
                                       and 0.897% and one took 35% TopMetal2
                                       per rail against 40%, and the ring
                                       would need 31 um of the 30.24 um
                                       margin
Top IR drop under a spread load        0.758% on VDD and 0.635% on VSS (run
                                       10) by the own solution with each
                                       slice's load spread along its straps,
                                       against 0.624% from the sign-off
                                       command and a budget of 0.8%. Not a
                                       sign-off figure
=====================================  ======================================

12. Low-power build
===================

The low-power build (Slough-TSF specification, section 11) is revision 2's
function at 137 MHz with a power patch of clock gates, laid out anew at
both levels in release 1.0's outlines, pins, pin order and supply taps. It
takes the place of the 137 MHz block without a change at the chip. Both
levels passed the sign-off command in run 13 and in the release run of
release 1.3 (run 14). The items that differ for chip integration are given
in the following table.

=================  ==========================  ================================
Item               Revision 2                  Low-power build
=================  ==========================  ================================
Workload power     185.65 mW, 11,667 nJ        166.08 mW, 10,437 nJ, 10.5%
and energy                                     less
Clock gates        49 at the top, 42 in each   70 at the top, 143 in each
                   slice                       slice
Port timing        Run 07 (sections 3 and 6)   Run 13, given below
Hand-off views     ``build/handoff_eco1``      ``build/handoff_lp``, from
                                               ``make handoff-lp``, with the
                                               build in the manifest
=================  ==========================  ================================

The port budgets of section 6 and the constraints are release 1.0's. The
mean clock arrival at the block's port registers, which the chip's clock
tree must match as in section 3, is given in the following table for run
13, in ns. These figures come from the sign-off command.

=========  ==============================  ======  ======
Clock      Port registers                  Slow    Fast
=========  ==============================  ======  ======
``clk``    Cluster and segment             3.394   1.498
``pclk``   APB                             3.361   1.476
``tck``    TAP and scan                    3.955   1.637
=========  ==============================  ======  ======

The insertion from ``clk`` reaches 3.749 ns at the slow corner and the skew
across the hierarchy 0.491 ns, against the limits of 5.1 ns and 0.7 ns.
The worst output path has +1.870 ns of setup at the slow corner
(``seg_tdata[9]``) and the worst output hold +0.095 ns at the fast corner
(``prdata[31]``), from the sign-off command.

The block draws 166.08 mW at workload power in run 13, and each level stays
within the IR-drop budgets of section 5.

Everything else is as for revision 2. The outline, pins, pin order, supply
taps, layers (section 8), resets (section 4) and test modes (section 7) are
those of release 1.0, and each scan chain holds 2,519 flops. The new gates
take the scan enable on their test pins, so shift mode clocks every flop as
before. ID and IDCODE are those of revision 2 (section 10), so software and
a board's JTAG description cannot tell the build from revision 2 by
reading them, and only the hand-off manifest names the build.

The open items of the build are those of section 9 on the mutants, the
Liberty views, the budget reference in the SDC and the constant slice
outputs, the late record of section 10, and those given in the following
table.

=====================================  ======================================
Item                                   Figure and reason
=====================================  ======================================
Slice setup slack                      +0.416 ns at the slow corner, against
                                       +0.916 ns in revision 2. Buffer
                                       recovery alone gave away 0.73 ns
                                       for 0.06 mW (run 13, section 3)
Mutants by the design's own bench      26 of 30 at each level, against 27
                                       in release 1.1, with every survivor
                                       of the new gating checked at its gate
                                       or proved equal (run 13, section 5)
=====================================  ======================================
