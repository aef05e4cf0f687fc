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
SystemVerilog reference model written from doc/interface.rst. It is built by
Verilator 5 (``--binary --timing``) and runs once for each plusargs entry of
design.json. It uses no DPI, writes no file, overrides no parameter and
reaches into no instance. A watchdog ends every run.

The three functional clocks run at the periods below. Each clock starts at a
random phase from the run's seed, on a grid that keeps rising edges of
different clocks from ever meeting, so every crossing is exercised at a
different phase in each run.

=========  =========  ===================================================
Clock      Period     Source
=========  =========  ===================================================
core_clk   7.348 ns   ``+period_ns``, 7.348 ns when absent
rx_clk     12.860 ns  fixed
hclk       20.000 ns  fixed
=========  =========  ===================================================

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
stretches of 1 to 60 cycles. The AHB-Lite master runs pipelined NONSEQ and
SEQ transfers, IDLE and BUSY transfers, unselected transfers, transfers of
other sizes and alignments, and an address phase withdrawn while hready is
held low by another slave. hwdata carries random values outside the data
phase of a write.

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
Rule (interface.rst section)                    Check
==============================================  ================================================
packet words (5.1)                              every payload byte, pkt_be form, pkt_sop and pkt_eop marks, payload length, disabled bytes zero
packet bus idle (5.1)                           pkt_data, pkt_be, pkt_sop, pkt_eop zero while pkt_valid is 0
payload before its bytes (5.1)                  no byte leaves before the line carried it and the four after it
commit bus (4.5, 5.2)                           one cmt_valid for each admitted frame, in sequence order, after its pkt_eop, with the model's outcome
sequence numbers (5.3)                          cmt_seq and key sequence field against the model's numbering from each core reset
commit latency (5.4)                            every frame closed by a flag, an abort or an MRU cut, counted in core_clk edges, at most 17
key record (6.1, 6.2)                           all three beats of every key against the model, key_last on the third beat only
key order and count (6.5)                       keys in sequence order, one for each commit, none for a cancel, first beat after the commit cycle
key bus stability (6.5)                         key_data and key_last hold while key_ready is 0, key_valid does not fall before its beat
key bus idle (6.5)                              key_data and key_last zero while key_valid is 0
key interval (6.5)                              first beats at most 3 cycles apart, plus one for each cancelled frame between, while key_ready is high and the second frame was committed before the first beat
key slots (6.4)                                 frames admitted into a full queue cancelled and counted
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

- A frame admitted near a full key queue may get a slot or not. The model
  decides a slot only where the queue surely has room or surely has none
  (all 256 slots held by committed frames whose keys cannot leave), and
  accepts either outcome in between, with QUEUE_FULL counted as a range.
- A frame in progress when new MRU or MTU values arrive may be judged with
  either value. The model marks every frame that is open from 400 ns before
  the write until the load deadline (270 ns after a write, 330 ns after a
  reset), accepts a cut at either MRU, and accepts either value of the
  total-length flag.
- A counter read returns a value between the model's count 400 ns before
  the read starts and its count 100 ns after the read ends. Reads on a quiet
  line are therefore exact.
- At a line-side reset, words captured in the last 120 ns before it may be
  lost in the FIFO. The run sends zero bytes there, and the aborted frame's
  payload may end anywhere in them.

4 Runs
======

The runs are started by ``signoff run signoff/lecco_prx.toml --only
design,bench``. Each run is one plusargs entry. The table lists what each drives, what it
covers and the figures it prints. R1 to R7 and S1 to S4 are the findings of
the design review (doc/design_review.rst): S1 is rx_rst_n alone just before a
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
+test=headers +seed=2       IHL 5 to 15 under 0, 1 and 2 labels, IPv6 and           R4, R5, S4        cmt_latency, key_interval
                            pseudowire under 1 and 2 labels, stacks of 3 and 4,
                            stacks cut short, non-standard PPP headers, TTL 0 to
                            2, total length around the MTU, checksum, version,
                            IHL and length errors, truncated headers, MTU 100
+test=errors +seed=3        escapes across word edges, runts of 1 to 7 bytes,       S2                cmt_latency, key_interval
                            aborts after 0 to 40 bytes, double aborts, MRU - 1,
                            MRU and past it with an abort among discarded bytes,
                            FCS errors, parity errors in frames, flags and
                            escapes, aborts split over a word edge, FIFO
                            overflow from rx_clk at 4.0 to 5.0 ns inside
                            unscrambled frames, random mix
+test=gaps +seed=4          idle flags for 3 to 6 us after partial last words,      R1, R3            cmt_latency, key_interval
                            36-word rx_pval gaps before and after the closing
                            flag, 300 minimum IPv4 frames back to back with each
                            flag in the next word, 35% random rx_pval gaps
+test=pause +seed=5         single frames and pairs at an empty queue, a 31 us      R2                cmt_latency, key_interval
                            lookup-engine pause at minimum frames (queue full),
                            drain at full key rate, a second pause
+test=resets +seed=6        rx_rst_n inside a frame just before a core_clk edge,    R6, R7, S1, S3    cmt_latency, key_interval
                            core_rst_n with keys waiting and a counter read in
                            its wait states, hresetn during a configuration
                            transfer, writes in the first cycle after each
                            reset, one and two MRU writes around each reset with
                            readback and frames at the programmed MRU
+test=registers +seed=7     reset values, masks, every ERROR case, pipelined        7.1 to 7.4, 9.2   cmt_latency, key_interval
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
plus one for each cancelled frame.

5 Results
=========

All twelve runs pass on the first complete RTL. Together they take about
10 s of processor time (the workload run 3.8 s), and the build about 40 s.
The figures are given below.

=====================  ======  =======  ===========================================
Figure                 Limit   Value    Run
=====================  ======  =======  ===========================================
cmt_latency            17      14       every run
key_interval           3       3        every run with a key backlog
key_interval_skip      3 + n   5        errors, seed 13 (two cancelled frames)
frames_per_us          none    1.461    workload (frames of 8 to 1,599 bytes)
bytes_per_us           none    279.6    workload (packet bus payload bytes)
=====================  ======  =======  ===========================================

Line coverage of the RTL by the runs is 99.2% and branch coverage 98.9%.
Every run also passes on the synthesized and the final netlist, from three
random start states and from all ones (156 s for the 24 items).
The mutant check has not been judged yet. With no mutant on, every run
fails on the RTL as Yosys reads it, where pkt_data byte lanes 1 and 2 stay
zero, so some RTL construct is read differently by Yosys and by Verilator.
The item stands in tb/pending until the RTL reads the same in both.

6 Not covered
=============

The testbench does not cover the following.

- The exact words lost in a FIFO overflow. The errors run accepts any
  payload and any count of marks from one to the number of words in the
  burst, and requires the frame to be cancelled.
- R8, R9 and R10, which are layout budgets checked by the flow's own
  scripts, and the port A and port B address assertion of R2, which belongs
  inside the key stage.
- Test mode. test_mode and scan_en are held at 0, and scan_out is not read.
- Sequence number wrap at 65,536 frames and counter wrap, which no run is
  long enough to reach.
- A header window other than 48 bytes. The model takes HDR_WINDOW_BYTES
  as 48, the value of this release.
- A DESCRAMBLE change while words arrive. The runs change it only with
  rx_pval low, because the word at which it takes effect is not specified.
- An rx_rst_n assertion between frames, when no frame holds a byte.
