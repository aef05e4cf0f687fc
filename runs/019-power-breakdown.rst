.. ===========================================================================
.. 019-power-breakdown.rst : where release 2.0's power goes
.. ===========================================================================

=========================================
Run 019: where release 2.0's power goes
=========================================

1 Run
=====

scripts/power_breakdown.py (make power-breakdown) read sign-off's power
table (power/instances.tsv), the workload's activity (activity/activity.tcl)
and the routed netlist of run 018, for both grades. That layout (DEF digest
bdd42a11) is release 2.0's, and a build of commit fcb89bb gave it again.
Each register was traced up its clock net, through the clock buffers, to its
clock gate or to the root clock mux, and each gate's enable rate is its
GCLK toggle rate over its CLK toggle rate on the workload. The script stops
on a table line that it cannot read. make check-own-fail cuts one register
row of the table to five fields, and the script then fails with
"power_breakdown: FAIL".

2 By class
==========

The table gives power by class at the typical corner. Registers hold 61% of
the power at both grades and the clock tree 22%.

==========================  =====  =============  =============
Class                       Cells  136.08 MHz     155.52 MHz
                                   (mW)           (mW)
==========================  =====  =============  =============
registers                   3,875  9.342          10.285
clock tree buffers          909    3.375          3.733
logic                       8,383  1.013          1.141
repair buffers              3,948  0.936          1.063
clock gates                 106    0.302          0.344
other buffers, inverters    1,514  0.157          0.185
port buffers                245    0.088          0.096
fan-out and wire buffers    536    0.071          0.078
SRAM macros                 7      0.022          0.023
hold buffers                563    0.014          0.016
total                              15.320         16.964
==========================  =====  =============  =============

Registers, grouped by how often their clock runs (136.08 MHz):

==============================  =====  =====  ==========
Clock                           Regs   mW     uW a reg
==============================  =====  =====  ==========
root clock, every cycle         509    3.447  6.77
gated, open 50% or more         398    2.179  5.47
gated, open 5% to 50%           360    0.662  1.84
gated, open under 5%            2,608  3.054  1.17
==============================  =====  =====  ==========

3 Findings
==========

The header window is the largest unit (3.31 mW) although its 34 word gates
open on 0.2% to 0.5% of the cycles. Its 1,088 window registers draw
2.78 mW, about 2.6 uW each, with their clock stopped. Every window register
of both lanes takes the line word cw_data at its data input, and with the
clock low the scan flop's master latch is open, so each line word toggles
the inputs of all of them. A register clocked on every cycle draws about
6 uW, so a stopped register whose input moves still costs almost half of
that.

The core root clock drives 438 registers on every cycle (3.13 mW) and
their share of the tree (2.19 mW). The destuffer holds 242 of them: the
stage-1 split word (76 registers), the output word (53) and two backlog
words (106). The backlog is used only when a frame end flushes two words,
and the split and output words change only with a line word, four cycles
in seven. The packet bus, the admission and commit sequence numbers and the
IPv4 lanes' held index make up most of the rest.

The clock tree has 908 buffers. Below the gates, the leaves are a mix of
buf_16 (94), buf_8 (206), buf_4 (208) and buf_2 (89), and 79 buf_16 sit
directly behind gates. The tree builder aimed at an 84 ps edge at the
registers, and the leaf sizes followed that aim rather than the load of
eight clock pins.

Timing-driven global placement kept its trial buffering: the placement log
of a build of fcb89bb gives +33,004 um2 (10.3%) of repair at its first
pass and +30,088 um2 (9.4%) in all, and 3,712 of the 3,948 rebuffer cells
are already in the placed netlist. They draw 0.94 mW, mostly in the nets
they drive. Each bit of cw_data alone reaches the 34 window registers of
its lanes and four other units. The 563 hold buffers draw 0.014 mW and hold the 0.10 ns
hold margin of the settings at the fast corner.

4 Fixes chosen
==============

By size: stop the line word at the window registers outside a lane's own
header words (up to 2.8 mW), gate the destuffer's data registers with their
valid (up to 1.8 mW with their tree), derive the leaf buffer and the tree's
slew aim from the load and the sign-off limit, and drop the placer's kept
buffering. Runs 020 and 021 give the results.
