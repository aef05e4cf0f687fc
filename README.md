# Lecco-PRX

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2. It takes the 32-bit payload
words of an external SONET framer on rx_clk, descrambles them (x^43+1), finds
and destuffs the PPP frames, checks their FCS-32 and IPv4 headers, and sends
every frame east on an unstalled packet bus followed by a commit or cancel.
For every committed frame it sends a 192-bit lookup key on a 64-bit
valid/ready bus, with key flag 1 set for an IPv4 fragment. Keys and verdicts
wait in seven two-port SRAMs, and the configuration and error counters sit
behind AHB-Lite. The block is one flat level, `lecco_prx`, with 21,918
placed cells and seven SRAM macros on a 2,077.92 x 1,039.50 um die.

Release 2.1 is one layout that signs off at two core clock grades, 136.08 MHz
(`signoff/lecco_prx.toml`) and 155.52 MHz (`signoff/lecco_prx_155.toml`), on
release 1.1's die, pins and pin order, and draws 28% less power at the
testbench workload than release 2.0: 11.01 mW against 15.32 mW at
136.08 MHz and 11.97 mW against 16.96 mW at 155.52 MHz. Its sources are
release 2.0's function with six more clock gates, a header window whose
inputs stop outside the header words, and the destuffer's data held between
line words; the clock tree's leaves and slew aim are derived from their
loads and the sign-off limit, and placement keeps no trial buffering. Port
budgets count from named registers in sign-off and in the hand-off SDC
alike. Release 2.1 is commit 593fbec, which gave SIGNOFF PASS with the
release bars at both grades (32 checks each, the record check included).
Earlier releases are named by commit, since a clone
holds no tags: release 1.0 is e7193a6, release 1.1 is 174de6b and release
2.0 is be60320, and `make release-rebuild COMMIT=...` rebuilds and signs
off any of them in a worktree of its own (run 012 rebuilt release 1.1 with
the same layouts as its run 011).

The figures below come from run 022 (runs/022-release-2.1.rst), a whole
`make signoff` from an empty build folder at commit 00bc6c7, which built
the layout once and signed it off under both configurations. Commit 00bc6c7
holds every input of the layout; the commits after it change documents, run
records, runs/signoff.csv and the hand-off SDC's bad input, none of which
the layout reads (runs/022-release-2.1.rst, sections 3 and 4). The commits
after 593fbec change documents, run records and a reading aid for the clock
trees (make clock-tree-report, run 023), none of which the layout or a
sign-off check reads.

![Placed cells of lecco_prx by unit, run 022](runs/022-units.png)

## Targets and results

The table gives each target against run 022's figures for each grade.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and extracted
parasitics, and hold at the slow, typical and fast corners, in both modes.

| Target | Specification | 136.08 MHz (run 022) | 155.52 MHz (run 022) | Checked by |
|---|---|---|---|---|
| power at the workload | at most 13.0 mW and 14.4 mW, 85% of release 2.0's | 11.01 mW (release 2.0: 15.32) | 11.97 mW (release 2.0: 16.96) | sign-off power, goals |
| setup slack, func | at least 0 | +1.380 ns | +0.462 ns | sign-off slack |
| hold slack, every corner | at least 0, release 1.1's +0.066 ns kept | +0.068 ns | +0.068 ns | sign-off slack |
| uncertainty, port budgets | 0.22 / 0.4 / 0.6 ns setup, 0.05 ns hold; rx 7.0 / 2.4 ns at the pin; east 2.9 ns; AHB 10 ns | as specified, counted from named registers and widened by 2 ps (scan ports 0.3 ns) | as specified | sign-off sdc, slack |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.168 ns slow, 0.066 ns fast | same layout | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.631 and 0.211 ns | same layout | own check (clock tree) |
| core_clk insertion and skew, registers and SRAM clock pins | at most 2.7 and 0.7 ns | 2.239 and 0.607 ns | same layout | own check (clock tree) |
| commit or cancel after the last FCS byte | at most 17 core cycles | 14 | 14 | testbench, FIGURE cmt_latency |
| key interval with key_ready high | at most 3 cycles | 3 | 3 | testbench, FIGURE key_interval |
| one line word per core cycle | line rate, no stall | 280.1 frame bytes/us at full line load | 279.7 frame bytes/us | testbench, test=workload |
| outline | release 1.1's die, 51.5 to 52.5% utilization, die 2,126,000 to 2,168,000 um2 | 52.48%, 2,159,998 um2 | same layout | sign-off goals, own check (utilization) |
| pins and pin order | release 1.1's | equal (outline, 269 pin shapes, order on every edge) | same layout | own check (abstract) |
| routing | no overflow, signals Metal2 to Metal5 | 0 router violations, grid Metal1, Metal5, TopMetal1 | same layout | sign-off routing |
| static IR drop | at most 3% per rail | 0.140% | 0.156% | sign-off ir |
| grid current density | within the LEF's DC limits | worst rail 9.0%, worst via 4.8% | worst rail 10.2%, worst via 5.4% | own check (current density) |
| SRAM macros | seven, at least 635,000 um2 | seven, 635,120 um2 | same | sign-off goals, macros |
| cells | about 31,000 in the requirements, corrected to the placed count | 21,918 placed, 14,013 logic cells (42,000 planned by the size check) | same layout | sign-off size, placement |
| scan | full scan, every chain shifts | 8 chains, 0 wrong bits | same layout | own check (scan flush) |
| control outputs after reset | never unknown | 0 unknown values | same netlist | own check (four-state) |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of each grade, lane skew report | built; Liberty within 0.020 ns of the block (largest 0.0078 ns) | the 155.52 MHz hand-off SDC | make views, check-views, sign-off rebuilt |
| hand-off SDC | within 0.001 ns of the project's constraints | every clock and port equal | every clock and port equal | own check (hand-off SDC) |
| sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | sign-off |
| release | nothing open in sign-off | SIGNOFF PASS, 32 checks (at 593fbec) | SIGNOFF PASS, 32 checks (at 593fbec) | sign-off --release |

## Status

Closed: release 2.1's one layout signs off at both grades with 28% and 29%
less power than release 2.0. In run 022 the 136.08 MHz configuration gave
SIGNOFF PASS (31 checks) and the 155.52 MHz configuration gave SIGNOFF PASS
(31 checks), in both modes at the slow, typical and fast corners, with the
power goals met and the planted faults failing the testbench in both. The
layout keeps release 1.1's die, pins and pin order, and hold keeps release
1.1's margin (+0.068 ns against +0.066 ns). Every own check passes, the
hand-off SDC check included, and every own check fails on its kept bad
input (make check-own-fail, BAD INPUTS PASS, 14 bad inputs, on run 022's build at 56b67c1).

Open:
- Sign-off's RTL check proves all but 21 compare points and rests those
  CRC bits on random cycles; make check-crc-proof proves the CRC update
  equal to release 1.1's.
- The core_clk skew is 0.607 ns of the 0.7 ns limit, and utilization 52.48%
  of the 52.5% bar.
- Three mutants of the default draw survive that no test at the ports can
  see (the verdict pointer's top bit, a clock gate held open in reset, and
  the configuration request without its reset; doc/verification.rst,
  sections 5 and 9). The review draws' survivors are caught by the directed
  testbench in tests/bench, or listed with the reason that no port test
  sees them (section 7.4).
- The hand-off SDC names registers of this layout; a new layout needs
  `make handoff-sdc-references`.
- The testbench's clocks can share edges (doc/verification.rst, section 6);
  the testbench is held for this release.
- The rx_clk capture flops see 1.63 ns of clock insertion, not the 1 ns that
  the plan aimed at. The insertion, skew and lane targets are met.
- IR drop was computed with ideal supplies on the TopMetal1 straps, without a
  model of the chip's TopMetal2 grid; the current density check stops at
  TopVia1, and the straps' own current is a calculation
  (doc/integration.rst, section 3.4). DRC ran without the density rules,
  and the release runs also without the kit's extra rules (over 10,000
  cells), which run 022 ran.

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout, Yosys with ABC, and the IHP SG13G2 PDK
under `$PDK_ROOT`. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks at 136.08 MHz, the lock, design and testbench at 155.52 MHz, the flow through global placement with the floorplan check, the equivalence proof, the early sign-off, and the scan flush and four-state simulations of the placed netlist (about 3.5 minutes at 8 threads) |
| `make signoff` | builds the layout from synthesis to GDS and the hand-off views at 6.430 ns, runs the project's own checks, then the whole sign-off at 136.08 MHz and at 155.52 MHz, each with its current density (about 33 minutes at 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make release-rebuild COMMIT=...` | checks a release out in a worktree under build/releases/ and runs its own make signoff there |
| `make views`, `make handoff-views` | the hand-off views in build/views/, and the LEF and Liberty copied into views/ after a new layout |
| `make check-views`, `make check-handoff-sdc`, `make check-lef` | the Liberty views against the routed block, the hand-off SDC of each grade against the project's, and the abstract against release 1.1's |
| `make checks`, `make check-own-fail` | the project's own checks, and each of them failing on its bad input |
| `make check-crc-proof` | the CRC update proved equal to release 1.1's |
| `make exception-endpoints`, `make check-current-density` | the endpoints each timing exception reaches at each grade, and the grid's current density against the LEF limits |
| `make power-breakdown`, `make clock-tree-report` | sign-off's power table summed by class, clock rate, unit and clock gate, with each gate's enable rate; the load, wire and edge of every clock net and each gate's place |
| `make handoff-sdc-references` | after a new layout, names the reference registers and scan flops in the hand-off SDC and in constraints/lecco_prx.reference_pins.sdc |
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
| views/ | the committed LEF abstract and Liberty views of release 2.1, and release 1.1's in views/1.1/ |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check, the view checks, the CRC proof, the power breakdown and the slack histogram |
| signoff/ | the sign-off configurations of both grades, their shared part, and the locked limits |
| model/ | Murphi models of the key queue |
| runs/ | the run table and a record of each run that decided something |
| tests/ | the directed testbench, bad inputs for the checks, planted faults, and the scan and four-state testbenches |
