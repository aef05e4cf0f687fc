.. ===========================================================================
.. 010-release-1.1.rst : whole sign-off of releases 1.0 and 1.1
.. ===========================================================================

===============================================
Run 010: whole sign-off of releases 1.0 and 1.1
===============================================

1 Result
========

make signoff THREADS=8 SIGNOFF_FLAGS=--record was run in a fresh clone of
commit 371381a with an empty build folder, in 37 minutes. It rebuilt
release 1.0 from its unchanged sources and signed it off, then ran the ECO
of release 1.1 on that routed database and signed it off with
signoff/lecco_prx_eco.toml. Both gave SIGNOFF PASS in both modes at the
slow, typical and fast corners, and the project's own checks passed on both
layouts. Release 1.0's layout is byte for byte that of run 008.

::

    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record

    PASS  frozen       7 of 7 items passed, 91 s
    PASS  slack        39 of 39 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  rtl          6 of 6 items passed, 247 s
    PASS  lvs          11 of 11 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 545 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  goals        7 of 7 items passed, 0 s
            note: cells_removed = 1, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 537, with no bound
    PASS  faults       4 of 4 items passed, 55 s
    SIGNOFF PASS lecco_prx_eco: 32 passed; not applicable: levels, record

The own checks of the ECO layout, in the same make call::

    PASS eco_cells: 198 logic cells added of at most 200, none moved
    CHECK LANE_SKEW PASS         spread 0.051 ns slow, 0.026 ns fast
    CHECK CLOCK_TREE PASS        rx_clk 1.541 / 0.211 ns, core_clk 1.982 / 0.512 ns (slow)
    CHECK UTILIZATION PASS       52.11% of 2.0257 mm2 core, within 51.5 to 52.5
    SCAN FLUSH PASS              8 chains, chain 5 578 flops
    XCHECK PASS                  netlist and RTL of the patched copy
    PASS models: every judged port within 0.020 ns of the block
    PASS constraints: every slack within 0.001 ns of the project's
    CURRENT DENSITY PASS         worst VDD Metal1 rail 42.0 uA (9.5%)

.. image:: 010-eco-cells.png

2 Figures
=========

The table compares the two layouts of this run.

=============================  ==============  ==============
Figure                         release 1.0     release 1.1
=============================  ==============  ==============
setup slack, slow (ns)         +0.705          +0.616
hold slack, fast (ns)          +0.065          +0.066
placed cells                   21,234          21,431
logic cells added              not applicable  198
cell area (um2)                418,081         420,516
utilization (%)                51.99           52.11
wire length (um)               1,719,902       1,766,048
power at the workload (mW)     15.67           15.64
IR drop (%)                    0.148           0.148
core_clk insertion, skew (ns)  1.949, 0.480    1.982, 0.512
chain 5 (flops)                568             578
=============================  ==============  ==============

Against run 009 the ECO moved setup from +0.381 to +0.616 ns for one cell
more. Run 009 buffered the new loads only on copies under 1.5 ns of slack
in the flow's view. Its worst path ran through the word-select line driven
by _15781_, which read 1.77 ns in the flow and carried six new loads
unbuffered. The flow's view leaves out sign-off's 5% derate and maximum RC
and reads about 1 ns more on these paths, so the threshold is now 2.2 ns,
for copies with two or more new loads. Nineteen buffers carry them, against
eighteen. The worst path is still release 1.0's own, off_header[0] to
cut_words[25] through the word-select lines, 0.09 ns below release 1.0's
worst.

The 198 cells are 175 from the cones (10 scan flops, 165 gates), 19 shield
buffers, 3 buffers of the electrical repair and one delay cell ahead of the
key SRAM's new input. One tie cell was removed, and no release cell was
resized or moved. The workload power is 0.03 mW lower because the patched
testbench sends other bytes.

The testbench of release 1.1 now sets every bit of the fragment field
alone, after the mutant draw 5 found offset bit 10 unreached (Lecco-PRX
top-level verification, section 7.4). Draw 5 then caught 28 of 30.

3 Router
========

The insertion routed 424 nets incrementally. The detailed router started
with 185 violations and had 8 after its second pass, then between one and
two for seven passes, and ended with none. The repair round's route started
with one and ended with none. The antenna check found no violation after
either route.

4 Release runs
==============

Commit f509d76 records this run and differs from 371381a only in documents,
run records, runs/signoff.csv and a comment of the ECO's configuration. On
this run's build, checked out at f509d76, sign-off was run with the release
bars for both configurations, one after the other::

    PASS  faults       4 of 4 items passed, 51 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx_eco: 33 passed; not applicable: levels

    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels

The release runs left out the kit's extra DRC rules, which sign-off runs on
a release only under 10,000 cells. This run ran them on both layouts.

5 Not run or open
=================

- DRC ran without the kit's density rules, as for release 1.0.
- make check-own-fail and make check-eco-own-fail were not part of this run.
- The mutant check's default draw took no mutant from the new flag logic.
  Three mutants of it stand as planted faults, and all three failed the
  testbench in this run.
