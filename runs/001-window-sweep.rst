.. ===========================================================================
.. 001-window-sweep.rst : trial synthesis over the header window
.. ===========================================================================

==================================
Run 001: header window trial sweep
==================================

1 Purpose and result
====================

The specification asks for the HDR_WINDOW_BYTES in 40 to 64 whose placed cell
count comes nearest 31,000. The whole RTL (before the clock-gate wrappers)
was synthesized with the slow library and placed at each window size with
ideal clocks. Every size falls short of 31,000, and 64 bytes comes nearest, so
it was chosen. No logic was added to reach a size.

The table gives the counts. "Logic" leaves out buffers and tie cells.

=====  =================  ===================  ============  ==============
Bytes  Synthesized, all   Synthesized, logic   Placed, all   Placed, logic
=====  =================  ===================  ============  ==============
40     17,369             16,006               21,919        17,334
48     18,332             17,094               23,034        18,332
56     19,176             17,779               23,846        19,128
64     20,335             18,712               25,155        20,118
=====  =================  ===================  ============  ==============

2 Timing at placement (48 bytes)
================================

The worst core_clk path ran from the destuffer's output register into a
header-window flop of the aligner, through its offset stage. rx_clk and hclk
met with several nanoseconds to spare.

::

    core_clk  WNS -0.143 ns  TNS -0.893 ns  u_destuffer.out_word[15] -> u_header_align.g_lane[1].u_lane.window[204]/D
    rx_clk    WNS +4.876 ns                 rx_data[4] -> u_rx_capture.cap_data[4]
    hclk      WNS +6.817 ns                 haddr[7] -> u_registers.u_ahb_slave.data_bad
    hold (fast, ideal clocks) -0.604 ns, mostly SRAM inputs

The miss is 2% of the period, within the 5% that the trial allowed, so the
RTL was left alone and the path was left to timing repair.

3 Outline
=========

At 48 bytes the synthesized cell area was 307,434 um2. With the planned
factors for scan (1.12) and for the clock tree and repair (1.175) and the
635,120 um2 of macros, 52% utilization gives a core of 2,025 x 987 um. Three
256x32 macros (2,108.5 um) no longer fit a row, so each long edge holds two
and the other two stand in the band with the verdict SRAM.

4 Not checked
=============

The counts were taken before the clock-gate wrappers entered the RTL, which
removed the enable multiplexers (run 004 has 14,914 synthesized and 21,047
placed cells at 64 bytes). The sweep was not repeated after that change.
