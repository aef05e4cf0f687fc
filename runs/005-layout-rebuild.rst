.. ===========================================================================
.. 005-layout-rebuild.rst : layout rebuilt from commit a3bd42f
.. ===========================================================================

====================================
Run 005: layout rebuilt from a3bd42f
====================================

1 Result
========

The 64-byte design at commit a3bd42f (IPv4 lanes that scan label stacks of
any depth, plain byte compaction in the destuffer) was built from synthesis
to GDS with the committed flow, and the hand-off views and the picture were
made. The own checks, the floorplan check and the timing, layout, decks and
logic groups of the sign-off command were run on it. Every check that ran
passed, so the flow was not changed.

::

    PASS  slack        39 of 39 items passed, 96 s
    PASS  routing      6 of 6 items passed, 304 s
    PASS  rtl          6 of 6 items passed, 322 s
    PASS  lvs          11 of 11 items passed, 531 s
    PASS  drc          3 of 3 items passed, 1804 s
    setup_slack_ns=0.49987 hold_slack_ns=0.047846 power_mw=15.5
    SIGNOFF PARTIAL lecco_prx (not signed off): 22 passed; not applicable: frozen

.. image:: 005-layout.png

2 Rebuild against run 004
=========================

The rebuilt layout is the one that run 004 signed off. Synthesis of the
committed RTL gave 14,921 cells with 3,861 registers, and the netlist is the
file that run 004 used. The layout stages were run again from an empty build
folder. Every stage's DEF, the final database, the netlist, the SPEF, the
abstract and both timing views came out byte for byte equal to run 004's,
and the GDS differs only in its time stamps. The picture is therefore the
same as 004-layout.png.

The sign-off report of run 004 lists the digests of its inputs. Those of
the IPv4 lane and the destuffer are the digests of commit a3bd42f, so run 004
already judged the RTL at that commit. Its record places the RTL before
that commit, which is not what its report shows.

The table compares the sign-off figures of the two runs.

=======================================  ==================  ==================
Figure                                   Run 004             Run 005
=======================================  ==================  ==================
setup slack, func, slow (ns)             +0.500              +0.500
setup slack, shift, slow (ns)            +13.822             +13.822
hold slack, func, slow (ns)              +0.242              +0.242
hold slack, func, fast (ns)              +0.088              +0.088
hold slack, shift, fast (ns)             +0.048              +0.048
placed cells                             21,047              21,047
standard-cell area (um2)                 417,588             417,588
utilization (%)                          53.2                53.2
wire length (um)                         1,711,455           1,711,455
router and DRC violations                0                   0
power (mW)                               15.5                15.5
static IR drop (%)                       0.053               0.053
clock skew (ns)                          0.211               0.211
=======================================  ==================  ==================

3 Paths near zero slack
=======================

Before wires, synthesis estimated the IPv4 lane's running sum at +0.115 ns,
the tightest register path of the RTL. Its worst path starts at ipv4_type,
runs through the header mask into the 21-bit sum of three rows, and ends on
sum[20]. Routed and extracted, the layout's own timer gives it +0.79 ns at
slow in lane 1 and +0.94 ns in lane 0. It is not among the five worst
core_clk endpoints of the sign-off report, which all lie on the CRC and the
key SRAM read.

::

    Startpoint: u_destuffer.out_word[44]$_DFF_PP0_
    Endpoint: u_crc_check.crc[18]$_DFF_PP1_
                                        0.4999   slack (MET)
    Startpoint: u_key_stage.u_key_ram1.g_macro.u_macro
    Endpoint: u_key_stage.held_key[153]$_DFF_PP0_
                                        0.5322   slack (MET)
    Startpoint: u_destuffer.out_word[44]$_DFF_PP0_
    Endpoint: u_crc_check.crc[4]$_DFF_PP1_
                                        0.6106   slack (MET)

The worst core_clk path keeps +0.50 ns at slow and nothing misses, so the
repair settings and the ECO stage were left as they are.

The own checks gave the same figures as on run 004.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
lane skew, slow                        0.043 ns, at most 0.6
core_clk insertion and skew, slow      1.799 ns and 0.385 ns
rx_clk insertion and skew, slow        1.429 ns and 0.177 ns
utilization                            53.21%, within 50.0 to 54.0
scan flush                             8 chains, 0 wrong bits
four-state reset                       0 unknown values
floorplan check                        pass
=====================================  ==========================================

4 Not met or not checked
========================

The function group (bench, coverage, mutants, gatesim) and the project
checks (lock, rebuilt, goals, faults, record) were not run, because they
wait for the testbench. DRC ran with the kit's extra rules but without
density. The placed count of 21,047 cells stays against the locked limit
of 62,000 cells, twice the estimate of about 31,000 in the Lecco-PRX design
specification, section 9. That discrepancy remains an open item.
