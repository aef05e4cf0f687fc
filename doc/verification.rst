.. ===========================================================================
.. verification.rst : test plan of the Lecco-PRX top-level testbench
.. ===========================================================================

===================================
Lecco-PRX top-level verification
===================================

1 Testbench
===========

The testbench ``lecco_prx_tb`` drives every input of ``lecco_prx`` as the
chip around it would and checks every output in every cycle against a
SystemVerilog reference model written from the port and register interface.
It is built by
Verilator 5 (``--binary --timing``) and runs once for each plusargs entry of
design.json. It uses no DPI, writes no file, overrides no parameter and
reaches into no instance. A watchdog ends every run.

The three functional clocks run at the periods below. Each clock starts at a
random phase from the run's seed on a 4 ps grid, so every crossing is
exercised at a different phase in each run. The testbench's comment says
that the grid keeps rising edges of different clocks from ever meeting, but
rx_clk and core_clk edges do meet in long runs at both core periods
(section 6).

=========  =========  ==============================================================
Clock      Period     Source
=========  =========  ==============================================================
core_clk   7.348 ns   ``+period_ns``, 7.348 ns when absent, 6.430 ns at the 155.52 MHz grade
rx_clk     12.860 ns  ``+rx_period_ns``, 12.860 ns when absent, 12.896 ns in the gaps run
hclk       20.000 ns  fixed
scan_clk   40.000 ns  fixed, running only in test mode in the resets runs, else still
=========  =========  ==============================================================

At the nominal periods rx_clk is exactly 1.75 core_clk periods, so the
rx_clk edges fall at only four fixed offsets within the core_clk period for a
whole run. At 6.430 ns it is exactly two core_clk periods, and the edges keep
one offset. The gaps run therefore sets rx_clk 0.28% slow (12.896 ns, a
multiple of the 4 ps grid). The offset then drifts by 36 ps every rx_clk
cycle and sweeps the whole core_clk period about every 2.6 us. The slower
line stays within the framer's rate of four words in seven core_clk cycles.

The files of the testbench are listed below. Only ``tb/lecco_prx_tb.sv`` is
given to the compiler, and it includes the rest from ``tb/``.

==============================  ==============================================
File                            Contents
==============================  ==============================================
tb/lecco_prx_tb.sv              top module: clocks, resets, line driver, monitors, bus tasks
tb/lecco_tb_tests.svh           test sequences, one task per run
tb/lecco_tb_pkg.sv              package with constants, CRC and checksum functions
tb/lecco_random.svh             seeded random source
tb/lecco_line_encoder.svh       HDLC-like framing, escapes, FCS-32, x^43+1 scrambler
tb/lecco_frame_builder.svh      PPP, MPLS and IPv4 frame contents
tb/lecco_model.sv               reference model: descrambler, delineation, frames, keys, slots, counters
tb/lecco_frame.svh              expected frame record
tb/lecco_scoreboard.svh         packet, commit and key bus checks
tb/lecco_ahb_item.svh           AHB-Lite transfer record
tb/lecco_ahb_master.sv          AHB-Lite master and response checks
==============================  ==============================================

2 Stimulus
==========

The line driver sends 32-bit words on rx_clk with rx_pval and odd parity.
rx_pval is high in every rx_clk cycle unless a run asks for gaps, which is
the framer's rate of four words in seven core_clk cycles. Frames are built
as byte strings, given an FCS-32 (preset to ones, complemented, least
significant byte first), escaped (0x7E and 0x7D always, other bytes at a
rate chosen by the run, never 0x5E), separated by flags and scrambled with
x^43+1. Parity errors are set on chosen bytes or on random words.

The lookup engine side drives key_ready high, low, or high with random low
stretches of 1 to 60 cycles. Two further modes serve the key queue cases.
One holds key_ready low from a chosen beat (0, 1 or 2) of the next key,
either until the test raises it or for a set number of cycles, and the other
raises it for three cycles in every 9 to 16, so that single keys leave at
random phases against the admissions. The AHB-Lite master runs
pipelined NONSEQ and SEQ transfers, IDLE and BUSY transfers, unselected
transfers, transfers of other sizes and alignments, and an address phase
withdrawn while hready is held low by another slave. hwdata carries random
values outside the data phase of a write.

The resets runs begin with four test-mode holds in mid-traffic. scan_clk is
set to 1 and stays there. test_mode rises with scan_en at 0 at an instant
when core_clk, rx_clk and hclk are all high, so no register sees an edge.
For about 200 ns every output must keep its value, and after test_mode falls,
again with every clock high, the traffic must go on as if nothing had
happened. A domain that did not follow scan_clk would see a rising edge when
test_mode falls. The line driver, the AHB-Lite master and the east monitors
follow scan_clk while test_mode is 1, so they stop too.

After the holds, test_mode rises in the same way and scan_clk then runs at
40 ns with scan_en at 0, so every domain works on scan_clk. The run then
sends 24 frames, which are checked as in functional mode. Because the line
and the core now share one clock, the line driver sends words in four of
every seven scan_clk cycles, the framer's rate, to avoid FIFO overflow. On
the quiet line that follows, all eleven counters and STATUS are read over
the bus, which is also clocked by scan_clk. scan_clk then stops high,
test_mode falls with every clock high, and 30 more frames must pass in
functional mode. A reset synchronizer that did not pass its reset input
correctly in test mode would hold a domain in reset, and the frames would be
lost.

3 Reference model and checks
============================

The model reads the words that the line driver puts on the pins, so it
follows any line content, including errors that a run injects. It
descrambles, delineates, unescapes, admits frames at their eighth byte,
numbers them, decides slots, checks FCS and IPv4 headers, builds the key
record and counts every counter. It runs ahead of the block: the scoreboard
compares the block's transactions with it in order, and its timing only
where the specification states a rule. The checks are listed below.

==============================================  ================================================
Rule (interface section)                        Check
==============================================  ================================================
packet words (5.1)                              every payload byte, pkt_be form, pkt_sop and pkt_eop marks, payload length, disabled bytes zero
packet bus idle (5.1)                           pkt_data, pkt_be, pkt_sop, pkt_eop zero while pkt_valid is 0
payload before its bytes (5.1)                  no byte leaves before the line carried it and the four after it
commit bus (4.5, 5.2)                           one cmt_valid for each admitted frame, in sequence order, after its pkt_eop, with the model's outcome
sequence numbers (5.3)                          cmt_seq and key sequence field against the model's numbering from each core reset
commit latency (5.4)                            every frame closed by a flag, an abort or an MRU cut, counted in core_clk edges, at most 17, also kept for each quarter of the core_clk period in which the starting rx_clk edge falls
key record (6.1, 6.2)                           all three beats of every key against the model, key_last on the third beat only
key order and count (6.5)                       keys in sequence order, one for each commit, none for a cancel, first beat after the commit cycle
key bus stability (6.5)                         key_data and key_last hold while key_ready is 0, key_valid does not fall before its beat
key bus idle (6.5)                              key_data and key_last zero while key_valid is 0
key interval (6.5)                              first beats at most 3 cycles apart, plus one for each cancelled frame between, while key_ready is high and the second frame was committed before the first beat
key slots (6.4)                                 frames admitted into a full queue cancelled and counted
slots freed (6.4)                               QUEUE_FULL rises by exactly the frames beyond 256 slots behind a key held on beat 0, not at all behind a key held on beat 1 or 2, and by exactly one for 257 frames into a drained queue
admission spacing (key queue ordering, 1.5)     first packet words of two frames never on consecutive core_clk edges, by an assertion in every run
register values (7.2)                           reset values, masks, read-only registers, unmapped addresses
ERROR response (7.1)                            two cycles, hreadyout 0 then 1, hresp 1 in both, no change behind it
wait states (7.1, 9.3)                          none for configuration, status, IDLE and BUSY, at most 12 for counters, at most 3 after hresetn
hrdata (7.1)                                    zero outside the last cycle of a read
reset behaviour (9)                             outputs at 0 in core reset, hreadyout 1 and hresp 0 in hresetn, counter ERROR in core reset
configuration transfer (7.4)                    CONFIG_LOADED 0 right after a write and 1 from 270 ns after it, STATUS 0 in core reset
counters (7.3)                                  every counter read at the end of every run, and during traffic
==============================================  ================================================

Where the specification leaves the outcome free, the scoreboard accepts each
allowed outcome and nothing else. The cases are the following.

- A frame admitted near a full key queue may get a slot or not. A sent key
  frees its own slot and every earlier one. A cancelled frame counts as held
  until 100 ns (the skip latency with margin) after its cancel or after the
  first beat of the last key ahead of it was taken, whichever is later. The
  model decides a slot only where the queue surely has room or surely has
  none (a committed key whose first beat cannot leave and the frames behind
  it hold all 256 slots), and accepts either outcome in between, with
  QUEUE_FULL counted as a range.
- A frame in progress when new MRU or MTU values arrive may be judged with
  either value. The model marks every frame that is open from 400 ns before
  the write until the load deadline (270 ns after a write, 330 ns after a
  reset), accepts a cut at either MRU, and accepts either value of the
  total-length flag.
- A counter read returns a value between the model's count 400 ns before
  the read starts and its count 100 ns after the read ends. Reads on a quiet
  line are therefore exact.
- At a line-side reset, words captured in the last 120 ns before it may be
  lost in the FIFO. Inside a frame the run sends zero bytes there, and the
  aborted frame's payload may end anywhere in them. Between frames it sends
  words of flags, which leave the same state whether they are lost or not.

4 Runs
======

The runs are started by ``signoff run signoff/lecco_prx.toml --only
design,bench``. Each run is one plusargs entry. The table lists what each drives, what it
covers and the figures it prints. R1 to R7 and S1 to S4 are the findings of
the Lecco-PRX design review: S1 is rx_rst_n alone just before a
core_clk edge, S2 a 7-byte runt and an IPv4 frame aborted after 12 bytes
between good frames, S3 an access in the first hclk cycle after hresetn, and
S4 an IHL 6 header whose checksum is completed by the FCS.

==========================  =====================================================  ================  =====================================
Run                         Drives                                                 Covers            Figures
==========================  =====================================================  ================  =====================================
+test=workload +seed=1      1,500 frames at line rate: IPv4 with options, MPLS      throughput,       frames_per_us, bytes_per_us,
                            stacks of 0 to 3 labels, IPv6 and pseudowire            power workload    workload_ns, cmt_latency,
                            payloads, other protocols, escapes, 2% FCS errors,                        key_interval
                            random key_ready, counter reads during traffic
+test=headers +seed=2       IHL 5 to 15 under 0, 1 and 2 labels, IPv6 and           R4, R5, S4,       cmt_latency, key_interval
                            pseudowire under 1 and 2 labels, IPv4 under stacks of   6.2 window and
                            3 to 17 (7 to 11 three times), IPv6 under 7 to 11,      deep checks
                            checksum errors under 3, 6, 12, 16 and 20 labels,
                            stacks cut short, non-standard PPP headers, TTL 0 to
                            2, total length around the MTU, checksum, version,
                            IHL and length errors, each of these four alone 20
                            times behind one to three short frames, truncated
                            headers, MTU 100
+test=errors +seed=3        escapes across word edges, runts of 1 to 7 bytes,       S2, runt and      cmt_latency, key_interval
                            aborts after 0 to 40 bytes, double aborts, runt and     abort storms
                            abort storms at the full word rate, runts and aborted
                            frames with complete key fields before a good frame,
                            MRU - 1, MRU and past it with an abort among
                            discarded bytes, FCS errors, parity errors in frames,
                            flags and escapes, aborts split over a word edge,
                            FIFO overflow from rx_clk at 4.0 to 5.0 ns inside
                            unscrambled frames, random mix
+test=gaps +seed=4          rx_clk 0.28% slow in the whole run, idle flags for 3    R1, R3, 5.4 in    cmt_latency, cmt_latency_phase0
                            to 6 us after partial last words, 36-word rx_pval       every phase       to 3
                            gaps before and after the closing flag, 240 frames
                            with the last FCS byte in each lane and the flag in
                            the same or next word, with and without gaps, 300
                            minimum IPv4 frames back to back with each flag in
                            the next word, 35% random rx_pval gaps
+test=pause +seed=5         single frames and pairs of 8 to 28 bytes at an empty    R2, key queue     cmt_latency, key_interval,
                            queue, keys held on beat 0, 1 or 2 with 24 failed       cases             key_interval_skip
                            frames behind them, on beat 0, 1 and 2 with 300, a
                            good, a failed and a good frame with key_ready low
                            for 10 cycles from beat 0 or 1, 257 frames into the
                            drained queue with key_ready low, good and failed
                            frames alternating, a 31 us lookup-engine pause at
                            minimum frames (queue full), single releases at
                            random phases against admissions, drain at full key
                            rate, a second pause
+test=resets +seed=6        test-mode holds in mid-traffic, traffic and bus reads   R6, R7, S1, S3,   cmt_latency, key_interval
                            on a 40 ns scan_clk in test mode and after it,          10 (holds and
                            rx_rst_n inside a frame just before a core_clk edge,    scan_clk)
                            rx_rst_n between frames on an unscrambled line,
                            core_rst_n with old keys and verdicts in the SRAMs,
                            core_rst_n with keys waiting and a counter read in
                            its wait states, hresetn during a configuration
                            transfer, writes in the first cycle after each
                            reset, one and two MRU writes around each reset with
                            readback and frames at the programmed MRU, 150
                            core_rst_n assertions during counter reads, spread
                            over the address phase, the fetch before and after
                            the capture and the completing edge
+test=registers +seed=7     reset values, counter reads 0 to 5 hclk cycles after    7.1 to 7.4, 9.2   cmt_latency, key_interval
                            a core reset, masks, every ERROR case, pipelined
                            transfers, IDLE and BUSY, unselected and withdrawn
                            transfers, CONFIG_LOADED timing, unscrambled
                            traffic, MRU 16, 64 and 333, MTU 40, MRU and MTU
                            changes in mid-frame, counters in traffic and in
                            core reset
==========================  =====================================================  ================  =====================================

The runs with seeds 12 to 17 repeat headers, errors, gaps, resets and
registers with other random content and clock phases.

Every run reads all eleven counters on a quiet line at its end and prints
``FIGURE cmt_latency`` and ``FIGURE key_interval`` as the largest values it
measured. Its last line is ``BENCH PASS`` when no check failed.

``FIGURE key_interval`` is the largest gap between keys of consecutive
frames. The largest gap with cancelled frames between the two keys is
printed as ``FIGURE key_interval_skip``, and is judged against three cycles
plus one for each cancelled frame. ``FIGURE cmt_latency_phase0`` to
``cmt_latency_phase3`` give the largest commit latency for each quarter of
the core_clk period, counted from the core_clk edge before the rx_clk edge
that starts the count.

The cases that the key queue models ask for (key queue ordering, section
1.7) are placed as follows. A key held on beat 0 keeps the cancelled frames
behind it, so they fill the queue. A key held on beat 1 or 2 has left the
reader's held-key register, so the cancelled frames behind it are freed while
it waits and the allocation wraps onto its slot (C2, port and register
interface, section 6.4). That case runs as key_stall_beat1_slot_reuse, and
key_stall_slot_reuse keeps the round held on beat 0.

==============================  =========  =======================================================
Case                            Run        Stimulus
==============================  =========  =======================================================
key_stall_failed_behind         pause      key_ready falls on beat 0, 1 and 2 of a good key, 24
                                           frames with a bad FCS follow, QUEUE_FULL must not move
key_stall_slot_reuse            pause      300 failed frames behind a key held on beat 0, so
                                           QUEUE_FULL must rise by exactly 45, then 257 frames
                                           into the drained queue must raise it by exactly 1
key_stall_beat1_slot_reuse      pause      300 failed frames behind a key held on beat 1, then on
                                           beat 2, QUEUE_FULL must not move, and the key must
                                           leave intact when key_ready rises
runt_fields_then_good           errors     6-byte runts with an LCP, IPv6 or IPv4 PPP header and
                                           7-byte MPLS runts, each before a good frame into an
                                           empty queue
aborted_then_good               errors     IPv4 frames aborted after 12 bytes and MPLS frames
                                           aborted inside their label stack, each before a good
                                           frame into an empty queue
single_frame_empty_queue        pause      frames of 8 to 16 bytes alone and in pairs at an empty
                                           queue, 54 times
key_stall_failed_at_output      pause      a good, a failed and a good frame of 8 to 12 bytes back
                                           to back, key_ready low for 10 cycles from beat 0 or 1
                                           of the first key, 10 times each, then the 257-frame
                                           check of key_stall_slot_reuse
admission_spacing               every run  assertion that the first packet words of two frames
                                           never come on consecutive core_clk edges
random_sram_after_reset         resets     40 frames (40% failed) left in the SRAMs with key_ready
                                           low, core_rst_n, then 60 frames into the used slots
queue_full_boundary             pause      after the 31 us pause, key_ready raised for three
                                           cycles in every 9 to 16 while minimum frames arrive
alternating_failed_interval     pause      one good frame and one or two failed frames in turn,
                                           keys sent from a backlog and at the line rate
==============================  =========  =======================================================

In key_stall_failed_at_output the failed frame waits at the macro output
only while the first key is held from beat 0 (beat 0 on the key bus, beat 1
in the skid register, beat 2 in the held-key register). Held from beat 1,
the key leaves the held-key register one cycle after its first beat, before
the failed frame reaches the macro output, so that half of the case does not
reach C5. A reader that drops a failed slot from the macro output loses one
slot in each round held from beat 0, which the 257-frame check that follows
counts.

The testbench does not reach inside the block, which must also run as a
netlist, so admission_spacing is checked at the packet bus. The key stage's
adm_valid and the frame's first packet word (pkt_sop) are registered on the
same core_clk edge, from the frame's second compacted word. A trial build
that compared the two on every edge found them equal in all twelve runs. A
fault that repeats adm_valid alone does not reach pkt_sop, so the key stage
asserts the spacing of adm_valid itself (admissions_apart), in every run. A
copy of the RTL whose adm_valid stays set for consecutive words fails every
run on that assertion.

The sign-off build of the testbench compiles the assertions of the RTL, so
the key stage's same-slot assertions are evaluated in every run. The SRAMs
start from the simulator's random initial values, which the testbench does
not choose.

5 Results
=========

All twelve runs pass on the current RTL, in 7.8 s of simulation together
on a quiet machine (the workload run 1.8 s, each resets run about 1.2 s, the
pause run 0.4 s), and the build takes about 45 s. Each resets run reports
its core resets during counter reads, for example seed 6: ``150 core resets
in counter reads (38 in the address phase, 38 before capture, 37 from
capture to completion, 37 at completion), 69 OKAY, 81 ERROR``. A read that
ends OKAY must carry the exact count, so a copy of the RTL with the read
completing one cycle after the capture fails both resets runs, which the old
runs passed. The runs on the synthesized and the final netlist were not
repeated for the new cases.

The figures are given below. The commit latency is the largest over every
frame of every run, and each quarter of the core_clk period was reached by
at least 67 frames in every run.

=====================  ======  =======  ===========================================
Figure                 Limit   Value    Run
=====================  ======  =======  ===========================================
cmt_latency            17      14       every run
cmt_latency_phase0     17      13       every run
cmt_latency_phase1     17      14       gaps (rx_clk slow), pause
cmt_latency_phase2     17      14       every run
cmt_latency_phase3     17      14       every run
key_interval           3       3        every run with a key backlog
key_interval_skip      3 + n   5        pause (two cancelled frames)
frames_per_us          none    1.461    workload (frames of 8 to 1,599 bytes)
bytes_per_us           none    279.6    workload (packet bus payload bytes)
=====================  ======  =======  ===========================================

The runs reach 99.2% of the RTL's lines (983 of 991) and 98.4% of its
branches (368 of 374). The points left are one start-of-frame lane in the
header aligner and in the IPv4 checker, three of the four bottom-of-stack
lanes in the IPv4 lane, and the destuffer's compaction of a word whose two
middle bytes are both removed.

The mutant check catches 30 of 30 mutants over all modules and 18 of 20 in
control logic. The core reset into the rx domain, inverted in test mode, is
caught in the resets run (seed 6), where all 24 frames sent on scan_clk are
lost. The two survivors are listed below, with the reason that no test of
the block's ports reaches them.

======================================  ===========================================================
Mutant                                  Reason
======================================  ===========================================================
verdict pointer lap bit inverted        Both writes of a frame fall on one edge (key queue
(key stage)                             ordering, section 1.2), so the key pointer alone gates
                                        every read. The lap bit would matter only with 256
                                        written but unread slots, which the occupancy limit never
                                        allows while the reader holds a key.
counter clock gate held open            The counter's own enable decides every update, so an open
(RUNTS)                                 gate only costs power.
======================================  ===========================================================

6 Not covered
=============

The testbench does not cover the following.

- The exact words lost in a FIFO overflow. The errors run accepts any
  payload and any count of marks from one to the number of words in the
  burst, and requires the frame to be cancelled.
- R8, R9 and R10, which are layout budgets checked by the flow's own
  scripts.
- The key stage's admission strobe itself. The testbench checks the first
  packet words, which share its edge in the RTL.
- Scan shifting. scan_en is held at 0 and scan_out is not read, because the
  chains are stitched after placement and the RTL ties scan_out low. The
  resets runs clock the functional logic with scan_clk in test mode, but
  apply no core or line reset while test_mode is 1.
- Sequence number wrap from 65,535 to 0. It needs 65,536 admitted frames of
  at least 9 line bytes, 1.9 ms of line time. A trial run of 65,600 minimum
  frames passed in 5.6 s of simulation, about half the time of all twelve
  runs, so it is left out of the runs. Counter wrap is out of reach.
- A header window other than 64 bytes. The model takes HDR_WINDOW_BYTES
  as 64, the value of this release.
- A DESCRAMBLE change while words arrive. The runs change it only with
  rx_pval low, because the word at which it takes effect is not specified.
- An rx_rst_n assertion between frames on a scrambled line. The resets run
  applies it on an unscrambled line, where the lost words are flags.
- rx_clk faster than the nominal rate. A faster line would exceed the
  framer's four words in seven core_clk cycles.
- Crossings with a fixed order of simultaneous edges. The clocks start on a
  4 ps grid. rx_clk's half period (6,430 ps) keeps its edges on even
  picoseconds, and so does core_clk's at 7.348 ns (3,674 ps), while at
  6.430 ns (3,215 ps) core_clk edges pass through every residue of the grid.
  At both periods rx_clk and core_clk edges therefore meet in long runs, and
  at such an edge the crossing's outcome follows the simulator's event order
  rather than a setup or hold window. The testbench is held for release 2.0,
  so the weakness stays.

7 Release 1.1
=============

7.1 Fragment flag
-----------------

Release 1.1 adds key flag 1, IPv4 fragment (Lecco-PRX port and register
interface, section 6.2). Its testbench and model changes were patches in
eco/ at commit 174de6b, and release 2.0 folds them into tb/, which is held
unchanged for that release.
The scoreboard compares whole keys, so flag 1 is checked on every key
against the patched model. One random IPv4 header in about three of eight
is a fragment (MF, an offset or both, with DF at random), which gives 68 to
373 keys with flag 1 set in each run.

The directed cases run in test=headers (seeds 2 and 12), each after zero to
two short frames, so that the header meets several byte lanes. Every bit of
the 16-bit flags and offset field is set alone in one case, because random
fragments set many offset bits at once and reach no mutant of a single
offset bit. Each case
holds the flags of the key (7, 2, 1 and 0, and the label count under MPLS)
both against the model and against a value written in the test, so that an
error shared by the model and the RTL still fails. The table lists them.

============================================================  =========================  ================
Case                                                          Flags and offset field     Flag 1
============================================================  =========================  ================
IPv4 over PPP, MF only                                        2000                       1
offset bit n alone, n = 0 to 12, MF and DF clear              0001 shifted left by n     1
MF and offset                                                 3FFF                       1
DF and MF                                                     6000                       1
DF only                                                       4000                       0
reserved bit only                                             8000                       0
no bits set                                                   0000                       0
IHL 15, offset 1                                              0001                       1
MPLS, one entry, MF                                           2000                       1
MPLS, two entries, offset                                     0801                       1
MPLS, 13 entries, MF (byte 6 at window byte 62)               2000                       1, partial
MPLS, 13 entries, offset bit 0 (byte 7 at window byte 63)     0001                       1, partial
MPLS, 13 entries, DF only                                     4000                       0, partial
MPLS, 14 entries (bytes 6 and 7 beyond the window)            3FFF                       0, flags 7 and 2
IPv4 cut after header byte 6, MF set                          3FFF                       cancelled
MPLS IPv4 cut after header byte 5                             2001                       cancelled
protocol 0x0057 with fragment bytes                           3FFF                       all flags 0
non-standard PPP header (FF 13 00 21)                         2000                       flags 0x00C
MPLS over IPv6 with fragment bytes                            3FFF at bytes 6 and 7      0
============================================================  =========================  ================

7.2 Against release 1.0
-----------------------

Both sign-off configurations plant release 1.0's key extractor as a fault
(tests/cases/faults/release_rtl.patch), and the testbench fails on it in
every run, first on random traffic (for example ``key beat 2 is
12d43de7066e4080, expected 12d43de7066e4082`` in the workload run).

Release 1.0's testbench draws the fragment field of its IPv4 headers at
random and expects flag 1 at zero, so on the patched RTL it fails every run
on flag 1 (``key beat 2 is 489f031606502c82, expected 489f031606502c80``).
At commit 174de6b, make eco-release-bench ran it with flag 1 left out of its
key comparison, and all twelve runs then passed with
release 1.0's figures (1.461 frames and 279.6 bytes a microsecond, commit
latency 14, key interval 3), which shows that nothing else changed on
release 1.0's traffic.

7.3 Mutants of the flag logic
-----------------------------

The mutant check draws its mutants from every expression of the RTL, and
its draw took none from the new lines. Three mutants of the flag logic are
therefore planted as faults in both sign-off configurations
(tests/cases/faults): MF left out, header byte 7 left out and DF counted.
Each must fail the testbench.

Two weaknesses remain. A key with flag 7 set comes only from a frame whose
IPv4 header lies wholly in the payload, so the payload half of the
condition on bytes 6 and 7 cannot be seen at the key bus, and the cut cases
show only the cancel. Under MPLS the header starts on a four-byte boundary,
so bytes 6 and 7 leave the window together, and only the 14-entry case puts
them beyond it with flag 7 set. The reserved bit is reached by its directed
case alone.

7.4 Review draws
----------------

The mutant check was also run on release 1.1's patched copy with six other
draws (``--seed 1`` to ``--seed 6``), outside the sign-off. Draws 1, 3, 5 and 6
meet both bars. Draw 2 catches 25 of 30 and draw 4 catches 21 of 30, under
the bar of 26. Only draw 5 took a mutant from the new flag logic: byte 6
bit 2 (offset bit 10) left out of the offset term, which survived, because
no case set that bit alone. The testbench then gained a case for each bit
of the offset alone (section 7.1), and draw 5 now catches it in
test=headers with seed 12 (28 of 30 and 18 of 20). Each of the fourteen
mutants that leaves one bit of MF or the offset out was run once by hand,
and each fails the headers runs, MF all twelve. Random traffic catches
none of the single offset bits.

The other survivors of draws 2 and 4 lie in release 1.0's logic. They are
answered by a directed testbench, ``lecco_prx_extra_tb`` in tests/bench,
which the sign-off configuration runs as an extra bench in the mutant and
coverage checks. It drives and checks only the ports of ``lecco_prx``. It
reuses the reference model, scoreboard and AHB-Lite master of tb/, and takes
the core period from ``+period_ns`` as the main testbench does. Its three
runs are listed below with their run times at 136.08 MHz. All three pass at
136.08 and at 155.52 MHz.

=========================  ==================================================================  ======
Run                        Stimulus and checks                                                 Time
=========================  ==================================================================  ======
+test=frames +seed=21      PPP address and control bytes with one bit wrong, IPv4 headers of   0.1 s
                           1 to 6 bytes cut short by the FCS under 0 to 3 labels, label
                           stacks of 15 to 20 entries, FCS errors that leave one bit of the
                           CRC residue wrong for every bit and every last-word length, MRU
                           cuts in every lane, bursts of seven words on a 4 ns rx_clk into a
                           drained FIFO, 5-byte runts one word after a frame end
+test=host +seed=22        STATUS read in every hclk cycle across eight core resets, first     0.1 s
                           frames after each reset, counter reads back to back in test mode
                           with scan_clk running
+test=sequence +seed=23    32,800 minimum frames at line rate                                  1.6 s
=========================  ==================================================================  ======

Besides the model's checks, the runs hold the following rules of the port
and register interface. A burst of at most seven words into a drained FIFO
loses no word (section 3.2). STATUS never reads CONFIG_LOADED at 1 with
CORE_ACTIVE at 0 (section 7.2). Exactly 32 keys carry sequence bit 15
(section 5.3). The key flags of the directed frames are held to values
written in the test, as in section 7.1.

The outcome for each survivor of release 1.1's draws is given in the next
table. Eight of the fifteen are caught by the directed testbench. The other seven change
nothing that the interface specifies, or need a far longer run.

=====  =========================  ==========================================  ===================  ==============================================================
Draw   Place                      Mutant                                      Outcome              Symptom or reason
=====  =========================  ==========================================  ===================  ==============================================================
2      lecco_config_sync.sv:119   acknowledge stuck at 1 in the stable        not observable       The staged values are applied one core_clk cycle sooner. An
                                  count's condition                                                hclk reset still stops the request before the apply edge,
                                                                                                   because both synchronizers take two edges in simulation, and
                                                                                                   the load time is only bounded by 270 ns.
2      lecco_counter_read.sv:62   host_core_active stuck at 0 in the waiting  caught, test=host    A counter read issued back to back in test mode never
                                  condition                                                        completes.
2      lecco_packet_out.sv:153    adm_seq[15] stuck at 0                      caught,              The key of frame 32,768 carries sequence number 0.
                                                                              test=sequence
2      lecco_ipv4_lane.sv:157     stack_word stuck at 1 (lane 1)              not observable       Every frame starts in lane 0 of the compacted stream, so the
                                                                                                   mutant acts only on the first word after a core reset. Lane 1
                                                                                                   takes that word for lane 0's frame, and its own start clears
                                                                                                   the bottom mark before any verdict.
2      lecco_destuffer.sv:367     backlog arm 2'd1 never taken                not observable       It acts only when two frame ends flush five to seven bytes in
                                                                                                   consecutive cycles, which makes the second frame a 5-byte
                                                                                                   runt. Its first compacted word is then repeated in place of
                                                                                                   its last, and a runt reaches no bus and no counter from there.
2      lecco_clock_gate.sv:18     counter holding gate held open in reset     not observable       The holding register follows the counter until the hclk side
       (control)                                                                                   captures it, within the read's wait states, so it costs power
                                                                                                   only.
4      lecco_destuffer.sv:199     bytes_left[2:0] != 0 stuck at 1             not observable       The MRU countdown reaches zero with bytes held only for an MRU
                                                                                                   of 4 or less, and values below 16 must not be written.
4      lecco_config_sync.sv:86    host_core_active stuck at 1 in              caught, test=host    STATUS reads 0x00000001 in the hclk cycle after a core reset
                                  config_loaded                                                    reaches the bus side.
4      lecco_header_align.sv:164  window[26] of lane 0 stuck at 1 in          caught, test=frames  Address byte 0xFB is read as 0xFF, and the key gets IPv4
                                  end_head                                                         fields.
4      lecco_counters.sv:70       bit 26 of the counter read value stuck      not reached          A count of 2^26 takes 0.43 s of line time at two aborts a word
                                  at 0                                                             and the framer's rate, about 12 minutes of simulation.
4      lecco_sync_bus.sv:16       read pointer synchronizer stage 1 bit 1     caught, test=frames  A burst of seven words into a drained FIFO loses a word.
                                  stuck at 1
4      lecco_ipv4_lane.sv:396     header_offset[2] stuck at 1 in the          caught, test=frames  An MPLS frame whose IPv4 header is cut after one to four
                                  payload compare (lane 1)                                         bytes is committed.
4      lecco_destuffer.sv:218     take_count > 1 stuck at 1                   not observable       The extra byte lands past the keep mask of the last word of a
                                                                                                   frame cut at the MRU. That word holds FCS bytes only, and the
                                                                                                   frame is always cancelled.
4      lecco_counter_read.sv:68   the waiting term stuck at 0                 caught, test=host    As the mutant at line 62.
4      lecco_key_extract.sv:143   bit 6 of the header offset sum stuck at 0   caught, test=frames  A stack of 16 to 18 entries gets IPv4 fields read from its own
                                                                                                   labels.
=====  =========================  ==========================================  ===================  ==============================================================

Each mutant marked not observable was run on the patterns that make it act,
which the frames and host runs contain, with no difference at any port. At
136.08 MHz the backlog arm acts 74 times in test=frames, the MRU cut with one
byte taken 8 times, and the lane 1 stack word once after each of the eight
core resets in test=host. At 155.52 MHz rx_clk is exactly two core_clk
cycles, FIFO reads never fall on consecutive cycles, and the backlog arm
does not act at all. A trial with MRU 4, outside the supported range, does
show the countdown mutant (23 MRU cuts instead of 15).

Release 2.0's CRC update changes the lines of lecco_crc_check.sv, so draw 4
on release 2.0's RTL takes lecco_crc_check.sv:88 (cw_keep[3] stuck at 1 in
the three-byte lane mask) in place of release 1.1's lecco_crc_check.sv:70,
and its other 29 mutants are those of the table. cw_keep is 1000, 1100,
1110 or 1111 on every word (Lecco-PRX design specification, section 3.2),
so bit 3 is always 1 and the mutant is not observable. The next table gives
the catch counts of draws 2, 4 and 5 on release 2.0's RTL (commit e88f90e),
run with the sign-off configuration and ``--only mutants --seed N``. Only
the main testbench counts at a release.

==============  ======================  ======================
Draw            Main testbench          With lecco_prx_extra_tb
==============  ======================  ======================
``--seed 2``    25 of 30, 19 of 20      27 of 30, 19 of 20
``--seed 4``    20 of 30, 20 of 20      26 of 30, 20 of 20
``--seed 5``    28 of 30, 18 of 20      29 of 30, 18 of 20
default         30 of 30, 18 of 20      30 of 30, 18 of 20
==============  ======================  ======================

Draw 5 also loses its survivor at lecco_counter_read.sv:69
(acknowledge_host stuck at 0 in the request term), which test=host catches
as a stale count. Its other three are not observable. The host-to-core
reset synchronizer without a reset on its first stage only lets
CORE_ACTIVE rise one hclk cycle sooner, still after the core has left
reset. A configuration request that hresetn does not clear carries the
reset snapshot, which the core must receive after the reset anyway. The
inverted constant of ``entry_here >= 0`` is a one-bit signed value, so the
compare becomes ``entry_here >= -1`` and adds only a frame's first word,
which lane 0 takes only at a frame start.

8 Release 2.0
=============

8.1 Both grades
---------------

Release 2.0 folds release 1.1's testbench into tb/ and holds it unchanged,
equal to the locked copy. The 155.52 MHz configuration runs the same twelve
runs with core_clk at 6.430 ns (design_155.json), and its logs print that
period. The figures of section 5 are release 1.0's. The table gives
release 2.0's at both grades, from run 018.

=====================  ======  ============  ============
Figure                 Limit   136.08 MHz    155.52 MHz
=====================  ======  ============  ============
cmt_latency            17      14            14
cmt_latency_phase0     17      13            12
cmt_latency_phase1     17      13            12
cmt_latency_phase2     17      14            14
cmt_latency_phase3     17      14            14
key_interval           3       3             3
key_interval_skip      3 + n   4             4
frames_per_us          none    1.332         1.435
bytes_per_us           none    280.1         279.7
=====================  ======  ============  ============

The main testbench reaches 99.2% of the lines and 98.4% of the branches at
136.08 MHz, and 98.8% and 98.1% at 155.52 MHz, where rx_clk keeps one phase
against core_clk. The mutant check's default draw catches 30 of 30 and 18 of
20 with it alone at both grades, with the same two survivors as in
section 5. The directed testbench
(section 7.4) runs in the mutant and coverage checks of both
configurations and passes at both periods.

8.2 CRC update
--------------

The CRC update of release 2.0 gives a short last word the four-byte update
with zero bytes and compares with the moved residue (Lecco-PRX design
specification, section 4). The testbench reaches every last-word length
with good and bad FCS, and make check-crc-proof proves the update and the
residue compare equal to release 1.1's on every input. Sign-off's RTL check
proves all but 21 of its 13,804 compare points and rests those CRC register
bits on 20,000 random cycles.

9 Release 2.1
=============

Release 2.1 keeps release 2.0's testbench unchanged, equal to the locked
copy, and changes the RTL only where registers are clocked or where the line
word reaches the header window (Lecco-PRX design review, section 5). Every
register keeps its value in each cycle in which a reader takes it, so the
checks of section 3 apply as they stand. The table gives the figures of
both grades from run 022.

=====================  ======  ============  ============
Figure                 Limit   136.08 MHz    155.52 MHz
=====================  ======  ============  ============
cmt_latency            17      14            14
cmt_latency_phase0     17      13            12
cmt_latency_phase1     17      13            12
cmt_latency_phase2     17      14            14
cmt_latency_phase3     17      14            14
key_interval           3       3             3
key_interval_skip      3 + n   4             4
frames_per_us          none    1.332         1.435
bytes_per_us           none    280.1         279.7
=====================  ======  ============  ============

The figures equal release 2.0's. The main testbench reaches 99.2% of the
lines (1,022 of 1,030) and 98.5% of the branches (384 of 390) at
136.08 MHz, and 98.8% and 98.2% at 155.52 MHz, where rx_clk keeps one phase
against core_clk.

The new RTL changes the mutant check's default draw. It catches 30 of 30
over all modules and 17 of 20 in control logic, with the directed
testbench and without it. Two of the three survivors are those of section
5. The third, the configuration request of lecco_config_sync left without
its reset, is the one that draw 5 left in section 7.4. During an hresetn
the request falls at the first hclk edge anyway, because host_core_active,
which hresetn resets, is 0, and the core side applies nothing while
core_host_active is 0, so no port test can tell the two apart.

10 Release 3.0
==============

10.1 Two-cycle reader model
---------------------------

The key reader of ``lecco_prx_q512`` (g_two_cycle in lecco_key_stage.sv) is
checked in a Murphi model of its own, model/key_reader_q512.m, which
``make model`` runs beside the models of release 2.1. The model follows the
registers of g_two_cycle one for one, with one rule per core_clk edge. It
holds the verdict queue and its fetch, the key reads, the read flops, both
entries of the copy of the newest record, the key bus and skid registers and
the slot count. A key word reads as stale until it is written. The key macro
output is unknown on the edge after its read and valid from the second edge,
and the verdict macro output is valid on the edge after its read.

The model runs with 4 slots and 3-bit pointers. That is the smallest queue in
which the key bus, the read flops, the macro output and the second verdict
entry can each hold a slot of its own while the writers wait for the next.
Each edge chooses an admission, a key write, a verdict write with its pass
bit, and key_ready while key_valid is 1. Keys and verdicts are written in
slot order, a frame's two writes in either order and with any spacing.
Admissions are at least two edges apart. A core reset leads back to the
start state, because no word written before it can be read without an error.

The properties below are checked on every edge. A run also fails on a cover
that is not reached and on a state from which the queue cannot drain.

=============  ==================================================================
Property       Check
=============  ==================================================================
Load rule      The read flops load only from a macro output read two or more
               edges before, with no read between, and the key macros are never
               read on consecutive edges.
Macro ports    No key or verdict slot is read before its write or on the edge
               that writes it.
Order          Slots enter the read flops or are passed over in slot order, each
               once. Every accepted beat carries the key written for its slot,
               in the order 0, 1, 2.
Verdicts       Only passed slots are sent and only cancelled slots are passed
               over. The verdict queue holds the verdicts of the two oldest slots.
Copy           The copy serves only the newest key, and no key write lands in the
               entry that the key bus sends from.
Key interval   A key committed before the previous key's first beat starts at
               most 3 cycles after that beat, plus one per cancelled slot
               between, while key_ready stays 1 (port and register interface,
               section 6.5).
Slot count     The count equals the frames admitted and not yet released.
=============  ==================================================================

The key interval is counted as the testbench counts it, from the cycle of
cmt_valid, which the RTL raises with vrd_valid on the edge that writes the
key and the verdict. It is checked while the writers act as the commit path
does, with both writes of a frame on one edge and commits at least two edges
apart. Outside that, with commits on consecutive edges or a key written ahead
of its verdict, the copy can already hold a newer key, and the next key then
starts 4 cycles after the one before. The assertions writes_together and
commits_apart of the key stage check both conditions in every testbench run
of the derivative. Every other property is checked for all writes.

The table gives the size and result of the last run of ``make model``, on 2
threads.

=================  ==============================================  =========  ===========  ========
Model              Size                                            States     Rules fired  Run time
=================  ==============================================  =========  ===========  ========
key_reader_q512.m  4 slots, 10-bit pointers as 3 bits, key         835,029    6,856,900    99 s
                   identity by allocation number, 2 copy entries
=================  ==============================================  =========  ===========  ========

Two faults are planted in copies of the model, and each must stop the run on
its own check. With EARLY_LOAD the read flops load on the edge after their
read, which the load rule stops. With SINGLE_COPY the copy has one entry, and
a key written while the key bus sends from it is not copied, which the key
interval stops.

The model leaves out the key and verdict bits (a key stands as the
allocation number of its frame), the odd and even halves of the verdict
macro pair, clock gating and scan. A verdict read on the edge that writes
another word of the same verdict macro needs 5 slots. One run of the model at
5 slots, outside ``make model``, reached that case and found no error in
4,011,903 states (469 s on 4 threads).

10.2 Testbench of both blocks
-----------------------------

The testbench of section 1 builds against either block. design_q512.json
sets the define ``LECCO_PRX_Q512`` for the bench, and the package then
names ``lecco_prx_q512`` as the device under test, gives the model and the
scoreboard a queue of 512 slots (KEY_SLOTS) and sets FREE_AT_TAKE_UP, the
derivative's release of cancelled slots (section 10.4). Without the define
it builds against lecco_prx with 256 slots. The directed bench of section 7.4
follows the same define. The first line of every run prints the slot count,
so a log shows which block it ran on. The bench overrides no parameter, and
the run list of twelve plusargs entries is unchanged, so the new cases are
phases of the pause run.

The cases of release 2.1 keep their checks. Those that count slots take
their sizes from KEY_SLOTS, as the next table shows.

==========================  ========================================  =========  ==============
Case                        Size                                      lecco_prx  lecco_prx_q512
==========================  ========================================  =========  ==============
key_stall_slot_reuse        failed frames behind a key held on beat   300        556
                            0, KEY_SLOTS + 44
key_stall_slot_reuse        frames into the drained queue,            257        513
                            KEY_SLOTS + 1
key_stall_beat1_slot_reuse  failed frames behind a key held on beat   300        556
                            1 or 2, KEY_SLOTS + 44
queue_full_boundary         lookup engine pause, 31 us x KEY_SLOTS /  31 us      62 us
                            256
==========================  ========================================  =========  ==============

10.3 Key macro model
--------------------

The key macros of the derivative (RM_IHPSG13_2P_512x32_c2_bm_bist) read in
two cycles. The kit's simulation model gives the read data on the first
edge, so it would not show a reader that loads one edge early. The
testbench therefore has a behavioural model of its own,
tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv, with the kit's port names and
widths, which signoff/lecco_prx_q512.toml gives to sign-off as the macro's
model. Its behaviour is given in the next table.

=================  ==============================================================
Port or case       Behaviour
=================  ==============================================================
port A             write with bit mask (A_BM) on A_CLK when A_MEN and A_WEN are 1
port B             read on B_CLK when B_MEN and B_REN are 1. B_DOUT is unknown
                   in the cycle after the read, valid from the second edge after
                   it, and holds until the next read
unknown data       X in a four-state simulator. In Verilator, which is two-state,
                   the inverted word under a new random pattern with one bit
                   always inverted, so that a load of it never matches the key
read and write     a port B read of the address that port A writes on the same
at one address     edge returns unknown data
unused functions   a port A read, a port B write or any BIST access stops the run
                   with $error
=================  ==============================================================

The planted fault tests/cases/faults/q512_early_load.patch loads the read
flops on the first edge after the read (``output_ready = output_full``). In
the faults check of run 026 it fails the bench, first in the
workload run on the key stage's assertion key_ram0_load. Built without
assertions (``--no-assert``, in a private build of the same sources), the
faulty RTL fails all twelve runs on key contents, from the first key
onwards, for example ``key beat 0 is 29df6a2b272141e6, expected
0000f7f900000000``. With the kit's model in place of the testbench's, the
same build passes all twelve runs. The model, and not only the assertion,
therefore catches an early load.

10.4 Release of cancelled slots by block
----------------------------------------

The two blocks free a cancelled frame's slot under different rules (port
and register interface, section 6.4). In lecco_prx the slot is freed when
the key stage reaches it, after the first beat of every earlier key has
transferred, so cancelled frames behind a key whose first beat waits on
key_ready keep their slots. In lecco_prx_q512 it is freed once the key stage
has taken up the key of every earlier committed frame, also while that
key's first beat waits. The key_stall_slot_reuse case (a key held on beat 0
with KEY_SLOTS + 44 failed frames behind it) therefore has a different
result on each block, and the bench derives the expected QUEUE_FULL rise
from the block's rule rather than from a fixed number.

The reference model follows the same rule. With FREE_AT_TAKE_UP a key
counts as taken up from the cycle in which its first beat is offered on the
key bus, which is the first cycle in which the ports show it, and a
cancelled frame behind it counts as held until 100 ns after that cycle or
after its cancel, whichever is later. Where the model must decide that the
queue is surely full, it takes the committed key behind a key whose first
beat waits as not yet taken up, because the key stage holds the key that
it is sending until it has passed that key's last beat to the key bus
registers. Cancelled frames
behind that second key then keep their slots on both blocks. Section 6.4
of the interface does not say how far ahead the derivative's key stage
takes up keys, so this is the testbench's reading.

The expected rises are given below. A key held on beat 0 holds its own slot
and, on lecco_prx, the slots of the failed frames behind it. The frames that
find all KEY_SLOTS slots taken each raise QUEUE_FULL by one.

================================================  ===============  ===============
Case                                              lecco_prx        lecco_prx_q512
================================================  ===============  ===============
key_stall_slot_reuse, KEY_SLOTS + 44 failed       45               0
frames behind a key held on beat 0
held_key_release, one good frame ahead of the     2                1
failed one
held_key_release, two good frames ahead of the    2                2
failed one
================================================  ===============  ===============

Each expectation was seen to fail with the other block's rule. In a private
build with FREE_AT_TAKE_UP inverted, the pause run on lecco_prx fails with
``QUEUE_FULL rose by 45 behind a key held on beat 0, expected 0`` and in the
four rounds of held_key_release with one good frame ahead, and on
lecco_prx_q512 with ``QUEUE_FULL rose by 0 behind a key held on beat 0,
expected 45`` and in the same four rounds. The model's own slot decisions
fail there as well (commits or cancels against its expectation, and the
final QUEUE_FULL read).

10.5 Cases of release 3.0
-------------------------

The cases below are added at the end of the pause run (+test=pause
+seed=5), after the cases of release 2.1. Q1 and Q2 are the questions of
the review of the derivative, and T3 to T5 are traces that the reader model
of section 10.1 reported, which the bench reaches through frame lengths
and key_ready timing alone.

=========================  =====  ============================================  ==============================================
Case                       For    Stimulus                                      Check
=========================  =====  ============================================  ==============================================
short_frame_pairs          Q2     64 pairs and triples of 8-byte frames at      key_interval at most 3, at least 16 counted
                                  an empty queue with key_ready high, 48        intervals on lecco_prx_q512 and 16 over a
                                  rounds of one or two failed frames between    skipped frame, 240 frames at the line rate
                                  two with the first key held 1 to 16 cycles
close_commit_pairs         T4,    96 pairs of 8-byte frames with key_ready      key_interval at most 3, at least 8 pairs 3
                           T5     high, 96 pairs of an 8-byte and an 8- to      cycles apart (where the line allows it) and
                                  10-byte frame with key_ready low for two      8 pairs 5 apart after a stall
                                  cycles from the first key's beat 0
held_key_release           T3     a good and a failed 8-byte frame back to      QUEUE_FULL rise by block (section 10.4), keys
                                  back, key_ready low from the first beat,      in order once key_ready rises
                                  the queue filled with 8-byte frames and two
                                  more, four times, then twice with two good
                                  frames ahead
alternating_ipv4_failures  Q1     one to three frames failed by the FCS or      key_interval_skip at most 3 + n, at least
                                  the IPv4 checks between good minimum IPv4     100 intervals over failed frames
                                  frames, from a backlog and at the line rate
pause_reach                pause  minimum IPv4 frames at the line rate,         FIGURE pause_us, exactly KEY_SLOTS frames
                                  key_ready low until the first cancel for a    waiting at the first cancel, QUEUE_FULL equal
                                  full queue, raised 600 ns after it            to the cancels, every queued key in order
=========================  =====  ============================================  ==============================================

The pause figure is the time from key_ready falling to the launching edge
of the first cancel, so the queue and not the test sets it. key_ready rises
600 ns after that cancel, because the model judges a slot as surely taken
only while the pause lasts 500 ns beyond it.

How closely the bench reproduces each trace is given below. The traces are
counted from the admission decision inside the key stage, which no port
shows, so the bench matches them from the commit onwards: the spacing of
cmt_valid, the cycle of the first offered beat and key_ready.

- T3. In the trace the failed frame is cancelled 3 cycles after the good
  frame's commit and one cycle before its first beat is offered, and
  key_ready is low from that beat. The bench prints both distances for each
  round. In run 026 two of the four rounds with one good frame ahead
  match the trace exactly (3 and 1) on lecco_prx_q512, and the others have
  4 and 0 and 5 and -1. On lecco_prx one round matches. The bench sees the
  freed slot at the ports only when the queue fills, so it checks the
  release by the QUEUE_FULL count and not in the cycle of the trace.
- T4. Commits 3 cycles apart with key_ready high, the first key's beat 0
  offered 4 cycles after its commit. Every counted pair of this kind in the
  bench has that timing, 31 pairs on lecco_prx_q512 and 29 on lecco_prx
  (run 026), with a largest interval of 3 on both.
- T5. Commits 5 cycles apart, key_ready low in the cycle of the first
  offered beat and the next, the second commit one cycle before that beat
  transfers. 36 pairs on lecco_prx_q512 and 39 on lecco_prx match (run
  026), with a largest interval of 3 on both.

Back-to-back 8-byte frames are 9 line bytes apart, 2.25 rx_clk words. That
is 3.9 core_clk cycles at 136.08 MHz, but 4.5 cycles at 155.52 MHz, so on
lecco_prx at 155.52 MHz (run 026) no pair commits 3 cycles apart and
no pair of short_frame_pairs is counted, while 15 pairs match T5.

The planted fault tests/cases/faults/q512_single_copy.patch gives the copy
of the newest key one entry, as the reader model's SINGLE_COPY does, so a
key written while the key bus sends from the copy is read from the macros.
In the faults check of run 026, which plants it from
signoff/lecco_prx_q512.toml, it fails the pause run with ``key interval 4
cycles with 0 cancelled frames between``, and in a separate faults run ten
of the twelve runs failed. A private pause
run that starts with close_commit_pairs shows intervals of 4 in both its
steady and its stalled pairs.

10.6 Results
------------

Every run passes on the committed RTL with the testbench of this section.
The figures below are those of run 026, the whole make signoff of release
3.0 (signoff/lecco_prx.toml and signoff/lecco_prx_q512.toml with lock,
design, bench, coverage, mutants, gate-level simulation and faults,
signoff/lecco_prx_155.toml without coverage and mutants). The runs made
while the testbench was written (lock, design, bench, coverage, mutants and
faults, on the same sources) gave the same figures.

=====================  ======  ============  ============  ==============
Figure                 Limit   lecco_prx     lecco_prx     lecco_prx_q512
                               136.08 MHz    155.52 MHz    136.08 MHz
=====================  ======  ============  ============  ==============
pause_us               none    23.87         23.86         47.74
cmt_latency            17      14            14            14
cmt_latency_phase0     17      13            12            13
cmt_latency_phase1     17      13            12            13
cmt_latency_phase2     17      14            14            14
cmt_latency_phase3     17      14            14            14
key_interval           3       3             3             3
key_interval_skip      3 + n   6             6             5
frames_per_us          none    1.332         1.435         1.332
bytes_per_us           none    280.1         279.7         280.1
run                            026           026           026
=====================  ======  ============  ============  ==============

pause_us and key_interval_skip are the pause run's. The sign-off figure
bench_key_interval_skip is taken from the first run that prints it (4, 4
and 3). The sign-off goal of at least 40 us for the derivative's pause is
met with 47.74 us, about 512 slots of minimum IPv4 frames, against 23.87 us
for 256 slots. short_frame_pairs counts 32 intervals on lecco_prx and 35 on
lecco_prx_q512 at 136.08 MHz.

The twelve runs took 7.7 s together in Verilator on lecco_prx, 8.7 s at
155.52 MHz and 8.9 s on lecco_prx_q512 in the runs made while the testbench
was written, against the bound of 40 s. The pause run, which holds the
new cases, takes 0.9 s on lecco_prx and 1.5 s on lecco_prx_q512.

The coverage check reaches 99.2% of the lines (1,030 of 1,038) and 98.5% of
the branches (393 of 399) on lecco_prx, and 99.3% (1,085 of 1,093) and
98.6% (434 of 440) on lecco_prx_q512, by the main testbench alone (run
026). The points left are those of section 5 on both blocks.

The mutant check's default draw catches 30 of 30 over all modules on both
blocks, and 18 of 20 in control logic on lecco_prx and 19 of 20 on
lecco_prx_q512. The survivors are listed below with the reason that no
test at the ports reaches them.

==================================  ==============  ==========================================================
Mutant                              Block           Reason
==================================  ==============  ==========================================================
lecco_key_stage.sv:68,              lecco_prx       The one-cycle reader reads a slot only when the key
verdict_pointer[8] inverted                         pointer has passed it too, and both writes of a frame
                                                    fall on one edge. The lap bit would matter only with 256
                                                    written but unread slots, which the occupancy limit never
                                                    allows while the reader holds a key (section 5).
                                                    On lecco_prx_q512 the pointer has ten bits, and the
                                                    same draw inverts address bit 8, which is caught.
lecco_clock_gate.sv:18, ``~rst_n``  both            The RUNTS counter's own enable decides every update, so a
stuck at 1 in the counter gate                      gate held open in reset only costs power (section 5).
==================================  ==============  ==========================================================

The faults check of run 026 plants q512_early_load and q512_single_copy,
and the bench catches both (sections 10.3 and 10.5).

10.7 Not run
------------

The following was not run for this section.

- Coverage and mutants of lecco_prx at 155.52 MHz. The sign-off
  configuration of lecco_prx_155 ran lock, design and bench.
- The faults of signoff/lecco_prx.common.toml, on lecco_prx at either
  grade.
- Other draws of the mutant check (``--seed``).
- The admission cycles of the reader model's traces, which lie inside the
  key stage (section 10.5).

11 Release 3.2
==============

11.1 Key flag 0
---------------

Release 3.2 sets key flag 0 (key_data[0] of beat 2) for IPv4 multicast:
flag 7 is set and bits [31:28] of the key's destination field are 1110
(224.0.0.0/4). The reference model forms the flag from the key's own fields
once the destination has been taken, so a destination beyond the header
window, which the key holds as zero, leaves it clear. The scoreboard
compares whole keys, so flag 0 is checked on every key of every run of both
blocks, and the testbench lock of release 3.1 is lifted for it.

The destination of a random IPv4 header comes from one draw, as before.
One draw in eight takes an address at an edge of the range (223.255.255.255,
224.0.0.0, 239.255.255.255 or 240.0.0.0), two in eight take a multicast
address, and the rest keep the draw as it is, so about a third of the IPv4
keys carry flag 0. No draw is added, but the line bytes change, and with
them the escapes and the line timing. The random traffic of every run
therefore follows another course than in release 3.1 from its first IPv4
header onwards, and the workload figures move (section 11.6).

Every run prints the number of IPv4 keys (flag 7 set) with flag 0 set and
with it clear, and fails when it sends IPv4 keys and sees only one of the
two values. Every run of the main testbench sends IPv4 keys. In the directed
testbench, test=frames and test=sequence send none (their IPv4 frames are
cancelled or carry a non-standard PPP header), and test=host sends eight,
every second one to a multicast group.

11.2 Source of a key in lecco_prx_q512
--------------------------------------

In lecco_prx_q512 a key leaves either from the key macros or from the copy
of the newest record (section 10.1). The testbench tells the two apart at
the ports alone, from the cycle of a key's first offered beat against the
commits, and counts flag 0 for each. The rule below follows from the
reader timing of the key queue ordering (sections 1.3 and 1.5) with the
two-cycle read of the derivative.

- A slot is read no earlier than the edge after its write, and the read
  flops load two edges after the read, so a key read from the macros is
  offered at least five cycles after its cmt_valid. A key offered four
  cycles after its cmt_valid left from the copy.
- When the key bus was free (key_valid low or key_ready high) in the second
  and third cycle before a key's first beat, no skid beat held the key back,
  so it entered the read flops exactly two cycles before that beat. If a
  later frame with a slot had its commit or cancel before that entry, the
  copy held the later frame's record, and the key came from the macros.
- Every other key may have left from either, and is counted apart.

A trial build that also printed the key stage's own choice between the copy
and the read flops found the rule right for every key that it classed in
the twelve runs: 7,423 keys from the copy and 5,596 from the macros. It
left 1,102 keys unclassed, of which 137 came from the copy.

Each run of lecco_prx_q512 must see flag 0 both set and clear among the
keys from the copy and among those from the macros, except the two gaps
runs. There key_ready stays high and no key waits, so every key leaves from
the copy.

11.3 Directed cases
-------------------

The cases below run in test=headers (seeds 2 and 12), after the fragment
cases of section 7.1, each behind zero to two short frames. Each holds the
flags in its mask both against the model and against the value written in
the test. Unless a case says otherwise the IPv4 header has IHL 5 and DF
alone, so flag 1 is clear.

========================================================  ================  =========  =====
Case                                                      Destination       Flags      Mask
========================================================  ================  =========  =====
IPv4 over PPP                                             223.255.255.255   0x080      0x087
IPv4 over PPP                                             224.0.0.0         0x081      0x087
IPv4 over PPP                                             239.255.255.255   0x081      0x087
IPv4 over PPP                                             240.0.0.0         0x080      0x087
IPv4 over PPP, one destination bit away from 1110         96.0.0.0,         0x080      0x087
                                                          160.0.0.0,
                                                          192.0.0.0
IPv4 over PPP                                             233.160.195.247   0x081      0x087
IPv4 over PPP                                             10.0.0.1          0x080      0x087
IPv4 over PPP, IHL 15                                     224.0.0.1         0x0C1      0x0C7
MPLS, one entry                                           239.255.255.255   0x181      0x387
MPLS, two entries                                         224.0.0.251       0x281      0x387
MPLS, ten entries (destination at window bytes 60 to 63)  224.0.0.1         0x385      0x387
MPLS, 11 entries (destination beyond the window)          224.0.0.1,        0x384      0x387
                                                          239.255.255.255
MPLS, 12 entries                                          224.0.0.0         0x384      0x387
IPv4 fragment (MF) over PPP                               239.255.255.255   0x083      0x087
IPv4 fragment (offset 1) under one MPLS entry             224.0.0.0         0x183      0x387
protocol 0x0057 with the bytes of an IPv4 header          224.0.0.1         0x000      0x3FF
protocol 0xC021 with the bytes of an IPv4 header          239.255.255.255   0x000      0x3FF
non-standard PPP header (FF 13 00 21)                     224.0.0.0         0x00C      0x3FF
MPLS over IPv6, 0xE0 at the place of the destination      224.x.x.x         0x100      0x387
IPv4 cut by the frame end after header byte 17            224.0.0.0         cancelled
========================================================  ================  =========  =====

The one-bit neighbours of 224.0.0.0/4 make every input of the condition
matter to a case of its own. The fragment cases of section 7.1 keep their
checks, with flag 0 expected from their random destination.

Eight multicast frames (224.0.0.0, 239.255.255.255 and two other addresses)
are then sent into an empty queue with key_ready high, four right behind an
8-byte frame and four right ahead of one. Each key must carry flags 0x081 in
mask 0x087, and on lecco_prx_q512 it must also leave from the copy by the
rule of section 11.2.

11.4 Planted faults
-------------------

Four faults are planted by patch in tests/cases/faults. Each was applied to
a private copy of the project, whose bench was then run with ``signoff run
--only design,bench``. The table gives the outcome and the first failing
line.

============================  ==============  ====================  =================================================
Patch                         Block           Fails                 First failing line (run)
============================  ==============  ====================  =================================================
multicast_constant            both            bench, all 12 runs    ``key beat 2 is c5f8bf78067ee080, expected
                                                                    c5f8bf78067ee081`` (workload, frame seq 1)
multicast_bit28_ignored       both            bench, all 12 runs    ``key beat 2 is 22f0001731567181, expected
                                                                    22f0001731567180`` (workload, frame seq 13)
q512_copy_bit0_zero           lecco_prx_q512  bench, all 12 runs    ``key beat 2 is c5f8bf78067ee080, expected
                                                                    c5f8bf78067ee081`` (workload, frame seq 1)
multicast_flag7_ignored       both            none                  every run passes
============================  ==============  ====================  =================================================

Release 3.1's constant bit and the copy that keeps bit 0 at zero fail on
the first multicast key of the workload run, which on lecco_prx_q512
leaves from the copy. The first line of test=headers with seed 2 is
``key beat 2 is 489f031606502c80, expected 489f031606502c81`` in both. With
bit 28 left out, the first key to 240.0.0.0/4 fails. The copy fault patches
only the two-cycle reader, which lecco_prx does not build, so it belongs to
lecco_prx_q512 alone.

With flag 7 left out, the key is still right in every state that the ports
can reach, because a key without an IPv4 header holds a zero destination.
No port test can see this fault. It is for sign-off's rtl check, where the
netlist with the full condition differs from the patched RTL when the
record's ipv4 register is 0 and its destination starts with 1110. That
check needs the final netlists and was not run here.

11.5 Mutants of the flag
------------------------

The mutant check of sign-off draws from every expression of the RTL and
need not take the new one, so ``make check-flag-mutants`` runs mutants of
the flag 0 expression of lecco_key_extract.sv on both blocks.
tests/mutants/flag_mutants.py reads the expression from the RTL and writes
19 mutants: each of its five inputs stuck at 0, stuck at 1 and inverted,
the AND made an OR, and the output stuck at 0, stuck at 1 and inverted. No
mutated RTL is committed. Each mutant, and the RTL as it stands, runs
test=headers with seeds 2 and 12 on the simulator, through the project's
simulation command. A mutant is caught when a run fails. The check fails
when the RTL as it stands fails, when a run does not start, or when a
mutant survives that tests/mutants/flag_survivors.txt does not list.

Both blocks give the same result, in 17 s of wall time for both together at
four jobs (``make -j4 check-flag-mutants``). The RTL as it stands passes
both runs, and 18 of the 19 mutants fail test=headers with seed 2, all on
random destinations ahead of the flag's directed cases. Most fail on the
first multicast key at 1,082.9 ns. An input stuck at the value that
224.0.0.0/4 needs fails on the first key whose destination leaves the range
by that bit alone: destination bit 31 stuck at 1 at 1,450.3 ns, bit 30 at
11,649.3 ns, bit 29 at 13,302.6 ns and bit 28 stuck at 0 at 1,567.9 ns. In a
private copy whose model left flag 0 out of its key comparison, so that only
the values written in the tests judged it, the same 18 mutants still failed
test=headers with seed 2 on both blocks, on the fragment cases of section
7.1 and, for bit 30 stuck at 1, on the case to 160.0.0.0. The survivor is
listed in tests/mutants/flag_survivors.txt, as the next table shows.

==============  ==============  ==========================================================
Mutant          Block           Reason
==============  ==============  ==========================================================
ipv4_stuck1     both            A key without an IPv4 header holds a zero destination, so
                                flag 7 changes no key at the ports (the fault
                                multicast_flag7_ignored of section 11.4).
==============  ==============  ==========================================================

With ``FLAG_MUTANT_EXTRA=unchanged`` the script adds a mutant that only
wraps the expression in two inversions. The check then fails on both blocks
with ``FAIL flag mutants: unchanged survives``, which shows that a survivor
the list does not name fails it. A run whose simulator log lacks the
testbench's first line counts as not run, and fails the check as well.

The simulator is four-state, and its runs take another course than
Verilator's with the same seed. In test=headers with seed 2 it gives 574
keys on lecco_prx and 606 on lecco_prx_q512, against 604 and 604 in
Verilator.

11.6 Results
------------

All twelve runs pass on both blocks and at both grades of lecco_prx, and
so do the three runs of the directed testbench. The figures below come from
the sign-off runs made while the testbench was written, with lock, design,
bench, coverage and mutants (signoff/lecco_prx.toml, lecco_prx_155.toml
and lecco_prx_q512.toml on the same sources). The twelve runs took 10.7 s
together in Verilator on lecco_prx, 9.3 s at 155.52 MHz and 9.7 s on
lecco_prx_q512, against the bound of 40 s.

The next table gives the IPv4 keys of each run with flag 0 set and clear,
and on lecco_prx_q512 also by source (section 11.2).

=================  ==========  ==========  ==========  ==========  ==========  ==========
Run                lecco_prx   lecco_prx   q512        q512 from   q512 from   q512
                   136.08 MHz  155.52 MHz  all         the copy    the macros  either
=================  ==========  ==========  ==========  ==========  ==========  ==========
workload seed 1    341 / 621   306 / 671   341 / 621   271 / 456   23 / 47     47 / 118
headers seed 2     99 / 147    94 / 155    99 / 147    75 / 111    10 / 16     14 / 20
errors seed 3      115 / 211   102 / 217   115 / 211   90 / 176    7 / 9       18 / 26
gaps seed 4        180 / 365   194 / 366   180 / 365   180 / 365   0 / 0       0 / 0
pause seed 5       556 / 1006  568 / 998   742 / 1334  134 / 249   539 / 984   69 / 101
resets seed 6      171 / 294   152 / 298   159 / 285   131 / 227   7 / 11      21 / 47
registers seed 7   75 / 150    84 / 138    75 / 150    56 / 116    4 / 10      15 / 24
headers seed 12    89 / 146    85 / 151    89 / 146    64 / 119    9 / 10      16 / 17
errors seed 13     112 / 220   111 / 190   112 / 220   86 / 180    8 / 14      18 / 26
gaps seed 14       202 / 360   201 / 352   202 / 360   202 / 360   0 / 0       0 / 0
resets seed 16     164 / 286   163 / 295   156 / 288   125 / 238   7 / 9       24 / 41
registers seed 17  73 / 132    77 / 139    80 / 136    59 / 115    5 / 6       16 / 15
=================  ==========  ==========  ==========  ==========  ==========  ==========

Coverage is unchanged: 99.2% of the lines (1,030 of 1,038) and 98.5% of
the branches (393 of 399) on lecco_prx at 136.08 MHz, 98.8% (1,026) and
98.2% (392) at 155.52 MHz, and 99.3% (1,085 of 1,093) and 98.6% (434 of
440) on lecco_prx_q512. The mutant check's default draw catches 30 of 30
over all modules on both blocks and at both grades, and 18 of 20 in control
logic on lecco_prx and 19 of 20 on lecco_prx_q512, with the survivors of
section 10.6. Its one mutant in lecco_key_extract.sv lies at line 348, so
the flag 0 expression is reached by the mutants of section 11.5 alone.

The figures of the runs move, because the random traffic changes
(section 11.1). The next table compares them with release 3.1's figures in
runs/signoff.csv.

=================  ======  ===========  ===========  ===========  ===========  ===========  ===========
Figure             Limit   lecco_prx    lecco_prx    lecco_prx    lecco_prx    q512         q512
                           136.08 MHz   136.08 MHz   155.52 MHz   155.52 MHz   release 3.1  release 3.2
                           release 3.1  release 3.2  release 3.1  release 3.2
=================  ======  ===========  ===========  ===========  ===========  ===========  ===========
frames_per_us      none    1.332        1.387        1.435        1.548        1.332        1.387
bytes_per_us       none    280.1        279.9        279.7        278.7        280.1        279.9
workload_ns        none    1.12629e+06  1.08149e+06  1.04552e+06  9.69001e+05  1.12629e+06  1.08149e+06
cmt_latency        17      14           14           14           14           14           14
key_interval       3       3            3            3            3            3            3
key_interval_skip  3 + n   4            5            4            4            3            3
pause_us           none    23.87        23.87        23.86        23.86        47.74        47.74
=================  ======  ===========  ===========  ===========  ===========  ===========  ===========

key_interval_skip is the first run's that prints it, now the workload run
on lecco_prx. The largest commit latency over all runs at 155.52 MHz is 15
cycles, in both gaps runs, as with release 3.1's testbench and RTL in a
private build on the same machine.

11.7 Not run
------------

The following was not run for this section.

- Gate-level simulation of the new runs on the synthesized and final
  netlists, and the sign-off faults check. The four patches were planted in
  private copies, and the configurations name none of them yet.
- The rtl check against multicast_flag7_ignored, which needs the final
  netlists.
- The record check. The workload figures above differ from
  runs/signoff.csv by more than 2%.
- The flag mutant check at 155.52 MHz. It runs at the testbench's default
  core period of 7.348 ns.
- The rule of section 11.2 on other seeds than those of the twelve runs.

12 Release 4.0
==============

12.1 Runs and phases
--------------------

Release 4.0 adds the memory self-test of every SRAM macro (Lecco-PRX port
and register interface, section 7.5, and Lecco-PRX design specification,
section 18). The testbench checks it at the ports alone, as it checks the
rest of the block, and the run list keeps its twelve entries. Two runs gain
a self-test phase through the plusarg ``+mbist``, which the other ten leave
out, and every test of release 3.2 runs in full in both. The runs
test=headers with seed 2 and test=pause with seed 5, which planted faults
name, are unchanged. The phases are in tb/lecco_tb_mbist.svh, which
tb/lecco_prx_tb.sv includes.

The two runs are listed below.

=====================================  =====================================================================
Run                                    Self-test phase
=====================================  =====================================================================
+test=registers +seed=7 +mbist=run     ahead of the registers test: reset values, map and access rules, a
                                       run on a quiet line; after it: two refused starts, a run under
                                       traffic, the slots after a run
+test=resets +seed=6 +mbist=resets     after the resets test: core_rst_n in a run, core_rst_n behind a
                                       START, hresetn in a run
=====================================  =====================================================================

The part of the registers run that comes ahead of the registers test sends
no frame, because that test begins by reading every counter at zero. Its
quiet run prints ``FIGURE mbist_cycles``.

Two release 3.2 checks change with the register map. Every read of all
counters, in every run, now includes MBIST_CANCELS as the twelfth counter.
The registers test's list of unmapped addresses held 0x04C and 0x050, which
release 4.0 maps, and now holds 0x060 and 0x07C in their place.

12.2 Cases and checks
---------------------

Every STATUS read of a phase is held to the form of the interface: no bit
outside BUSY, DONE, PASS, REFUSED and one FAIL bit for each macro (seven on
lecco_prx, eight on lecco_prx_q512), BUSY alone, PASS only with DONE and
no FAIL bit, REFUSED alone, and DONE with PASS or a FAIL bit. After a run,
MBIST_FAIL must name a macro whose FAIL bit is set, a background that the
macro takes, an element that reads (1 to 5) and a word of the queue, with
nothing in its unused bits and a nonzero MBIST_FAIL_BITS, and both must be
0 after a pass or a refused start. The cases are given in the next table.

============================  ====================================================  ===================================================
Case                          Stimulus                                              Checks
============================  ====================================================  ===================================================
reset values and map          reads after the reset, writes to the four read-only   MBIST_CONTROL, MBIST_STATUS, MBIST_FAIL,
                              registers, other sizes, unaligned addresses of        MBIST_FAIL_BITS and MBIST_CANCELS read 0, every
                              MBIST_CONTROL and MBIST_FAIL, START at 0 with random  such access gets ERROR, no run begins
                              other bits
quiet run                     START with random other bits, empty queue, quiet      CONFIG_LOADED 0 on the first read after the write,
                              line                                                  then 1 on three reads; STATUS 0x00000001, then
                                                                                    0x00000006 with MBIST_FAIL and MBIST_FAIL_BITS 0;
                                                                                    START reads 0; the run length of section 12.4
refused, keys waiting         1 to 5 keys held by key_ready low on a quiet line     STATUS 0x00000008, so DONE and PASS of the run
                                                                                    before were cleared; every key leaves afterwards
refused, in traffic           START among 60 frames of 64 to 120 bytes back to      STATUS 0x00000008; every frame against the model
                              back, so that the frame on the line holds a slot
run under traffic             good frames at line rate through the run and 60       frames admitted in the hold cancelled and counted;
                              after it, random key_ready, counter reads, an MTU     key_valid 0 while the run surely goes on; STATUS
                              write with readback, a second START in the run        0x00000001 after the second START; the run length
                                                                                    counted from the first START; counters of section
                                                                                    12.3
slots after a run             KEY_SLOTS frames behind key_ready low, then one more  QUEUE_FULL rises by exactly 1, STATUS stays
                                                                                    0x00000006
core_rst_n in a run           traffic for 20% to 70% of a run, then core_rst_n      MBIST_CANCELS above 0 and exact before the reset;
                                                                                    ERROR for MBIST_STATUS, MBIST_FAIL,
                                                                                    MBIST_FAIL_BITS and MBIST_CANCELS in reset,
                                                                                    MBIST_CONTROL 0; all four 0 after it; 40 frames
                                                                                    commit while STATUS reads 0
core_rst_n behind a START     core_rst_n 0 to 4 hclk cycles after the START write   STATUS 0 after the reset; 40 frames commit while
                                                                                    STATUS reads 0
hresetn in a run              hresetn for 4 to 8 hclk cycles at 20% to 70% of a     MBIST_CONTROL 0 and the configuration at its reset
                              run under traffic                                     values; STATUS 0x00000001, then 0x00000006 with the
                                                                                    run length of the first START; 40 frames commit
                                                                                    while STATUS stays 0x00000006
============================  ====================================================  ===================================================

MBIST_STATUS, MBIST_FAIL and MBIST_FAIL_BITS are read with at most 12 wait
states, as a counter is, and MBIST_CONTROL with none.

12.3 Model of the hold
----------------------

The reference model counts MBIST_CANCELS as its twelfth counter and holds
the key queue where the test places the hold. It takes a frame at its
eighth byte as the line carries it, and the block admits it up to 250 ns
later. A frame that the model admits from 270 ns and 14 core cycles after
the START write until MBIST_OPS core cycles after it, less 250 ns, surely
finds the queue held. It must be cancelled, and counts in FRAMES_CANCELLED,
QUEUE_FULL and MBIST_CANCELS. A frame admitted from 250 ns before the write
until the completion of the STATUS read that shows DONE may find the queue
held or not, and the commit bus decides which. For a refused start that
window ends 270 ns and 14 core cycles after the write. The frames of a run
are good frames, so each such frame is either committed or cancelled by the
hold, and the counts on a quiet line are exact.

The run under traffic also compares the counters with the commit bus
directly. On a quiet line after the run, FRAMES_CANCELLED, QUEUE_FULL and
MBIST_CANCELS must each have risen by the number of cancels seen since the
START.

12.4 Run length
---------------

``FIGURE mbist_cycles`` counts core_clk cycles from the data phase of the
START write to the completion of the first STATUS read that shows DONE. A
run takes MBIST_OPS cycles of operations (15,360 on lecco_prx, 46,080 on
lecco_prx_q512) and at most 12 more of its own. The START transfer adds at
most 270 ns, and polling at most two STATUS reads of 16 hclk cycles each
(address phase, 12 wait states, data phase and the master's turnaround).
The figure must therefore lie within the bounds below, where T is the
core_clk period::

  MBIST_OPS <= mbist_cycles <= MBIST_OPS + 12 + ceil((270 ns + 640 ns) / T)

The upper bound is MBIST_OPS + 136 at 7.348 ns and MBIST_OPS + 154 at
6.430 ns. A run that leaves out one element of one background is at least
256 cycles short, so it falls below the lower bound, and a run 256 cycles
too long lies above the upper one. The run under traffic and the run across
hresetn are held to the same bounds from their first START, so a second
START or an hresetn that restarted the run would fail.

12.5 Planted defects
--------------------

Ten memory defects are planted by patch in tests/cases/faults. The kit's models of
the 256x32 and 256x16 macros are not changed, so those defects stand in the
wrapper rtl/lecco_sram_2p.sv: a behavioural copy of the cells follows the
port A writes with the defect, and its reads replace the macro's read data.
The 512x32 defect stands in the testbench's own model of that macro. The
defects of the wrapper's 256x32 branch lie in all six key macros, so each
sets FAIL bits 8 to 13 and names macro 0.

Each patch was applied to a private copy of the project, and its bench was
run with ``signoff run --only design,bench``. The next table gives the
first failing read that the self-test recorded, which is the one that each
patch predicts, and the runs that failed.

==========================  ==============  ==================================  ================================  ===================
Patch                       Block           Defect                              First failing read: macro,        Runs failed
                                                                                background, element, word,
                                                                                FAIL_BITS
==========================  ==============  ==================================  ================================  ===================
mbist_stuck_at_0            lecco_prx       word 0x37 bit 11 stuck at 0         0, 0, 2, 55, 0x00000800           all 12
mbist_stuck_at_1            lecco_prx       word 0xC4 bit 26 stuck at 1         0, 0, 1, 196, 0x04000000          all 12
mbist_transition            lecco_prx       word 0x5B bit 3 cannot rise         0, 0, 2, 91, 0x00000008           all 12
mbist_address_decoder       lecco_prx       address 0xA6 reaches word 0x26      0, 0, 1, 166, 0xFFFFFFFF          both self-test
                                                                                                                  runs, pause
mbist_coupling_down         lecco_prx       rising bit 6 of word 0x40 clears    0, 0, 4, 65, 0x00000040           both self-test runs
                                            bit 6 of word 0x41
mbist_bit_coupling          lecco_prx       bit 16 of word 0x9D takes the       0, 5, 1, 157, 0x00010000          11 of 12
                                            value written to bit 0
mbist_read_bit_stuck        both            port B read bit 21 stuck at 0, all  0, 0, 2, 0, 0x00200000            all 12, 10 of 12 on
                                            32-bit key macros                                                     lecco_prx_q512
mbist_verdict_cell          both            verdict word 0xE2 bit 9 stuck at 1  6, 0, 1, 226, 0x00000200;         both self-test runs
                                                                                6, 0, 1, 452 on lecco_prx_q512
mbist_q512_upper_half       lecco_prx_q512  512x32 word 0x1D3 bit 17 stuck      0, 0, 1, 467, 0x00020000          5 of 12
                                            at 1
mbist_q512_odd_verdict      lecco_prx_q512  odd verdict macro word 0x4D bit 12  7, 0, 2, 155, 0x00001000          both self-test runs
                                            stuck at 0
==========================  ==============  ==================================  ================================  ===================

Why each defect escapes the elements before the one that finds it is given
below. In every case the self-test fails in the quiet run of the registers
run, before any frame is sent.

- Stuck-at 0 and the transition fault. M1 reads the 0 that M0 wrote, and
  its write of 1 does not take. M2 of background 0 reads 0 where it expects
  1.
- Stuck-at 1. M0's 0 does not take, and the first read, M1 of background
  0, sees 1.
- Address decoder. M0 writes 0 to word 0x26 twice, which hides the fault.
  M1 then writes 1 at address 0x26 and reads address 0xA6, which reaches
  the same word, against 0, so every bit differs.
- Coupling between words. The up elements M1 and M2 write the aggressor
  (0x40) before the victim (0x41), so the victim is written after the
  disturbance and reads back correctly. M3 runs down, writes the victim's
  1 first and then raises the aggressor, which clears the victim, and M4
  reads it. M4 is the only element that sees it.
- Coupling between bits. Bits 0 and 16 are equal in the solid background
  and in backgrounds 1 to 4, so a bit that follows the other changes
  nothing there. Background 5 (0x0000FFFF), which only the key macros take,
  is the first to set them apart.
- Port B read bit. Background 0's M1 reads 0 everywhere, which the stuck bit
  matches, and M2's first read of 1 at word 0 fails.
- Verdict cell. Operation writes and reads bit 0 alone, so the defect in bit
  9 changes no key and no verdict. The self-test writes the background
  into bits 15 to 1 as well, and M1 reads 1 there. On lecco_prx_q512 the
  patch puts the defect in both verdict macros, at slots 452 (macro 6) and
  453 (macro 7).
- Upper half. The cell lies at word 467, which a test of 256 words would
  never reach, and M1 reads it.
- Odd verdict macro. As the verdict cell, with the stuck bit at 0, so M2 of
  background 0 finds it at slot 155 (word 0x4D of macro 7).

The coupling faults and both verdict defects fail only the two runs with a
self-test phase, so only the self-test finds them. The address decoder fault
also reaches the pause run, where more than 128 slots are in use. The other
defects also change keys in operation.

With mbist_verdict_cell on lecco_prx_q512 both verdict macros hold the
defect, and MBIST_STATUS reads 0x00004002 (FAIL bit 14 alone) at
343,699.9 ns in test=registers with seed 7, and 0x00004002 again across
hresetn in test=resets with seed 6. The derivative's verdict pair shares
one set of read flops and one fail flop, and the interface (section 7.5)
states that at most one of FAIL bits 14 and 15 reads 1.

Six more defects stand in lecco_prx_q512's 512x32 model, so that the
derivative's key macros carry each kind of defect that lecco_prx's do, and
one patch plants a controller fault in both blocks. These were written with
sign-off's faults check as their test, and each must fail the self-test run
test=registers,seed=7,mbist=run there.

============================  ==============  ==========================================  ============================
Patch                         Block           Defect                                      Expected first failing read
============================  ==============  ==========================================  ============================
mbist_q512_stuck_at_0         lecco_prx_q512  word 0x137 bit 11 stuck at 0                0, 0, 2, 311
mbist_q512_stuck_at_1         lecco_prx_q512  word 0x0C4 bit 26 stuck at 1                0, 0, 1, 196
mbist_q512_transition         lecco_prx_q512  word 0x05B bit 3 cannot rise                0, 0, 2, 91
mbist_q512_address_decoder    lecco_prx_q512  address 0x1A6 also writes word 0x0A6        0, 0, 3, 166
mbist_q512_coupling_down      lecco_prx_q512  rising bit 6 of word 0x140 clears bit 6 of  0, 0, 4, 321
                                              word 0x141
mbist_q512_bit_coupling       lecco_prx_q512  bit 16 of word 0x19D follows bit 0          0, 5, 1, 413
mbist_element_skipped         both            the controller skips element M3             0, 0, 4
============================  ==============  ==========================================  ============================

The derivative's address decoder fault differs from lecco_prx's: the upper
address writes the lower word, so the up elements pass it by (the lower word
already holds what the upper write brings), and M3, which runs down, writes
the upper word first and then reads 1 at the lower one. With M3 skipped, M4
reads the 0 that M2 left where it expects 1, and every background is one
element short (the testbench's run-length check also fails on it, at 12,327
cycles in lecco_prx).

12.6 Results
------------

All twelve runs pass on both blocks and at both grades of lecco_prx, with
the RTL of release 4.0 (signoff/lecco_prx.toml, lecco_prx_155.toml and
lecco_prx_q512.toml, ``--only design,bench``). The self-test figures are
given in the next table.

=============================  ============  ============  ==============
Figure                         lecco_prx     lecco_prx     lecco_prx_q512
                               136.08 MHz    155.52 MHz    136.08 MHz
=============================  ============  ============  ==============
mbist_cycles (quiet run)       15,394        15,405        46,118
bounds of section 12.4         15,360 to     15,360 to     46,080 to
                               15,496        15,514        46,216
run under traffic (cycles)     15,402        15,421        46,115
run across hresetn (cycles)    15,391        15,415        46,124
frames cancelled by the hold   483           488           1,585
refused start (cycles to the   51 and 48     55 and 55     51 and 51
REFUSED read)
=============================  ============  ============  ==============

STATUS.CONFIG_LOADED read 1 on the third read after the START write,
260 ns after it, in every configuration. The other figures of the runs
equal those of section 11.6 for release 3.2, because the runs without a
phase are unchanged. The twelve runs took 17.4 s together on lecco_prx,
16.1 s at 155.52 MHz and 23.7 s on lecco_prx_q512, with four runs at a time
on a loaded machine, against the bound of 40 s. The two runs with a phase
take 1.3 s and 3.0 s on lecco_prx and 3.5 s and 4.0 s on lecco_prx_q512.

Two changes made in a private copy show that the checks of the hold and of
the run length fail on a wrong block. With the hold left out of the key
stage's slot_free, both runs with a phase fail, first with ``commit of
frame seq 105 (28 bytes, end END_FLAG), expected cancel`` and ``key_valid
during a memory self-test run``. With MBIST_OPS raised by 256 in the
testbench, which is how a run 256 cycles short meets the check, both fail
with ``DONE read 15394 core cycles after START, expected 15616 to 15752``.
The controller fault tests/cases/faults/mbist_element_skipped.patch, which
leaves out M3, fails both runs with a phase on lecco_prx, with STATUS
0x00007F02 and ``DONE read 12327 core cycles after START, expected 15360 to
15496`` in the quiet run.

The coverage check reaches 98.3% of the lines and 96.5% of the branches on
lecco_prx, and 98.3% and 96.7% on lecco_prx_q512, with the main testbench
alone. The points left in lecco_mbist.sv are the recording of a failing
read (the first macro, the record, the choice of FAIL_BITS by macro), which
a fault-free macro never reaches. The mutant check's default draw catches
28 of 30 over all modules and 17 of 20 in control logic on both blocks. The
survivors are given below.

==================================  ==============  ==========================================================
Mutant                              Block           Reason
==================================  ==============  ==========================================================
lecco_mbist.sv:240, ``active``      both            The verdict macro is not read in a run. Every compare of
inverted in the verdict read                        the other macros still passes, so a run of fault-free
                                                    macros ends with PASS as before.
lecco_mbist.sv:291, ``load`` stuck  both            No read flop loads in a run, so no compare fails. As the
at 0                                                verdict read, only a failing macro would show it.
lecco_mbist.sv:291, ``compare``     both            No compare is made. As above.
stuck at 0
lecco_mbist.sv:308, key_loading     lecco_prx_q512  The two-cycle read loads at most every second cycle, so
inverted as the condition of the                    the expected background and element are taken in a cycle
expected background and element                     between loads, which holds the same ones. The expected
                                                    word of every compare stays right.
lecco_rx_capture.sv:19, cap_data    both            Every rx_clk edge loads the register, and the core takes
not reset                                           it only with cap_valid, which the reset clears. This
                                                    reading was not tried on a run.
lecco_key_stage.sv:90,              lecco_prx       As in section 10.6.
verdict_pointer[8] inverted
==================================  ==============  ==========================================================

The survivors in lecco_mbist.sv leave a self-test that never fails, or one
that records a failing read wrongly.
No run of the testbench can reach them, because the kit's models of the
macros of lecco_prx have no defect, and the testbench may not change them.
The planted defects of section 12.5 are the test of that logic.

12.7 Not covered
----------------

The testbench does not cover the following for release 4.0.

- The recording of a failing read in any run of the testbench. The
  planted defects reach it, and the faults check runs them.
- Two macros that fail in different reads of one run, apart from
  mbist_verdict_cell on lecco_prx_q512 (section 12.5).
- A START written while core_rst_n is asserted, and a START while hresetn
  is asserted.
- The exact time at which the hold begins and ends. Frames admitted within
  270 ns and 14 core cycles of the START write, and from the earliest end
  of a run to the STATUS read that shows DONE, may go either way.
- The time to CONFIG_LOADED after a START, which the interface does not
  bound.
- A self-test run in test mode, and scan.
- Gate-level simulation of the new phases, and the faults check of
  sign-off. The ten defects were planted in private copies at 136.08 MHz
  and on lecco_prx_q512, and not at 155.52 MHz.

13 Release 4.1
==============

13.1 Cases
----------

Release 4.1 changes how each domain sees the others' resets (Lecco-PRX port
and register interface, sections 4.2, 7.1, 7.2 and 9). The cases below run at
the end of test=resets, in the runs with seeds 16 and 6, and the START case
after hresetn at the end of the self-test phase of the run with seed 6. The
run list is unchanged.

====================================  ==========================================================================
Case                                  Check
====================================  ==========================================================================
core_clk starts late                  hclk and rx_clk run, all three resets are released and core_clk has no
                                      edge for 2 to 4 us while the line sends 8-byte frames. STATUS reads 0 and a
                                      counter read gets ERROR within 12 wait states. Once core_clk runs, every
                                      committed frame is one that the line sent after the core left reset
                                      (three rx_clk periods of margin), in order, at most one garbage frame from
                                      the zero history is cancelled ahead of them, FIFO_OVERFLOWS reads 0, and
                                      STATUS reads 0x00000003.
reads after hresetn                   a FRAMES_COMMITTED read and a STATUS read in the first and in the second
                                      hclk cycle after an hresetn of 100 to 200 ns: the exact count within 15
                                      wait states, and CORE_ACTIVE 1.
START after hresetn                   a START in the first or second hclk cycle after hresetn, key queue empty:
                                      OKAY, BUSY once CONFIG_LOADED reads 1, and the run ends with DONE and PASS.
first word after rx_rst_n             the words on the first two rx_clk edges after the release are zero words
                                      that the line's scrambler does not count, and a flag and a frame follow
                                      from the third edge: the frame comes out only if the third edge's word is
                                      the first taken and the second edge's is not.
rx_rst_n on a paused line             no word in flight at the assertion: the frame after the release follows a
                                      single flag and must come out exactly, with ABORTS and RUNTS unchanged.
rx_rst_n among flags                  random point, eight flags after the release: the runts and aborts counted
                                      ahead of the first flag match the history of some prefix of the words
                                      received (0 to 8 of the last ones dropped).
rx_rst_n on a line of ones            8 rounds a run: the block hunts, the line sends 0xFFFFFFFF words, and
                                      rx_rst_n is asserted 0.5 to 1.95 core_clk periods after the first core_clk
                                      edge that follows a word's write, which in most rounds leaves a written
                                      word visible to the read side. Every prefix leaves a history of 43 ones,
                                      and one flag and a 28-byte IPv4 frame scrambled with it must come out
                                      committed, with no runt, abort or FCS error.
START in core reset                   a write of 1 to MBIST_CONTROL about 150 ns into a core reset, after a
                                      STATUS read that shows CORE_ACTIVE 0: ERROR after one or two wait states,
                                      and MBIST_STATUS stays 0 after the release. A write of 0 gets OKAY with at
                                      most one wait state.
====================================  ==========================================================================

13.2 Results
------------

Every case but the two on a paused line and among flags fails on release
4.0's RTL (af3596a) with a message that names it. The line of ones failed 65
of 96 rounds over 12 seeds there, each with the frame cancelled for its FCS.
On release 4.1's RTL the twelve runs pass in both blocks. The counter read
in the first hclk cycle after hresetn took 8 or 9 wait states and in the
second 7, and 15 of the 16 resets on a line of ones in each block fell with
a written word visible to the read side. The line of ones also found that
the first repair left the FIFO entries' clock gates open during rx_rst_n, so
that the reset capture stage's zero word was written into every entry; two
of 16 rounds failed before the entry gates were kept closed. Sign-off's
gate-level runs at 155.52 MHz, whose reseeded starts draw other stimulus,
found that the among-flags case compared RUNTS with the model before its
prefix check; the case now reads the counts plainly and judges them by
that check alone.

13.3 Not covered
----------------

- The paused-line and among-flags cases pass on release 4.0 too, so only
  the line of ones tells the repair of the FIFO words apart. The
  among-flags case sees a wrong history only where the wrong bits form a
  0x7E, and asserts rx_rst_n only between frames.
- The one-garbage-frame allowance after a late core_clk start was never
  exercised in the runs made, since no seed produced that frame.
- The bound on the time from a START to CONFIG_LOADED (interface section
  7.5) is not checked against the runs.
- The new cases ran in the RTL runs and in sign-off's gate-level and mutant
  checks as part of their runs; they were not run alone on the netlist.
