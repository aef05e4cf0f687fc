# Lecco-PRX

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2. It takes the 32-bit payload
words of an external SONET framer on rx_clk, descrambles them (x^43+1), finds
and destuffs the PPP frames, checks their FCS-32 and IPv4 headers, and sends
every frame east on an unstalled packet bus followed by a commit or cancel.
For every committed frame it sends a 192-bit lookup key on a 64-bit
valid/ready bus, with key flag 1 set for an IPv4 fragment and key flag 0
for an IPv4 multicast destination. Keys and verdicts wait in two-port SRAMs,
which a built-in self-test can test, and the configuration, error counters
and self-test sit behind AHB-Lite. The project delivers two flat hard
blocks from one set of sources, constraints and flow scripts:

| Block | Key queue | Grades | Die (um) | Placed cells | SRAM macros | Sign-off configuration |
|---|---|---|---|---|---|---|
| `lecco_prx` | 256 slots, 20 us pause | 136.08 and 155.52 MHz | 2,109.12 x 1,054.62 | 23,302 | six 256x32, one 256x16 | `signoff/lecco_prx.toml`, `signoff/lecco_prx_155.toml` |
| `lecco_prx_q512` | 512 slots, 40 us pause | 136.08 MHz | 2,479.68 x 1,239.84 | 25,941 | six 512x32, two 256x16 | `signoff/lecco_prx_q512.toml` |

Release 4.0 adds a memory built-in self-test to both blocks. Writing START
in MBIST_CONTROL runs March C- over every cell of every SRAM macro at
core_clk, with six data backgrounds for the 32-bit key macros and five for
the 16-bit verdict macros, whose unused bits 15 to 1 are written and read
too. A collar of one multiplexer per driven net at the key stage takes the
macro inputs, read data still goes straight into the read flops, and a
compare with a sticky fail flop beside each macro's read flops records the
first failing read, which MBIST_STATUS, MBIST_FAIL and MBIST_FAIL_BITS give
back. A run takes 15,360 core cycles in `lecco_prx` (113 us at 136.08 MHz)
and 46,080 in the derivative (339 us). Frames that arrive during a run are
cancelled and counted in MBIST_CANCELS, a start with a slot taken is
refused, and no reset starts a run (doc/interface.rst, section 7.5). No
port, clock or mode is added. Both blocks are laid out again from the RTL
on new 2:1 outlines inside the die goals, with release 3.2's pin sides and
order, spare islands placed by rule with a hold delay cell each and spare
flops that draw no clock, and release 3.2's worst path (a header lane's
clock-gate enable) removed at its cause. Release 4.0 is commit 0e2f864;
the commits after it change documents only.

Earlier releases are named by commit, since a clone holds no tags: release
1.0 is e7193a6, release 1.1 is 174de6b, release 2.0 is be60320, release 2.1
is 593fbec, release 3.0 (the derivative `lecco_prx_q512`) is 8034084,
release 3.1 (spare cells) is 5b886fc and release 3.2 (key flag 0 in metal)
is 22fba3f. `make release-rebuild COMMIT=...` rebuilds and signs off any of
them in a worktree of its own.

The figures below come from run 030 (runs/030-release-4.0.rst): the final
layouts of both blocks, built from the RTL in a clean clone at 8 threads
after the fixes that the run's first whole `make signoff` brought up, with
sign-off's figures recorded on them and `signoff run --release` on each
configuration.

![lecco_prx, release 4.0, cells by unit (run 030)](runs/030-units.png)

## Targets and results

The table gives each target against run 030's figures for each
configuration. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and extracted parasitics, and hold at the slow, typical and fast corners,
in both modes. Where the derivative's target differs, the cell says so.
Figures that a testbench goal bounds are the largest over the testbench
runs. The self-test's rows come first.

| Target | Specification | lecco_prx, 136.08 MHz | lecco_prx, 155.52 MHz | lecco_prx_q512, 136.08 MHz | Checked by |
|---|---|---|---|---|---|
| self-test algorithm | March C- for each background (six for 32-bit words, five for 16-bit), every cell of every macro, verdict bits 15 to 1 included, port A writes, port B reads | seven macros, fault-free run passes | same, at 6.430 ns | eight macros, fault-free run passes | testbench (test=registers,seed=7,mbist=run) and the bench on the final netlist |
| test time | FIGURE mbist_cycles, about 15,400 cycles in lecco_prx | 15,394 cycles (113 us) | 15,405 cycles (99 us) | 46,118 cycles (339 us) | testbench |
| memory defects | each planted defect fails the self-test run | 9 of 9 caught (stuck-at 0 and 1, transition, address, coupling found only by M4, bit coupling found only by background 5, port B bit, verdict bit 9, controller skipping M3) | same faults | 11 of 11 caught (those defects in the 512x32 model, upper half, odd verdict macro, controller) | sign-off faults |
| control | START reads 0, starts only on 0-to-1, refused with a slot taken, frames cancelled and counted, queue empty after a run, core_rst_n ends a run, hresetn does not | every case of interface 7.5 in the testbench | same | same | testbench (mbist=run, mbist=resets) |
| collar and read path | one multiplexer per driven net ahead of the hold cells, macros' own BIST ports tied off, read data straight into flops | as specified | same | one read edge per two-cycle read, load-rule and read-apart assertions at the macro pins | RTL, assertions, sign-off equiv and rtl |
| power and IR with the self-test's activity | reported, IR at most 3% | 23.85 mW, IR 0.110% | 26.81 mW, IR 0.126% | 18.49 mW, IR 0.168% | sign-off power and ir (make power-mbist) |
| setup slack, func | at least release 3.2's (+1.142, +0.224, +1.028 ns) | +1.484 ns | +0.566 ns | +1.214 ns | sign-off slack |
| hold slack, every corner | at least 0 | +0.077 ns | +0.077 ns | +0.016 ns (shift, rx_data[1]) | sign-off slack |
| release 3.2's worst path | the header lane's clock-gate enable removed at its cause | reset term on the gates' test enable, data edges aimed at 1.5 ns; worst path now the key SRAM read | same | same cause removed; worst path the verdict read | sign-off slack, spec 18.6 |
| outline | new 2:1 outline at 52% inside the die goal, 51.5 to 52.5% with the spares | 52.40%, 2,224,320 um2 | same layout | 52.26%, 3,074,406 um2 | sign-off goals, own check (utilization) |
| pins | release 3.2's sides and order, placed by the pin rule on the new edges | each edge moved as one group | same layout | each edge moved as one group | own check (abstract), floorplan check |
| spare islands | placed by rule, every cell within 200 um, one hold delay cell each, spare flops without clock while unused | 21 grid and 9 cover islands, worst reach 192.4 um | same layout | 25 grid (one in the channel), 3 reserved and 3 cover islands, worst reach 198.4 um | own check (spares) |
| power at the workload | lecco_prx at most 13.0 and 14.4 mW; the derivative reported | 11.80 mW | 12.87 mW | 11.88 mW | sign-off power, goals |
| static IR drop at the workload | at most 3% per rail | 0.148% | 0.162% | 0.164% | sign-off ir |
| lookup-engine pause at minimum IPv4 frames | lecco_prx 20 us; the derivative at least 40 us | 23.87 us | 23.86 us | 47.74 us | testbench, FIGURE pause_us, goal |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.058 ns slow, 0.026 ns fast | same layout | 0.195 ns slow, 0.071 ns fast | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.510 and 0.234 ns | same layout | 1.661 and 0.225 ns | own check (clock tree) |
| core_clk insertion and skew | at most 2.7 and 0.7 ns | 2.372 and 0.688 ns | same layout | 2.210 and 0.569 ns | own check (clock tree) |
| commit or cancel after the last FCS byte, largest | at most 17 core cycles | 14 | 15 | 14 | testbench, goal |
| key interval with key_ready high, largest | 3 cycles, one more for each cancelled slot | 3; 6 with cancelled slots, each within 3 plus their number | 3; 6, likewise | 3; 5, likewise | testbench, goal |
| routing, DRC, LVS, antenna | clean | 0, 0, clean, 0 | same layout | 0, 0, clean, 0 | sign-off routing, drc, lvs, antenna |
| equivalence | the final netlist against the synthesized netlist and the RTL | equiv in full; rtl but 24 CRC points on random cycles | same | equiv in full; rtl but CRC points on random cycles | sign-off equiv, rtl |
| scan | full scan, every chain shifts | 8 chains (329, 129, 607 to 608 flops), spare flops outside | same layout | 8 chains (329, 129, 681 to 682 flops) | own check (scan flush) |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | committed and rebuilt equal; models within 0.020 ns but the hold sides of hrdata[3], [4], [9], [12] (open) | the 155.52 MHz hand-off SDC | committed and rebuilt equal; models within 0.020 ns but hrdata[3], [4], [9], [12] and key_ready (open) | make views, check-views, sign-off rebuilt |
| hand-off SDC | within 0.001 ns of the project's constraints | every clock and port equal | every clock and port equal | every clock and port equal | own check (hand-off SDC) |
| sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | sign-off |
| release | nothing open in sign-off | SIGNOFF PASS --release at 0e2f864, 32 checks (25 minutes) | SIGNOFF PASS --release at 0e2f864, 32 checks (24 minutes) | SIGNOFF PASS --release at 0e2f864, 32 checks (28 minutes) | sign-off --release |
| release 3.2 | make release-rebuild COMMIT=22fba3f builds it and signs it off | SIGNOFF PASS, 32 checks, every own check passed | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks (lock and levels not applicable), every own check passing, in 63 minutes at 4 threads | release-rebuild |

## Status

Closed: release 4.0, commit 0e2f864, in run 030. Its final layouts of both
blocks were built from the RTL in a clean clone at 8 threads. Sign-off with
--record of the figures' checks (design, bench, slack, electrical, clocks,
sdc, constrained, power, ir, size, placement, routing, exceptions) passed
in all three configurations, and `signoff run --release` at 0e2f864 gave
SIGNOFF PASS for lecco_prx, lecco_prx_155 and lecco_prx_q512 (32 checks each, frozen and levels not applicable, 24 to 28 minutes each). Every own check of both blocks passed on the final
layouts but check-views (below): floorplan, abstract, CRC proof, lane
skew, clock trees, utilization, spares, scan flush, four-state reset,
hand-off SDC, and current density (worst wire 10.1% and 11.2%, worst via 5.0% and 5.5% of the LEF limits at the two grades; the derivative 9.1% and 5.5%). The first whole `make signoff` of run 030 (before
the fixes of runs/030-release-4.0.rst, section 3) ran lecco_prx's sign-off
with the kit's extra DRC rules in 41 minutes of its run, 0 markers, on a
layout that release 4.0 does not keep; the release runs leave those rules
out, as sign-off does at a release over 10,000 cells. CI at 3129090
passed its 14 steps in 19 minutes 44 seconds at 4 threads, on a machine also running
sign-off. `make release-rebuild COMMIT=22fba3f` built release 3.2 again,
its start from 5b886fc included, and gave SIGNOFF PASS for lecco_prx and lecco_prx_155 (32 checks each, every own check passing, 113 minutes at 4 threads); its derivative, stopped by mistake in that run, ran again alone: SIGNOFF PASS, 32 checks (lock and levels not applicable), every own check passing, in 63 minutes at 4 threads.
Release 3.2 and the earlier releases stay closed as recorded; the 46
minutes that this README gave for `make signoff` in run 029 covered a run
that stopped after lecco_prx's faults check.

Open:
- make check-views fails on the hold side of hrdata[3], [4], [9] and [12]
  in both blocks, and in the derivative also key_ready with the hand-off
  SDC's driving cells: the timing models give up to 0.10 ns less slack than
  the block, against 0.020 ns. The model writer's minimum clock-to-output
  arc on those ports is shorter than any path that the block times; the
  models are pessimistic there (spec section 19). `make signoff` therefore
  ends with "own checks failed: check-views" for both blocks.
- Sign-off's RTL check rests 24 CRC compare points of lecco_prx on random
  cycles; make check-crc-proof proves the CRC update equal to release
  1.1's.
- Four self-test controller mutants survive, since no fault-free macro
  fails a compare; the planted defects are their test. The testbench takes
  frames at the edges of a run's hold either way, and the derivative's
  verdict pair has one fail flop (doc/verification.rst, section 12.7).
- lecco_prx's core_clk skew is 0.688 ns of the 0.7 ns limit, and the
  derivative's worst spare reach 198.4 um of 200.
- The derivative's hold slack is +0.016 ns (shift mode, rx_data[1] into the
  capture flops), met at every corner.
- No hclk register of lecco_prx lies within 4 ps of the mean clock arrival,
  so the port budgets that count from a named register are widened by 6 ps.
  The hand-off SDC names registers of this layout; a new layout needs
  `make handoff-sdc-references`.
- The spare flops stand outside the scan chains; a change that uses one
  must stitch it in to test it by scan.
- Mutants of the default draw that no port test sees (the verdict pointer's
  top bit, a counter clock gate held open in reset, the configuration
  request without its reset; rx capture data without reset), listed in
  doc/verification.rst.
- The derivative's reader model checks the key interval only for the commit
  path's write timing, and the testbench's clocks can share edges.
- rx_clk insertion is 1.51 ns (lecco_prx) and 1.66 ns (the derivative), not
  the 1 ns that the plan aimed at; the targets are met.
- IR drop is computed with ideal supplies on the TopMetal1 straps, DRC runs
  without the density rules, and the release runs without the kit's extra
  rules.
- The derivative has no 155.52 MHz grade.

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout, Yosys with ABC, and the IHP SG13G2 PDK
under `$PDK_ROOT`. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of lecco_prx at 136.08 MHz, the lock, design and testbench at 155.52 MHz and of lecco_prx_q512, the mutants of key flag 0 and their bad input, then lecco_prx's flow from the RTL through placement with the floorplan and spare checks and the spare check's failing runs, the equivalence proof, the early sign-off, the scan flush and four-state simulations of the placed netlist, and the derivative's placement with its spare check (19 minutes 44 seconds at 4 threads at 3129090) |
| `make`, `make signoff` | `make` builds both blocks' layouts from the RTL (`make finish`: lecco_prx at 6.430 ns in build/pnr, the derivative at 7.348 ns in build/q512/pnr, about 4 minutes each at 8 threads); `make signoff` then writes the hand-off views and pictures, runs each block's own checks, the whole sign-off of lecco_prx at 136.08 and 155.52 MHz and of lecco_prx_q512, each with its current density, and the power and IR drop of the self-test run (`make power-mbist`); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. A whole run's sign-off of one configuration took 41 minutes in run 030, most of it the kit's extra DRC rules |
| `make start`, `make final` | release 3.2's layouts: release 3.1's from 5b886fc in a worktree with their digests checked, and the change lists applied; release 3.2 signs off at its own commit through `make release-rebuild COMMIT=22fba3f` |
| `make BLOCK=lecco_prx_q512 ...` | any target below for the derivative, in build/q512/ |
| `make release-rebuild COMMIT=...` | checks a release out in a worktree under build/releases/, runs its own make signoff there, and writes the digests of every block's routed DEF and GDS beside it |
| `make views`, `make handoff-views` | the hand-off views in build/views/, and the LEF and Liberty copied into views/ after a new layout |
| `make check-views`, `make check-handoff-sdc`, `make check-lef` | the Liberty views against the routed block, the hand-off SDC of each grade against the project's, and the abstract against release 3.2's pin sides and order, each edge moved as one group |
| `make checks`, `make check-own-fail`, `make bad-inputs` | the project's own checks, each of them failing on its bad input, and the failing runs on the released layout |
| `make power-mbist` | sign-off's power and IR checks with the activity of the testbench's self-test run (signoff/*_mbist.toml) |
| `make check-masks`, `make check-flag-mutants`, `make change-picture` | release 3.2's mask list against release 3.1 with `make final`, the mutants of the flag 0 expression on the simulator, and the metal-only change's picture |
| `make check-crc-proof` | the CRC update proved equal to release 1.1's |
| `make exception-endpoints`, `make check-current-density` | the endpoints each timing exception reaches at each grade, and the grid's current density against the LEF limits |
| `make power-breakdown`, `make clock-tree-report` | sign-off's power table summed by class, clock rate, unit and clock gate, with each gate's enable rate; the load, wire and edge of every clock net and each gate's place |
| `make handoff-sdc-references` | after a new layout, names the reference registers and scan flops in the hand-off SDC and in the block's reference pin file (constraints/lecco_prx.reference_pins.sdc, constraints/lecco_prx_q512.reference_pins.sdc) |
| `make picture`, `make pictures` | the routed block, the placed cells by unit, and the congestion map |
| `make model` | the Murphi models of the key queue and the derivative's two-cycle reader (outside CI, about 3.5 minutes) |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model and self-checking top-level testbench of both blocks, the derivative's key SRAM model, and the list of open bench items (tb/pending) |
| doc/ | specification, port and register interface, key queue models, verification plan, own checks, design review, integration notes |
| constraints/ | SDC by mode, shared by both blocks, with the core period of each grade and the derivative's two-cycle read, and the plain hand-off SDC of each grade and block |
| flow/ | the layout flow in OpenROAD Tcl, one file a stage, shared by both blocks, with each block's settings, the hand-off views, and the metal-only change stage with each block's change list and the start's digests (flow/changes/) |
| views/ | the committed LEF abstract and Liberty views of both blocks (release 4.0's), release 1.1's in views/1.1/ and release 3.0's abstract of lecco_prx_q512 in views/3.0/, which are release 3.2's pin references |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check, the view checks, the mask list, the CRC proof, the power breakdown and the slack histogram |
| signoff/ | the sign-off configurations of lecco_prx's two grades and of lecco_prx_q512, their shared parts, and the locked limits |
| model/ | Murphi models of the key queue and of the derivative's reader |
| runs/ | the run table and a record of each run that decided something |
| tests/ | the directed testbench, bad inputs for the checks, planted faults, the flag 0 mutants, and the scan and four-state testbenches |
