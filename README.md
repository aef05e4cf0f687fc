# Lecco-PRX

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2. It takes the 32-bit payload
words of an external SONET framer on rx_clk, descrambles them (x^43+1), finds
and destuffs the PPP frames, checks their FCS-32 and IPv4 headers, and sends
every frame east on an unstalled packet bus followed by a commit or cancel.
For every committed frame it sends a 192-bit lookup key on a 64-bit
valid/ready bus, with key flag 1 set for an IPv4 fragment. Keys and verdicts
wait in seven two-port SRAMs, and the configuration and error counters sit
behind AHB-Lite. The block is one flat level, `lecco_prx`, with 21,764
placed cells and seven SRAM macros on a 2,077.92 x 1,039.50 um die.

Release 2.0 is one layout that signs off at two core clock grades, 136.08 MHz
(`signoff/lecco_prx.toml`) and 155.52 MHz (`signoff/lecco_prx_155.toml`), on
release 1.1's die, pins and pin order, so that the chip takes either grade
or release in the same place. Its sources are release 1.1's function with
the fragment flag folded into rtl/ and tb/, a CRC update rewritten as one
parity tree, and a late clock for the key read flops. Release 2.0 is commit
be60320, which gave SIGNOFF PASS with the release bars at both grades (32
checks each, the record check included). Earlier releases are named by commit, since a clone holds no tags:
release 1.0 is e7193a6 and release 1.1 is 174de6b, and `make release-rebuild
COMMIT=...` rebuilds and signs off either in a worktree of its own (run 012
rebuilt release 1.1 with the same layouts as its run 011).

The figures below come from run 018 (runs/018-release-2.0.rst), a whole
`make signoff` from an empty build folder at commit e88f90e, which built the
layout once and signed it off under both configurations. Commit be60320
differs from e88f90e in documents, run records, the tool notes, tb/pending,
the check scripts' own failing runs, the hand-off check's loop over the
grades and the flow period of the stages, none of which changes the layout
(runs/018-release-2.0.rst, sections 3 and 4). Later commits change only
the README, run 018's record and the verification plan.

![Placed cells of lecco_prx by unit, run 018](runs/018-units.png)

## Targets and results

The table gives each target against run 018's figures for each grade.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and extracted
parasitics, and hold at the slow, typical and fast corners, in both modes.

| Target | Specification | 136.08 MHz (run 018) | 155.52 MHz (run 018) | Checked by |
|---|---|---|---|---|
| setup slack, func | at least 0 | +1.180 ns | +0.262 ns | sign-off slack |
| hold slack, every corner | at least 0 | +0.071 ns | +0.071 ns | sign-off slack |
| uncertainty, port budgets | 0.22 / 0.4 / 0.6 ns setup, 0.05 ns hold; rx 7.0 / 2.4 ns at the pin; east 2.9 ns; AHB 10 ns | as specified | as specified | sign-off sdc, slack |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.032 ns slow, 0.018 ns fast | same layout | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.438 and 0.202 ns | same layout | own check (clock tree) |
| core_clk insertion and skew, registers and SRAM clock pins | at most 2.7 and 0.7 ns | 2.186 and 0.607 ns | same layout | own check (clock tree) |
| commit or cancel after the last FCS byte | at most 17 core cycles | 14 | 14 | testbench, FIGURE cmt_latency |
| key interval with key_ready high | at most 3 cycles | 3 | 3 | testbench, FIGURE key_interval |
| one line word per core cycle | line rate, no stall | 280.1 frame bytes/us at full line load | 279.7 frame bytes/us | testbench, test=workload |
| outline | release 1.1's die, 51.5 to 52.5% utilization, die 2,126,000 to 2,168,000 um2 | 52.45%, 2,159,998 um2 | same layout | sign-off goals, own check (utilization) |
| pins and pin order | release 1.1's | equal (outline, 269 pin shapes, order on every edge) | same layout | own check (abstract) |
| routing | no overflow, signals Metal2 to Metal5 | 0 router violations, grid Metal1, Metal5, TopMetal1 | same layout | sign-off routing |
| static IR drop | at most 3% per rail | 0.129% | 0.147% | sign-off ir |
| grid current density | within the LEF's DC limits | worst VSS rail 12.3%, worst via 4.5% | worst VSS rail 14.4%, worst via 5.1% | own check (current density) |
| SRAM macros | seven, at least 635,000 um2 | seven, 635,120 um2 | same | sign-off goals, macros |
| cells | about 31,000 in the requirements, corrected to the placed count | 21,764 placed, 13,822 logic cells (42,000 planned by the size check) | same layout | sign-off size, placement |
| scan | full scan, every chain shifts | 8 chains, 0 wrong bits | same layout | own check (scan flush) |
| control outputs after reset | never unknown | 0 unknown values | same netlist | own check (four-state) |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each grade, lane skew report | built; Liberty within 0.020 ns of the block (largest 0.0064 ns) | the 155.52 MHz hand-off SDC | make views, check-views, sign-off rebuilt |
| hand-off SDC | within 0.001 ns of the project's constraints | scan_in[0] 2.0 ps off at the fast corner, every other port within 1 ps | the same | own check (hand-off SDC), open |
| power at the workload | reported | 15.32 mW | 16.96 mW | sign-off power |
| sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | sign-off |
| release | nothing open in sign-off | SIGNOFF PASS, 32 checks (at be60320) | SIGNOFF PASS, 32 checks (at be60320) | sign-off --release |

## Status

Closed: release 2.0's one layout signs off at both grades. In run 018 the
136.08 MHz configuration gave SIGNOFF PASS (31 checks) and the 155.52 MHz
configuration gave SIGNOFF PASS (31 checks), in both modes at the slow, typical and fast
corners, with the planted faults of the fragment flag failing the testbench
in both. The layout keeps release 1.1's die, pins and pin order, and hold
keeps release 1.1's margin (+0.071 ns against +0.066 ns). Every own check
but one passes, and every own check fails on its kept bad input (make
check-own-fail, BAD INPUTS PASS on run 018's build at a30bf25).

Open:
- The hand-off SDC check fails by 1 ps on one port: no rx_clk register lies
  within 1 ps of both corners' own picks, so scan_in[0], unused in
  functional mode, reads 2.0 ps off the project's constraints at the fast
  corner in both grades (doc/integration.rst, section 7.1). The miss stands
  in tb/pending, the one list of open items.
- Sign-off's RTL check proves all but 21 of 13,804 compare points and
  rests those CRC bits on random cycles; make check-crc-proof proves the new
  CRC update equal to release 1.1's.
- The core_clk skew is 0.607 ns of the 0.7 ns limit, and utilization 52.45%
  of the 52.5% bar.
- Two mutants of the default draw survive that no test at the ports can see
  (the verdict pointer's top bit, and a clock gate held open). The review
  draws' survivors are caught by the directed testbench in tests/bench, or
  listed with the reason that no port test sees them
  (doc/verification.rst, section 7.4).
- The testbench's clocks can share edges (doc/verification.rst, section 6);
  the testbench is held for this release.
- The rx_clk capture flops see 1.44 ns of clock insertion, not the 1 ns that
  the plan aimed at. The insertion, skew and lane targets are met.
- IR drop was computed with ideal supplies on the TopMetal1 straps, without a
  model of the chip's TopMetal2 grid; the current density check stops at
  TopVia1, and the straps' own current is a calculation
  (doc/integration.rst, section 3.4). DRC ran without the density rules.

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout, Yosys with ABC, and the IHP SG13G2 PDK
under `$PDK_ROOT`. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks at 136.08 MHz, the lock, design and testbench at 155.52 MHz, the flow through global placement with the floorplan check, the equivalence proof, the early sign-off, and the scan flush and four-state simulations of the placed netlist (about 5.5 minutes at 4 threads) |
| `make signoff` | builds the layout from synthesis to GDS and the hand-off views at 6.430 ns, runs the project's own checks, then the whole sign-off at 136.08 MHz and at 155.52 MHz, each with its current density (about 35 minutes at 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make release-rebuild COMMIT=...` | checks a release out in a worktree under build/releases/ and runs its own make signoff there |
| `make views`, `make handoff-views` | the hand-off views in build/views/, and the LEF and Liberty copied into views/ after a new layout |
| `make check-views`, `make check-handoff-sdc`, `make check-lef` | the Liberty views against the routed block, the hand-off SDC of each grade against the project's, and the abstract against release 1.1's |
| `make checks`, `make check-own-fail` | the project's own checks, and each of them failing on its bad input |
| `make check-crc-proof` | the CRC update proved equal to release 1.1's |
| `make exception-endpoints`, `make check-current-density` | the endpoints each timing exception reaches at each grade, and the grid's current density against the LEF limits |
| `make picture`, `make pictures` | the routed block, the placed cells by unit, and the congestion map |
| `make model` | the Murphi models of the key queue (outside CI, about 90 s) |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model and self-checking top-level testbench, and the list of open bench items (tb/pending) |
| doc/ | specification, port and register interface, key queue models, verification plan, own checks, design review, integration notes |
| constraints/ | SDC by mode, with the core period of each grade, and the plain hand-off SDC of each grade |
| flow/ | the layout flow in OpenROAD Tcl, one file a stage, and the hand-off views |
| views/ | the committed LEF abstract and Liberty views of release 2.0, and release 1.1's in views/1.1/ |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check, the view checks, the CRC proof and the slack histogram |
| signoff/ | the sign-off configurations of both grades, their shared part, and the locked limits |
| model/ | Murphi models of the key queue |
| runs/ | the run table and a record of each run that decided something |
| tests/ | the directed testbench, bad inputs for the checks, planted faults, and the scan and four-state testbenches |
