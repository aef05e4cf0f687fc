# Lecco-PRX

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2 at 136.08 MHz. It takes the
32-bit payload words of an external SONET framer on rx_clk, descrambles them
(x^43+1), finds and destuffs the PPP frames, checks their FCS-32 and IPv4
headers, and sends every frame east on an unstalled packet bus followed by a
commit or cancel. For every committed frame it sends a 192-bit lookup key on
a 64-bit valid/ready bus. Keys and verdicts wait in seven two-port SRAMs, and
the configuration and error counters sit behind AHB-Lite. The block is one
flat level, `lecco_prx`, with 21,234 placed cells and seven SRAM macros on a
2,077.92 x 1,039.50 um die.

Two releases are built and signed off from this checkout. Release 1.0 is
commit e7193a6 (tag `release-1.0`). Release 1.1 adds one function, key flag
1 for IPv4 fragments, as a functional ECO on release 1.0's routed database:
release 1.0's sources stay as they are, the RTL, model and testbench changes
are patches in [eco/](eco/README.rst), and the ECO has its own sign-off
configuration, `signoff/lecco_prx_eco.toml`. Release 1.1 is commit 174de6b
(tag `release-1.1`).

The figures below come from run 010 (runs/010-release-1.1.rst), a whole
`make signoff` from an empty build folder at commit 371381a, which rebuilt
and signed off release 1.0 and then the ECO of release 1.1. Run 011
(runs/011-release-1.1-hook.rst) repeated it at commit 674e6f7, after the
router's own repair options moved into a hook in tools/, and gave the same
layouts and figures. Release 1.0's layout in both runs is byte for byte
that of run 008 (runs/008-signoff-outline.rst). Commit 174de6b differs from
674e6f7 only in the README and the run records. On run 011's build at
174de6b, sign-off with the release bars gave SIGNOFF PASS for release 1.1
(33 checks, the record check included, nothing pending) and for release 1.0
(32 checks).

![Placed cells of lecco_prx by unit, run 008](runs/008-units.png)

## Targets and results

The table gives each target of the specification against the figures that
run 010 measured for each release. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and extracted parasitics, and hold at the slow, typical
and fast corners, in both modes.

| Target | Specification | Release 1.0 (run 010) | Release 1.1 (run 010) | Checked by |
|---|---|---|---|---|
| setup slack, func and shift | at least 0 | +0.705 ns func, +13.58 ns shift | +0.616 ns func | sign-off slack |
| hold slack, every corner | at least 0 | +0.065 ns (shift, fast) | +0.066 ns | sign-off slack |
| uncertainty, port budgets | 0.22 / 0.4 / 0.6 ns setup, 0.05 ns hold; rx 7.0 / 2.4 ns at the pin; east 2.9 ns; AHB 10 ns | as specified | as specified | sign-off sdc, slack |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.051 ns slow, 0.026 ns fast | 0.051 ns slow, 0.026 ns fast | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.541 and 0.211 ns | 1.541 and 0.211 ns | own check (clock tree) |
| core_clk insertion and skew, registers and SRAM clock pins | at most 2.7 and 0.7 ns | 1.949 and 0.480 ns | 1.982 and 0.512 ns | own check (clock tree) |
| commit or cancel after the last FCS byte | at most 17 core cycles | 14 | 14 | testbench, FIGURE cmt_latency |
| key interval with key_ready high | at most 3 cycles | 3 | 3 | testbench, FIGURE key_interval |
| one line word per core cycle | line rate, no stall | 279.6 frame bytes/us at full line load | 280.1 frame bytes/us | testbench, test=workload |
| lookup-engine pause | 20 us without a lost key | 31 us pause, queue full, no key lost | as release 1.0 | testbench, test=pause |
| outline | 2:1 at 52% utilization, die 2,126,000 to 2,168,000 um2 | 1.999:1, 51.99%, 2,159,998 um2 | 52.11%, same die | sign-off goals, own check (utilization) |
| global routing | no overflow | 0 edges after global route, repair and ECO | 0 edges in the ECO's incremental routes | router, run 007 |
| pin edges, macro rows, channel, slot, chains | as planned | pass | unchanged (sign-off frozen) | floorplan check |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | as release 1.0 | sign-off routing, floorplan check |
| static IR drop | at most 3% per rail | 0.148% | 0.148% | sign-off ir |
| SRAM macros | seven, at least 635,000 um2 | seven, 635,120 um2 | unchanged | sign-off goals, macros |
| cells | about 31,000 in the requirements, corrected to the placed count | 21,234 placed, 13,832 logic cells synthesized (42,000 planned by the size check) | 21,431 placed, 198 logic cells added by the ECO (at most 200) | sign-off size, placement |
| scan | full scan, every chain shifts | 8 chains, 0 wrong bits | 8 chains, chain 5 578 flops, 0 wrong bits | own check (scan flush) |
| control outputs after reset | never unknown | 0 unknown values | 0 unknown values | own check (four-state) |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane skew report | built; Liberty within 0.020 ns of the block, hand-off SDC within 0.001 ns of the project's | built from the ECO database, LEF unchanged, same checks pass | make views, check-views, check-handoff-sdc, sign-off rebuilt |
| sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | sign-off |
| ECO: release 1.0 kept but for the change | ports, pins, pin order, outline, placement and clock tree frozen | not applicable | pass, with the removed tie cell and the ten new clock sinks excepted | sign-off frozen |
| ECO size | at most 200 logic cells added, no release cell moved | not applicable | 198 added, 1 removed, 0 resized, 0 moved, 537 nets rerouted | sign-off goals, own check (ECO cells) |
| grid current density | within the LEF's DC limits | worst rail 10.7%, via 4.9% | worst VDD rail 9.5% | own check (current density) |
| release | nothing open | SIGNOFF PASS, 32 checks, nothing pending (at e7193a6, and again at 174de6b) | SIGNOFF PASS, 33 checks, nothing pending (at 174de6b) | sign-off --release |

Power on the testbench workload is 15.67 mW for release 1.0 and 15.64 mW
for release 1.1 at the typical corner.

## Status

Closed: both releases sign off from this checkout. In run 010, release 1.0
gave SIGNOFF PASS (31 checks) and release 1.1 gave SIGNOFF PASS (32 checks,
with its frozen, goals and planted-fault checks) in both modes at the slow,
typical and fast corners, and the project's own checks passed on both
layouts. Release 1.1's ECO adds 198 logic cells to release 1.0's routed
database and moves none, keeps the hold margin (+0.066 ns) and gives up
0.09 ns of setup margin (+0.616 ns against +0.705 ns), on release 1.0's own
offset-stage paths whose select lines take the new loads. Its views are
built from the ECO database, and its LEF equals release 1.0's. Every own
check fails on its kept bad input (make check-own-fail, make
check-eco-own-fail, run on run 010's build).

Open:
- The mutant check's own draw took no mutant from the fragment flag's
  logic; three such mutants stand as planted faults instead, and all fail
  the testbench. Two review draws of the mutant check fall under its bar on
  release 1.0's logic; their survivors are listed in
  doc/verification.rst, section 7.4.
- Release 1.0's testbench fails on release 1.1's RTL, because its traffic
  holds fragments that it expects with flag 1 at zero. With flag 1 left out
  of its comparison it passes (make eco-release-bench).
- Two mutants survive that no test at the ports can see (the verdict
  pointer's top bit, and a clock gate held open). The verification plan
  lists them.
- The rx_clk capture flops see 1.54 ns of clock insertion, not the 1 ns that
  the plan aimed at. The insertion, skew and lane targets are met.
- IR drop was computed with ideal supplies on the TopMetal1 straps, without a
  model of the chip's TopMetal2 grid, and the current density check stops at
  TopVia1 for the same reason. DRC ran without the density rules.

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks, the lock, design and testbench of release 1.1's patched copy, the flow through global placement with the floorplan check, the equivalence proof, the early sign-off, and the scan flush and four-state simulations of the placed netlist (about 4 minutes at 8 threads) |
| `make signoff` | rebuilds release 1.0 from synthesis to GDS and the hand-off views, runs the project's own checks and the whole sign-off, then the same for release 1.1's ECO (about 37 minutes at 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | GDS, LEF abstract, Liberty for the slow and fast corners, netlist, SPEF for each corner, plain SDC for each mode and the lane skew report in build/views/ |
| `make check-views`, `make check-handoff-sdc` | the Liberty views against the routed block, and the hand-off SDC against the project's |
| `make handoff-views` | copies the LEF and Liberty views into views/ after a new layout |
| `make picture`, `make pictures` | the routed block, the placed cells by unit, and the congestion map |
| `make model` | the Murphi models of the key queue (outside CI, about 90 s) |
| `make checks`, `make check-own-fail` | the project's own checks, and each of them failing on its bad input |
| `make eco-layout`, `make eco-checks`, `make eco-signoff` | release 1.1: the ECO stages on release 1.0's routed database, the own checks and views of the ECO layout, and its sign-off (`make signoff` runs both releases, about 37 minutes) |
| `make eco-release-bench`, `make check-eco-own-fail` | release 1.0's testbench on the patched RTL with flag 1 left out, and the ECO cell count on its bad input |
| `make exception-endpoints`, `make check-current-density` | the endpoints each timing exception reaches, and the grid's current density against the LEF limits |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model and self-checking top-level testbench |
| doc/ | specification, port and register interface, key queue models, verification plan, own checks, design review, integration notes |
| constraints/ | SDC by mode (func, shift), for the flow and its ECO, and the plain hand-off SDC of each release |
| flow/ | the layout flow in OpenROAD Tcl, one file a stage, and the hand-off views |
| views/ | the committed LEF abstract and Liberty views of the routed block, release 1.1's in views/1.1/ |
| eco/ | release 1.1's patches against release 1.0, its planted faults and the check patch |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check and the view checks |
| signoff/ | sign-off configurations of both releases, the locked limits and the open items |
| model/ | Murphi models of the key queue |
| runs/ | the run table and a record of each run that decided something |
| tests/ | bad inputs for the checks, planted faults, and the scan and four-state testbenches |
