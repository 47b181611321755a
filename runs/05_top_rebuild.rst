..  ==========================================================================
..  05_top_rebuild.rst
..  The top's sign-off items after run 03, and its rebuild with make
..  ==========================================================================

================================================
Run 05: top sign-off items and rebuild with make
================================================

1. What was run
===============

The items that run 03 left open and that need no RTL change were taken one
by one with ``--only`` runs of the top's configuration, and the top was then
rebuilt with ``make gds-top`` on the signed-off slice of run 04. No full
sign-off run of the top was made.

2. Causes and fixes
===================

The results are given in the following table.

===================  ==============================================  ========
Item (run 03)        Cause and fix                                   Result
===================  ==============================================  ========
crossings            ``rst_n`` reaches the slices' ``rst_n`` pins,   pass
                     which each slice synchronizes itself; listed
                     with its reason, and ``trst_n``, which resets
                     the TAP directly, likewise
equiv, rtl           the top's scan segment in front of slice 0      pass
                     rewires its scan inputs; held as inserted
drc                  the off-grid Metal1 pins lie inside the kit's   pass
                     SRAM layout; with the slice's passing run the
                     top takes the slice as checked
lvs                  waited for the slice's own pass                 pass
ir                   fed at the five supply pins per rail that the   pass,
                     grid places, not at typed coordinates           0.107%
structure            the constant record-type bit is listed          pass
===================  ==============================================  ========

``make place-top`` had stopped because the slices' timing view checks
``rst_n`` against the clock while it starts at an unclocked port. The SDC
bounds that path with ``set_max_delay`` (half the period, the slice's SDC
taking the other half) and removes its hold check, and the stage check
accepts a pin only when every path to it ends at such a bound.

The route stage then stopped on a timer warning::

    [WARNING STA-3792] a model cannot know that these pins switch as one:
    u_slice0/scan_in[6], u_slice0/scan_in[7].

Both inputs were fed from spare flops, whose data pins are tied, so outside
shift they carry one constant. The scan stitch now swaps such a spare with
the nearest earlier functional flop of its chain and clock tree, so every
chain enters a slice from a functional flop. Chains stay at 2,517 flops.

3. Results
==========

``make gds-top`` completes. The own checks gave::

    scan-shift-top       PASS  8 chains of 2517, 0 wrong bits
    spare-decap-util     PASS  5 of 5 met
    check_floorplan.py   5 passed, 0 failed (tsf_top)
    flat-timing          FAIL  no path can end at 'u_slice0/rst_n'

In the flat netlist the slices' ``rst_n`` pins are no path ends, so the flat
run stops on the new bound. Without that line it gives setup -0.137 ns at
the slow corner and a skew of 0.690 ns (limit 0.7). The top's own final
report agrees on the setup miss, -0.137 ns with six failing paths. The worst
is the bounded crossing from ``u_apb_bridge.request_address`` to
``u_apb_regs.read_data``, where an ``a21oi_1`` drives a 1.38 ns slew that
repair left alone. Run 03 met setup by 0.906 ns before the top was
synthesized again with the join rule and its units' names.

4. Not checked
==============

No full sign-off run of the rebuilt top was made. The three misses above
stand in the pending list with their figures.
