.. ===========================================================================
.. 007-outline-and-band.rst : outline at 52% and band congestion
.. ===========================================================================

===============================================
Run 007: outline at 52% and the band's overflow
===============================================

1 Outline
=========

Run 006 placed 417,588 um2 of standard cells from 298,033 um2 synthesized, a
growth of 1.401 against the planned 1.12 x 1.175 = 1.316, and ended at 53.2%.
The floorplan now sizes the core from the measured growth. With the same
netlist it gives a 2,037.60 x 994.14 um core in a 2,077.92 x 1,039.50 um die
(2,159,998 um2, goal 2,126,000 to 2,168,000). The first layout on it (t0,
run 006's floorplan settings) ended at 51.95%, and the final one at 51.99%.
The utilization check's window was narrowed to 51.5 to 52.5%, and its bad
input (die stretched east, core cut to 98% of its height) now fails at
52.85%, which the old window of 50 to 54% passed.

2 Band congestion
=================

2.1 Diagnosis
-------------

On the new outline the router's global route left 49 gcell edges over the
adjusted capacity (55 tracks), and 37 (39 tracks) after repair. Every one had
free tracks. The congestion report put 27 of them in the 20 um slot between
the southern band SRAM and the verdict SRAM, and most of the rest at the
south-west corner of the northern band SRAM. The nets on those edges were,
by their end points:

- the key record registers (record_head, record_ttl, record_dscp and the
  rest), placed in the pin channels beside the band SRAMs' data inputs and
  driven from the aligner in the band;
- the held-key flops and their drivers on the SRAM read outputs, between the
  pin channels and the key port logic in the band;
- the configuration registers at the north channel's mouth and the header
  lanes' window registers beside the northern band SRAM;
- clock leaves of the aligner and the key stage.

The band SRAMs face their row partners, so all of these go round the band
SRAMs' ends, and the slot and the west end of the northern band SRAM are
where they turn. The map (007-congestion-before.png) also shows a stripe
under every TopMetal1 strap. The rail-to-strap via stacks were 4 um wide,
ten cuts, at every row, and took about seven vertical tracks on Metal2 and
Metal4: the report gave those gcells a capacity of 10 to 11 against 17.

.. image:: 007-congestion-before.png

2.2 Attempts
------------

Each attempt was judged at global route, from synthesis to GDS on the same
netlist. The table gives the gcell edges over the adjusted capacity after
the first global route and after the repair's incremental route. With the
stock seed, placements that differ by any setting differ widely, so the two
candidates at the end were compared over three placement seeds.

==========  =====================================================  ===========  ===========  ============
Trial       Change from t0                                         First GR     After        Verdict
==========  =====================================================  ===========  ===========  ============
run 006     old outline                                            57 (109)     54 (59)      reference
t0          outline only                                           49 (55)      37 (39)      baseline
t2          slot 40 um, kept free of cells                         136 (191)    133 (189)    rejected
t3          northern band SRAM 100 um east                         226 (588)    194 (320)    rejected
t5          via stacks of two columns                              43 (43)      45 (45)      kept
t6          t5, slot 40 um                                         13 (17)      9 (12)       kept
t7          t6, cells at half density west of the north SRAM       6 (6)        5 (5)        kept
t8          t6, northern band SRAM 40 um east                      4 (5)        3 (4)        kept
t9          t6, Metal2 adjustment 0.6                              8 (13)       11 (13)      rejected
t12         t5, slot 60 um, north SRAM 40 um east                  11 (14)      10 (15)      kept
t18         t12, half density west of both band SRAMs              1 (1)        1 (1)        kept
t22         t18, placement density 0.5                             0            0            final
==========  =====================================================  ===========  ===========  ============

The other trials, not in the table, changed one setting of those above:
t1 was t0 at eight threads instead of four, with the same layout; t4 joined
t2 and t3 (233 edges); t10, t15 to t17, t19 and t20 varied the thinning and
the north SRAM's shift (27, 2, 2, 2, 5 and 3 edges); t11 and t14 moved the
north SRAM 60 um (10 and 14); t13 narrowed the pin channels to 60 um (13);
t21 gave t18 100 global-route rounds (still 1); t23 and t24 set a placement
density of 0.45 and 0.55 (11 and 1); t30 raised the ECO's hold margin, which
left the shift-mode hold of section 3 unchanged.

The slot at 40 um (t2) brought rows, rails and a strap's via stacks into
the slot, which took more tracks than the width gave, and was rejected alone.
With two-column stacks the same slot worked. Moving the northern band SRAM
100 um east (t3) crowded its east end against the verdict SRAM's column.
Lowering Metal2's adjustment (t9) was not kept, since it moves the measure
and not the demand.

Over placement seeds 1, 2 and 3 the edges after repair were 1, 3 and 12 at
a placement density of 0.6, and 0, 0 and 5 at 0.5. A slot of 80 um at 0.5
gave 0, 0 and 8, so the slot stays at 60 um. At 0.6 the middle of the band
packed to the target while the west third of the core stayed nearly empty.

2.3 Result
----------

The final floorplan has two-column via stacks, a 60 um slot under a
placement blockage, the northern band SRAM 40 um east of its row partner,
half-density blockages 40 um wide beside the west ends of both band SRAMs,
and a placement density of 0.5. The router reported no overflow after the
first global route, after the repair's incremental route or after the
ECO's incremental route. It writes a congestion report only where an edge
overflows, and none was written. The floorplan check holds the slot.

.. image:: 007-congestion-after.png

The via stacks raise the static IR drop from 0.053% to 0.148% of the supply,
against a limit of 3%.

3 Hold on the line inputs in shift mode
=======================================

On this layout sign-off read a shift-mode hold slack of +0.019 ns at the
fast corner, from rx_data[22] to its capture flop, against +0.048 ns in run
006. The rx capture flops take scan_clk through the rx_clk tree about 0.07 ns
after the mean register arrival from which the tester's budget counts, and
the capture branch insertion grew from 1.43 to 1.54 ns. The flow never timed
that budget, which only the shift mode of sign-off applies.

Reading the budget into the flow at every stage changed the placement and
brought back two overflowing edges. Reading it only in the ECO let hold
repair pad the lanes with chains of long delay cells, 3.4 ns apart, which
broke the lane skew. The ECO now reads the budget and swaps each of the 34
lane port buffers for a short delay cell, so that every lane gains the same
delay.

=====================================  ===========  ===========  ===========
Figure                                 run 006      t22          final
=====================================  ===========  ===========  ===========
setup slack, slow (ns)                 +0.500       +0.705       +0.705
hold slack, fast (ns)                  +0.048       +0.019       +0.065
lane skew spread, slow (ns)            0.043        0.110        0.051
GR overflow (edges)                    54           0            0
=====================================  ===========  ===========  ===========

4 Not checked here
==================

The trials ran the layout and the timing part of sign-off (slack) only. The
whole sign-off of the final layout is run 008. The congestion maps are
OpenROAD's global route of the same placement, since OpenROAD cannot read
the router's database; the router's own figures are the ones in the table.
