.. ===========================================================================
.. 018-release-2.0.rst : release 2.0 signed off at both grades
.. ===========================================================================

==============================================
Run 018: release 2.0 signed off at both grades
==============================================

1 Run
=====

make signoff THREADS=8 SIGNOFF_FLAGS=--record ran in a fresh clone of
commit e88f90e with an empty build folder and an empty HOME, beside a copy
of the specification's lock. It built the layout once at 6.430 ns, wrote
the views, ran the own checks, and signed the layout off under both
configurations, each followed by its current density check. It took 35
minutes beside other runs. Both sign-offs passed::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  faults       5 of 5 items passed, 63 s
    figures: ... bench_cmt_latency=14 bench_key_interval=3 ...
    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record
    PASS  faults       5 of 5 items passed, 56 s
    figures: ... bench_cmt_latency=14 bench_key_interval=3 ...
    SIGNOFF PASS lecco_prx_155: 31 passed; not applicable: frozen, levels, record

The bench logs of the 155.52 MHz configuration print a core period of
6.430 ns, and its power, IR drop and current density come from its own
workload. The routed DEF equals that of run 017 byte for byte.

.. image:: 018-units.png
   :width: 100%

2 Figures
=========

=============================  ==============  ==============
Figure                         lecco_prx       lecco_prx_155
=============================  ==============  ==============
core period (ns)               7.348           6.430
setup slack, func, slow (ns)   +1.180          +0.262
hold slack, fast (ns)          +0.071          +0.071
setup slack, shift, slow (ns)  +14.142         +14.142
commit latency (cycles)        14              14
latency by phase (cycles)      13 13 14 14     12 12 14 14
key interval (cycles)          3               3
packet bytes per us            280.1           279.7
power at the workload (mW)     15.32           16.96
IR drop (%)                    0.129           0.147
DRC markers, LVS               0, clean        0, clean
=============================  ==============  ==============

Both share the layout: 21,764 placed cells, 13,822 logic cells, 3,875
registers, 52.45% utilization, 0 router violations. The own checks gave
lane skew 0.032 / 0.018 ns, rx_clk 1.438 / 0.202 ns, core_clk 2.186 /
0.607 ns (insertion and skew, slow), chains 329, 127, 569 and five of 570
with 0 wrong bits, 0 unknown values after reset, the abstract equal to
release 1.1's, the CRC update proved equal, and every timing model port
within 0.0064 ns of the block.

The current density check passed at both grades. The table gives the worst
item of each net, wire and via.

===================  =======================  =======================
Item                 136.08 MHz               155.52 MHz
===================  =======================  =======================
VDD wire (Metal1)    43.55 uA, 9.9%           49.52 uA, 11.3%
VDD via (a cut)      18.03 uA, 4.5%           18.04 uA, 4.5%
VSS wire (Metal1)    54.20 uA, 12.3%          63.15 uA, 14.4%
VSS via (a cut)      17.70 uA, 4.4%           20.57 uA, 5.1%
===================  =======================  =======================

3 What failed or went unchecked
===============================

make check-handoff-sdc failed, so the run ended with "own checks failed:
check-handoff-sdc" after both sign-offs. No rx_clk register lies within
1.97 ps of both corners' picks, and scan_in[0] reads 2.0 ps off at the fast
corner::

    func   fast     -0.0020  scan_in[0] setup
    FAIL constraints: every slack within 0.001 ns of the project's

The loop over the grades stopped at the first failing grade, so the
155.52 MHz grade's check did not run in this run. Run afterwards on this
build, it failed the same way on the same port. The loop now runs every
grade.

make check-own-fail on this build first gave BAD INPUTS FAIL: the
floorplan fault could not cut scan_out[2] from its chain, since port nets
now carry dont_touch, and the routing gate's run left the shell before its
verdict. Commit 0101ab9 mended both; section 4 gives the run after it.

When the first check-own-fail ran in this build after a later commit had
changed tools/tools.mk, the stale stages were rebuilt inside the hand-off
check's loop, which sets CORE_PERIOD to 7.348 ns for the 136.08 MHz grade,
and synthesis and layout ran at that period: another netlist and layout
(DEF digest c1b08249 instead of bdd42a11). Commit a30bf25 gives synthesis
and every layout stage the flow's period explicitly. make finish views at
a30bf25 in this build then gave run 018's layout again (bdd42a11) and the
committed views byte for byte, and check-own-fail passed on it::

    PASS route_gate: failed on its bad input with 'at global route is below'
    PASS lef: failed on its bad input with 'FAIL pin_shapes'
    PASS current_density: failed on its bad input with 'FAIL VDD Via1'
    BAD INPUTS PASS

Sign-off's rtl check rests 21 CRC register bits on 20,000 random cycles
instead of a proof. The release bars were run separately (section 4).
The hand-off SDC miss stands in tb/pending, the project's one list of open
items, under the key check_handoff_sdc.

4 Release runs
==============

Commit be60320 is release 2.0. It differs from e88f90e in documents, run
records, the tool notes, tb/pending, the own checks' failing runs, the
hand-off check's loop over the grades and the flow period of the stages,
none of which changes the layout, as section 3 shows. On this run's build,
checked out at be60320, sign-off was run with the release bars for both
configurations, one after the other::

    PASS  faults       5 of 5 items passed, 54 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx_155: 32 passed; not applicable: frozen, levels

CI (.ci/run on a fresh clone of be60320, 4 threads) ended with "CI: 8
passed, 0 failed" in 4 minutes 41 seconds.

