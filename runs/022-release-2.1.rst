.. ===========================================================================
.. 022-release-2.1.rst : release 2.1 signed off at both grades
.. ===========================================================================

==============================================
Run 022: release 2.1 signed off at both grades
==============================================

1 Run
=====

make signoff THREADS=8 SIGNOFF_FLAGS=--record ran in a fresh clone of
commit 00bc6c7 with an empty build folder and an empty HOME, beside a copy
of the specification's lock. It built the layout once at 6.430 ns (DEF
digest ffd14b48, the same as trial fin2 of run 021), wrote the views, ran
the own checks, and signed the layout off under both configurations, each
followed by its current density check. It took 33 minutes. Both sign-offs
passed, with the power goals::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 58 s
    figures: ... power_mw=11.006 period_ns=7.348 setup_slack_ns=1.3796 hold_slack_ns=0.068339 ...
    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 55 s
    figures: ... power_mw=11.971 period_ns=6.43 setup_slack_ns=0.4616 hold_slack_ns=0.068339 ...
    SIGNOFF PASS lecco_prx_155: 31 passed; not applicable: frozen, levels, record
    own checks passed

The hand-off constraint check passed in both grades, every difference 0::

    func   slow     0.000000  cmt_commit setup
    func   fast     0.000000  cmt_commit setup
    PASS constraints: every slack within 0.001 ns of the project's

The route stage's gate read ``route: setup slack 0.2962 ns at global route,
at least 0.02 ns``, and the ECO stage on the routed database repaired one
net and added 13 hold buffers for endpoints that met hold too narrowly.

.. image:: 022-units.png
   :width: 100%

2 Figures
=========

=============================  ==============  ==============  ==============  ==============
Figure                         2.0, 136.08     2.1, 136.08     2.0, 155.52     2.1, 155.52
=============================  ==============  ==============  ==============  ==============
power at the workload (mW)     15.32           11.01           16.96           11.97
setup slack, func, slow (ns)   +1.180          +1.380          +0.262          +0.462
hold slack (ns)                +0.071          +0.068          +0.071          +0.068
setup slack, shift, slow (ns)  +14.142         +14.510         +14.142         +14.510
commit latency (cycles)        14              14              14              14
key interval (cycles)          3               3               3               3
IR drop (%)                    0.129           0.140           0.147           0.156
DRC markers, LVS               0, clean        0, clean        0, clean        0, clean
=============================  ==============  ==============  ==============  ==============

Power fell by 28.2% at 136.08 MHz and 29.4% at 155.52 MHz. Both grades
share the layout: 21,918 placed cells, 14,013 logic cells, 3,875 registers,
112 clock gates, 427,961 um2 of cells, 52.48% utilization, 0 router
violations. The own checks gave lane skew 0.168 / 0.066 ns, rx_clk
1.631 / 0.211 ns, core_clk 2.239 / 0.607 ns (insertion and skew, slow),
chains 329, 127, 569 and five of 570 with 0 wrong bits, 0 unknown values
after reset, the abstract equal to release 1.1's, the CRC update proved
equal, and every timing model port within 0.0078 ns of the block.

make power-breakdown on this run gives the classes below, in mW.

===========================  ===========  ===========
Class                        136.08 MHz   155.52 MHz
===========================  ===========  ===========
registers                    5.718        6.138
clock tree buffers           3.025        3.309
logic                        0.989        1.109
other buffers, inverters     0.819        0.903
clock gates                  0.332        0.378
port, hold buffers, SRAMs    0.124        0.132
===========================  ===========  ===========

The current density check passed at both grades:

===================  =======================  =======================
Item                 136.08 MHz               155.52 MHz
===================  =======================  =======================
VDD wire (Metal1)    39.39 uA, 9.0%           44.32 uA, 10.1%
VDD via (a cut)      15.53 uA, 3.9%           16.27 uA, 4.1%
VSS wire (Metal1)    39.59 uA, 9.0%           44.66 uA, 10.2%
VSS via (a cut)      19.26 uA, 4.8%           21.54 uA, 5.4%
===================  =======================  =======================

3 What failed or went unchecked
===============================

Nothing failed. make check-own-fail on this build, pulled to commit
56b67c1 (which changes the hand-off SDC's bad input to the widened AHB
budget), failed every check on its bad input::

    PASS handoff_sdc: failed on its bad input with 'FAIL constraints'
    PASS power_breakdown: failed on its bad input with 'power_breakdown: FAIL'
    BAD INPUTS PASS

The IR drop rose from 0.147% to 0.156% at 155.52 MHz at
less power, because the drop follows the current near the worst rail; it
was not traced further. The mutant check's default draw, which the new RTL
changes, leaves three control survivors that no port test can see (the
verification plan, section 9). Sign-off's RTL check still rests 21 CRC
register bits on random cycles. DRC ran without the density rules.

4 Release runs
==============

Commit 593fbec is release 2.1. It differs from 00bc6c7 in documents, run
records, runs/signoff.csv (this run's figures) and the hand-off SDC's bad
input, none of which the layout reads. On this run's build, checked out at
593fbec, sign-off was run with the release bars for both configurations,
one after the other::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx_155: 32 passed; not applicable: frozen, levels

The release runs' DRC left out the kit's extra rules, as it does for a
release of over 10,000 cells; the two sign-offs of section 1 ran them. CI
(.ci/run on a clean clone of 593fbec, 4 threads) printed "CI: 8 passed, 0
failed" in 4 minutes 58 seconds.

