.. ===========================================================================
.. checks.rst : the project's own sign-off checks
.. ===========================================================================

=========================
Lecco-PRX own checks
=========================

1 Checks
========

Lecco-PRX is signed off by the installed sign-off command, configured in
signoff/lecco_prx.toml. Five targets of the design specification are not
measured by that command, and the project checks them with its own scripts.
The table lists them with their limits and make targets.

==========================================  ===============================  =====================
Target                                      Limit                            Make target
==========================================  ===============================  =====================
per-lane skew of the 34 rx lanes            spread at most 0.6 ns            ``check-lane-skew``
rx_clk insertion delay and skew             2.7 ns and 0.5 ns                ``check-clock-tree``
core_clk insertion delay and skew           2.7 ns and 0.7 ns                ``check-clock-tree``
utilization and outline                     50.0 to 54.0 %, 2:1 within 1 %   ``check-utilization``
every scan chain shifts                     exact chain length               ``check-scan``
no control output unknown after reset       0 or 1 in every cycle            ``check-xstate``
==========================================  ===============================  =====================

``make checks`` runs all of them, and ``make check-own-fail`` runs each one on
a deliberately bad input (section 8). A check passes only when it prints its
closing PASS line and exits with status 0. A missing database, netlist, SPEF,
report or section, a name that the timer cannot find, a crash and a time-out
all end in FAIL.

2 Per-lane skew
===============

The script scripts/lane_skew.tcl follows each of the 34 line inputs
(rx_data[31:0], rx_pval and rx_par) from its port through buffers to its
capture flop. Exactly one flop must be reached, on its D pin, through
buffers only. Any other cell on the way, a second flop or none at all fails
the check.

For each lane the timer gives D, the data arrival at the D pin, and L, the
rx_clk arrival at the flop's clock pin. The functional constraints are read
with propagated clocks, so D includes the 7.0 ns or 2.4 ns input delay and L
the capture insertion. D and L are taken from the setup path at the slow
corner and from the hold path at the fast corner, which are the two views
that bound the capture window. The script prints one row per lane and the
spread of D - L (largest minus smallest) at each corner, which must be at
most 0.6 ns.

The SPEF of the routed design is read for both corners. Before routing, or
when CHECK_SPEF is empty, the wires are estimated from placement. The check
leaves out the framer's own skew and the package, which the 7.0 ns and
2.4 ns window already covers.

3 Clock trees
=============

The script scripts/clock_tree.tcl collects, for rx_clk and core_clk, every
edge-triggered register clock pin that the clock reaches in functional mode,
together with the A_CLK and B_CLK pins of the seven SRAMs. For each sink it
reads the early and the late arrival of the rising edge at the slow and the
fast corner.

The insertion delay is the latest late arrival and the skew is that value
minus the earliest early arrival, so the skew includes the 5% on-chip
variation derates. Insertion must be at most 2.7 ns on both clocks, and skew
at most 0.5 ns on rx_clk and 0.7 ns on core_clk, at both corners. A clock
without sinks fails, and so does an SRAM clock pin that core_clk does not
reach. Clock gate latches are not sinks. hclk and scan_clk have no targets
and are not checked.

4 Utilization and outline
=========================

The script scripts/utilization.tcl reads the routed database and fails on a
database without routed signal nets. Utilization is the standard-cell area,
without fill, decap or tap cells, plus the macro area, over the core area.
The specification plans 52%, and the check passes from 50.0% to 54.0%. The
die must be a 2:1 rectangle, long east to west, within 1% of the ratio.

5 Scan shift simulation
=======================

The testbench tests/scan/scan_flush_tb.sv runs the scan-stitched netlist in
the simulator with the kit's cell models and SRAM models, in four states and
without timing. test_mode and scan_en are held at 1, the three resets at 1,
and every register is clocked by scan_clk at 40 ns. The functional clocks
stay low.

Each chain gets an alternating pattern with two adjacent bits turned over as
a marker, and the phase of the pattern differs between neighbouring chains.
Bit k of the pattern must appear at scan_out after exactly k + N rising
edges, with N the length of the chain. 48 bits are compared on each chain,
so a chain that is longer, shorter, crossed with another or cut fails.

The chain lengths are taken from the lines that the scan stitching writes
into the placement log (place.log). Where that log is missing they are
found by tracing the netlist from each scan_out back to its scan_in through
buffers, inverters and scan flops. An odd number of inverters on a chain
turns the expected pattern over. The netlist of the finished layout
(finish.v) is simulated by default. Capture cycles are not simulated.

6 Four-state reset simulation
=============================

The testbench tests/xcheck/xcheck_tb.sv starts the synthesized netlist, and
separately the RTL, with every register unknown. The clocks run at their
functional periods (rx_clk 12.860 ns, core_clk 7.348 ns, hclk 20 ns) and the
inputs are idle: rx_pval at 0, htrans IDLE and test_mode and scan_en at 0.

All three resets are asserted for 100 ns and released, hresetn just after a
rising hclk edge. From 8 cycles after the release the monitors check in
every cycle that the control outputs in the table are 0 or 1. The run then
asserts and releases each reset alone, first with key_ready at 0 and then
at 1, and the monitors stay on through these resets.

========  ========================================================================
Clock     Outputs checked
========  ========================================================================
core_clk  pkt_valid, pkt_sop, pkt_eop, cmt_valid, cmt_commit, key_valid, key_last
hclk      hreadyout, hresp
========  ========================================================================

Data outputs (pkt_data, pkt_be, cmt_seq, key_data, hrdata) are not checked,
and no traffic is sent.

7 Running the checks
====================

The layout checks run in the router's Tcl on the databases of the flow, and
the simulations in the simulator named in tools/checks.mk. The make
variables in the table select their inputs.

==================  =================================  ==============================================
Variable            Default                            Use
==================  =================================  ==============================================
``CHECK_STAGE``     ``finish``                         stage whose database the layout checks read
``CHECK_DB``        ``build/pnr/<stage>.odb``          database or DEF read by the layout checks
``CHECK_SPEF``      ``build/pnr/lecco_prx.spef``       parasitics at the finish stage, else estimated
``CHECK_EDITS``     empty                              Tcl edits applied to the database before a check
``SCAN_NETLIST``    ``build/pnr/finish.v``             netlist of the scan shift simulation
``SCAN_REPORT``     ``build/pnr/place.log``            chain lengths written by the scan stitching
``XCHECK_NETLIST``  ``build/synth/lecco_prx.v``        netlist of the four-state simulation
==================  =================================  ==============================================

Before the clock tree is built the clock-tree and lane-skew figures have no
meaning, and the utilization check refuses an unrouted database. Logs are
written to build/checks/, and each layout check also writes its table and
verdicts to a report there (lane_skew.rpt, clock_tree.rpt and
utilization.rpt). The per-lane skew report is part of the hand-off.

8 Failing runs
==============

Every check is seen to fail on a bad input that the project keeps in
tests/cases/. The table lists the bad inputs and the line that each run must
print. ``make check-own-fail`` passes only when every run fails with its
line.

=====================  ===========================================  ===============================
Check                  Bad input                                    Expected line
=====================  ===========================================  ===============================
per-lane skew          lane_skew_faults.tcl moves the rx_data[4]    ``FAIL lane_skew_slow``
                       capture flop to three quarters of the die
                       width, timed with placement estimates
clock trees            clock_tree_faults.tcl puts four delay cells  ``FAIL core_clk_skew_slow``
                       in front of one key-stage register
utilization            utilization_faults.tcl widens the die by     ``FAIL core_utilization``
                       10% and cuts the core to its lower 80%
scan shift             scan_fault.py ties the scan input of the     ``wrong bits at scan_out``
                       20th flop from the end of chain 3 low
four-state reset       xcheck_fault.py takes the reset off the      ``unknown control outputs``
                       cmt_valid flop and feeds it its own output
=====================  ===========================================  ===============================
