.. ===========================================================================
.. 020-gated-datapath.rst : clock gates and a stopped window bus
.. ===========================================================================

===============================================
Run 020: clock gates and a stopped window bus
===============================================

1 Runs
======

Two RTL versions were laid out with release 2.0's flow at 6.430 ns (make
finish, 8 threads, about one minute each) and measured with sign-off's
power check alone at both grades (signoff run --only power), each on its
own layout. The locked testbench ran on each (--only lock,design,bench,
18 of 18 items passed both times, commit latency 14, key interval 3).

Both versions stop the line word at the window registers outside the
lane's own header words (item P1 of the design review's power table) and
clock the two backlog words, adm_seq and cmt_seq only while they hold or
take a value (P4, P5).

- rtl1 kept every register's value of release 2.0 in every cycle. The
  destuffer's split word and output word and the packet bus loaded zeros on
  idle cycles, so their gates opened with the valid of this cycle or of the
  last one.
- rtl2 lets the split bytes and the output data hold between line words
  (P2, P3), since every reader takes them only with their valid or count,
  and leaves the packet bus on the root clock, whose zeros between words
  are a rule of the ports.

2 Results
=========

=================================  ============  ============  ============
Figure                             release 2.0   rtl1          rtl2
=================================  ============  ============  ============
power at 136.08 MHz (mW)           15.32         12.01         11.09
power at 155.52 MHz (mW)           16.96         13.24         12.07
registers on a root clock          509           209           275
root registers (mW, 136.08 MHz)    3.447         1.172         1.739
gated, open 50% or more (mW)       2.179         3.587         2.650
gated, open under 5% (mW)          3.054         0.637         0.624
clock gates                        106           113           112
=================================  ============  ============  ============

The window registers, gated under 5%, fell from 3.05 to 0.62 mW. The
idle cycles of the line come one at a time, four words in seven cycles, so
the valid of this cycle or the last one is nearly always high: rtl1's
split gate opened on 99.1% of the cycles, its output gate on 92.9% and its
packet bus gate on 91.4%, and the registers behind them drew as much as on
the root clock. With the data held (rtl2) the split gate opens on 56.6% and
the output data gate on 52.6% of the cycles. rtl2 was kept.

3 Timing of the enables
=======================

Before the tree the flow propagates the clock over unbuffered nets, so the
placement stage's report times a gate's enable against a clock that
arrives several nanoseconds late (the key stage's existing gates read
-8 ns there) and cannot judge an enable. The enables were therefore timed
at 6.430 ns after the tree, on placement parasitics (scripts/
slack_histogram.tcl on cts.odb, slow corner), before routing. On the
final layout (run 021) the new gates meet with room:

========================================  ===========
Gate enable                               Slack (ns)
========================================  ===========
u_destuffer.u_gate_split                  +1.133
u_destuffer.u_gate_out                    +1.141
u_destuffer.g_backlog[1].u_gate_backlog   +1.163
u_destuffer.g_backlog[0].u_gate_backlog   +1.176
u_packet_out.u_gate_adm_seq               +1.597
u_packet_out.u_gate_cmt_seq               +1.993
========================================  ===========

The worst gate enable of the block is the key stage's u_gate_move
(+0.908 ns), and the worst core_clk path the SRAM read into the held key
(+0.413 ns on placement parasitics).

4 Not checked here
==================

These layouts were not signed off. A whole sign-off of trial layout c3 of
run 021, which carries rtl2, passed the mutant, coverage, gate-level
simulation, equivalence and RTL checks (section 3 of run 021). Run 022
signs off the final layout.
