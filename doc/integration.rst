.. ===========================================================================
.. integration.rst : chip integration notes for Lecco-PRX
.. ===========================================================================

===========================
Lecco-PRX integration notes
===========================

1 Block
=======

Lecco-PRX is delivered as one hard block, lecco_prx, for the IHP SG13G2 line
chip. Its line inputs are on the west edge facing the framer, its packet,
commit and key ports on the east edge facing the buffer manager and the
lookup engine, and its AHB-Lite, clock, reset and test ports on the north
edge. The south edge has no ports. The outline, the pin order and the
reasons for them are given in section 7 of the design specification
(specification.rst). Ports and registers are specified in the port and
register interface (interface.rst).

2 Port timing
=============

The block is timed against the port budgets in the table. Every budget
applies in functional mode. Each input is assumed to be driven by an
sg13g2_buf_4 and each output to carry 10 fF.

=====================================  ========  =================  =================  ===========================================
Ports                                  Clock     Input (ns)         Output (ns)        Measured from
=====================================  ========  =================  =================  ===========================================
rx_data, rx_pval, rx_par               rx_clk    max 7.0, min 2.4   none               rx_clk at the block pin
key_ready in, pkt_*, cmt_*, key_* out  core_clk  max 2.9, min 0.0   max 2.9, min 0.0   mean core_clk arrival at the port registers
AHB-Lite inputs and outputs            hclk      max 10.0, min 0.0  max 10.0, min 0.0  mean hclk arrival at the port registers
hresetn                                hclk      max 10.0, min 0.0  none               mean hclk arrival at the port registers
=====================================  ========  =================  =================  ===========================================

The rx window is defined at the block's pins. Data is valid from 7.0 ns after
one rx_clk edge until 2.4 ns after the next, so any skew that the chip adds
between rx_clk and the rx data on the way from its pads comes out of the
framer's window, not the block's. The rx_clk pin is in the middle of the rx
pin group, and the chip should route the 34 rx lanes and rx_clk as one
matched bus.

Inside the block, data arrival minus rx_clk arrival at the 34 capture flops
spreads by at most 0.6 ns. The per-lane skew report (section 7) gives, for
each lane at the slow and the fast corner, the data arrival at the capture
flop, the rx_clk arrival at its clock pin and their difference, with the
spread. The first routed trial gave a spread of 0.033 ns.

In shift mode the scan ports, and the functional ports that the tester holds,
have 10 ns of input and output delay on scan_clk. That budget is the block's
own choice and may be tightened if the tester needs it.

3 Clocks
========

The four clocks (rx_clk, core_clk, hclk and scan_clk) are asynchronous to
each other, and the block constrains every crossing between them itself. The
chip needs no timing between them. The clock trees inside the block have at
most 2.7 ns of insertion on rx_clk and on core_clk. The timing model gives
each clock pin's latency, and the chip balances its core_clk and hclk trees
to the block's clock pins with that latency.

Clock gating is part of the block's netlist. The RTL instantiates 104
integrated clock gates (the kit's sg13g2_slgcp_1 behind the wrapper
lecco_clock_gate) in front of about 3,280 flops, because synthesis cannot
infer gates behind the root clock muxes. Their enables are timed inside the
block, and their test enables are driven by scan_en, so the chip adds no
gating of its own for the block.

4 Resets
========

The block has three active-low reset inputs, one for each functional domain.
Each must stay asserted for at least 80 ns, so that the synchronizers of the
other domains see it. rx_rst_n and core_rst_n can be asserted and released at
any time, because the block synchronizes both. hresetn can be asserted at any
time but must be released synchronously to hclk, as AHB-Lite requires,
because the AHB address-phase and data-phase flops take the raw hresetn. It
is therefore timed as an hclk input with the AHB budget (section 2), and the
chip must release it from a flop on hclk. In the other domains it is caught by
synchronizers. After hresetn the slave holds hreadyout low in the data phase
of the first access until its synchronized reset has ended, which took two
wait states in the testbench runs. Each domain leaves reset on its own clock
edges, so the clocks of every domain that a reset reaches must run when the
reset ends. What each reset alone does is given in section 9 of the port and
register interface.

A core reset ends a frame on the packet bus without pkt_eop or a commit, can
stop a key after its first or second beat, and restarts the sequence numbers
at 0. The buffer manager and the lookup engine must therefore drop any open
frame and partial key when core_rst_n is asserted, which is simplest when
they share that reset. A counter read in progress when core_rst_n is
asserted ends with an ERROR response unless its value was fetched before the
reset.

After any reset of hclk or core_clk the block sends its configuration to the
core again. Software that has just written CONTROL, MRU or MTU, or that has
just released a reset, should wait for STATUS.CONFIG_LOADED before it relies
on the new values. The time this takes is given in section 6.3 of the design
specification.

5 Test mode
===========

The block has two modes. The table gives the pin settings in each.

=============================  ==============  ========================================
Pin                            Functional      Scan shift
=============================  ==============  ========================================
test_mode                      0, held static  1
scan_en                        0, held static  1
scan_clk                       ignored         25 MHz shift clock
scan_in[7:0]                   ignored         chain inputs
scan_out[7:0]                  not defined     chain outputs
rx_rst_n, core_rst_n, hresetn  functional      held at 1
rx_clk, core_clk, hclk         running         ignored (the root muxes select scan_clk)
other inputs                   functional      held
=============================  ==============  ========================================

Each of the eight chains holds the registers of one clock domain, six in
core_clk, one in rx_clk and one in hclk. Their order and lengths are fixed at
scan stitching and are read from the hand-off netlist. Only shift is timed.
Capture cycles (test_mode at 1, scan_en at 0) are not signed off by the block
and need their own timing at chip level before they are used.

6 Power grid
============

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS).
The chip's horizontal TopMetal2 straps cross them and connect to them through
TopVia2 at each crossing. The strap pitch and width are set by the block's
power-grid script and are given in the LEF abstract. Inside the block the
Metal1 rails join the TopMetal1 straps by stacked vias, and Metal5 straps lie
only over the SRAMs. Signals use Metal1 to Metal5, so over the block the chip
may use TopMetal2 only.

The block holds its static IR drop within 3% of the supply on each rail,
measured from its TopMetal1 pins. The chip's own drop down to those pins adds
to it, so the chip's limit for its grid must leave that 3% to the block. The
block is estimated to draw about 60 mW. The measured power and drop come from
sign-off on the workload run.

7 Hand-off views
================

The views in the table are built by make views from the signed-off database,
except the per-lane skew report, which make check-lane-skew writes. If the
block has not signed off, they come from the best routed database, and the
README says so.

========================  ==================================================================
View                      Content
========================  ==================================================================
GDS                       full layout of lecco_prx, merged with the kit's cells and SRAMs
LEF                       abstract with pins, TopMetal1 supply straps and obstructions
Liberty, slow corner      timing model at 1.08 V, 125 C, from the functional constraints
Liberty, fast corner      timing model at 1.32 V, -40 C (SRAMs characterized at -55 C)
netlist                   routed Verilog netlist with scan chains, without supply pins
SPEF                      parasitics of the routed block from the kit's extraction rules
SDC                       constraints for func and shift, and the port environment
per-lane skew report      lane_skew.rpt, data minus clock arrival at each capture flop
========================  ==================================================================

Each timing model is written for one corner at a time, from the functional
constraints without the driving cells, so that no port driver is counted
into its arcs.

The functional and shift SDC files take the port budgets from the mean clock
arrival at the port registers through a procedure of the sign-off
environment (at_mean_arrival), which they source. At the chip level that
file must be present, or the budgets must be written with the clock
latencies that the block's timing views give.

8 Key queue and lookup-engine pauses
====================================

The key queue holds 256 keys. A lookup-engine pause of 20 us at full line
rate with the shortest IPv4 frames fills at most 215 slots, and with the
shortest admitted frames (8 bytes) the queue covers 7.4 us. The derivation is
in section 5.2 of the design specification. A frame admitted while all slots
are taken is cancelled and counted in QUEUE_FULL, so the lookup engine should
keep its pauses within those figures. A key's beats hold while key_ready is
low, and key_ready may be held low for any time.

9 Commit latency
================

A frame closed by a flag is committed or cancelled within 17 core_clk edges
of the rx_clk edge that captures its last FCS byte, counted as section 5.4 of
the port and register interface defines it. The cancel of a frame ended by
an abort sequence or an MRU cut has the same bound. The design's budget is
15 edges in the worst case (section 4 of the design specification), and the
testbench runs measured at most 14. The buffer manager's tail window must
cover the full 17 edges, and it must accept the next frame's packet words
before the previous frame's commit or cancel. pkt_eop leaves two cycles
before cmt_valid. The cancel of a frame ended by a line-side reset has no
specified bound.
