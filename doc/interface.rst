.. ===========================================================================
.. interface.rst : ports, buses and registers of Lecco-PRX
.. ===========================================================================

=====================================
Lecco-PRX port and register interface
=====================================

1 Overview
==========

Lecco-PRX receives one OC-48c Packet-over-SONET line. An external framer
delivers 32-bit payload words on rx_clk. The block descrambles them, finds the
PPP frames in HDLC-like framing, checks each frame's FCS-32 and IPv4 header,
and sends every frame east on an unstalled packet bus followed by a commit or
a cancel. For every committed frame it sends one 192-bit lookup key on a
64-bit valid/ready bus. Configuration and error counters are reached over
AHB-Lite.

Byte order is network order on every bus: bits [31:24] of a word hold the
first byte on the line, and bit 31 is the first bit.

2 Ports
=======

The table lists every port. Directions are seen from the block.

================  ===  =====  ========  ===============================================
Port              Dir  Width  Clock     Function
================  ===  =====  ========  ===============================================
rx_clk            in   1      none      line clock from the framer, 77.76 MHz
rx_rst_n          in   1      none      line-side reset, active low, asynchronous
rx_data           in   32     rx_clk    payload word
rx_pval           in   1      rx_clk    rx_data holds a payload word
rx_par            in   1      rx_clk    odd parity over rx_data
core_clk          in   1      none      core clock, 136.08 MHz
core_rst_n        in   1      none      core reset, active low, asynchronous
hclk              in   1      none      AHB-Lite clock, 50 MHz
hresetn           in   1      hclk      AHB-Lite reset, active low, released on hclk
pkt_valid         out  1      core_clk  packet word valid
pkt_data          out  32     core_clk  packet word
pkt_be            out  4      core_clk  byte enables, bit 3 for pkt_data[31:24]
pkt_sop           out  1      core_clk  first word of a frame
pkt_eop           out  1      core_clk  last word of a frame
cmt_valid         out  1      core_clk  commit or cancel valid
cmt_commit        out  1      core_clk  1 commit, 0 cancel
cmt_seq           out  16     core_clk  sequence number of the frame
key_valid         out  1      core_clk  key beat valid
key_ready         in   1      core_clk  lookup engine takes the beat
key_data          out  64     core_clk  key beat
key_last          out  1      core_clk  third and last beat of a key
hsel              in   1      hclk      AHB-Lite slave select
haddr             in   12     hclk      byte address
htrans            in   2      hclk      transfer type
hwrite            in   1      hclk      write transfer
hsize             in   3      hclk      transfer size
hwdata            in   32     hclk      write data
hready            in   1      hclk      previous transfer complete
hreadyout         out  1      hclk      this slave completes the transfer
hrdata            out  32     hclk      read data
hresp             out  1      hclk      0 OKAY, 1 ERROR
scan_clk          in   1      none      scan shift clock, 25 MHz
test_mode         in   1      none      1 selects scan_clk in every domain
scan_en           in   1      scan_clk  1 shifts the scan chains
scan_in           in   8      scan_clk  scan chain inputs
scan_out          out  8      scan_clk  scan chain outputs
================  ===  =====  ========  ===============================================

In functional operation test_mode and scan_en must be held at 0. The value
of scan_out is not defined then.

3 Line interface
================

3.1 Capture
-----------

rx_data, rx_pval and rx_par are captured on the rising edge of rx_clk. A word
is taken when rx_pval is 1. A word with rx_pval at 0 is ignored, whatever
rx_data and rx_par hold. The framer supplies at most four words in every
seven core_clk cycles, so the block never has to refuse a word in normal
operation.

A taken word has a parity error when the exclusive-OR of rx_data and rx_par
is 0. The word is still processed. Section 4.6 says which frames it fails.

3.2 FIFO overflow
-----------------

Taken words cross to core_clk through an 8-entry FIFO. A word taken while the
FIFO is full is dropped. The next word written after one or more dropped
words carries an overflow mark, which counts once in FIFO_OVERFLOWS and fails
frames as a parity error does. Words taken while the FIFO is held in reset
(section 9) are dropped without a count.

4 Frame processing
==================

4.1 Descrambling
----------------

Every taken word is descrambled by the self-synchronous x^43+1 descrambler
when CONTROL.DESCRAMBLE is 1. Each output bit is the input bit exclusive-ORed
with the input bit received 43 bits earlier, bits taken in line order
(rx_data[31] first). The history holds the last 43 input bits and is cleared
to zero by a core reset only. With CONTROL.DESCRAMBLE at 0 the output equals
the input and the history still advances.

4.2 Delineation
---------------

The descrambled bytes are read in line order. A byte 0x7E is a flag. A byte
0x7D is an escape: it is removed, and the byte that follows it, in the same
word or the next taken word, is exclusive-ORed with 0x20. An escape followed
by 0x7E is an abort sequence. The 0x7E of an abort sequence also serves as a
flag.

A frame is the string of bytes, after escape removal, between two flags. One
flag closes a frame and opens the next. Two adjacent flags enclose no frame,
and nothing is counted for them.

After a core reset, and after the line-side reset of section 9.1, the block
hunts: every byte up to the first flag is discarded. After rx_rst_n the first
word taken is the one captured on the third rx_clk edge after the release at
the pin, or the fourth for a release within a flop's recovery time of an
edge. After core_rst_n the rx side takes words two rx_clk edges after the
core's synchronized reset has ended, which takes two core_clk edges, so the
first word taken is captured on the second to fifth rx_clk edge after the
release. The descrambler needs 43 bits to resynchronize, so the line is
expected to send at least two words of flags that are taken: at least five
words of flags after the release of rx_rst_n, and six after core_rst_n.

4.3 Frame bytes
---------------

Bytes of a frame are numbered from 0 (the address byte). A frame of N bytes
has its FCS in bytes N-4 to N-1. Its payload is bytes 0 to N-5 (address,
control, protocol and information). Only the payload leaves on the packet bus.

4.4 Runts, aborts and MRU cuts
------------------------------

A frame is admitted when its 8th byte (byte 7) is received. An admitted frame
gets the next sequence number (section 5.3) and a key slot if one is free
(section 6.4). The table lists how a frame can end.

=================================  ==========  =========================  ===============
End of frame                       Admitted    East ports                 Counter
=================================  ==========  =========================  ===============
flag, 1 to 7 bytes                 no          nothing                    RUNTS
abort sequence, under 8 bytes      no          nothing                    ABORTS
abort sequence, 8 bytes or more    yes         payload, then cancel       ABORTS
line-side reset (section 9.1)      as above    as for an abort            ABORTS
byte count reaches MRU             yes         payload, then cancel       MRU_CUTS
flag, 8 bytes or more              yes         payload, commit or cancel  section 7.3
=================================  ==========  =========================  ===============

An abort sequence counts once in ABORTS even when it ends an empty frame.
When a frame's byte count reaches the MRU register's value, that byte is the
frame's last byte and the frame is cancelled. Every byte after it up to the
next flag is discarded, and an abort sequence among them is not counted. A
frame can therefore be committed only with at most MRU - 1 bytes. The "payload"
of an aborted or cut frame is likewise every byte but its last four.

4.5 Commit rule
---------------

An admitted frame is committed when all of the following hold, and cancelled
otherwise:

- it was closed by a flag, not by an abort sequence, an MRU cut or a line-side
  reset;
- its CRC residue is correct (section 4.7);
- none of its bytes came from a word with a parity error or overflow mark;
- it got a key slot;
- if it carries an IPv4 header (section 6.2), the header passes the checks of
  section 6.3.

4.6 Line errors
---------------

A frame fails when at least one of its bytes (after escape removal) comes from
a word with a parity error or an overflow mark. The byte that ends an escape
is taken to come from the word that holds it. A flag in such a word fails
nothing. Every taken word with a parity error counts once in PARITY_ERRORS,
inside or outside frames.

4.7 FCS
-------

The FCS is the 32-bit frame check sequence of PPP in HDLC-like framing. The
generator polynomial is that of the reference thesis on a high-speed MPLS
router interface module (section 4.4.1): x^32 + x^26 + x^23 + x^22 + x^16 +
x^12 + x^11 + x^10 + x^8 + x^7 + x^5 + x^4 + x^2 + x + 1. The register is
preset to all ones, bits enter least significant bit first, and the
complemented FCS is sent least significant byte first. With the register
shifted towards its least significant bit (polynomial constant 0xEDB88320),
a run over every byte of a frame including its FCS leaves 0xDEBB20E3, and any
other value fails the frame.

5 Packet and commit buses
=========================

5.1 Packet bus
--------------

The packet bus has no ready signal and is never stalled. Each admitted frame
appears on it as one or more words with pkt_valid at 1, carrying the frame's
payload in order, first byte in pkt_data[31:24]. pkt_sop marks the first word
and pkt_eop the last, both on one word for a payload of up to four bytes.
pkt_be is 1111 on every word but the last, and on the last word it has its
high bits set, one for each payload byte in the word (1000, 1100, 1110 or
1111). Disabled bytes are zero. pkt_data, pkt_be, pkt_sop and pkt_eop are
zero when pkt_valid is 0.

Words of one frame need not be on adjacent cycles. Frames never interleave:
the next frame's pkt_sop comes after the previous frame's pkt_eop. A runt,
and any byte outside an admitted frame, never appears on the packet bus.

5.2 Commit bus
--------------

Each admitted frame gets exactly one cycle with cmt_valid at 1, in a cycle
after its pkt_eop. cmt_commit is 1 for a commit and 0 for a cancel, and
cmt_seq carries the frame's sequence number. Commits and cancels come in
sequence order. The next frame's packet words can come before the previous
frame's commit or cancel. cmt_commit and cmt_seq are zero when cmt_valid is 0.

5.3 Sequence numbers
--------------------

The first frame admitted after a core reset gets sequence number 0. Each
later admitted frame gets the previous number plus one, modulo 65,536. Runts
and frames aborted before their 8th byte get none.

5.4 Commit latency
------------------

The commit or cancel of a frame closed by a flag leaves at most 17 core_clk
cycles after the rx_clk edge that captures its last FCS byte. When rx_pval is
low between the word that holds the last FCS byte and the word that holds the
closing flag, the count starts one rx_clk period before the edge that captures
the flag. The count is the number of core_clk rising edges after that rx_clk
edge, up to and including the edge that launches cmt_valid.

The cancel of a frame ended by an abort sequence or an MRU cut leaves within
the same 17 cycles, counted from the rx_clk edge that captures the 0x7E of the
abort sequence or the frame's MRU-th byte.

The cancel of a frame ended by rx_rst_n (section 9.1) leaves within 17
core_clk cycles of the assertion of rx_rst_n. The core sees the reset no
later than it would see a flag captured on the first rx_clk edge after the
assertion, so the bound above applies.

6 Key bus
=========

6.1 Key record
--------------

A key is 192 bits sent as three beats of 64 bits. The table gives each
field's position. Fields that a frame does not have are zero.

====  ============  ==================================================
Beat  key_data      Field
====  ============  ==================================================
0     [63:48]       sequence number
0     [47:32]       PPP protocol (frame bytes 2 and 3)
0     [31:0]        label entry 0
1     [63:32]       label entry 1
1     [31:0]        IPv4 destination address
2     [63:32]       IPv4 source address
2     [31:24]       IPv4 protocol
2     [23:18]       IPv4 DSCP (upper six bits of the type-of-service byte)
2     [17:10]       IPv4 TTL
2     [9:0]         flags, table below
====  ============  ==================================================

The flags are given in the next table.

======  ===========================================================
Bits    Flag
======  ===========================================================
[9:8]   label count: 0, 1 or 2 entries up to the bottom of stack; 3 for a deeper stack
[7]     IPv4 header present
[6]     IPv4 options present (IHL above 5)
[5]     IPv4 TTL at most 1
[4]     IPv4 total length above the MTU register
[3]     non-standard PPP header
[2]     partial key, for the slow path
[1]     IPv4 fragment (release 1.1; zero in release 1.0)
[0]     IPv4 multicast: flag 7 set and destination bits [31:28] at 1110
        (224.0.0.0/4); release 3.2, zero before
======  ===========================================================

6.2 Header parsing
------------------

The key is read from the frame's payload, and only from its first
HDR_WINDOW_BYTES bytes (the header window, 64 bytes in this release).

- The PPP header is standard when bytes 0 and 1 are 0xFF 0x03 and bit 0 of byte
  2 is 0 (an uncompressed protocol field). The protocol is bytes 2 and 3 in
  either case. A non-standard header sets flags 3 and 2, and nothing after the
  protocol is parsed.
- Protocol 0x0281 or 0x0283 is MPLS. Label entry i is bytes 4 + 4i to 7 + 4i,
  each holding a 20-bit label, 3 bits of class of service, the bottom-of-stack
  bit and an 8-bit TTL, as in the reference thesis (section 2.2.3). An entry is
  complete when all its bytes are in the payload and in the header window. The
  stack is read from entry 0 up to the first complete entry with its
  bottom-of-stack bit set, which gives the stack depth. The key holds entry 0
  when it is complete, and entry 1 when it is complete and entry 0 is not the
  bottom entry. Other entries are zero. The label count is the depth when it is
  1 or 2, and 3 for a deeper stack. A depth above two sets the partial flag.
  When no bottom entry is found among the complete entries, the label count is
  the number of complete entries (at most 3) and the partial flag is set.
- The IPv4 header of an MPLS frame starts at the byte after the bottom entry,
  when that byte is in the payload and in the window and its upper four bits
  are 4. Under protocol 0x0021 with a standard PPP header it starts at byte 4.
  In either case the key takes the destination (header bytes 16 to 19), source
  (12 to 15), protocol (9), DSCP (byte 1, bits [7:2]) and TTL (8), sets flag 7,
  and sets flags 6, 5 and 4 from IHL, TTL and total length (bytes 2 and 3).
  Each of these three flags is 0 when a byte that it is read from lies beyond
  the payload or the header window. The window therefore sets how deep a
  label stack can be while the key still holds
  its IPv4 fields: (HDR_WINDOW_BYTES - 24) / 4 entries, ten for the 64-byte
  window of this release.
- Flag 1 is set when flag 7 is set, header bytes 6 and 7 lie in the payload
  and in the header window, and the header shows a fragment: the MF bit
  (byte 6, bit 5) is 1, or the 13-bit fragment offset (byte 6 bits [4:0]
  and byte 7) is not zero. DF is not read. Release 1.0 leaves flag 1 at zero.
- Flag 0 is set when flag 7 is set and the key's destination field holds an
  IPv4 multicast address (bits [31:28] at 1110, 224.0.0.0 to 239.255.255.255).
  It is read from the key's own fields, so a key whose destination lies
  beyond the payload or the window, which holds a zero destination, has flag
  0 at zero, and an MPLS-labelled multicast or a multicast fragment sets it
  beside its other flags. Releases before 3.2 leave flag 0 at zero.
- A key field with a byte beyond the payload or beyond the header window is
  zero and sets the partial flag.
- A frame carries an IPv4 header, for the commit rule of section 4.5, when its
  protocol is 0x0021 with a standard PPP header, or when it is MPLS, the bottom
  entry of its stack lies in the payload at any depth, and the byte after it is
  in the payload with its upper four bits at 4. The IPv4 header checks are
  limited neither by the window nor by the stack depth. Any other MPLS payload
  (IPv6 or a pseudowire control word, for example) is committed on the other
  conditions of section 4.5 alone, with its labels in the key.

Other protocols (LCP or IPv6 directly over PPP, for example) give a key that
holds the sequence number and protocol, with all flags zero.

6.3 IPv4 header checks
----------------------

The checks follow the reference thesis (section 4.5), with one change. A
header passes when:

- the version is 4;
- IHL is at least 5;
- the total length is at least 4 x IHL;
- all 4 x IHL header bytes lie in the payload (so no FCS byte is ever read as
  header);
- the ones'-complement sum of the header's 2 x IHL 16-bit words is 0xFFFF.

The thesis forms the checksum as an exclusive-OR of the 16-bit words. That is
not the IPv4 checksum, and every correct header on the line would fail it, so
the ones'-complement sum of the IPv4 standard is used. A total length above
the MTU register and a TTL of 0 or 1 do not fail the frame. They set flags 4
and 5 for the slow path.

6.4 Key queue
-------------

A slot is taken by each frame admitted while fewer than 256 slots are taken.
A committed frame's slot is freed once its key has been sent (its last beat
accepted). A cancelled frame's slot is freed when the key stage reaches it,
which is after every earlier key's first beat has been accepted: the second
and third beats then wait in the key bus registers, and the key stage goes on
to the frames behind. So cancelled frames behind a key whose first beat waits
on key_ready keep their slots until that beat transfers, while cancelled
frames behind a key whose second or third beat waits are freed in the
meantime, ahead of that key's own slot. Committed frames' slots are freed in
frame order. A frame
admitted while all 256 slots are taken gets no slot, is cancelled and counts
once in QUEUE_FULL. Which frames find the queue full depends on the lookup
engine's pauses and on a few cycles of internal latency, so near the boundary
either outcome can occur. With frames of 28 bytes and one flag at the full line
rate a pause of 20 us fills about 214 slots.

lecco_prx_q512 has 512 slots, and a pause of 40 us fills about 429 of them at
those frames. Its key stage reads the verdicts ahead of the keys, so a
cancelled frame's slot is freed once the key stage has taken up the key of
every earlier committed frame, also while that key's first beat waits on
key_ready. The key stage takes up a key only after the first beat of the
key before it has transferred, so a cancelled frame waits at most for the
first beat of the key two places ahead of it.

6.5 Key bus timing
------------------

A beat transfers on a core_clk edge where key_valid and key_ready are both 1.
Once key_valid is 1, key_data and key_last hold until the beat transfers.
key_last is 1 on the third beat of every key. Keys leave in sequence order,
one for each committed frame, and never for a cancelled frame. A key's first
beat is offered no earlier than the cycle after its frame's cmt_valid.

With key_ready held at 1, the first beats of two consecutive keys are at most
three cycles apart when the second key's frame had its commit before the first
key's first beat and no cancelled frame lies between the two. Each cancelled
frame between them may add one cycle. The testbench figure key_interval is the
largest gap under the first condition. key_data and key_last are zero when
key_valid is 0.

7 Registers
===========

7.1 Access rules
----------------

The register block is an AHB-Lite slave with 12 address bits. A transfer
takes place when hsel, hready and htrans[1] are 1 in an address phase.

- Only word transfers (hsize = 010) at word-aligned addresses are served. Any
  other size or alignment gets an ERROR response.
- An address that the register map does not hold, a write to a read-only
  register, a counter read while the core is in reset and a write of 1 to
  MBIST_CONTROL.START while the core is in reset get an ERROR response. Such a
  transfer changes nothing. The core is in reset here while
  STATUS.CORE_ACTIVE reads 0 (section 7.2).
- An ERROR response takes two cycles, the first with hreadyout at 0, both with
  hresp at 1.
- Writes and reads of the configuration and status registers complete without
  wait states, except in the first cycles after hresetn (section 9.3). A
  write to MBIST_CONTROL while the core is in reset inserts one wait state,
  before its ERROR response or, for a write of 0, before its OKAY. A
  counter read inserts wait states while the value is fetched from core_clk, at
  most 12 hclk cycles. A counter read whose address phase is in the first
  hclk cycle after hresetn adds the wait states of section 9.3 to these, at
  most 15 in all.
- hrdata is zero outside the last cycle of a read's data phase.
- IDLE and BUSY transfers get a zero-wait OKAY response.

7.2 Register map
----------------

The register map is given below. Every register is 32 bits. Bits not listed
read as zero and ignore writes.

======  ================  ====  =================  ==============================================
Offset  Name              Type  Reset value        Contents
======  ================  ====  =================  ==============================================
0x000   ID                RO    0x4C505258         block identifier
0x004   CONTROL           RW    0x00000001         [0] DESCRAMBLE
0x008   MRU               RW    0x00000640         [13:0] maximum receive unit in frame bytes (1,600)
0x00C   MTU               RW    0x000005DC         [15:0] IPv4 total length limit (1,500)
0x010   STATUS            RO    see below          [0] CONFIG_LOADED, [1] CORE_ACTIVE
0x020   FRAMES_COMMITTED  RO    0                  counter
0x024   FRAMES_CANCELLED  RO    0                  counter
0x028   CRC_ERRORS        RO    0                  counter
0x02C   IPV4_ERRORS       RO    0                  counter
0x030   ABORTS            RO    0                  counter
0x034   RUNTS             RO    0                  counter
0x038   MRU_CUTS          RO    0                  counter
0x03C   PARITY_ERRORS     RO    0                  counter
0x040   FIFO_OVERFLOWS    RO    0                  counter
0x044   QUEUE_FULL        RO    0                  counter
0x048   KEYS_SENT         RO    0                  counter
0x04C   MBIST_CANCELS     RO    0                  counter (section 7.5)
0x050   MBIST_CONTROL     RW    0x00000000         [0] START, reads 0 (section 7.5)
0x054   MBIST_STATUS      RO    0                  self-test state and result (section 7.5)
0x058   MBIST_FAIL        RO    0                  first failing read (section 7.5)
0x05C   MBIST_FAIL_BITS   RO    0                  bits of the first failing read that differed
======  ================  ====  =================  ==============================================

MRU values from 16 to 16,383 are supported, and smaller values must not be
written. STATUS.CONFIG_LOADED is 1 when
the core holds the values that CONTROL, MRU and MTU read back, and
STATUS.CORE_ACTIVE is 1 when the core is out of reset. It follows the core's
synchronized reset through two hclk flops: it rises two hclk edges after
that reset ends (two core_clk edges after core_rst_n is released, so never
while core_clk is stopped), falls one to two hclk edges after core_rst_n is
asserted, and keeps its value through hresetn. Both bits read 0 while the
core is in reset.

7.3 Counters
------------

Counters are 32 bits wide, count up, wrap from 0xFFFFFFFF to 0, and are
cleared only by a core reset. The table says what each counts.

==================  ====================================================================
Counter             Counts
==================  ====================================================================
FRAMES_COMMITTED    commits on the commit bus
FRAMES_CANCELLED    cancels on the commit bus
CRC_ERRORS          admitted frames closed by a flag whose CRC residue is wrong
IPV4_ERRORS         admitted frames closed by a flag whose IPv4 header fails section 6.3
ABORTS              abort sequences received outside the hunt and discard states, and line-side resets that end an open frame
RUNTS               frames of 1 to 7 bytes closed by a flag
MRU_CUTS            frames cut at the MRU
PARITY_ERRORS       taken words with a parity error
FIFO_OVERFLOWS      words written with an overflow mark
QUEUE_FULL          frames cancelled because no key slot was free
KEYS_SENT           keys whose last beat was accepted
MBIST_CANCELS       frames admitted while the memory self-test held the key queue (section 7.5)
==================  ====================================================================

A frame can count in several counters (CRC_ERRORS and IPV4_ERRORS, for
example), but in exactly one of FRAMES_COMMITTED and FRAMES_CANCELLED.

7.4 Configuration transfer
--------------------------

CONTROL, MRU and MTU live in the hclk domain and are copied to core_clk as a
whole by a four-phase handshake. A write starts a transfer, and the core uses
the new values at most 270 ns after the write's data phase.
STATUS.CONFIG_LOADED reads 0 from the write until then. A frame is cut at
the MRU that the core holds when the frame's first byte arrives. A frame in
progress when a new MTU value arrives may be judged with either the old or the
new value. Every frame whose first byte is received after the load uses the
new values. A new DESCRAMBLE value applies from a word boundary.

After either hresetn or core_rst_n ends, the whole configuration is sent
again. The core then holds the values that the registers read back at most
330 ns after the later of the two resets' release, and frames that start
after that use them.

7.5 Memory self-test
--------------------

The block tests the cells of its SRAM macros with March C- on core_clk, at the
clock's own rate, started from AHB-Lite. Nothing but these registers starts,
observes or ends a run: there is no port, clock or mode for it. The
specification (section 18) gives the algorithm, the test access and the
timing.

MBIST_CONTROL.START. Writing 1 to START asks for a run. START always reads 0.
The request travels to core_clk with the configuration transfer of section
7.4: the write starts a transfer that carries START at 1, and once the core
has acknowledged it the hclk side clears START and sends the configuration
again with START at 0. STATUS.CONFIG_LOADED reads 0 until the second transfer
has been taken. The core starts a run only where the START that it holds
changes from 0 to 1, so the configuration that is sent again after hresetn or
core_rst_n never starts one. A write of 1 to START while the core is in reset
gets an ERROR response (section 7.1) and asks for no run. A START that is
still waiting on the hclk side when core_rst_n is asserted is dropped. Writing
0 to START does nothing, and a START written while an earlier one is still on
its way is merged with it. A START written a few hclk cycles before hresetn is
asserted either runs or is dropped, and either outcome is clean.
STATUS.CONFIG_LOADED reads 1 at most 550 ns after the data phase of the START
write, or 350 ns after it when no transfer is under way at the write
(specification section 6.3).

A start. On a 0 to 1 change of START, while no run is under way, the core
clears MBIST_STATUS (but BUSY), MBIST_FAIL and MBIST_FAIL_BITS, and holds the
key queue: a frame admitted from then on gets no slot. Four cycles later it
looks at the queue. If no slot is taken and no key is waiting or being sent,
the run begins and BUSY reads 1. Otherwise the start is refused: REFUSED
reads 1, no run takes place, and the queue is released. Frames admitted
during those four cycles are cancelled and counted in MBIST_CANCELS whether
the run begins or not. A START that arrives
during a run is ignored; the run goes on and no REFUSED is set.

During a run. Every frame that the line delivers goes east on the packet bus
as usual. A frame admitted while the queue is held gets no slot and is
cancelled on the commit bus: it counts in FRAMES_CANCELLED and in QUEUE_FULL,
as every frame admitted without a slot does, and in MBIST_CANCELS. No key or
verdict is written, key_valid stays 0, and sequence numbers go on counting.
Configuration writes, counter reads and every other register access work as
at any other time.

End of a run. After the last read of the last background the core waits for
the last compare, then sets DONE and PASS (no macro failed) and releases the
queue, and BUSY reads 0. The queue is empty and the block receives and sends
keys again without a reset. The SRAM contents left by the test are never
read: a slot is read only after the frame that takes it has written both its
key and its verdict (section 6.4).

Resets. core_rst_n ends a run at once and clears MBIST_STATUS, MBIST_FAIL,
MBIST_FAIL_BITS and MBIST_CANCELS with the rest of the core; no run follows
the reset. hresetn does not end a run: the run goes on, the hclk side sends
the configuration again with START at 0, and MBIST_STATUS and MBIST_FAIL read
the run's result after the reset.

Reading. MBIST_STATUS, MBIST_FAIL and MBIST_FAIL_BITS live in the core and are
fetched into hclk as a counter is (section 7.1): wait states while the value
is fetched, and an ERROR response while the core is in reset.

=========  ==========  =====================================================================
Register   Bits        Contents
=========  ==========  =====================================================================
STATUS     [0]         BUSY: a run is under way
STATUS     [1]         DONE: the last run has ended
STATUS     [2]         PASS: the last run ended with no failing read (with DONE)
STATUS     [3]         REFUSED: the last start was refused, because a slot was taken
STATUS     [15:8]      FAIL: bit 8 + m is 1 when macro m had a failing read in the last run
FAIL       [31]        VALID: a failing read was recorded
FAIL       [23:20]     MACRO: the macro m of the first failing read
FAIL       [18:16]     BACKGROUND: 0 to 5, in the order of the table below
FAIL       [14:12]     ELEMENT: 0 to 5, the March C- element of that read
FAIL       [8:0]       ADDRESS: the word of that read (slot number, 0 to 255 or 0 to 511)
FAIL_BITS  [31:0]      1 for each bit of that read that differed from the expected word
                       (the verdict macros' reads in [15:0])
=========  ==========  =====================================================================

Macro m is u_key_stage.u_key_ram0 to u_key_ram5 for m = 0 to 5 and the
verdict macro for m = 6. In lecco_prx_q512 the verdicts of even slots are
macro 6 and those of odd slots macro 7. Where several macros fail in the same
read, MACRO names the lowest m. FAIL_BITS is taken from the read flops of
that macro, which keep the first failing read of a macro to the end of the
run, and a macro's FAIL bit stays 1 for the rest of the run. The two verdict
macros of lecco_prx_q512 share one set of read flops, so after the first
failing verdict read no later one is recorded, and at most one of FAIL bits
14 and 15 reads 1.

==========  ===========  ============  ================
Background  32-bit word  16-bit word   Macros
==========  ===========  ============  ================
0           0x00000000   0x0000        all
1           0x55555555   0x5555        all
2           0x33333333   0x3333        all
3           0x0F0F0F0F   0x0F0F        all
4           0x00FF00FF   0x00FF        all
5           0x0000FFFF   none          key macros only
==========  ===========  ============  ================

==========  ========  ==================================
Element     Order     Operations on each word
==========  ========  ==================================
0           up        write 0
1           up        read 0, write 1
2           up        read 1, write 0
3           down      read 0, write 1
4           down      read 1, write 0
5           up        read 0
==========  ========  ==================================

Here 0 is the background and 1 its inverse. A run takes 60 x 256 = 15,360
core_clk cycles of operations in lecco_prx (113 us at 136.08 MHz, 98.8 us at
155.52 MHz) and 90 x 512 = 46,080 in lecco_prx_q512 (339 us), plus at most 12
cycles for the hold, the compare pipeline and the end (specification section
18.3). MBIST_STATUS shows the previous run's result until the START reaches
the core, so a test program writes START, waits for STATUS.CONFIG_LOADED to
read 1, reads MBIST_STATUS until DONE or REFUSED is 1, and then reads PASS,
or MBIST_FAIL and MBIST_FAIL_BITS.

8 Outcome where requests meet
=============================

The table gives the outcome wherever two requests can meet on one address or
resource.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
key and verdict of one frame written in one cycle   both kept; the order of the two writes is free
read of a slot while it is written                  never happens: a slot is read only after both writes
counter read in the cycle an event counts           the event is in this read or the next one
two events for one counter in one cycle             both counted
configuration write during a frame                  section 7.4: MRU as held at the first byte, MTU old or new
AHB write while a transfer to the core is running   the core ends with the last written values
key_ready while key_valid is 0                      ignored
frame admitted while 256 slots are taken            cancelled and counted in QUEUE_FULL
MBIST START while a slot is taken or a key waits    refused: REFUSED set, no run, queue released
MBIST START during a run                            ignored: the run goes on, REFUSED stays 0
frame admitted while a self-test holds the queue    cancelled, counted in QUEUE_FULL and MBIST_CANCELS
core_rst_n during a self-test run                   run ended and its state cleared; no run follows
hresetn during a self-test run                      run goes on; its result reads back after the reset
MBIST START a few hclk cycles before hresetn        either runs or is dropped
configuration write during a self-test run          taken as at any other time (section 7.4)
==================================================  ============================================================

9 Resets
========

Each functional domain has its own reset input, asserted asynchronously and
released through two flip-flops of its own clock (the AHB address phase
aside, section 9.3). No port accepts a transfer
while the logic behind it is in reset. This section states what each reset
does alone. A reset of two domains does both. Each reset input must stay
asserted for at least 80 ns (four hclk periods), so that the other domains'
synchronizers see it.

9.1 rx_rst_n alone
------------------

The capture stage and both sides of the FIFO are reset, and no rx word is
taken until the reset has ended. The first word taken after it is the one
captured on the third rx_clk edge after the release (section 4.2). The core
sees the reset two to three core_clk cycles after its assertion. Words that it
reads from the FIFO until then were received before the assertion and are
processed, and the others left in the FIFO are dropped, so only received words
enter the descrambler history. The core then ends an open frame that holds at
least one byte as an abort (section 4.4) and hunts for a flag. Sequence
numbers, counters and the key queue are kept.

9.2 core_rst_n alone
--------------------

The whole datapath, both sides of the FIFO, the key queue, the sequence
number, the counters and the core's copy of the configuration are reset. The
core stays in reset until core_clk has run two edges after the release. The rx
side drops every word until two rx_clk edges after the core's synchronized
reset has ended (section 4.2). pkt_valid, cmt_valid and key_valid stay at 0
and key_ready is ignored. A reset in the middle of a frame or a key cuts it
off: the packet bus gets no pkt_eop and no commit or cancel for that frame,
and the key bus no further beats. A counter read whose data phase is under way
when the reset is asserted ends either with the value fetched before the reset
or with an ERROR response, and never waits for the reset to end. From one to
two hclk cycles after the assertion until two hclk cycles after the core's
synchronized reset has ended, STATUS.CORE_ACTIVE reads 0, and an AHB read of a
counter or a write of 1 to MBIST_CONTROL gets an ERROR response. When the
reset ends, the hclk side sends the whole configuration again, so the core
returns to the values that the registers read back. A memory self-test run
ends with the reset, and no run follows it (section 7.5).

9.3 hresetn alone
-----------------

The AHB-Lite slave and the configuration registers return to their reset
values. hreadyout is 1 and hresp 0 during the reset. hresetn must be released
synchronously to hclk, as AHB-Lite requires. A transfer whose address phase
is in the first hclk cycle after the release completes normally, and the
slave may insert up to three wait states while its synchronized reset ends.
A counter read adds its own wait states to these (section 7.1). The core
keeps working with its configuration during the reset, and receives the
reset values when the reset ends. STATUS.CORE_ACTIVE keeps its value, so
counter reads and a START are served from the first transfer after the
release.

10 Test mode
============

With test_mode at 1 every register is clocked by scan_clk. With scan_en also
at 1 the eight scan chains shift from scan_in[i] to scan_out[i], one bit on
each rising edge of scan_clk. Each chain holds the registers of one clock
domain. Every clock gate is open while scan_en is 1, and each reset
synchronizer passes its raw reset input while test_mode is 1, so the reset
inputs must be held at 1 while shifting.
