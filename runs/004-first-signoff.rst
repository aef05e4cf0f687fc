.. ===========================================================================
.. 004-first-signoff.rst : first whole sign-off run
.. ===========================================================================

=============================
Run 004: first whole sign-off
=============================

1 Result
========

The 64-byte design with the clock-gate wrappers (the RTL working tree, whose
sources the report's input digests show to be those of commit a3bd42f) was
built from synthesis to GDS and run through the whole sign-off command in
both modes at the slow, typical and fast corners. The verdict was SIGNOFF
FAIL with 24 checks passing. Every timing, layout, DRC and LVS check passed.
The failures were the testbench's pause run (bench and gatesim), which also
left coverage and mutants unjudged, and the record of figures.

::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 (1786 s, with the extra rules)
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  bench        17 of 19 items passed
    FAIL  gatesim      22 of 24 items passed
    setup_slack_ns=0.49987 hold_slack_ns=0.047846 power_mw=15.5 ir_drop_pct=0.053

.. image:: 004-layout.png

The global-route congestion map is in 004-global-route.png.

2 Causes and fixes
==================

Hold into the SRAM inputs. The -0.675 ns of run 002 was timed without wire
parasitics. The route stage now writes a SPEF that the ECO stage reads, and
both stages save their database before extracting. With 394 delay cells and
a 0.1 ns hold margin the extracted hold on the SRAM inputs is +0.24 ns at
slow and +0.09 ns at fast.

Shift-mode hold. The flow never timed scan_clk, so sign-off found 33
endpoints short in shift mode. The flow's constraints now leave test_mode
free and add scan_clk, physically exclusive with the functional clocks.

Capacitance. One repair buffer drove 338 fF against 300 fF. repair_design
now keeps a 15% slew and capacitance margin, in the ECO stage too.

Crossings. The AHB slave's raw-hresetn flops failed the reset scheme. hresetn
is now timed as an hclk input (its release is synchronous to hclk by the
AHB-Lite rule) with a 17.348 ns bound towards core_clk, since the 10 ns input
delay counts into its arrival there.

Band macros. Each band SRAM faces its row partner across an 80 um pin
channel, and the verdict SRAM stands beside the southern one, leaving a
267 um corridor from west to east. Widening the 20 um slot between the two
band SRAMs to 40 um raised the global-route overflow from 25 to 73 edges and
was reverted.

The table gives the figures before and after these fixes.

=======================================  ==================  ==================
Figure                                   Before              After
=======================================  ==================  ==================
hold, SRAM inputs, fast                  -0.675 (no wires)   +0.088
hold, shift mode, fast                   -0.119              +0.048
largest pin capacitance                  338 fF              under 300 fF
crossings                                fail                10 of 10
=======================================  ==================  ==================

3 Clock trees
=============

core_clk is balanced over registers and SRAM clock pins, gated branches
included, at 1.80 ns insertion and 0.385 ns skew at slow with OCV. The rx_clk
capture flops see about 1.4 ns of insertion, not the planned 1 ns. A short
capture branch from the root mux gave 0.70 ns against 1.56 ns for the rest
of the rx tree, which broke the 0.5 ns rx skew limit, so it was dropped.
Capture hold keeps about 0.9 ns of margin at slow.

4 Not met or not checked
========================

The pause run failed on the key queue's release order, which the interface
now states (slots freed in frame order). Coverage and mutants could not be
judged. runs/signoff.csv had no row. The own checks gave lane skew 0.043 ns
and utilization 53.21% on this layout.
