.. ===========================================================================
.. 023-clock-tree-reading.rst : the routed clock trees of release 2.1
.. ===========================================================================

==============================================
Run 023: the routed clock trees of release 2.1
==============================================

1 Run
=====

scripts/clock_tree_report.py (make clock-tree-report) read the routed DEF
of run 022 and the slow-corner Liberty. For every clock net it took the
driver, the sinks, the routed wire length and the load (sink pins plus wire
at the flow's 0.145 fF per um), and the edge that the driver gives that load
by the Liberty table for a 0.1 ns input edge. Section 4 gives one trial
layout; the reading itself built none. On a DEF
cut short the script stops with "clock_tree_report: FAIL ... no COMPONENTS
or NETS section", as it did once by hand.

2 What the trees hold
=====================

The table gives the median net of each group (levels count from the root
clock mux or the gate).

======  ===========  =====  ======================  =====  ======  =======  ==========
Side    Kind         Level  Drivers                 Sinks  Wire    Load     Edge, slow
                                                           (um)    (fF)     (ps)
======  ===========  =====  ======================  =====  ======  =======  ==========
gated   gate output  1      112 slgcp_1             1      14      17.7     129
gated   inner        2      85 buf_16, 2 others     3      337     69.9     52
gated   inner        3      115, mixed sizes        4      466     83.5     86
gated   leaf         4      484 buf_4               3      110     26.4     69
root    inner        2      4 buf_16                1      227     38.9     39
root    inner        3      2 buf_4, 2 buf_8        4      305     60.1     117
root    leaf         10     39 buf_4                4      105     32.4     78
======  ===========  =====  ======================  =====  ======  =======  ==========

Every leaf is buf_4, and no leaf edge exceeds 103 ps at the slow corner, so
the leaves keep room below the 150 ps aim. Each gate drives one buffer
beside it (median 14.7 um from it, largest 46 um), and that buffer drives
wires of 300 to 470 um to the leaves, because a gate's registers are placed
by their data paths and spread over the core. The gate's own edge is
129 ps at the slow corner into the 17 fF of a buf_16.

3 Gates and trunk
=================

The gates already stand beside the first cell that they drive, so moving
them gains nothing; their registers' spread sets the wire behind them.
That wire, about 70 fF, takes an edge of about 75 ps from buf_8 at the slow
corner, within the aim, where the tree builder chose buf_16 (52 ps) behind
85 of the 112 gates. The 140 buf_16 of the trees draw 0.925 mW at
136.08 MHz in run 022, against 0.715 mW for the 120 buf_8, so buf_8 in
their place looked worth a trial (section 4). The trunk from the root muxes
carries 38 to 60 fF per net with edges of 39 to 117 ps.

4 Trial without buf_16
======================

One trial took buf_16 out of the tree's cell list, with the root buffer
still buf_16 (trial c6, make finish at 8 threads from run 022's netlist,
sign-off's power check at 136.08 MHz and the own checks). The tree builder
then used more levels of smaller cells:

=============================  ==========  ==========
Figure                         run 022     c6
=============================  ==========  ==========
power at 136.08 MHz (mW)       11.006      11.104
clock tree cells               1,264       1,370
core_clk insertion, slow (ns)  2.239       2.451
core_clk skew, slow (ns)       0.607       0.700
utilization                    52.48%      52.47%
=============================  ==========  ==========

Power rose by 0.1 mW and the core_clk skew reached its 0.7 ns limit, so
the stock list stays. The gates were not moved, since each already stands
beside the one cell that it drives.
