.. ===========================================================================
.. 017-north-port-buffers.rst : north port buffers at their pins
.. ===========================================================================

=============================================
Run 017: the north port buffers at their pins
=============================================

1 Cause
=======

On the layout of run 016 the timing model missed the routed block on one
port by more than the 0.020 ns of make check-views::

    driven slow   scan_in    setup    3.6123   3.6118   -0.0208  scan_in[7]
    FAIL models driven slow: scan_in[7] setup slack 4.2886 in the block, 4.2678 in the model

The port buffers were placed by their loads. scan_in[7]'s buffer stood
813 um from its pin, at the head of its chain, and scan_in[6] and
scan_out[6] and [7] more than 700 um away. A model carries the long port
wire only as a pin capacitance, which a driving cell at the chip then sees
differently.

2 Change
========

The place stage puts each of the 88 north ports' buffers in the top row
below its pin, legalizes them and holds them there (FIRM). The farthest
port buffer now stands 187 um from its pin (test_mode), and the scan ports'
buffers within 152 um::

    driven slow   scan_in    setup    4.1921   4.1924    0.0018  scan_in[0]
    PASS models: every judged port within 0.020 ns of the block

3 Result
========

This is the layout that run 018 signs off. Sign-off's slack check at
6.430 ns gave setup +0.262 ns (the key extractor's offset stage) and hold
+0.071 ns. The flow's setup figure at global route, over every group, was
0.140 ns, and sign-off's is higher, so the gap of release 1.1 holds here
too.

============  ======  =====  ========  ===========  ============  ========  ======
Group         Worst   < 0    0 - 0.25  0.25 - 0.5   0.5 - 0.918   0.918-2   >= 2
============  ======  =====  ========  ===========  ============  ========  ======
core_clk      +0.261  0      0         63           307           798       6,162
asynchronous  +0.696  0      0         0            1             263       3,611
path delay    +2.724  0      0         0            0             0         146
rx_clk        +6.076  0      0         0            0             0         662
hclk          +6.311  0      0         0            0             0         258
============  ======  =====  ========  ===========  ============  ========  ======

At 7.348 ns the same layout has core_clk at +1.179 ns and no endpoint
below 0.918 ns.

The hand-off SDC's reference registers were named again for this layout.
For rx_clk no register lies within 1.97 ps of both corners' own picks, so
make check-handoff-sdc finds scan_in[0] 2.0 ps off the project's
constraints at the fast corner, against its 1 ps bar, in both grades. That
port is unused in functional mode, and the item stays open.
