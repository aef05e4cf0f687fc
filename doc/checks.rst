.. ===========================================================================
.. checks.rst : the project's own sign-off checks
.. ===========================================================================

=========================
Lecco-PRX own checks
=========================

1 Checks
========

Lecco-PRX is signed off by the installed sign-off command, configured in
signoff/lecco_prx.toml for the 136.08 MHz grade and in
signoff/lecco_prx_155.toml for the 155.52 MHz grade, on one layout, and the
derivative lecco_prx_q512 in signoff/lecco_prx_q512.toml on its own layout.
Every check below runs on either block; make BLOCK=lecco_prx_q512 selects
the derivative, and make signoff runs them on both. Several targets of the design specification are not
measured by that command, and the project checks them with its own scripts,
together with the floorplan and the hand-off views. The table lists the
checks with their limits and make targets.

==========================================  ======================================  ======================
Target                                      Limit                                   Make target
==========================================  ======================================  ======================
per-lane skew of the 34 rx lanes            spread at most 0.6 ns                   ``check-lane-skew``
rx_clk insertion delay and skew             2.7 ns and 0.5 ns                       ``check-clock-tree``
core_clk insertion delay and skew           2.7 ns and 0.7 ns                       ``check-clock-tree``
utilization and outline                     51.5 to 52.5 %, 2:1 within 1 %          ``check-utilization``
spare islands, ties, flops and reach        every item of section 5, reach 200 um   ``check-spares``
every scan chain shifts                     exact chain length                      ``check-scan``
no control output unknown after reset       0 or 1 in every cycle                   ``check-xstate``
floorplan, keep-outs, pins and chains       every item of section 8                 ``check-floorplan``
timing models of the hand-off views         every judged port within 0.020 ns       ``check-views``
hand-off SDC                                every clock and port within 0.001 ns    ``check-handoff-sdc``
supply grid current density                 the technology LEF's DC average limits  ``check-current-density``
outline, pins and pin order                 release 3.2's, each edge moved as one   ``check-lef``
CRC update against release 1.1's            equal on every word and residue         ``check-crc-proof``
release 3.2's masks against release 3.1     Metal1 to Metal4 and Via1 to Via3 only  ``check-masks``
mutants of key flag 0                       every one caught but those listed       ``check-flag-mutants``
setup slack before detailed routing         at least 0.02 ns at global route        route stage
==========================================  ======================================  ======================

``make power-breakdown`` is a reading aid beside these checks rather than a
check. It sums sign-off's per-instance power table by class, clock rate,
clock-tree level, unit and clock gate, with each gate's enable rate on the
workload (scripts/power_breakdown.py, report build/checks/
power_breakdown.rpt, POWER_RUN for another sign-off run), and stops on a
table line that it cannot read. ``make clock-tree-report`` is another: it
gives the load, routed wire and slow-corner edge of every clock net by
level, and each clock gate's distance from the cells that it drives
(scripts/clock_tree_report.py, build/checks/clock_tree_report.rpt).

From release 3.2 the released layout of each block is release 3.1's with
the metal-only change applied (design specification, section 17), in
build/final and build/q512/final, and ``make signoff`` runs every layout
check there. The floorplan check reads the start's placed database, whose
cells the change keeps in place.

``make checks`` runs the checks of the first seven rows, CI runs the
floorplan and spare checks on the placed design and the spare check and the
mask list on the changed layouts, and ``make signoff`` runs all of them
before the two sign-off runs, except the current density check, which reads
the IR currents of each finished sign-off run and runs once for each grade.
The route stage stops before detailed routing when its setup slack at
global route is under the bar. The hand-off constraint check runs once for
each grade, with that grade's core period and hand-off SDC. ``make
check-own-fail`` runs every check of the table on a deliberately bad input
(section 11). ``make signoff`` runs both sign-offs even when an own check
fails, and fails at the end if one did. A check passes only when it
prints its closing PASS line and exits with status 0. A missing database,
netlist, SPEF, report or section, a name that the timer cannot find, a crash
and a time-out all end in FAIL.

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

``make check-lane-skew`` reads the parasitics of the hand-off views, one
SPEF for each corner (CHECK_SPEF_SLOW and CHECK_SPEF_FAST), whose
capacitance is the flow's nominal extraction scaled by 1.12 at the slow
corner and 0.88 at the fast one, as in sign-off. ``make views`` runs the
same script with the same parasitics and writes its lane table as the
hand-off report, so the check and the report give one figure, and a spread
over the limit fails the views too. A missing corner's SPEF fails the
check. With LANE_SPEF_SLOW and LANE_SPEF_FAST cleared it falls back to
CHECK_SPEF, and before routing, or when that is empty too, the wires are
estimated from placement. The check leaves out the framer's own skew and
the package, which the 7.0 ns and 2.4 ns window already covers. In run 026
the spread is 0.184 ns at the slow corner and 0.061 ns at the fast corner
for lecco_prx, and 0.170 ns and 0.065 ns for lecco_prx_q512. With the
flow's nominal extraction read for both corners, as the check read it up
to release 2.1, lecco_prx gave 0.168 and 0.066 ns (run 022).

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
reach. Clock gate latches are not sinks, and neither are the spare flops,
whose island gates stay shut. hclk and scan_clk have no targets and are not
checked. In run 026 the slow corner gives 1.631 ns insertion and
0.211 ns skew on rx_clk, and 2.239 ns and 0.607 ns on core_clk, for
lecco_prx, and 1.613 and 0.225 ns, and 2.214 and 0.426 ns, for
lecco_prx_q512, whose 16 SRAM clock pins are among the sinks.

4 Utilization and outline
=========================

The script scripts/utilization.tcl reads the routed database and fails on a
database without routed signal nets. Utilization is the standard-cell area,
without fill, decap or tap cells, plus the macro area, over the core area.
The specification plans 52%, and the check passes from 51.5% to 52.5%.
The window is half a point either way, because the outline is sized from
the growth that the same netlist showed in run 006. The die must be a 2:1
rectangle, long east to west, within 1% of the ratio. Run 028 gives 51.94%
of a 2,037.60 x 994.14 um core for lecco_prx and 52.13% of a 2,406.72 x
1,179.36 um core for lecco_prx_q512, with the spare cells counted.

5 Spare cells
=============

The script scripts/spare_check.tcl reads the placed or the routed database
(CHECK_STAGE=place or finish) and judges the spare islands of the block
against the next table. It groups the cells named spare_<island>_* by
island. Any island, cell or pin that it cannot read fails the check.

==================  ==================================================================
Item                Rule
==================  ==================================================================
spare_islands       21 grid islands in lecco_prx; 25 in lecco_prx_q512, one of them
                    in the north channel, and the reserved islands copy0, copy1 and bus;
                    cover islands c00 and on, counted
spare_reserved      each reserved island within 60 um of its register
                    (copy_key0[0], copy_key1[0], key_data[0]), centre to centre
spare_mix           each island holds the mix of the specification's sections 16.1
                    and 18.6, with its clock gate and hold delay cell
spare_ties          every gate input, the diode, each flop's D, SCD and SCE, and the
                    island gate's GATE and SCE on a tie cell of the island, at most 8
                    pins a tie
spare_outputs       every gate output and each flop's Q and Q_N without a load
spare_clock         each spare flop clocked by its island's gate, through clock
                    buffers at most, and each gate's CLK on the root that most
                    ungated core_clk registers share
spare_reset         RESET_B from the same source and with the same polarity as most
                    core_clk registers (the synchronized core reset)
spare_chains        no spare flop on a scan chain
spare_reach         every other standard cell's centre within 200 um of an island
spare_held          every spare gate and tie under dont_touch, every spare cell fixed
spare_used          on a changed layout, every pin that the change list names on the
                    net that it joins, and no other spare pin wired
==================  ==================================================================

On a changed layout the check reads the block's change list
(SPARE_CHANGE_LIST). The pins that it names leave the tie and output rules,
and a spare cell with a named pin counts as used. The report then gives,
for each island, the cells used and the count left, and the cells left by
master.

The report (build/checks/spare_check.rpt) begins with the map of islands
and the chain table. CI runs the check and its three failing runs (a
missing island, an open gate input, and a spare flop clocked past its gate)
on the placed databases of both blocks, and make signoff on the routed ones. Run
028 gives a worst reach of 196.5 um in lecco_prx and 199.0 um in the
derivative, with every other item passing.

6 Scan shift simulation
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

7 Four-state reset simulation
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

8 Floorplan check
=================

The script scripts/check_floorplan.tcl reads the placed database and prints
one PASS or FAIL line for each item in the table, then CHECK FLOORPLAN PASS,
or FAIL with the number of failed items. It runs in CI after global
placement, so a floorplan change is judged before the design is routed.

=================================  ============================================================================
Items                              Requirement
=================================  ============================================================================
outline, core_margin               2:1 die within 1%, every margin at least 20 um
utilization_now                    placed cells and macros at most 52% of the core
utilization_routed                 placed cell area times 1.047 plus macros within 1 point of 52%
macro_count to macro_overlap       six 256x32 and one 256x16 SRAM, none turned by 90 degrees, each inside the
                                   core, on the site grid, fixed and apart from the others
macro_south_row to macro_band      as many 256x32 SRAMs as fit flush with each long edge with their pins
                                   towards the band, the rest in the band east of centre
north_channel, channel_blockage    at least 120 um between the north row macros, under a soft placement
                                   blockage
macro_band_pins                    no band macro's pins face another macro's back across a pin channel
band_corridor                      at least 200 um of the band free of macros from west to east
band_slot                          at least 60 um between the southern band SRAM and the verdict SRAM,
                                   under a placement blockage that admits no cells
macro_halo                         no row within 10 um of a macro
capture_fence                      an exclusive region within 50 um of the west edge
pin_sides to pin_layers            line pins west, packet, commit and key groups east in that order, all
                                   others north within the channel, rx_clk within two pins of the middle
                                   of the west group, pins on Metal2 to Metal5
signal_layers, supply_layers       signals on Metal2 to Metal5, grid on TopMetal1 and not on TopMetal2
scan_chain_0 to 7, scan_coverage   each chain unbranched, in one clock domain, reaching its scan_out and not
                                   ending on a synchronizer's first stage, and no flop outside the chains but
                                   the spare flops, which are counted apart
=================================  ============================================================================

On the placed design of run 026 every item passes, with a band corridor of
286.4 um and a slot of 60.4 um under its blockage for lecco_prx, and of
524.0 um and 100.4 um for lecco_prx_q512, whose slot lies between its two
verdict SRAMs and must be at least 100 um.

9 Hand-off view checks
======================

9.1 Timing models
-----------------

``make check-views`` times the routed block in full at each corner with the
parasitics of the hand-off views, and times the Liberty model of the same
corner in a wrapper with the same constraints, once with the constraints
that the models are written from and once with the hand-off SDC and its
driving cells. Both count the port budgets from the clock ports, because
the model has no register to refer to. For every port the setup and hold
slack of an input, and the slack of an output against its output delays,
must agree with the block within 0.020 ns. The setup side of rx_rst_n,
core_rst_n and hresetn is shown but not judged, because the block bounds it
with set_max_delay -ignore_clock_latency while the model's arcs count from
its clock pins. A port that is timed in one session only fails. The report
is models.rpt in build/checks/views/.

9.2 Hand-off constraints
------------------------

``make check-handoff-sdc`` times the routed block in both modes at both
corners, once with the project's constraints as sign-off reads them
(PORT_REFERENCES set) and once with the plain hand-off SDC. The worst setup
and hold slack of the paths captured by each clock, and the slack of every
port, must agree within 0.001 ns. The reference register of each clock must
be named alike in the hand-off SDC and in
constraints/lecco_prx.reference_pins.sdc, and lie within 10 ps, the margin
of the budgets that count from it, of the register that the project's
procedure picks at each corner. Each scan port's flop must be the one that
the project's constraints trace from the port. The check runs once for each
grade, and the reports are constraints.rpt in build/checks/views/136 and
build/checks/views/155. ``make handoff-sdc-references`` names the nearest
registers and the scan flops after a new layout, in the hand-off SDC and in
the reference pins file.

On the layout of run 008 the largest difference was 0.0005 ns and the
largest reference offset 0.52 ps. On release 2.0's layout (run 018), when
both sets of constraints still counted the scan budgets from the mean, no
rx_clk register lay within 1.97 ps of both corners' picks and scan_in[0]
was 2.0 ps off at the fast corner, so the check failed. On release 2.1's
layout (run 022, and run 026 on the same layout) every difference is 0 and
the largest reference offset 1.65 ps (hclk). The derivative's hand-off SDC
and reference pin file (constraints/lecco_prx_q512.reference_pins.sdc) are
checked in the same way at its one grade, and on its layout (run 026) every
slack agrees within 0.001 ns and the largest reference offset is 1.11 ps
(hclk).

10 Running the checks
=====================

The layout checks run in the router's Tcl on the databases of the flow, and
the simulations in the simulator named in tools/checks.mk. The make
variables in the table select their inputs.

=====================  =================================  =======================================================
Variable               Default                            Use
=====================  =================================  =======================================================
``CHECK_STAGE``        ``finish``                         stage whose database the layout checks read
``CHECK_DB``           ``build/pnr/<stage>.odb``          database or DEF read by the layout checks
``CHECK_SPEF``         ``build/pnr/lecco_prx.spef``       parasitics at the finish stage, else estimated
``CHECK_EDITS``        empty                              Tcl edits applied to the database before a check
``SCAN_NETLIST``       ``build/pnr/finish.v``             netlist of the scan shift simulation
``SCAN_REPORT``        ``build/pnr/place.log``            chain lengths written by the scan stitching
``XCHECK_NETLIST``     ``build/synth/lecco_prx.v``        netlist of the four-state simulation
``HANDOFF_CHECK_SDC``  ``constraints/handoff``            folder of the hand-off SDC that check-handoff-sdc reads
``VIEW_MODEL_DIR``     ``build/views``                    folder of the timing models that check-views reads
=====================  =================================  =======================================================

Before the clock tree is built the clock-tree and lane-skew figures have no
meaning, and the utilization check refuses an unrouted database. Logs are
written to build/checks/, and each layout check also writes its table and
verdicts to a report there (lane_skew.rpt, clock_tree.rpt and
utilization.rpt). The floorplan check reads build/pnr/place.odb, or
CHECK_DB when it is set in the environment, and logs to
build/pnr/check_floorplan.log. The hand-off view checks write their timing
sessions and reports to build/checks/views/.

11 Failing runs
===============

Every check is seen to fail on a bad input that the project keeps in
tests/cases/. The table lists the bad inputs and the line that each run must
print. ``make check-own-fail`` passes only when every run fails with its
line, and then prints BAD INPUTS PASS.

=====================  ===========================================  ===============================
Check                  Bad input                                    Expected line
=====================  ===========================================  ===============================
per-lane skew          lane_skew_faults.tcl moves the rx_data[4]    ``FAIL lane_skew_slow``
                       capture flop to three quarters of the die
                       width, timed with placement estimates
clock trees            clock_tree_faults.tcl puts four delay cells  ``FAIL core_clk_skew_slow``
                       in front of one key-stage register
utilization            utilization_faults.tcl stretches the die     ``FAIL core_utilization``
                       east by 10% and cuts the core to 98% of its
                       height, which gives 52.85%
spare cells            spare_island_faults.tcl removes island i10   ``FAIL spare_islands``
                       and joins the chain across its two flops
spare cells            spare_tie_faults.tcl leaves one nand2 input   ``FAIL spare_ties``
                       of island i03 open
spare cells            on a changed layout, its change list         ``FAIL spare_used``
                       without the antenna diode's row
mask list              mask_faults.py moves one standard cell by    ``FAIL base Activ.drawing``
                       one site in a copy of release 3.1's GDS
mask list              mask_faults.py adds a 10 x 0.2 um Metal5     ``FAIL held Metal5.drawing``
                       wire to the copy
flag 0 mutants         a mutant that changes nothing                ``unchanged survives``
                       (FLAG_MUTANT_EXTRA=unchanged)
scan shift             scan_fault.py ties the scan input of the     ``wrong bits at scan_out``
                       20th flop from the end of chain 3 low
four-state reset       xcheck_fault.py takes the reset off the      ``unknown control outputs``
                       cmt_valid flop and feeds it its own output
floorplan              floorplan_faults.tcl turns a north SRAM by   ``CHECK FLOORPLAN FAIL``
                       90 degrees, moves key_last to the south
                       edge, cuts the last flop of chain 2 from
                       its port, turns the southern band SRAM to
                       face the verdict SRAM's back and removes
                       the slot's placement blockage
timing models          model_fault.sh copies the slow-corner model  ``FAIL models``
                       over the fast one
hand-off SDC           handoff_sdc_fault.py copies the hand-off     ``FAIL constraints``
                       SDC with an AHB input budget of 9.5 ns
                       instead of 10.0 ns in the functional mode
exception endpoints    exception_unmatched.sdc adds a false path    ``reaches no endpoint``
                       from hclk to rx_clk, which no path takes,
                       to the functional SDC
current density        current_density_fault.py sets one VDD Via1   ``FAIL VDD Via1``
                       row of the IR currents to 1.0 mA, 0.5 mA a
                       cut
routing gate           the route stage on the tree stage's          ``at global route is below``
                       database with a bar of 5.0 ns
                       (ROUTE_GATE_SLACK)
abstract               lef_fault.py moves rx_data[0] 2.0 um up the  ``FAIL pin_shapes``
                       west edge of the built abstract
CRC proof              crc_fault.py gives two-byte last words the   ``FAIL crc_update``
                       three-byte mask
power breakdown        power_table_fault.py cuts the first          ``power_breakdown: FAIL``
                       register row of the power table to five
                       fields
=====================  ===========================================  ===============================

The spare_used run needs a changed layout and its change list, and runs in
check-own-fail and check-spares-fail when SPARE_CHANGE_LIST names one. The
mask list's runs are ``make check-masks-fail`` (section 12.5) and the flag
mutants' run is ``make check-flag-mutants-fail``, and CI runs both. ``make
bad-inputs`` runs check-own-fail and check-masks-fail on the released
layout.

The failing runs write only to build/checks/fail/. The bad copies of the
netlist, timing models and hand-off SDC are made there from the current
files, and the floorplan edits are applied with CHECK_EDITS to the placed
database in memory. The runs of the two hand-off view checks take the routed
layout and the hand-off views as they are built, so they never start the
flow or rewrite the views, and they fail if those files are missing.

On the layout of run 008 the floorplan run fails 17 items, band_slot among
them. The model run finds 970 port slacks at the fast corner more than
0.020 ns off the block, 485 with each set of constraints, and the slow
corner passes. The hand-off SDC run finds the AHB inputs 0.50 ns off in
the functional mode at both corners.

The bad inputs in the next table were tried once by hand, each failed as
shown, and none of them is kept.

=================  ==============================================  ============================================
Check              Bad input                                       Result
=================  ==============================================  ============================================
floorplan          the last edit of floorplan_faults.tcl alone     ``FAIL band_slot 60.4 um ... placement
                                                                   blocked: 0``, the only failure
hand-off SDC       hclk setup uncertainty of 0.61 ns instead of    ``FAIL constraints``, hclk setup 9.6 ps
                   0.60                                            apart at the slow corner
hand-off SDC       the hold false path from hclk to core_clk       ``FAIL constraints``, core_clk hold 0.38 ns
                   removed                                         lower at the slow corner
hand-off SDC       hclk's reference register moved to one          ``FAIL constraints``, reference offset
                   10.4 ps from the picked register                10.38 ps
hand-off SDC       another flop named for scan_in[2]               ``FAIL constraints``; make
                                                                   handoff-sdc-references named it again
hand-off SDC       a reference pins file that names window[48]     ``FAIL constraints``, the project's
                   for core_clk where the hand-off SDC names       constraints name window[48]
                   window[49] (release 2.1's layout)
hand-off SDC       a 1 ps reference margin (release 2.1's layout)  ``FAIL constraints``, hclk's register
                                                                   more than the 1 ps margin
=================  ==============================================  ============================================

12 Mask list against release 3.1
================================

Release 3.2 changes only the metal of release 3.1's routed layouts, with the
same cells in the same places. The script scripts/mask_list.py compares the
final GDS of a block with release 3.1's GDS of the same block, layer by
layer, and writes the mask list of the hand-off. ``make check-masks
MASK_START=<release 3.1 GDS>`` runs it on <top>.gds in the layout folder, or
on MASK_FINAL when that is given, and writes build/checks/mask_list.rpt. No
GDS is kept in the repository, so MASK_START has no default and the check
fails without it. make signoff and CI give it the start's GDS, which the
start rule copies to build/final/start.gds after checking its digest.

12.1 Comparison
---------------

Both files are read into KLayout, and every layer and datatype that either
file holds is compared under the top cell. Each pair of layers is XORed in
deep mode, which works on the cell hierarchy but gives the flat difference
of the two masks. A moved or swapped instance, an edited cell and a shape
added at any level of the hierarchy therefore show on every layer where
their shapes are not covered by the same shapes in the other file. The
changed area of a layer is the area of its XOR. Texts are compared by string
and position, and a text without an equal in the other file counts as a
change of no area.

The top cells must have the same name and the same bounding box, and the
two files the same database unit. A file with more than one top cell needs
``-rd top=NAME``. Layers take their names from the kit's layer properties
file (sg13g2.lyp in $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech), and a
layer number that the kit does not name is shown as number/datatype.

12.2 Layer classes
------------------

Each layer belongs to one class by its GDS layer number, with all its
datatypes (drawing, pin, text and the others). The table gives the classes.

==========  ==============================================  ===============
Class       Layers                                          A change
==========  ==============================================  ===============
changeable  Metal1, Metal2, Metal3, Metal4, Via1, Via2,     is listed
            Via3
held        Metal5, Via4, TopVia1, TopMetal1                fails the check
base        every other layer, unnamed numbers included     fails the check
==========  ==============================================  ===============

12.3 Verdicts
-------------

The check passes when every difference lies on changeable layers, and then
prints ``PASS mask_list: N changed layers`` followed by their names and
exits with status 0. Each cause in the next table prints its own line, and
the run ends with ``FAIL mask_list: N faults`` and exits with status 1.

==========================  ===================================================
Line                        Cause
==========================  ===================================================
``FAIL read``               a GDS file is missing or cannot be read
``FAIL layers``             the layer properties file cannot be read
``FAIL dbu``                the database units differ
``FAIL top``                the top cells differ in name, or a file has several
                            top cells and no top cell is given
``FAIL outline``            the bounding boxes of the top cells differ
``FAIL base <layer>``       a base layer differs, with its XOR area
``FAIL held <layer>``       a held layer differs, with its XOR area
``FAIL compare <layer>``    a layer cannot be compared
==========================  ===================================================

12.4 Mask list
--------------

The report holds one row for every layer and datatype, with the kit's layer
name and purpose, the GDS number, the class, the status (changed or equal)
and the XOR area in um2. A second table lists each changed layer with its
XOR area, the number of XOR polygons and changed texts, and the extent of
the XOR in um, which locates the change. The verdict lines and the run time
close the report.

With run 028's GDS of each block as both start and final, the check passes
with 0 changed layers of 34. The next table gives the size of the files and
the run, with 4 threads. The instances at the top include the vias and the
fill.

==============  =========  ====================  ========  ==========
Block           GDS        Instances at the top  Run time  Memory
==============  =========  ====================  ========  ==========
lecco_prx       32.7 MB    300,034               45.5 s    0.63 GB
lecco_prx_q512  36.8 MB    355,536               61.2 s    0.65 GB
==============  =========  ====================  ========  ==========

12.5 Failing runs
-----------------

``make check-masks-fail`` writes three copies of MASK_START with
tests/cases/mask_faults.py and checks each against MASK_START. Two must fail
with the line given, and the third is a permitted change that must pass. The
target prints one line for each copy and fails if any verdict is wrong.

===================================  ============================================  ===================================
Copy                                 Edit                                          Expected line
===================================  ============================================  ===================================
moved_cell.gds                       the middle standard cell by position, fill,   ``FAIL base Activ.drawing``
                                     decap, tap and antenna cells left out, moved
                                     east by one site (0.48 um)
metal5_wire.gds                      a Metal5 wire of 10.0 x 0.2 um at the top,    ``FAIL held Metal5.drawing``
                                     clear of other Metal5
metal2_shape.gds                     a Metal2 shape of 1.0 x 0.2 um at the top,    ``PASS mask_list: 1 changed layer
                                     clear of other Metal2                         (Metal2.drawing)``
===================================  ============================================  ===================================

On run 028's GDS of lecco_prx the moved nor3_1 changes Activ, GatPoly, Cont,
pSD, Metal1 and Metal1.pin and 12 texts on Metal1.text. NWell is unchanged,
because the neighbouring cells' wells cover the moved cell's. The added
Metal5 wire gives 2.0000 um2 and the Metal2 shape 0.2000 um2, which are
their drawn areas. lecco_prx_q512 gives the same verdicts with a moved
nand2_1.

The bad inputs in the next table were tried once by hand on run 028's GDS
of lecco_prx, and none of them is kept.

=====================================================  ================================================
Bad input                                              Result
=====================================================  ================================================
the final GDS cut off after 1 MB                       ``FAIL read``
the top cell renamed                                   ``FAIL top``
a Metal2 shape outside the die                         ``FAIL outline``, Metal2 listed as changed
a shape on layer 234/0, which the kit does not name    ``FAIL base 234/0``, 1.0000 um2
one TopMetal1 text renamed                             ``FAIL held TopMetal1.text``, 2 texts
an Activ shape added to the cell sg13g2_fill_1         ``FAIL base Activ.drawing``, 5,818 polygons
a Metal1 shape added to the cell sg13g2_fill_2         ``PASS``, Metal1.drawing changed
one nand2_1 instance replaced by a nor2_1              ``FAIL base`` on Activ, GatPoly and Cont
a Cont shape added to the SRAM bit cell                ``FAIL base Cont.drawing``, 53,248 polygons
a second top cell                                      ``FAIL top``, and ``PASS`` with ``-rd top``
a database unit of 0.5 nm                              ``FAIL dbu``
=====================================================  ================================================
