.. ===========================================================================
.. 027-spares-and-recovery.rst : spare islands and the area that they take
.. ===========================================================================

==================================================
Run 027: spare islands and the area that they take
==================================================

1 Area by class of release 3.0
==============================

The spare grid takes 6,020 um2 in lecco_prx and 8,027 um2 in the
derivative, which would have put release 3.0's layouts at about 52.78% and
52.63% against the 52.5% bar. Release 3.0's routed DEFs of run 026 were
read by class with scripts/area_classes.py (lecco_prx)::

    class                          3.0
                         cells      area um2
    tie cells             1692       12279.9
    clock tree            1265       23534.6
    rebuffer              1226        9772.4
    rebuilt logic          227        2014.0
    slew and load         1711       15861.5
    fanout                 618        4900.7
    hold                   614        7858.2
    port buffers           248        2694.4

Each class was then read for its cause.

- Tie cells. 1,682 of the 1,692 tie cells drove one SRAM pin each. The
  place stage's log gave the cause: "Tie cells held too many pins or too
  much wire: added 1691". Synthesis leaves one tie cell of each value, and
  repair split them to one a load. Each key SRAM bit has seven constant
  pins within about 15 um.
- Rebuffer and rebuilt logic. Tracing SCE pins back through buffers found
  1,006 cells in the scan enable's tree, 483 of them rebuffer inverters.
  The flow SDC timed scan_en against core_clk with the east ports' 2.9 ns,
  while sign-off holds scan_en by case analysis in both modes.
- Slew and load. The same trace found 855 buffers in the tree of the
  synchronized reset and most of the rest in the scan enable's, built for
  the kit's fanout limit of 8. They were kept.
- Clock tree and hold. Kept; the hold margin of 0.10 ns stays, because the
  final hold slack of about 0.07 ns leaves nothing below it.

2 Trials
========

Each trial is a make finish of both blocks, lecco_prx at 6.430 ns and the
derivative at 7.348 ns, judged by the own utilization, clock tree and spare
checks and by the route stage's setup slack at global route. Sign-off's
slack, electrical and clocks checks were run on t2 and t3.

=====  ======================================  =========  =========  ==========  ==========  ========
Trial  Change                                  Block      Util. (%)  core_clk    GR setup    Reach
                                                                     skew (ns)   (ns)        (um)
=====  ======================================  =========  =========  ==========  ==========  ========
3.0    release 3.0 (run 026)                   lecco_prx  52.48      0.607       -           -
                                               q512       52.35      0.426       -           -
t1     spare grid, shared SRAM tie cells       lecco_prx  52.43      0.552       +0.200      268.5
                                               q512       52.16      0.502       +0.913      199.2
t2     t1 and scan_en timed on scan_clk        lecco_prx  51.99      0.641       +0.416      -
                                               q512       52.08      0.423       +0.962      -
t3     t2, lecco_prx's rows at 0.105, 0.515    lecco_prx  51.94      0.581       +0.426      196.5
       and 0.95 of the band, one register a    q512       52.13      0.519       +1.037      199.0
       reserved island
=====  ======================================  =========  =========  ==========  ==========  ========

Sign-off's checks on t2 at 136.08 MHz: setup +1.333 and hold +0.075 ns in
lecco_prx, setup +0.955 and hold +0.079 ns in the derivative. On t3 at
155.52 MHz: setup +0.224 and hold +0.070 ns. Slack, electrical and clocks
passed in each.

The shared ties took lecco_prx's tie cells from 1,692 to 327 and the
derivative's from 1,864 to 357. Timing scan_en on scan_clk took lecco_prx's
rebuffer cells from 1,380 to 881 and its rebuilt logic from 194 to 47 cells
(t1 to t2). "-" marks a figure that the trial did not measure.

The grid's rows were found by the reach, with lecco_prx's islands where the
band's SRAM strips put them:

==============================  =======  ============================================
Rows (share of the band)        Reach    Worst cells
                                (um)
==============================  =======  ============================================
1/6, 1/2, 5/6                   268.5    port buffers at the head of the north channel
0.21, 0.585, 0.96               251.2    first row above the south macros, below the
                                         south strip, where the lowest row's islands
                                         had moved above the strip
0.16, 0.56, 0.96                211.0    cells just above the south strip
0.105, 0.53, 0.965              202.0    cells in the slot between key SRAM 2 and the
                                         verdict SRAM
0.105, 0.515, 0.95              196.5    a header lane cell at 602.9, 678.5 um
==============================  =======  ============================================

The derivative's reserved islands first stood at the mean of two registers
each (both copies' bit 0, and the key bus's and skid's bit 0), which lie
158 and 174 um apart, and so 73.9 and 75.4 um from the nearest register,
against the check's 60 um. Each now stands beside one register: copy0,
copy1 and bus at 21.5, 32.5 and 40.4 um.

3 Faults found on the way
=========================

- An antenna diode that the router's repair put on scan_in[5]'s port net
  stopped the derivative's ECO stage, whose constraints trace each scan
  port to its flop. The trace now passes antenna diodes.
- The shared tie nets took their cells' names (tie_185 for both), and
  sign-off's netlist reader stopped on them in the equivalence and crossing
  checks. The nets are now tie_N_net; the layouts' figures were unchanged.
- No core_clk register of lecco_prx's new layout lies within 2 ps of the
  mean at both corners (2.38 ps at best, hclk 3.41 ps), so the port budgets
  that count from a named register are widened by 4 ps instead of 2 ps.
- The scan_clk register that the hand-off views' parasitics put nearest the
  mean (an rx_fifo register, 1.60 ps) lies 33 ps early in sign-off's
  extraction, and sign-off's constraint check failed in shift mode. The
  named register is now one within 2.14 and 2.68 ps of the mean in both.

4 Not done
==========

The island places follow the grid, so in the derivative the outer columns,
and in lecco_prx two islands of the south-west corner, stand where the band
holds little logic. There the spare flops take leaf buffers of their own:
lecco_prx's clock tree grew by 47 buffers for its 42 spare flops, the
derivative's by 12 for 56. Both reach figures lie within 4 um of the
200 um bar, and lecco_prx's row shares are fitted to its floorplan. The
reset and scan enable trees and the hold margin were left as they were.

The pictures 028-units.png and 028-units-q512.png show the final layouts
with the spare cells in black.
