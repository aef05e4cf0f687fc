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

3 Hand-off views
================

make views built the views in the same run, each Liberty view in a session
with only its corner loaded and from the functional constraints without
driving cells. make check-views timed each model in a wrapper against the
routed block timed in full at its corner, with the model's own constraints
(bare) and with the hand-off SDC's driving cells (driven). The lines below
are from its report, with the largest difference of each group. Slacks here
count the port budgets from the clock ports, since the model has no register
to refer to, so they serve only the comparison. The reset inputs' setup is
bounded by set_max_delay -ignore_clock_latency, which the model's arcs
cannot carry, and is shown but not judged.

::

    constraints   ports                 check     block    model  max diff  port
    bare slow     east outputs          max      1.5871   1.5866   -0.0013  key_data[20]
    bare slow     AHB inputs            setup    8.5208   8.5192   -0.0019  haddr[4]
    bare fast     east outputs          max      3.1460   3.1455   -0.0010  pkt_data[24]
    driven slow   scan_in               setup    4.5210   4.5206   -0.0177  scan_in[6]
    driven slow   scan_in               hold     0.6659   0.6775    0.0157  scan_in[6]
    driven fast   scan_in               hold     0.1785   0.1880    0.0119  scan_in[6]
    bare slow     hresetn               setup    6.1135   7.7258    1.6123  hresetn   (not judged)
    PASS models: every judged port within 0.020 ns of the block

The largest judged difference is 17.7 ps, on scan_in[6] with driving cells,
which the models are written without. make check-handoff-sdc timed the routed block with the plain hand-off SDC
and with the project's constraints, with the hand-off parasitics of each
corner::

    mode   corner  clock        setup  hand-off     diff       hold  hand-off     diff
    func   slow    core_clk    0.6449    0.6449   0.0000     0.2616    0.2614  -0.0002
    func   slow    hclk        5.6047    5.6051   0.0004     0.3023    0.3027   0.0004
    func   slow    rx_clk      5.6812    5.6812   0.0000     0.3820    0.3820   0.0000
    func   fast    core_clk    3.5147    3.5150   0.0003     0.0695    0.0697   0.0002
    func   fast    hclk        7.0249    7.0249   0.0000     0.0816    0.0816   0.0000
    func   fast    rx_clk      5.7769    5.7769   0.0000     0.1274    0.1274   0.0000
    shift  slow    scan_clk   13.5294   13.5294   0.0000     0.1675    0.1675   0.0000
    shift  fast    scan_clk   17.4627   17.4627   0.0000     0.0428    0.0431   0.0003
    PASS constraints: every slack within 0.001 ns of the project's

Paths to and from ports are timed there without the removal of clock
reconvergence pessimism, as sign-off times them. The shift-mode hold at the
fast corner is +0.043 ns with the hand-off parasitics and +0.065 ns in
sign-off, whose extraction puts the clock arrivals later. The lane skew
report covers all 34 lanes at both corners (excerpt)::

    lane         capture flop                               slow D   slow L    D - L     fast D   fast L    D - L
    rx_data[0]   u_rx_capture.cap_data[0]$_DFF_PP0_          7.299    1.411    5.888      2.505    0.637    1.868
    rx_data[1]   u_rx_capture.cap_data[1]$_DFF_PP0_          7.281    1.407    5.874      2.493    0.635    1.857
    rx_par       u_rx_capture.cap_par$_DFF_PP0_              7.283    1.413    5.870      2.493    0.637    1.856
    PASS lane_skew_slow           spread 0.057 ns (rx_data[15] 5.858 to rx_data[25] 5.915), at most 0.6
    PASS lane_skew_fast           spread 0.024 ns (rx_data[15] 1.853 to rx_data[25] 1.877), at most 0.6

The own lane skew check, with the nominal extraction of the finish stage,
gives 0.051 and 0.026 ns.

4 Release run
=============

After the figures of this run were committed (commit e7193a6), sign-off was
run with --release on the same build folder, at that commit. Every check
passed, the record check now among them, and nothing stands open in
signoff/pending. Commit e7193a6 is release 1.0.

::

    PASS  drc          3 of 3 items passed, 290 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       1 of 1 items passed, 40 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lecco_prx: 32 passed; not applicable: frozen, levels

5 Not checked
=============

DRC ran with the kit's extra rules in the whole run, and without them in
the release run, and without the density rules in both. The IR
drop is static, with ideal supplies on the TopMetal1 straps. Two mutants
survive that no test at the ports can show (Lecco-PRX verification plan).
The trials of run 007 were judged by the router's global route, and only the
final one was signed off.
