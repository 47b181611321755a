..  ==========================================================================
..  02_slice_backend.rst
..  Slice from placement to a filled GDS and its first full sign-off
..  ==========================================================================

==========================================================
Run 02: slice back end and first full sign-off of the slice
==========================================================

1. What was run
===============

The slice at six lanes (21,905 cells) was taken from synthesis through
floorplan, placement, spare clusters, scan stitch, clock tree, global route,
antenna repair, decap, detailed route, metal fill and the GDS merge with
``make gds-slice abstract-slice``, and then signed off in full with
``signoff run signoff/tsf_slice.toml``. The east column was widened to
367 um so that the top comes out at 3:1 (run 01 gave 2.6:1).

2. Results by stage
===================

The figures of each stage are given in the following table. Setup is at the
slow corner and hold at the fast corner.

=====================  ===========  ==========  =================  ===========================
Stage                  Setup (ns)   Hold (ns)   Clock (ns, slow)   Other
=====================  ===========  ==========  =================  ===========================
Floorplan              n/a          n/a         n/a                1,166.40 x 1,360.80 um die,
                                                                   52.0% utilization
Placement              +0.808       n/a         ideal              10 edges over reserve
Clock tree, repair     +1.116       +0.081      0.957 to 1.753     740 tree, 227 hold buffers
Global route, repair   +0.893       +0.080      0.949 to 1.815     20 edges over reserve
Routed, extracted      +0.786       -0.001      0.829 to 1.620     0 DRC, 0 antenna
Final, with fill       +0.682       +0.034      0.877 to 1.698     865,970 um2 cells, 56%
=====================  ===========  ==========  =================  ===========================

The routed hold figure includes the extra margin that repair gave the SRAM
clock pins. Hold into the SRAMs is 0.154 ns or more.

3. Sign-off
===========

The full run ended ``SIGNOFF FAIL`` with 26 checks passed. DRC (862 rules
with density), LVS, routing, antennas, the grid, IR drop, timing in all
three modes and corners, clocks and electrical rules passed::

    drc    pass  ran 862 KLayout rules, density
    lvs    pass  0 macros differ from their own GDS files
    ir     pass  drop/VDD 0.21617 % (at most 0.8), 2.59 mV
    slack  pass  setup/func/slow_1p08V_125C 0.881 ns (at least 0)
    clocks pass  port_skew/func/slow_1p08V_125C/clk 0.12234 ns (at most 0.5)

Three checks failed, all on the bench side::

    gatesim  fail   BENCH FAIL workload: clu_ready 1111 during core reset (at 0)
    mutants  error  run test=apb ... does not pass on the RTL as Yosys reads it
    record   error  runs/signoff.csv has no row for tsf_slice

The gate-level runs start every flop at one, and the testbench judged
``clu_ready`` before reset had acted. The ``apb`` case was generated before
the join rule of the Slough-TSF specification, section 5.1, and the RTL now
follows that rule. Both are testbench and case fixes. The record needs a
recorded run.

An earlier run of the same level, before metal fill, failed DRC on 28
density markers (M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c, TM2.c). Fill on
Metal2 to TopMetal2 removed them. TopMetal2 fill keeps 40 um clear of the
north and south edges, where the top's joints land.

4. Figures for the targets
==========================

The target figures of this run are given in the following table.

=======================================  ==============  ==========
Figure                                   Measured        Limit
=======================================  ==============  ==========
Clock insertion inside the slice (slow)  1.50 ns         1.8 ns
Clock skew, port skew                    0.189, 0.122    0.5 ns
Static IR drop at workload power (VDD)   0.216%          0.8%
Decap share of free row area             94.1%           60%
Farthest flop from a spare cluster       111.9 um        120 um
Power at the workload                    43.2 mW         n/a
=======================================  ==============  ==========

5. Not checked
==============

Global routing finished with 20 gcell edges over their reserved capacity
(none short of physical tracks); detailed routing closed them with no
violation. The layout picture is ``02_slice_final.png``.
