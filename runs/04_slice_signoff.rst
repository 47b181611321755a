..  ==========================================================================
..  04_slice_signoff.rst
..  The slice's full sign-off run that passes
..  ==========================================================================

=================================
Run 04: the slice is signed off
=================================

1. What was run
===============

The slice was rebuilt from the committed RTL and flow with
``make gds-slice abstract-slice`` (47 s from synthesis to GDS and views)
and signed off in full with ``signoff run signoff/tsf_slice.toml --record``.
Its figures are in ``signoff.csv``.

2. Cause and fix since run 02
=============================

Run 02 failed three checks. The gate-level runs failed because the
testbench judged its ports before reset had acted at power-up, when every
flop starts at one. Every bench variable now has its value from time 0, and
each domain's checks start at its first clock edge in reset. The first run
on the rebuilt slice then failed only the general mutant draw::

    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    note: survivor 26 (all): rtl/tsf_search.sv:119: u_search.new_row stuck at 1
    note: survivor 28 (all): rtl/tsf_emitter.sv:191: '8'(index) >= scan_base' inverted
    note: survivor 29 (all): rtl/tsf_search.sv:774: u_search.s3_match[5] stuck at 0

Three new windows of the ``dense`` run catch these: a track that skips a row
and must pick its lower-scoring hit two rows back from the third lane, a
track that ends at rank 80 of a 100-cluster row, and a window that starts
long after a window ending at row 60. The design was not changed.

3. Result
=========

The run ended::

    PASS  mutants      2 of 2 items passed, 185 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tsf_slice: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

The main figures are given in the following table.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, slow               +0.881 ns
Hold slack, fast                +0.034 ns
Clock latency, skew             1.503 ns, 0.189 ns
Mutants, general and control    27 of 30, 19 of 20
Lines and branches covered      99.8%, 99.4%
Cells (synthesis)               21,901
Power at the workload           43.2 mW
Static IR drop (VDD)            0.216%
==============================  ==================

4. Not checked
==============

The three general survivors left are a window-limit bit whose only effect
is a cycle of offer delay, a register that is reloaded before any read, and
the BIST write enable, which with a fault-free memory model leaves every
read equal to its expectation. SRAM figures rest on the kit's abstract
macro views.
