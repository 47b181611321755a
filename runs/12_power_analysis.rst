..  ==========================================================================
..  12_power_analysis.rst
..  Workload power of release 1.2 by kind, unit and register
..  ==========================================================================

=========================================
Run 12: power analysis of release 1.2
=========================================

1. What was run
===============

The low-power build must take at least 8% less power and energy than the
137 MHz part on the sustained workload, which leaves 39.0 mW and 2,452 nJ
for the slice (release 1.2: 42.42 mW and 2,666 nJ) and 170.8 mW and
10,733 nJ for the top (185.65 mW and 11,667 nJ). Before a measure was
chosen, release 1.2's workload power was broken down with ``make
power-analysis`` on release 1.2's build, with the four ``POWER_*``
variables set to its sign-off folders and final layouts.

``power/breakdown.py`` reads the per-instance power of the sign-off's power
check (func mode, typical corner, the bench's ``workload`` run from 143.5 to
62,989.2 ns) and the final netlist. It traces every clock pin back through
the clock buffers to a clock gate or a clock port. The sums equal the
reports' ``power_mw`` to the last digit, 42.421 mW for the slice and
185.650 mW for the top. The top's figures are those of release 1.0's top,
whose layout revision 2 changes in metal only. The top's table gives each
slice 0 W, and the sign-off counts each with its own 42.42 mW, as the
breakdown does.

``power/hold_share.py`` reads a simulation of the locked bench's
``workload`` run on revision 2's sources, with a probe
(``power/tsf_power_probe.sv``) bound into the bench from its own file. The
probe writes, for every clock edge, the load condition or stage valid of
each register group of slice 0 and of the top's own logic, whether the
group's value changed, and every SRAM access of slice 0. The run passed
(``BENCH PASS``, throughput 100.00%) and 8,609 clock edges fell between
``workload_start_ns`` and ``workload_end_ns``.

The kinds are defined as follows. Clock tree buffers are the buffers,
delay cells and muxes on a clock path, found by the trace. Hold cells are
the layout's hold buffers and the top's crossing delay cells. Repair
buffers are the buffers and inverters that the layout put on signal nets
(repair, fanout, slew, port and distribution buffers). Among them are the
repair's 2,729 buffers (0.88 mW) and its 1,843 inverters. A logic cell goes to the
unit of the nearest register or macro that it feeds, a clock buffer to the
unit of all the sinks below it, and a clock buffer above sinks of several
units to the clock trunk.

2. Slice
========

2.1 By kind
-----------

The slice's power by kind is given in the following table.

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
Fill, decap, tie    61,233  0.035      0.1%
Total               89,696  42.421     100%
==================  ======  =========  =====

2.2 By unit
-----------

The slice's power by unit and kind is given in the following table, in mW.
A wrapper's unit holds its macro, its read-data registers and the buffers
on the macro's inputs.

===================  ======  ======  =====  =====  =====  ======  =====  ======
Unit                 SRAM    Flops   Clock  Gates  Hold   Repair  Logic  Total
===================  ======  ======  =====  =====  =====  ======  =====  ======
``u_search``         -       5.203   1.065  0.064  0.013  1.286   2.041  9.673
``u_bank1``          4.788   0.398   -      -      0.128  0.113   0.037  5.464
``u_bank0``          4.790   0.411   -      -      0.014  0.012   0.004  5.230
``u_bucket1``        4.328   0.253   0.000  0.002  0.089  0.294   0.052  5.018
``u_bucket0``        4.327   0.260   0.000  0.002  0.021  0.034   0.013  4.657
``u_fit``            -       3.045   0.379  -      0.004  0.067   0.310  3.805
``u_cand_table``     -       2.048   0.731  0.038  0.019  0.120   0.079  3.035
Clock trunk          -       -       2.560  -      -      -       -      2.560
``u_emitter``        -       0.957   0.044  0.019  0.002  0.087   0.094  1.202
``u_bucket_writer``  -       0.854   0.075  -      0.032  0.071   0.020  1.052
Spares               -       0.409   -      -      0.002  0.008   0.000  0.419
``u_bist``           -       0.234   -      -      0.000  0.002   0.014  0.251
Other                -       0.018   -      -      -      0.000   0.001  0.054
===================  ======  ======  =====  =====  =====  ======  =====  ======

Other holds the reset synchronizer, the slice's own ``idle`` register and
the fill and decap cells (0.035 mW). The search's logic and repair buffers
(3.3 mW together) are the largest item outside the SRAMs and the clock,
and this run does not break them down further.

2.3 By register group
---------------------

The ten register groups of the slice that take the most power are given in
the following table. A group is a register's RTL name without its bit and
generate indices.

===============================================  =====  =====  =======  ===========
Group                                            Flops  mW     uW/flop  Clocking
===============================================  =====  =====  =======  ===========
``u_search.g_window[*].g_entry[*].entry_word``   656    1.402  2.14     gated
``u_cand_table.g_buffer[*].entry_word``          420    0.606  1.44     gated
``u_cand_table.g_slot[*].matched_row``           512    0.572  1.12     gated
``u_cand_table.g_slot[*].enough_row``            512    0.564  1.10     gated
``u_search.s2_te``                               78     0.518  6.65     gated
``u_search.s2_xe``                               78     0.503  6.45     gated
``u_fit.s8_state``                               64     0.466  7.29     every cycle
``u_bank0.dout_q``                               64     0.411  6.41     every cycle
Spare flops                                      68     0.409  6.01     every cycle
``u_bank1.dout_q``                               64     0.398  6.22     every cycle
===============================================  =====  =====  =======  ===========

The flops by the way they are clocked are given in the following table. A
load condition without a gate is a synthesized ``$_DFFE_`` register.

===========================  =====  ======
Clocking                     Flops  mW
===========================  =====  ======
Behind a clock gate          3,088  6.088
Load condition, no gate      278    1.644
Every cycle, no gate         935    6.359
===========================  =====  ======

Of the SRAM read-data registers, 192 load every cycle (1.304 mW). Port A's
64 (``a_dout_q``) are already behind a gate that opens only in bist mode
(0.017 mW). A flop that is clocked and holds takes about 5.9 uW, as the
BIST collar's 39 flops show (5.82 to 6.05 uW, 0.235 mW in all).

The last buffer before each sink is given in the following table. A
free-running leaf takes 13.59 uW, or 1.72 uW for each sink.

=============  ======  =====  =====  =======  =======
Leaves         Number  Sinks  mW     uW/leaf  uW/sink
=============  ======  =====  =====  =======  =======
Below a gate   435     3,088  1.075  2.47     0.35
Free-running   155     1,225  2.107  13.59    1.72
=============  ======  =====  =====  =======  =======

3. Top's own logic
==================

The top's power by kind is given in the following table. The four slices
count at 42.421 mW each, and the top's own logic takes 15.964 mW.

==================  ======  =========  =====
Kind                Cells   Power, mW  Share
==================  ======  =========  =====
Slices              4       169.686    91.4%
Flops               2,949   8.675      4.7%
Clock tree buffers  711     5.904      3.2%
Clock gates         49      0.170      0.1%
Hold cells          881     0.190      0.1%
Repair buffers      3,054   0.476      0.3%
Other logic         6,081   0.510      0.3%
Fill, decap, tie    57,425  0.039      0.0%
Total               71,154  185.650    100%
==================  ======  =========  =====

The top's own logic by unit and kind is given in the following table, in
mW. The clock trunk and H holds every clock buffer above a slice's clock
pin or above the sinks of several units, and Other holds the two reset
synchronizers and the fill and decap cells (0.039 mW).

=====================  =====  =====  =====  =====  ======  =====  =====
Unit                   Flops  Clock  Gates  Hold   Repair  Logic  Total
=====================  =====  =====  =====  =====  ======  =====  =====
``u_distributor``      5.374  1.409  0.098  0.187  0.427   0.491  7.984
Clock trunk and H      -      3.357  -      -      -       -      3.357
``u_merger``           1.178  0.335  0.017  0.000  0.014   0.006  1.550
``u_apb_regs``         0.919  0.493  0.053  0.001  0.013   0.013  1.492
``u_mbist``            0.482  0.049  0.002  0.000  0.018   0.000  0.552
Spares                 0.437  0.107  -      0.002  0.000   0.000  0.546
``u_apb_bridge``       0.160  0.063  0.001  0.000  0.000   0.000  0.224
``u_tap``              0.109  0.091  -      0.000  0.005   0.000  0.205
Other                  0.016  -      -      -      0.000   0.000  0.055
=====================  =====  =====  =====  =====  ======  =====  =====

The ten register groups of the top that take the most power are given in
the following table.

==================================================================  =====  =====  =======  ===============
Group                                                               Flops  mW     uW/flop  Clocking
==================================================================  =====  =====  =======  ===============
``u_distributor.g_sector[*].u_stage.g_entry[*].entry_word``         640    1.766  2.76     gated
``u_distributor.g_sector[*].u_stage.word``                          160    1.180  7.38     every cycle
``u_distributor.g_sector[*].u_stage.clu_data``                      160    1.011  6.32     gated
``u_apb_regs.g_counter[*].u_counter.count``                         448    0.556  1.24     gated
Spare flops                                                         72     0.435  6.04     every cycle
``u_distributor.g_sector[*].u_stage.previous_position``             60     0.373  6.22     load, no gate
``u_merger.next_record``                                            64     0.314  4.91     load, no gate
``u_merger.hold_record``                                            64     0.314  4.90     every cycle
``u_merger.first_window``                                           32     0.190  5.94     load, no gate
``u_distributor.g_sector[*].u_stage.last_window``                   32     0.157  4.92     load, no gate
==================================================================  =====  =====  =======  ===============

The top has 1,947 flops behind a gate (3.355 mW), 387 with a load condition
and no gate (2.066 mW) and 615 clocked every cycle (3.255 mW). Its 147
free-running leaves take 14.76 uW each. Flops of the APB and TAP domains
take 2.15 uW and 0.87 uW when they hold, at their slower clocks.

4. Hold shares
==============

The shares of the groups that have a load condition and no gate are given
in the following table, as a share of the workload's clock edges with the
condition low. Every such group of the slice and of the top's distributor
and merger is listed with 0.02 mW or more, and ``u_distributor...`` stands
for ``u_distributor.g_sector[*].u_stage``.

================================================================  =====  =====  ========
Group                                                             Flops  mW     Load low
================================================================  =====  =====  ========
``u_bucket_writer.slot_count``                                    32     0.193  82.1%
``u_bucket_writer.slot_written``                                  32     0.190  81.0%
``u_bucket_writer.slot_row``                                      28     0.137  98.9%
``u_bucket_writer.slot_used``                                     4      0.020  97.7%
``u_search.window_last_pad``                                      16     0.133  29.5%
``u_search.window_head``, ``window_tail``                         32     0.230  0.0%
``u_search.window_count``                                         16     0.095  95.5%
``u_search.win_pad``                                              8      0.059  0.0%
``u_search.due_limit``                                            8      0.038  81.3%
``u_search.current_row``                                          7      0.032  95.5%
``u_emitter.segment_count``                                       16     0.094  99.4%
``u_emitter.scan_from``                                           8      0.047  94.9%
``u_emitter.queue_tail``, ``queue_head``                          14     0.082  100.0%
``u_emitter.marker_window``, ``marker_leave``, ``marker_start``   10     0.048  100.0%
``u_emitter.current_slot``, ``current_row``                       9      0.041  95.5%
``u_emitter.window_number``                                       8      0.037  100.0%
``u_emitter.candidate_rank``                                      7      0.032  99.4%
``u_distributor...previous_position``                             60     0.373  28.6%
``u_distributor...last_window``, ``join_window``                  64     0.305  100.0%
``u_distributor...write_pointer``                                 8      0.081  0.0%
``u_distributor...kill_state``                                    8      0.050  100.0%
``u_distributor...active``, ``slice_joined``                      8      0.050  100.0%
``u_distributor...have_previous``, ``clu_pend``                   8      0.048  28.6%
``u_merger.next_record``                                          64     0.314  0.0%
``u_merger.first_window``                                         32     0.190  100.0%
``u_merger.segment_count``                                        16     0.094  97.7%
``u_merger.done``, ``leaving``                                    8      0.046  99.9%
``u_merger.current_window``                                       8      0.037  100.0%
================================================================  =====  =====  ========

``window_head``, ``window_tail`` and ``win_pad`` load on almost every edge
but keep their value on 29.2%, 29.3% and 42.6% of them, so only a new
condition could gate them. ``u_merger.next_record`` holds only when the
output stalls, yet its stage is empty on 97.7% of the edges. The register
map's and the BIST controller's groups were judged by their values alone,
which stayed unchanged on 99.8% and 100.0% of the edges. That bounds the
share with the condition low from above.

The shares of the groups that load every cycle are given in the following
table. Valid low is the share of edges at which the stage before was empty,
or, for the SRAM read data, at which the macro did not read on the edge
before. Same is the share at which the value did not change.

=============================================================  =====  =====  =========  =====
Group                                                          Flops  mW     Valid low  Same
=============================================================  =====  =====  =========  =====
``u_fit.s5_*`` (stage 5 data)                                  37     0.271  28.6%      28.4%
``u_fit.s6_*`` (stage 6 data)                                  136    0.923  28.6%      28.4%
``u_fit.s7_*`` (stage 7 data)                                  154    1.059  28.6%      28.4%
``u_fit.s8_*`` (stage 8 data)                                  105    0.766  28.6%      28.4%
``u_search.read_*`` (refill tags, on the read)                 34     0.250  29.5%      24.9%
``u_search.land_*`` (refill tags, on the landing)              34     0.260  29.5%      24.9%
``u_bank0.dout_q``                                             64     0.411  64.3%      63.9%
``u_bank1.dout_q``                                             64     0.398  64.3%      63.6%
``u_bucket0.b_dout_q``                                         32     0.249  29.5%      29.1%
``u_bucket1.b_dout_q``                                         32     0.246  29.5%      29.1%
``u_bist`` (the collar)                                        39     0.235  100.0%     100.0%
``u_bucket_writer.head_data``, ``marker_data``                 38     0.278  1.0%       28.6%
``u_emitter.read_row``, ``read_bank``                          8      0.038  99.4%      95.6%
``u_emitter.format_row``, ``format_bank``                      8      0.036  99.4%      95.6%
``u_distributor...word``                                       160    1.180  28.6%      28.6%
``u_distributor...merge_previous``                             32     0.152  n/a        100.0%
``u_merger.hold_record``                                       64     0.314  97.6%      64.7%
=============================================================  =====  =====  =========  =====

Clusters fill the slice's pipeline on 71.4% of the edges, so each fit stage
is empty on 28.6%. The fit stages and the read-data registers rarely change
while empty, so gating them saves their clock pins and leaves and hardly any
data toggles. The merger's ``hold_record`` changes on 33.0% of the edges
while its stage is empty. The port register of the slice
(``head_data``) is needed whenever the distributor shows a word, which is
99.0% of the edges, and the slice cannot see when that word changes.

5. SRAM accesses
================

The accesses of slice 0's four macros in the workload are given in the
following table. A bucket writes on port A and reads on port B, and a bank
uses port A for both. The access power is the count times the typical
Liberty's energy over the workload's 62.84 us, and the sign-off power is
the sign-off's own figure of the macro.

=============  =====  ======  =====  ======  ============  ======  ========
Macro          Reads  Writes  Read   Write   Unused reads  Access  Sign-off
=============  =====  ======  =====  ======  ============  ======  ========
``u_bank0``    3,072  3,072   35.7%  35.7%   0             5.53    4.79
``u_bank1``    3,072  3,072   35.7%  35.7%   0             5.53    4.79
``u_bucket0``  6,072  3,072   70.5%  35.7%   0             4.15    4.33
``u_bucket1``  6,072  3,072   70.5%  35.7%   0             4.15    4.33
=============  =====  ======  =====  ======  ============  ======  ========

Every bank read is a state read of a matched cluster (6,096) or an
emitter read of an ended candidate (48), and each of them is used. No
cluster read a state that the bank had just read for another cluster. Every
refill read landed in a window entry that a stored cluster then compared,
so no bucket read is thrown away and the unused-read energy is 0 nJ. Each
hit is read twice, once for row ``r - 1`` and once for ``r - 2``, since the
queues hold only eight hits of each row.

The typical Liberty gives 49.63 pJ a read and 63.44 pJ a write on the
bank, 26.01 pJ a read and 33.45 pJ a write on the bucket, and 0.30 to
0.50 pJ for an edge on which a port is not enabled, according to the tie of
its ``WEN`` and ``REN`` pins. Idle edges cost 12 uW on a bank, 44 uW on
port A of a bucket and 12 uW on port B, or 0.14 mW a slice.

The sign-off's bank figure is lower than the access count because it takes
the static probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN`` (0.714,
0.357 and 0.643) as independent. Their product gives 32.5 pJ an edge, where
the accesses take 40.4 pJ. For the buckets the write and read pins are
tied, so both agree. A tie of ``WEN`` or ``REN`` to the memory enable
saves the idle edges only (0.14 mW a slice). However, the sign-off figure
would fall by about 1.0 mW for each bank, 1.1 mW for each bucket's port A
and 0.7 mW for each port B, 5.6 mW a slice in all, because the product
then undercounts the accesses. Such a change must be judged by the access
count, not by the sign-off figure.

6. Candidates
=============

Each saving is an estimate. A flop saves its clock pin (5.9 uW, or its own
figure if lower) on the edges at which the gate is closed, and a free-running
leaf (13.59 uW in the slice, 14.76 uW at the top) for every eight flops
taken off the free-running tree. The data toggles of loads that nothing
uses are added, and each new gate costs 3 uW. The fewer enable muxes of the
``$_DFFE_`` registers and any change in the tree above the leaves are not
counted. The measures are given in the following table, ranked within each
level, in uW for one slice and for the top's own logic.

==============================================================  =====  =====  =====  ======
Measure                                                         Level  Flops  Gates  Saving
==============================================================  =====  =====  =====  ======
Gate the registers with a load condition (24 groups)            slice  231    39     1,335
Gate fit stages 5 to 8 on the valid of the stage before         slice  432    4      929
Gate the read-data registers on the last edge's read            slice  192    4      758
Gate the BIST collar outside bist mode                          slice  39     1      293
Gate the refill tags on their valids                            slice  68     4      147
Gate the emitter's read and format rows                         slice  16     2      95
Gate two counters and ``window_next`` on a change (bounds)      slice  54     5      78
All of the slice                                                slice  1,032  59     3,636
Gate ``u_merger.hold_record`` and ``next_record`` on valids     top    128    2      838
Gate the distributor's registers with a load condition          top    140    20     620
Gate the merger's registers with a load condition               top    64     10     451
Gate the distributor's port register ``word``                   top    160    4      357
Gate the register map, BIST controller and others (bounds)      top    147    11     867
All of the top's own logic                                      top    639    47     3,133
==============================================================  =====  =====  =====  ======

The bounds, listed last at each level, are groups judged by their values
alone. At the top they are the register map, the BIST controller,
``merge_previous`` and the merger's input counts.
Of the slice's 31 probed groups with a load condition (all its 278 such
flops), the 24 with a positive figure are counted.

The largest single groups are given in the following table, from the
same estimate.

=========================================================  =====  =====  ======  =====  ======
Group                                                      Level  Flops  Closed  Gates  Saving
=========================================================  =====  =====  ======  =====  ======
``u_merger.next_record``                                   top    64     97.7%   1      419
``u_merger.hold_record``                                   top    64     97.6%   1      419
``u_distributor...last_window``, ``join_window``           top    64     100.0%  4      411
``u_mbist`` (registers with a load condition, bound)       top    49     100.0%  1      377
``u_distributor...word``                                   top    160    28.6%   4      357
``u_fit.s7_*``                                             slice  154    28.6%   1      333
``u_bank0.dout_q``, ``u_bank1.dout_q``, each               slice  64     64.3%   1      310
``u_bist``                                                 slice  39     100.0%  1      293
``u_fit.s6_*``                                             slice  136    28.6%   1      293
``u_merger.first_window``                                  top    32     100.0%  4      236
``u_fit.s8_*``                                             slice  105    28.6%   1      226
``u_bucket_writer.slot_count``                             slice  32     82.1%   4      188
``u_bucket_writer.slot_written``                           slice  32     81.0%   4      185
``u_bucket_writer.slot_row``                               slice  28     98.9%   4      171
``u_distributor...previous_position``                      top    60     28.6%   4      121
``u_emitter.segment_count``                                slice  16     99.4%   1      117
``u_search.window_count``                                  slice  16     95.5%   2      110
=========================================================  =====  =====  ======  =====  ======

The slice needs 3.42 mW less power (8.1% of 42.42 mW), and all its
candidates together give an estimated 3.64 mW, so clock gating alone leaves
a margin of 0.22 mW at best. The top needs 14.85 mW less, which the four
slices' 14.54 mW and the top's own 3.13 mW (2.27 mW without the bounds)
cover. The spare flops (0.41 mW in the slice, 0.44 mW at the top) stay
clocked. The search's logic and repair buffers (3.3 mW) and the clock
trunk (2.56 mW in the slice, 3.36 mW at the top) are the next places to
look.

7. Estimates and what went unchecked
====================================

Every SRAM figure rests on the kit's typical Liberty views of the macros,
which are abstract, and the sign-off's SRAM power rests on the same views.
The sign-off figures that section 5 gives for tied ``WEN`` and ``REN`` pins
were worked out by hand from the static probabilities of the sign-off's
activity, and no sign-off run has checked them.
The savings of section 6 are estimates from the per-instance power and the
RTL shares, not from a layout. Shares come from an RTL simulation of slice
0 and of the top's distributor and merger. The other slices run the same
kind of stream and were not probed. The register map and the BIST
controller were judged by their values, and the 26 flops of the APB and
TAP domains with a load condition (0.027 mW) were not probed, since the
probe samples the core clock only. The load conditions of the probe are
written from the RTL and take the form that synthesis gives a ``$_DFFE_``
register. They are not read from the netlist. The gate-level run's glitch
power is left out of the sign-off figure, as its report notes.
