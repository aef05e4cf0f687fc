.. ===========================================================================
.. design_review.rst : review findings on the Lecco-PRX plan
.. ===========================================================================

=======================
Lecco-PRX design review
=======================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R10 come from that review. Findings S1 to S4 come from a second review, which
worked reset, runt and header cases through the plan, and each of them was a
real fault of the plan. Every finding was rated serious and the plan was
changed for each. The table gives the failing case, the fix and the run that
covers it. The testbench runs, the Murphi models (make model), the project's
own checks and the floorplan check exist, and the sign-off checks come from
the whole run (make signoff, see runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A 28-byte frame ends with two bytes in its last compacted word and the
       line then carries only flags for 5 us. The word waits for bytes of the
       next frame, so pkt_eop, the CRC verdict and the commit leave about 680
       cycles late.
     - serious
     - At a closing flag, an abort or an MRU cut the destuffer sends the
       partial word at once with its byte count.
     - test=gaps with idle flags and rx_pval gaps after frame ends, FIGURE
       cmt_latency at most 17 in every run
   * - R2
     - With the queue empty the reader reads the head slot's verdict on port B
       while port A writes it on the same edge. The macros have no conflict
       handling, so a failed key can be sent or a good key dropped. After
       core_rst_n, slots still hold old verdicts that look valid.
     - serious
     - Key and verdict writers keep 9-bit write pointers in flops, reset by
       core_rst_n. A slot is read only after both pointers have passed it,
       one cycle after the later write.
     - Assertions in the key stage, checked in every testbench run: ports
       A and B never address one slot of a macro on one edge, and no slot is
       read before both write pointers have passed it. Every run meets the
       same-slot cycle at an empty queue (test=pause 511 times). The planted
       fault key_read_early (signoff/lecco_prx.toml) reads one cycle early
       and fails test=pause on the assertion. Murphi reader models (make
       model) and sign-off gate-level simulation from random starts.
   * - R3
     - A minimum IPv4 frame (28 bytes) closes the header window at the frame
       end. Aligner, IPv4 checker and commit register then give 17.5 to 18.5
       cycles, over the bound of 17.
     - serious
     - The IPv4 checker sums the compacted stream from the IPv4 offset, and
       its verdict comes two cycles after the frame's last word, with the
       CRC verdict.
     - test=gaps with back-to-back minimum IPv4 frames and the flag in the
       next word, FIGURE cmt_latency
   * - R4
     - FF 03 02 81, one label with its bottom-of-stack bit set, then an IPv6
       header. The IPv4 checks fail on version 6 and a frame with a good CRC
       is cancelled.
     - serious
     - An MPLS payload is IPv4 only when the nibble after the bottom entry is
       4. Any other payload commits on its CRC with its labels in the key.
     - test=headers with IPv6 and pseudowire payloads under one and two
       labels
   * - R5
     - A 0x0021 frame with IHL 15 spans bytes 4 to 63, beyond a 48-byte
       window, so a checker fed from the window cancels a good frame.
     - serious
     - The streaming checker of R3 does not read the window. A deeper header
       still gets a partial key.
     - test=headers with IHL 15 under zero, one and two labels
   * - R6
     - Both FIFO pointers stand at 13 and core_rst_n clears only the read
       pointer. The core then sees 13 words in an 8-entry FIFO and commits a
       short frame a second time.
     - serious
     - Either domain's reset resets both FIFO sides, the foreign one through
       the receiving domain's synchronizer of the other's synchronized reset.
     - test=resets with each reset alone in mid-traffic and a line word in
       the first cycle after each reset ends
   * - R7
     - One write sets MRU to 9,600. hresetn alone clears the request toggle,
       the core sees a toggle and loads 1,600. After two writes the same
       reset keeps 9,600, so the outcome depends on history.
     - serious
     - A four-phase handshake whose flops on both sides reset with either
       domain's reset. After any hclk or core reset the hclk side sends the
       whole configuration again.
     - test=resets with hresetn alone and core_rst_n alone after one and two
       writes, then a readback and a frame at the programmed MRU
   * - R8
     - Register leaves at 2.2 to 2.5 ns with SRAM clock pins 0.5 ns earlier
       give 0.8 ns of core_clk skew, over the limit of 0.7 ns.
     - serious
     - SRAM clock pins are balanced with the register leaves, and one or two
       delay cells are budgeted on each of about 350 SRAM inputs.
     - own clock-tree script over registers and SRAM clock pins (make
       check-clock-tree), sign-off hold at both corners (make signoff, see
       runs/)
   * - R9
     - A core sized from 0.6 mm2 of synthesized cells (2.375 mm2) ends at
       60% utilization once scan, trees and repair bring the cells to
       0.79 mm2.
     - serious
     - The core is sized from the expected routed area, 1.32 times the
       synthesized area, and the factors are checked on the first routed run.
     - own utilization script on the routed design (make
       check-utilization), die area goal of the locked limits from RTL
       freeze
   * - R10
     - 109 north ports at two-track spacing fill 87% of Metal2 and Metal4 in
       a 60 um channel, before their nets and the clock trunks.
     - serious
     - The channel is at least 120 um wide under a soft placement blockage,
       with the register block below its mouth, or the fallback row
       arrangement.
     - global-route report of the placed design with no overflow in the
       channel (runs/), floorplan check (make check-floorplan) in CI
   * - S1
     - rx_rst_n alone falls just before a core_clk edge and clears some core
       flops of an open frame asynchronously while others take the edge, so
       the frame state is inconsistent.
     - serious
     - A foreign reset is seen as the other domain's synchronized reset,
       passed through two flops of the receiving domain and used as a
       synchronous clear.
     - test=resets with rx_rst_n alone in mid-frame, sign-off crossings
       (make signoff, see runs/)
   * - S2
     - A 7-byte runt writes a key and no verdict, and an IPv4 frame aborted
       after 12 bytes writes a verdict and no key, so keys and verdicts fall
       out of step.
     - serious
     - Admission at the 8th byte. Every slotted frame writes exactly one key,
       at the frame end if fields are missing, and one verdict. A runt writes
       neither.
     - Murphi message model with runts and aborted frames (make model),
       test=errors with 7-byte runts and frames aborted after 12 bytes
   * - S3
     - The first AHB access after hresetn is accepted in its address phase
       while the slave is still in its synchronized reset, and is lost.
     - serious
     - Address-phase flops are reset directly by hresetn, whose release is
       synchronous to hclk. hreadyout is held low in the data phase until the
       synchronized reset has ended.
     - test=resets with an access in the first hclk cycle after hresetn
   * - S4
     - An IHL 6 header in a frame with 20 header bytes before the FCS passes
       when the identification field is chosen so that the sum over the FCS
       bytes matches.
     - serious
     - The whole header must lie in the payload, its last byte at least four
       bytes before the frame's last byte.
     - test=headers, directed case of IHL 6 over the FCS

2 Review of the changed plan
============================

The design work changed the architecture: the compacted stream, the packet
output, the header aligner, the key stage reader, the clock gates, the reset
crossings and the floorplan. The changed plan was reviewed in the same way,
by working cases through it, with nothing run. The table gives its ten
findings with their outcome and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - F1
     - The SRAM read-data flops are removed, so the verdict decode and the
       read enables hang off the macro output, behind its 5.7 ns clock to
       output.
     - serious
     - Does not hold. The read data go straight into the held-key flops, and
       every term of the reader comes from registers (specification section
       5.6). No change.
     - sign-off slack on the SRAM read path (make signoff, see runs/)
   * - F2
     - A frame whose length is a multiple of four ends in a full word. If
       that word leaves before the closing flag arrives, no word is left to
       carry pkt_eop.
     - serious
     - The destuffer keeps the most recent byte of the open frame until the
       next delineated byte, so the end mark goes on the full word when the
       flag arrives.
     - test=errors and test=workload with every frame length from 8 bytes
   * - F3
     - hresetn is timed with the 10 ns AHB input delay, so a set_max_delay of
       one core_clk period into the core's catch flop can never be met.
     - moderate
     - The bound of hresetn into core_clk is 17.348 ns, the input delay plus
       one core_clk period, with its reason written in the functional
       constraints.
     - sign-off (sdc, exceptions, slack), make signoff, see runs/
   * - F4
     - A reset of one domain clears crossing data while the other side
       samples it: hresetn during a configuration transfer, or a core reset
       during a counter read.
     - moderate
     - The first is handled, because the core applies the configuration
       snapshot only after the request has stayed up three more cycles. The
       second was a real fault and is fixed. The read completes two hclk
       cycles after the capture, and a core reset seen by then gives ERROR.
     - test=resets (seeds 6 and 16), with hresetn during a configuration
       transfer and 300 core resets at random points of counter reads, each
       read ending OKAY with the exact count or ERROR
   * - F5
     - The band macros do not fit side by side east of centre and close the
       band to the data flowing east.
     - moderate
     - The two 256x32 SRAMs left over from the rows and the 256x16 stand as
       a column east of centre (specification section 7.2).
     - floorplan check (make check-floorplan), global-route congestion map in
       runs/
   * - F6
     - Without dropping frames of one to four bytes, a flag in every second
       byte at the full word rate overflows the destuffer's two-word output
       queue.
     - moderate
     - The destuffer drops frames of one to four bytes before its output
       and counts them.
     - test=errors with a flag in every second byte at the full word rate
   * - F7
     - With the largest accepted window (64 bytes) the complete function
       places 21,047 cells (run 005), 32% below the estimate of about 31,000
       in the Lecco-PRX requirements.
     - moderate
     - The estimate is corrected to the 21,047 placed cells at 64 bytes,
       with clock gates in place of enable multiplexers. No logic was added
       or cut to reach a size (specification section 9).
     - window sweep (run 001) and cell counts of every run in runs/
   * - F8
     - The commit budget counted in cycles (14.5 of 17) hides the count in
       edges. The CRC path takes 13.5 + d cycles, which is 15 core_clk edges
       at half the rx_clk phases, so the margin is 2 edges and not 2.5
       cycles.
     - minor
     - The budget is stated in edges (specification section 4).
     - test=gaps with the last FCS byte in each rx_clk phase, rx_clk 0.28%
       slow
   * - F9
     - An IPv4 header under three or more labels is keyed but never checked,
       so a frame with a bad header checksum under a deep stack is committed.
     - minor
     - The commit rule checks every IPv4 header whose bottom label entry lies
       in the payload, at any depth (interface section 6.2).
     - test=headers (seeds 2 and 12) with bad checksums under 3, 6, 12, 16
       and 20 labels. Both runs pass since the IPv4 lanes scan the stack for
       its bottom entry (RTL from commit a3bd42f).
   * - F10
     - The documents contradicted the changes, for example a packet output
       that realigns frames, inferred clock gates and three macros to a row.
     - minor
     - The specification, the key queue ordering, the integration notes and
       this table were updated.
     - none

3 Review of the signed-off block
================================

The block as signed off at commit 3d866a3 (run 006) was read as a physical
design engineer would read it before hand-off. The table gives the six
findings, what was done and the cover of each. P1 to P3 concern the
verification, P4 and P5 the layout and its documents, and P6 the size.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - P1
     - R2's cover rests on an assertion that stood only in a unit test.
       A reader that reads one cycle early passes every check that runs on
       the design.
     - moderate
     - Assertions in the key stage: no same-slot read and write on one edge
       of any macro, no read before both write pointers have passed the
       slot, and each pointer moves once per write.
     - every testbench run; planted fault key_read_early (signoff faults)
       fails the pause run on the assertions
   * - P2
     - F4's cover, 300 random core resets during counter reads, was built
       and run outside the repository.
     - moderate
     - The resets runs (seeds 6 and 16) drop core_rst_n 150 times each at
       random points of counter reads.
     - test=resets; a copy of the RTL with the read completing one cycle
       after the capture fails both runs
   * - P3
     - The Murphi pipeline model does not cover the reader as built, which
       uses the SRAM's held read output as its first buffer.
     - moderate
     - A third model follows the RTL reader cycle by cycle, with the
       same-slot cycle and random SRAM start (138,216 states, 6 s). It
       found that a cancelled frame's slot is freed ahead of the key in
       front of it once that key's first beat has gone, which the interface
       now states (section 6.4), and that the reader needs admissions two
       edges apart.
     - make model; test=pause cases from counterexamples C5 and C6
   * - P4
     - F9's entry says the deep-stack run still fails, which commit a3bd42f
       changed.
     - minor
     - The entry states what the header runs show.
     - test=headers (seeds 2 and 12)
   * - P5
     - The README picture shows the routed wires as one mass, so the
       floorplan cannot be judged from it, and the global route ends with
       overflow at the band's pinch points.
     - moderate
     - make picture draws the placed cells by unit with macros, blockages
       and pins. The outline was resized from the measured growth and the
       band's overflow cleared (run 007).
     - runs/007-outline-and-band.rst with the congestion maps before and
       after; floorplan check (band_slot)
   * - P6
     - The pending row called the locked cell setting a misstatement of the
       requirements.
     - minor
     - The estimate of about 31,000 placed cells is corrected to the 21,047
       that the complete function places at 64 bytes (specification section
       9). The row is dropped. No logic was added or cut.
     - sign-off size check; window sweep (run 001)

4 Review of the 155.52 MHz grade plan
=====================================

The plan for release 2.0, one layout of release 1.1's function that signs
off at 136.08 MHz and at 155.52 MHz, was read against the requirements, the
released project and release 1.0's sign-off timing at 7.348 ns. Findings G1
to G5 were rated serious and G6 to G8 minor, and the plan was changed for
each. The table gives the cover of each as built.

.. list-table::
   :header-rows: 1
   :widths: 5 34 27 34

   * - Finding
     - Failing case
     - Fix
     - Cover
   * - G1
     - The floorplan sized the core from synthesis, so the folded RTL and
       synthesis at 6.430 ns would widen the core by about three sites and
       move the pins with the edges.
     - The die (2,077.92 x 1,039.50 um) is a fixed figure of the settings,
       the core is the die less the margins, and the growth estimate is only
       reported. Every signal pin takes its place from release 1.1's
       abstract.
     - make check-lef compares outline, pin shapes and pin order with
       release 1.1's abstract and fails on a moved pin
       (tests/cases/lef_fault.py); die_area_um2 goal in both sign-offs
       (run 018)
   * - G2
     - With only the SDC's period changed, the 155.52 MHz configuration
       would run its bench, activity and power at 136.08 MHz.
     - signoff/lecco_prx_155.toml reads design_155.json, with core_clk at
       6.430 ns (period and target).
     - the bench logs of that configuration print a core period of 6.430 ns,
       and its power, IR drop and current density come from its own
       activity (run 018)
   * - G3
     - The README named tags that a clone does not hold, and a worktree has
       no lock beside it.
     - Releases are named by commit. make release-rebuild COMMIT=... checks
       the commit out in a worktree under build/ and runs its own make
       signoff there.
     - run 012: release 1.1 (174de6b) rebuilt, routed DEFs and GDS equal
       to run 011's, both configurations SIGNOFF PASS, lock not applicable
   * - G4
     - The first draft aimed closure at the key extractor's offset stage,
       while release 1.0's own CRC loop, IPv4 sum and SRAM read into the
       held key were the paths short of 0.918 ns.
     - The slack histogram by path group was taken first on a fresh build.
       The CRC update became one parity tree a bit, and the key read flops'
       gated clock takes one delay cell. The IPv4 sum needed no change.
     - runs 013 to 017 (histograms before and after), make check-crc-proof
       (the new update against release 1.1's), make check-clock-tree
       (core_clk skew of 0.7 ns allowed: 0.616 ns in run 016, 0.607 ns in
       run 018)
   * - G5
     - A placement gate of 5% of the period passes a layout that cannot
       close and leaves the deficit to the post-route ECO.
     - Detailed routing starts only with setup slack at global route of at
       least 0.02 ns, the gap between the flow's figure and sign-off's on
       release 1.1's layout (0.014 ns), rounded up.
     - gap table in run 013, slack at global route in each closure record,
       planted 5 ns bar in make check-own-fail
   * - G6
     - The fragment flag's planted faults were patches against the ECO's
       copy and would leave with eco/.
     - The three faults and release 1.0's key extractor are rebased onto
       rtl/ and planted in the configuration that both grades include.
     - faults check in both sign-offs (run 018)
   * - G7
     - The testbench's clock comment says that no two clocks share an edge,
       but rx and core edges meet in long runs at both periods.
     - The testbench is held for this release, so the verification plan
       lists the weakness.
     - Lecco-PRX top-level verification, section 6
   * - G8
     - At exactly two core cycles per rx_clk period the commit latency table
       no longer averages over several phases.
     - The specification gives the table for both grades.
     - specification section 4; cmt_latency figures of both
       configurations' bench (run 018)

5 Review of the power changes
=============================

Release 2.1 cuts the power at the workload of release 2.0 by at least 15%
at both grades on the same outline, pins and function. The changes were
chosen by size from the breakdown of release 2.0's power (run 019). Every
gate added is the RTL wrapper lecco_clock_gate, and every register keeps
its value in each cycle in which a reader takes it, so the ports behave as
before. The table gives each change with the enable rate of its gate on the
workload at 136.08 MHz (run 021) and the reason for it.

.. list-table::
   :header-rows: 1
   :widths: 5 24 12 32 27

   * - Item
     - Registers
     - Enable rate
     - Reason
     - Cover
   * - P1
     - 1,088 window registers of the two aligner lanes: the line word at
       their data inputs is held at zero outside the lane's own header words
     - word gates 0.0% to 0.5%, unchanged
     - They drew 2.78 mW with their clocks stopped (run 019), because every
       line word toggled their master latches. A register only loads its
       own header word, which the lane's capture term always passes.
     - bench (every key beat compared with the model's, test=headers among
       the runs), equiv and rtl checks; registers gated under 5% draw
       0.62 mW (run 021)
   * - P2
     - 64 split-byte registers of the destuffer's first stage (sa_head,
       sa_tail), on a gate enabled by dl_valid
     - 56.6%
     - On the root clock they loaded zeros on idle cycles. Stage 2 reads
       the head only through its byte count, which stays on the root clock
       and is zero after an idle cycle, and the tail only at a boundary,
       which only a line word gives.
     - bench at both grades, gate-level simulation (gatesim), equiv and
       rtl checks
   * - P3
     - 32 data registers of the destuffer's output word (cw_data), on a gate
       enabled by the next word's valid
     - 52.6%
     - cw_data now holds between words. Each reader takes it only with
       cw_valid: the CRC update (gate on cw_valid), the window (take), the
       IPv4 word register (gate on cw_valid) and field checks (take), and the
       packet word register (gate on cw_valid).
     - bench at both grades, equiv and rtl checks, CRC proof (the CRC unit
       is unchanged)
   * - P4
     - Two backlog words of the destuffer (53 registers each), each on a
       gate enabled while it holds or takes a word
     - 0.6% and 0.0%
     - An empty slot holds zeros and takes zeros, so the register values
       are those of release 2.0 in every cycle. Two words are produced only
       at some frame ends.
     - exact by construction, bench
   * - P5
     - adm_seq and cmt_seq of the packet output (16 registers each), each on
       a gate enabled to load a number and to clear it again
     - 2.0% each
     - Both are zero between events, so their values are those of release
       2.0 in every cycle.
     - exact by construction, bench (cmt_seq checked on every commit and
       at zero between commits)

6 Review of the 512-slot derivative plan
========================================

The plan for release 3.0, lecco_prx_q512 with a key queue of 512 slots
beside an unchanged lecco_prx, was read against the requirements, the
released specification, the key stage's RTL, the constraints, the
floorplan script and the SRAM Liberty and LEF files. Findings Q1 to Q5
were rated serious, and the plan was changed for each. The table gives the
cover of each as built. The testbench figures and sign-off checks are those
of run 026, the whole make signoff of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - Finding
     - Failing case
     - Fix
     - Cover
   * - Q1
     - With every macro read at most every second cycle, a 512x16 verdict
       macro gives one slot per two cycles, so one cancelled slot between
       two keys takes 5 cycles against the 4 allowed.
     - Two 256x16 verdict macros, even and odd slots, each read in one
       cycle. Verdicts are fetched ahead of the keys, and a cancelled slot
       is passed over without its key being read.
     - test=pause, phase of alternating failed frames, with the testbench's
       key_interval_skip check unchanged; reader model key_reader_q512.m
       (key interval property); macro_area_um2 goal
   * - Q2
     - A slot read one edge after its write loads two edges later, so back
       to back 8-byte frames committed four cycles apart start four cycles
       apart.
     - A copy of the newest key record and verdict beside the read flops,
       chosen after them. The key record is held twice, because a key bus
       stalled while sending from a single copy left the next key without
       one (testbench runs with the first reader, trace T5).
     - test=pause, phases of 8-byte frame pairs and close commit pairs
       (traces T4 and T5), FIGURE key_interval at most 3 and the
       bench_max_key_interval goal; planted fault q512_single_copy; the
       reader model
   * - Q3
     - An unguarded multicycle path would leave lecco_prx's one-cycle key
       read untimed and put a false exception into its hand-off SDC.
     - The multicycle path applies only when KEY_READ_CYCLES is 2, which
       lecco_prx_q512's configuration and flow set. The assertions
       key_ram0_load to key_ram5_load prove the load rule in every
       testbench run.
     - lecco_prx's exception endpoint tables and hand-off SDCs equal to
       release 2.1's at both grades; the derivative's table lists the
       multicycle path at the 192 key read flops only; planted fault
       q512_early_load
   * - Q4
     - Pins taken from release 1.1's abstract would land inside the
       derivative's larger die, off the band's centre and over a north
       macro.
     - The derivative's pins are placed by rule, by edge, group and
       lecco_prx's order, centred on the band and over the new channel; its
       die is whole sites and rows; its first routed abstract is its own
       reference.
     - make check-lef of lecco_prx against release 1.1's abstract; the
       derivative's check against views/lecco_prx_q512.lef, failing on a
       moved pin in make check-own-fail; the floorplan check of pin edges
       and order; die_area_um2 goal
   * - Q5
     - Rerunning the released reader model at 512 slots checks a reader
       that the derivative no longer has, and runs past its time limit.
     - model/key_reader_q512.m follows the two-cycle reader at 4 slots,
       with the load rule, the copy and the key interval. Its traces T3
       to T5 are testbench cases.
     - make model (835,029 states, 99 s, planted faults EARLY_LOAD and
       SINGLE_COPY caught); test=pause phases held_key_release and
       close_commit_pairs

7 Review of the spare-cell plan
===============================

The plan for release 3.1, spare cells in both blocks and the area to hold
them on release 3.0's dies, was read against the requirements, the released
specification, the key stage's RTL, the flow's placement and floorplan
scripts, the own checks' document, earlier runs and both layout pictures.
Findings S1 to S3 were rated serious and S4 follows from a case that the
reading left open. The plan was changed for each. The table gives the cover
of each as built, from the layouts of run 027 and the sign-off of run 028.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - Finding
     - Failing case
     - Fix
     - Cover
   * - S1
     - In lecco_prx_q512 a key written into an empty queue leaves from the
       copy of the newest record. A change of key flag 0 made only at the
       SRAM data input would send such a key with flag 0 at zero if
       synthesis had dropped the copies' constant bit-0 registers.
     - The next release's whole change is listed for both blocks
       (specification section 16.5). Three islands are reserved beside
       bit 0 of each copy and of the key bus. In this build synthesis
       keeps both bit-0 registers with D on a tie cell, and the key bus's
       bit-0 select, so the change at the copy is a rewiring of D.
     - make check-spares (spare_reserved: copy0, copy1 and bus within 60 um
       of their registers); the next release's frozen check, testbench and
       equivalence
   * - S2
     - The derivative's north port buffers stand about 216 um from the
       band, so with no island in the channel the reach rule fails.
     - One island stands halfway down the derivative's channel against the
       west macro's halo. lecco_prx's grid rows stand higher in its band so
       that the top row reaches the head of its 137 um channel.
     - make check-spares (spare_reach 196.5 um in lecco_prx, 199.0 um in
       the derivative, at most 200)
   * - S3
     - The grid, not a share of the area, sets the spare area: 6,020 um2 in
       lecco_prx and 8,027 um2 in the derivative, which without recovery
       put utilization at about 52.78% and 52.63%.
     - Area recovered at its causes on the same dies: shared tie cells for
       the constant SRAM pins, and scan_en timed on scan_clk in the layout.
     - own utilization check on the routed layouts (51.94% and 52.13%);
       the area table by class (specification section 16.4, run 027)
   * - S4
     - A metal-only change cannot add an antenna diode, and a rerouted long
       net can break the antenna rule.
     - Each island holds an sg13g2_antennanp, tied low until used.
     - make check-spares (spare_mix); sign-off's antenna check in the next
       release

8 Review of the metal-only change plan
======================================

The plan for release 3.2, key flag 0 made in the metal and via masks of
release 3.1's layouts, was read against the requirements, the
specification's SRAM hold budget, the key extractor's and key stage's RTL,
the synthesis script, the spare and ECO stages and runs 027 and 028. Five
findings were rated serious, and the plan was changed for each. The table
gives the cover of each as built, from the layouts and sign-off of run 029.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - Finding
     - Failing case
     - Fix
     - Cover
   * - M1
     - A_DIN[0] needs up to 1.03 ns of hold at the slow corner. A path from
       the record registers through a nand, a nor and a buf_4 gives about
       0.8 ns, and the islands hold no delay cell.
     - The five inputs are tapped at the nets that feed A_DIN[31:28] of
       u_key_ram3 and A_DIN[7] of u_key_ram5, behind the delay cells and
       buffers whose arrival meets the SRAM hold there.
     - sign-off's hold slack at every corner of all three configurations;
       the change stage's slack at each joined pin
       (build/final/metal_change.pins.rpt, specification section 17.7)
   * - M2
     - Specification 16.5 built the condition from a nand3, a nor2 and an
       inverter, at most a four-input AND without flag 7, so the netlist
       would differ from the RTL where ipv4 is 0 and the destination starts
       1110.
     - The destination term (nand3 and nor2) and its AND with flag 7
       (nand2 and inverter) form the whole five-input condition.
     - sign-off's equiv and rtl checks on the final netlists; the planted
       fault multicast_flag7_ignored, which the rtl check fails
   * - M3
     - A_DIN[0] of key macros 0 to 4 carries driven key bits. Joined to the
       flag's net, every key would be wrong.
     - The lists name one data pin, A_DIN[0] of u_key_stage.u_key_ram5.
     - the testbench on each block's final netlist (gatesim) and equiv
   * - M4
     - The first plan took the derivative's bit-0 copy registers for
       dropped and added spare flops for them, so a multicast key sent from
       the copy would leave with flag 0 at zero.
     - Release 3.1's netlist was read first: key_data[0] and skid_data[0]
       read both copy registers, whose D is on a tie cell. The change
       rewires both D inputs (specification section 17.2).
     - the derivative's directed case of a multicast key sent from the copy,
       the bench's count of flag 0 in keys from the copy, and the planted
       fault q512_copy_bit0_zero
   * - M5
     - The frozen check's clock_tree item compares cells, places and sinks,
       not wires, and an incremental route moves neighbouring wires. A start
       that is only a rebuild may not be the released layout.
     - Every other net is held as special wiring and spliced back byte for
       byte; the held masks are named under layers; goals bound cells
       added, removed, moved and resized to 0 and nets rerouted to the
       list's nets; the start's DEF and GDS digests of both blocks are
       checked; make check-masks lists the changed masks.
     - sign-off's frozen check and goals in all three configurations, the
       mask list and its bad inputs, and check-handoff-sdc on the final
       layouts

9 Review of the memory BIST plan
================================

The plan for release 4.0, a memory BIST in both blocks laid out again from
the RTL, was read against the requirements, the specification's key queue,
SRAM input hold, crossing, reset and test sections and the derivative's
two-cycle read, the interface's register rules, the key stage and SRAM
wrapper RTL, the macro's datasheet and Liberty, and runs 027 and 028. Four
findings were rated serious, and the plan was changed for each. The table
gives the cover of each as built, from the layouts and sign-off of run 030.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - Finding
     - Failing case
     - Fix
     - Cover
   * - N1
     - In lecco_prx_q512 a BIST that holds B_MEN and B_REN for both cycles
       of a key read reads the macro again on the second edge. The model
       gives an unknown word a cycle after each read, and in silicon the
       second read misses by up to 0.37 ns behind the multicycle path. The
       load-rule and read-apart assertions watched the reader, not the pins.
     - The BIST raises the read enable for one edge and holds the address;
       the read flops load on the second edge. The assertions watch the
       macro pins after the collar and the read flops' own load enables.
     - the derivative's fault-free run (test=registers,seed=7,mbist=run) and
       the run under traffic with the moved assertions, in the testbench and
       on the final netlist (gatesim); the planted fault q512_early_load,
       which fires key_ram0_load; sign-off's exceptions check
   * - N2
     - The collar covered only the inputs that operation drives and the
       compare only the read flops, so a defect in 3,840 of each verdict
       macro's 4,096 cells (bits 15 to 1) would pass.
     - An AND with the BIST's select drives A_DIN[15:1] with the background,
       and 15 verdict column read flops with their compare read
       B_DOUT[15:1].
     - the planted faults mbist_verdict_cell (both blocks) and
       mbist_q512_odd_verdict, each failing the self-test run
   * - N3
     - The room below 52.5% on release 3.2's dies (about 11,400 and
       10,500 um2) is smaller than the BIST's routed area.
     - One collar multiplexer per driven net, the write and expected words
       decoded after small registers, and a new 2:1 outline for each block
       inside the die goals (specification section 18.5).
     - make check-utilization (52.40% and 52.35%, within 51.5 to 52.5) and
       sign-off's die goals in all three configurations
   * - N4
     - With START carried as configuration and reading 1, the configuration
       sent again after a core reset would start a second run.
     - START reads 0 and is cleared on the hclk side once carried, and the
       core starts only on its 0-to-1 change; a START waiting when the core
       goes into reset is dropped.
     - test=resets,seed=6,mbist=resets: core_rst_n in a run and right behind
       a START (operation resumes, no second run), hresetn in a run (the run
       completes and reads back)
