..  ==========================================================================
..  README.rst
..  Revision 2 of the top as patches
..  ==========================================================================

==========================
Slough-TSF revision 2
==========================

1. Source
=========

Revision 2 changes how ``LATE`` counts, and the ID and IDCODE values, as
given in the Slough-TSF interface, section 7. Release 1.0 must stay
rebuildable from its own files, so ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` hold the release, and revision 2 is kept as patches against
them. ``make eco-source`` copies those four folders to
``build/tsf_top_eco1/source`` and applies the patches there, and
``designs/tsf_top_eco1.json`` reads the patched copy.

The patches are given in the following table, in the order in which they
are applied.

=================  ==========================================================
Patch              Contents
=================  ==========================================================
``rtl.patch``      The merger's count of late records, and ID and IDCODE
``model.patch``    The model's count and ID, joint starts in the case
                   generator, the ``late`` case and the model's own tests
``cases.patch``    Case files that the patched generator writes differently
                   or anew (made by ``model/gen_cases.py``, not by hand)
``tb.patch``       Expected ID and IDCODE, the case folder, the ``late`` run
                   and the balance of ``SEGMENTS0..3`` against ``LATE``
=================  ==========================================================

The RTL patch changes exactly three lines. No register is added, removed
or renamed, since the layout of revision 2 is compared with the patched RTL
register by register.

2. Checks
=========

Each hunk must apply with its whole context, so a patch with a reject or one
that needs fuzz stops ``make eco-source``. The patched generator then runs on
a copy of the patched model, and every ``.hex`` file that it writes must
equal the patched copy's, or the build stops.

``make model-eco1`` runs the patched model's tests, and ``make bench-eco1``
and ``make mutants-eco1`` run the testbench, coverage and mutants of
revision 2 through sign-off.

The ``late`` run joins sectors 1 to 3 in the cycle in which sector 0 opens
the merge, with earlier first windows, so their records of those windows are
late. Phase 0 sends the late windows of the three sectors at once, and phase
1 one sector after another. In each phase a sector is disabled before its
last late marker, and its late end record with the leave flag must take it
out of the merge. The run then reads ID and scans IDCODE from the first
clock edges after an APB reset, a TAP reset and a core reset.

The merger sends or discards every segment record that a slice emits, and
counts only the discarded ones in ``LATE``. Wherever a run checks the
counters at rest, the testbench therefore requires the sum of
``SEGMENTS0..3`` to equal the segment records taken on ``seg_tdata`` since
the last core reset plus ``LATE``. The ``bist`` run also checks this before
the core reset that follows its first BIST, and before the one that follows
its last. The first BIST starts with records waiting, so the merger discards
segment and end records under BIST, and a count of the end records shows as
a surplus in ``LATE``.

3. Changes
==========

A patch is made again from a patched copy, from the project's root::

    git diff --no-index --no-prefix a/rtl b/rtl > eco/rtl.patch

where ``a`` holds the release's folders and ``b`` the patched ones. The case
files of ``b`` are written by its own generator
(``python3 b/model/gen_cases.py``). Another edit of ``tb/tsf_tb.sv`` may move
the testbench patch's hunks, which still apply, but a change inside their
context needs ``tb.patch`` made again.

4. Layout patch
===============

``rev2.eco`` gives the same change as gates on the released top's spare
clusters. Its ``probe`` lines name signals of the patched RTL that the gates
take. Each probe is kept in a synthesis of the patched RTL, and the net of
the routed top with the same function (or its complement, at a
multiplexer's select) is found by simulation of both netlists from the same
random register states. A candidate net must read no register, port or
block pin that its probe does not read, and must keep the library's fanout
limit with the new loads. The other lines give the gates, their inputs
(``D(REGISTER)`` is a register's present data net, ``0`` a tie-low) and the
register inputs that they take over.

``flow/eco_layout.mk`` runs the patch on the database that ``make`` builds
for release 1.0, as ``make eco1``. ``flow/eco_netlist.py`` finds the
registers whose next state changes, locates the probes, chooses the nearest
unused spare gates (never a cluster's scan flop) and checks the patched
netlist against the patched RTL at every register. ``flow/eco.tcl`` makes
the edits, takes the metal fill out around the changed nets and routes
them, and ``flow/eco_splice.py`` puts only those routes, and the few
neighbours that the router moved out of their way, into the edited layout.
``flow/eco_finish.tcl`` checks the result with the router's own checker,
refills the areas and writes the final database, DEF, netlist and
parasitics. Every cell, every base layer and the layers above Metal5 stay
as they were released.
