..  ==========================================================================
..  runs.rst
..  Table of the layout runs that decided something
..  ==========================================================================

==================
Slough-TSF runs
==================

1. Run table
============

Every layout run that decided something is listed in the following table,
with its record. Slack is at the slow corner with 5% derate and 0.22 ns
setup uncertainty unless the record says otherwise. Figures at placement are
taken with ideal clocks and estimated wires, so they are estimates.

====  ==================  =========  =========  ========  ======  =========  =====  ==============
Run   Level               Stage      WNS (ns)   TNS (ns)  Hold    Overflow   DRC    Area (um2)
====  ==================  =========  =========  ========  ======  =========  =====  ==============
01    tsf_slice           placement  +0.926     0         n/a     40         n/a    471,650 cells
01    tsf_top             placement  +0.432     0         n/a     30         n/a    4,628.64 x
                                                                                    1,791.72 die
02    tsf_slice           final      +0.682     0         +0.034  20         0      487,076 cells
03    tsf_top             final      +0.656     0         +0.040  173        8,192  4,896.48 x
                                                                                    1,632.96 die
04    tsf_slice           sign-off   +0.881     0         +0.034  n/a        0      487,076 cells
05    tsf_top             final      -0.137     -0.497    n/a     n/a        n/a    4,896.48 x
                                                                                    1,632.96 die
06    tsf_slice           sign-off   +0.916     0         +0.095  7          0      498,231 cells
06    tsf_top             sign-off   +0.872     0         +0.079  40         0      313,022 cells
07    tsf_slice           release    +0.916     0         +0.095  7          0      498,231 cells
07    tsf_top             release    +0.885     0         +0.101  11         0      311,986 cells
08    tsf_top_eco1        ECO        +0.878     0         +0.100  n/a        0      311,986 cells
09    tsf_slice           release    +0.916     0         +0.095  7          0      498,231 cells
09    tsf_top             release    +0.885     0         +0.101  11         0      311,986 cells
09    tsf_top_eco1        release    +0.878     0         +0.100  n/a        0      311,986 cells
10    tsf_slice_160       sign-off   +0.177     0         +0.133  25         0      499,784 cells
10    tsf_top_160         sign-off   +0.582     0         +0.065  18         0      314,274 cells
11    tsf_slice           release    +0.916     0         +0.095  7          0      498,231 cells
11    tsf_top             release    +0.885     0         +0.101  11         0      311,986 cells
11    tsf_top_eco1        release    +0.878     0         +0.100  n/a        0      311,986 cells
11    tsf_slice_160       release    +0.177     0         +0.133  25         0      499,784 cells
11    tsf_top_160         release    +0.582     0         +0.065  18         0      314,274 cells
13    tsf_slice_lp        sign-off   +0.416     0         +0.098  69         0      495,302 cells
13    tsf_top_lp          sign-off   +0.847     0         +0.090  8          0      314,806 cells
14    tsf_slice           release    +0.916     0         +0.095  7          0      498,231 cells
14    tsf_top             release    +0.885     0         +0.101  11         0      311,986 cells
14    tsf_top_eco1        release    +0.878     0         +0.100  n/a        0      311,986 cells
14    tsf_slice_160       release    +0.177     0         +0.133  25         0      499,784 cells
14    tsf_top_160         release    +0.582     0         +0.065  18         0      314,274 cells
14    tsf_slice_lp        release    +0.416     0         +0.098  69         0      495,302 cells
14    tsf_top_lp          release    +0.847     0         +0.090  8          0      314,806 cells
15    tsf_slice_512       placement  -0.160     -20.833   n/a     24         n/a    581,767 cells
15    tsf_slice_512       sign-off   +0.084     0         +0.102  41         0      612,164 cells
15    tsf_top_512         sign-off   +0.775     0         +0.068  12         0      5,687.52 x
                                                                                    1,897.56 die
17    tsf_slice           sign-off   +0.849     0         +0.119  n/a        0      512,573 cells
17    tsf_top             sign-off   +0.881     0         +0.059  n/a        0      314,969 cells
17    tsf_slice_160       sign-off   +0.147     0         +0.108  n/a        0      517,754 cells
17    tsf_top_160         sign-off   +0.684     0         +0.081  n/a        0      319,077 cells
17    tsf_slice_lp        sign-off   +0.392     0         +0.110  n/a        0      516,017 cells
17    tsf_top_lp          sign-off   +0.960     0         +0.102  n/a        0      317,442 cells
17    tsf_slice_512       sign-off   +0.123     0         +0.135  n/a        0      625,533 cells
17    tsf_top_512         sign-off   +0.515     0         +0.076  n/a        0      324,407 cells
18    tsf_slice           sign-off   +0.849     0         +0.119  n/a        0      512,573 cells
18    tsf_top             sign-off   +0.881     0         +0.059  n/a        0      314,969 cells
18    tsf_top_eco1        sign-off   +0.837     0         +0.059  n/a        0      314,969 cells
18    tsf_slice_160       sign-off   +0.147     0         +0.108  n/a        0      517,754 cells
18    tsf_top_160         sign-off   +0.684     0         +0.081  n/a        0      319,077 cells
18    tsf_slice_lp        sign-off   +0.449     0         +0.117  n/a        0      517,766 cells
18    tsf_top_lp          sign-off   +0.867     0         +0.054  n/a        0      316,034 cells
18    tsf_slice_512       sign-off   +0.109     0         +0.114  n/a        0      625,279 cells
18    tsf_top_512         sign-off   +0.756     0         +0.081  n/a        0      323,858 cells
19    tsf_slice           sign-off   +0.610     0         +0.116  n/a        0      513,090 cells
19    tsf_top             sign-off   +0.926     0         +0.063  n/a        0      312,450 cells
19    tsf_top_eco1        sign-off   +0.630     0         +0.063  n/a        0      312,450 cells
19    tsf_slice_160       sign-off   +0.190     0         +0.131  n/a        0      520,930 cells
19    tsf_top_160         sign-off   +0.559     0         +0.065  n/a        0      318,800 cells
19    tsf_slice_lp        sign-off   +0.379     0         +0.113  n/a        0      521,390 cells
19    tsf_top_lp          sign-off   +1.149     0         +0.044  n/a        0      320,000 cells
19    tsf_slice_512       sign-off   +0.133     0         +0.106  n/a        0      632,730 cells
20    tsf_slice           sign-off   +0.616     0         +0.031  n/a        0      505,401 cells
20    tsf_top             sign-off   +0.775     0         +0.023  n/a        0      314,125 cells
20    tsf_top_eco1        sign-off   +0.775     0         +0.022  n/a        0      314,125 cells
20    tsf_slice_160       sign-off   +0.093     0         +0.108  n/a        0      512,967 cells
20    tsf_top_160         sign-off   +0.502     0         +0.083  n/a        0      318,453 cells
20    tsf_slice_lp        sign-off   +0.453     0         +0.093  n/a        0      501,357 cells
20    tsf_top_lp          sign-off   +0.824     0         +0.101  n/a        0      318,367 cells
20    tsf_slice_512       sign-off   +0.116     0         +0.125  n/a        0      616,410 cells
20    tsf_top_512         sign-off   +0.676     0         +0.092  n/a        0      326,008 cells
====  ==================  =========  =========  ========  ======  =========  =====  ==============

Overflow counts global-route tracks over capacity at placement and gcell
edges over their reserved capacity at global route. Hold is not judged before
the clock tree. Revision 2 (``tsf_top_eco1``) routes only its changed nets,
on the released top's global routes, so it has no overflow figure of its
own.

The grade's slack (run 10 onwards) is against its 6.25 ns core clock.

Run 12 broke release 1.2's workload power down and laid nothing out, so it
has no row. The low-power build's top (run 13) has its worst setup in shift
mode, on the scan input into the TAP.

Run 20 laid every level out anew with the rings of fourteen entries. Its
grade levels are the third layout of that run, after two stops of the
slice's SRAM clock advance, and revision 2 was signed off twice on one
layout, the second time with the goal's pending row removed.

Run 19 laid every level out anew with the single previous row's queue and
the slices' synthesis at the highest effort. Its revision 2 failed only its
goal on rerouted nets (54 against 53).

Run 18 signed every level off after the repairs. The low-power levels and
the derivative were laid out again with the fixes of that run, and the
other levels' rows repeat run 17's layouts.

Run 17 laid out every level anew after the repairs. Its overflow was not
read from the global-route reports.

Run 16 answered the derivative slice's surviving mutants and laid nothing
out, so it has no row.

Run 15 is the 512-entry derivative's first full pass. Its slice's
placement row is with ideal clocks, before the SRAM clock advance, and
misses on the bucket SRAMs' reads alone.
