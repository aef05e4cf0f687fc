.. ===========================================================================
.. specification.rst : Lecco-PRX design specification
.. ===========================================================================

==============================
Lecco-PRX design specification
==============================

1 Description
=============

Lecco-PRX receives one OC-48c Packet-over-SONET port of an edge-router line
chip. It rebuilds the PPP frames in HDLC-like framing that an external SONET
framer delivers, sends every frame east to the buffer manager with a commit or
a cancel, and sends a 192-bit lookup key for every good frame to the lookup
engine. The block is implemented flat as one level, lecco_prx, in IHP SG13G2.
It holds about 31,000 standard cells and seven two-port SRAM macros, and its
datapath runs on core_clk at 136.08 MHz. Everything visible at the ports and
registers is specified in the port and register interface (interface.rst).

The data flows from west to east. The framer drives 32-bit payload words with
rx_pval and odd parity on its forwarded rx_clk into the west pins. Capture
flops at those pins take each word, and an 8-entry asynchronous FIFO carries
it into the core_clk domain. There a 32-bit self-synchronous descrambler
(x^43+1) restores the line bytes, a delineator marks flags, escapes and
aborts in every byte lane, and a destuffer removes the escapes and packs the
surviving bytes into a compacted word stream with frame-start and frame-end
marks.

Four units read the compacted stream in the same cycle. The packet output
realigns each frame to byte lane 0, strips the FCS and drives the packet and
commit buses. The CRC checker runs the FCS-32 over the frame. The two-lane
header aligner builds the 192-bit key record, and the two-lane IPv4 checker
sums the IPv4 header. Two lanes are needed in each because one word can close
a frame and open the next. The key stage keeps key records and verdicts in
the seven SRAMs and releases the keys of good frames in frame order on the
east key bus. The register block below the north edge holds the
configuration and the error counters behind an AHB-Lite slave on hclk.

The block accepts one line word in every core_clk cycle. The line supplies at
most four words in seven core_clk cycles, which is the rx_clk word rate
(77.76 million words a second, 2,488.32 Mbit/s), so no stage ever waits and
the packet bus needs no ready signal. The key bus carries one 192-bit key in
three beats, so it can send 45.36 million keys a second. The shortest frame
that is admitted takes 9 line bytes with its flag, so at most 34.56 million
frames a second arrive.

2 Clocks and modes
==================

The four clocks below are asynchronous to each other. SDC clock names equal
the port names.

========  ===========================  ==========  =========  =====  =====  ===============================================
Clock     Source                       Frequency   Period     Setup  Hold   Registers
                                                   (ns)       unc.   unc.
                                                              (ns)   (ns)
========  ===========================  ==========  =========  =====  =====  ===============================================
rx_clk    framer, west edge            77.76 MHz   12.860     0.40   0.05   capture stage, FIFO write side
core_clk  board synthesizer, north     136.08 MHz  7.348      0.22   0.05   datapath, key stage, SRAMs, counters
hclk      chip fabric, north           50 MHz      20.000     0.60   0.05   AHB-Lite slave, configuration registers
scan_clk  test pin, north              25 MHz      40.000     0.50   0.05   every register, in shift mode only
========  ===========================  ==========  =========  =====  =====  ===============================================

core_clk is seven times the 19.44 MHz SONET reference. Its exact period is
7.3486 ns, and the SDC uses 7.348 ns, which is slightly harder. The setup
uncertainty of scan_clk is the design's own choice.

The block has two modes, set by the test_mode and scan_en pins as the next
table shows.

=====  =========  =======  ======================  =======================  =============================
Mode   test_mode  scan_en  Clock at each register  Clock gates              Reset synchronizers
=====  =========  =======  ======================  =======================  =============================
func   0          0        its domain's clock      enabled by the logic     release after two flops
shift  1          1        scan_clk                forced open by scan_en   bypassed to the raw reset pin
=====  =========  =======  ======================  =======================  =============================

A clock mux at the root of each of rx_clk, core_clk and hclk selects scan_clk
when test_mode is 1. Each mux is the kit cell sg13g2_mux2_2 inside the
wrapper lecco_clock_mux, so that synthesis keeps one known cell at the root
of each tree. Clock gates are inferred by synthesis as sg13g2_slgcp_1 on every
register bank with an enable, and their test enable is driven by scan_en. Each reset
synchronizer (lecco_reset_sync) passes its raw reset input while test_mode is
1, so the reset pins reach every flop directly during test and must be held
at 1 while shifting.

Both modes are timed at the slow and the fast corner. Capture cycles with
test_mode at 1 and scan_en at 0 are not a mode of this block and are not
timed.

3 Datapath
==========

3.1 Units
---------

The datapath is one unstalled pipeline. The core reads the FIFO whenever it
holds a word. The table lists the units in data-flow order with their depth
in register stages.

===============================  ================  ====================================================================  ===================================
Unit (instance)                  Clock             Function                                                              Stages
===============================  ================  ====================================================================  ===================================
rx capture (u_rx_capture)        rx_clk            34 capture flops at the west pins, parity check after them            1
rx FIFO (u_rx_fifo)              rx_clk, core_clk  8 entries of 34 bits in flops, Gray pointers, two-flop synchronizers  write 1, synchronize 2 to 3, read 1
descrambler (u_descrambler)      core_clk          x^43+1, 32 bits a cycle, taken words only                             1
delineator (u_delineator)        core_clk          flag, escape and abort detection per byte, unescape across words      1
destuffer (u_destuffer)          core_clk          compaction, frame marks, flush at frame end, MRU cut, admission mark  2
packet output (u_packet_out)     core_clk          realign to lane 0, strip FCS, sequence numbers, commit decision       2
CRC checker (u_crc_check)        core_clk          FCS-32 over the frame including its FCS, residue compare              2
header aligner (u_header_align)  core_clk          two lanes, header window, pipelined offset selects, key record write  3 to 4
IPv4 checker (u_ipv4_check)      core_clk          two lanes, streaming ones'-complement sum, header checks              1 after the header's last word
key stage (u_key_stage)          core_clk          key queue and verdicts in SRAM, in-order release, 3 beats a key       section 5
register block (u_registers)     hclk, core_clk    AHB-Lite slave, configuration, counters, both handshakes              not pipelined
===============================  ================  ====================================================================  ===================================

The 34 capture flops take rx_data, rx_pval and rx_par straight from the pins,
with no logic between, so that every lane has the same path. Parity is
checked on the captured word, and the FIFO stores the 32 data bits with a
parity-error bit and an overflow mark.

3.2 Frame rules
---------------

The frame rules are those of the port and register interface, and are not
repeated here: descrambling and delineation in sections 4.1 and 4.2, frame
bytes in section 4.3, runts, aborts and MRU cuts in section 4.4, the commit
rule in section 4.5, line errors in section 4.6, the FCS in section 4.7, the
key record and header parsing in sections 6.1 and 6.2, and the IPv4 header
checks in section 6.3. The rules below are the design's own.

- At a closing flag, an abort or an MRU cut the destuffer sends the frame's
  last partial word at once with its byte count. The next frame's first bytes
  share that word only when they arrive in the same cycle, so no frame end
  waits for later line traffic.
- The destuffer removes a frame of one to four bytes, which lies within one
  word. The packet output holds two words back, so a runt never reaches an
  east port.
- A frame is admitted in the cycle in which its byte 7 leaves the destuffer.
  It then takes the next sequence number and, if one is free, a key slot.
- Every frame that holds a slot writes exactly one key record and exactly one
  verdict. The aligner writes the key once the last byte it needs has
  arrived, or at the frame end when fields are missing (a truncated or
  aborted frame). A frame that is never admitted writes neither.
- The IPv4 checker reads the compacted stream, not the header window. Each
  lane sums 4 x IHL bytes from the IPv4 offset, so a header of any depth is
  checked. The whole header must lie in the payload, which means that its
  last byte comes at least four bytes before the frame's last byte, to avoid
  summing FCS bytes as header.
- Each aligner lane holds the first HDR_WINDOW_BYTES bytes of one frame at
  their arrival lanes. The field selects are pipelined in three steps (offset,
  coarse select, fine select) and are placed as one compact group. The lanes
  take frames in turn.

4 Commit latency
================

A frame's commit or cancel must leave within 17 core_clk cycles (124.9 ns),
counted as the port and register interface defines it in section 5.4
(Commit latency), from the rx_clk edge that captures the last FCS byte to the
core_clk edge that launches cmt_valid. The next table gives the budget for
the worst case, where the closing flag comes in the next word and the CRC
verdict sets the commit time. One rx_clk period is 1.75 core_clk cycles.

==============================================================  ===========  ==============
Step                                                            Core cycles  Running total
==============================================================  ===========  ==============
flag word captured one rx_clk period later                      1.75         1.75
FIFO write and Gray pointer update on the next rx_clk edge      1.75         3.50
write pointer through the two-flop synchronizer, worst phase    3            6.50
FIFO read data register                                         1            7.50
descrambler                                                     1            8.50
delineator                                                      1            9.50
destuffer                                                       2            11.50
CRC update over the last bytes, then residue compare            2            13.50
commit decision and cmt output register                         1            14.50
==============================================================  ===========  ==============

This leaves a margin of 2.5 cycles (18.4 ns). The IPv4 verdict takes a
parallel path, given in the next table. The header's last word leaves the
destuffer at least one word, and so at least one cycle, ahead of the word
with the last FCS byte. The shortest IPv4 frame (28 bytes) is the closest
case, with its header ending one word before its FCS ends.

==============================================================  ===========  ==============
Step                                                            Core cycles  Running total
==============================================================  ===========  ==============
header's last word leaves the destuffer                         none         10.50 at most
checksum and header checks, verdict register                    1            11.50
verdict held to the frame end and given with the CRC verdict    2            13.50
commit decision and cmt output register                         1            14.50
==============================================================  ===========  ==============

The IPv4 verdict is ready two cycles before the CRC verdict and never sets
the commit time. Key extraction is not on either path, because a commit
needs only the frame's slot, and the slot is allocated at admission.

The CRC update is a one-cycle loop over 32 bits with byte-end selects, and it
is not pipelined further. Any stage added on either path comes out of the
2.5-cycle margin, and these tables must be changed with it. The testbench
measures every frame and prints FIGURE cmt_latency as the largest count in
core cycles.

5 Key queue and memories
========================

5.1 Macros
----------

The key queue and the verdicts are held in seven two-port SRAMs, all on
core_clk, listed in the table below. Port A writes and port B reads.

===========================  ================================  ============  ===================  =========================
Instance                     Macro                             Words x bits  Size (um)            Contents
===========================  ================================  ============  ===================  =========================
u_key_stage.u_key_ram0 to 5  RM_IHPSG13_2P_256x32_c2_bm_bist   256 x 32      702.83 x 136.97      32 bits each of a key
u_key_stage.u_verdict_ram    RM_IHPSG13_2P_256x16_c2_bm_bist   256 x 16      419.95 x 136.97      the slot's verdict
===========================  ================================  ============  ===================  =========================

The seven macros take 0.635 mm2 (6 x 96,267 um2 + 57,521 um2). Each stands
behind the one wrapper lecco_sram_2p, with A_DLY and B_DLY tied to 1 and the
BIST ports tied off. Memory built-in self-test is not provided.

5.2 Depth
---------

A slot is allocated when a frame is admitted. The queue must hold the keys
that arrive while the lookup engine pauses for 20 us. The shortest frame that
carries an IPv4 header is 28 bytes (PPP header 4, IPv4 header 20, FCS 4) and
takes 29 line bytes with one flag. At the line's 311.04 Mbyte/s that is
10.73 million frames a second, so a 20 us pause fills 214.5 slots. At most
215 of the 256 slots are therefore taken, and 41 remain for the frames
already in flight when the pause begins. After such a pause the key bus
drains the backlog in about 6.2 us against the same traffic.

Shorter frames fill the queue faster. With the shortest admitted frames
(8 bytes, 9 line bytes) the 256 slots cover a pause of 7.4 us. A frame
admitted while all 256 slots are taken is cancelled and counted, so no key
is lost without a count.

5.3 Read path
-------------

SRAM read data goes straight into flops placed along each macro's pin edge,
with no logic between. The table gives the budget of that path at the slow
corner.

================================================  =========
Item                                              ns
================================================  =========
core_clk period                                   7.348
setup uncertainty                                 -0.22
SRAM clock to output, with the 5% derate          -5.7
read flop setup                                   about -0.3
left for the wire and local clock skew            about 1.1
================================================  =========

The macro's clock to output is at most 5.4 ns at the slow corner, and 5.7 ns
with the 5% derate. The read path can only close with the SRAM clock pins
balanced with the register leaves.

5.4 Input hold
--------------

At the slow corner the SRAM inputs need up to 1.03 ns of hold on the data and
mask pins, 0.85 ns on the address pins and about 0.4 ns on the enables. The
fast corner needs less than half of that. The flops that drive these inputs
give about 0.4 ns of clock to output, so one or two delay cells (sg13g2_dlygate4sd3_1, about 0.55 to 0.75 ns each at
the slow corner) are budgeted on each input that a flop drives. With the bit
masks of port A tied high and the write inputs of port B tied off, about 350
inputs are driven, which takes 5,700 to 11,400 um2, or about 0.01 mm2.

5.5 SRAM clock
--------------

The SRAM clock pins are balanced with the register leaves of core_clk. An
early SRAM clock would save one delay cell on each input, but register leaves
at 2.2 to 2.5 ns with SRAM clock pins 0.5 ns earlier give 0.8 ns of skew,
over the 0.7 ns limit of core_clk.

5.6 Ordering
------------

Key records and verdicts are each written in frame order. The key writer and
the verdict writer each keep a 9-bit write pointer in flops, reset by
core_rst_n. The reader takes slots in order and reads a slot only after both
pointers have passed it, one cycle after the later write. It therefore never
reads an address that is being written, because the macros have no conflict
handling, and never trusts SRAM content left from before a reset. It skips a
failed slot in one cycle and sends a good key as three beats, and it reads
the next slot while the current key is sent. The ordering rules and the
reader's cycle-by-cycle pipeline are given, with what the Murphi models of
the queue check, in Key queue ordering (key_queue.rst).

6 Crossings and resets
======================

6.1 Crossing schemes
--------------------

Every crossing goes through one of four schemes, each behind a wrapper, as the
table shows.

==============================  =====================  ==========================================================================
Scheme                          Direction              What crosses
==============================  =====================  ==========================================================================
Gray-pointer FIFO               rx_clk to core_clk     34-bit words in flops, Gray write pointer, Gray read pointer back
four-phase handshake            hclk to core_clk       CONTROL, MRU and MTU as quasi-static data, request and acknowledge
request and acknowledge         core_clk to hclk       one counter value in a holding register
reset synchronizer              into every domain      each raw reset, own domain or foreign (section 6.2)
==============================  =====================  ==========================================================================

The FIFO and both handshakes are reset as a whole. Every synchronizer's first
stage feeds only its second stage (lecco_sync_bit and lecco_sync_bus). The
FIFO holds 8 entries against a round trip of 6 to 7 entries, so it never
fills at the line rate.

6.2 Resets
----------

Each domain has a reset input of its own (rx_rst_n, core_rst_n, hresetn),
asserted asynchronously and released through two flops of its own clock. A
reset from another domain never clears running logic asynchronously. It is
caught asynchronously in a dedicated flop of the receiving domain, passed
through two synchronizer flops, and then used as a synchronous clear. To
avoid a partial clear, a foreign reset that falls just before an edge of the
receiving clock is seen by all its flops on the same later edge. The table
gives what each reset clears in each domain.

==========  ========================================================  ===========================================================================
Reset       Own domain (asynchronous)                                 Other domains (synchronous clear)
==========  ========================================================  ===========================================================================
rx_rst_n    capture stage, FIFO write side                            core: FIFO read side, the open frame ended as an abort, hunt for a flag
core_rst_n  datapath, FIFO read side, key queue pointers, sequence    rx: FIFO write side, which drops words until the reset has ended in both
            number, counters, configuration copy                      domains. hclk: both handshakes' hclk sides
hresetn     AHB slave, configuration registers                        core: the handshake's core side. The core keeps its configuration
==========  ========================================================  ===========================================================================

The AHB address-phase flops are reset directly by hresetn, whose release is
synchronous to hclk as AHB-Lite requires. In a data phase hreadyout is held
low until the slave's synchronized reset has ended, so the first access after
hresetn is never lost. What each reset alone does at the ports is given in
section 9 (Resets) of the port and register interface.

6.3 Configuration after a reset
-------------------------------

After any reset of hclk or core_clk ends, the hclk side sends the whole
configuration again, so the values that the core uses converge to those that
the registers read back. The re-send starts once both sides are out of reset
as seen in hclk, which takes at most three hclk cycles after the later reset
input rises. The transfer then completes within the bound of section 7.4
(Configuration transfer) of the port and register interface, 12 hclk cycles
plus 4 core_clk cycles. The re-send is therefore complete at most 15 hclk
cycles plus 4 core_clk cycles (329 ns) after the reset input rises, and
STATUS.CONFIG_LOADED reads 0 until then. A frame whose first byte is received
after the load uses the values read back. An earlier frame can be judged with
either the values held before (the reset values after core_rst_n) or the new
ones.

6.4 Timing exceptions
---------------------

Each crossing and each reset input keeps a bounded delay. It is constrained
with set_max_delay -ignore_clock_latency of at most the faster clock's period
(7.348 ns for every crossing here) and set_false_path -hold. Clock groups and
full false paths are never used, because they remove the bound. Every
exception in the SDC has its reason written above it.

7 Floorplan
===========

7.1 Outline
-----------

The die is a 2:1 rectangle, long east to west, with the core 20 um inside it.
Utilization is 52%, defined on the routed design as standard-cell area
(without fill or decap) plus macro area over core area. The core is
therefore sized from the expected routed cell area, not from the first
synthesis. The table derives it.

=========================================  ===================  ==========================================
Quantity                                   Value                Derivation
=========================================  ===================  ==========================================
synthesized cell area                      0.60 mm2             estimate until the first synthesis
scan flops                                 x 1.12               estimate
clock trees, hold buffers, timing repair   x 1.175              estimate
routed cell area                           0.79 mm2             0.60 x 1.316
macro area                                 0.635 mm2            section 5.1
core area                                  2.74 mm2             (0.79 + 0.635) / 0.52
die                                        2,400 x 1,200 um     2:1, core plus 20 um on each side
core                                       2,360 x 1,160 um     2.738 mm2, 52.0% utilization
north macro row with channel               2,229 um             3 x 702.83 + 120
space between the macro rows               886 um               1,160 - 2 x 136.97
=========================================  ===================  ==========================================

The scan and repair factors (routed area about 1.32 times synthesized) are
estimates. They are checked against the first routed run, after which the
outline is fixed. The floorplan script rounds the core to whole rows (3.78 um)
and sites (0.48 um).

7.2 Macros
----------

The macros stand in two rows along the long edges, with their pins facing a
central datapath band. Their signal pins lie along one long edge on Metal2.
No macro is rotated by 90 degrees.

- South row: three 256x32 key SRAMs end to end (2,109 um), flush with the
  south core edge and mirrored so that their pins face north.
- North row: the other three 256x32 SRAMs, flush with the north core edge
  with their pins facing south, and a channel at least 120 um wide between
  the west macro and the middle one, under a soft placement blockage.
- The 256x16 verdict SRAM stands in the band next to the key stage, east of
  centre.

The channel carries the 109 north ports and the core_clk and hclk entry on
the vertical layers Metal2 and Metal4. At two-track spacing (0.96 um) a layer
holds 62 pins in 60 um, so a 60 um channel would be 87% full with pins alone,
before the nets and clock trunks that run about 137 um down it beside the
register block. At 120 um the pins take 44% of the two layers. The register
block sits below the channel's mouth.

The north row needs 2,229 um of core width, which leaves 131 um in a core of
2,360 um. If the measured core is narrower (a synthesized cell area below
about 0.48 mm2 gives that), the north row takes two 256x32 SRAMs and the
third stands in the band beside the verdict SRAM.

7.3 Band
--------

The band between the macro rows is 886 um tall, about 850 um after the macro
halos, and holds the pipeline in data-flow order from west to east.

- The rx capture flops stand in a fence within 50 um of the rx pins, with the
  FIFO next to them.
- The descrambler, delineator and destuffer take the west third.
- The header aligner and both checkers take the middle third, with the
  aligner's offset selects as one compact group.
- The packet output and the key stage take the east third next to the east
  ports.
- The key record write registers and the read-data flops are spread along the
  macro pin edges.

7.4 Pins
--------

Ports are placed by group on three edges, as the table shows. The south edge
carries no ports.

=====  =====  ==============================================================================
Edge   Ports  Groups, in order
=====  =====  ==============================================================================
west   36     rx_clk, rx_rst_n, rx_data[31:0], rx_pval, rx_par, with rx_clk in the middle
north  109    AHB-Lite (86), core_clk, hclk, core_rst_n, hresetn (4), test (19), in the channel
east   124    packet (39), commit (18), key (67), in pin order, centred on the band
=====  =====  ==============================================================================

7.5 Clock trees
---------------

The rx_clk capture branch is a short dedicated subtree from the rx_clk pin,
placed in the middle of the rx pin group. The rx inputs are timed at the pin,
so with L the clock insertion at a capture flop and D the data delay from pin
to flop, setup needs L - D of at least about -5.3 ns and hold needs L - D of
at most about 2.3 ns. An insertion of about 1 ns leaves more than 1 ns of
hold slack, while the 2.7 ns insertion limit alone would fail hold. All 34
lanes get matched data and clock paths, so that data arrival minus clock
arrival at the capture flops spreads by at most 0.6 ns.

The core_clk tree is rooted below the north channel and is balanced over the
registers and the SRAM clock pins alike, to at most 2.7 ns insertion and
0.7 ns skew (section 5.5). The rx_clk tree is held to 2.7 ns insertion and
0.5 ns skew. The project's own scripts measure insertion, skew, per-lane skew
and utilization.

8 Power grid and test
=====================

8.1 Power grid
--------------

The grid has Metal1 rails along the cell rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The Metal5 straps also cross the upright Metal4
supply pins of the SRAMs, whose array supply is joined to VDD. Signals use
Metal1 to Metal5 only, and TopMetal2 is left to the chip. The supply pins of
the block are its TopMetal1 straps, fed where the chip's TopMetal2 straps
cross them. The strap pitch is set by the power-grid script of the flow.
Static IR drop must stay within 3% of the supply on each rail. It is
estimated at under 1% for about 60 mW.

8.2 Test
--------

Full scan uses eight chains, each within one clock domain (six in core_clk,
one in rx_clk and one in hclk), so no chain needs a lockup latch. Flops are
swapped to scan flops after the floorplan and the chains are stitched by
location after a first global placement. A chain never ends on a
synchronizer's first stage. scan_en has a buffer tree of its own and drives
the test enable of every clock gate.

9 Sizing
========

The header window (HDR_WINDOW_BYTES) sets most of the area. It is planned at
48 bytes and may be set from 40 to 64. It is chosen after trial synthesis as
the value whose placed cell count comes nearest 31,000, and the value chosen
is then fixed in the RTL's default. The trial synthesis has not been recorded
yet. Its cell counts, for each window tried, will be entered here from the run
records in runs/.

The window sets how deep a label stack can be while the key still carries the
IPv4 fields beneath it. The header starts after the bottom label entry, and
its destination ends 20 bytes later, so a window of W bytes reaches a stack
of (W - 24) / 4 entries: four at 40 bytes, six at 48 and ten at 64. A deeper
stack, or one whose bottom entry lies beyond the window, gives a partial key
without IPv4 fields. Stacks of more than two entries always set the partial
flag, because the key holds only the first two entries, but the IPv4 fields
still let the slow path start from the key.

10 Departures from the reference thesis
=======================================

The label entry format follows the reference thesis on a high-speed MPLS
router interface module, section 2.2.3. The IPv4 header checks follow its
section 4.5, and the CRC-32 generator polynomial its section 4.4.1. The design
departs from the thesis in two places.

- Header checksum. The thesis forms the checksum as an exclusive-OR of the
  header's 16-bit words. That is not the IPv4 header checksum, and every
  correct header on the line would fail it, so the design uses the
  ones'-complement sum of the IPv4 standard.
- FCS. The thesis computes the CRC for its Ethernet MAC. The design follows
  PPP in HDLC-like framing over SONET, with the same polynomial, the register
  preset to all ones, bits taken least significant first and the complemented
  FCS sent least significant byte first. A good frame therefore leaves the
  residue 0xDEBB20E3. Frame delineation by flags and escapes, and the x^43+1
  descrambler, have no counterpart in the thesis.

11 Targets
==========

The table lists every target of the requirements and where it is checked.
Sign-off means the installed sign-off command, which reads the locked limits
in signoff/lecco_prx.limits.toml. Own scripts and testbench runs marked as
planned do not exist yet.

================================================================  ======================================================================
Target                                                            Checked by
================================================================  ======================================================================
setup at slow (1.08 V, 125 C) with 5% OCV, every mode             sign-off (slack, corners)
hold at the slow and the fast corner                              sign-off (slack)
setup uncertainty 0.22, 0.40, 0.60 ns, hold 0.05 ns               sign-off (sdc)
rx inputs -max 7.0 / -min 2.4 ns at the pin                       sign-off (sdc, slack)
east ports 2.9 ns, AHB ports 10 ns                                sign-off (sdc, slack)
per-lane skew at most 0.6 ns over 34 lanes                        own per-lane skew script (planned)
rx_clk insertion 2.7 ns, skew 0.5 ns                              own clock-tree script (planned)
core_clk insertion 2.7 ns, skew 0.7 ns with SRAM clock pins       own clock-tree script (planned)
commit or cancel within 17 core cycles                            FIGURE cmt_latency, every run, worst in test=gaps (planned)
one key every three cycles                                        FIGURE key_interval, test=workload and test=pause (planned)
one line word per core cycle at the line rate                     test=workload throughput figures (planned)
20 us lookup-engine pause without a lost key                      test=pause (planned)
2:1 outline at 52% utilization                                    own utilization script on the routed design (planned)
pin edges, keep-outs, macro rows and orientation, chains          scripts/check_floorplan in CI (planned)
signals on Metal1 to Metal5, grid on Metal5 and TopMetal1         sign-off (routing), scripts/check_floorplan (planned)
static IR drop at most 3% per rail                                sign-off (ir)
about 31,000 cells and seven SRAM macros                          sign-off (size, macros, goal macro_area_um2), placed count in runs/
full scan, every chain shifts                                     own scan shift simulation (planned)
no control output unknown after reset                             own four-state simulation (planned)
crossings by the four schemes                                     sign-off (crossings)
every exception with a written reason                             sign-off (exceptions)
each reset alone in mid-traffic, access after each reset          test=resets (planned)
hand-off views                                                    make views (planned)
sign-off in both modes at both corners                            make signoff, SIGNOFF PASS
================================================================  ======================================================================
