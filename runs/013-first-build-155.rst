.. ===========================================================================
.. 013-first-build-155.rst : folded RTL built at 6.430 ns
.. ===========================================================================

=========================================
Run 013: the folded RTL built at 6.430 ns
=========================================

1 Before: release 1.1 at 6.430 ns
=================================

Release 1.1's routed layout (run 011) was timed at 6.430 ns with sign-off's
own slow-corner parasitics (scripts/slack_histogram.tcl, functional
constraints). The table gives the endpoints of each path group by setup
slack band. 37 core_clk endpoints fail, down to -0.303 ns, in the offset
stage, the CRC loop, the IPv4 sum and the SRAM reads into the held key.

============  ======  =====  ========  ===========  ============  ========  ======
Group         Worst   < 0    0 - 0.25  0.25 - 0.5   0.5 - 0.918   0.918-2   >= 2
============  ======  =====  ========  ===========  ============  ========  ======
core_clk      -0.303  37     157       238          233           555       6,102
asynchronous  +0.460  0      0         1            6             511       3,353
path delay    +3.374  0      0         0            0             0         146
rx_clk        +6.184  0      0         0            0             0         662
hclk          +5.689  0      0         0            0             0         258
============  ======  =====  ========  ===========  ============  ========  ======

2 Gap between the flow's figure and sign-off's
==============================================

The placement gate needs the gap between the flow's setup figure before
detailed routing and sign-off's on the same path group. On release 1.0's
layout, which release 1.1 keeps but for 198 cells, the table compares the
flow's figures at 7.348 ns with sign-off's.

============  ====================  ====================  ====================  =====
Group         flow, after the tree  flow, global route    sign-off, routed      gap
============  ====================  ====================  ====================  =====
core_clk      +0.61                 +0.63                 +0.616 (release 1.1)  0.014
                                                          +0.705 (release 1.0)  -0.075
============  ====================  ====================  ====================  =====

The flow reads 0.014 ns above sign-off on release 1.1, so detailed routing
now needs at least 0.02 ns of setup slack at global route (flow/route.tcl,
route_gate_slack).

3 Build
=======

The folded RTL was synthesized and laid out with the core period at
6.430 ns (CORE_PERIOD) on release 1.1's die, the outline fixed in the
settings. Synthesis gave 15,035 cells (3,871 registers) and 934,310 um2, and
the whole flow took 38 s at 8 threads. Sign-off's slack, clocks and
electrical checks passed at 6.430 ns::

    PASS  electrical   19 of 19 items passed, 32 s
    PASS  slack        39 of 39 items passed, 32 s
    PASS  clocks       16 of 16 items passed, 70 s
    figures: period_ns=6.43 setup_slack_ns=0.25456 hold_slack_ns=0.081773

============  ======  =====  ========  ===========  ============  ========  ======
Group         Worst   < 0    0 - 0.25  0.25 - 0.5   0.5 - 0.918   0.918-2   >= 2
============  ======  =====  ========  ===========  ============  ========  ======
core_clk      +0.254  0      0         219          115           808       6,180
asynchronous  +0.926  0      0         0            0             459       3,412
============  ======  =====  ========  ===========  ============  ========  ======

The worst path ran from the destuffer's output word into the CRC register,
and utilization was 52.29%.
Closed at 6.430 ns from the start, synthesis and repair had met the period
without any RTL change.

4 Decision
==========

The pins were placed by the pin placer in their groups, and the new
abstract differed from release 1.1's in 262 of 269 pin shapes and in the
north pin order (make check-lef). A chip that takes either release needs
the same pins, so the next run takes every pin from release 1.1's abstract.
No layout picture was kept of this run.
