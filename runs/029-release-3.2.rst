.. ===========================================================================
.. 029-release-3.2.rst : metal-only change of key flag 0, both blocks
.. ===========================================================================

====================================================================
Run 029: release 3.2, key flag 0 in the metal of release 3.1
====================================================================

1 Run
=====

A clean clone of commit 59d5ffb, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a 15-core machine, in
46 minutes. It built release 3.1's layouts of both blocks from 5b886fc in a
worktree, found their digests as recorded, applied both change lists, wrote
the views and pictures, ran every own check of both blocks and signed off
the three configurations. lecco_prx_q512 gave SIGNOFF PASS. lecco_prx
failed its faults check alone: the planted fault release_rtl.patch, whose
last hunk edits the key record's last bits, no longer applied to the new
key extractor, and the make call stopped before lecco_prx_155. With the
patch carried over (8f31432, which changes no layout input), ``make
signoff-block SIGNOFF_FLAGS=--record THREADS=8`` on the same build ran
lecco_prx's own checks and both grades again in 40 minutes.
lecco_prx_155's faults check then failed once more, with every planted
fault's testbench build stopped in the simulator's precompiled header while
the disk was nearly full (69 GB freed afterwards); its sign-off ran again
alone with --record (in 21 minutes, and its current density check after it).

The next table gives the digests of the start, which make checks, and of
the final layouts, which equal those of the development build.

==============  ==================  ==================  ==================  ==================
Block           start DEF sha256    start GDS digest    final DEF sha256    final GDS digest
==============  ==================  ==================  ==================  ==================
lecco_prx       584371ca9b853976    f3d8e6ea765420de    022c07c01356c37e    01dab384978e12a0
lecco_prx_q512  4d5b88a2539d4eab    fb612b9673a2f811    2341a8719f954f57    22c0c91d57103a6c
==============  ==================  ==================  ==================  ==================

2 Start
=======

In release 3.1's routed netlist of the derivative, the D input of the key
bus's bit 0 reads both copy registers (a trace of its fan-in, up to
registers and macros, on the start DEF):

::

    cone of u_key_stage.key_data[0]$_DFF_PP0_/D: 16 register/macro outputs
       u_key_stage.skid_data\[0\]$_DFF_PP0_ Q depth 2
       u_key_stage.g_two_cycle.copy_key0\[0\]$_DFF_PP0_ Q depth 4
       u_key_stage.held_key\[0\]$_DFF_PP0_ Q depth 4
       u_key_stage.g_two_cycle.copy_key1\[0\]$_DFF_PP0_ Q depth 4
    cone of u_key_stage.skid_data[0]$_DFF_PP0_/D: 13 register/macro outputs
       u_key_stage.g_two_cycle.copy_key0\[0\]$_DFF_PP0_ Q depth 2
       u_key_stage.held_key\[0\]$_DFF_PP0_ Q depth 2
       u_key_stage.g_two_cycle.copy_key1\[0\]$_DFF_PP0_ Q depth 2
    cone of u_key_stage.held_key[0]$_DFF_PP0_/D: 1 register/macro outputs
       u_key_stage.u_key_ram5.g_macro.u_macro B_DOUT[0] depth 0

Both copy registers hold D on a tie cell of their own, so the change list
rewires those D inputs.

3 Change
========

The change stage applied 16 rows to lecco_prx (16 nets, 5 of them tapped)
and 20 rows to the derivative (19 nets, 5 tapped). The router's rule check
and the antenna check found nothing on either spliced layout. The stage's
pin report gives, for the new data pin, the worst path through it at the
flow's constraints (6.430 ns in lecco_prx, 7.348 ns in the derivative):

::

    lecco_prx                                          setup_slow hold_slow hold_fast
    u_key_stage.u_key_ram5.g_macro.u_macro/A_DIN[0]         3.945     1.254     0.466
    lecco_prx_q512
    u_key_stage.u_key_ram5.g_macro.u_macro/A_DIN[0]         5.255     0.958     0.400
    u_key_stage.g_two_cycle.copy_key0[0]$_DFF_PP0_/D        4.202     2.011     0.796
    u_key_stage.g_two_cycle.copy_key1[0]$_DFF_PP0_/D        4.212     1.999     0.792

Sign-off's frozen check, the same in all three configurations:

::

    PASS  frozen       10 of 10 items passed
          ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
          layer/Metal5, layer/Via4, layer/TopVia1, layer/TopMetal1: 0 changes
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
          nets_rerouted 16 (lecco_prx), 19 (lecco_prx_q512)

The mask list of lecco_prx_q512 (make check-masks); lecco_prx's changes
the same six layers (specification section 17.6):

::

    Metal2.drawing  10/0  42.2330   442  (760.215,814.7;1876.905,982.48)
    Via1.drawing    19/0   0.4750    34  (769.825,817.015;1686.815,954.335)
    Via2.drawing    29/0   2.4415   124  (760.225,823.105;1876.895,980.375)
    Metal3.drawing  30/0 284.8696   189  (753.155,823.1;1876.945,968.2)
    Via3.drawing    49/0   0.8664    24  (772.225,845.785;1843.295,966.515)
    Metal4.drawing  50/0  54.1220    39  (772.22,842.245;1843.3,966.565)
    PASS mask_list: 6 changed layers

.. image:: 029-change-zoom.png

.. image:: 029-change-q512.png

4 Routing the change
====================

The stage took four attempts, judged by the mask list and the router's
check of the spliced layout, each on the derivative.

======  ================================================  ============================================
Trial   Tapped nets                                       Result
======  ================================================  ============================================
1       routed again whole, Metal2 to Metal4              Metal5 11 polygons and Via4 6 changed,
                                                          where three tapped nets had run on Metal5
2       old wiring as the net's fixed shapes, branch      no access point at one driver pin (a buf_2
        from the driver                                   shut in by the fixed shapes)
3       as 2, with the wiring over the driver left out    3 same-net faults at the drivers (cut
                                                          short, metal spacing)
4       wiring kept, router up to Metal5, which           0.3 um: Metal5 5 and Via4 2 changed; 1 um:
        obstructions close but near the tapped nets'      no held layer changed, 0 rule faults
        own Metal5 and Via4
======  ================================================  ============================================

lecco_prx has no tapped net on Metal5 and passed under the first attempt
as well as the last.

5 Results
=========

::

    SIGNOFF PASS lecco_prx: 32 passed; not applicable: levels, record
    SIGNOFF PASS lecco_prx_155: 32 passed; not applicable: levels, record
    SIGNOFF PASS lecco_prx_q512: 32 passed; not applicable: levels, record

Every own check passed for both blocks (make signoff-block: "own checks
passed"). The table gives the main figures beside release 3.1's (run 028).

================================  ===============  ===============  ===============
Figure                            lecco_prx        lecco_prx_155    lecco_prx_q512
================================  ===============  ===============  ===============
setup slack, func, slow (ns)      +1.142 (+1.142)  +0.224 (+0.224)  +1.028 (+1.028)
hold slack (ns)                   +0.070 (+0.070)  +0.070 (+0.070)  +0.075 (+0.075)
power at the workload (mW)        11.69 (11.67)    12.78 (12.74)    12.08 (12.06)
IR drop, worst rail (%)           0.166            0.190            0.135
utilization (%)                   51.94            same layout      52.13
nets rerouted, cells changed      16, 0            same layout      19, 0
spare cells used                  6 of 315         same layout      7 of 420
FIGURE pause_us                   23.87            23.86            47.74
largest commit latency (cycles)   14               15               14
largest key interval (cycles)     3; 6 with skips  3; 6 with skips  3; 5 with skips
coverage, lines / branches (%)    99.2 / 98.5      98.8 / 98.2      99.3 / 98.6
mutants, all / control            30/30, 18/20     30/30, 18/20     30/30, 19/20
flag 0 mutants (make)             18 of 19         -                18 of 19
================================  ===============  ===============  ===============

The worst paths are release 3.1's, so setup and hold are unchanged. Power
and the testbench figures moved because the random IPv4 headers now draw
multicast destinations, which changes the line bytes of every run. The
planted faults were caught: multicast_constant, multicast_bit28_ignored
and q512_copy_bit0_zero by the testbench (test=headers, seed 2), and
multicast_flag7_ignored by sign-off's rtl check, at A_DIN[0] of u_key_ram5
in lecco_prx and at copy_key0[0] and copy_key1[0] in the derivative.

6 Not run or open
=================

On the same build, ``signoff run --release`` at 22fba3f gave SIGNOFF PASS
for all three configurations (33 checks each, record 26 of 26, 26 of 26
and 27 of 27), about 11 minutes each, and ``make bad-inputs`` gave BAD
INPUTS PASS for both blocks (17 bad inputs each) with the mask list's
three verdicts as expected. ``make release-rebuild COMMIT=5b886fc`` built
release 3.1 in a worktree and gave SIGNOFF PASS for its three
configurations (31 checks each; lock not applicable there) in 58 minutes,
with the DEF and GDS digests of both blocks equal to the start's. The flow from the RTL at release 3.2's RTL reached placement in
CI only; its derivative needed island i08 moved against the capture fence
to keep the reach within 200 um (59d5ffb), which release 3.2's layouts do
not use.
