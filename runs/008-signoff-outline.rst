.. ===========================================================================
.. 008-signoff-outline.rst : whole sign-off on the 52% outline
.. ===========================================================================

==============================================
Run 008: whole sign-off on the 52% outline
==============================================

1 Result
========

make signoff THREADS=8 SIGNOFF_FLAGS=--record was run in a fresh clone of
commit de6dcf8 with an empty build folder. It synthesized the RTL, ran the
layout from floorplan to GDS, built the hand-off views and the pictures, ran
the project's own checks and then the whole sign-off command, in 19 minutes.
The verdict was SIGNOFF PASS in both modes at the slow, typical and fast
corners. The layout is byte for byte the one of run 007's final trial.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        18 of 18 items passed, 107 s
    PASS  slack        39 of 39 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  lvs          11 of 11 items passed, 391 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 635 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 34 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record

The own checks passed on the same layout in the same make call::

    CHECK FLOORPLAN PASS         (band_slot 60.4 um, corridor 286.4 um)
    CHECK LANE_SKEW PASS         spread 0.051 ns slow, 0.026 ns fast
    CHECK CLOCK_TREE PASS        rx_clk 1.541 / 0.211 ns, core_clk 1.949 / 0.480 ns (slow)
    CHECK UTILIZATION PASS       51.99% of 2.0257 mm2 core, within 51.5 to 52.5
    SCAN FLUSH PASS              8 chains
    XCHECK PASS                  0 unknown values after each reset
    PASS models: every judged port within 0.020 ns of the block
    PASS constraints: every slack within 0.001 ns of the project's

.. image:: 008-units.png

2 Figures
=========

The table gives the main figures against run 006, the last whole run on the
old outline.

=======================================  ===================  ===================
Figure                                   Run 006              Run 008
=======================================  ===================  ===================
die (um)                                 2053.44 x 1028.16    2077.92 x 1039.50
die area (um2)                           2,111,260            2,159,998
utilization (%)                          53.2                 51.99
placed cells                             21,047               21,234
standard-cell area (um2)                 417,588              418,081
GR overflow after repair (edges)         54                   0
setup slack, func, slow (ns)             +0.500               +0.705
hold slack, func, fast (ns)              +0.088               +0.083
hold slack, shift, fast (ns)             +0.048               +0.065
rx_clk insertion / skew, slow (ns)       1.429 / 0.177        1.541 / 0.211
core_clk insertion / skew, slow (ns)     1.799 / 0.385        1.949 / 0.480
lane skew spread, slow (ns)              0.043                0.051
static IR drop (%)                       0.053                0.148
power at the workload (mW)               15.5                 15.67
router violations, DRC markers           0, 0                 0, 0
mutants caught, all / control            30 of 30, 18 of 20   30 of 30, 18 of 20
line / branch coverage (%)               99.2 / 98.4          99.2 / 98.4
=======================================  ===================  ===================

Setup gained 0.2 ns. The worst path now runs from the destuffer's output word
into the CRC register, and the gain was not traced further. Hold in shift
mode kept its margin through the ECO's delay cells on the line inputs (Run
007, section 3). The clock trees have about 0.1 ns more insertion and
core_clk 0.1 ns more skew, on a placement spread at a lower density, and
stay inside their limits. The IR drop nearly trebled with the two-column via
stacks between rails and straps, and is 5% of the limit.

3 Not checked
=============

DRC ran with the kit's extra rules but without the density rules. The IR
drop is static, with ideal supplies on the TopMetal1 straps. Two mutants
survive that no test at the ports can show (Lecco-PRX verification plan).
The trials of run 007 were judged by the router's global route, and only the
final one was signed off.
