.. ===========================================================================
.. integration.rst : chip integration notes for Lecco-PRX
.. ===========================================================================

===========================
Lecco-PRX integration notes
===========================

1 Block
=======

Lecco-PRX is the OC-48c Packet-over-SONET receive block of the line chip. It
is delivered as one flat hard block, lecco_prx, in IHP SG13G2, with seven
two-port SRAM macros and its datapath on core_clk. Release 2.1 is one layout
in two grades, with core_clk at 136.08 MHz or at 155.52 MHz, that draws 28%
less power than release 2.0 on the same outline and pins. Section 13 says
what goes with each grade and section 14 what release 2.1 changes. The framer
connects to its west edge, the buffer manager and the lookup engine to its
east edge, and the AHB-Lite fabric, core_clk, hclk, core_rst_n, hresetn and
the test pins to its north edge. Ports and registers are specified in the
Lecco-PRX port and register interface, and the design in the Lecco-PRX
design specification.

Release 3.0 adds a second block, lecco_prx_q512, with 512 key slots
(section 15). Release 3.1 puts spare cells into both blocks for later
metal-only changes, with the same function, outlines, pins and pin order
(section 16). Run 028 is the whole sign-off run of release 3.1: lecco_prx at
both grades and lecco_prx_q512, in both modes at the slow, typical and fast
corners. Run 026 was that of release 3.0, run 018 that of release 2.0, and
run 008 that of release 1.0, whose outline, grid and pins the later
releases of lecco_prx keep. Each measured figure below names the run that
it comes from, and describes lecco_prx unless section 15 says otherwise. Where this datasheet and the LEF or Liberty views of
the last run differ, the views govern.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a 2:1 rectangle, long east to west, sized for 52%
utilization, which is the routed standard-cell area plus the macro area over
the core area. The core is sized from the synthesized cell area times the
growth to the routed design that run 006 measured on the same netlist, and
the margins and the core are rounded to whole sites (0.48 um) and rows
(3.78 um). The outline was derived for release 1.0 and is kept since. The
table gives the derivation and release 2.1's layout (run 026, equal to
run 022's).

============================  ================================  ===================
Quantity                      Derived for release 1.0           Run 026 layout
============================  ================================  ===================
synthesized cell area (um2)   298,033                           299,156
routed cell area (um2)        417,545, 1.401 x synthesized      427,961
macro area (um2)              635,120                           635,120
core area needed (um2)        2,024,356, sum over 0.52          not applicable
core (um)                     2,037.60 x 994.14                 2,037.60 x 994.14
margin, east and west (um)    20.16 (42 sites)                  20.16
margin, north and south (um)  22.68 (6 rows)                    22.68
die (um)                      2,077.92 x 1,039.50               2,077.92 x 1,039.50
die area (um2)                2,159,998                         2,159,998
utilization (%)               51.97                             52.48
============================  ================================  ===================

The core's south-west corner is at (20.16, 22.68) um from the die origin.
The die area lies within the outline goal of the block's sign-off limits,
2,126,000 to 2,168,000 um2.

2.2 Pins
--------

Signal pins are placed on the west, north and east edges, and the south edge
has none. The table gives each group with its layer, pitch and position in
the run 008 layout, whose pin plan later releases of lecco_prx keep (make
check-lef). Positions are pin centres in um from the die's
south-west corner.

=====  =====  =================  ============  ==================  ================================================================
Edge   Ports  Layer              Pitch (um)    Span (um)           Order, south to north or west to east
=====  =====  =================  ============  ==================  ================================================================
west   36     Metal3             0.84          y 511.56 to 540.96  rx_rst_n, rx_data[31:16], rx_clk, rx_data[15:0], rx_pval, rx_par
east   124    Metal3             0.84          y 374.64 to 477.96  pkt_valid, pkt_sop, pkt_eop, pkt_be[3:0], pkt_data[31:0],
                                                                   cmt_valid, cmt_commit, cmt_seq[15:0],
                                                                   key_valid, key_ready, key_last, key_data[63:0]
north  109    Metal2 and Metal4  0.96 a layer  x 727.68 to 839.04  set by the pin placer
south  0      none               none          none                none
=====  =====  =================  ============  ==================  ================================================================

Each pin is a rectangle of 0.72 um by 0.20 um at the die edge, 0.72 um
deep. The west and east groups keep the order in the table and are centred
on the band between the macro rows. The north pins stand in the mouth of the
north channel (section 4), 63 of them on Metal2 and 46 on Metal4, and their
order can change from one layout to the next. The next table gives the
clock, reset and test pins in the run 008 layout.

==========  =====  ======  =============
Pin         Edge   Layer   Position (um)
==========  =====  ======  =============
rx_clk      west   Metal3  y 525.84
rx_rst_n    west   Metal3  y 511.56
core_clk    north  Metal2  x 727.68
hclk        north  Metal4  x 744.96
core_rst_n  north  Metal4  x 727.68
hresetn     north  Metal2  x 763.20
scan_clk    north  Metal2  x 737.28
test_mode   north  Metal2  x 773.76
scan_en     north  Metal2  x 776.64
==========  =====  ======  =============

3 Power grid
============

3.1 Grid
--------

The block has one supply pair, VDD and VSS, and the SRAM array supply is
joined to VDD. The table gives the grid layers as the power-grid script sets
them.

=========  ==========  ==========  ===================================  ============================================================
Layer      Direction   Width (um)  Pitch (um)                           Use
=========  ==========  ==========  ===================================  ============================================================
Metal1     horizontal  0.44        one row (3.78)                       cell rails
Metal5     horizontal  2.2         20.0, offset 10.0                    over the SRAMs only, across their upright Metal4 supply pins
TopMetal1  vertical    4.0         75.6 a net, 13.6 from the core edge  supply pins of the block, full die height
=========  ==========  ==========  ===================================  ============================================================

The Metal1 rails join the TopMetal1 straps through stacked vias of two
columns of cuts, and the Metal5 straps over each SRAM join them too. In run
008 the VSS straps are centred at x = 33.76 + 75.6 k um and the VDD straps
at x = 71.56 + 75.6 k um (k = 0 to 26 for each), over the full die height,
so the two nets alternate every 37.8 um. A short VDD strap also stands in
the slot between the southern band SRAMs (section 4), centred at
x = 1,458.38 um from y 222.39 to 389.97 um, and the LEF gives it as part of
the VDD pin. Signals are routed on Metal2 to Metal5, and TopMetal1 carries
the straps alone.

3.2 Chip connection
-------------------

The block's supply pins are its TopMetal1 straps, which are pins along their
whole length. The chip's grid connects to them from TopMetal2. Horizontal
TopMetal2 straps of the chip cross the block and join the TopMetal1 straps
of the same net through TopVia2 at the crossings. TopMetal2 is free over the
whole block, so the chip chooses the strap pitch. Each net needs at least
one TopMetal2 strap across the full width of the block, so that all its
TopMetal1 straps are fed.

3.3 IR drop
-----------

Static IR drop must stay within 3% of the supply on each rail, from the
chip's supply to every cell. In a hierarchy the drops of the levels add, so
the 3% is shared out between them (Lecco-PRX requirements). The table gives
the shares and the block's measured drop.

=====================================================  ================  =======
Figure                                                 Value             Source
=====================================================  ================  =======
block's share, from its TopMetal1 straps to any cell   1% of the supply  budget
chip's share, from its supply to any point of a strap  2% of the supply  budget
static drop in the block at 136.08 MHz (worst rail)    0.140%, 1.68 mV   run 022
static drop in the block at 155.52 MHz (worst rail)    0.156%, 1.88 mV   run 022
power at which the drop was computed                   11.01, 11.97 mW   run 022
static drop of release 2.0, 136.08 and 155.52 MHz      0.129%, 0.147%    run 018
=====================================================  ================  =======

The sign-off analysis holds all TopMetal1 straps at the ideal supply along
their whole length. The block's sign-off configuration names no supply
points, and the sign-off command then feeds each net over all its pin shapes
on their top layer (82 on VDD and 81 on VSS). The analysis ran in functional
mode at the typical corner (1.20 V, 25 C) with the power of the workload
(section 10). The drop along a TopMetal1 strap between the chip's TopVia2
connections is therefore not in the block's figure and counts in the chip's
share. As an estimate, a strap evenly loaded at the power of the 155.52 MHz
grade (11.97 mW, run 026) and fed at one point in its middle, or at its two
ends, drops about 0.02% along its length (0.021 ohm per square, 4.0 um wide, 27 VDD straps, TopVia2 not
counted).

The sign-off check holds the block to the 3% of the locked limits, not to
its 1% share. The measured 0.156% at 155.52 MHz takes about a sixth of the
1% share. It is higher than release 2.0's at less power, because the drop
follows the current drawn near the worst rail rather than the total.
The rail-to-strap via stacks have two columns of cuts to leave routing
tracks under the straps, which raised the drop from 0.053% in run 006.

3.4 Current density
-------------------

The grid currents of the IR analysis are compared with the kit's average
DC limits for 11 years at 105 C (make check-current-density), which are
1 mA per um of width on Metal1, 2 mA per um on Metal2 to Metal5, 15 mA per
um on TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA a cut on TopVia1.
The table gives the worst item of each net, wire and via, for each release
and grade, with its share of its limit. The worst wire is always a Metal1
rail next to a rail-to-strap via stack, and the worst via a cut of such a
stack.

=====================  ==================  ==================  ==================  ==================
Release, grade (run)   VDD wire            VDD via (a cut)     VSS wire            VSS via (a cut)
=====================  ==================  ==================  ==================  ==================
1.0, 136.08 MHz (011)  41.83 uA, 9.5%      18.05 uA, 4.5%      46.88 uA, 10.7%     19.54 uA, 4.9%
1.1, 136.08 MHz (011)  41.96 uA, 9.5%      18.06 uA, 4.5%      46.97 uA, 10.7%     19.56 uA, 4.9%
2.0, 136.08 MHz (018)  43.55 uA, 9.9%      18.03 uA, 4.5%      54.20 uA, 12.3%     17.70 uA, 4.4%
2.0, 155.52 MHz (018)  49.52 uA, 11.3%     18.04 uA, 4.5%      63.15 uA, 14.4%     20.57 uA, 5.1%
2.1, 136.08 MHz (022)  39.39 uA, 9.0%      15.53 uA, 3.9%      39.59 uA, 9.0%      19.26 uA, 4.8%
2.1, 155.52 MHz (022)  44.32 uA, 10.1%     16.27 uA, 4.1%      44.66 uA, 10.2%     21.54 uA, 5.4%
=====================  ==================  ==================  ==================  ==================

In release 2.0 at 155.52 MHz the worst VSS rail is at (1,931.69, 393.12) um
and its via stack at (1,999.36, 393.12) um, and the worst VDD rail at
(1,734.96, 532.98) um with its stack at (71.56, 593.46) um. The Metal5
straps and the SRAM supply pins carry less than 0.1 uA.

The IR analysis holds the TopMetal1 straps at the ideal supply, so it gives
them no current along their length, and the check cannot judge them. Their
current is therefore calculated, not measured. Each strap must bring in
the current that leaves it through its TopVia1 cuts, which
scripts/strap_currents.py sums strap by strap from the IR analysis. At
155.52 MHz (run 018) the VDD straps take 14.14 mA in all, and the largest,
at x = 676.36 um, takes 0.894 mA. The largest VSS strap, at
x = 1,999.36 um, takes 0.857 mA. A strap that the chip feeds at one end
only carries all of it at that end, 0.224 mA per um of its 4.0 um width,
which is 1.5% of the 15 mA per um limit. Fed at both ends or in its middle
it carries half. The TopVia1 cuts take at most 20.6 uA each (VSS), 1.5% of
their 1.4 mA limit, from the same analysis. At 136.08 MHz the largest
strap takes 0.793 mA (1.3%). In release 2.1 at 155.52 MHz (run 022) the
straps of each net take 9.98 mA in all, and the largest, the VSS strap at
x = 1,923.76 um, takes 0.678 mA, 1.13% of the limit fed at one end. At
136.08 MHz it takes 0.614 mA (1.02%).

4 Blockages and keep-outs
=========================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
can route over the block on TopMetal2 only. Inside the block the keep-outs
in the table shape the block's placement and ask nothing of the chip.
Coordinates are those of release 2.1's layout (run 026) in um, unchanged
since run 008.

==================  ==========================================  ============================================================
Keep-out            Extent (um)                                 Effect
==================  ==========================================  ============================================================
SRAM halo           10 around each of the seven SRAMs           rows cut, no standard cells
north channel       x 722.99 to 843.36, y 879.85 to 1,016.82    soft placement blockage, buffers only, which keeps room
                                                                for the north port wires and the core_clk and hclk trunks
capture fence       x 20.16 to 70.16, y 454.38 to 585.12        exclusive region, rx capture flops and rx_clk root mux only
FIFO region         x 70.16 to 405.63, y 454.38 to 585.12       the rx FIFO stands here, beside the fence
band slot           x 1,427.63 to 1,488.00, y 238.14 to 375.11  placement blockage between the southern band SRAMs, kept
                                                                for the wires of their pin channel
southern corner     x 674.80 to 714.80, y 238.14 to 415.11      at most 50% cell density, west of the southern band SRAM
northern corner     x 833.68 to 873.68, y 621.50 to 798.47      at most 50% cell density, west of the northern band SRAM
TopMetal2           whole outline                               not used by the block, left to the chip
==================  ==========================================  ============================================================

5 Clocks
========

5.1 Clock inputs
----------------

The block has four clock inputs, all asynchronous to each other. The table
gives them with the setup uncertainty that the block was signed off with.
Hold uncertainty is 0.05 ns on all clocks.

========  =====  ==========  ===========  ==================  ======================
Clock     Edge   Frequency   Period (ns)  Source              Setup uncertainty (ns)
========  =====  ==========  ===========  ==================  ======================
rx_clk    west   77.76 MHz   12.860       framer, forwarded   0.40
core_clk  north  136.08 MHz  7.348        board synthesizer   0.22
core_clk  north  155.52 MHz  6.430        board synthesizer   0.22 (155.52 MHz grade)
hclk      north  50 MHz      20.000       chip fabric         0.60
scan_clk  north  25 MHz      40.000       tester, shift only  0.50
========  =====  ==========  ===========  ==================  ======================

All crossings between rx_clk, core_clk and hclk are constrained inside the
block with a bounded delay, so the chip needs no timing between them. A root
clock mux on each of rx_clk, core_clk and hclk passes scan_clk when
test_mode is 1. Clock gating is part of the block's netlist, with the test
enables of all gates on scan_en, so the chip adds no clock gating for the
block.

5.2 Insertion delays
--------------------

The east and AHB port budgets count from a named register of each domain,
which lies within 10 ps of the mean clock arrival at the block's registers
(section 7). The chip therefore balances the block's core_clk and hclk pins
as sinks with the block's insertion delay, so that the chip's flops at the
other end of those ports see the same edge. rx_clk needs no balancing,
because its window is defined at the pin. The table gives the insertion
delay, as the latest arrival at any register or SRAM clock pin with the 5%
late derate, the skew over the same sinks, and the mean arrival at the
registers. All figures are release 2.1's from run 022, and both grades
share them.

========  ======  ==============  ============  ===========================  =======================
Clock     Corner  Insertion (ns)  Skew (ns)     Mean arrival (ns)            Limits (ns)
========  ======  ==============  ============  ===========================  =======================
rx_clk    slow    1.631           0.211         1.569                        insertion 2.7, skew 0.5
rx_clk    fast    0.694           0.091         0.656                        insertion 2.7, skew 0.5
core_clk  slow    2.239           0.607         1.967                        insertion 2.7, skew 0.7
core_clk  fast    0.953           0.258         0.822                        insertion 2.7, skew 0.7
hclk      slow    not measured    not measured  1.110                        none
hclk      fast    not measured    not measured  0.469                        none
scan_clk  slow    not measured    not measured  2.144, shift mode            none
scan_clk  fast    not measured    not measured  0.891, shift mode            none
========  ======  ==============  ============  ===========================  =======================

In run 022 the registers on port paths lie within 0.218 ns of the mean on
core_clk at the slow corner, 0.017 ns on hclk, 0.041 ns on rx_clk and
0.223 ns on scan_clk (sign-off's clock check). In release 2.0 (run 018)
core_clk was 2.186 ns and 0.607 ns at the slow corner and rx_clk 1.438 ns
and 0.202 ns. The latest core_clk sinks are the 193 key read flops, whose
clock takes one delay cell more (Lecco-PRX design specification, section
13.2). The Liberty views are written with propagated clocks, so their arcs
include the insertion, and chip timing with them needs no added clock
latency on the block's pins.

6 Resets
========

6.1 Reset inputs
----------------

Each functional domain has an active-low reset input, asserted
asynchronously. The table gives the requirements of each.

==========  ========  ==============  ======================================  =================================================
Reset       Domain    Asserted for    Release                                 Timing at the pin
==========  ========  ==============  ======================================  =================================================
rx_rst_n    rx_clk    at least 80 ns  at any time, synchronized inside        at most 7.348 ns to every register, no hold check
core_rst_n  core_clk  at least 80 ns  at any time, synchronized inside        at most 7.348 ns to every register, no hold check
hresetn     hclk      at least 80 ns  synchronous to hclk, from an hclk flop  hclk input, 10.0 ns max and 0.0 ns min
==========  ========  ==============  ======================================  =================================================

hresetn must be released synchronously to hclk, as AHB-Lite requires,
because the slave's address-phase and data-phase flops take it without a
synchronizer. The other domains see each reset only as its own domain's
synchronized reset, through two flops of their clock. The 80 ns
minimum (four hclk periods) lets the synchronizers of the other domains see
each reset.

At power-up the three resets are asserted together and can be released in
any order. Each domain leaves reset on edges of its own clock, so a domain
whose clock is stopped stays in reset until that clock runs. After the later
release of hresetn and core_rst_n the core holds the configuration that the
registers read back within 330 ns. Software must wait for
STATUS.CONFIG_LOADED before it relies on CONTROL, MRU or MTU (Lecco-PRX port
and register interface, section 7.4).

6.2 Reset of one domain
-----------------------

No port accepts a transfer while the logic behind it is in reset. The table
summarizes what a reset of one domain alone does at the ports and what the
neighbours must do. The rules in full are in section 9 of the Lecco-PRX port
and register interface.

==========  ========================================================================  ===========================================
Reset       At the ports                                                              Neighbours
==========  ========================================================================  ===========================================
rx_rst_n    No rx word is taken until the reset ends. An open frame ends as an        The framer sends at least five words of
            abort, so an admitted frame gets a cancel. Sequence numbers, counters     flags after the release.
            and the key queue are kept.
core_rst_n  pkt_valid, cmt_valid and key_valid stay at 0, and key_ready is ignored.   The buffer manager and the lookup engine
            A frame or key in progress is cut off, with no pkt_eop, no commit or      drop any open frame and partial key, which
            cancel and no further key beats. Sequence numbers restart at 0, counter   is simplest when they share core_rst_n.
            reads end with ERROR and STATUS.CORE_ACTIVE reads 0.
hresetn     The slave and the configuration registers return to their reset values,   Software writes CONTROL, MRU and MTU again
            with hreadyout at 1 and hresp at 0. The first transfer after the release  where it needs other than the reset values.
            completes, with up to three wait states more than at other times. The
            core keeps its configuration and receives the reset values after the
            release.
==========  ========================================================================  ===========================================

The framer must also send at least six words of flags after core_rst_n.
Either count leaves two words of flags for the descrambler, which needs 43
bits to resynchronize, after the first word that the block takes (Lecco-PRX
port and register interface, section 4.2).

7 Port timing
=============

7.1 Port budgets
----------------

The block was signed off against the port budgets in the table, in
functional mode at the slow and the fast corner. It assumes that an
sg13g2_buf_4 drives each input and that each output carries 10 fF, and the
timing has 5% on-chip variation (derates of 0.95 early and 1.05 late).

==================================================  =========  ========  ========  ========  ===========================================
Ports                                               Direction  Clock     Max (ns)  Min (ns)  Counted from
==================================================  =========  ========  ========  ========  ===========================================
rx_data[31:0], rx_pval, rx_par                      in         rx_clk    7.0       2.4       rx_clk at the block's pin
key_ready                                           in         core_clk  2.910     -0.010    core_clk at the named core_clk register
pkt_*, cmt_*, key_valid, key_last, key_data[63:0]   out        core_clk  2.910     -0.010    core_clk at the named core_clk register
hsel, haddr, htrans, hwrite, hsize, hwdata, hready  in         hclk      10.010    -0.010    hclk at the named hclk register
hreadyout, hrdata, hresp                            out        hclk      10.010    -0.010    hclk at the named hclk register
hresetn                                             in         hclk      10.010    -0.010    hclk at the named hclk register
scan_in[i], scan_out[i]                             in, out    chain's   1.3       -0.3      the chain's clock at the flop that the port
                                                               clock                         meets (first or last of chain i)
==================================================  =========  ========  ========  ========  ===========================================

The requirements give the east budgets as 2.9 ns and the AHB budgets as
10 ns each way, counted from the mean clock arrival at the block's
registers, which moves from corner to corner. A stand-alone SDC can only
name one register, so sign-off and the hand-off SDC both count each budget
from one named register of the domain (constraints/
lecco_prx.reference_pins.sdc), chosen within 10 ps of the mean at both
corners, and widen it by 10 ps on both sides; the table gives the widened
budgets. The margin is 10 ps because the register is picked with the
hand-off views' parasitics, and these and sign-off's extraction can place a
register's clock arrival up to 17 ps apart. The widened budget covers the
one counted from the mean at every corner, which sign-off's constraint
check confirms in its own extraction. The layout flow itself counts from
the mean.

Each grade has its own functional file in constraints/handoff/
(lecco_prx.func.sdc at 136.08 MHz, lecco_prx_155.func.sdc at 155.52 MHz),
and one shift file serves both. The hand-off SDC needs no procedure of the
sign-off environment, and make check-handoff-sdc finds every clock and port
of release 2.1's layout equal to the project's constraints, in both modes,
at both corners and in both grades. The named registers follow the layout,
so a new layout needs make handoff-sdc-references and a new hand-off SDC.

An east input budget of 2.9 ns leaves the chip 2.9 ns from its core_clk edge
to the block's pin, and an east output budget of 2.9 ns gives the chip
2.9 ns from the block's pin to its capturing flop, setup included. The AHB
ports have 10 ns each way on hclk in the same sense. The Liberty arcs depend
on the load, so chip timing with the Liberty views covers other loads and
drivers.

test_mode and scan_en are held at 0 in functional mode and are not timed
there. Each scan_in and scan_out port has a budget of 1.0 ns max and 0.0 ns
min against the clock of its chain in functional mode, where it is unused,
so that it stays timed without an exception. It counts from the clock at
the flop that the port meets, the first of the chain for scan_in and the
last for scan_out, and is widened by 0.3 ns on both sides. The scan flops
of release 2.1 take their clock up to 0.223 ns from the mean arrival
(sign-off's clock check, run 022), so the widened budget covers the one
counted from the mean.

htrans[0] and hwdata[31:16] are read by nothing, because the slave treats
NONSEQ and SEQ alike and every writable field lies in hwdata[15:0]. They can
stay connected to the bus.

7.2 Line window
---------------

rx_data, rx_pval and rx_par are launched and captured on rising edges of
rx_clk. They are valid from 7.0 ns after one rx_clk edge until 2.4 ns after
the next, as seen at the block's pins, which is a window of 8.26 ns that
opens 5.86 ns before the capturing edge. The chip must deliver that window
at the block's pins, so any skew that it adds between rx_clk and the rx
lanes on the way from its pads comes out of the framer's window. The rx_clk
pin sits in the middle of the rx group, and the chip should route the 34
lanes and rx_clk as one matched bus.

Inside the block the 34 capture flops stand in a fence at the rx pins, and
data arrival minus rx_clk arrival at them must spread by at most 0.6 ns.
Release 2.1's layout has a spread of 0.184 ns at the slow corner and
0.061 ns at the fast corner (run 026), timed with the hand-off views'
parasitics of each corner, whose capacitance is scaled by 1.12 and 0.88 as
in sign-off. The own check (make check-lane-skew) and the per-lane skew
report (section 11) both use those parasitics and give the same figures.
The flow's own extraction, nominal and read for both corners, gave 0.168
and 0.066 ns, which the README quoted up to release 2.1.

7.3 Shift mode
--------------

In shift mode the scan ports, the held functional inputs and the idle
functional outputs have 10 ns of input and output delay on scan_clk. The
scan ports count from scan_clk at the flop that each meets, widened by
0.3 ns (10.3 ns max, -0.3 ns min), as in functional mode, and the
functional ports from the named scan_clk register, widened by 10 ps, as in
section 7.1. That budget is not a requirement and can be tightened if the
tester needs it. The rx capture flops take scan_clk through the rx_clk
tree, later than the mean, so the line inputs have the block's worst hold
slack in shift mode, +0.068 ns at the fast corner in release 2.1 (run 022)
and +0.065 ns in run 008. That is the margin left on those inputs if the
tester's hold budget changes.

8 Neighbours
============

The block assumes the following of the blocks around it.

- The framer supplies at most four words in every seven core_clk cycles,
  which is its 77.76 MHz word rate, so the block never refuses a word.
- The buffer manager takes a packet word in any cycle, because the packet
  bus has no ready signal. It accepts the next frame's packet words before
  the previous frame's commit or cancel.
- The buffer manager's tail window covers 17 core_clk edges from the rx_clk
  edge that captures a frame's last FCS byte to cmt_valid, counted as
  section 5.4 of the Lecco-PRX port and register interface defines it. The
  design's worst case is 15 edges, and the testbench measured at most 14
  (Lecco-PRX top-level verification, section 5).
- The lookup engine can hold key_ready low for any time, and a key's beats
  hold meanwhile. With key_ready high a key starts every three cycles, as
  the testbench measured.
- The lookup engine keeps its pauses within what the 256-slot key queue
  covers. A 20 us pause at full line rate with the shortest IPv4 frames
  (28 bytes) fills at most 215 slots, and the shortest admitted frames
  (8 bytes) fill the queue in 7.4 us. A frame admitted while all 256 slots
  are taken is cancelled and counted in QUEUE_FULL.

9 Test mode
===========

9.1 Pins
--------

The block has two modes, functional and scan shift. The table gives the pin
settings in each.

=============================  ==============  =====================================
Pin                            Functional      Scan shift
=============================  ==============  =====================================
test_mode                      0, held static  1
scan_en                        0, held static  1
scan_clk                       ignored         shift clock, at most 25 MHz
scan_in[7:0]                   ignored         chain inputs
scan_out[7:0]                  not defined     chain outputs
rx_rst_n, core_rst_n, hresetn  functional      held at 1
rx_clk, core_clk, hclk         running         ignored, the root muxes pass scan_clk
other inputs                   functional      held
=============================  ==============  =====================================

9.2 Sequence
------------

Only shift is a timed mode. Capture cycles (test_mode at 1, scan_en at 0)
are not signed off by the block and must be timed at chip level before
they are used. The chains are loaded and unloaded in the following order.

1. Hold the three resets at 1 and the other functional inputs steady, with
   scan_clk stopped low.
2. Set test_mode to 1, then scan_en to 1. All registers are now clocked by
   scan_clk, the clock gates are open and the reset synchronizers pass their
   raw reset inputs.
3. Shift on rising edges of scan_clk, driving scan_in and reading scan_out
   within the 10 ns budgets of section 7.3. A full load takes 568 edges, the
   length of the longest chain (22.7 us at 25 MHz).
4. Stop scan_clk low, set scan_en to 0 and assert the three resets, which
   reach the registers directly while test_mode is 1.
5. Set test_mode to 0 and release the resets as in section 6.

Change test_mode only with scan_clk stopped and, when leaving test mode,
with the resets asserted, because the root clock muxes are plain muxes and
can pass a short pulse when they switch. After test the block needs the
same reset as at power-up, because its registers hold the shifted pattern.

9.3 Scan chains
---------------

Each of the eight chains holds the registers of one clock domain, so no
chain needs a lockup latch, and no chain ends on a synchronizer's first
stage. The table gives the chain lengths of each release, as the scan stitching reports
them. No chain inverts its bits.

=====  =======================  ========  ===========  ===========  ===========  ===========
Chain  Ports                    Domain    Release 1.0  Release 1.1  Release 2.0  Release 2.1
=====  =======================  ========  ===========  ===========  ===========  ===========
0      scan_in[0], scan_out[0]  rx_clk    329          329          329          329
1      scan_in[1], scan_out[1]  hclk      127          127          127          127
2      scan_in[2], scan_out[2]  core_clk  567          567          569          569
3      scan_in[3], scan_out[3]  core_clk  568          568          570          570
4      scan_in[4], scan_out[4]  core_clk  567          567          570          570
5      scan_in[5], scan_out[5]  core_clk  568          578          570          570
6      scan_in[6], scan_out[6]  core_clk  567          567          570          570
7      scan_in[7], scan_out[7]  core_clk  568          568          570          570
=====  =======================  ========  ===========  ===========  ===========  ===========

In release 1.0 the 3,861 scan flops are divided evenly among the chains of
their domain, so the lengths follow from the frozen RTL. Release 1.1 adds
ten core_clk flops, which the ECO stitched into chain 5 where it passes
nearest them, so chain 5 is ten flops longer. The lengths of release 1.1 are
traced from its routed netlist by the scan shift simulation (run 010).
Release 2.0 is a new layout, and its 3,875 scan flops are again divided
evenly among the chains of their domain (run 018), as are release 2.1's
(run 022, scan shift simulation, 0 wrong bits). The order of the flops
within a chain follows the placement, and the hand-off netlist gives it.

10 Power
========

The power at the workload was measured by the sign-off power check on the
routed netlist with extracted parasitics, in functional mode at the typical
corner (1.20 V, 25 C). The switching activity came from the simulator's run
of the testbench workload (test=workload), which sends 1,500 frames of 8 to
1,599 bytes at full line rate, with all clocks at their nominal frequencies,
random key_ready and counter reads during the traffic. Port loads and drivers
are those of the SDC, the SRAMs are counted from their Liberty models, and
the activity comes from a run without cell delays, so glitches are not
counted. The table gives release 2.1's figures beside release 2.0's.

===============================  ============  ============  ============  ============  =======
Figure                           2.0, 136.08   2.1, 136.08   2.0, 155.52   2.1, 155.52   Limit
===============================  ============  ============  ============  ============  =======
power at the workload (mW)       15.32         11.01         16.96         11.97         13.0,
                                                                                         14.4
internal power (mW)              11.56         7.78          12.76         8.42          none
switching power (mW)             3.76          3.22          4.20          3.55          none
leakage power (mW)               0.0067        0.0067        0.0067        0.0067        none
clock network share (mW)         3.69          3.37          4.09          3.71          none
SRAM macros share (mW)           0.022         0.022         0.023         0.023         none
time over which power is taken   1,129.59 us   1,129.59 us   1,048.79 us   1,048.79 us   none
frames on the line (per us)      1.332         1.332         1.435         1.435         none
payload bytes on the packet bus  280.1         280.1         279.7         279.7         none
(per us)
===============================  ============  ============  ============  ============  =======

Release 2.0's figures are from run 018 and release 2.1's from run 022. Each
grade's power comes from its own workload run, with core_clk at that
grade's period, and the line rate is the same at both. The internal,
switching and leakage power add up to the total. The clock network and SRAM
rows are shares of that total by group, not further terms. Release 1.0 drew
15.67 mW at 136.08 MHz (run 008) on a workload without fragments.

make power-breakdown sums the per-instance power table of a sign-off run by
class (scripts/power_breakdown.py). The table gives the classes of both
releases, in mW.

===========================  ===========  ===========  ===========  ===========
Class                        2.0, 136.08  2.1, 136.08  2.0, 155.52  2.1, 155.52
===========================  ===========  ===========  ===========  ===========
registers                    9.342        5.718        10.285       6.138
clock tree buffers           3.375        3.025        3.733        3.309
logic                        1.013        0.989        1.141        1.109
repair, fan-out and other    1.164        0.819        1.326        0.903
buffers and inverters
clock gates                  0.302        0.332        0.344        0.378
port buffers                 0.088        0.086        0.096        0.093
SRAM macros                  0.022        0.022        0.023        0.023
hold buffers                 0.014        0.016        0.016        0.016
===========================  ===========  ===========  ===========  ===========

Most of the saving is in the registers. The 1,088 window registers of the
header aligner, whose gates open on under 0.5% of the cycles, no longer see
every line word at their inputs, and the registers gated under 5% fell from
3.05 to 0.62 mW at 136.08 MHz. The destuffer's data registers load only
with line words, and the unit fell from 3.00 to 1.56 mW with its share of
the tree. The clock tree's leaves are buf_4, and the tree fell by 0.35 mW at
136.08 MHz although it has more cells (1,265 against 909). Runs 019 to 021
give the breakdowns and the trials.

11 Hand-off views
=================

make views builds the views in the table into build/views/ from the routed
database, and make handoff-views copies the LEF and the Liberty files into
views/, where they are committed. Sign-off compares the committed copies
with the views it rebuilds.

=========================  ========================  ==============================================================  =========
View                       File                      Content                                                         In views/
=========================  ========================  ==============================================================  =========
GDS                        lecco_prx.gds             full layout, merged with the kit's cells and the SRAM layouts   no
LEF                        lecco_prx.lef             abstract with the signal pins, the TopMetal1 supply straps      yes
                                                     and obstructions
Liberty, slow corner       lecco_prx_slow.lib        functional timing model at 1.08 V, 125 C                        yes
Liberty, fast corner       lecco_prx_fast.lib        functional timing model at 1.32 V, -40 C (SRAMs characterized   yes
                                                     at -55 C)
netlist                    lecco_prx.v               routed Verilog netlist with the scan chains, without supply     no
                                                     pins
SPEF, slow corner          lecco_prx_slow.spef       parasitics of the routed block, capacitance scaled by 1.12      no
SPEF, fast corner          lecco_prx_fast.spef       parasitics of the routed block, capacitance scaled by 0.88      no
SDC, functional, 136.08    lecco_prx.func.sdc        plain SDC of the 136.08 MHz grade, needing no procedure of the  no
                                                     sign-off environment
SDC, functional, 155.52    lecco_prx_155.func.sdc    plain SDC of the 155.52 MHz grade, the same but for the core    no
                                                     period and the bounds that follow it
SDC, shift mode            lecco_prx.shift.sdc       plain SDC of both grades                                        no
per-lane skew report       lecco_prx.lane_skew.rpt   data and rx_clk arrival and their difference at each capture    no
                                                     flop, at both corners
=========================  ========================  ==============================================================  =========

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the driving cells, so that no port
driver is counted into its arcs. The clock-to-output arcs are written
without the on-chip variation derates, while the setup and hold arcs
include them, so the block's instance must be timed with the same derates
as the block (0.95 early and 1.05 late on cell and net delays). The model
carries no exception that names a clock as its end, so the chip constraints
must carry the block's hold false path and its bound from hresetn into
core_clk.

make check-views times each model against the routed block, with and
without the hand-off driving cells, and on release 2.1's layout (run 022)
every judged port agrees within 0.0078 ns against a limit of 0.020 ns
(release 2.0 had 0.0064 ns, run 008 0.018 ns). The setup
side of rx_rst_n, core_rst_n and hresetn is not judged there, because the
block bounds it with set_max_delay -ignore_clock_latency while the model's
arcs count from its clock pins, so the same bound at the chip reads
optimistic by about one insertion delay. Those bounds are checked on the
block in sign-off. make check-handoff-sdc compares the hand-off SDC of
each grade with the project's constraints at that grade's core period, and
on release 2.1's layout every clock and port agrees exactly in both grades
(section 7.1). The models are written with the 155.52 MHz
constraints, and their arcs hold no core period, so they serve both grades.

12 Release 1.1
==============

Release 1.1 is a functional ECO on release 1.0's routed database that sets
key flag 1 for an IPv4 fragment (Lecco-PRX port and register interface,
section 6.2). At the block's boundary it changes the following, as the
checks of run 010 show.

- Function: key_data[1] of the key's third beat carries the fragment flag,
  where release 1.0 drives 0. No other port, bit or timing rule changes.
- Ports, pins, pin order and outline: unchanged (sign-off frozen check), and
  the LEF abstract of release 1.1 equals release 1.0's byte for byte.
- Scan: chain 5 is 578 flops long, against 568 (section 9.3).
- Timing models: the arcs of the ports move by at most 7 ps at the slow
  corner and 2 ps at the fast corner. The core_clk minimum period of the
  slow model rises from 6.70 to 6.75 ns, and its largest clock-tree path
  from the port by 57 ps.
- Hand-off SDC: release 1.1's files (constraints/handoff/1.1 at commit
  174de6b) name other reference registers for core_clk and scan_clk, because the new flops moved
  the mean register arrival by 2 to 4 ps. Budgets and exceptions are
  unchanged.
- Power, IR drop and current density: 15.64 mW at the workload (15.67 mW in
  release 1.0, the patched testbench sends other bytes), 0.148% IR drop, and
  the worst VDD Metal1 rail at 42.0 uA, 9.5% of its limit.

At commit 174de6b the views of release 1.1 are built by make eco-views into
build/eco/views/, and its LEF and Liberty files stay committed in views/1.1/.
make release-rebuild COMMIT=174de6b rebuilds them with that release.

13 Release 2.0
==============

13.1 Grades
-----------

Release 2.0 is one layout of release 1.1's function that signs off at two
core clock grades. The chip takes the grade of its line card, and either
grade, or release 1.1, in the same place: the die, the pins and the pin
order are release 1.1's (make check-lef). The table says what goes with
each grade. rx_clk, hclk and scan_clk, every uncertainty and every port
budget are the same at both.

==================  ===========================  ===========================
Item                136.08 MHz grade             155.52 MHz grade
==================  ===========================  ===========================
core_clk period     7.348 ns                     6.430 ns
functional SDC      lecco_prx.func.sdc           lecco_prx_155.func.sdc
shift SDC           lecco_prx.shift.sdc          lecco_prx.shift.sdc
reset and crossing  7.348 ns, hresetn 17.348 ns  6.430 ns, hresetn 16.430 ns
bounds
LEF, Liberty        the same files               the same files
netlist, SPEF, GDS  the same files               the same files
sign-off            signoff/lecco_prx.toml       signoff/lecco_prx_155.toml
==================  ===========================  ===========================

13.2 Margins
------------

The table gives each grade's margins from run 018. The layout closes at
6.430 ns, so the 136.08 MHz grade has about 0.9 ns more setup margin.

===============================  ============  ============
Figure                           136.08 MHz    155.52 MHz
===============================  ============  ============
setup slack, func, slow (ns)     +1.180        +0.262
hold slack, fast (ns)            +0.071        +0.071
setup slack, shift, slow (ns)    +14.142       +14.142
commit latency (core cycles)     14 of 17      14 of 17
key interval (core cycles)       3 of 3        3 of 3
IR drop (%)                      0.129 of 3    0.147 of 3
worst grid wire, share of limit  12.3%         14.4%
core_clk skew, slow (ns)         0.607 of 0.7  0.607 of 0.7
utilization (%)                  52.45         52.45
===============================  ============  ============

The scan chains are 329 (rx_clk), 127 (hclk), 569 and five of 570 (core_clk)
flops long (section 9.3).

13.3 Changes at the boundary from release 1.1
---------------------------------------------

- Function and ports: none. Every port, bit and timing rule is release
  1.1's, and key_data[1] of the third beat still carries the fragment flag.
- Outline, pins and pin order: equal to release 1.1's abstract (make
  check-lef: size, 269 signal pin shapes, order on every edge). The LEF
  differs from release 1.1's only in the antenna figures of the pins, which
  follow the new routing.
- Clock insertion: core_clk is 2.186 ns at the slow corner (1.982 ns in
  release 1.1), and its mean register arrival 1.909 ns (section 5.2). The
  chip balances the core_clk pin to the new insertion.
- Hand-off SDC: new reference registers, and a second functional file for
  the 155.52 MHz grade. Budgets and exceptions are unchanged.
- Scan: 3,875 flops in chains of 329, 127, 569 and five of 570 (release 1.1:
  3,871, chain 5 of 578). Chain order follows the new placement.
- Power and IR drop: 15.32 mW and 0.129% at 136.08 MHz, against 15.64 mW and
  0.148% for release 1.1.

14 Release 2.1
==============

14.1 Power
----------

Release 2.1 is release 2.0's function on a new layout that draws at most
85% of release 2.0's power at the workload at each grade. The grades,
their SDC files and their sign-off configurations are those of section 13.1.
Section 10 gives the power of both releases side by side.

14.2 Margins
------------

The table gives each grade's margins from run 022.

===============================  ==============  ==============
Figure                           136.08 MHz      155.52 MHz
===============================  ==============  ==============
setup slack, func, slow (ns)     +1.380          +0.462
hold slack, fast (ns)            +0.068          +0.068
setup slack, shift, slow (ns)    +14.510         +14.510
commit latency (core cycles)     14 of 17        14 of 17
key interval (core cycles)       3 of 3          3 of 3
power (mW)                       11.01 of 13.0   11.97 of 14.4
IR drop (%)                      0.140 of 3      0.156 of 3
worst grid wire, share of limit  9.0%            10.2%
core_clk skew, slow (ns)         0.607 of 0.7    0.607 of 0.7
utilization (%)                  52.48           52.48
===============================  ==============  ==============

14.3 Changes at the boundary from release 2.0
---------------------------------------------

- Function and ports: none. Every port, bit and timing rule is release
  2.0's. Inside the block, the destuffer's line word now holds between
  words, and six clock gates were added (Lecco-PRX design specification,
  section 14.3).
- Outline, pins and pin order: equal to release 1.1's abstract (make
  check-lef). The LEF differs from release 2.0's only in the antenna figures
  of the pins.
- Clock insertion: core_clk is 2.239 ns at the slow corner (2.186 ns in
  release 2.0) and rx_clk 1.631 ns (1.438 ns). The chip balances the
  core_clk pin to the new insertion (section 5.2).
- Hand-off SDC: each budget counts from a named register, the same one that
  sign-off uses, and is widened by 4 ps on both sides; each scan budget
  counts from the flop that its port meets and is widened by 0.3 ns on both
  sides (section 7.1). The budgets that the requirements give are covered at
  every corner.
- Scan: 3,875 flops in chains of 329, 127, 569 and five of 570, as in
  release 2.0. Chain order follows the new placement, and the chains' end
  flops are named in the hand-off SDC.
- Power: 11.01 mW at 136.08 MHz and 11.97 mW at 155.52 MHz, against 15.32
  and 16.96 mW for release 2.0 (section 10). IR drop 0.140% and 0.156%
  (section 3.3).

15 Release 3.0: lecco_prx_q512
==============================

15.1 Block
----------

Release 3.0 adds lecco_prx_q512, a second hard block for a line card whose
lookup engine pauses for up to 40 us. It is lecco_prx with a key queue of
512 slots at 136.08 MHz, in its own cell so that both can stand in one
library. Its ports, port order, clocks, resets, modes, port budgets, test
pins, scan chains' ports and interfaces are lecco_prx's, and sections 5 to
9 apply to it as written, with the figures of this section in place of
lecco_prx's. The framer, the buffer manager and the lookup engine see one
difference: 512 slots before frames are cancelled for a full queue, and
the slot release rule of the Lecco-PRX port and register interface,
section 6.4. lecco_prx itself is unchanged in release 3.0: its netlist,
layout (DEF ffd14b48), abstract, timing models and hand-off SDCs are
release 2.1's. The figures below come from run 026.

===================  ==================================  ========================================
Item                 lecco_prx_q512                      lecco_prx
===================  ==================================  ========================================
sign-off             signoff/lecco_prx_q512.toml         signoff/lecco_prx.toml, lecco_prx_155.toml
grades               136.08 MHz                          136.08 and 155.52 MHz
key slots            512                                 256
hand-off SDC         lecco_prx_q512.func.sdc,            lecco_prx.func.sdc, lecco_prx_155.func.sdc,
                     lecco_prx_q512.shift.sdc            lecco_prx.shift.sdc
views                views/lecco_prx_q512.lef,           views/lecco_prx.lef, _slow.lib, _fast.lib
                     _slow.lib, _fast.lib
===================  ==================================  ========================================

15.2 Outline
------------

The die was fixed from the cell area of the derivative's first routed run
(run 024), for 52% utilization at 2:1, in whole sites and rows.

============================  ==================================
Quantity                      lecco_prx_q512, run 026
============================  ==================================
die (um)                      2,447.04 x 1,224.72 (5,014 sites,
                              312 rows plus the margins)
die area (um2)                2,996,939, goal 2,910,000 to
                              3,020,000
core (um)                     2,406.72 x 1,179.36
margins (um)                  20.16 east and west, 22.68 north
                              and south
macro area (um2)              1,018,942
routed standard-cell area     467,083
(um2)
utilization (%)               52.35, own check 51.5 to 52.5
============================  ==================================

15.3 Pins
---------

The pins keep lecco_prx's edges, layers, pitches, groups and order
(section 2.2). Their places follow the derivative's floorplan: the rx and
east groups are centred on the band between the macro rows, and the north
group stands over the north channel. The table gives the groups in the
derivative's abstract (views/lecco_prx_q512.lef), in um from the die's
south-west corner.

=====  =====  =================  ==================  ==================
Edge   Ports  Layer              Span (um)           Clock and reset
=====  =====  =================  ==================  ==================
west   36     Metal3             y 597.66 to 627.06  rx_clk y 611.94,
                                                     rx_rst_n y 597.66
east   124    Metal3             y 560.70 to 664.02  none
north  109    Metal2 and Metal4  x 710.40 to 821.76  core_clk x 710.40,
                                                     hclk x 727.68,
                                                     core_rst_n x 710.40,
                                                     hresetn x 745.92
south  0      none               none                none
=====  =====  =================  ==================  ==================

scan_clk, test_mode and scan_en stand at x 720.00, 756.48 and 759.36 on the
north edge. make check-lef holds the derivative's abstract to its own
committed LEF, and fails on a moved pin.

15.4 Macros and keep-outs
-------------------------

The table gives the derivative's eight SRAMs and their places (lower-left
corner in um, and orientation).

===========================================  ================================  ==================  ======
Instance                                     Macro                             Place (um)          Orient
===========================================  ================================  ==================  ======
u_key_stage.u_key_ram0 (south row)           RM_IHPSG13_2P_512x32_c2_bm_bist   20.16, 22.68        FS
u_key_stage.u_key_ram1 (south row)           RM_IHPSG13_2P_512x32_c2_bm_bist   725.76, 22.68       FS
u_key_stage.u_key_ram2 (south row)           RM_IHPSG13_2P_512x32_c2_bm_bist   1,431.36, 22.68     FS
u_key_stage.u_key_ram3 (north row)           RM_IHPSG13_2P_512x32_c2_bm_bist   20.16, 982.27       N
u_key_stage.u_key_ram4 (north row)           RM_IHPSG13_2P_512x32_c2_bm_bist   826.08, 982.27      N
u_key_stage.u_key_ram5 (north row)           RM_IHPSG13_2P_512x32_c2_bm_bist   1,740.96, 982.27    N
u_key_stage.u_verdict_ram, even slots        RM_IHPSG13_2P_256x16_c2_bm_bist   1,235.04, 321.30    S
u_key_stage.u_verdict_ram, odd slots         RM_IHPSG13_2P_256x16_c2_bm_bist   1,755.36, 321.30    FS
===========================================  ================================  ==================  ======

The north channel lies between u_key_ram3 and u_key_ram4, under the north
pins. The verdict pair stands in the band east of centre, 100 um apart,
with a placement blockage between them for the wires of the south row's
east SRAM, whose pin edge the pair covers. As in lecco_prx, the LEF
obstructs Metal1 to TopMetal1 over the whole outline, and the chip routes
over the block on TopMetal2 only.

15.5 Clocks, timing and power
-----------------------------

The table gives the derivative's figures from run 026 beside lecco_prx's at
136.08 MHz (run 026, equal to run 022's).

================================  ==================  ==================
Figure                            lecco_prx_q512      lecco_prx
================================  ==================  ==================
core_clk insertion / skew, slow   2.214 / 0.426 ns    2.239 / 0.607 ns
core_clk insertion / skew, fast   0.944 / 0.173 ns    0.953 / 0.258 ns
rx_clk insertion / skew, slow     1.613 / 0.225 ns    1.631 / 0.211 ns
lane skew, slow / fast            0.170 / 0.065 ns    0.184 / 0.061 ns
setup slack, func, slow           +0.481 ns           +1.380 ns
hold slack                        +0.077 ns           +0.068 ns
power at the workload             11.17 mW            11.01 mW
================================  ==================  ==================

The chip balances the derivative's core_clk pin to its own insertion
(section 5.2). Its timing models carry no core period and are written with
its own functional constraints. The key read inside the block takes two
core cycles, which its hand-off SDC states as a multicycle path from the
key SRAMs' port B clock to the key read flops; the chip has no path to
those flops. The derivative draws 0.16 mW more than lecco_prx at the same
workload, about the power of its 419 added registers, and has no power
target.

16 Release 3.1: spare cells
===========================

16.1 Islands
------------

Release 3.1 places spare cells in both blocks for later metal-only changes.
Function, ports, outline, pins, pin order and macro places are those of
release 3.0, and the abstracts keep release 1.1's (lecco_prx) and release
3.0's (lecco_prx_q512) outline, pin shapes and order. The spares stand in
islands of one mix, each 25.44 x 11.34 um in three rows, fixed in place:
two sg13g2_sdfrbp_1, one sg13g2_mux2_1, two sg13g2_nand2_1, two
sg13g2_nor2_1, two sg13g2_inv_1, one each of sg13g2_xor2_1, sg13g2_a21oi_1,
sg13g2_o21ai_1, sg13g2_nand3_1 and sg13g2_buf_4, an sg13g2_antennanp and
four sg13g2_tielo. Instances are named spare_<island>_<cell>_<n>. Every gate
input is tied low to the island's ties and every gate output is open. The
spare flops are on ungated core_clk, the core's synchronized reset and
scan_en, in the core_clk scan chains with D tied low, so they shift like
the other scan flops and hold 0 in functional mode. They add 42 (lecco_prx)
and 56 (lecco_prx_q512) flops to the chains and to the core_clk tree, which
the chain lengths and clock figures of this release include. Nothing at the
block's boundary changes for them.

16.2 Spare map of lecco_prx
---------------------------

The table gives the lower-left corner of each island, in um from the die's
lower-left corner, in the layout of run 028. The 21 islands stand in three
rows of seven.

======  ========  =========  =========
Island  Purpose   x (um)     y (um)
======  ========  =========  =========
i00     grid         152.64     234.36
i01     grid         444.00     234.36
i02     grid         734.88     215.46
i03     grid        1026.24     215.46
i04     grid        1317.12     215.46
i05     grid        1608.00     215.46
i06     grid        1899.36     215.46
i07     grid         152.64     585.90
i08     grid         444.00     521.64
i09     grid         734.88     521.64
i10     grid        1026.24     521.64
i11     grid        1317.12     521.64
i12     grid        1608.00     521.64
i13     grid        1899.36     521.64
i14     grid         152.64     827.82
i15     grid         444.00     827.82
i16     grid         734.88     827.82
i17     grid        1026.24     827.82
i18     grid        1317.12     827.82
i19     grid        1608.00     827.82
i20     grid        1899.36     827.82
======  ========  =========  =========

16.3 Spare map of lecco_prx_q512
--------------------------------

The table gives the derivative's islands in the same way: 24 in three rows
of eight, one in the north channel (i24) and three reserved beside bit 0 of
the two copies of the newest key record (copy0, copy1) and of the key bus
(bus).

======  ========  =========  =========
Island  Purpose   x (um)     y (um)
======  ========  =========  =========
i00     grid         157.44     366.66
i01     grid         458.40     366.66
i02     grid         759.36     366.66
i03     grid        1060.32     366.66
i04     grid        1360.80     298.62
i05     grid        1665.60     309.96
i06     grid        1962.72     298.62
i07     grid        2263.68     366.66
i08     grid         157.44     532.98
i09     grid         458.40     604.80
i10     grid         759.36     604.80
i11     grid        1060.32     604.80
i12     grid        1360.80     604.80
i13     grid        1661.76     604.80
i14     grid        1962.72     604.80
i15     grid        2263.68     604.80
i16     grid         157.44     842.94
i17     grid         458.40     842.94
i18     grid         759.36     842.94
i19     grid        1060.32     842.94
i20     grid        1360.80     842.94
i21     grid        1661.76     842.94
i22     grid        1962.72     842.94
i23     grid        2263.68     842.94
i24     channel      719.04    1084.86
copy0   reserved    1656.96     812.70
copy1   reserved    1633.92     933.66
bus     reserved    1925.76     676.62
======  ========  =========  =========

17 Release 3.2: key flag 0
==========================

17.1 What changes
-----------------

Release 3.2 sets key flag 0 (key_data[0] in beat 2) for IPv4 multicast, as
the port and register interface gives in section 6. It is a change of the
metal and via masks alone on release 3.1's layouts of both blocks. The
abstracts are release 3.1's byte for byte, so the outline, pins, pin order,
blockages, supply pins and keep-outs of every earlier section hold. The
clock trees keep their cells, places and wiring, so the insertion delays,
the hand-off SDCs and their reference registers are release 3.1's. The GDS,
the netlist, the parasitics and the timing models of both blocks are new.

17.2 Mask list
--------------

Only the layers in the next table change, in both blocks, with the area of
the difference from release 3.1's GDS (make check-masks, run 029). Every
other layer is equal: the base layers (wells, active, poly, implants,
contacts), Metal1, and Metal5, Via4, TopVia1 and TopMetal1.

==========  ==================  ======================
Layer       lecco_prx (um2)     lecco_prx_q512 (um2)
==========  ==================  ======================
Metal2      28.93               42.23
Via1        0.27                0.48
Via2        2.21                2.44
Metal3      179.41              284.87
Via3        0.29                0.87
Metal4      14.93               54.12
==========  ==================  ======================

A chip that holds release 3.1 of a block takes release 3.2 with these six
masks, whose changes stay inside the block's outline.

17.3 Change lists
-----------------

The next table gives the new connections of each block, as
flow/changes/lecco_prx.tsv and lecco_prx_q512.tsv list them. Each used gate
input leaves its island's tie, each used output was open, and the flag's
pins leave a tie cell. Names drop the spare prefix and the sg13g2 library
prefix, and the key stage's instance path is cut to the macro or register.

==============  ======================================================  =====================
Block           Connection                                              Net
==============  ======================================================  =====================
both            i16 or i18: nand3_1_0 A, B, C from the nets at          flag0_dest_n
                u_key_ram3's A_DIN[31], [30] and [29]
both            i16 or i18: nor2_1_0 A from flag0_dest_n, B from the    flag0_dest
                net at u_key_ram3's A_DIN[28]
both            i16 or i18: buf_4_0                                     flag0_dest_buf
both            i17 or i21: nand2_1_0 A from flag0_dest_buf, B from     flag0_n
                the net at u_key_ram5's A_DIN[7]; antennanp_0 on
                flag0_dest_buf
lecco_prx       i17: inv_1_1 to A_DIN[0] of u_key_ram5                  key_flag0
lecco_prx_q512  i21: inv_1_1, then buf_4_0 to A_DIN[0] of u_key_ram5    flag0, key_flag0
                and D of copy_key0[0] and copy_key1[0]
==============  ======================================================  =====================

17.4 Spares left
----------------

The change uses 6 of lecco_prx's 315 spare cells (ties aside) and 7 of the
derivative's 420, in two islands of each block. The derivative's reserved
islands copy0, copy1 and bus are unused. The next table gives the cells
left for a later change, from the spare check of run 029.

==================  ===========  ================
Cell                lecco_prx    lecco_prx_q512
==================  ===========  ================
sg13g2_sdfrbp_1     42           56
sg13g2_mux2_1       21           28
sg13g2_nand2_1      41           55
sg13g2_nor2_1       41           55
sg13g2_inv_1        41           55
sg13g2_xor2_1       21           28
sg13g2_a21oi_1      21           28
sg13g2_o21ai_1      21           28
sg13g2_nand3_1      20           27
sg13g2_buf_4        20           26
sg13g2_antennanp    20           27
==================  ===========  ================

Islands i16 and i17 of lecco_prx keep 12 cells each, i18 of the derivative
12 and i21 11, and every other island its 15.

18 Release 4.0: memory self-test
================================

18.1 What changes
-----------------

Release 4.0 adds a memory self-test of every SRAM macro, started and read
over AHB-Lite (Lecco-PRX port and register interface, section 7.5), with no
new port, clock or mode. It changes the base layers, so both blocks are laid
out again from the RTL, each on a new outline. The pins keep release 3.2's
edges, layers, groups and order, and each edge's group moves as a whole onto
the new edges. The abstracts (views/lecco_prx.lef and
views/lecco_prx_q512.lef), timing models, hand-off SDCs and their reference
registers are new for both blocks. Every other section of these notes holds
with the figures of this section in place.

18.2 Outlines and pins
----------------------

The table gives the new outlines. Margins stay at 20.16 um east and west
and 22.68 um north and south.

================  ===========================  ===========================
Quantity          lecco_prx                    lecco_prx_q512
================  ===========================  ===========================
die (um)          2,109.12 x 1,054.62          2,479.68 x 1,239.84
die area (um2)    2,224,320                    3,074,406
core (um)         2,068.80 x 1,009.26          2,439.36 x 1,194.48
================  ===========================  ===========================

The pin groups are given below, in um from the die's south-west corner. The
south edge holds no pin.

==============  =====  =================  ==================  ==================  ==================
Block           Edge   Ports  Layer       Span                Clocks              Resets
==============  =====  =================  ==================  ==================  ==================
lecco_prx       west   36, Metal3         y 512.82 to 542.22  rx_clk y 527.10     rx_rst_n y 512.82
lecco_prx       east   124, Metal3        y 475.86 to 579.18  none                none
lecco_prx       north  109, Metal2/4      x 727.68 to 839.04  core_clk x 727.68,  core_rst_n x 727.68,
                                                              hclk x 744.96,      hresetn x 763.20
                                                              scan_clk x 737.28
lecco_prx_q512  west   36, Metal3         y 605.22 to 634.62  rx_clk y 619.50     rx_rst_n y 605.22
lecco_prx_q512  east   124, Metal3        y 568.26 to 671.58  none                none
lecco_prx_q512  north  109, Metal2/4      x 710.40 to 821.76  core_clk x 710.40,  core_rst_n x 710.40,
                                                              hclk x 727.68,      hresetn x 745.92
                                                              scan_clk x 720.00
==============  =====  =================  ==================  ==================  ==================

test_mode and scan_en stand at x 773.76 and 776.64 on lecco_prx's north
edge and at x 756.48 and 759.36 on the derivative's. make check-lef holds
each abstract to release 3.2's pin sides and order, with each edge moved as
one group.

18.3 Memory self-test from a test program
-----------------------------------------

A test program, on the tester or at power-up, runs the self-test with the
register sequence below. The block must be out of both resets with its
configuration loaded. Frames that arrive during the run are cancelled and
counted, and no key is sent, so the lookup engine sees a pause of the
run's length.

====  ==========================================  ==========================================
Step  Access                                      Expected
====  ==========================================  ==========================================
1     write MBIST_CONTROL (0x050) = 0x00000001    OKAY
2     read STATUS (0x010) until CONFIG_LOADED     bit 0 reads 1 once both transfers of the
                                                  START are taken
3     read MBIST_STATUS (0x054) until bit 1       DONE after the run's time below; 0x00000006
      (DONE) or bit 3 (REFUSED) reads 1           for a pass (DONE and PASS)
4     on a failure, read MBIST_FAIL (0x058) and   the first failing read: macro, background,
      MBIST_FAIL_BITS (0x05C)                     element, word and the bits that differed
5     read MBIST_CANCELS (0x04C)                  frames cancelled by the run
====  ==========================================  ==========================================

A run takes the core_clk cycles below, plus at most 12 for the hold, the
compare and the end, and the START's transfers. REFUSED means
that a slot was taken when the run was asked for: the program waits for the
lookup engine to take the keys and starts again.

================  ==========  =========  =============  ============
Block             Grade       Cycles     Time           Testbench
================  ==========  =========  =============  ============
lecco_prx         136.08 MHz  15,360     113 us         15,394
lecco_prx         155.52 MHz  15,360     98.8 us        15,405
lecco_prx_q512    136.08 MHz  46,080     339 us         46,118
================  ==========  =========  =============  ============

The testbench column is FIGURE mbist_cycles, the core_clk cycles from the
START write to the first STATUS read that shows DONE, polling included.
core_rst_n ends a run and no run follows it; hresetn leaves a run going,
and its result reads back after the reset.

18.4 Spare cells
----------------

The spare islands are placed again on the new placement by release 3.1's
grid, with a cover island beside any cell beyond 190 um of every island at
global placement, so that every standard cell lies within 200 um of one.
Each island holds release 3.1's mix, an sg13g2_slgcp_1 clock gate and an
sg13g2_dlygate4sd3_1 hold delay cell, with tie cells for every input. The
gate's CLK takes ungated core_clk from the tree, and its GCLK clocks the
island's two flops. Its GATE and SCE are tied low, so the spare flops draw
no clock power and stand outside the scan chains, with D, SCD and SCE tied
low and RESET_B on the core's synchronized reset.

A metal-only change that uses a spare flop clocks it by moving the island
gate's GATE from its tie net to the output of the island's spare inverter,
whose input stays on its tie (low), so GATE reads 1. The gate's CLK pin is
already a sink of the balanced tree, so the flops' clock arrives with the
island's leaf, within the tree's skew. The hold delay cell serves a flop
output that a change takes to an SRAM input (section 17.4). The change list
names the GATE pin, the inverter's output and the flop pins it uses.
