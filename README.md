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
| `lecco_prx` | 256 slots, 20 us pause | 136.08 and 155.52 MHz | 2,109.12 x 1,054.62 | 23,026 | six 256x32, one 256x16 | `signoff/lecco_prx.toml`, `signoff/lecco_prx_155.toml` |
| `lecco_prx_q512` | 512 slots, 40 us pause | 136.08 MHz | 2,479.68 x 1,239.84 | 26,239 | six 512x32, two 256x16 | `signoff/lecco_prx_q512.toml` |

Release 4.1 mends how each clock domain sees the others' resets, in both
blocks. Each domain now takes another's reset from that domain's own
synchronized reset, through two flops of its own clock, so a domain whose
clock has not run reads as in reset (a counter read gets ERROR and STATUS
reads 0 while core_clk is stopped, and the line side takes no word before
the core has left reset), and a reset of one domain alone leaves its view
of the others as it was (reads and a START in the first hclk cycles after
hresetn are served, and the first word after rx_rst_n is the one on the
third rx_clk edge). The FIFO entries take no reset, so the core reads only
received words into the descrambler history after rx_rst_n, and a START
written while the core is in reset gets an ERROR response. Both blocks
are laid out again from the RTL on release 4.0's outlines and pins.
Release 4.1 is commit 35918d7 (run 031's record and its last testbench
fix); the commits after it change documents only.

Release 4.0 added a memory built-in self-test to both blocks. Writing START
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
clock-gate enable) removed at its cause.

Earlier releases are named by commit, since a clone holds no tags: release
1.0 is e7193a6, release 1.1 is 174de6b, release 2.0 is be60320, release 2.1
is 593fbec, release 3.0 (the derivative `lecco_prx_q512`) is 8034084,
release 3.1 (spare cells) is 5b886fc and release 3.2 (key flag 0 in metal)
is 22fba3f, and release 4.0 (memory self-test) is 0e2f864. `make release-rebuild COMMIT=...` rebuilds and signs off any of
them in a worktree of its own.

The figures below come from run 031 (runs/031-release-4.1.rst): the final
layouts of both blocks, built from the RTL at 8 threads, with sign-off's
figures recorded on them and `signoff run --release` on each
configuration.

![lecco_prx, release 4.1, cells by unit (run 031)](runs/031-units.png)

## Targets and results

The table gives each target against run 031's figures for each
configuration. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and extracted parasitics, and hold at the slow, typical and fast corners,
in both modes. Where the derivative's target differs, the cell says so.
Figures that a testbench goal bounds are the largest over the testbench
runs. The reset rows of release 4.1 come first, then the self-test's.

| Target | Specification | lecco_prx, 136.08 MHz | lecco_prx, 155.52 MHz | lecco_prx_q512, 136.08 MHz | Checked by |
|---|---|---|---|---|---|
| reset views | each domain sees another's reset through that domain's synchronized reset; a stopped clock reads as in reset; a local reset leaves the view | counter read ERROR and STATUS 0 with core_clk stopped, no frame taken before the core leaves reset; reads and START served in the first hclk cycles after hresetn (7 to 9 wait states for a counter read, at most 15) | same | same | testbench (test=resets, seeds 16 and 6), each case failing on release 4.0's RTL |
| first word after a reset | third rx_clk edge after rx_rst_n; second to fifth after core_rst_n | third edge | same | same | testbench |
| descrambler history after rx_rst_n | only received words | 16 of 16 resets on a line of ones | same | 16 of 16 | testbench (65 of 96 rounds failed on release 4.0's RTL) |
| START while the core is in reset | ERROR response | ERROR after one wait state, no run | same | same | testbench |
| self-test algorithm | March C- for each background (six for 32-bit words, five for 16-bit), every cell of every macro, verdict bits 15 to 1 included, port A writes, port B reads | seven macros, fault-free run passes | same, at 6.430 ns | eight macros, fault-free run passes | testbench (test=registers,seed=7,mbist=run) and the bench on the final netlist |
| test time | FIGURE mbist_cycles, about 15,400 cycles in lecco_prx | 15,394 cycles (113 us) | 15,405 cycles (99 us) | 46,118 cycles (339 us) | testbench |
| memory defects | each planted defect fails the self-test run | 9 of 9 caught (stuck-at 0 and 1, transition, address, coupling found only by M4, bit coupling found only by background 5, port B bit, verdict bit 9, controller skipping M3) | same faults | 11 of 11 caught (those defects in the 512x32 model, upper half, odd verdict macro, controller) | sign-off faults |
| control | START reads 0, starts only on 0-to-1, refused with a slot taken, frames cancelled and counted, queue empty after a run, core_rst_n ends a run, hresetn does not | every case of interface 7.5 in the testbench | same | same | testbench (mbist=run, mbist=resets) |
| collar and read path | one multiplexer per driven net ahead of the hold cells, macros' own BIST ports tied off, read data straight into flops | as specified | same | one read edge per two-cycle read, load-rule and read-apart assertions at the macro pins | RTL, assertions, sign-off equiv and rtl |
| power and IR with the self-test's activity | reported, IR at most 3% | 23.28 mW, IR 0.121% | 26.17 mW, IR 0.121% | 18.31 mW, IR 0.136% | sign-off power and ir (make power-mbist) |
| setup slack, func | at least 0 | +1.308 ns | +0.390 ns | +1.150 ns | sign-off slack |
| hold slack, every corner | at least 0 | +0.073 ns | +0.073 ns | +0.081 ns | sign-off slack |
| release 3.2's worst path | the header lane's clock-gate enable removed at its cause | reset term on the gates' test enable, data edges aimed at 1.5 ns; worst path now the key SRAM read | same | same cause removed; worst path the verdict read | sign-off slack, spec 18.6 |
| outline | release 4.0's 2:1 outline at 52% inside the die goal, 51.5 to 52.5% with the spares | 52.17%, 2,224,320 um2 | same layout | 52.42%, 3,074,406 um2 | sign-off goals, own check (utilization) |
| pins | release 4.0's sides and order | each edge moved as one group against release 3.2 | same layout | each edge moved as one group against release 3.2 | own check (abstract), floorplan check |
| spare islands | placed by rule, every cell within 200 um, one hold delay cell each, spare flops without clock while unused | 21 grid and 7 cover islands, worst reach 192.4 um | same layout | 25 grid (one in the channel), 3 reserved and 4 cover islands, worst reach 198.4 um | own check (spares) |
| power at the workload | lecco_prx at most 13.0 and 14.4 mW; the derivative reported | 11.10 mW | 12.08 mW | 11.69 mW | sign-off power, goals |
| static IR drop at the workload | at most 3% per rail | 0.118% | 0.119% | 0.134% | sign-off ir |
| lookup-engine pause at minimum IPv4 frames | lecco_prx 20 us; the derivative at least 40 us | 23.87 us | 23.86 us | 47.74 us | testbench, FIGURE pause_us, goal |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.120 ns slow, 0.038 ns fast | same layout | 0.054 ns slow, 0.025 ns fast | own check (lane skew) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.505 and 0.229 ns | same layout | 1.496 and 0.226 ns | own check (clock tree) |
| core_clk insertion and skew | at most 2.7 and 0.7 ns | 2.223 and 0.591 ns | same layout | 2.466 and 0.677 ns | own check (clock tree) |
| commit or cancel after the last FCS byte, largest | at most 17 core cycles | 14 | 14 | 14 | testbench, goal |
| key interval with key_ready high, largest | 3 cycles, one more for each cancelled slot | 3; 6 with cancelled slots, each within 3 plus their number | 3; 6, likewise | 3; 5, likewise | testbench, goal |
| routing, DRC, LVS, antenna | clean | 0, 0 (with the kit's extra rules too), clean, 0 | same layout | 0, 0 (with the kit's extra rules too), clean, 0 | sign-off routing, drc, lvs, antenna |
| equivalence | the final netlist against the synthesized netlist and the RTL | equiv in full; rtl but 25 CRC points on random cycles | same | equiv in full; rtl but CRC points on random cycles | sign-off equiv, rtl |
| scan | full scan, every chain shifts | 8 chains (327, 129, 606 to 607 flops), spare flops outside | same layout | 8 chains (327, 129, 680 to 681 flops) | own check (scan flush) |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | committed and rebuilt equal; models within 0.020 ns but the hold sides of hrdata[3], [4], [9], [12] (open) | the 155.52 MHz hand-off SDC | committed and rebuilt equal; models within 0.020 ns but the hold sides of hrdata[4], [9], [12] (open) | make views, check-views, sign-off rebuilt |
| hand-off SDC | within 0.001 ns of the project's constraints | every clock and port equal | every clock and port equal | every clock and port equal | own check (hand-off SDC) |
| sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | sign-off |
| release | nothing open in sign-off | SIGNOFF PASS --release at 35918d7, 32 checks (14 minutes) | SIGNOFF PASS --release at 35918d7, 32 checks (14 minutes) | SIGNOFF PASS --release at 35918d7, 32 checks (16 minutes) | sign-off --release |
| release 3.2 | make release-rebuild COMMIT=22fba3f builds it and signs it off (run 030, not run again) | SIGNOFF PASS, 32 checks, every own check passed | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks (lock and levels not applicable), every own check passing, in 63 minutes at 4 threads | release-rebuild |

## Status

Closed: release 4.1, commit 35918d7, in run 031. Both blocks were laid out
again from the RTL at 8 threads. Sign-off with --record of the figures'
checks (design, bench, slack, electrical, clocks, sdc, constrained, power,
ir, size, placement, routing, exceptions) passed in all three
configurations, and `signoff run --release` at 35918d7 gave SIGNOFF PASS
for lecco_prx, lecco_prx_155 and lecco_prx_q512 (32 checks each, frozen and
levels not applicable, 14 to 16 minutes each). The kit's extra DRC rules
ran alone on both final layouts with 0 markers. Every own check of both
blocks passed on the final layouts but check-views (below): floorplan,
abstract, CRC proof, lane skew, clock trees, utilization, spares, scan
flush, four-state reset, hand-off SDC, current density (worst wire 11.6%
and 12.0%, worst via 4.1% and 4.2% of the LEF limits at the two grades; the
derivative 9.0% and 4.7%) and the self-test's power and IR (`make
power-mbist`). Every new testbench case passes on release 4.1's RTL, and
all but two (below) fail on release 4.0's (af3596a; doc/verification.rst,
section 13). CI at 35918d7 passed its 14 steps in 10 minutes 49 seconds at
4 threads, on a machine also running sign-off. Release 4.0 and the earlier
releases stay closed as recorded; release 3.2's `make start` and `make
final` (the metal-only change stage, its change lists and mask list) stay
in the tree for release 3.2, which signs off at its own commit 22fba3f
through `make release-rebuild`.

Open:
- make check-views fails on the hold side of hrdata[3], [4], [9] and [12]
  in lecco_prx and of hrdata[4], [9] and [12] in the derivative: the timing
  models give up to 0.10 ns less slack than the block, against 0.020 ns.
  The model writer's minimum clock-to-output arc on those ports is shorter
  than any path that the block times; the models are pessimistic there
  (spec section 19). `make signoff` therefore ends with "own checks
  failed: check-views" for both blocks.
- Sign-off's RTL check rests 25 CRC compare points of lecco_prx, and the
  CRC points of the derivative, on random cycles; make check-crc-proof
  proves the CRC update equal to release 1.1's.
- Four self-test controller mutants survive, since no fault-free macro
  fails a compare; the planted defects are their test. The testbench takes
  frames at the edges of a run's hold either way, and the derivative's
  verdict pair has one fail flop (doc/verification.rst, section 12.7).
- Of the new reset cases, only the line of 0xFFFFFFFF words tells the FIFO
  repair apart from release 4.0; the paused-line and among-flags cases pass
  on both. The allowance for one garbage frame after a late core_clk start
  was never exercised, and the START-to-CONFIG_LOADED bound is not checked
  (doc/verification.rst, section 13.3).
- The derivative's core_clk skew is 0.677 ns of the 0.7 ns limit, and its
  worst spare reach 198.4 um of 200.
- The hand-off views' parasitics and sign-off's extraction can place a
  register's clock arrival up to 17 ps apart (seen on a trial layout), so
  the port budgets that count from a named register are widened by 10 ps.
  The hand-off SDC names registers of this layout; a new layout needs
  `make handoff-sdc-references` and sign-off's sdc check on the registers
  that it picks.
- The spare flops stand outside the scan chains; a change that uses one
  must stitch it in to test it by scan.
- Mutants of the default draw that no port test sees (the verdict pointer's
  top bit, a counter clock gate held open in reset, the configuration
  request without its reset; rx capture data without reset), listed in
  doc/verification.rst.
- The derivative's reader model checks the key interval only for the commit
  path's write timing, and the testbench's clocks can share edges.
- rx_clk insertion is 1.51 ns (lecco_prx) and 1.50 ns (the derivative), not
  the 1 ns that the plan aimed at; the targets are met.
- IR drop is computed with ideal supplies on the TopMetal1 straps, DRC runs
  without the density rules, and the release runs without the kit's extra
  rules, which ran alone on the same layouts.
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
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of lecco_prx at 136.08 MHz, the lock, design and testbench at 155.52 MHz and of lecco_prx_q512, the mutants of key flag 0 and their bad input, then lecco_prx's flow from the RTL through placement with the floorplan and spare checks and the spare check's failing runs, the equivalence proof, the early sign-off, the scan flush and four-state simulations of the placed netlist, and the derivative's placement with its spare check (10 minutes 49 seconds at 4 threads at 35918d7) |
| `make`, `make signoff` | `make` builds both blocks' layouts from the RTL (`make finish`: lecco_prx at 6.430 ns in build/pnr, the derivative at 7.348 ns in build/q512/pnr, 1 to 2 minutes each at 8 threads in run 031); `make signoff` then writes the hand-off views and pictures, runs each block's own checks, the whole sign-off of lecco_prx at 136.08 and 155.52 MHz and of lecco_prx_q512, each with its current density, and the power and IR drop of the self-test run (`make power-mbist`); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv. A whole run's sign-off of one configuration took 41 minutes in run 030, most of it the kit's extra DRC rules |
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
| views/ | the committed LEF abstract and Liberty views of both blocks (release 4.1's), release 1.1's in views/1.1/ and release 3.0's abstract of lecco_prx_q512 in views/3.0/, which are release 3.2's pin references |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check, the view checks, the mask list, the CRC proof, the power breakdown and the slack histogram |
| signoff/ | the sign-off configurations of lecco_prx's two grades and of lecco_prx_q512, their shared parts, and the locked limits |
| model/ | Murphi models of the key queue and of the derivative's reader |
| runs/ | the run table and a record of each run that decided something |
| tests/ | the directed testbench, bad inputs for the checks, planted faults, the flag 0 mutants, and the scan and four-state testbenches |
