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

Release 1.0 is commit e7193a6 (tag `release-1.0`). The figures below come
from run 008 (runs/008-signoff-outline.rst), a whole `make signoff` from an
empty build folder at commit de6dcf8, whose files differ from release 1.0
only in runs/, and from the release run of sign-off on that build at commit
e7193a6, which gave SIGNOFF PASS.

![Placed cells of lecco_prx by unit, run 008](runs/008-units.png)

## Targets and results

The table gives each target of the specification against the figure that
run 008 measured. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and extracted parasitics, and hold at the slow, typical and fast corners, in
both modes.

| Target | Specification | Measured (run 008) | Checked by |
|---|---|---|---|
| setup slack, func and shift | at least 0 | +0.705 ns func, +13.58 ns shift | sign-off slack |
| hold slack, every corner | at least 0 | +0.065 ns (shift, fast), +0.083 ns (func, fast) | sign-off slack |
| uncertainty, port budgets | 0.22 / 0.4 / 0.6 ns setup, 0.05 ns hold; rx 7.0 / 2.4 ns at the pin; east 2.9 ns; AHB 10 ns | as specified | sign-off sdc, slack |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.051 ns slow, 0.026 ns fast | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.541 and 0.211 ns | own check (clock tree) |
| core_clk insertion and skew, registers and SRAM clock pins | at most 2.7 and 0.7 ns | 1.949 and 0.480 ns | own check (clock tree) |
| commit or cancel after the last FCS byte | at most 17 core cycles | 14 | testbench, FIGURE cmt_latency |
| key interval with key_ready high | at most 3 cycles | 3 | testbench, FIGURE key_interval |
| one line word per core cycle | line rate, no stall | 279.6 frame bytes/us at full line load | testbench, test=workload |
| lookup-engine pause | 20 us without a lost key | 31 us pause, queue full, no key lost | testbench, test=pause |
| outline | 2:1 at 52% utilization, die 2,126,000 to 2,168,000 um2 | 1.999:1, 51.99%, 2,159,998 um2 | sign-off goals, own check (utilization) |
| global routing | no overflow | 0 edges after global route, repair and ECO | router, run 007 |
| pin edges, macro rows, channel, slot, chains | as planned | pass | floorplan check |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | sign-off routing, floorplan check |
| static IR drop | at most 3% per rail | 0.148% | sign-off ir |
| SRAM macros | seven, at least 635,000 um2 | seven, 635,120 um2 | sign-off goals, macros |
| cells | about 31,000 in the requirements, corrected to the placed count | 21,234 placed, 13,832 logic cells synthesized (42,000 planned by the size check) | sign-off size, placement |
| scan | full scan, every chain shifts | 8 chains, 0 wrong bits | own check (scan flush) |
| control outputs after reset | never unknown | 0 unknown values | own check (four-state) |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, lane skew report | built; Liberty within 0.020 ns of the block, hand-off SDC within 0.001 ns of the project's | make views, check-views, check-handoff-sdc, sign-off rebuilt |
| sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks | sign-off |
| release | nothing open | SIGNOFF PASS, 32 checks, nothing pending | sign-off --release |

Power on the testbench workload is 15.67 mW at the typical corner.

## Status

Closed: the block signs off on the 52% outline. Run 008 gave SIGNOFF PASS
with every check of the sign-off command passing in both modes at the slow,
typical and fast corners, and the project's own checks pass on the same
layout. The global route has no overflow after any step. The hand-off views
are built by `make views`, the LEF abstract and the two Liberty views are
committed in views/ and sign-off finds them equal to the rebuilt ones. The
testbench covers 99.2% of the RTL's lines and 98.4% of its branches, and
catches 30 of 30 mutants over all modules and 18 of 20 in control logic.
The RTL's logic is frozen from commit a3bd42f. Later commits to rtl/ added
only assertions outside synthesis, and the netlist is unchanged.

Open:
- Two mutants survive that no test at the ports can see (the verdict
  pointer's top bit, and a clock gate held open). The verification plan
  lists them.
- The rx_clk capture flops see 1.54 ns of clock insertion, not the 1 ns that
  the plan aimed at. The insertion, skew and lane targets are met.
- IR drop was computed with ideal supplies on the TopMetal1 straps, without a
  model of the chip's TopMetal2 grid. DRC ran without the density rules.

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks, the flow through global placement with the floorplan check, the equivalence proof, the early sign-off, and the scan flush and four-state simulations of the placed netlist (about 5 minutes at 4 threads) |
| `make signoff` | rebuilds the block from synthesis to GDS and the hand-off views, runs the project's own checks and the whole sign-off (about 20 minutes at 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | GDS, LEF abstract, Liberty for the slow and fast corners, netlist, SPEF for each corner, plain SDC for each mode and the lane skew report in build/views/ |
| `make check-views`, `make check-handoff-sdc` | the Liberty views against the routed block, and the hand-off SDC against the project's |
| `make handoff-views` | copies the LEF and Liberty views into views/ after a new layout |
| `make picture`, `make pictures` | the routed block, the placed cells by unit, and the congestion map |
| `make model` | the Murphi models of the key queue (outside CI, about 90 s) |
| `make checks`, `make check-own-fail` | the project's own checks, and each of them failing on its bad input |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model and self-checking top-level testbench |
| doc/ | specification, port and register interface, key queue models, verification plan, own checks, design review, integration notes |
| constraints/ | SDC by mode (func, shift), for the flow and its ECO, and the plain hand-off SDC |
| flow/ | the layout flow in OpenROAD Tcl, one file a stage, and the hand-off views |
| views/ | the committed LEF abstract and Liberty views of the routed block |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check and the view checks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| model/ | Murphi models of the key queue |
| runs/ | the run table and a record of each run that decided something |
| tests/ | bad inputs for the checks, planted faults, and the scan and four-state testbenches |
