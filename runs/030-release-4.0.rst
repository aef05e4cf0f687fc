.. ===========================================================================
.. 030-release-4.0.rst : memory self-test, both blocks laid out again
.. ===========================================================================

==================================================================
Run 030: release 4.0, memory self-test on new outlines
==================================================================

1 Run
=====

Run 030 is release 4.0's sign-off of both blocks from the RTL, on a
15-core machine at 8 threads, in a clean clone with an empty build folder.
It went in steps, because three faults came to light on the way, each
fixed in a commit that the next step took up.

=====  ==========================================  ==========================================================
Step   What ran                                    Outcome
=====  ==========================================  ==========================================================
1      ``make signoff SIGNOFF_FLAGS=--record``      lecco_prx: every own check but check-views passed, and
       at 6d84d91                                   sign-off failed gatesim alone (30 passed, drc with the
                                                    kit's extra rules in 41 minutes among them); the
                                                    derivative's sign-off failed sdc in shift mode and was
                                                    stopped
2      testbench model fixed (13a2ee1), the         the derivative's whole sign-off was started again and
       derivative's scan_clk reference named by     stopped when step 3's fault was found
       hand (50c5d55)
3      CI's equivalence proof of the placed         the layout had cut the clock gates' reset term; fixed in
       netlist failed                               the scan stage (6b5523c), both blocks laid out again
4      lecco_prx at 52.61%                          data edges aimed at 1.5 ns, cover islands beyond 190 um
                                                    (51c2489); budgets widened by 6 ps (fbdb10d); both blocks
                                                    laid out again at 8 threads, views and references written
                                                    again (3129090)
5      sign-off with --record of the figures'       every check run passed in all three configurations;
       checks, then ``signoff run --release`` at    record at 0e2f864; release runs in section 5
       0e2f864 for each configuration
=====  ==========================================  ==========================================================

The first steps' figures belong to layouts that release 4.0 does not
keep; the tables below give the final layouts' figures.


2 Trials before the release run
===============================

Every trial below ran the flow from the RTL (make finish, 2 to 4 minutes a
block at 6 or 8 threads) and sign-off's slack and electrical checks alone
on the result.

2.1 Release 3.2's worst path
----------------------------

On release 3.2's RTL through the flow, sign-off's worst path at 155.52 MHz
was a header lane's clock-gate enable, as in release 3.2's layout:

::

    u_header_align.last_lane$_DFFE_PP1P_/Q to
    u_header_align.g_lane[0].u_lane.g_word[3].u_gate_word.u_cell/GATE, slack 0.28498 ns
       1   89.6586    1.1643    1.1573    6.0102 ^ _12591_/Y (sg13g2_nor2_1)
       1  102.8503    0.6519    0.8452    6.8554 ^ _12597_/X (sg13g2_or2_1)

The nor2 at (1206, 563) drove the or2 at (801, 578), which drove the gate
cell at (1224, 480): the or2 is the clock gate's OR with the inverted
reset, and every gate's OR shared the one inverted-reset net, which drew it
about 400 um away. 111 gate enables were read, 20 of them more than 300 um
from their gate cell. The table gives the trials that followed.

=====================================================  ==========================  =========================  ===============
Trial                                                  worst path, 155.52 MHz      slack (ns)                 std cells (um2)
=====================================================  ==========================  =========================  ===============
release 3.2's RTL, release 3.2's die                   header lane gate enable     +0.285                     420,270
reset term on the gates' SCE                           slot count (a nand2b_1      +0.215                     not measured
                                                       driving 189 fF at 1.77 ns)
and data edges aimed at 0.75 ns                        key SRAM read               +0.413                     432,794
and data edges aimed at 1.2 ns                         key SRAM read               +0.278                     426,446
=====================================================  ==========================  =========================  ===============

The 1.2 ns aim removed both weak drivers for half the area of the 0.75 ns
aim, and the release takes 1.5 ns (section 3.2). The trials with the aims
also carry the new spare mix.

2.2 The derivative's verdict read
---------------------------------

With the self-test on its new die, the derivative's worst path at 136.08
MHz was the one-cycle verdict read through the pair's select into
u_key_stage.g_two_cycle.passed[0], below release 3.2's +1.028 ns.

=====================================================  =============================================  ===========
Trial                                                  worst path                                     slack (ns)
=====================================================  =============================================  ===========
flow as for lecco_prx                                  verdict macro B_DOUT[0] to passed[0]           +0.732
repair on every path under 1.1 ns                      verdict column B_DOUT[15] to verdict_column    +0.938
delay cell on the fetch flops' clock                   B_DOUT[0] to passed[1]                         +0.876
both, with the verdict read flops behind the delay     B_DOUT[0] to passed[0]                         +1.125
=====================================================  =============================================  ===========

2.3 Outlines
------------

The self-test added 32,376 um2 of routed standard cells to lecco_prx
(426,446 um2 without it on release 3.2's die, 458,822 um2 with it on the
new one), against about 11,400 um2 of room below 52.5% on release 3.2's
die. The trial at the largest 2:1 outline inside the die goal, 2,109.12 x
1,054.62 um, routed at 52.39%, and the derivative at 2,479.68 x 1,239.84
um at 52.15% (52.26% after the verdict read's repair).

2.4 Spare flops and timing
--------------------------

With each island gate's enable tied low and its test enable on scan_en,
sign-off's constrained check failed: 29 scan data inputs after spare flops
were unconstrained in both modes, since timing sees a gate with a constant
enable as shut in shift mode too. The spare flops, their gate's test enable
and their SCE and SCD are now tied low, out of the chains, and the check
passes.

3 Faults found in the run
=========================

3.1 Gate-level simulation
-------------------------

Sign-off's gatesim failed the run test=registers,seed=7,mbist=run from
random starts (``QUEUE_FULL reads 67, expected 68 to 69``), on the
synthesized and the final netlist, and the RTL failed it too with
+verilator+rand+reset+2 seeds 1, 2 and 5. The testbench model raised
QUEUE_FULL when it admitted a frame without a slot, while the block counts
it at the frame's cancel on the commit bus, a whole frame later; a counter
read fell between the two. The model now counts at the cancel (13a2ee1).
The registers and resets runs pass from the zero start and seeds 1 to 6,
and a block that counts at admission fails.

3.2 The clock gates' reset term
-------------------------------

CI's equivalence proof of the placed netlist reported a difference at
u_key_ram0's A_ADDR[0] in frame 10. The scan stage tied every clock gate's
SCE to scan_en unless it was on scan_en already, which also cut the reset
term that the RTL ORs into SCE: the floorplan logs of step 1 read ``4102
flops swapped, 121 clock gates tied to scan_en``. With the reset term on
GATE the same RTL proved equal, and sign-off's equiv and rtl checks had
passed on both netlists. The scan stage now ties only an open or tied test
enable (``0 clock gates tied``), and the equivalence proof passes.

Kept, the reset term costs hold buffers and rebuffering on the test-enable
nets: lecco_prx routed at 52.61%.

The table gives the classes that grew, in um2 of lecco_prx.

======================  ==========  ==========
Class                   step 1      step 3
======================  ==========  ==========
clock tree              24,447      25,340
rebuffer                4,404       5,998
slew and load           20,002      21,053
hold                    6,189       7,882
standard cells in all   458,933     463,450
======================  ==========  ==========

3.3 Utilization, margins and references
---------------------------------------

With data edges aimed at 1.5 ns, which still buffers the two weak drivers
of release 3.2's worst paths (1.85 and 1.77 ns edges), and cover islands
for cells beyond 190 um, lecco_prx routes at 52.40% and the derivative at
52.35%. On that layout no hclk register of lecco_prx lies within 4 ps of
the mean arrival at both corners (4.97 ps at best), so the budgets that
count from a named register are widened by 6 ps. In step 1 the derivative's
sign-off failed sdc in shift mode at the fast corner: the scan_clk register
that the reference script picked with the views' parasitics lay 13.3 ps
from the mean of sign-off's extraction. On the final layout the register
that the script picks passes sign-off's sdc check in all three
configurations.

4 Figures
=========

The table gives the final layouts' figures. Sign-off's come from the runs
with --record of step 5 and the release runs, the own checks' from the
final layouts, and the testbench's from its runs. Release 3.2's figures
(run 029) stand in brackets.

==================================  =================  =================  =================
Figure                              lecco_prx 136.08   lecco_prx 155.52   lecco_prx_q512
==================================  =================  =================  =================
setup slack, func, slow (ns)        +1.484 (+1.142)    +0.566 (+0.224)    +1.214 (+1.028)
worst path                          key SRAM read      key SRAM read      verdict SRAM read
hold slack, all corners (ns)        +0.077 (+0.070)    +0.077 (+0.070)    +0.016 (+0.075)
power at the workload (mW)          11.80 (11.69)      12.87 (12.78)      11.88 (12.08)
power in the self-test run (mW)     23.85              26.81              18.49
static IR drop, workload            0.148%             0.162%             0.164%
FIGURE mbist_cycles                 15,394             15,405             46,118
utilization                         52.40% (51.94%)    same layout        52.35% (52.13%)
die (um)                            2,109.12 x         same layout        2,479.68 x
                                    1,054.62                              1,239.84
standard cells (um2)                459,067            same layout        506,314
placed cells                        23,302 (20,598)    same layout        25,941 (22,676)
synthesized cells, registers        16,948, 4,102      same netlist       17,864, 4,545
core_clk insertion / skew (ns)      2.372 / 0.688      same layout        2.210 / 0.569
rx_clk insertion / skew (ns)        1.510 / 0.234      same layout        1.661 / 0.225
lane skew slow / fast (ns)          0.058 / 0.026      same layout        0.195 / 0.071
spare islands, worst reach          21 + 9 cover,      same layout        25 + 3 reserved +
                                    192.4 um                              3 cover, 198.4 um
commit latency, largest (cycles)    14                 15                 14
pause at minimum frames (us)        23.87              23.86              47.74
==================================  =================  =================  =================

5 Release runs
==============

``signoff run --release`` ran on the final layouts at 0e2f864, one
configuration at a time, each at 8 threads. A release over 10,000 cells
leaves out the kit's extra DRC rules.

================  ==============================================================  =======
Configuration     Verdict                                                         Minutes
================  ==============================================================  =======
lecco_prx         SIGNOFF PASS, 32 checks (frozen and levels not applicable)      25
lecco_prx_155     SIGNOFF PASS, 32 checks (frozen and levels not applicable)      24
lecco_prx_q512    SIGNOFF PASS, 32 checks (frozen and levels not applicable)      28
================  ==============================================================  =======

The last lines of lecco_prx's release run:

::

    PASS  slack        39 of 39 items passed, 262 s
    PASS  drc          3 of 3 items passed, 719 s
    PASS  lvs          11 of 11 items passed, 798 s
    PASS  gatesim      24 of 24 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 975 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 522 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels

Release 3.2 stays buildable: ``make release-rebuild COMMIT=22fba3f``
built it in a worktree, its start from 5b886fc included, and gave SIGNOFF
PASS for lecco_prx and lecco_prx_155 (32 checks each, lock and levels not
applicable) with every own check passing, in 113 minutes at 4 threads. Its
derivative's part was stopped by mistake with one of this run's processes
and ran again alone: SIGNOFF PASS, 32 checks (lock and levels not applicable), every own check passing, in 63 minutes at 4 threads.

6 Not checked or open
=====================

- make check-views fails on the hold side of hrdata[3], [4], [9] and [12]
  in both blocks, by up to 0.10 ns, and on key_ready in the derivative
  with the hand-off SDC's driving cells (specification section 19).
- The kit's extra DRC rules ran only on step 1's lecco_prx layout, which
  release 4.0 does not keep (41 minutes, 0 markers).
- The power in the self-test run is sign-off's estimate from the testbench
  run's activity without cell delays, so glitch power is left out.
- The figures of section 2 come from sign-off's slack check alone on trial
  layouts.
