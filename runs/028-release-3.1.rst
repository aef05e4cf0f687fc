.. ===========================================================================
.. 028-release-3.1.rst : whole sign-off of release 3.1, both blocks
.. ===========================================================================

=====================================================================
Run 028: release 3.1, spare cells in lecco_prx and lecco_prx_q512
=====================================================================

1 Run
=====

A clean clone of commit 7c0186f, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a 15-core machine: both
layouts from synthesis, their views and pictures, the own checks and the
whole sign-off of signoff/lecco_prx.toml, signoff/lecco_prx_155.toml and
signoff/lecco_prx_q512.toml, in 55 minutes. runs/signoff.csv of this run
was committed as 5b886fc, release 3.1. The routed DEFs equal those of run
027's last trial.

==================  ==============  ============
Block               DEF sha256      Sign-off
==================  ==============  ============
lecco_prx           584371ca        both grades
lecco_prx_q512      4d5b88a2        136.08 MHz
==================  ==============  ============

2 Results
=========

Every configuration gave SIGNOFF PASS with 31 checks passed (frozen,
levels and record not applicable in a recording run), and every own check
passed for both blocks (make signoff: "own checks passed").

::

    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS lecco_prx_155: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS lecco_prx_q512: 31 passed; not applicable: frozen, levels, record

The table gives the main figures of the three configurations beside
release 3.0's (run 026).

================================  ===============  ===============  ===============
Figure                            lecco_prx        lecco_prx_155    lecco_prx_q512
================================  ===============  ===============  ===============
setup slack, func, slow (ns)      +1.142 (+1.380)  +0.224 (+0.462)  +1.028 (+0.481)
hold slack (ns)                   +0.070 (+0.068)  +0.070 (+0.068)  +0.075 (+0.077)
power at the workload (mW)        11.67 (11.01)    12.74 (11.97)    12.06 (11.18)
IR drop, worst rail (%)           0.166            0.190            0.135
utilization (%)                   51.94 (52.48)    same layout      52.13 (52.35)
routed cell area (um2)            417,089          417,089          460,589
placed cells                      20,598           20,598           22,676
spare cells, area (um2)           399, 6,020       same layout      532, 8,027
worst spare reach (um)            196.5            same layout      199.0
FIGURE pause_us                   23.87            23.86            47.74
largest commit latency (cycles)   14               15               14
largest key interval (cycles)     3; 6 with skips  3; 6 with skips  3; 5 with skips
coverage, lines / branches (%)    99.2 / 98.5      98.8 / 98.2      99.3 / 98.6
mutants, all / control            30/30, 18/20     30/30, 18/20     30/30, 19/20
timed / excepted endpoints        24,585 / 8,386   24,585 / 8,386   27,219 / 9,638
================================  ===============  ===============  ===============

The own checks gave: core_clk insertion and skew 2.095 and 0.581 ns in
lecco_prx, 1.998 and 0.519 ns in the derivative; rx_clk 1.509 and 0.223 ns,
1.612 and 0.221 ns (slow corner); lane skew 0.054 and 0.024 ns, 0.106 and
0.042 ns; the spare check passing every item on the routed layouts; scan
chains of 329, 127, 576 and 577 flops (lecco_prx) and 329, 127 and 649
(derivative), 0 wrong bits; 0 unknown control outputs after reset; both
abstracts equal to their references (release 1.1's and release 3.0's);
timing models within 0.0078 and 0.0094 ns of the block; the hand-off SDC
within 0.001 ns of the project's constraints at every grade; current
density with the worst wire at 12.5% (15.0% at 155.52 MHz, 10.1% in the
derivative) of its limit.

Power rose by 0.66 mW in lecco_prx at 136.08 MHz, 0.33 mW of it in the
clock network and 0.24 mW in the registers: the 42 spare flops are clocked
every cycle on ungated core_clk, some from leaf buffers of their own. The
setup slack at 136.08 MHz fell from +1.380 to +1.142 ns and at 155.52 MHz
from +0.462 to +0.224 ns.

3 Release runs and failing runs
===============================

With the clone pulled to 5b886fc, ``signoff run --release`` on the same
build gave SIGNOFF PASS for all three configurations, each with 32 checks
passed, the record check among them (26 of 26, 26 of 26 and 27 of 27
figures), in 8.7, 10.2 and 9.5 minutes at 8 threads::

    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS lecco_prx_155: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS lecco_prx_q512: 32 passed; not applicable: frozen, levels

make check-own-fail, with the hand-off SDC's bad input of 723c705, gave
BAD INPUTS PASS for both blocks, 16 bad inputs each, the spare check's two
among them. Its first run, at 7c0186f, missed one line: the bad input
looked for the AHB budget of the 2 ps margin (10.002 ns) and found 10.004
ns, so the hand-off SDC check never ran on it.

4 Pictures
==========

028-units.png and 028-units-q512.png show the placed cells of both blocks
by unit with the spare cells in black, drawn by make unit-picture from the
DEFs above.

.. image:: 028-units.png

.. image:: 028-units-q512.png
