=====================
1 Key queue ordering
=====================

The key queue holds one 192-bit key record and one 16-bit verdict for every
frame that gets a slot. It has 256 slots in the six key SRAMs and the verdict
SRAM of the key stage. Port A of each macro is written by its own writer and
port B is read by the reader, all on core_clk. Keys leave on the key bus in
frame order, and a failed frame's slot is skipped without a key.

The ordering rules below were checked in two Murphi models before the key
stage RTL was written, and a third model checks the reader as built. The
models are in ``model/`` and run with ``make model``.

1.1 Admission
=============

A frame is admitted when its 8th byte leaves the destuffer. Runts are never
admitted. At admission the frame takes the next 16-bit sequence number and,
when the occupancy is below 256, the slot given by the allocation counter
modulo 256. Otherwise it gets no slot and is cancelled and counted as a full
queue.

The slot comes from the allocation counter and never from the sequence
number, because frames without a slot also take a sequence number. The
occupancy is the registered difference of the allocation and release
counters. A release on the same edge as an admission is not seen by that
admission, so a frame arriving on the edge that frees the last slot is
cancelled.

The admission tags the frame with its slot (or with "no slot"), and the tag
travels with the frame to both writers. Each writer addresses port A with its
own pointer, which the models take to equal the tag. The RTL asserts that
each pointer moves by one on every write of its writer and that no slot is
read before both pointers have passed it.

1.2 Key and verdict writes
==========================

Every slotted frame causes exactly one key write and exactly one verdict
write, each in frame order. The models allow the writes at the following
times:

* The key can be written as early as the later of two events: admission,
  and the arrival of the last header byte the key needs. A frame whose
  needed fields lie in its first 8 bytes (a PPP header with a protocol that
  carries no further key fields) can therefore write its key at admission.
* When the frame ends before its fields are complete (truncated, aborted or
  cut at the MRU), the key is written at the frame end with the partial-key
  flag set.
* The verdict is written at the frame end, for failed frames too.
* A frame without admission (a runt) or without a slot writes neither,
  even when its fields were complete before it ended.

The two pointers are 9 bits wide (slot number plus lap bit) and are reset
by core_rst_n. In the models either write of a frame can come first.

The RTL writes every key at the frame end. The header aligner writes the key
record three cycles after the frame's last compacted word, because payload
and FCS bytes can be told apart only once the frame length is known. That is
the commit cycle, in which the verdict is written too, so both writes of a
frame fall on one edge. The models cover that order, and C4 below is the
fault it can cause.

1.3 Reader pipeline
===================

The reader of the pipeline model holds one slot in each of three stages:
the port B request, the read-data flops and the key output register. The
registers below are reset by core_rst_n. The SRAM contents are not, and
nothing in them is used until it has been written after the reset.

.. table:: Reader registers

   =================  =======  =============================================
   Register           Bits     Content
   =================  =======  =============================================
   allocated          9        admission counter
   released           9        release counter
   key_wptr           9        key writer pointer
   verdict_wptr       9        verdict writer pointer
   read_ptr           9        next slot to request on port B
   fetch_valid        1        port B request made on the previous edge
   data_valid         1        read-data flops hold a slot
   read-data flops    192+16   key and verdict from the macro pins
   out_valid          1        output register holds a key
   output register    192      key being sent
   beat               2        beat of the key on key_data (0 to 2)
   =================  =======  =============================================

The read-data flops take the macro outputs on the edge after a request and
hold otherwise. They are clock-gated by fetch_valid, so no logic is placed
between the macro pins and the flops. Each edge does the following, with
every term taken from registers except key_ready:

.. table:: Reader terms on each core_clk edge

   ============  ===================================================================
   Term          Definition
   ============  ===================================================================
   beat_taken    out_valid and key_ready
   last_taken    beat_taken and beat = 2
   skip          data_valid and the verdict in the data flops fails
   load          data_valid, verdict passes, and (not out_valid or last_taken)
   data_free     not data_valid, or the verdict fails, or not out_valid
   issue         key_wptr /= read_ptr and verdict_wptr /= read_ptr and
                 not fetch_valid and data_free
   ============  ===================================================================

On issue, port B of all seven macros reads slot read_ptr and read_ptr is
incremented. fetch_valid takes issue. The read-data flops load when
fetch_valid is set, and data_valid is cleared by skip or load unless
fetch_valid refills it. The output register loads on load, with beat = 0,
and beat counts accepted beats. The release counter is incremented once for
last_taken and once for skip, so it can move by two on one edge.

The pointer comparison uses the registered write pointers, so a slot is read
no earlier than the edge after its later write, and port A and port B never
address one slot on the same edge. issue does not depend on key_ready, which
keeps the key_ready input out of the SRAM request path. key_ready only
enables the output register and the beat counter.

Releases are counted, not addressed. A failed slot behind a key stalled on
key_ready is released at once, so the queue keeps admitting while the key
waits. The stalled key's own SRAM slot can then be written for a later frame
before its last beat leaves, which is safe only because the output register
holds the whole 192-bit key. The beats must never be read from the SRAM
again.

The timing with key_ready held high and the slots already written is shown
below. Edge n is the first request.

.. table:: Reader timing with key_ready high

   ======  =====================  ================  =====================
   Edge    Port B request         Read-data flops   Key bus (accepted)
   ======  =====================  ================  =====================
   n       slot s                 empty             idle
   n+1                            slot s            idle
   n+2     slot s+1               (load s)          idle
   n+3                            slot s+1          s, beat 0
   n+4                            slot s+1          s, beat 1
   n+5                            (load s+1)        s, beat 2
   n+6     slot s+2               empty             s+1, beat 0
   n+7                            slot s+2          s+1, beat 1
   n+8                            (load s+2)        s+1, beat 2
   ======  =====================  ================  =====================

Consecutive good slots give a new key every 3 cycles. A slot is first
requested on the edge after its later write, so with an empty queue the
first beat is accepted 4 edges after that write. Each failed slot between
two keys is skipped in one cycle but needs its own request, so the first
failed slot adds 1 cycle to the key interval and every further one adds 2.
A failed frame is at least 8 bytes plus a flag long (more than 4 core
cycles at the line rate), so the reader keeps up with the line.
FIGURE key_interval must therefore be measured between keys of consecutive
slots.

The RTL's reader differs from the modelled one. It has two buffers: the
macro's read output, which holds a read until the next read of port B, and
a held-key register (192 bits and the pass bit), loaded straight from the
macro outputs when the slot moves on. The next read is issued when the
macro output is free or its slot moves on that edge, and only once both
write pointers have passed the slot to be read. The beats are taken from the
held-key register into the key bus registers, and key_ready reaches the
reader one cycle late through a 64-bit skid register at the east ports.
Every term of the reader comes from registers. The timing that follows from
this structure is given below.

.. table:: RTL reader timing

   ==================================================  =================================================
   Case                                                Timing
   ==================================================  =================================================
   first beat of a key, queue empty                    accepted on the fourth edge after the cmt_valid cycle
   consecutive keys, key_ready high                    a key starts every three cycles
   cancelled slots between two keys, key_ready high    one more cycle for each
   sent key                                            slot released one cycle after its last beat
   skipped slot                                        slot released in the cycle in which it is skipped
   failed slot behind a key held on key_ready          skipped only after that key leaves the held-key
                                                       register
   ==================================================  =================================================

The last row departs from the rule that follows C1 (section 1.7). In the
RTL a failed slot waits while any beat of the key ahead of it is still in
the held-key register, so a stall early in a key holds slots that the
modelled reader would have released. Once the last beat has gone to the key
bus or skid registers, the failed slot is skipped and freed while that key
still waits on key_ready, and C2 can occur (section 1.5). Slots are
therefore not always freed in frame order, although section 6.4 of the
port and register interface states so.

The pipeline model describes a reader whose read-data flops are loaded on
the cycle after the read. The RTL reader, with the held macro output as its
first buffer, is checked in a model of its own (section 1.5).

1.4 Models
==========

The models are written for Rumur 2025.02.02 (Debian package ``rumur``).
Each verifier is compiled with ``cc -O2 -mcx16`` and runs on 2 threads with
a 300 s limit, so a run that times out fails. ``make model`` takes about
3.5 minutes in all, most of it in the derivative's reader model (Lecco-PRX
top-level verification, section 10.1), which runs beside the three models
below. An unexpected event in any state is an error. The start
states cover every old SRAM content, and core reset can occur in any state,
clearing pointers and reader state but not the SRAMs. Idle fields are
undefined.

The message model contains the line and admission point, the two writers
with their event channels, the reader and the lookup engine. The pipeline
model and the RTL reader model run one rule per core_clk edge with
nondeterministic admission, writes, verdicts and key_ready.

The table below gives the size and result of each model in the last run of
``make model``. A run that finds no error reports its states and the rules
fired.

.. table:: Model sizes and results

   ========================  ============================================  ===========  ============  ========
   Model                     Size                                          States       Rules fired   Run time
   ========================  ============================================  ===========  ============  ========
   key_queue_messages.m      2 slots, 9-bit pointers as 2 bits, 3 events   6,094,032    26,488,704    61 s
                             in flight a writer, frame identities mod 3
   key_reader_pipeline.m     3 slots, 9-bit pointers as 3 bits, key        83,836       645,812       2 s
                             identity by allocation number
   key_reader_rtl.m          3 slots, 9-bit pointers as 3 bits, key        138,216      1,089,008     5 s
                             identity by allocation number, 3 beats
   ========================  ============================================  ===========  ============  ========

The frame classes of the message model are: runt, runt with its fields
complete, fields complete before byte 8, short (key at the frame end), long
(key before the frame end) and aborted after 12 bytes, each passing or
failing where that applies.

All three models check the following properties:

* Keys leave in frame order, and every slotted frame leaves exactly once,
  as a key or as a skip.
* No key of a failed frame is sent and no passing frame is skipped.
* The key sent for a slot is the one written for that slot's frame since the
  reset, and no slot is read before both of its writes.
* Occupancy never exceeds the slot count and never counts a slot twice.
* From every state, once resets stop, every slotted frame can leave (the
  lookup engine accepts keys in some later state).

The pipeline model also checks that port A and port B never address one
slot on the same edge and that the read-data flops are never overwritten
before use.

1.5 RTL reader model
====================

The RTL reader model (``key_reader_rtl.m``) follows the registers of
lecco_key_stage one for one, with one rule per core_clk edge. The pointers,
output_full, held_full, the held-key register, beat, the key bus and skid
registers, ev_key_sent and the slot count are modelled, and so are the key
and verdict arrays with their port B outputs. The reader terms below are
taken from the RTL.

.. table:: RTL reader terms on each core_clk edge

   ==========  ================================================================
   Term        Definition
   ==========  ================================================================
   send        held_full and held_pass and not skid_valid
   skip        held_full and not held_pass
   held_done   skip, or send with beat = 2
   move        output_full and (not held_full or held_done)
   issue       (not output_full or move) and key_pointer /= read_pointer and
               verdict_pointer /= read_pointer
   out_free    not key_valid or key_ready
   ==========  ================================================================

On issue, port B reads slot read_pointer, and from the next edge on the
macro outputs show that slot's key and verdict until the next issue.
output_full marks a slot waiting there. On move the held-key register loads
the macro outputs, so on an edge with both move and issue it takes the old
slot while port B reads the next one. The key bus registers load on
out_free, from the skid register while skid_valid is set and otherwise from
the held-key register on send. A beat sent while out_free is clear goes to
the skid register. The slot count adds adm_slotted and subtracts skip and
ev_key_sent.

Each edge chooses an admission, a key write, a verdict write with its pass
bit, and key_ready while key_valid is set. Keys and verdicts are written in
frame order on any edge after their frame's admission, apart or on one edge.
The RTL writes both in the commit cycle, which is one of these cases. The
macro outputs are undefined whenever output_full is clear, so any use of
them stops the run.

Admissions are at least two edges apart. The destuffer admits a frame on its
second compacted word, so it never admits on two consecutive edges. The
model needs this rule, because adm_slotted is registered in the packet
output and reaches the slot count one edge after slot_free was sampled
(C6 in section 1.7).

The model runs with 3 slots. That is the smallest queue that can be full
with a frame of its own at the macro output, in the held-key register and
on the key bus, and with 2 slots that case is not reached. A key record is
the allocation number of its frame (0 to 5), and key_data is that number
with the beat number.

Beyond the properties of section 1.4 the model checks the following:

* Port A and port B never address one key slot or one verdict slot on the
  same edge. Such an edge is an error state, and the run shows that it
  cannot be reached.
* No admission takes a slot whose previous frame has not been read.
* No read is issued while the macro output holds a slot that has not moved
  on.
* Slots enter the held-key register in frame order.
* Every accepted beat carries the key written for its frame, beats come in
  the order 0, 1, 2, and key_last is set on beat 2 only.
* The slot count equals the frames admitted and not yet released.
* No state is a deadlock.

Each of the covers below must be reached, or the run fails. The table gives
the number of times each was hit.

.. table:: RTL reader model covers

   ========================================================  ======
   Cover                                                     Hits
   ========================================================  ======
   queue full with its own frame in every reader stage       984
   failed slot at the macro output behind a stalled key      392
   skip and sent key released on one edge                    416
   two keys between the held-key register and the engine     1,016
   failed slot skipped while the key ahead is not yet taken  2,032
   slot written again while its key is on the key bus        5,484
   ========================================================  ======

The last two covers depart from section 6.4 of the port and register
interface (section 1.3). In the last one, C2 for the RTL, the key's slot is
written for a later frame while its last beats wait in the key bus and skid
registers, which hold them.

1.6 Limits of the models
========================

The models leave out the following:

* The message model uses frame identities modulo 3, so a key written three
  frames away from its own slot would not be told apart by value. The
  per-slot written flags still catch every read before a write. Runs with
  identities modulo 4 or 4 events in flight did not finish within the 300 s
  limit.
* Sequence numbers are not modelled, because they do not steer the queue.
  The key's identity stands in for its 192 bits.
* The full-queue case is checked at 2 and 3 slots, not 256. A run of the
  RTL reader model with 4 slots found no error in 6,201,392 states
  (53,941,024 rules fired) but took 322 s, over the limit.
* In the reader models a key is known by its allocation number modulo 6, so
  a key two laps old would read as right. The per-frame written flags still
  catch every read before a write.
* Neither reader model measures the key interval. It is derived in
  section 1.3 and measured by the testbench.
* Commits and cancels on the packet bus, the MRU cut and the header window
  size are outside all three models.
* The RTL reader model takes the macro read as ideal. The held-key register
  samples the old outputs on the edge of a new read, and clock to output,
  hold and the clock balance (design specification, sections 5.3 to 5.5)
  are left to timing analysis.
* What the macros do when both ports address one slot is not modelled,
  because that edge is an error state.
* Clock gates are modelled as enables, and scan is left out. Core reset
  falls between two edges.
* The admission spacing of section 1.5 is assumed from the destuffer and
  not checked in the key stage.
* The liveness property asks only that some choice of inputs drains the
  queue. A key_ready that stays low forever is not an error.

1.7 Counterexamples and testbench cases
=======================================

The faults below were found by the models or kept as deliberately broken
variants. ``make model`` also runs the broken variants and passes only when
each of them stops with a counterexample (C3, C4 in both reader models, and
C5). C6 was found with the admission rule taken out of the RTL reader model
and is not kept as a variant.

.. table:: Counterexamples

   ====  ===========================================================  ==================================
   No.   Sequence of events                                           Rule that follows
   ====  ===========================================================  ==================================
   C1    A good key waits in the output register with key_ready low,  Releases are counted, and a skip
         and the failed slot behind it is skipped and released        may release before the stalled
         first. A first version of the pipeline model, which          key (section 1.3).
         required releases in slot order, stopped here.
   C2    As C1, then further failed frames are admitted and skipped   The output register holds the
         until the allocation counter wraps to the stalled key's      whole key, which is never read
         slot, which is written for a new frame while its key is      from the SRAM again.
         still in the output register.
   C3    Broken key writer. A runt whose header fields are complete   The key writer writes only for
         ends, and the key writer writes a partial key for it. The    frames admitted with a slot.
         next admitted frame gets slot 0, but its key goes to slot
         1, so the reader sends the runt's fields for it.
   C4    Broken reader that compares the write pointers after this    The reader compares registered
         edge's writes. A frame is admitted into an empty queue and   pointers.
         both its writes land on one edge, on which the reader also
         requests the same slot.
   C5    Broken RTL reader that issues a read while the macro output  A read is issued only while the
         holds a slot that has not moved on. Frame 0 passes and is    macro output is free or its slot
         sent with key_ready low, so beat 0 waits on the key bus and  moves on.
         beat 1 in the skid register. Frame 1 fails and is read to
         the macro output. Once frame 2 is written, slot 2 is read
         over frame 1, which is lost.
   C6    RTL reader model with admissions on consecutive edges. Four  Admissions are at least two edges
         frames are admitted on four edges in a row into an empty     apart (section 1.5).
         queue of 3 slots. slot_free lags each admission by one
         edge, so the fourth frame gets slot 0 while frame 0 is
         still unread.
   ====  ===========================================================  ==================================

The testbench should add the cases below. Each is listed with the
counterexample or rule it reproduces and the testbench run that holds it.

.. table:: Testbench cases for the key queue

   =============================  ===========================================================  =======  =========
   Case                           Stimulus and expected result                                 From     Run
   =============================  ===========================================================  =======  =========
   key_stall_failed_behind        Hold key_ready low during beat 0, 1 and then 2 of a good     C1       pause
                                  key and send failed frames (bad CRC) behind it. The
                                  stalled key leaves intact, no failed key is sent and the
                                  queue does not count a full queue.
   key_stall_beat1_slot_reuse     As above with key_ready low while beat 1 or 2 is offered     C2       pause
                                  and at least 300 failed frames, so the stalled key's slot
                                  is written again before key_ready rises.
   runt_fields_then_good          A runt of 6 bytes with a complete PPP header, then a good    C3       errors
                                  frame. The next key carries the good frame's sequence
                                  number and fields.
   aborted_then_good              A frame aborted after 12 bytes, then a good frame, and the   C3       errors
                                  same with an MPLS frame truncated inside its label stack.
                                  The partial key is not sent and the next key is correct.
   single_frame_empty_queue       Back-to-back single minimum frames into an empty queue,      C4       pause
                                  with the port A and port B same-slot assertion enabled.
   key_stall_failed_at_output     A good frame, a failed frame and a good frame, with          C5       pause
                                  key_ready low for 10 cycles from beat 0 of the first key.
                                  The failed frame waits at the macro output, and the
                                  second key follows the first intact.
   admissions_apart               An assertion in the key stage that adm_valid is never set    C6       every run
                                  on two consecutive edges, and admission_spacing in the
                                  testbench on the first packet words.
   random_sram_after_reset        Random SRAM start, then core_rst_n in mid-traffic. No key    1.3      resets
                                  leaves before the first frame after reset is written.
   queue_full_boundary            A lookup-engine pause beyond 20 us, with key_ready rising    1.1      pause
                                  so that a release and an admission fall on one edge.
   alternating_failed_interval    Good and failed frames alternating with key_ready high.      1.3      pause
                                  The interval between keys of consecutive slots is 3
                                  cycles.
   =============================  ===========================================================  =======  =========
