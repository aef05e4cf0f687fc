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
covers it. A cover marked planned does not exist yet.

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
       cmt_latency at most 17 in every run (planned)
   * - R2
     - With the queue empty the reader reads the head slot's verdict on port B
       while port A writes it on the same edge. The macros have no conflict
       handling, so a failed key can be sent or a good key dropped. After
       core_rst_n, slots still hold old verdicts that look valid.
     - serious
     - Key and verdict writers keep 9-bit write pointers in flops, reset by
       core_rst_n. A slot is read only after both pointers have passed it,
       one cycle after the later write.
     - Murphi reader model with a same-address cycle and random SRAM start,
       test=pause with single frames at an empty queue, sign-off gatesim from
       random starts, an assertion that ports A and B never address one slot
       in a cycle (all planned)
   * - R3
     - A minimum IPv4 frame (28 bytes) closes the header window at the frame
       end. Aligner, IPv4 checker and commit register then give 17.5 to 18.5
       cycles, over the bound of 17.
     - serious
     - The IPv4 checker sums the compacted stream from the IPv4 offset and is
       ready one cycle after the header's last word. The latency table
       states both paths.
     - test=gaps with back-to-back minimum IPv4 frames and the flag in the
       next word, FIGURE cmt_latency (planned)
   * - R4
     - FF 03 02 81, one label with its bottom-of-stack bit set, then an IPv6
       header. The IPv4 checks fail on version 6 and a frame with a good CRC
       is cancelled.
     - serious
     - An MPLS payload is IPv4 only when the nibble after the bottom entry is
       4. Any other payload commits on its CRC with its labels in the key.
     - test=headers with IPv6 and pseudowire payloads under one and two
       labels (planned)
   * - R5
     - A 0x0021 frame with IHL 15 spans bytes 4 to 63, beyond a 48-byte
       window, so a checker fed from the window cancels a good frame.
     - serious
     - The streaming checker of R3 does not read the window. A deeper header
       still gets a partial key.
     - test=headers with IHL 15 under zero, one and two labels (planned)
   * - R6
     - Both FIFO pointers stand at 13 and core_rst_n clears only the read
       pointer. The core then sees 13 words in an 8-entry FIFO and commits a
       short frame a second time.
     - serious
     - Either domain's reset resets both FIFO sides, the foreign one through
       a reset synchronizer of the receiving domain.
     - test=resets with each reset alone in mid-traffic and a line word in
       the first cycle after each reset ends (planned)
   * - R7
     - One write sets MRU to 9,600. hresetn alone clears the request toggle,
       the core sees a toggle and loads 1,600. After two writes the same
       reset keeps 9,600, so the outcome depends on history.
     - serious
     - A four-phase handshake whose flops on both sides reset with either
       domain's reset. After any hclk or core reset the hclk side sends the
       whole configuration again.
     - test=resets with hresetn alone and core_rst_n alone after one and two
       writes, then a readback and a frame at the programmed MRU (planned)
   * - R8
     - Register leaves at 2.2 to 2.5 ns with SRAM clock pins 0.5 ns earlier
       give 0.8 ns of core_clk skew, over the limit of 0.7 ns.
     - serious
     - SRAM clock pins are balanced with the register leaves, and one or two
       delay cells are budgeted on each of about 350 SRAM inputs.
     - own clock-tree script over registers and SRAM clock pins (planned),
       sign-off hold at both corners
   * - R9
     - A core sized from 0.6 mm2 of synthesized cells (2.375 mm2) ends at
       60% utilization once scan, trees and repair bring the cells to
       0.79 mm2.
     - serious
     - The core is sized from the expected routed area, 1.32 times the
       synthesized area, and the factors are checked on the first routed run.
     - own utilization script on the routed design, die area goal at RTL
       freeze (planned)
   * - R10
     - 109 north ports at two-track spacing fill 87% of Metal2 and Metal4 in
       a 60 um channel, before their nets and the clock trunks.
     - serious
     - The channel is at least 120 um wide under a soft placement blockage,
       with the register block below its mouth, or the fallback row
       arrangement.
     - global-route report of the placed design with no overflow in the
       channel, scripts/check_floorplan in CI (planned)
   * - S1
     - rx_rst_n alone falls just before a core_clk edge and clears some core
       flops of an open frame asynchronously while others take the edge, so
       the frame state is inconsistent.
     - serious
     - A foreign reset is caught asynchronously in a flop of the receiving
       domain, passed through two flops and used as a synchronous clear.
     - test=resets with rx_rst_n alone in mid-frame (planned), sign-off
       crossings
   * - S2
     - A 7-byte runt writes a key and no verdict, and an IPv4 frame aborted
       after 12 bytes writes a verdict and no key, so keys and verdicts fall
       out of step.
     - serious
     - Admission at the 8th byte. Every slotted frame writes exactly one key,
       at the frame end if fields are missing, and one verdict. A runt writes
       neither.
     - Murphi message model with runts and aborted frames, test=errors with
       7-byte runts and frames aborted after 12 bytes (planned)
   * - S3
     - The first AHB access after hresetn is accepted in its address phase
       while the slave is still in its synchronized reset, and is lost.
     - serious
     - Address-phase flops are reset directly by hresetn, whose release is
       synchronous to hclk. hreadyout is held low in the data phase until the
       synchronized reset has ended.
     - test=resets with an access in the first hclk cycle after hresetn
       (planned)
   * - S4
     - An IHL 6 header in a frame with 20 header bytes before the FCS passes
       when the identification field is chosen so that the sum over the FCS
       bytes matches.
     - serious
     - The whole header must lie in the payload, its last byte at least four
       bytes before the frame's last byte.
     - test=headers, directed case of IHL 6 over the FCS (planned)
