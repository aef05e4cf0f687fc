.. ===========================================================================
.. 026-release-3.0.rst : whole sign-off of release 3.0, both blocks
.. ===========================================================================

==================================================================
Run 026: release 3.0, lecco_prx at both grades and lecco_prx_q512
==================================================================

1 Run
=====

A clean clone of commit d3c442d, with an empty build folder, built both
layouts (make finish views picture, then the same with
BLOCK=lecco_prx_q512, 2.5 minutes at 8 threads). The clone was then pulled
to 176b227, whose changes (testbench, documents, run records and the
derivative's sign-off configuration) no layout stage reads, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran the own checks and
the whole sign-off of signoff/lecco_prx.toml, signoff/lecco_prx_155.toml and
signoff/lecco_prx_q512.toml in 67 minutes, reusing both layouts by their
content stamps. runs/signoff.csv of this run was committed as 8034084.

==================  ==============  ================================  ============
Block               DEF sha256      Same as                           Sign-off
==================  ==============  ================================  ============
lecco_prx           ffd14b48        run 022 (release 2.1)             both grades
lecco_prx_q512      ad092fdd        run 025, two rebuilds             136.08 MHz
==================  ==============  ================================  ============

2 Results
=========

Every configuration gave SIGNOFF PASS with 31 checks passed (frozen,
levels and record not applicable in a recording run), and every own check
passed (make signoff: "own checks passed").

::

    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS lecco_prx_155: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS lecco_prx_q512: 31 passed; not applicable: frozen, levels, record

The table gives the main figures of the three configurations.

================================  ==============  ==============  ==============
Figure                            lecco_prx       lecco_prx_155   lecco_prx_q512
================================  ==============  ==============  ==============
setup slack, func, slow (ns)      +1.380          +0.462          +0.481
hold slack (ns)                   +0.068          +0.068          +0.077
power at the workload (mW)        11.01           11.97           11.18
IR drop, worst rail (%)           0.140           0.156           0.131
FIGURE pause_us                   23.87           23.86           47.74
key interval, skip (cycles)       3, 4            3, 4            3, 3
commit latency (cycles)           14              14              14
coverage, lines / branches (%)    99.2 / 98.5     not run         99.3 / 98.6
mutants, all / control            30/30, 18/20    not run         30/30, 19/20
synthesized cells                 15,039          15,039          15,921
routed cell area (um2)            427,961         427,961         467,083
timed / excepted endpoints        24,417 / 8,302  24,417 / 8,302  26,995 / 9,526
================================  ==============  ==============  ==============

The derivative's goals all passed: macro_area_um2 1,018,942 (at least
1,018,000), bench_min_pause_us 47.74 (at least 40), bench_max_cmt_latency 14
(at most 17), bench_max_key_interval 3 (at most 3) and die_area_um2
2,996,939 (2,910,000 to 3,020,000). Its planted faults were caught:
q512_early_load by the load assertion key_ram0_load in test=workload, and
q512_single_copy by a key interval of 4 in test=pause. Its mutant survivor
is the counter clock gate held open in reset, as in lecco_prx. Its RTL
check rests 23 compare points (CRC register bits) on random cycles, against
21 in lecco_prx.

The own checks of the derivative gave: core_clk insertion 2.214 ns and skew
0.426 ns, rx_clk 1.613 and 0.225 ns (slow corner); lane skew 0.170 and 0.065
ns; utilization 52.35%; scan chains of 329, 127, 639, 640, 640, 639, 640 and
640 flops, 0 wrong bits; 0 unknown control outputs after reset; the
abstract equal to views/lecco_prx_q512.lef; timing models within 0.0086 ns
of the block; hand-off SDC within 0.001 ns of the project's constraints;
current density passing. lecco_prx's own checks gave release 2.1's figures,
with the lane skew now timed with the hand-off parasitics: 0.184 and 0.061
ns.

3 lecco_prx unchanged
=====================

lecco_prx's figures in runs/signoff.csv equal run 022's, and the only new
one is bench_pause_us. Its exception endpoint tables at both grades (make
exception-endpoints on this build) equal those of release 2.1's sources on
run 022's layout, apart from the DEF's path in their header. Its hand-off
SDCs, reference pin file, abstract and timing models in the repository are
unchanged since release 2.1 (git diff 593fbec), and the views of this run
equal them (sign-off rebuilt check).

4 Release runs
==============

On the same build, pulled to 8034084 (this run's runs/signoff.csv),
``signoff run --release`` gave SIGNOFF PASS for each configuration, with
the record check included and the kit's extra DRC rules left out, as sign-off
does for a release of over 10,000 cells (11 to 12 minutes each at 8
threads).

::

    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS lecco_prx_155: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS lecco_prx_q512: 32 passed; not applicable: frozen, levels

The record check passed 26 of 26 items for each lecco_prx grade and 27 of
27 for the derivative. make check-own-fail on this build gave BAD INPUTS
PASS (14 bad inputs) for each block.

5 Not run or not checked
========================

Coverage and mutants are not part of the 155.52 MHz configuration. DRC ran
without the kit's density rules, and the IR drop with ideal supplies on the
TopMetal1 straps, as in earlier releases. The gates added for power in
release 2.1 are the same in the derivative; its power has no target.
