.. ===========================================================================
.. 025-derivative-closure.rst : placement and read flops on the fixed die
.. ===========================================================================

==================================================================
Run 025: lecco_prx_q512 on its fixed die, slot and read flops
==================================================================

1 Causes read
=============

On the fixed die of run 024 the output registers of the packet and key
buses stood about 410 um short of the east ports at the placement density of
0.50 (lecco_prx: about 80 um). The verdict pair covers the whole pin edge of
the south row's east key SRAM, so that SRAM's nets must cross between the
two verdict macros or go round them. With the two-cycle read, nothing in
timing pulled the key read flops to the SRAM data pins: they stood about
125 um away, 144 of the 192 behind a repair buffer.

2 Trials
========

Each trial was judged at placement or global route before the next, at 8
threads.

==========================================  ==========================================  ========
Trial on the fixed die                      Result                                      Kept
==========================================  ==========================================  ========
placement density 0.50                      output registers about 410 um short of the  no
                                            east ports
density 0.40, verdict macros 20 um apart    1 edge of overflow in the gap               no
density 0.40, a 60 um placement-blocked     6 edges of overflow at the slot             no
slot between them
density 0.40, a 100 um slot                 no overflow, +0.813 ns at global route      yes
key read flops placed at their SRAM data    all 192 take SRAM data directly, about      yes
pins by the placement stage                 22 um from their pins
==========================================  ==========================================  ========

Placing the read flops cost about 7,800 um2 of buffering and moved the
worst setup path to the IPv4 header sum: sign-off's setup slack fell from
+0.868 to +0.481 ns, and the flow's own figure at global route to +0.299
ns, set by scan_en, which only the flow constraints time. The core_clk skew
fell from 0.500 to 0.426 ns. The setting is off for lecco_prx.

3 Result
========

The final layout (DEF ad092fdd, the same in two rebuilds at 8 threads) has
467,083 um2 of standard cells at 52.35% utilization, core_clk 2.214 ns
insertion and 0.426 ns skew and rx_clk 1.613 and 0.225 ns at the slow
corner, lane skew 0.170 and 0.065 ns with the hand-off parasitics, and no
DRC violation. The ECO stage added 3 hold buffers. Sign-off's timing,
layout, deck and logic groups (--only) passed on it, with setup +0.481 ns,
hold +0.077 ns, power 11.17 mW and IR drop 0.13%. Run 026 is the whole
sign-off of this layout.

The utilization leaves 0.15 points (about 4,300 um2) below the 52.5% bar.
The output registers still stop about 250 um short of the east ports. Their
port paths have large slack, so that was left.
