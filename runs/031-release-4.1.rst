.. ===========================================================================
.. 031-release-4.1.rst : reset views between the domains, both blocks again
.. ===========================================================================

==============================================================
Run 031: release 4.1, reset handling between the clock domains
==============================================================

1 Run
=====

Run 031 is release 4.1's sign-off of both blocks from the RTL, on the
15-core machine at 8 threads, with an empty build folder. Release 4.0
(af3596a) had four faults in the way each domain saw another's reset, all
in the RTL of both blocks, so both layouts were built again from the RTL.
The run went in steps.

=====  ==========================================  ==========================================================
Step   What ran                                    Outcome
=====  ==========================================  ==========================================================
1      RTL of the reset views, the FIFO entries    release 4.0's testbench passed on it; both blocks laid
       without reset and START's ERROR in core     out (make finish, about 1 and 2 minutes); sign-off's
       reset (2d5bbe9), constraints and            crossings, structure, slack, clocks and electrical
       crossing list (0fa4751)                     checks passed
2      new testbench cases, first draft            cases of faults 1 and 3 failed on af3596a and passed;
                                                   fault 2's cases passed on both
3      case of a line of 0xFFFFFFFF words          failed on af3596a in 65 of 96 rounds, and on step 1's
                                                   RTL in 2 of 16: the FIFO entries' clock gates opened in
                                                   reset and took the reset capture stage's zero word;
                                                   entry gates kept closed (3816e2c), both blocks laid out
                                                   again
4      sign-off with --record of the figures'      lecco_prx and lecco_prx_155 failed sdc in shift mode:
       checks                                      the scan_clk reference register lay 17.5 ps from
                                                   sign-off's mean; margin 10 ps (f4a25e8); layouts rebuilt,
                                                   equal byte for byte
5      ``signoff run --release`` of lecco_prx      rtl and faults failed: sign-off's RTL reader took the
                                                   unpacked entry array without reset for a memory; packed
                                                   (0e6e93b), both blocks laid out again
6      sign-off with --record of the figures'      the derivative failed clocks: one verdict clock delay
       checks                                      cell drove 16 clock pins at 164 ps (150 at most) at the
                                                   typical corner; six pins a cell at most (acd1f58)
7      sign-off with --record again, then          lecco_prx passed; lecco_prx_155 failed gatesim: the
       ``signoff run --release`` for each          among-flags case checked RUNTS against the model before
       configuration                               its prefix check, and a reseeded start met a runt ahead
                                                   of the first flag; case mended (35918d7)
8      ``signoff run --release`` for each          release runs in section 5
       configuration at 35918d7
=====  ==========================================  ==========================================================

2 Causes and fixes
==================

Each domain now sees another's reset as that domain's own synchronized
reset (the second flop of its reset synchronizer), through two flops of its
own clock with no reset of their own. Before, the rx and hclk sides
synchronized the raw core_rst_n pin and cleared the result with their own
reset, so the core read as active while core_clk had not yet run, and a
reset of the reading domain alone made the flag read "in reset" for two
edges after that domain was ready. The table gives the cases and what the
testbench now checks.

===========================================  ====================================================
Case on af3596a                              Release 4.1
===========================================  ====================================================
core_clk stopped: counter read hangs,        ERROR at once, STATUS 0; no frame taken before the
STATUS 0x2, frames taken in reset            core left reset, FIFO_OVERFLOWS 0
counter read, STATUS, START in the first     counter value within 7 to 9 wait states, CORE_ACTIVE
two hclk cycles after hresetn                1, the START runs and ends DONE and PASS
first word after rx_rst_n on the fourth      on the third rx_clk edge
rx_clk edge
zero word in the descrambler history after   FIFO entries without reset, their gates closed in
rx_rst_n                                     reset: only received words are read
START in core reset: OKAY and dropped        ERROR after one wait state
===========================================  ====================================================

hresetn no longer reaches a core_clk flop, so its bound and hold cut into
core_clk left the SDC and its crossing entry the sign-off list. The hand-off
SDC named a register that the change removed (u_rx_core_reset_sync.stage2,
for scan_out[0]); it now names the flop that chain 0 ends on.

Step 4's sdc failure:

::

    fail input_delay/shift: haddr[0], haddr[10], haddr[11] and 67 more:
         [0.01075, 10.02] ns against the mean clock arrival at fast_1p32V_m40C
         (min at most 0, max at least 10)

The reference procedure picks each register with the hand-off views'
parasitics, where window[122] lay 0.6 ps from the mean, but 17.5 ps in
sign-off's extraction. The two disagree by up to 17 ps, and no scan_clk
register lies within 6 ps of the mean in both (u_descrambler.history[40] at
6.26 ps). The margin of every budget that counts from a named register went
from 6 to 10 ps, and both layouts built again from the changed constraints
were equal to step 3's. On the final layout the registers that the
procedure picks lie within 2.7 ps of the mean in both extractions, so none
is named by hand.

In step 5 sign-off's rtl check stopped with "these cells are in no Liberty
file and no [[macro]]: $mem_v2": without a reset, the unpacked array of
FIFO entries was read as a memory. The array is packed now, which reads as
272 flops, as in the netlist.

3 Figures
=========

The table gives the final layouts' figures. Sign-off's come from the runs
with --record of step 7 and the release runs of step 8, the own checks' from the
final layouts, and the testbench's from its runs. Release 4.0's figures
(run 030) stand in brackets.

==================================  =================  =================  =================
Figure                              lecco_prx 136.08   lecco_prx 155.52   lecco_prx_q512
==================================  =================  =================  =================
setup slack, func, slow (ns)        +1.308 (+1.484)    +0.390 (+0.566)    +1.150 (+1.214)
hold slack, all corners (ns)        +0.073 (+0.077)    +0.073 (+0.077)    +0.081 (+0.016)
power at the workload (mW)          11.10 (11.80)      12.08 (12.87)      11.69 (11.88)
utilization                         52.17% (52.40%)    same layout        52.42% (52.35%)
standard cells (um2)                454,112            same layout        508,440
placed cells                        23,026 (23,302)    same layout        26,239 (25,941)
synthesized cells                   16,800             same netlist       17,882
core_clk insertion / skew (ns)      2.223 / 0.591      same layout        2.466 / 0.677
rx_clk insertion / skew (ns)        1.505 / 0.229      same layout        1.496 / 0.226
lane skew slow / fast (ns)          0.120 / 0.038      same layout        0.054 / 0.025
worst spare reach (um)              192.4              same layout        198.4
FIGURE mbist_cycles                 15,394             15,405             46,118
commit latency, largest (cycles)    14                 14                 14
pause at minimum frames (us)        23.87              23.86              47.74
==================================  =================  =================  =================

The kit's extra DRC rules ran alone (--only drc) on both final layouts:
0 markers, 828 s for lecco_prx and 1,279 s for the derivative.

4 Own checks
============

On the final layouts: floorplan, abstract (check-lef), CRC proof, lane
skew, clock trees, utilization, spares, scan flush, four-state reset,
hand-off SDC, current density and the self-test's power and IR passed in
both blocks (current density worst wire 11.6% and 12.0% of the LEF limits at the two
grades, 9.0% in the derivative; self-test power 23.28, 26.17 and 18.31 mW,
IR 0.121%, 0.121% and 0.136%). check-views fails, as in release 4.0, on the hold
side of hrdata[3], [4], [9] and [12] in lecco_prx and of hrdata[4], [9]
and [12] in the derivative, where the models give up to 0.10 ns less slack
than the block against the 0.020 ns bar; the derivative's key_ready no
longer fails.

5 Release runs
==============

``signoff run --release`` ran on the final layouts at 35918d7, one
configuration at a time, each at 8 threads.

================  ==============================================================  =======
Configuration     Verdict                                                         Minutes
================  ==============================================================  =======
lecco_prx         SIGNOFF PASS, 32 checks (frozen and levels not applicable)      14
lecco_prx_155     SIGNOFF PASS, 32 checks (frozen and levels not applicable)      14
lecco_prx_q512    SIGNOFF PASS, 32 checks (frozen and levels not applicable)      16
================  ==============================================================  =======

A release over 10,000 cells leaves out the kit's extra DRC rules, which ran
alone on the same layouts (section 3). The last lines of lecco_prx's
release run:

::

    PASS  rtl          7 of 7 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  mutants      2 of 2 items passed, 563 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 282 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels

CI (.ci/run on a clean clone of 35918d7 with an empty HOME) passed its 14
steps in 10 minutes 49 seconds at 4 threads, beside sign-off.

6 Not checked or open
=====================

- make check-views fails on the hold side of hrdata[3], [4], [9] and [12]
  in lecco_prx and of hrdata[4], [9] and [12] in the derivative, by up to
  0.10 ns (specification section 19).
- Of the reset cases, only the line of 0xFFFFFFFF words tells the FIFO
  repair apart from release 4.0, and the allowance for one garbage frame
  after a late core_clk start was never exercised (verification section
  13.3).
- Release 3.2 was not built again in this run; `make release-rebuild
  COMMIT=22fba3f` passed in run 030.
- The self-test's power is sign-off's estimate from the testbench run's
  activity without cell delays.
