# Lecco-PRX

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2 at 136.08 MHz. It takes the
32-bit payload words of an external SONET framer on rx_clk, descrambles them
(x^43+1), finds and destuffs the PPP frames, checks their FCS-32 and IPv4
headers, and sends every frame east on an unstalled packet bus followed by a
commit or cancel. For every committed frame it sends a 192-bit lookup key on
a 64-bit valid/ready bus. Keys and verdicts wait in seven two-port SRAMs, and
the configuration and error counters sit behind AHB-Lite. The block is one
flat level, `lecco_prx`, with 21,047 placed cells and seven SRAM macros on a
2,053 x 1,028 um die.

![Routed layout of lecco_prx](runs/005-layout.png)

## Targets and results

The table gives each target of the specification against the figure that
run 006 measured (runs/006-signoff-pass.rst), a whole sign-off run made from
commit 3d866a3. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
extracted parasitics, and hold at the slow and the fast corner, in both
modes.

| Target | Specification | Measured | Checked by |
|---|---|---|---|
| setup slack, func and shift | at least 0 | +0.500 ns func, +13.82 ns shift | sign-off slack |
| hold slack, slow and fast | at least 0 | +0.048 ns (shift, fast), +0.088 ns (func, fast) | sign-off slack |
| uncertainty, port budgets | 0.22 / 0.4 / 0.6 ns setup, 0.05 ns hold; rx 7.0 / 2.4 ns at the pin; east 2.9 ns; AHB 10 ns | as specified | sign-off sdc, slack |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.043 ns | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.429 and 0.177 ns | own check (clock tree) |
| core_clk insertion and skew, registers and SRAM clock pins | at most 2.7 and 0.7 ns | 1.799 and 0.385 ns | own check (clock tree) |
| commit or cancel after the last FCS byte | at most 17 core cycles | 14 | testbench, FIGURE cmt_latency |
| key interval with key_ready high | at most 3 cycles | 3 | testbench, FIGURE key_interval |
| one line word per core cycle | line rate, no stall | 279.6 frame bytes/us at full line load | testbench, test=workload |
| lookup-engine pause | 20 us without a lost key | 31 us pause, queue full, no key lost | testbench, test=pause |
| outline | 2:1 at 52% utilization | 1.997:1, 53.2% | sign-off placement, own check (utilization) |
| pin edges, macro rows, channel, chains | as planned | pass | floorplan check |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | sign-off routing, floorplan check |
| static IR drop | at most 3% per rail | 0.053% | sign-off ir |
| SRAM macros | seven, at least 635,000 um2 | seven, 635,120 um2 | sign-off goals |
| cells | about 31,000 | 21,047 placed (open, see below) | sign-off placement |
| scan | full scan, every chain shifts | 8 chains, 0 wrong bits | own check (scan flush) |
| control outputs after reset | never unknown | 0 unknown values | own check (four-state) |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| sign-off, both modes, both corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off |

Power on the testbench workload is 15.5 mW.

## Status

Closed: the block signs off. Run 006 gave SIGNOFF PASS at commit 3d866a3
with every check of the sign-off command passing in both modes at the slow,
typical and fast corners, and the project's own checks pass on the same
layout. The RTL is frozen from commit a3bd42f, the last commit that changed
rtl/. The testbench covers 99.2% of the RTL's lines and 98.4% of its branches,
and catches 30 of 30 mutants over all modules and 18 of 20 in control logic.

Open:
- The locked sign-off limits set `cells = 62000`, twice the specification's
  estimate of about 31,000 cells. The limit is kept as locked and listed in
  signoff/pending. The placed count, 21,047 cells at the largest accepted
  header window of 64 bytes, is 32% below the estimate, and no logic is added
  to reach a size.
- Two mutants survive that no test at the ports can see (the verdict
  pointer's top bit, and a clock gate held open). doc/verification.rst lists
  them.
- The Murphi pipeline model describes a reader with read-data flops loaded on
  the cycle after the read. The RTL uses the SRAM's held read output as its
  first buffer, which the model does not cover (doc/key_queue.rst).
- The rx_clk capture flops see 1.4 ns of clock insertion, not the 1 ns that
  the plan aimed at. The insertion and skew targets are met, and capture hold
  keeps about 0.9 ns of margin.
- IR drop was computed with ideal supplies on the TopMetal1 straps, without a
  model of the chip's TopMetal2 grid. DRC ran without the density rules.
- The hand-off SDC sources the sign-off command's Tcl procedures for the port
  budgets, so chip integration needs that file or the budgets written out
  (doc/integration.rst).

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks, the flow through global placement with the floorplan check, the equivalence proof, the early sign-off, and the scan flush and four-state simulations of the placed netlist (about 7 minutes at 4 threads) |
| `make signoff` | rebuilds the block from synthesis to GDS and the hand-off views, runs the project's own checks and the whole sign-off (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | GDS, LEF abstract, Liberty for the slow and fast corners, netlist, SPEF and SDC in build/views/ |
| `make model` | the Murphi models of the key queue (outside CI) |
| `make checks`, `make check-own-fail` | the project's own checks, and each of them failing on its bad input |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model and self-checking top-level testbench |
| doc/ | specification, port and register interface, key queue models, verification plan, own checks, design review, integration notes |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | the layout flow in OpenROAD Tcl, one file a stage |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks and the floorplan check |
| signoff/ | sign-off configuration, the locked limits and the open items |
| model/ | Murphi models of the key queue |
| runs/ | the run table and a record of each run that decided something |
| tests/ | bad inputs for the checks, and the scan and four-state testbenches |
