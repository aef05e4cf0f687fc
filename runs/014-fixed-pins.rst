.. ===========================================================================
.. 014-fixed-pins.rst : release 1.1's pins and the port buffers
.. ===========================================================================

=================================================
Run 014: release 1.1's pins, and the port buffers
=================================================

1 Change
========

The floorplan now places every signal pin with the layer, shape and place
of release 1.1's abstract, and check-lef passed on the new abstract. The
first sign-off check of that layout failed one electrical item::

    FAIL  electrical   18 of 19 items passed, 34 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    figures: period_ns=6.43 setup_slack_ns=0.11741 hold_slack_ns=0.075651

Timing repair at global route had taken core_rst_n's port buffer away and
hung the reset synchronizers and a gate on the port net. The place stage now
holds every port net with its one buffer (dont_touch on the 248 port nets),
and the same check passed::

    PASS  electrical   19 of 19 items passed
    figures: period_ns=6.43 setup_slack_ns=0.10066 hold_slack_ns=0.083833

2 Paths
=======

With the pins fixed the placement changed, and one endpoint fell below
0.25 ns. It is the CRC loop, 13 XOR levels after the destuffer's output
word::

    u_destuffer.out_word[49]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)   2.5134
    rebuffer944/Y (sg13g2_inv_4)                              2.6660
    _12385_/Y ... _12489_/X (7 xnor2/xor2)                    4.6616
    _12490_/Y (sg13g2_nor2_1), _12491_/X (sg13g2_a21o_2)      5.0975
    remap10035/X ... remap9173/Y (6 xor2/xnor2/o21ai)         7.6358
    u_crc_check.crc[19]$_DFF_PP1_/D                           7.6362
    slack (MET)                                               0.1007

The byte-end selects sit in the middle of the chain, so synthesis builds
the update byte after byte. The next run writes the update as one parity
tree a bit.

============  ======  =====  ========  ===========  ============  ========  ======
Group         Worst   < 0    0 - 0.25  0.25 - 0.5   0.5 - 0.918   0.918-2   >= 2
============  ======  =====  ========  ===========  ============  ========  ======
core_clk      +0.102  0      1         214          58            819       6,230
asynchronous  +1.301  0      0         0            0             273       3,598
============  ======  =====  ========  ===========  ============  ========  ======

Setup slack at global route, the flow's figure over every group, was
0.253 ns, above the 0.02 ns gate.
