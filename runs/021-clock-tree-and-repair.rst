.. ===========================================================================
.. 021-clock-tree-and-repair.rst : leaf buffers, slew aim and repair buffers
.. ===========================================================================

==========================================================
Run 021: leaf buffers, slew aim and the placer's buffering
==========================================================

1 Causes read
=============

On the gated RTL of run 020 (rtl2) the clock tree drew 3.19 mW, 29% of the
total. The tree builder's log gave its aim::

    leaves of the tree aim at a slew of 83.6 ps at the registers (the
    libraries' pace ...) and drive 8 pin(s) at most

For that aim it used buf_8 and buf_16 at most leaves (138 buf_16 and 255
buf_8 below the gates), although eight clock pins (23.5 fF) and the wire of
a cluster (about 20 fF) take a 96 ps edge from buf_4 at the slow corner.
Sign-off allows 150 ps at the typical corner, about 225 ps at the slow one.
A buf_16 leaf also puts 17 fF on the level above, against 3.7 fF for buf_4.

The 3,651 rebuffer cells came from timing-driven global placement, which
kept its trial repair (+33,004 um2 at its first pass on release 2.0's
flow). The placed netlist then went through repair after placement and
after the tree as well.

2 Trials
========

Each trial is a make finish at 8 threads from the synthesized netlist of
rtl2, with one setting changed, measured by sign-off's power check at
136.08 MHz and by the own utilization and clock-tree checks. Every trial
met setup and hold in the flow.

=====  ===============================================  =======  ======  ==========  =======  =========  ======
Trial  Change against rtl2                              Power    Util.   core_clk    Clock    Repair     Hold
                                                        (mW)     (%)     skew (ns)   buffers  buffers    buffers
=====  ===============================================  =======  ======  ==========  =======  =========  ======
rtl2   none (release 2.0's flow)                        11.094   52.47   -           888      3,651      607
c1     leaves buf_4 (-sink_clustering_buffer)           10.840   52.70   -           1,476    3,762      649
c2     c1, buffers buf_4 to buf_16, 60 um clusters      11.032   -       -           1,948    -          -
r1     no trial buffering kept by placement             10.986   52.40   -           857      1,248      454
c3     r1, leaves buf_4, 150 ps clock transition aim    10.781   52.31   0.563       1,247    1,296      574
c4     r1, 150 ps clock transition aim                  10.955   52.10   0.663       897      1,329      553
c5     c3 without buf_2                                 11.063   52.58   0.589       1,265    1,359      687
=====  ===============================================  =======  ======  ==========  =======  =========  ======

"-" marks a figure that the trial did not measure. Repair buffers are the
rebuffer cells; r1 and the trials after it also have 1,430 to 1,740
slew-repair buffers from repair after placement (release 2.0: 104), so
dropping the placer's buffering changed their kind more than their number,
and gained 0.11 mW. With the 150 ps aim the tree builder reported an aim of 115.5 ps,
twice the libraries' pace, and leaves of buf_4 drove 8 pins at most.

c3 was kept: the least power, utilization inside the window and the
lowest skew. c1 and c5 broke the 52.5% utilization bar, and c4 left only
0.037 ns of the 0.7 ns skew limit.

3 Scan port references
======================

The hand-off fix counts each scan budget from the flop that the port meets
(run 022, section 4). Widened by 1.2 ns on both sides, the bound of
sign-off's clock check in shift mode, the layout took 661 hold buffers and
reached 52.50% utilization (fin1). Widened by 0.3 ns, which covers the
largest offset of a scan flop from its clock's mean (0.223 ns), it took 614
and 52.48% (fin2, the final layout, DEF digest ffd14b48):

=================================  ==============  ================
Figure (fin2)                      136.08 MHz      155.52 MHz
=================================  ==============  ================
power at the workload (mW)         11.006          11.971 (run 022)
setup slack, slow (ns)             +1.380          +0.462
hold slack, fast (ns)              +0.068          +0.068
core_clk insertion, skew (ns)      2.239, 0.607    same layout
rx_clk insertion, skew (ns)        1.631, 0.211    same layout
utilization                        52.48%          same layout
=================================  ==============  ================

A whole sign-off of c3 at 136.08 MHz (before the scan port change) passed
every check but record and rebuilt, which compare with release 2.0's
figures and views: mutants 2 of 2, coverage 3 of 3, gatesim 24 of 24,
rtl 7 of 7, equiv 6 of 6, faults 5 of 5 and drc 3 of 3 (920 s). Its hold
slack was +0.062 ns, under release 1.1's +0.066 ns.

4 Not done
==========

The trunk was left to the tree builder: the root levels draw about 1 mW,
and a trunk of its own was not tried. The 0.10 ns hold margin of the
settings was kept, since the final hold slack (+0.068 ns) has no room
below it; the hold buffers draw 0.016 mW. The gates were left where
placement put them, and the 84 buf_16 behind gates were not changed.
