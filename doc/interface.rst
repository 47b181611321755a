..  ==========================================================================
..  interface.rst
..  Slough-TSF ports, registers and shared resources
..  ==========================================================================

==========================
Slough-TSF interface
==========================

1. Overview
===========

Slough-TSF has four cluster streams on its north edge, one segment stream on
its south edge, an APB slave and a TAP on its west edge and the core clock at
its southwest corner. Formats and function are given in the Slough-TSF
specification, sections 2 to 6. All ports are active high unless their name
ends in ``_n``.

2. Top-level ports
==================

The ports of ``tsf_top`` are given in the following table. Every port is
registered within one cell of its pin.

===================  =====  ======  ========  ===============================
Port                 Dir    Width   Clock     Function
===================  =====  ======  ========  ===============================
clk                  in     1       clk       Core clock, southwest corner
rst_n                in     1       async     Core reset
clu0_data ...        in     40      clk       Cluster word of sector 0 to 3
clu3_data
clu0_valid ...       in     1       clk       Cluster word valid
clu0_ready ...       out    1       clk       Cluster word accepted
seg_tdata            out    64      clk       Record
seg_tvalid           out    1       clk       Record valid
seg_tready           in     1       clk       Record accepted
seg_tlast            out    1       clk       Window-end record of the merger
pclk                 in     1       pclk      APB clock
presetn              in     1       async     APB reset
paddr                in     12      pclk      APB address (byte address)
psel                 in     1       pclk      APB select
penable              in     1       pclk      APB enable
pwrite               in     1       pclk      APB write
pwdata               in     32      pclk      APB write data
prdata               out    32      pclk      APB read data
pready               out    1       pclk      APB ready
pslverr              out    1       pclk      APB error
tck                  in     1       tck       Test clock
trst_n               in     1       tck       TAP reset, asserted
                                              asynchronously, released
                                              against ``tck``
tms                  in     1       tck       TAP mode select
tdi                  in     1       tck       TAP data in
tdo                  out    1       tck       TAP data out (falling edge)
scan_in              in     8       tck       Scan chain inputs
scan_out             out    8       tck       Scan chain outputs
scan_en              in     1       static    Scan shift enable
test_mode            in     1       static    Test mode, selects tck as the
                                              core and APB clock
===================  =====  ======  ========  ===============================

The cluster and segment streams follow the valid and ready rules of
AXI4-Stream. A word is transferred in a cycle in which both are high, and a
word offered with ``ready`` low is held unchanged until it is taken.

3. Slice ports
==============

The ports of ``tsf_slice`` are given in the following table, with the edge
on which each lies. Every slice port is driven by a register and captured by
a register, with at most buffers between.

=================  =====  =====  =====  ====================================
Port               Dir    Width  Edge   Function
=================  =====  =====  =====  ====================================
clk                in     1      south  Core clock (``tck`` in shift)
rst_n              in     1      south  Core reset, synchronized inside
scan_en            in     1      south  Scan shift enable
test_mode          in     1      south  Test mode
scan_in            in     8      west   Scan chain inputs
scan_out           out    8      east   Scan chain outputs
clu_data           in     40     north  Distributor's head word
clu_pend           in     1      north  Head word present
clu_valid          in     1      north  Head word offered
clu_ready          out    1      north  Offered word accepted
win_open           out    1      north  Clusters of ``win_row`` may be
                                        offered
win_row            out    7      north  Row that is open
win_pad            out    8      north  Highest pad that may be offered
win_mark           out    1      north  A marker may be offered
seg_data           out    64     south  Slice record
seg_valid          out    1      south  Slice record valid
seg_ready          in     1      south  Slice record accepted
cfg_min_hits       in     4      south  Hits for a segment
cfg_tol_x          in     7      south  Position tolerance, 1/8 pad
cfg_tol_t          in     7      south  Time tolerance, 1/2 time bin
evt_stored         out    1      south  A cluster was stored (pulse)
evt_dropped        out    1      south  A cluster found its row full
evt_segment        out    1      south  A segment record was queued
evt_window         out    1      south  An end record was queued
idle               out    1      south  No head word, no cluster, refill
                                        read, write or record in flight
                                        and the output queue empty
bist_en            in     1      south  BIST enable of the four SRAMs
bist_men           in     1      south  BIST operation valid
bist_wen           in     1      south  BIST write
bist_ren           in     1      south  BIST read, compared two cycles on
bist_portb         in     1      south  Operation on port B of the bucket
                                        SRAMs (candidate banks idle)
bist_data          in     1      south  Data background (word of all 0 or
                                        all 1)
bist_addr          in     8      south  BIST address
bist_fail          out    4      south  Sticky fail flags (bucket 0,
                                        bucket 1, bank 0, bank 1)
=================  =====  =====  =====  ====================================

The slice's ``seg_*`` stream follows the same valid and ready rules as the
top's streams. The rules for ``clu_*`` and ``win_*`` are given in the
Slough-TSF specification, section 4.1.

4. Registers
============

The APB registers are 32 bits wide at word addresses. Every register is in
the core domain, so every access takes the bridge's handshake, and
``pready`` is low until the core has answered. The map is given in the
following table.

=======  ===============  ======  ==========  ==================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==================================
0x000    ID               RO      section 7   Identification of the revision
0x004    CTRL             RW      0x0000000F  [3:0] sector enables
0x008    KILL             WO      0           [3:0] 1 forces a sector's window
                                              end and disables it (reads 0)
0x00C    CFG              RW      0x00101004  [3:0] min_hits, [14:8] tol_x,
                                              [22:16] tol_t
0x010    STATUS           RO      0           [3:0] sectors that forward
                                              clusters, from their start
                                              marker to their leave marker
                                              or ``KILL`` (0 after a core
                                              reset until then), [7:4]
                                              sectors in the merge, [8] BIST
                                              busy, [9] BIST done, [10] BIST
                                              pass, [11] cluster ports closed
                                              for BIST, from the request to
                                              the next core reset
0x014    BIST_FAIL        RO      0           [4s+i] fail flag of SRAM i of
                                              slice s
0x020    STORED0..3       RO      0           Clusters stored, sector s at
                                              0x020 + 4s
0x030    DROPPED0..3      RO      0           Clusters that found their row
                                              full
0x040    DISCARDED0..3    RO      0           Clusters and markers discarded
                                              (order, disabled sector, before
                                              the first marker, dropped by
                                              KILL or when the ports close
                                              for BIST), and start markers
                                              that the merger refuses
0x050    SEGMENTS0..3     RO      0           Segment records emitted by the
                                              slice
0x060    WINDOWS          RO      0           End records formed by the
                                              merger, counted up to two
                                              records before they are taken
                                              on ``seg_tdata``
0x064    LATE             RO      0           Segment records discarded by the
                                              merger (release 1.0 counts end
                                              records too, section 7)
=======  ===============  ======  ==========  ==================================

Bits not listed read 0, and writes to them have no effect. Counters are 32
bits and wrap. A write to a read-only register, or any access to an offset
not in the table, completes with ``pslverr`` and has no effect. Reads of
``KILL`` return 0. During and after BIST, ``STATUS[7:4]`` keep their meaning,
and the leave flag of an end record that BIST discards still takes its
sector out.

5. TAP
======

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that captures ``0001``. Test-Logic-Reset selects IDCODE, and
Update-IR loads the instruction on the falling edge of ``tck``. ``tdo``
changes on the falling edge of ``tck`` and is driven only in Shift-IR and
Shift-DR (it is 0 otherwise). The instructions are given in the following
table. Every other code selects BYPASS.

===========  =====  =====  ================================================
Instruction  Code   DR     Function
===========  =====  =====  ================================================
IDCODE       0001   32     Captures the revision's code (section 7)
BIST_CTRL    0010   1      Captures 0. Update-DR with 1 requests a BIST
                           run, on the falling edge of ``tck`` in
                           Update-DR
BIST_STATUS  0011   19     Captures [18] busy, [17] done, [16] pass,
                           [15:0] the fail flags of ``BIST_FAIL``
BYPASS       1111   1      Captures 0
===========  =====  =====  ================================================

A BIST request while a run is busy is ignored. ``done`` and ``pass`` hold
until the next core reset or the next run.

``BIST_STATUS`` captures a copy of the flags that a handshake between the
TAP and the core refreshes every six ``tck`` cycles, so a capture can lag
the flags by up to ten ``tck`` cycles. A core reset clears the flags at
once, and the copy follows only after the reset. For a core reset in
functional mode, the value captured at each rising edge of ``tck`` after
``rst_n`` rises is given in the following table. It holds under the clock
rule of a core reset in the Slough-TSF integration notes, section 4.

==================  ==============================================
Capture edge        ``BIST_STATUS`` shows
==================  ==============================================
First to fourth     The flags from before the reset
Fifth to tenth      Either
Eleventh and later  The cleared flags
==================  ==============================================

6. Shared resources
===================

Where two requests can meet on one address or resource, the outcome is given
in the following table.

==============================  =============================================
Requests                        Outcome
==============================  =============================================
Bucket write (port A) and       Never on one word in one cycle. The refill
refill read (port B)            reads a hit only after it is written.
State write and a state read    The read takes the bank, the write waits in
two rows back (bank hold)       the write buffer, and acceptance is held so
                                that the buffer never exceeds four writes.
Emitter read and pipeline       The pipeline and write buffer go first. The
access to a bank                emitter reads in a free cycle, and a row that
                                needs the slot waits for it.
Two clusters that extend one    Both extend it. Each state starts from the
hit                             same old state.
Records of several sectors      The order between sectors is free. Every
in one window                   segment of a window comes before the
                                window's end record.
APB access during core reset    Completes with ``pslverr``, no effect.
APB reset during a core write   The write lands whole or not at all.
Configuration write during a    Takes effect at the next window of each
window                          slice.
Enable change during a window   Takes effect at the sector's next marker.
BIST start during traffic       The ports close, the start waits for every
                                slice to be idle. The ports stay closed until
                                a core reset.
TAP and APB reads of BIST       Both read the same flags. Order is free.
status
A sector joins in the cycle in  The order is free. Its records of that window
which the merger closes the     are either merged or discarded as late
window that it joins with       records (``LATE``).
A start marker taken at the     The marker is judged against the window that
edge that puts the merger's     closes. It is discarded if it names an earlier
end record of a window on       first window, even when no sector is left in
``seg_tdata`` (``seg_tready``   the merge.
high)
APB access in the cycles        An access that starts less than 20 ``clk``
around a core reset's release   cycles plus 3 ``pclk`` cycles after ``rst_n``
                                rises may complete with ``pslverr`` and no
                                effect. A later one lands.
Core reset while a BIST         The order is free. The run either starts
request crosses from the TAP    after the reset or is lost.
TAP reset after an Update-DR    The order is free. The run either starts or
that requests BIST              is lost.
==============================  =============================================

7. Revisions
============

The revisions of ``tsf_top`` are given in the following table. The slice is
the same in release 1.0 and revision 2. The version field of IDCODE (bits
31:28) and the low byte of ID give the revision. The 512-entry derivative
has revision 2's function with rows of 256 hits (Slough-TSF specification,
section 12), and its part number in IDCODE (bits 27:12) and bits 15:8 of
ID tell it from the 128-entry part.

===========  ==========  ==========  =========================================
Revision     ID          IDCODE      Change
===========  ==========  ==========  =========================================
Release 1.0  0x54534601  0x1A5F0C9D  First release. ``LATE`` counts the
                                     segment and window-end records that the
                                     merger discards.
Revision 2   0x54534602  0x2A5F0C9D  ``LATE`` counts discarded segment
                                     records only. A late end record is still
                                     discarded, and its leave flag still
                                     takes its sector out of the merge, but
                                     it is not counted.
512-entry    0x54534402  0x2A5F1C9D  Revision 2's function with 256 hits a
derivative                           row and 512-word SRAMs. IDCODE has part
                                     number 0xA5F1 and version 2.
===========  ==========  ==========  =========================================

The system's software reads ``LATE`` as the number of segments lost at the
merge. End records carry no track data, so counting them made that figure
depend on window timing.

The derivative keeps every port, register and TAP instruction of revision
2. Its memory BIST runs over 512 words of every SRAM, twice revision 2's
256, so a run takes twice the cycles, and the slice's ``bist_addr`` port is
9 bits wide. The items that differ are given in the following table.

=========================  ==========  ====================
Item                       Revision 2  512-entry derivative
=========================  ==========  ====================
``ID``                     0x54534602  0x54534402
IDCODE                     0x2A5F0C9D  0x2A5F1C9D
Hits of a row slot         128         256
BIST words of each SRAM    256         512
Slice port ``bist_addr``   8 bits      9 bits
=========================  ==========  ====================
