.. ===========================================================================
.. README.rst : Lecco-PRX run table
.. ===========================================================================

=====================
Lecco-PRX run records
=====================

1 Run table
===========

Each run that decided something has a record beside this file, and
signoff.csv holds the figures that the last recorded sign-off run (031)
gave for the three configurations, lecco_prx and lecco_prx_155 (one
layout) and lecco_prx_q512. Runs 024 to 026 are of release 3.0, runs
027 and 028 of release 3.1, run 029 of release 3.2, run 030 of release
4.0 and run 031 of release 4.1; rows that name
lecco_prx_q512 are the derivative's. The table
gives the stage each reached and its main figures. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV, hold at the fast corner. Areas are
standard-cell area without fill. Cell counts are placed cells unless marked.

===  ==============================  ==============  ==========  ==========  ==========  ==============  =====  ==========  ======  =======
Run  Record                          Stage reached   core WNS    core TNS    hold WNS    GR overflow     DRC    cell area   util.   cells
                                                     (ns)        (ns)        (ns)        (edges)                (um2)       (%)
===  ==============================  ==============  ==========  ==========  ==========  ==============  =====  ==========  ======  =======
001  001-window-sweep.rst            placement       -0.143      -0.893      -0.604 (1)  not run         n/a    307,434 s   51.5    23,034
002  002-first-routed-trial.rst      GDS             met         0           -0.675 (2)  not recorded    0      not rec.    52.1    not rec.
003  003-aligner-region.rst          placement       -3.775      -332        not run     not run         n/a    not rec.    n/a     n/a
004  004-first-signoff.rst           sign-off        +0.500      0           +0.048      54 (3)          0      417,588     53.2    21,047
005  005-layout-rebuild.rst          sign-off (4)    +0.500      0           +0.048      54 (3)          0      417,588     53.2    21,047
006  006-signoff-pass.rst            SIGNOFF PASS    +0.500      0           +0.048      54 (3)          0      417,588     53.2    21,047
007  007-outline-and-band.rst        GDS, slack (5)  +0.705      0           +0.065      0               0      418,081     51.99   21,234
008  008-signoff-outline.rst         SIGNOFF PASS    +0.705      0           +0.065      0               0      418,081     51.99   21,234
009  009-eco-fragment.rst            sign-off (6)    +0.381      0           +0.066      0 (7)           0      420,507     52.11   21,430
010  010-release-1.1.rst             SIGNOFF PASS    +0.616      0           +0.066      0 (7)           0      420,516     52.11   21,431
011  011-release-1.1-hook.rst        SIGNOFF PASS    +0.616      0           +0.066      0 (7)           0      420,516     52.11   21,431
012  012-release-1.1-rebuild.rst     SIGNOFF PASS    +0.616      0           +0.066      0 (7)           0      420,516     52.11   21,431
013  013-first-build-155.rst         slack (8)       +0.255 (9)  0           +0.082      -               -      -           52.29   -
014  014-fixed-pins.rst              slack (8)       +0.101 (9)  0           +0.084      -               -      -           -       -
015  015-crc-tree.rst                slack (8)       +0.148 (9)  0           +0.050      -               -      -           52.20   -
016  016-late-read-clock.rst         slack (8)       +0.354 (9)  0           +0.081      -               -      -           52.18   -
017  017-north-port-buffers.rst      slack (8)       +0.262 (9)  0           +0.071      0               -      427,331     52.45   21,764
018  018-release-2.0.rst             SIGNOFF PASS    +0.262 (9)  0           +0.071      0               0      427,331     52.45   21,764
019  019-power-breakdown.rst         reading (10)    -           -           -           -               -      -           -       -
020  020-gated-datapath.rst          power (11)      met (12)    0           met (12)    -               -      -           52.47   -
021  021-clock-tree-and-repair.rst   power (11)      met (12)    0           met (12)    -               -      -           52.48   -
022  022-release-2.1.rst             SIGNOFF PASS    +0.462 (9)  0           +0.068      0               0      427,961     52.48   21,918
023  023-clock-tree-reading.rst      reading (10)    met (12)    0           met (12)    -               -      -           52.47   -
024  024-derivative-first-layout     GDS (13)        +0.95 (14)  0           met (14)    0               0      456,659     52.60   -
     .rst, lecco_prx_q512
025  025-derivative-closure.rst,     sign-off (15)   +0.481      0           +0.077      0               0      467,083     52.35   23,635
     lecco_prx_q512
026  026-release-3.0.rst,            SIGNOFF PASS    +0.481      0           +0.077      0               0      467,083     52.35   23,635
     lecco_prx_q512
026  026-release-3.0.rst, lecco_prx  SIGNOFF PASS    +0.462 (9)  0           +0.068      0               0      427,961     52.48   21,918
027  027-spares-and-recovery         GDS (16)        +0.43 (17)  0           met (14)    0               0      417,089     51.94   20,598
     .rst, lecco_prx
027  027-spares-and-recovery         GDS (16)        +1.04 (17)  0           met (14)    0               0      460,589     52.13   22,676
     .rst, lecco_prx_q512
028  028-release-3.1.rst, lecco_prx  SIGNOFF PASS    +0.224 (9)  0           +0.070      0               0      417,089     51.94   20,598
028  028-release-3.1.rst,            SIGNOFF PASS    +1.028      0           +0.075      0               0      460,589     52.13   22,676
     lecco_prx_q512
029  029-release-3.2.rst, lecco_prx  SIGNOFF PASS    +0.224 (9)  0           +0.070      0 (18)          0      417,089     51.94   20,598
029  029-release-3.2.rst,            SIGNOFF PASS    +1.028      0           +0.075      0 (18)          0      460,589     52.13   22,676
     lecco_prx_q512
030  030-release-4.0.rst, lecco_prx  SIGNOFF PASS    +0.566 (9)  0           +0.077      0               0      459,067     52.40   23,302
                                     (19)
030  030-release-4.0.rst,            SIGNOFF PASS    +1.214      0           +0.016      0               0      506,314     52.35   25,941
     lecco_prx_q512                  (19)
031  031-release-4.1.rst, lecco_prx  SIGNOFF PASS    +0.376 (9)  0           +0.076      0               0      457,479     52.33   23,322
                                     (20)
031  031-release-4.1.rst,            SIGNOFF PASS    +1.120      0           +0.062      0               0      503,576     52.25   25,501
     lecco_prx_q512                  (20)
===  ==============================  ==============  ==========  ==========  ==========  ==============  =====  ==========  ======  =======

(1) before the clock tree, ideal clocks. (2) timed without wire parasitics,
see run 004. (3) edges over the adjusted capacity after the incremental
global route that follows the repair in the route stage, all with free
tracks. (4) timing, layout, decks and logic groups only, on a layout equal to
run 004's. (5) 37 layout trials judged at global route, and the last ones
through the slack check of sign-off; the figures are the final trial's.
(6) release 1.1's ECO: every check passed but one planted fault, whose
patch was wrong; release 1.0 passed in the same run. (7) ECO incremental
routes. Runs 009 to 011 give the ECO layout, equal in 010 and 011; release
1.0's in all three equals run 008's. "s" marks synthesized area. (8) the
slack, clocks and electrical checks of sign-off at 6.430 ns, with the own
clock-tree and utilization checks. (9) at 6.430 ns, the 155.52 MHz grade;
release 2.0 at 7.348 ns in run 018: +1.180 ns. "-" marks a figure that
the run did not measure. Run 012 rebuilt release 1.1
at commit 174de6b, and its layouts equal run 011's. Run 017's layout and
run 018's are equal.
(10) run 018's sign-off outputs summed by scripts/power_breakdown.py
(019), or run 022's routed trees read by scripts/clock_tree_report.py
(023), no new layout; run 023's figures are those of its trial c6. (11) trial layouts judged by sign-off's power check and the own
utilization and clock-tree checks; the utilization is that of the kept
trial (rtl2 in run 020, fin2 in run 021). (12) the flow's own report met
setup and hold at 6.430 ns; sign-off timing ran on fin2 only (run 021).
Run 021's fin2 and run 022's layout are equal.
(13) on the planned die of 2,434.56 x 1,217.16 um, before the die was
fixed. (14) the flow's own report at 7.348 ns. (15) timing, layout, deck
and logic groups of sign-off (--only), on a layout equal to run 026's. Run
026's lecco_prx layout equals run 022's. (16) trial layouts with spare cells, judged by
the own utilization, clock-tree and spare checks and by sign-off's slack,
electrical and clocks checks; the figures are the last trial's, whose
layouts equal run 028's. (17) setup slack at global route in the route
stage, lecco_prx at 6.430 ns, the derivative at 7.348 ns. (18) the global route of the changed nets alone, on the
start's routed layout with every other net held (metal-only change stage). (19) signoff run --release on the final layouts, after
step 1's whole make signoff and the fixes of the record's section 3. (20) signoff run --release on the final layouts, after sign-off with
--record of the figures' checks and the kit's extra DRC rules run alone.
