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
two-port SRAM macros and its datapath on core_clk at 136.08 MHz. The framer
connects to its west edge, the buffer manager and the lookup engine to its
east edge, and the AHB-Lite fabric, core_clk, hclk, core_rst_n, hresetn and
the test pins to its north edge. Ports and registers are specified in the
Lecco-PRX port and register interface, and the design in the Lecco-PRX
design specification.

Run 008 is the whole sign-off run of the delivered layout, in both modes at
the slow, typical and fast corners, and each measured figure below names the
run that it comes from. Where this datasheet and the LEF or Liberty views of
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
(3.78 um). The table derives the outline and gives the run 008 layout.

============================  ================================  ===================
Quantity                      Derived                           Run 008 layout
============================  ================================  ===================
synthesized cell area (um2)   298,033                           298,033
routed cell area (um2)        417,545, 1.401 x synthesized      418,081
macro area (um2)              635,120                           635,120
core area needed (um2)        2,024,356, sum over 0.52          not applicable
core (um)                     2,037.60 x 994.14                 2,037.60 x 994.14
margin, east and west (um)    20.16 (42 sites)                  20.16
margin, north and south (um)  22.68 (6 rows)                    22.68
die (um)                      2,077.92 x 1,039.50               2,077.92 x 1,039.50
die area (um2)                2,159,998                         2,159,998
utilization (%)               51.97                             51.99
============================  ================================  ===================

The core's south-west corner is at (20.16, 22.68) um from the die origin.
The die area lies within the outline goal of the block's sign-off limits,
2,126,000 to 2,168,000 um2.

2.2 Pins
--------

Signal pins are placed on the west, north and east edges, and the south edge
has none. The table gives each group with its layer, pitch and position in
the run 008 layout. Positions are pin centres in um from the die's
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
static drop in the block, VSS (worst rail)             0.148%, 1.77 mV   run 008
static drop in the block, VDD                          0.130%, 1.56 mV   run 008
power at which the drop was computed                   15.67 mW          run 008
=====================================================  ================  =======

The sign-off analysis holds all TopMetal1 straps at the ideal supply along
their whole length. The block's sign-off configuration names no supply
points, and the sign-off command then feeds each net over all its pin shapes
on their top layer (82 on VDD and 81 on VSS). The analysis ran in functional
mode at the typical corner (1.20 V, 25 C) with the power of the workload
(section 10). The drop along a TopMetal1 strap between the chip's TopVia2
connections is therefore not in the block's figure and counts in the chip's
share. As an estimate, a strap evenly loaded at the run 008 power and fed at
one point in its middle, or at its two ends, drops about 0.03% along its
length (0.021 ohm per square, 4.0 um wide, 27 VDD straps, TopVia2 not
counted).

The sign-off check holds the block to the 3% of the locked limits, not to
its 1% share. The measured 0.148% takes about a seventh of the 1% share.
The rail-to-strap via stacks have two columns of cuts to leave routing
tracks under the straps, which raised the drop from 0.053% in run 006.

3.4 Current density
-------------------

The grid currents of the IR analysis were compared with the kit's average
DC limits for 11 years at 105 C, which are 1 mA per um of width on Metal1,
2 mA per um on Metal2 to Metal5, 15 mA per um on TopMetal1, 0.4 mA a cut on
Via1 to Via4 and 1.4 mA a cut on TopVia1. The worst wire is a VSS Metal1
rail at (1,929.66, 468.72) um with 46.9 uA in its 0.44 um width, 10.7% of
its 0.44 mA limit, and the worst VDD rail carries 41.8 uA (9.5%) at
(1,041.18, 404.46) um. The worst via is the VSS rail-to-strap stack at
(1,999.36, 378.00) um with 19.5 uA a cut, 4.9% of the 0.4 mA limit, and
the worst VDD stack carries 18.1 uA a cut (4.5%) at (71.56, 449.82) um.
The Metal5 straps and the SRAM supply pins carry less than 0.1 uA, and the
TopMetal1 straps carry almost nothing because the analysis holds them at the
ideal supply, so the current that the chip feeds along them is not covered.
The figures come from the IR analysis at 15.67 mW of the whole sign-off run
of release 1.0's layout (runs 009 and 010, build/signoff_full).

4 Blockages and keep-outs
=========================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
can route over the block on TopMetal2 only. Inside the block the keep-outs
in the table shape the block's placement and ask nothing of the chip.
Coordinates are those of the run 008 layout in um.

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

The east and AHB port budgets count from the mean clock arrival at the
block's registers (section 7). The chip therefore balances the block's core_clk
and hclk pins as sinks with the block's insertion delay, so that the chip's
flops at the other end of those ports see the same edge. rx_clk needs no
balancing, because its window is defined at the pin. The table gives the
insertion delay, as the latest arrival at any register or SRAM clock pin
with the 5% late derate, the skew over the same sinks, and the mean arrival
at the registers, from which the budgets count. All figures are from run
008.

========  ======  ==============  ============  ===========================  =======================
Clock     Corner  Insertion (ns)  Skew (ns)     Mean arrival (ns)            Limits (ns)
========  ======  ==============  ============  ===========================  =======================
rx_clk    slow    1.541           0.211         1.466                        insertion 2.7, skew 0.5
rx_clk    fast    0.658           0.089         0.617                        insertion 2.7, skew 0.5
core_clk  slow    1.949           0.480         1.875                        insertion 2.7, skew 0.7
core_clk  fast    0.848           0.198         0.815                        insertion 2.7, skew 0.7
hclk      slow    not measured    not measured  0.991                        none
hclk      fast    not measured    not measured  0.419                        none
scan_clk  slow    not measured    not measured  2.040, shift mode            none
scan_clk  fast    not measured    not measured  0.877, shift mode            none
========  ======  ==============  ============  ===========================  =======================

At the slow corner the registers on port paths lie within 0.119 ns of the
mean on core_clk, 0.011 ns on hclk, 0.036 ns on rx_clk and 0.177 ns on
scan_clk (run 008). The Liberty views are written with propagated clocks, so
their arcs include the insertion, and chip timing with them needs no added
clock latency on the block's pins.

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
synchronizer. The other domains catch it in synchronizers. The 80 ns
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
rx_rst_n    No rx word is taken until the reset ends. An open frame ends as an        The framer sends at least two words of
            abort, so an admitted frame gets a cancel. Sequence numbers, counters     flags after the release.
            and the key queue are kept.
core_rst_n  pkt_valid, cmt_valid and key_valid stay at 0, and key_ready is ignored.   The buffer manager and the lookup engine
            A frame or key in progress is cut off, with no pkt_eop, no commit or      drop any open frame and partial key, which
            cancel and no further key beats. Sequence numbers restart at 0, counter   is simplest when they share core_rst_n.
            reads end with ERROR and STATUS.CORE_ACTIVE reads 0.
hresetn     The slave and the configuration registers return to their reset values,   Software writes CONTROL, MRU and MTU again
            with hreadyout at 1 and hresp at 0. The first transfer after the release  where it needs other than the reset values.
            completes, with up to three wait states. The core keeps its
            configuration and receives the reset values after the release.
==========  ========================================================================  ===========================================

The framer must also send at least two words of flags after core_rst_n,
because the descrambler needs 43 bits to resynchronize.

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
key_ready                                           in         core_clk  2.9       0.0       mean core_clk arrival at the registers
pkt_*, cmt_*, key_valid, key_last, key_data[63:0]   out        core_clk  2.9       0.0       mean core_clk arrival at the registers
hsel, haddr, htrans, hwrite, hsize, hwdata, hready  in         hclk      10.0      0.0       mean hclk arrival at the registers
hreadyout, hrdata, hresp                            out        hclk      10.0      0.0       mean hclk arrival at the registers
hresetn                                             in         hclk      10.0      0.0       mean hclk arrival at the registers
==================================================  =========  ========  ========  ========  ===========================================

The hand-off SDC needs no procedure of the sign-off environment. It counts
each budget from the clock arrival at one named register of the domain
(-reference_pin). Each named register lies within 1 ps of the register
that the project's constraints pick at the mean arrival, at both corners
with the parasitics of the hand-off views (run 008). Timed with the
hand-off SDC, the block's slacks agree with those of the project's
constraints within 0.001 ns in both modes at both corners.

An east input budget of 2.9 ns leaves the chip 2.9 ns from its core_clk edge
to the block's pin, and an east output budget of 2.9 ns gives the chip
2.9 ns from the block's pin to its capturing flop, setup included. The AHB
ports have 10 ns each way on hclk in the same sense. The Liberty arcs depend
on the load, so chip timing with the Liberty views covers other loads and
drivers.

test_mode and scan_en are held at 0 in functional mode and are not timed
there. Each scan_in and scan_out port has a budget of 1.0 ns max and 0.0 ns
min against the clock of its chain in functional mode, where it is unused,
so that it stays timed without an exception.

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
Run 008 measured a spread of 0.051 ns at the slow corner and 0.026 ns at the
fast corner. The per-lane skew report (section 11) gives each lane at both
corners.

7.3 Shift mode
--------------

In shift mode the scan ports, the held functional inputs and the idle
functional outputs have 10 ns of input and output delay on scan_clk, counted
from its mean arrival at the registers. That budget is not a requirement
and can be tightened if the tester needs it. The rx capture flops take
scan_clk through the rx_clk tree, later than the mean, so the line inputs
have the block's worst hold slack in shift mode, +0.065 ns at the fast
corner (run 008). That is the margin left on those inputs if the tester's
hold budget changes.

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
stage. The table gives the chains of run 008, as the scan stitching reports
them. No chain inverts its bits.

=====  =======================  ========  ===========  ===========
Chain  Ports                    Domain    Release 1.0  Release 1.1
=====  =======================  ========  ===========  ===========
0      scan_in[0], scan_out[0]  rx_clk    329          329
1      scan_in[1], scan_out[1]  hclk      127          127
2      scan_in[2], scan_out[2]  core_clk  567          567
3      scan_in[3], scan_out[3]  core_clk  568          568
4      scan_in[4], scan_out[4]  core_clk  567          567
5      scan_in[5], scan_out[5]  core_clk  568          578
6      scan_in[6], scan_out[6]  core_clk  567          567
7      scan_in[7], scan_out[7]  core_clk  568          568
=====  =======================  ========  ===========  ===========

In release 1.0 the 3,861 scan flops are divided evenly among the chains of
their domain, so the lengths follow from the frozen RTL. Release 1.1 adds
ten core_clk flops, which the ECO stitched into chain 5 where it passes
nearest them, so chain 5 is ten flops longer. The lengths of release 1.1 are
traced from its routed netlist by the scan shift simulation (run 010). The order of the flops within a
chain follows the placement, and the hand-off netlist gives it.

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
counted. The table gives the figures.

===============================  ============  =======
Figure                           Value         Source
===============================  ============  =======
power at the workload            15.67 mW      run 008
internal power                   11.81 mW      run 008
switching power                  3.85 mW       run 008
leakage power                    0.0065 mW     run 008
clock network share              3.92 mW       run 008
SRAM macros share                0.025 mW      run 008
time over which power is taken   1,029.83 us   run 008
traffic time of the workload     1,026.65 us   run 008
frames on the line               1.461 per us  run 008
payload bytes on the packet bus  279.6 per us  run 008
===============================  ============  =======

The internal, switching and leakage power add up to the total. The clock
network and SRAM rows are shares of that total by group, not further
terms.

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
SDC, functional mode       lecco_prx.func.sdc        plain SDC, needing no procedure of the sign-off environment     no
SDC, shift mode            lecco_prx.shift.sdc       plain SDC, needing no procedure of the sign-off environment     no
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
without the hand-off driving cells, and on the layout of run 008 every
judged port agrees within 0.018 ns against a limit of 0.020 ns. The setup
side of rx_rst_n, core_rst_n and hresetn is not judged there, because the
block bounds it with set_max_delay -ignore_clock_latency while the model's
arcs count from its clock pins, so the same bound at the chip reads
optimistic by about one insertion delay. Those bounds are checked on the
block in sign-off. make check-handoff-sdc finds the slacks of the hand-off
SDC within 0.0005 ns of those of the project's constraints (limit
0.001 ns).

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
- Hand-off SDC: release 1.1's files in constraints/handoff/1.1 name other
  reference registers for core_clk and scan_clk, because the new flops moved
  the mean register arrival by 2 to 4 ps. Budgets and exceptions are
  unchanged.
- Power, IR drop and current density: 15.64 mW at the workload (15.67 mW in
  release 1.0, the patched testbench sends other bytes), 0.148% IR drop, and
  the worst VDD Metal1 rail at 42.0 uA, 9.5% of its limit.

The views of release 1.1 are built by make eco-views into build/eco/views/,
and the LEF and Liberty files are committed in views/1.1/.

