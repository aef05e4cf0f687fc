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
It holds seven two-port SRAM macros and 21,234 placed standard cells
(run 008), the count to which section 9 corrects the requirements' estimate
of about 31,000. Its datapath runs on core_clk at 136.08 MHz, or at
155.52 MHz in the block's faster grade. Release 2.0 is one layout that signs
off at both (section 13), and release 2.1 is a layout of the same outline that
draws 28% less power at the testbench workload (section 14). Everything
visible at the ports and registers is specified in the Lecco-PRX port and
register interface.

The data flows from west to east. The framer drives 32-bit payload words with
rx_pval and odd parity on its forwarded rx_clk into the west pins. Capture
flops at those pins take each word, and an 8-entry asynchronous FIFO carries
it into the core_clk domain. There a 32-bit self-synchronous descrambler
(x^43+1) restores the line bytes, a delineator marks flags, escapes and
aborts in every byte lane, and a destuffer removes the escapes and packs the
surviving bytes into a compacted word stream in which every frame starts at
byte lane 0 of a new word.

Four units read the compacted stream in the same cycle. The packet output
holds one word back, strips the FCS and drives the packet and commit buses.
The CRC checker runs the FCS-32 over the frame. The two-lane header aligner
builds the 192-bit key record, and the two-lane IPv4 checker sums the IPv4
header. Two lanes are needed in each because one line word can close a frame
and open the next. The key stage keeps key records and verdicts in the seven
SRAMs and releases the keys of good frames in frame order on the east key
bus. The register block below the north edge holds the configuration and the
error counters behind an AHB-Lite slave on hclk.

A line word can arrive in any core_clk cycle, and the block takes the line's
rate of four words in seven core_clk cycles at 136.08 MHz, and four in eight at
155.52 MHz, which is the rx_clk word rate
(77.76 million words a second, 2,488.32 Mbit/s). At that rate no stage ever
waits and the packet bus needs no ready signal. A sustained word in every
core_clk cycle is not supported, because every frame starts a new compacted
word (section 3.2), so short frames give more compacted words than line
words. The key bus carries one 192-bit key in
three beats, so it can send 45.36 million keys a second. The shortest frame
that is admitted takes 9 line bytes with its flag, so at most 34.56 million
frames a second arrive.

The RTL was frozen for release 1.0 from commit a3bd42f. Every later RTL
change has a reason from a report, a review or a failing test, named in its
commit message: the fragment flag of release 1.1, folded into rtl/ for
release 2.0, the CRC update of release 2.0 (section 13.2) and the clock
gates of release 2.1 (section 14.3).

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
core_clk  board synthesizer, north     136.08 or   7.348 or   0.22   0.05   datapath, key stage, SRAMs, counters
                                       155.52 MHz  6.430
hclk      chip fabric, north           50 MHz      20.000     0.60   0.05   AHB-Lite slave, configuration registers
scan_clk  test pin, north              25 MHz      40.000     0.50   0.05   every register, in shift mode only
========  ===========================  ==========  =========  =====  =====  ===============================================

core_clk is seven times the 19.44 MHz SONET reference. Its exact period is
7.3486 ns, and the SDC uses 7.348 ns, which is slightly harder. The 155.52
MHz grade clocks core_clk at eight times the reference, 6.430 ns, for line
cards that clock the lookup engine and this block from one synthesizer.
rx_clk, hclk and scan_clk, every uncertainty and every port budget in ns are
the same at both grades. The functional SDC takes the core period from
CORE_PERIOD, which each sign-off configuration sets, and refuses any other
value. The setup uncertainty of scan_clk is the design's own choice.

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
of each tree. Each reset synchronizer (lecco_reset_sync) passes its raw reset
input while test_mode is 1, so the reset pins reach every flop directly
during test and must be held at 1 while shifting.

Synthesis cannot infer clock gates behind the root clock muxes, so the RTL
instantiates them. Every register bank of four flops or more that has an
enable is clocked through the wrapper lecco_clock_gate, which holds the kit's
integrated clock gate sg13g2_slgcp_1 with its test enable on scan_en. The RTL
source holds 50 instances of the wrapper. Generate loops (the 17 window words
of an aligner lane, the 11 counters, the 8 FIFO entries and the 2 backlog
words of the destuffer) and the two lanes of the aligner and of the IPv4
checker make 112 gates of them, in front of 3,600 of the 3,875 flops, and
the routed netlist keeps all 112 (release 2.1, run 022). Release 1.0 had
106 gates in front of 3,356 of its 3,861 flops (run 008).
Each gate is held open while its bank is in reset, so that a bank whose
reset is already low when the clocks start still sees clock edges and takes
its reset value. The FIFO entries take no reset, and their gates open only
on a write.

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

===============================  ================  ======================================================================  ===================================
Unit (instance)                  Clock             Function                                                                Stages
===============================  ================  ======================================================================  ===================================
rx capture (u_rx_capture)        rx_clk            34 capture flops at the west pins, parity check after them              1
rx FIFO (u_rx_fifo)              rx_clk, core_clk  8 entries of 34 bits in flops, Gray pointers, two-flop synchronizers    write 1, synchronize 2, read 1
descrambler (u_descrambler)      core_clk          x^43+1, 32 bits a cycle, taken words only                               1
delineator (u_delineator)        core_clk          flag, escape and abort detection per byte, unescape across words        1
destuffer (u_destuffer)          core_clk          compaction from lane 0, frame marks, runt drop, MRU cut, admission      2, and a two-word output queue
packet output (u_packet_out)     core_clk          one word held back, FCS strip, sequence numbers, commit decision         2, commit 3 after the last word
CRC checker (u_crc_check)        core_clk          FCS-32 over the frame, four bytes a word as one parity tree a bit       2
header aligner (u_header_align)  core_clk          two lanes, 64-byte windows, offset, coarse and fine selects, key write  3 after the frame's last word
IPv4 checker (u_ipv4_check)      core_clk          two lanes, streaming ones'-complement sum, header checks                2 after the frame's last word
key stage (u_key_stage)          core_clk          key queue and verdicts in SRAM, in-order release, 3 beats a key         section 5.6
register block (u_registers)     hclk, core_clk    AHB-Lite slave, configuration, counters, both handshakes                not pipelined
===============================  ================  ======================================================================  ===================================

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

- The compacted stream starts every frame at byte lane 0 of a new word, and
  no word holds bytes of two frames. Every word between a frame's first and
  last word is full, and the last word holds one to four bytes.
- The destuffer keeps at least the most recent byte of the open frame until
  the next delineated byte arrives. A frame whose last word is full is
  therefore still held when its closing flag arrives, and its end mark goes
  on that word. At a flag, an abort or an MRU cut the held bytes leave at
  once, so no frame end waits for later line traffic.
- One input word can end a frame and start the next, which produces two
  words in one cycle. A two-word output queue behind the destuffer's output
  register takes the second. Frames of one to four bytes are dropped before
  the queue and counted (in RUNTS, or in ABORTS when an abort ends them),
  because with them a flag in every second byte would overflow the queue.
  Runts of five to seven bytes reach the packet output marked to be dropped
  (cw_drop), and no unit uses them.
- The packet output holds one word back, because a frame's last payload
  word is known only when the word with its last FCS byte arrives. Frames
  already start at lane 0, so nothing is realigned. A frame is admitted when
  its byte 7 arrives, and then takes the next sequence number and, if one is
  free, a key slot. Words of a frame leave only once it is admitted, so a
  runt never reaches an east port.
- The commit or cancel is decided three cycles after the frame's last
  compacted word, once the CRC and IPv4 verdicts are in. pkt_eop leaves two
  cycles before cmt_valid.
- Every frame that holds a slot writes exactly one key record and exactly
  one verdict, both on the edge that ends the cycle in which cmt_valid is 1
  (the commit cycle). The aligner writes the key at the
  frame end in every case, because payload and FCS bytes can be told apart
  only once the frame length is known. A frame that is never admitted writes
  neither.
- Each aligner lane holds the first 64 bytes (HDR_WINDOW_BYTES) of one frame,
  and the lanes take frames in turn. The key fields are selected in three
  register stages: a registered offset, a coarse select and a fine select.
  The label stack is walked as deep as the window reaches, ten entries at
  64 bytes (section 9).
- The IPv4 checker reads the compacted stream, not the header window. Each
  of its two lanes keeps a running ones'-complement sum from the IPv4 offset
  over 4 x IHL bytes, and the verdict comes two cycles after the frame's last
  word. The whole header must lie in the payload, which means that its last
  byte comes at least four bytes before the frame's last byte, to avoid
  summing FCS bytes as header.
- The commit rule checks every IPv4 header whose bottom label entry lies in
  the payload, at any stack depth (interface section 6.2). Each lane scans
  the stack word by word for the bottom entry, since every label entry is
  four bytes and every frame starts at lane 0.

4 Commit latency
================

A frame's commit or cancel must leave within 17 core_clk cycles, counted as
the port and register interface defines it in section 5.4 (Commit latency):
the number of core_clk rising edges after the rx_clk edge that captures the
last FCS byte, up to and including the edge that launches cmt_valid. The
budget is therefore counted in edges. The next table gives it for the worst
case, where the closing flag comes in the next word and the CRC verdict sets
the commit time. Times are in core_clk periods after the starting rx_clk
edge. One rx_clk period is 1.75 core_clk periods, and d, in (0, 1], is the
wait from the FIFO write to the first core_clk edge.

==============================================================  =============  ==============
Step                                                            core_clk       Running total
                                                                periods
==============================================================  =============  ==============
flag word captured one rx_clk period later                      1.75           1.75
FIFO write and Gray pointer update on the next rx_clk edge      1.75           3.50
first synchronizer flop on the next core_clk edge               d              3.50 + d
second synchronizer flop                                        1              4.50 + d
FIFO read data register                                         1              5.50 + d
descrambler                                                     1              6.50 + d
delineator                                                      1              7.50 + d
destuffer                                                       2              9.50 + d
destuffer output queue, behind a two-word frame end             1              10.50 + d
CRC update over the last bytes, then residue compare            2              12.50 + d
commit decision and cmt output register                         1              13.50 + d
==============================================================  =============  ==============

The commit edge lies 13.5 + d periods after the starting edge. It is the
15th core_clk edge when d is above one half, which holds for two of the four
phases at which rx_clk edges fall against core_clk, and the 14th otherwise.
The worst case is therefore 15 edges, and the margin is 2 edges.

The IPv4 verdict comes two cycles after the frame's last compacted word,
in the same cycle as the CRC verdict, so it never sets the commit time. Key
extraction is not on either path, because a commit needs only the frame's
slot, and the slot is allocated at admission.

The CRC update is a one-cycle loop over 32 bits. Every word takes the
four-byte update as a fixed parity of state and data bits, and the lanes that
a frame's short last word leaves out are set to zero. Each zero byte moves
the CRC on by one fixed step, so the residue check of that word compares with
the residue moved on by the same steps. The loop is not pipelined further.
Any stage added on this path comes out of the 2-edge margin, and the table
must be changed with it.

At 155.52 MHz one rx_clk period is exactly two core_clk periods, so the rx_clk
steps of the table take 2.0 periods each, and the rx_clk edges keep one phase
against core_clk for as long as both clocks hold their rates. The next table
gives the same steps at that grade.

==============================================================  =============  ==============
Step                                                            core_clk       Running total
                                                                periods
==============================================================  =============  ==============
flag word captured one rx_clk period later                      2.00           2.00
FIFO write and Gray pointer update on the next rx_clk edge      2.00           4.00
first synchronizer flop on the next core_clk edge               d              4.00 + d
second synchronizer flop to cmt output register (as above)      10             14.00 + d
==============================================================  =============  ==============

Both rx_clk steps end on whole periods, so the commit edge is the 15th
core_clk edge at every phase, and the margin is again 2 edges. The testbench
runs at 6.430 ns measure at most 14 edges (section 13.3), because the budget
adds the worst case of every step. The testbench measures
every frame in core_clk edges and prints FIGURE cmt_latency as the largest
count, and FIGURE cmt_latency_phase0 to cmt_latency_phase3 give the largest
count for each quarter of the core_clk period. The budget adds the worst case
of every step, and the testbench runs have measured at most 14 edges, with
every quarter of the period reached (Lecco-PRX top-level verification,
section 5).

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
BIST ports tied off. The project's own memory built-in self-test reaches
every cell of every macro through a collar at the key stage (section 18).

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

The macro's read output holds a read until the next read of its port B. It
goes straight into the held-key register (192 bits and the pass bit of the
verdict), with no logic between. The table gives the budget of that path at
the slow corner.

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
with the 5% derate. The held-key flops lie along the macro pin edges, and
the read path can only close with the SRAM clock pins balanced with the
register leaves.

5.4 Input hold
--------------

At the slow corner the SRAM inputs need up to 1.03 ns of hold on the data and
mask pins, 0.85 ns on the address pins and about 0.4 ns on the enables. The
fast corner needs less than half of that. The flops that drive these inputs
give about 0.4 ns of clock to output, so one or two delay cells
(sg13g2_dlygate4sd3_1, about 0.55 to 0.75 ns each at the slow corner) are
budgeted on each input that a flop drives. With the bit masks of port A tied
high and the write inputs of port B tied off, about 350 inputs are driven,
which takes 5,700 to 11,400 um2, or about 0.01 mm2.

5.5 SRAM clock
--------------

The SRAM clock pins are balanced with the register leaves of core_clk. An
early SRAM clock would save one delay cell on each input, but register leaves
at 2.2 to 2.5 ns with SRAM clock pins 0.5 ns earlier give 0.8 ns of skew,
over the 0.7 ns limit of core_clk. In run 008 the SRAM clock pins are the
earliest core_clk sinks at both corners, and the skew with them is 0.480 ns
at the slow corner (section 7.5).

5.6 Ordering and reader
-----------------------

Key records and verdicts are each written in frame order, both on the edge
that ends the cycle in which the frame's cmt_valid is 1. The key writer and the verdict writer each keep a
9-bit write pointer in flops, reset by core_rst_n. The reader takes slots in
order and issues a read of slot s on port B only when both pointers have
passed s, which is at least one edge after the later write. It therefore
never reads an address that is being written, because the macros have no
conflict handling, and never trusts SRAM content left from before a reset.

The reader has two buffers. The first is the macro's read output, which holds
the read until the slot moves on. The slot then moves into the held-key
register, and the read of the next slot can be issued on the same edge. A
failed slot is skipped from the held-key register in one cycle. A good key is
sent from it in three beats through the key bus registers, which drive
key_data, key_valid and key_last. key_ready reaches only those registers and a
64-bit skid register at the east ports, and the reader sees it one cycle later
through the skid register, because the held-key flops lie along macro rows
that span the die. Every term of the reader comes from registers.

Slots are released by count, not by address. A sent key frees its slot one
cycle after its last beat is accepted, and a skipped slot is freed in the
cycle in which it is skipped. A failed slot behind a key held on key_ready
waits until that key has left the held-key register. The table gives the
reader's timing.

=======================================================  ==============================================
Case                                                     Timing
=======================================================  ==============================================
first beat of a key, queue empty                         accepted on the fourth edge after the edge that
                                                         ends the frame's cmt_valid cycle
consecutive keys, key_ready high                         a key starts every three cycles
cancelled slots between two keys, key_ready high         one more cycle for each
=======================================================  ==============================================

The ordering rules were checked in two Murphi models before the key stage
RTL was written, and a third model follows the reader as built, with the
held macro output as its first buffer, the same-slot cycle and a random SRAM
start (Key queue ordering, section 1.5). It found that cancelled frames
behind a key whose second or third beat waits are freed ahead of that key's
slot, which the port and register interface now states (section 6.4).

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
reset synchronizer              into every domain      each raw reset in its own domain, another's released reset (section 6.2)
==============================  =====================  ==========================================================================

The FIFO and both handshakes are reset as a whole. Every synchronizer's first
stage feeds only its second stage (lecco_sync_bit and lecco_sync_bus). The
FIFO holds 8 entries against a round trip of 6 to 7 entries, so it never
fills at the line rate.

6.2 Resets
----------

Each domain has a reset input of its own (rx_rst_n, core_rst_n, hresetn),
asserted asynchronously and released through two flops of its own clock. A
reset from another domain never clears running logic asynchronously. The
receiving domain takes the other domain's synchronized reset, the second
flop of its synchronizer, through two flops of its own clock and uses the
result as a synchronous clear. A domain whose clock is stopped therefore
reads as in reset everywhere, and a reset of the receiving domain leaves
its view of the others unchanged. These four flops take no reset, because
the logic that reads them stays in reset until they have been clocked. To
avoid a partial clear, a foreign reset that falls just before an edge of the
receiving clock is seen by all its flops on the same later edge. The table
gives what each reset clears in each domain.

==========  ========================================================  ===========================================================================
Reset       Own domain (asynchronous)                                 Other domains (synchronous clear)
==========  ========================================================  ===========================================================================
rx_rst_n    capture stage, FIFO write side                            core: FIFO read side, the open frame ended as an abort, hunt for a flag
core_rst_n  datapath, FIFO read side, key queue pointers, sequence    rx: FIFO write side, which drops words until the core's synchronized
            number, counters, configuration copy                      reset has ended. hclk: both handshakes' hclk sides, START refused
hresetn     AHB slave, configuration registers                        core: the handshake's core side. The core keeps its configuration
==========  ========================================================  ===========================================================================

Every reset input must stay asserted for at least 80 ns, so that the
synchronizers of the other domains see it.

hresetn is released synchronously to hclk, as AHB-Lite requires, and the
AHB address-phase and data-phase flops take the raw hresetn. In a data phase
hreadyout is held low until the slave's synchronized reset has ended, so the
first access after hresetn is never lost. The testbench runs measured two
wait states there. hresetn is timed as an hclk input for the hclk domain,
and the core sees only its synchronized form.

Three crossings carry data that one domain's reset can change while the
other side samples it. The FIFO entries take no reset, so the core, which
sees rx_rst_n two to three cycles after its assertion, reads only words
written before it until then. The configuration handshake takes a snapshot of the
configuration on the request and applies it only after the request has
stayed up for three more core_clk cycles. An hresetn during a transfer
changes the snapshot at once but reaches the core's request two to three
cycles later, so a half-reset value is never applied. A counter read
completes two hclk cycles after the holding register captures the value. A
core reset seen by then ends the read with an ERROR response instead of a
partly cleared value. The testbench runs measured 6 to 7 wait states for a
counter read. What each reset alone does at the ports is given in section 9
(Resets) of the port and register interface.

6.3 Configuration after a reset
-------------------------------

After any reset of hclk or core_clk ends, the hclk side sends the whole
configuration again, so the values that the core uses converge to those that
the registers read back. The port and register interface bounds the time in
section 7.4 (Configuration transfer): the core uses a written value at most
270 ns after the write's data phase, and holds the values read back at most
330 ns after the later of the two resets' release. STATUS.CONFIG_LOADED
reads 0 until then. A frame whose first byte is received after the load uses
the values read back. An earlier frame can be judged with either the values
held before (the reset values after core_rst_n) or the new ones.

A START takes two transfers, one with START at 1 and one with it at 0, and
STATUS.CONFIG_LOADED reads 1 when the request of the second falls. A level
crosses between hclk and core_clk in at most three edges of the receiving
clock. A request is therefore acknowledged at most 4 core_clk cycles after
it rises, and the hclk side lowers it at most 4 hclk cycles after that. The
fall takes the same two steps back, after which the next request rises. From
the data phase of a START written with the handshake idle, the first request
rises one hclk cycle later, and the bound is 1 + 3 x 4 hclk cycles plus
3 x 4 core_clk cycles: 348 ns at 136.08 MHz and 337 ns at 155.52 MHz, stated
as 350 ns. A transfer under way at the write replaces that first hclk cycle
with at most one round trip of 8 hclk and 8 core_clk cycles, giving 547 ns
and 529 ns, stated as 550 ns. The testbench runs measured 260 ns with the
handshake idle.

6.4 Timing exceptions
---------------------

Each crossing between the functional clocks and each reset input keeps a
bounded delay. It is constrained with set_max_delay -ignore_clock_latency
and set_false_path -hold. Every crossing between clocks is bounded by one
core_clk period of the grade (7.348 ns or 6.430 ns). rx_rst_n and core_rst_n
are bounded by one core_clk period from their pins. hresetn arrives with the
10 ns AHB input delay, so its bound into the core_clk catch flop is the input
delay plus one core_clk period, 17.348 ns or 16.430 ns. Full false paths are never used between the
functional clocks, because they remove the bound. The layout's constraints,
which time functional and shift paths together, declare scan_clk physically
exclusive with the functional clocks, because each root mux passes one or
the other. Every exception in the SDC has its reason written above it.

The next table gives the timing endpoints that each exception reaches on
release 4.1's layout of lecco_prx (run 031) at the slow corner, as ``make
exception-endpoints`` counts them. Both grades reach the same endpoints, and
only the bounds differ. An endpoint counts when a path that the exception's -from and
-to select ends at it, with the delay limits applied and no path cut, so
each hold cut counts the endpoints of the bound beside it. The case analysis
lines reach no endpoint of their own, and the table gives the pins that they
switch or hold instead.

=====  ================================  =========  ========================================  ====================================================
Mode   Exception                         Endpoints  Kind                                      Why the count follows
=====  ================================  =========  ========================================  ====================================================
func   rx_rst_n and core_rst_n bound     6          2 reset pins each of u_rx_reset_sync      Each raw reset reaches only the two flops of its own
                                                    and u_core_reset_sync, 2 bypass mux       domain's synchronizer, and test_mode = 0 stops it
                                                    inputs                                    at the bypass mux.
func   rx_rst_n and core_rst_n hold cut  6          as the bound                              It has the bound's -from. It cuts no hold check
                                                                                              while the ports carry no input delay.
func   rx_clk to core_clk bound          39         38 core_clk data pins in u_rx_fifo (34    One read flop per FIFO word bit, one first stage
                                                    read data, 4 write pointer                per Gray pointer bit, and the first stage of the
                                                    synchronizer), 1 of u_core_line_sync      core's flag of the line's reset.
func   rx_clk to core_clk hold cut       39         as the bound                              It selects the bound's paths.
func   core_clk to rx_clk bound          5          4 rx_clk data pins in u_rx_fifo (read     One first stage per bit of the Gray read pointer, and
                                                    pointer synchronizer), 1 of               the first stage of the rx side's flag of the core's
                                                    u_rx_core_sync                            reset.
func   core_clk to rx_clk hold cut       5          as the bound                              It selects the bound's paths.
func   hclk to core_clk bound            67         66 core_clk data pins in u_registers (32  One flop per configuration and holding register bit,
                                                    configuration staging, 32 counter         one first stage per request, and the first stage of
                                                    holding, 2 request synchronizer), 1 of    the core's flag of hresetn.
                                                    u_core_host_sync
func   hclk to core_clk hold cut         67         as the bound                              It selects the bound's paths.
func   core_clk to hclk bound            35         34 hclk data pins in u_registers (32      One flop per holding register bit, one first stage
                                                    counter read data, 2 acknowledge          per acknowledge, and the first stage of the hclk
                                                    synchronizer), 1 of u_host_core_sync      side's flag of the core's reset.
func   core_clk to hclk hold cut         35         as the bound                              It selects the bound's paths.
func   test_mode = 0 (case analysis)     none       selects the functional clock at 4,166     The root muxes pass rx_clk, core_clk and hclk to
                                                    clock pins                                every flop and SRAM port.
func   scan_en = 0 (case analysis)       none       holds 4,104 enable pins                   It reaches the scan enable of every flop in a chain
                                                                                              and the test enable of every clock gate.
shift  rx_rst_n, core_rst_n, hresetn     3,876      3,816 reset pins, 56 reset pins of the    The reset inputs bypass their synchronizers and
       bound                                        unclocked spare flops, 4 bypass mux       reach every reset pin.
                                                    inputs
shift  rx_rst_n, core_rst_n, hresetn     3,876      as the bound                              It has the bound's -from. It cuts no hold check
       hold cut                                                                               while the ports carry no input delay.
shift  test_mode = 1 (case analysis)     none       selects scan_clk at 4,166 clock pins      The root muxes pass scan_clk to every flop and SRAM
                                                                                              port.
shift  scan_en = 1 (case analysis)       none       holds 4,217 enable pins                   As in func, with the other value.
=====  ================================  =========  ========================================  ====================================================

The script adds up the endpoint column to 8,056 excepted endpoints, so an
endpoint under a bound and its hold cut counts twice. The distinct endpoints
are 152 in func and 3,876 in shift. Of the 25,396 timed endpoints, 12,733 are
timed in func and 12,663 in shift, each counted once in its mode.

lecco_prx_q512 adds one exception, the two-cycle key read, which its
configuration and flow turn on with KEY_READ_CYCLES = 2 (section 15.3). Its
reason is written above it, and the assertions key_ram0_load to
key_ram5_load of the key stage prove the load rule that it rests on in
every testbench run. On the derivative's layout (run 031) it reaches the
192 key read flops u_key_stage.held_key and nothing else.

=====  ================================  =========  ========================================  ====================================================
Mode   Exception                         Endpoints  Kind                                      Why the count follows
=====  ================================  =========  ========================================  ====================================================
func   key read, setup in two cycles     192        192 data pins of u_key_stage.held_key     The -from names the six key SRAMs' port B clocks
                                                                                              and the -to the read flops, which only they feed.
func   key read, hold at the read edge   192        as above                                  It selects the same paths.
=====  ================================  =========  ========================================  ====================================================

Sign-off counts 9,526 excepted endpoints of 26,995 timed on the derivative
(20 exception lines), and lecco_prx's tables at both grades equal release
2.1's.

7 Floorplan
===========

7.1 Outline
-----------

The die is a 2:1 rectangle, long east to west. Utilization is 52%, defined
on the routed design as standard-cell area (without fill, decap or tap
cells) plus macro area over core area. The floorplan script therefore sizes
the core from the expected routed cell area, which is the synthesized cell
area times the growth from synthesis to the routed design that run 006
measured on the same netlist. It then solves for a 2:1 die around that core
with margins of at least 20 um, and rounds the margins and the core to whole
sites (0.48 um) and rows (3.78 um). The table gives the derivation and the
routed result.

=========================================  ======================  =================================================
Quantity                                   Value                   Derivation
=========================================  ======================  =================================================
synthesized cell area                      298,033 um2             64-byte window, netlist unchanged since run 006
growth, synthesized to routed              x 1.401                 417,588 / 298,033 (run 006)
routed cell area estimate                  417,545 um2             298,033 x 1.401
macro area                                 635,120 um2             section 5.1
core area needed                           2,024,356 um2           (417,545 + 635,120) / 0.52
core                                       2,037.60 x 994.14 um    4,245 sites by 263 rows, 2,025,660 um2
margins                                    20.16 um, 22.68 um      east and west 42 sites, north and south 6 rows
die                                        2,077.92 x 1,039.50 um  2,159,998 um2, aspect 1.999
routed cell area                           418,081 um2             run 008, 1.403 x synthesized
routed utilization                         51.99%                  run 008, (418,081 + 635,120) / 2,025,660
=========================================  ======================  =================================================

The die area lies within the outline goal of the sign-off limits (2,126,000
to 2,168,000 um2), and the own utilization check accepts 51.5 to 52.5%. The
first flow planned a growth of 1.12 x 1.175 = 1.316, with which run 006
ended at 53.2% on a 2,053.44 x 1,028.16 um die (Run 007, section 1).

7.2 Macros
----------

The macros stand along the long edges and in the band between them, with
their pins facing the band. Their signal pins lie along one long edge on
Metal2. No macro is rotated by 90 degrees. Three 256x32 SRAMs take
2,108.5 um end to end, more than the 2,037.60 um core, so each long edge
holds two, and the two left over stand in the band as the plan's fallback
arrangement provides, generalized to both rows. The table gives the macros
of run 008 with their lower-left corners in um from the die origin.

===========================  ====================  ======  ==================  ==========
Instance (u_key_stage.)      Place                 Orient  Lower left (um)     Pins face
===========================  ====================  ======  ==================  ==========
u_key_ram0                   south row, west       MX      20.16, 22.68        north
u_key_ram1                   south row, east       MX      743.04, 22.68       north
u_key_ram3                   north row, west       R0      20.16, 879.85       south
u_key_ram4                   north row, east       R0      843.36, 879.85      south
u_key_ram2                   band, south           R0      724.80, 238.14      south
u_key_ram5                   band, north           MX      883.68, 661.50      north
u_verdict_ram                band, south, east     MX      1,488.00, 238.14    north
===========================  ====================  ======  ==================  ==========

- South row: two 256x32 key SRAMs, 20 um apart, flush with the south core
  edge and mirrored so that their pins face north.
- North row: two 256x32 SRAMs flush with the north core edge with their pins
  facing south, the west one at the core's west edge and a channel 120 um
  wide between them, under a soft placement blockage.
- Band: each of the other two 256x32 SRAMs faces the east macro of its row
  across a pin channel of about 80 um. The southern one stands 18 um west of
  its row partner, so that the verdict SRAM fits east of it, and the
  northern one 40 um east of its row partner. The 256x16 verdict SRAM stands
  60 um east of the southern band SRAM, 150 um from the east core edge, with
  its pins north, into the open middle of the band.

The channel carries the 109 north ports and the core_clk and hclk entry on
the vertical layers Metal2 and Metal4. At two-track spacing (0.96 um) a layer
holds 62 pins in 60 um, so a 60 um channel would be 87% full with pins alone,
before the nets and clock trunks that run about 137 um down it beside the
register block. At 120 um the pins take 44% of the two layers. The register
block sits below the channel's mouth.

7.3 Band
--------

The band between the macro rows is 720.2 um tall and holds the pipeline in
data-flow order from west to east. Between the southern band macros and the
northern band SRAM a strip 286.4 um tall stays free of macros from the west
edge to the east edge for the data flowing east (run 008, floorplan check,
at least 200 um).

- The rx capture flops and the rx_clk root mux stand in an exclusive fence
  within 50 um of the rx pins, with the FIFO in a region beside them.
- The descrambler, delineator and destuffer take the west third.
- The header aligner and both checkers take the middle third. The aligner
  has no region, because in flat synthesis its select logic loses its module
  names and a region would hold only its flops. The placer keeps the offset
  selects compact in the open middle of the band.
- The packet output and the key stage take the east third next to the east
  ports.
- The key record write registers and the held-key flops are spread along the
  macro pin edges.

The nets between the band and the band SRAMs' pin channels (key record
registers, held-key flops, the aligner's and key stage's clock leaves) turn
round the ends of the band SRAMs. On the 52% outline the router's global
route overflowed where they turn, in the slot east of the southern band SRAM
(then 20 um wide) and at the west end of the northern one. Three keep-outs,
the 40 um shift of the northern band SRAM and a lower placement density
leave those turns free. Together with the two-column via stacks of section
8.1 they cleared the overflow after global routing, after repair and in the
ECO (Run 007, section 2). The table gives the keep-outs of run 008.

=====================================  ============================================  ======================================
Keep-out                               Extent (um)                                   Kind
=====================================  ============================================  ======================================
slot, southern band SRAM to verdict    x 1,427.63 to 1,488.00, y 238.14 to 375.11    placement blockage, no cells
west end of the southern band SRAM     x 674.80 to 714.80, y 238.14 to 415.11        partial blockage, at most 50% density
west end of the northern band SRAM     x 833.68 to 873.68, y 621.50 to 798.47        partial blockage, at most 50% density
=====================================  ============================================  ======================================

The partial blockages are 40 um wide and stand 10 um west of their macro.
Each runs the macro's height and 40 um further into the middle of the band.

Global placement aims at a density of 0.5. At 0.6 the middle of the band
packed to the target while the west third of the core stayed nearly empty.
A 40 um slot without the two-column via stacks let rows, rails and a strap's
vias into it and overflowed further, and an 80 um slot gave nothing over
60 um. The floorplan check holds the slot at 60 um or more under a
placement blockage.

7.4 Pins
--------

Ports are placed by group on three edges, as the table shows. The south edge
carries no ports. Release 2.0 takes the layer, shape and place of every
signal pin from release 1.1's abstract (views/1.1/lecco_prx.lef), so that
the chip's floorplan takes either release unchanged. The buffers of the north
ports are held in the rows below their pins.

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
at most about 2.3 ns. The plan aimed at an insertion of about 1 ns, which
leaves more than 1 ns of hold slack, while the 2.7 ns insertion limit alone
would fail hold. All 34 lanes get matched data and clock paths, so that data
arrival minus clock arrival at the capture flops spreads by at most 0.6 ns.

The 1 ns aim is not met. In run 008 the rx_clk insertion is 1.54 ns at the
slow corner, and the capture flops take the clock about 1.38 ns after the
pin. In functional mode the line inputs still keep 1.26 ns of hold slack at
the slow corner and 1.90 ns at the fast corner. In shift mode the capture
flops take scan_clk through the same tree, and the line inputs set the
block's worst hold slack, +0.065 ns at the fast corner against the tester's
budget (run 008), after the ECO gave each lane's port buffer the same delay
cell (Run 007, section 3).

The core_clk tree is rooted below the north channel and is balanced over the
registers and the SRAM clock pins alike, to at most 2.7 ns insertion and
0.7 ns skew (section 5.5). The rx_clk tree is held to 2.7 ns insertion and
0.5 ns skew. The project's own scripts measure insertion, skew, per-lane skew
and utilization (Lecco-PRX own checks). Insertion is the latest arrival at
any sink with the 5% late derate, and skew runs from the earliest early
arrival. The table gives the figures of run 008.

=====================================================  ========  ==========  ==========
Figure                                                 Limit     Slow        Fast
=====================================================  ========  ==========  ==========
rx_clk insertion, 329 registers                        2.7 ns    1.541 ns    0.658 ns
rx_clk skew                                            0.5 ns    0.211 ns    0.089 ns
core_clk insertion, 3,419 registers, 14 SRAM pins      2.7 ns    1.949 ns    0.848 ns
core_clk skew                                          0.7 ns    0.480 ns    0.198 ns
per-lane skew spread, 34 lanes                         0.6 ns    0.051 ns    0.026 ns
=====================================================  ========  ==========  ==========

At both corners the earliest core_clk sink is an SRAM clock pin (B_CLK of
u_key_ram3).

Release 2.1 builds the leaves of every tree from buf_4, each driving at most
eight sinks, and the tree aims at a 150 ps clock edge at the slow corner
(section 14.3). The table gives its figures (run 022).

=====================================================  ========  ==========  ==========
Figure                                                 Limit     Slow        Fast
=====================================================  ========  ==========  ==========
rx_clk insertion, 329 registers                        2.7 ns    1.631 ns    0.694 ns
rx_clk skew                                            0.5 ns    0.211 ns    0.091 ns
core_clk insertion, 3,433 registers, 14 SRAM pins      2.7 ns    2.239 ns    0.953 ns
core_clk skew                                          0.7 ns    0.607 ns    0.258 ns
per-lane skew spread, 34 lanes                         0.6 ns    0.184 ns    0.061 ns
=====================================================  ========  ==========  ==========

The per-lane spread is timed with the hand-off views' parasitics of each
corner (run 026 on the same layout), as the hand-off lane skew report is.
The flow's nominal extraction, read for both corners, gave 0.168 and
0.066 ns (run 022). The spread grew from 0.032 ns in release 2.0 (run 018,
flow extraction). The capture
flops take rx_clk about 0.2 ns later than there, and hold repair padded the
lanes' data paths by different amounts, least on rx_data[26]. The spread
stays within a third of its limit.

8 Power grid and test
=====================

8.1 Power grid
--------------

The grid has Metal1 rails along the cell rows and vertical TopMetal1 straps
(4.0 um wide at a 75.6 um pitch), joined to the rails by stacked vias.
Horizontal Metal5 straps (2.2 um wide at a 20 um pitch) lie only over the
SRAMs, where they cross the upright Metal4 supply pins of each macro and
reach the TopMetal1 straps above. The array supply of the SRAMs is joined to
VDD. Signals use Metal1 to Metal5 only, and TopMetal2 is left to the chip.
The supply pins of the block are its TopMetal1 straps, fed where the chip's
TopMetal2 straps cross them.

Each rail-to-strap via stack is kept to two columns of cuts (the power-grid
script's connection limit, set by rail_via_columns in the layout settings).
A stack as wide as the strap, ten cuts at every row, closed about seven
vertical tracks on Metal2 and Metal4 under every strap, and the band needed
them (Run 007, section 2). Two columns still carry many times the current of
one row.

Static IR drop must stay within 3% of the supply on each rail. In run 008
the worst drop is 0.148% (1.77 mV on VSS, 0.130% on VDD), at 15.67 mW in
functional mode at the typical corner, with ideal supplies on the TopMetal1
straps. The narrower stacks raised it from 0.053% in run 006.

8.2 Test
--------

Full scan uses eight chains, each within one clock domain (six in core_clk,
one in rx_clk and one in hclk), so no chain needs a lockup latch. Flops are
swapped to scan flops after the floorplan and the chains are stitched by
location after a first global placement. A chain never ends on a
synchronizer's first stage. scan_en has a buffer tree of its own and drives
the test enable of every clock gate, 106 in run 008 and 112 in release 2.1
(run 022). The table gives the
chains of run 008 as the scan stitching reports them.

=====  =======================  ========  ==============
Chain  Ports                    Domain    Length (flops)
=====  =======================  ========  ==============
0      scan_in[0], scan_out[0]  rx_clk    329
1      scan_in[1], scan_out[1]  hclk      127
2      scan_in[2], scan_out[2]  core_clk  567
3      scan_in[3], scan_out[3]  core_clk  568
4      scan_in[4], scan_out[4]  core_clk  567
5      scan_in[5], scan_out[5]  core_clk  568
6      scan_in[6], scan_out[6]  core_clk  567
7      scan_in[7], scan_out[7]  core_clk  568
=====  =======================  ========  ==============

The 3,861 scan flops are divided evenly among the chains of their domain.

9 Sizing
========

The header window (HDR_WINDOW_BYTES) sets most of the area. The plan set it
at 48 bytes and accepted 40 to 64, the value to be chosen after trial
synthesis as the one whose placed cell count comes nearest 31,000. The next
table gives the placed cell counts of the trial synthesis (run 001), made
before the clock-gate wrappers entered the RTL.

==================  ===================
Window (bytes)      Placed cells
==================  ===================
40                  21,919
48                  23,034
56                  23,846
64                  25,155
==================  ===================

Every count is below the estimate of about 31,000, and 64 bytes comes
nearest, so it is the RTL's default. The clock-gate wrappers later replaced
the enable multiplexers of every gated bank. The estimate of about 31,000
placed cells in the Lecco-PRX requirements is corrected to 21,234, the count
that the complete function places at 64 bytes (run 008, and 21,047 on the
outline of runs 005 and 006). No logic was added or cut to reach a size.
The sign-off limits plan the size check at 42,000 cells, twice the placed
count of run 005. That check counts the cells of the synthesized netlist
without buffers and ties, 13,832 in run 008, and passes up to 1.5 times the
plan.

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
in signoff/lecco_prx.limits.toml and, for the 155.52 MHz grade,
signoff/lecco_prx_155.limits.toml. The project's own checks are described in
Lecco-PRX own checks. Every check in the table exists, and run 022 is the
whole sign-off of release 2.1's layout.

================================================================  ======================================================================
Target                                                            Checked by
================================================================  ======================================================================
setup at slow (1.08 V, 125 C) with 5% OCV, every mode             sign-off (slack, corners)
hold at the slow and the fast corner                              sign-off (slack)
setup uncertainty 0.22, 0.40, 0.60 ns, hold 0.05 ns               sign-off (sdc)
rx inputs -max 7.0 / -min 2.4 ns at the pin                       sign-off (sdc, slack)
east ports 2.9 ns, AHB ports 10 ns                                sign-off (sdc, slack)
per-lane skew at most 0.6 ns over 34 lanes                        own per-lane skew script (make check-lane-skew)
rx_clk insertion 2.7 ns, skew 0.5 ns                              own clock-tree script (make check-clock-tree)
core_clk insertion 2.7 ns, skew 0.7 ns with SRAM clock pins       own clock-tree script (make check-clock-tree)
commit or cancel within 17 core_clk edges                         FIGURE cmt_latency, every run, each rx phase in test=gaps
one key every three cycles                                        FIGURE key_interval, test=workload and test=pause
one line word per core cycle at the line rate                     test=workload throughput figures
20 us lookup-engine pause without a lost key                      test=pause
2:1 outline at 52% utilization                                    own utilization script on the routed design, 51.5 to 52.5%
                                                                  (make check-utilization), sign-off goals (die area 2,126,000
                                                                  to 2,168,000 um2)
pin edges, keep-outs, band slot, macro rows, chains               floorplan check (make check-floorplan), in CI
signals on Metal1 to Metal5, grid on Metal5 and TopMetal1         sign-off (routing), floorplan check
static IR drop at most 3% per rail                                sign-off (ir)
about 31,000 cells, corrected to the placed count, seven SRAMs    sign-off (size, planned at 42,000 cells, and macros), section 9
full scan, every chain shifts                                     own scan shift simulation (make check-scan)
no control output unknown after reset                             own four-state simulation (make check-xstate)
crossings by the four schemes                                     sign-off (crossings)
every exception with a written reason                             sign-off (exceptions)
each reset alone in mid-traffic, access after each reset          test=resets
key queue ordering rules                                          Murphi models (make model)
hand-off views                                                    make views, sign-off (rebuilt) against the committed views
timing models within 0.020 ns of the routed block                 own view check (make check-views)
hand-off SDC within 0.001 ns of the project's constraints         own constraint check (make check-handoff-sdc)
sign-off in both modes at both corners                            make signoff, run 008
grid current density within the technology LEF's DC limits        own current density script (make check-current-density)
155.52 MHz grade in both modes at both corners, same layout       make signoff, signoff/lecco_prx_155.toml
release 1.1's outline, pins and pin order                         own abstract check (make check-lef)
CRC update equal to release 1.1's on every word                   own BDD proof (make check-crc-proof)
setup slack at global route before detailed routing               route stage, at least 0.02 ns (section 13.2)
power at the workload, 13.0 mW and 14.4 mW at the two grades      sign-off goals on power_mw in each grade's configuration (section 14)
================================================================  ======================================================================

12 Release 1.1
==============

12.1 Change
-----------

Release 1.1 adds key flag 1, IPv4 fragment, which the lookup engine needs to
send fragments to the slow path (Lecco-PRX port and register interface,
section 6.2). Nothing else changes: no other key bit, commit or cancel rule,
counter, register or port. In the key extractor's coarse stage the change
brings back the register of header byte 7 and the select that feeds it,
which synthesis had removed from release 1.0 because nothing read them, and
adds the presence of bytes 6 and 7. The fine stage shifts bytes 6 and 7 and
registers the flag.

The change was made as a functional ECO on release 1.0's routed database,
at commit 174de6b. Release 1.0's RTL, constraints and layout scripts stayed
as they were, the RTL, model and testbench changes were patches in eco/,
applied to a copy in the build folder, and release 1.1 had its own sign-off
configuration, signoff/lecco_prx_eco.toml, with the same locked limits.
Release 2.0 folds the patches into rtl/ and tb/, and the ECO's scripts and
configuration stay at 174de6b, which make release-rebuild COMMIT=174de6b
checks out and signs off again (run 012). The rest of this section
describes release 1.1 as it stands at that commit.

12.2 ECO stages
---------------

make eco-layout runs the stages in the table after release 1.0's layout.

==========  ====================================================================
Stage       Work
==========  ====================================================================
synthesis   the patched copy, with release 1.0's synthesis script
patch       scripts/eco_cones.py finds the changed endpoints and their fan-in
            cones by comparing both syntheses and release 1.0's routed netlist
insert      flow/eco_fragment.tcl adds the cones, sweeps the tie cell that held
            the key SRAM's bit 1, places, hooks clocks and resets, stitches
            scan and routes incrementally
repair      the same script repairs and routes again, then pads the changed ends
            for hold on the extracted wires
finish      flow/finish.tcl of release 1.0 fills and writes the outputs
==========  ====================================================================

Synthesis renames and restructures unchanged logic, so the patch pairs the
nets of the two syntheses and the layout by their values over 8,192 random
patterns of the ports and of the outputs of the registers, macros and clock
gates, whose names match. The endpoints whose values differ, or which are
new, are the ten new registers and the key SRAM's data input for bit 1.
Their cones end where the layout already carries the signal. The
equivalence check of sign-off against the synthesis of the patched RTL, not
the pairing, shows the result right.

The insert stage follows these rules.

- Every release 1.0 cell is locked where it stands, and the new cells take
  the free sites nearest the mean place of the cells they connect to. A new
  register follows its data input alone, so the flag's cone stays by the
  fine stage and its output has the whole cycle to the key SRAM.
- Each input takes the earliest copy of its signal in the layout whose
  release 1.0 paths keep 1 ns of setup slack, among copies under the fanout
  limit of 8. A gate whose signal the layout carries only two or more
  buffers deep is copied from the new synthesis instead, because those
  buffer chains are slow where release 1.0 needed no speed.
- Where the chosen copy takes two or more new loads and has under 2.2 ns of
  slack in the flow's view (about 1.2 ns at sign-off, with its derates and
  maximum RC), the new loads hang on one buffer placed by its driver, so
  that a critical select line carries one pin more and no long wire.
- Each new register takes the clock leaf and reset net of the nearest
  register on its own gated clock and reset, and is stitched into the
  core_clk chain link that passes nearest, ahead of the link's last flop, so
  that no chain changes its ends. All ten went into chain 5, now 578 flops.

The repair stage sizes only new cells and buffers new nets, mends only the
hold ends that miss, and pads the changed ends to release 1.0's route-stage
hold margin of 0.1 ns on the extracted wires.

12.3 Targets
------------

The ECO's own targets stand in its sign-off configuration: a [frozen] table
that keeps release 1.0's ports, pins, pin order, outline, placement and
clock tree, except the removed tie cell and the ten new clock sinks, and
goals of at most 200 logic cells added and none moved. The table gives the
layouts of run 010, which signed off both releases from one checkout.

=============================  ==============  ==============
Figure                         release 1.0     release 1.1
=============================  ==============  ==============
setup slack, slow (ns)         +0.705          +0.616
hold slack, fast (ns)          +0.065          +0.066
logic cells added              not applicable  198
cells removed, resized, moved  not applicable  1, 0, 0
nets rerouted                  not applicable  537
utilization (%)                51.99           52.11
power at the workload (mW)     15.67           15.64
IR drop (%)                    0.148           0.148
core_clk insertion, skew (ns)  1.949, 0.480    1.982, 0.512
chain 5 (flops)                568             578
=============================  ==============  ==============

Setup fell by 0.09 ns on release 1.0's own offset-stage paths, whose
word-select lines take eight more loads each for the byte-7 select, even
with the shield buffers (Run 010, section 2).

13 Release 2.0
==============

13.1 Grades
-----------

Release 2.0 carries release 1.1's function on one new layout that signs off
at two core clock frequencies: 136.08 MHz, the grade of the requirements,
and 155.52 MHz (6.430 ns), for a line card that clocks the lookup engine and
this block from one synthesizer at eight times the SONET reference. The
chip takes either grade in the same place, so the die, core, rows, pins and
pin order are release 1.1's, and utilization stays 51.5 to 52.5%.

=============  ============================  ==================================  ======================
Grade          Sign-off configuration        Locked limits                       core_clk in the SDC
=============  ============================  ==================================  ======================
136.08 MHz     signoff/lecco_prx.toml        signoff/lecco_prx.limits.toml       7.348 ns
155.52 MHz     signoff/lecco_prx_155.toml    signoff/lecco_prx_155.limits.toml   6.430 ns
=============  ============================  ==================================  ======================

Both configurations include signoff/lecco_prx.common.toml, which holds all
that they share: the layout's files, port budgets, structure, macros,
crossings, scan, hand-off views and planted faults. The 155.52 MHz
configuration reads design_155.json, whose core_clk is 6.430 ns, so its
testbench, activity, power, IR drop and current density run at that grade.
The flow closes at 6.430 ns (FLOW_PERIOD in the Makefile), and the
136.08 MHz sign-off times the same layout at 7.348 ns.

13.2 Closure
------------

Release 1.1's layout, timed at 6.430 ns, misses on 37 core_clk endpoints,
down to -0.303 ns (run 013). The folded RTL was synthesized and laid out at
6.430 ns from the start, on release 1.1's die with the outline fixed in the
settings, and each change after that came from a timing or check report.
The table gives the sequence.

=====  ==========================================================  ==========  ==========
Run    Change and its reason                                       Setup (ns)  Hold (ns)
=====  ==========================================================  ==========  ==========
013    first build at 6.430 ns, pins placed by groups; the pins    +0.255      +0.082
       differed from release 1.1's abstract
014    every pin from release 1.1's abstract, port nets held with  +0.101      +0.084
       their buffers; the CRC loop set the worst path
015    CRC update as one parity tree a bit over zero-filled lanes  +0.148      +0.050
       (section 4); the SRAM read into the held key set the worst
       path
016    the key read flops' gated clock one delay cell late         +0.354      +0.081
017    the north port buffers held below their pins, for the       +0.262      +0.071
       timing models; final layout
=====  ==========================================================  ==========  ==========

Setup is sign-off's slack at 6.430 ns at the slow corner and hold its slack
at the fast corner. The IPv4 sum needed no change. The delay cell moves the
193 read flops about 0.2 ns later against the key SRAMs' clocks, which
their own next stage, the key bus, affords, and the core_clk skew rises to
0.607 ns of the 0.7 ns limit (run 018).

Detailed routing starts only when the setup slack at global route is at
least 0.02 ns. On release 1.1's layout the flow's global-route figure for
core_clk read 0.014 ns above sign-off's, so a layout that meets the bar at
global route keeps its slack at sign-off. The route stage stops otherwise.

13.3 Figures
------------

The table gives release 2.0's figures at both grades from run 018, the
whole make signoff of one layout. Timing is at the slow corner with 5% OCV,
hold over every corner.

==============================  ==============  ==============
Figure                          136.08 MHz      155.52 MHz
==============================  ==============  ==============
setup slack, func (ns)          +1.180          +0.262
hold slack (ns)                 +0.071          +0.071
commit latency (core cycles)    14              14
key interval (core cycles)      3               3
power at the workload (mW)      15.32           16.96
IR drop (%)                     0.129           0.147
sign-off                        SIGNOFF PASS    SIGNOFF PASS
==============================  ==============  ==============

The two grades share the layout figures: 21,764 placed cells, 14,902
synthesized cells (13,822 logic cells), 3,875 registers, utilization
52.45%, core_clk insertion 2.186 ns and skew 0.607 ns at the slow corner,
rx_clk 1.438 ns and 0.202 ns, lane skew 0.032 ns, and chains of 329, 127,
569 and five of 570 flops.

14 Release 2.1
==============

14.1 Power target
-----------------

Release 2.1 is release 2.0's function on a new layout of the same die,
core, rows, pins and pin order, at both grades, that draws at most 85% of
release 2.0's power at the testbench workload: 13.0 mW at 136.08 MHz and
14.4 mW at 155.52 MHz, measured by sign-off's power check at the typical
corner. Each grade's configuration holds the figure as a goal on power_mw.
Everything else that release 2.0 delivers is kept.

14.2 Where the power went
-------------------------

Sign-off's per-instance power table of release 2.0, summed by
scripts/power_breakdown.py (run 019), put 61% of the power in the
registers and 22% in the clock tree. A register on a clock that runs every
cycle draws about 6 uW at 136.08 MHz. The 1,088 window registers of the
header aligner drew 2.6 uW each with their gates open on under 0.5% of the
cycles, because the line word reached all of their data inputs and a scan
flop's master latch is open while its clock is low. The line supplies at
most four words in seven core cycles at 136.08 MHz and four in eight at
155.52 MHz, so a register that loads only with a line word can stop on
three cycles in seven or half of them.

14.3 Changes
------------

The RTL changes are listed in the design review (section 5 of the
Lecco-PRX design review), each with the enable rate of its gate. In short:

- Each aligner lane passes the line word to its window registers only
  during its own header words, and holds their inputs at zero otherwise.
- The destuffer's split bytes load with dl_valid and its output data with
  the next word's valid, and both hold between words. Every reader of
  cw_data takes it only with cw_valid.
- The destuffer's backlog words, adm_seq and cmt_seq are clocked only while
  they take or hold a value.

Six clock gates were added, 112 in all. The layout flow changed in three
settings, each derived rather than taken as stock:

==========================  ================  ======================================================
Setting                     Value             Derivation
==========================  ================  ======================================================
leaf buffer of the tree     sg13g2_buf_4      eight clock pins (23.5 fF) and about 20 fF of cluster
                                              wire take a 96 ps edge at the slow corner; buf_8 and
                                              buf_16 put 2.3 and 4.6 times the load on the level above
leaves a cluster            8                 the kit's fanout limit, on clocks too
clock transition aim        150 ps            sign-off's 150 ps at the typical corner, taken at the
                                              slow corner, where edges are about 1.5 times as long;
                                              the tree builder holds it to 115 ps
placement trial buffering   none kept         the buffering that timing-driven placement keeps is
                                              sized for its own estimate; repair after placement and
                                              after the tree buffers the placed netlist
==========================  ================  ======================================================

Run 021 gives the trials behind these settings. The hold margin of the
settings (0.10 ns) was kept, and the hold buffers draw 0.016 mW. The gates
and the trunk were read on the routed layout, not changed (run 023). Each
gate stands within 46 um of the one buffer that it drives, which carries
the wire to its registers' leaves, and every net of the trunk keeps its
edge under 150 ps at the slow corner. A tree without buf_16 but at the
root drew 0.1 mW more and reached the 0.7 ns skew limit, so the stock cell
list stays.

14.4 Figures
------------

The table gives release 2.1's figures at both grades from run 022, the
whole make signoff of one layout, beside release 2.0's (run 018).

==============================  =============  =============  =============  =============
Figure                          2.0, 136.08    2.1, 136.08    2.0, 155.52    2.1, 155.52
==============================  =============  =============  =============  =============
power at the workload (mW)      15.32          11.01          16.96          11.97
setup slack, func (ns)          +1.180         +1.380         +0.262         +0.462
hold slack (ns)                 +0.071         +0.068         +0.071         +0.068
commit latency (core cycles)    14             14             14             14
key interval (core cycles)      3              3              3              3
IR drop (%)                     0.129          0.140          0.147          0.156
sign-off                        SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
==============================  =============  =============  =============  =============

Power fell by 28.2% at 136.08 MHz and by 29.4% at 155.52 MHz, and both
goals are met. The two grades share the layout figures: 21,918 placed
cells, 15,039 synthesized cells (14,013 logic cells), 3,875 registers, 112
clock gates, utilization 52.48%, core_clk insertion 2.239 ns and skew
0.607 ns at the slow corner, rx_clk 1.631 ns and 0.211 ns, lane skew
0.168 ns (0.184 ns with the hand-off parasitics, run 026), and chains of
329, 127, 569 and five of 570 flops. Hold keeps
release 1.1's margin (+0.068 ns against +0.066 ns), and the setup slack at
155.52 MHz rose from +0.262 to +0.462 ns. The route stage's gate read
+0.296 ns at global route, and the ECO stage added 13 hold buffers and one
repair buffer on the routed database.

15 Release 3.0: lecco_prx_q512
==============================

15.1 Derivative
---------------

Release 3.0 adds lecco_prx_q512 for a line card whose lookup engine pauses
for up to 40 us. It is release 2.1's block with a key queue of 512 slots,
built from the same sources, constraints and flow library on an outline of
its own, and signed off at 136.08 MHz. Its ports, clocks, modes, port
budgets, constraint names and scan ports are lecco_prx's. One parameter of
the RTL, KEY_SLOTS (256 or 512), selects the macros, the pointer widths and
the reader. The define LECCO_PRX_Q512 names the top lecco_prx_q512 and sets
KEY_SLOTS to 512 (design_q512.json). With KEY_SLOTS at 256 the synthesized
netlist of lecco_prx is byte-identical to release 2.1's.

===============  ================================  ========  ===========  ===============
Block            Configuration                     Slots     Grades       Top and cell
===============  ================================  ========  ===========  ===============
lecco_prx        signoff/lecco_prx.toml,           256       136.08 MHz,  lecco_prx
                 signoff/lecco_prx_155.toml                  155.52 MHz
lecco_prx_q512   signoff/lecco_prx_q512.toml       512       136.08 MHz   lecco_prx_q512
===============  ================================  ========  ===========  ===============

15.2 Depth and macros
---------------------

A 40 us pause at the shortest IPv4 frames (10.73 million a second, section
5.2) fills 429.0 slots, so at most 430 of the 512 are taken and 82 remain
for the frames in flight. The 512 slots last 47.7 us at those frames and
14.8 us at the shortest admitted frames. Write, read and occupancy pointers
are one bit wider, and the ordering rules of section 5.6 hold.

======================================  ================================  ============  ===============
Instance                                Macro                             Words x bits  Size (um)
======================================  ================================  ============  ===============
u_key_stage.u_key_ram0 to 5             RM_IHPSG13_2P_512x32_c2_bm_bist   512 x 32      685.49 x 219.77
u_key_stage.u_verdict_ram, even, odd    RM_IHPSG13_2P_256x16_c2_bm_bist   256 x 16      419.95 x 136.97
======================================  ================================  ============  ===============

The eight macros take 1,018,943 um2 (6 x 150,650 + 2 x 57,521 um2). The
verdicts stand in two 256-word macros, even slots in one and odd slots in
the other, because a verdict must be read in one cycle and the 512-word
macros cannot do that.

15.3 Read path
--------------

The 512x32 macro's clock to output is 6.45 to 6.86 ns at the slow corner,
and up to 7.20 ns with the 5% derate. The table compares it with one and
with two core cycles.

================================================  ============  ============
Item                                              one cycle     two cycles
================================================  ============  ============
core_clk period (ns)                              7.348         14.696
setup uncertainty                                 -0.22         -0.22
read flop setup                                   about -0.3    about -0.3
available for clock to output and wire            6.83          14.18
SRAM clock to output, with the 5% derate          -7.20         -7.20
left                                              -0.37         about 7.0
================================================  ============  ============

A late capture clock cannot make up 0.37 ns inside the 0.7 ns core_clk skew
limit, so the key read takes two cycles. Port B of each key macro is read
at most every second cycle, the key read flops (held_key) load no earlier
than the second edge after their read, and no read of the macros comes
between the read and the load. The functional constraints then carry a
multicycle path of two cycles for setup, with hold at the launch edge, from
the key macros' port B clock to the key read flops only (section 6.4). They
apply it only when KEY_READ_CYCLES is 2, which lecco_prx_q512's
configuration and flow set, so that lecco_prx's one-cycle read stays timed
in one cycle. The key read flops take no late clock in the derivative.

The 256x16 verdict macros give their output 4.96 to 5.39 ns after the clock
at the slow corner, and a verdict is read in one cycle. The pair's output
is chosen by the parity of the last read and loads a flop of the verdict
queue.

15.4 Reader
-----------

The reader keeps lecco_prx's key bus, skid register and slot count, and
changes how a slot reaches the held-key stage. Verdicts are fetched ahead
of the keys, one slot a cycle, into a queue of two entries for the oldest
slot and the next. A cancelled slot is freed from that queue without its
key being read, so each cancelled slot between two keys costs at most one
cycle. A slot's key is read as soon as the key is written, before its
verdict is known, and the read flops load it once the verdict has passed
and the key bus has room. A read whose slot turns out cancelled is dropped.

A slot written too recently for its two-cycle read is sent from a copy of
the newest key record and verdict, held beside the read flops. The choice
between the read flops and the copy is made after them, so macro read data
goes straight into flops. The key record copy is held twice. With one copy,
a key bus stalled by key_ready while sending from the copy left the next
key without a copy, and that key started four cycles after the previous one
(the testbench's runs with the derivative's first reader). The verdict of
the newest slot is taken from its copy into the queue one edge after its
write.

=======================================================  ==============================================
Case                                                     Timing
=======================================================  ==============================================
consecutive keys, key_ready high                         a key starts every three cycles
cancelled slots between two keys, key_ready high         at most one more cycle for each
key committed before the previous key's first beat       starts at most three cycles after that beat
=======================================================  ==============================================

Assertions in the RTL check in every simulation that each load of the read
flops comes at least two edges after the read of every key macro, with no
read between, that a key macro is read at most every second cycle, that no
slot is read before both its writes or at the address written on the same
edge, that only passed slots are sent, and that the copy sends only the
newest key and is never overwritten while it sends.

15.5 Outline and pins
---------------------

Cells were expected at about 440,000 um2: release 2.1 routed 427,961 um2,
and the copy adds about 400 flops. With the macros, the core at 52% is
about 2.79 mm2, and at 2:1 inside the 20 um margin the die is about 2,434
by 1,217 um. The die is a whole number of sites and rows. The first routed run (run 024)
measured 456,659 um2 of cells, 52.60% on the planned die, and the
derivative's settings now fix the die at 2,447.04 x 1,224.72 um (5,014
sites by 312 rows, 2.997 mm2). On it the verdict pair stands 100 um apart
with a placement blockage between, for the wires of the south row's east
key SRAM, whose pin edge the pair covers, and the placement stage puts the
192 key read flops at their SRAM data pins, which the two-cycle read no
longer pulls them to (run 025).
lecco_prx keeps release 1.1's abstract as its pin reference. The
derivative's pins are placed by rule, each on its edge, in its group and in
lecco_prx's order: the rx group centred on the band at the west edge, the
east groups centred on the band, and the north group over the north
channel. The derivative's first routed abstract is committed as its own
reference.

15.6 Figures
------------

The table gives the derivative's figures from run 026, the whole make
signoff of release 3.0, beside lecco_prx's at 136.08 MHz from the same run.

==================================  ===============  ===============
Figure                              lecco_prx_q512   lecco_prx
==================================  ===============  ===============
setup slack, func (ns)              +0.481           +1.380
hold slack (ns)                     +0.077           +0.068
power at the workload (mW)          11.18            11.01
FIGURE pause_us                     47.74            23.87
commit latency (core cycles)        14               14
key interval (core cycles)          3                3
utilization (%)                     52.35            52.48
core_clk insertion / skew (ns)      2.214 / 0.426    2.239 / 0.607
placed cells                        23,635           21,918
synthesized cells, registers        15,921, 4,294    15,039, 3,875
sign-off                            SIGNOFF PASS     SIGNOFF PASS
==================================  ===============  ===============

16 Release 3.1: spare cells
===========================

16.1 Spares
-----------

Release 3.1 places spare cells in the base layers of both blocks, so that a
later change of function can be made in the metal and via masks alone. The
RTL, the testbench and every target of release 3.0 are unchanged, and both
blocks keep their dies, cores, pins, pin order and macro places. The spares
stand in islands of one mix, given in the next table. An island holds 19
cells and 286.7 um2 in three rows of 25.44 um, 11.34 um high.

=====================  =====  ==========  ==============================================
Cell                   Count  Area (um2)  Use
=====================  =====  ==========  ==============================================
sg13g2_sdfrbp_1        2      137.9       a register, already scanned and reset
sg13g2_mux2_1          1      18.1        a select, or the hold path of a register
sg13g2_nand2_1         2      14.5        conditions
sg13g2_nor2_1          2      14.5        conditions
sg13g2_inv_1           2      10.9        polarity
sg13g2_xor2_1          1      14.5        a compare or a counter bit
sg13g2_a21oi_1         1      9.1         an enable term
sg13g2_o21ai_1         1      9.1         an enable term
sg13g2_nand3_1         1      9.1         a wider condition
sg13g2_buf_4           1      14.5        a long new net
sg13g2_antennanp       1      5.4         antenna repair of a new net
sg13g2_tielo           4      29.0        the island's own ties, 28 pins at most 8 each
=====================  =====  ==========  ==============================================

The mix serves a flag, an enable, a select or a small counter condition. A
metal-only change cannot add a diode, so each island carries one for the new
nets that it drives. A register that a change adds and that must hold its
value is built from a spare flop and the island's mux2 on the ungated clock,
because the clock tree's sinks must not change.

16.2 Grid and reach
-------------------

Every standard cell lies within 200 um of an island, measured from the
cell's centre to the nearest point of the island. The grid, not a share of
the area, sets the number of islands. In lecco_prx the band between the
macro rows' halos is 700.2 um high and the core 2,037.6 um wide. Seven
columns, 291.1 um apart, leave a cell midway between two columns 132.8 um
from either island, so a row reaches 149.5 um above and below its islands
and three rows cover the band. The band holds a strip of SRAMs on each side
(key SRAM 2 and the verdict SRAM in the south, key SRAM 5 in the north), so
the rows stand 0.105, 0.515 and 0.95 of the way up the band (243, 530 and
835 um). Where the south strip blocks the lowest row, its five islands stand
below the strip in the south pin channel, and the middle row reaches the
cells above the strip. The top row reaches the port buffers at the head of
the 137 um north channel. An island that meets a macro halo, a fence or a
blockage moves to the nearest free place on whole sites and rows.

The derivative's band is 719.8 um high and 2,406.72 um wide, with no strip
that blocks a row, so eight columns and three evenly spaced rows cover it.
Its north channel is a macro high, and its port buffers stand about 216 um
from the band, so a 25th island stands halfway down the channel against
the west macro's halo, clear of the port wires. Three more islands of the
same mix stand beside the registers that a change of key flag 0 reaches in
the derivative (section 17.3): bit 0 of each copy of the newest key record
(u_key_stage.g_two_cycle.copy_key0 and copy_key1) and of the key bus
(u_key_stage.key_data). The capture fence and the keep-outs hold no island.

The next table gives the islands and their reach on the placed and routed
layouts of run 027.

===============================  ==============  ==============
Figure                           lecco_prx       lecco_prx_q512
===============================  ==============  ==============
grid islands                     21 (3 x 7)      25 (3 x 8 + 1)
reserved islands                 none            3
spare cells                      399             532
spare flops                      42              56
spare area (um2)                 6,020           8,027
worst reach (um), limit 200      196.5           199.0
===============================  ==============  ==============

16.3 Connections
----------------

Every gate input, the antenna diode and each flop's D input are tied low to
the island's own tie cells, at most eight pins a tie, and every gate output
and each flop's Q_N is left open. The spare flops are core_clk flops. Their
clock is the ungated core_clk net behind the root clock mux, so that the
tree builder takes them into the clusters of the registers near them, and
their reset is the core's synchronized reset, so that a flop used later is
already reset and scanned. SCE is on scan_en, and the chains take the spare
flops by location with the other core_clk flops: 576 and 577 flops a
core_clk chain in lecco_prx, 649 in the derivative. The gates and ties are
held against sizing and removal, and every spare cell keeps its place. The
spare flops are not held, so the tree builder and repair stay free to buffer
their nets.

The spare stage runs after the first global placement and before scan
stitching and the clock tree, in both blocks, with each block's grid and
reservations in its layout settings. make check-spares reports the islands,
their mix, the tie state of every input, the open outputs, each spare
flop's clock, reset, scan enable and chain, and the reach, and fails on a
missing island or an untied input (Lecco-PRX own checks).

16.4 Area budget and recovery
-----------------------------

With the spares and no recovery, utilization would have stood at about
52.78% in lecco_prx and 52.63% in the derivative, against the 52.5% bar.
The area was recovered at two causes, each read from release 3.0's layouts
(run 027).

- Tie cells. Synthesis leaves one tie cell of each value for the whole
  block, and repair gave every constant SRAM pin a tie cell of its own:
  1,682 of lecco_prx's 1,692 tie cells and 12,280 um2. Each bit of a key
  SRAM has seven constant pins within about 15 um (write masks, the read
  port's data input and the BIST inputs). These now share a tie cell in
  front of them, at most eight pins and 20 um apart, and are held against
  repair: 316 tie cells for 1,682 pins.
- The scan enable tree. The layout timed scan_en against core_clk with the
  east ports' 2.9 ns, so timing repair built a fast inverter tree to about
  3,900 scan enables, although scan_en is a static pin that sign-off holds
  by case analysis in both modes. It is now timed on scan_clk with the scan
  ports' 10 ns budget, and the repair cells fell from 1,226 rebuffer and
  227 rebuilt cells to 866 and 0.

The other classes were read and kept. The slew and load buffers are mostly
the reset and scan enable trees that the kit's fanout limit of 8 asks for.
The clock tree grew by 47 buffers for the 42 spare flops. The hold buffers
pad shift and functional paths to the 0.10 ns margin, which the final hold
slack of about 0.07 ns leaves no room to lower. The next table gives the
routed cell area by class (scripts/area_classes.py).

===============  ================  ================  ================  ================
Class            lecco_prx 3.0     lecco_prx 3.1     q512 3.0          q512 3.1
                 (um2)             (um2)             (um2)             (um2)
===============  ================  ================  ================  ================
spares           0                 6,020             0                 8,027
tie cells        12,280            2,373             13,528            2,591
flops            246,196           246,189           272,748           272,748
clock tree       23,535            24,284            25,857            25,790
rebuffer         9,772             5,184             8,640             3,351
rebuilt logic    2,014             0                 423               1,860
slew and load    15,862            13,869            21,637            23,293
fanout           4,901             4,903             6,978             7,314
hold             7,858             7,152             5,387             4,184
port buffers     2,694             2,709             2,693             2,709
logic            102,849           104,395           109,187           108,723
antenna diodes   0                 11                5                 0
total            427,961           417,089           467,083           460,589
utilization      52.48%            51.94%            52.35%            52.13%
===============  ================  ================  ================  ================

The recovery came to 16,892 um2 or 0.83 points in lecco_prx and 14,521 um2
or 0.51 points in the derivative, against at least 0.28 and 0.11 points,
and leaves 0.56 and 0.37 points below the bar for hold buffers that later
changes add.

16.5 Metal-only change
----------------------

The spares serve a change of function in the metal and via masks alone. The
first one, key flag 0 for IPv4 multicast, is release 3.2 (section 17). The
plan first given here was wrong in three places. Its gates (a nand3, a nor2
and an inverter) formed at most a four-input AND, while the condition has
five inputs, flag 7 among them. It named A_DIN[0] of each key SRAM, of which
five carry driven key bits. And it took the derivative's copies of the
newest record for dropped registers, while synthesis keeps both bit-0
registers with D on a tie cell. The change as made takes the five inputs
from nets that already meet the SRAM hold, joins A_DIN[0] of u_key_ram5
alone, and in the derivative rewires D of both kept copy registers.

16.6 Figures
------------

The table gives release 3.1's figures from run 028, the whole make signoff
of both blocks, beside release 3.0's from run 026.

==================================  ================  ================  ================
Figure                              lecco_prx         lecco_prx,        lecco_prx_q512
                                    136.08 MHz        155.52 MHz
==================================  ================  ================  ================
setup slack, func (ns)              +1.142 (+1.380)   +0.224 (+0.462)   +1.028 (+0.481)
hold slack (ns)                     +0.070 (+0.068)   +0.070 (+0.068)   +0.075 (+0.077)
power at the workload (mW)          11.67 (11.01)     12.74 (11.97)     12.06 (11.18)
utilization (%)                     51.94 (52.48)     same layout       52.13 (52.35)
core_clk insertion / skew (ns)      2.095 / 0.581     same layout       1.998 / 0.519
lane skew, slow / fast (ns)         0.054 / 0.024     same layout       0.106 / 0.042
placed cells                        20,598 (21,918)   same layout       22,676 (23,635)
sign-off                            SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
==================================  ================  ================  ================

The spare flops are clocked every cycle, and lecco_prx's power at
136.08 MHz rose by 0.66 mW, 0.33 mW of it in the clock network. The setup
slack fell by 0.24 ns at both grades of lecco_prx and rose by 0.55 ns in
the derivative. Every target of release 3.0 is met.

17 Release 3.2: key flag 0 in metal
===================================

17.1 Change
-----------

Release 3.2 sets key flag 0 when flag 7 is set and bits [31:28] of the key's
IPv4 destination are 1110 (224.0.0.0/4), in lecco_prx at both grades and in
lecco_prx_q512 (Lecco-PRX port and register interface, section 6.2). The key
extractor forms it from the record registers where they meet the key write
data, from key_wr_data[7] and key_wr_data[95:92], as one five-input
condition with no register added, removed or renamed. Nothing else in the
key, the buses, the registers or the counters changes.

The change is made in the metal and via masks alone on release 3.1's routed
layouts. Every cell, fill cell, pin and supply strap stays where release
3.1 has it, and the spare cells of section 16 form the new logic. Metal5,
Via4, TopVia1 and TopMetal1 are held, as are the base layers. Release 3.1
stays buildable and signed off by its commit (5b886fc).

17.2 Start
----------

The start of each block is its release 3.1 layout as commit 5b886fc builds
it, in a git worktree at 8 threads. make checks the routed DEF's SHA-256
(584371ca for lecco_prx, 4d5b88a2 for the derivative) and the GDS digest of
both blocks against flow/changes/start.digests, the figures of run 028, and
stops on a mismatch, because the masks of any other layout are not the ones
being changed. The build takes about four minutes for both blocks.

In release 3.1's routed netlist of the derivative, the D input of
u_key_stage.key_data[0] (the key bus's bit 0) and of skid_data[0] reads
copy_key0[0] and copy_key1[0] through one a22oi each, beside held_key[0],
which reads B_DOUT[0] of u_key_ram5. Both copy registers hold D on a tie
cell of their own. The key bus therefore passes the copies' bit 0, and the
change rewires their D inputs.

17.3 Change lists
-----------------

A committed list for each block (flow/changes/lecco_prx.tsv and
lecco_prx_q512.tsv) names every connection that changes: the island, the
cell, its pin, the net that the pin leaves and the net that it joins. The
destination term, bits 31 to 29 high and bit 28 low, is a nand3 and a nor2
in the island nearest u_key_ram3's data pins, buffered onto the long net
by the island's buf_4. Its AND with flag 7 is a nand2 and an inverter in an
island between u_key_ram5's pins and, in the derivative, the copy
registers. That island's antenna diode joins the long net at the nand2.

The next table gives the cells that each list uses. Names drop the spare
prefix and the sg13g2 library prefix.

==================  =========================================  ================================================
Block               Destination term                           AND with flag 7 and loads
==================  =========================================  ================================================
lecco_prx           i16: nand3_1_0, nor2_1_0, buf_4_0          i17: nand2_1_0, inv_1_1, antennanp_0; A_DIN[0]
                                                               of u_key_ram5
lecco_prx_q512      i18: nand3_1_0, nor2_1_0, buf_4_0          i21: nand2_1_0, inv_1_1, buf_4_0, antennanp_0;
                                                               A_DIN[0] of u_key_ram5, D of copy_key0[0] and
                                                               copy_key1[0]
==================  =========================================  ================================================

The five inputs are tapped where the key write data reaches the SRAM pins.
In lecco_prx they are the nets behind the hold cells at A_DIN[31:28] of
u_key_ram3 (net45170, net45168, net45097, net45103) and at A_DIN[7] of
u_key_ram5 (net45396). In the derivative they are the nets at those pins
(net48093, net48090, net48085, net48083 and net52332), at the end of the
buffer and delay chains that carry the key write data across the block to
u_key_ram3. The lists
change 16 nets in lecco_prx and 19 in the derivative: five tapped nets
each, five and six new nets, and the tie nets that the used pins leave.

17.4 Hold at the flag's pin
---------------------------

A_DIN[0] of u_key_ram5, the flag's one data pin in both blocks, needs up to
1.03 ns of hold at the slow corner (section 5.4), and the islands hold no
delay cell. A path from the record registers through the gates alone gives
about 0.8 ns. The condition's inputs are therefore taken behind the
existing delay cells, whose arrival already meets the SRAM's hold at the
pins that they feed, and the gates and wires add to it. The copy registers'
D inputs need only a flop's hold.

17.5 Procedure
--------------

The stage metal_change applies a list to the start's DEF and routes only
the changed nets, on Metal2 to Metal4. Every other net becomes a special net
with its shapes as special wires, which the router leaves alone. A new net
and a net that a pin leaves are routed whole. A tapped net keeps its
wiring and gains a branch to its new pins, since a tapped net of the
derivative has wiring on Metal5 that the router would otherwise route
again below it. For that, the router may use Metal5, which obstructions
close everywhere but within 1 um of the tapped nets' own Metal5 and Via4
shapes, while global routing stays on Metal2 to Metal4. The changed nets'
wiring is then spliced into the start's DEF text, so that every other net
keeps its start entry byte for byte. A last session reads the spliced DEF,
checks it with the router's rule check and the antenna check, and writes
the database, netlists, parasitics and the slack at each pin of a joined
net. The stage places, sizes, adds and removes no cell and runs no repair.

The first attempt routed the tapped nets whole and changed the
derivative's Metal5 and Via4 where three of them had run on Metal5. Keeping
the tapped wiring as fixed shapes with a branch from the driver left one
driver pin without an access point, and clearing the wiring over the driver
left same-net spacing faults. Obstructions with a 0.3 um margin around the
kept shapes still let the router tear up Metal5 at its spacing to them;
with 1 um both blocks keep every Metal5 and Via4 shape.

17.6 Masks
----------

make check-masks compares each block's GDS with release 3.1's, layer by
layer, and fails where a base or held layer differs. The table gives the
changed layers, with the area of the difference, from run 029. Every other
layer is equal, Metal1 among them.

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

17.7 Figures
------------

The table gives release 3.2's figures from run 029 beside release 3.1's
from run 028. The pin slacks are the change stage's, for the worst path
through each pin at the flow's constraints (6.430 ns in lecco_prx, which
is the 155.52 MHz grade, and 7.348 ns in the derivative); hold does not
depend on the grade, and the 136.08 MHz grade adds 0.918 ns to lecco_prx's
setup.

====================================  ================  ================  ================
Figure                                lecco_prx         lecco_prx,        lecco_prx_q512
                                      136.08 MHz        155.52 MHz
====================================  ================  ================  ================
setup slack, func (ns)                +1.142 (+1.142)   +0.224 (+0.224)     +1.028 (+1.028)
hold slack (ns)                       +0.070 (+0.070)   +0.070 (+0.070)     +0.075 (+0.075)
A_DIN[0]: setup, hold slow, hold      +4.863, +1.254,   +3.945, +1.254,   +5.255, +0.958,
fast (ns)                             +0.466            +0.466            +0.400
copies' D: setup, hold fast (ns)      none              none              +4.202, +0.792
power at the workload (mW)            11.69 (11.67)     12.78 (12.74)      12.08 (12.06)
cells added, removed, moved, resized  0, 0, 0, 0        same layout       0, 0, 0, 0
nets rerouted                         16                same layout       19
spare cells used                      6 of 315          same layout       7 of 420
sign-off                              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
====================================  ================  ================  ================

The worst setup and hold paths are release 3.1's, so those slacks are
unchanged. The power moved with the testbench's workload, whose random
headers now draw multicast destinations. Every target of release 3.1
holds, with the frozen check applied in all three configurations.

18 Release 4.0: memory built-in self-test
==========================================

18.1 Algorithm
--------------

Release 4.0 adds a memory built-in self-test (BIST) of every SRAM macro to
both blocks: the seven macros of lecco_prx at both grades and the eight of
lecco_prx_q512. It is started and read over AHB-Lite alone (Lecco-PRX port
and register interface, section 7.5) and runs on core_clk at the grade's
rate. Section 5.1 no longer says that memory built-in self-test is not
provided.

The test is March C- (10N), run once for each data background of the word:

======== ======== ===========================
Element  Order    Operations on each word
======== ======== ===========================
M0       up       w0
M1       up       r0, w1
M2       up       r1, w0
M3       down     r0, w1
M4       down     r1, w0
M5       up       r0
======== ======== ===========================

0 is the background and 1 its inverse. The 32-bit key macros take six
backgrounds (0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF,
0x0000FFFF), the 16-bit verdict macros the first five, as their low halves;
the verdict macros stand idle during the sixth. Solid backgrounds find
stuck-at, transition and address-decoder faults and coupling faults between
words; the other four find coupling faults between the bits of one word.
All macros run in step, on one address: each word is written through port A
and read through port B, the ports and directions that operation uses. A read
and a write of one word never share a cycle, because the macros have no
conflict handling; a write of one word and a read of another may.

Every cell is tested. The verdict macros' bits 15 to 1, which operation
writes as 0 and never reads, are written in test with the background through
an AND with the BIST's select, and read into 15 read flops of their own beside
the verdict read flop (Lecco-PRX design review, finding N2).

18.2 Test access
----------------

The collar is one multiplexer on each net of the key stage that drives a
macro input of port A or port B: the write enable, write address and write
data of the key macros and of the verdict macro, and the read enable and read
address of each. The key macros share their enable and address nets, so the
collar takes one multiplexer for each such net, not one for each pin. It
stands ahead of the SRAM hold delay cells of section 5.4, which then serve
both sources. Its select is the BIST's select register AND NOT test_mode,
so that shift and capture modes see operation by case analysis on test_mode,
as the clock multiplexers do. The wrapper lecco_sram_2p is unchanged, and the
macros' own BIST ports stay tied off: they would take every input again, each
with its hold delay, and a second clock pin per port, and the kit's Liberty
times the read data from the functional clock pins only.

Read data goes straight into flops, as in operation: the held-key flops and
the verdict read flop, and the 15 verdict column flops. Each macro's read
flops have a clock gate of their own below the common read gate, enabled by
operation's load or by a BIST load, so that a macro's read flops can keep
its first failing read. The
compare of each macro reads its read flops' outputs against the expected
word, which the controller decodes from a background and a polarity that it
holds in registers, and sets that macro's sticky fail flop, which lies with
its read flops. The derivative's verdict pair shares one set of read flops
and one fail flop after the pair's select, and the controller tells its two
macros apart by the parity of the failing read. The same
mismatch stops further BIST loads of that macro, so its read flops keep the
first failing read to the end of the run. The controller takes the fail flops'
outputs, registered, and records the first failing read; no compare path
crosses the die in one cycle.

18.3 Control and timing
-----------------------

The controller, lecco_mbist, sits by the key stage on core_clk and core
reset. A 0 to 1 change of the START bit carried by the configuration transfer
(section 6.1) holds the key queue: the key stage's slot_free reads 0, so that
any frame admitted from then on gets no slot. Four cycles later, when
admissions sampled before the hold have reached the slot count, the
controller looks at the queue: with no slot taken, the run begins and the
collar's select rises; otherwise the start is refused and the queue
released. During the run slot_free stays 0, so every admitted frame is
cancelled and counted in MBIST_CANCELS. No key or verdict is written and
the write and read pointers stay equal, as they were at the start, so the
queue is empty when the run ends and the read flops and macro outputs, which
hold test data, are never sent: a slot is read only behind both writers.

In lecco_prx each operation takes one cycle: M0 and M5 one cycle a word,
M1 to M4 two (read, then write of the same word, while the read flops load
the read). A background takes 10 x 256 cycles and a run 60 x 256 = 15,360
cycles of operations. A read issued on edge E loads the read flops on edge
E+1, the compare sets the fail flop on edge E+2, and the controller registers
it on edge E+3. After the last operation the controller waits for that
pipeline, then sets DONE and PASS, drops the select and releases the queue.

In lecco_prx_q512 a key macro read takes two cycles (section 15.3). The BIST
raises the read enable for one edge and holds only the address for the
second cycle, so that nothing reads the macro between the read and the
load; the read flops load on the second edge after the read, and the write
of the same word follows on that edge. M1 to M4 take three cycles a word, M5
two and M0 one: 15 x 512 cycles a background and 90 x 512 = 46,080 a run.
The verdict macros, 256 words each, hold the even and the odd slots, and
follow the same 512 addresses through the wrapper. The key stage's
assertions of the load rule and of reads at most every second cycle watch
the macro pins, after the collar, so that they cover reads of both sources
(design review, finding N1).

18.4 Outcomes
-------------

The interface, sections 7.5, 8 and 9, gives every outcome: the START rule,
a refused start, a START during a run, frames and register accesses during a
run, the end of a run, and each reset in a run. START is cleared on the hclk
side once the transfer that carries it is acknowledged, and the core starts
only on a 0 to 1 change, so the configuration sent again after any reset
never starts a run (design review, finding N4).

18.5 Area and outline
---------------------

Trial synthesis of the self-test adds 26,796 um2 of standard cells to
lecco_prx (299,800 to 326,596 um2) and 29,037 um2 to the derivative
(324,769 to 353,806 um2). The table splits the lecco_prx figure by part,
from each part synthesized on its own before the write and expected words
were decoded after their registers (which took 56 flops out of the
controller).

==============================================  =========  ======
Part                                            Area um2   Flops
==============================================  =========  ======
controller (lecco_mbist)                        18,800     220
collar, about 230 multiplexers                  3,300
compare, exclusive ORs and reductions           3,000
verdict column, fail and cancel flops           1,225      25
seven read-flop clock gates                     216
MBIST_CANCELS counter and START transfer        1,300
==============================================  =========  ======

Routed, with the islands' new clock gates and delay cells, the cover
islands and the 1.5 ns edge aim of section 18.6, lecco_prx holds 459,067 um2
of standard cells against 420,270 um2 for release 3.2's RTL through the same
flow on release 3.2's die, and the room below 52.5% there is about 11,400
um2. Each block therefore takes a new 2:1 outline. The die is the largest
2:1 outline on whole sites (0.48 um) and rows (3.78 um) inside the limits'
die goal, with release 3.2's 20.16 um and 22.68 um margins. The routed
design then fills 52.40% of the core (the derivative 52.35%, with 506,314
um2 of standard cells), since 52.0% would need a 2.241 mm2 die for lecco_prx,
above the goal's 2.23 mm2.

==================  ==========================  ==========================
Figure              lecco_prx                   lecco_prx_q512
==================  ==========================  ==========================
die (um)            2,109.12 x 1,054.62         2,479.68 x 1,239.84
die area (um2)      2,224,320                   3,074,406
die goal (um2)      2,150,000 to 2,230,000      2,990,000 to 3,090,000
core (um)           2,068.80 x 1,009.26         2,439.36 x 1,194.48
==================  ==========================  ==========================

Pins keep release 3.2's sides and order. The pin rule moves each edge's
group as a whole by whole track pitches: the west and east groups centred on
the band and the north group over the north channel. make check-lef holds
both abstracts to release 3.2's (release 1.1's and release 3.0's) with that
rule.

18.6 Layout
-----------

Both blocks are laid out from the RTL by make finish on the new outlines,
with the macros by the data flow as in release 3.2. Three changes came from
reading release 3.2's worst path at both grades, a header lane's clock-gate
enable: an o21ai_1 drove 124 fF at a 1.85 ns edge. Every clock gate's OR with
the inverted reset shared one inverter net, which drew the OR gates hundreds
of microns from their logic and their gate cells, and a minimum-size gate
then drove that wire inside the library's 2.5 ns edge limit. The reset term
now joins the gate's test enable (SCE), which the cell ORs with the enable
ahead of its latch, and the layout's repair aims at 1.5 ns edges on data
nets. The scan stage keeps that test enable, and ties only a gate whose test
enable is open or tied to scan_en. In the derivative the one-cycle verdict read through the pair's select
sets the worst path on the larger die, so the fetch flops and the self-test's
verdict read flops take their clock one delay cell late, and repair works on
every path under 1.1 ns of slack.

The spare stage places islands by release 3.1's grid, then puts a cover
island beside any cell that global placement leaves beyond 190 um of every
island, which leaves 10 um for legalization and repair, so no island is
moved by hand. Each island holds a clock gate and a hold delay cell
(sg13g2_dlygate4sd3_1) besides release 3.1's mix. The gate's enable and test
enable are tied low, so the spare flops draw no clock power and stand
outside the scan chains. A metal-only change clocks them by moving the gate's
enable from its tie cell to the island's spare inverter, whose input is tied
low (integration notes, section 18.3).

18.7 Figures
------------

The table gives release 4.0's figures from run 030, on the final layouts.

====================================  ===============  ===============  ===============
Figure                                lecco_prx        lecco_prx        lecco_prx_q512
                                      136.08 MHz       155.52 MHz
====================================  ===============  ===============  ===============
setup slack, func (ns)                +1.484           +0.566           +1.214
hold slack (ns)                       +0.077           +0.077           +0.016
power at the workload (mW)            11.80            12.87            11.88
power in the self-test run (mW)       23.85            26.81            18.49
static IR drop, workload / test       0.148% / 0.110%  0.162% / 0.126%  0.164% / 0.168%
FIGURE mbist_cycles                   15,394           15,405           46,118
utilization                           52.40%           same layout      52.35%
core_clk insertion / skew (ns)        2.372 / 0.688    same layout      2.210 / 0.569
====================================  ===============  ===============  ===============

19 Open items
=============

The items below remain open for release 4.1 as signed off in run 031.

- Sign-off's RTL check proves all but some CRC compare points in both
  blocks and rests those register bits on 20,000 random cycles, because the
  parity trees of release 2.0 are beyond its proof. make check-crc-proof
  proves the CRC update equal to release 1.1's, and sign-off's netlist
  equivalence check (equiv) passes in full.
- make check-views fails on the hold side of hrdata[3], [4], [9] and [12]
  in lecco_prx and of hrdata[4], [9] and [12] in the derivative: the timing
  models give up to 0.10 ns less slack than the block, against the check's
  0.020 ns. The model's minimum
  clock-to-output arc on those ports is shorter than any path that the
  block times from hclk, so the models are pessimistic there. A model
  written with OpenROAD instead gave 1.05 ns more slack than the block at
  hrdata[4], so neither writer mends it. Every other port agrees within
  0.020 ns.
- Four mutants of the self-test controller survive the testbench, since a
  fault-free macro never fails a compare: the read flops' load and the
  compare enable held at 0, the verdict read's enable inverted, and in the
  derivative the key load's wait inverted. The planted memory defects,
  which the faults check runs, are their only test (Lecco-PRX top-level
  verification, section 12.7).
- Frames admitted near the start and the end of a run's hold are accepted
  by the testbench either as kept or as cancelled.
- Of the reset cases of release 4.1, only the line of 0xFFFFFFFF words
  tells the FIFO repair apart from release 4.0 (Lecco-PRX top-level
  verification, section 13.3).
- The derivative's verdict pair shares one fail flop, so at most one of its
  two FAIL bits can be set in a run.
- The spare flops stand outside the scan chains, so a change that uses one
  also has to stitch it into a chain for it to be tested by scan.
- Three mutants of the default draw survive that no test at the block's
  ports can see (the verdict pointer's lap bit inverted, a counter clock
  gate held open in reset, and the configuration request without its
  reset), as listed in sections 5 and 9 of the Lecco-PRX top-level
  verification.
- Static IR drop is computed with ideal supplies on the TopMetal1 straps.
  The chip's TopMetal2 grid is not modelled (Lecco-PRX integration notes,
  section 3.3). DRC runs without the kit's density rules.
- The rx_clk insertion is 1.51 ns at the slow corner in lecco_prx, above
  the 1 ns that the plan aimed at for the capture branch (section 7.5). The
  insertion and skew limits are met.
- The hand-off views' parasitics and sign-off's extraction can place a
  register's clock arrival up to 17 ps apart, so the port budgets that
  count from a named register are widened by 10 ps, and a register picked
  with the views' parasitics must be checked in sign-off's extraction
  (sign-off's sdc check). The hand-off SDC names its reference registers and
  scan flops for this layout, and a new layout needs make
  handoff-sdc-references.
- The derivative's reader model checks the key interval only for writers
  that act as the commit path does, which the key stage asserts in every
  testbench run.
- The derivative has no 155.52 MHz grade.
- The testbench's clocks can share edges (Lecco-PRX top-level
  verification, section 6).
