# Lecco-PRX

Lecco-PRX is the OC-48c Packet-over-SONET receive and header-classification
block of an edge-router line chip, in IHP SG13G2. It takes the 32-bit payload
words of an external SONET framer on rx_clk, descrambles them (x^43+1), finds
and destuffs the PPP frames, checks their FCS-32 and IPv4 headers, and sends
every frame east on an unstalled packet bus followed by a commit or cancel.
For every committed frame it sends a 192-bit lookup key on a 64-bit
valid/ready bus, with key flag 1 set for an IPv4 fragment and key flag 0
for an IPv4 multicast destination. Keys and verdicts
wait in two-port SRAMs, and the configuration and error counters sit behind
AHB-Lite. The project delivers two flat hard blocks from one set of sources,
constraints and flow scripts:

| Block | Key queue | Grades | Die (um) | Placed cells | SRAM macros | Sign-off configuration |
|---|---|---|---|---|---|---|
| `lecco_prx` | 256 slots, 20 us pause | 136.08 and 155.52 MHz | 2,077.92 x 1,039.50 | 20,598 | six 256x32, one 256x16 | `signoff/lecco_prx.toml`, `signoff/lecco_prx_155.toml` |
| `lecco_prx_q512` | 512 slots, 40 us pause | 136.08 MHz | 2,447.04 x 1,224.72 | 22,676 | six 512x32, two 256x16 | `signoff/lecco_prx_q512.toml` |

Release 3.2 sets key flag 0 when flag 7 is set and the key's IPv4
destination lies in 224.0.0.0/4, in both blocks, as a change of the metal
and via masks alone on release 3.1's layouts. The start of each block is
release 3.1's routed layout as its commit 5b886fc builds it, checked
against the recorded DEF and GDS digests. A committed change list of each
block rewires spare cells of two islands (a nand3, a nor2 and a buf_4 near
the SRAM that holds the destination's top bits, a nand2, an inverter and
an antenna diode near the flag's SRAM data pin, and in the derivative a
buf_4 that also feeds the two copies of the newest key record). The change
stage routes only the 16 and 19 nets of the lists on Metal2 to Metal4 and
holds every other net's wiring, so that every cell, fill cell and pin stays
in place and only Metal2 to Metal4 and Via1 to Via3 change; Metal5, the top
metals and the base layers are release 3.1's. The abstracts are release
3.1's byte for byte. The flow from the RTL (`make finish`) stays for the
next release that changes the base layers. Release 3.2 is commit 22fba3f;
the commits after it change documents only.

Release 3.1 (commit 5b886fc) put spare cells into the base layers of both
blocks: islands of one mix (two scan flops with reset, a mux2, nand, nor,
xor and and-or gates, a buf_4, an antenna diode and their own tie cells,
286.7 um2 each) on a grid over the band, every standard cell within 200 um
of one, 21 in `lecco_prx` and 25 plus three reserved in `lecco_prx_q512`,
with the area recovered at its causes on the same dies.

Release 3.0 (commit 8034084) added `lecco_prx_q512` for a line card whose
lookup engine pauses for up to 40 us. The derivative reads its 512-word key
SRAMs in two cycles under a multicycle path that only its configuration
turns on, fetches verdicts ahead from an even and an odd 256-word SRAM so
that a cancelled slot costs one cycle, and sends a key written too recently
for its read from a copy of the newest key record. Earlier releases are
named by commit, since a clone holds no tags: release 1.0 is e7193a6,
release 1.1 is 174de6b, release 2.0 is be60320, release 2.1 is 593fbec,
release 3.0 is 8034084, release 3.1 is 5b886fc and release 3.2 is
22fba3f, and `make release-rebuild COMMIT=...` rebuilds and signs off any
of them in a worktree of its own.

The figures below come from run 029 (runs/029-release-3.2.rst), a whole
`make signoff` from an empty build folder that built release 3.1's layouts,
checked their digests, applied the change and signed off all three
configurations, with `lecco_prx`'s sign-off run again after one planted
fault's patch was carried over the new RTL.

![Changed nets and spare islands of lecco_prx, run 029](runs/029-change-zoom.png)

## Targets and results

The table gives each target against run 029's figures for each
configuration. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and extracted parasitics, and hold at the slow, typical and fast corners,
in both modes. Where the derivative's target differs, the cell says so.
Figures that a testbench goal bounds are the largest over the testbench
runs. The rows of the metal-only change come first.

| Target | Specification | lecco_prx, 136.08 MHz | lecco_prx, 155.52 MHz | lecco_prx_q512, 136.08 MHz | Checked by |
|---|---|---|---|---|---|
| key flag 0 | flag 7 and destination [31:28] = 1110, from key_wr_data[7] and [95:92] | in the RTL and in both layouts; both values in every testbench run that sends IPv4 keys | same layout | also from the copy of the newest record | testbench, sign-off equiv and rtl, planted faults |
| start | release 3.1's layout from 5b886fc, DEF and GDS digests as recorded | DEF 584371ca, GDS f3d8e6ea | same layout | DEF 4d5b88a2, GDS fb612b96 | make start (stops on a mismatch) |
| cells added, removed, moved, resized, fill included | 0 | 0, 0, 0, 0 | same layout | 0, 0, 0, 0 | sign-off frozen, goals |
| frozen check | ports, pins, pin order, outline, base layers, clock tree, Metal5, Via4, TopVia1, TopMetal1 kept | 10 of 10 items | 10 of 10 items | 10 of 10 items | sign-off frozen |
| nets routed again | at most the change list's nets | 16 of 16 | same layout | 19 of 19 | sign-off frozen, goals |
| masks | only Metal1 to Metal4 and Via1 to Via3 change | Metal2 to Metal4, Via1 to Via3 (Metal3 179.4 um2) | same layout | Metal2 to Metal4, Via1 to Via3 (Metal3 284.9 um2) | own check (mask list) |
| new pins, setup and hold | A_DIN[0] of u_key_ram5, and D of copy_key0[0] and copy_key1[0] in the derivative, with no new cell | A_DIN[0]: setup +3.945 ns at 6.430 ns, hold +1.254 ns slow, +0.466 ns fast | setup at 6.430 ns as given | A_DIN[0]: setup +5.255 ns, hold +0.958 / +0.400 ns; copies' D: hold +0.792 ns fast or more | change stage's pin report, sign-off slack |
| spare cells used | only those that the change list names | 6 of 315, islands i16 and i17 | same layout | 7 of 420, islands i18 and i21 | own check (spares) |
| setup slack, func | at least 0 | +1.142 ns | +0.224 ns | +1.028 ns | sign-off slack |
| hold slack, every corner | at least 0 | +0.070 ns | +0.070 ns | +0.075 ns | sign-off slack |
| uncertainty, port budgets | 0.22 / 0.4 / 0.6 ns setup, 0.05 ns hold; rx 7.0 / 2.4 ns at the pin; east 2.9 ns; AHB 10 ns | as specified, counted from named registers and widened by 4 ps (scan ports 0.3 ns) | as specified | as specified, with the derivative's own reference registers | sign-off sdc, slack |
| power at the workload | lecco_prx at most 13.0 and 14.4 mW; the derivative has no target | 11.69 mW | 12.78 mW | 12.08 mW | sign-off power, goals |
| lookup-engine pause at minimum IPv4 frames | lecco_prx 20 us; the derivative at least 40 us | 23.87 us | 23.86 us | 47.74 us | testbench, FIGURE pause_us, goal |
| per-lane skew over 34 rx lanes | at most 0.6 ns | 0.054 ns slow, 0.024 ns fast | same layout | 0.106 ns slow, 0.042 ns fast | own check (lane skew, hand-off parasitics) |
| rx_clk insertion and skew | at most 2.7 and 0.5 ns | 1.509 and 0.223 ns | same layout | 1.612 and 0.221 ns | own check (clock tree) |
| core_clk insertion and skew, registers, spare flops and SRAM clock pins | at most 2.7 and 0.7 ns | 2.095 and 0.581 ns | same layout | 1.998 and 0.519 ns | own check (clock tree) |
| commit or cancel after the last FCS byte, largest | at most 17 core cycles | 14 | 15 | 14 | testbench, bench_max_cmt_latency, goal |
| key interval with key_ready high, largest | 3 cycles with no cancelled slot between the keys, and one more for each cancelled slot | 3 with none; 6 with cancelled slots between, each within 3 plus their number | 3; 6, likewise | 3; 5, likewise | testbench, FIGURE key_interval and key_interval_skip, goal |
| one line word per core cycle | line rate, no stall | 279.9 frame bytes/us at full line load | 278.7 frame bytes/us | 279.9 frame bytes/us | testbench, test=workload |
| outline | lecco_prx: release 1.1's die; the derivative: release 3.0's die; both 51.5 to 52.5% utilization with the spares counted | 51.94%, 2,159,998 um2 | same layout | 52.13%, 2,996,939 um2 (2,447.04 x 1,224.72 um) | sign-off goals, own check (utilization) |
| spare cells | islands of one mix on a grid, every standard cell within 200 um of one | 21 islands, 6,020 um2, worst reach 196.5 um | same layout | 25 islands and 3 reserved, 8,027 um2, worst reach 199.0 um | own check (spares) |
| pins and pin order | lecco_prx: release 1.1's; the derivative: release 3.0's | equal to release 1.1's abstract | same layout | equal to release 3.0's abstract | own check (abstract), floorplan check |
| routing | no overflow, signals Metal2 to Metal5 | 0 router violations, 0 antenna violations | same layout | 0 router violations, 0 antenna violations | sign-off routing, antenna |
| static IR drop | at most 3% per rail | 0.166% | 0.190% | 0.135% | sign-off ir |
| grid current density | within the LEF's DC limits | worst wire 12.5%, worst via 5.7% | worst wire 15.0%, worst via 6.6% | worst wire 10.1%, worst via 4.5% | own check (current density) |
| SRAM macros | lecco_prx seven, at least 635,000 um2; the derivative six 512x32 and two 256x16, at least 1,018,000 um2 | 635,120 um2 | same | 1,018,942 um2 | sign-off goals, macros |
| cells | lecco_prx about 31,000 in the requirements, corrected to the placed count; the derivative 44,200 planned | 20,598 placed, 15,079 synthesized | same layout | 22,676 placed, 15,897 synthesized | sign-off size, placement |
| scan | full scan, every chain shifts | 8 chains (329, 127, 576 to 577 flops), 0 wrong bits | same layout | 8 chains (329, 127, 649 flops), 0 wrong bits | own check (scan flush) |
| control outputs after reset | never unknown | 0 unknown values | same netlist | 0 unknown values | own check (four-state) |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off drc, lvs |
| equivalence | the final netlist against the resynthesized release 3.2 RTL, and against the RTL | equiv in full; rtl in full but 25 CRC points on random cycles | same | equiv in full; rtl but 23 CRC points | sign-off equiv, rtl |
| hand-off views | GDS, LEF equal to release 3.1's, Liberty, netlist, SPEF, SDC, lane skew report | LEF equal byte for byte, Liberty within 0.0078 ns of the block | the 155.52 MHz hand-off SDC | LEF equal byte for byte, Liberty within 0.0094 ns of the block | make views, check-views, check-lef, sign-off rebuilt |
| hand-off SDC | within 0.001 ns of the project's constraints | every clock and port equal | every clock and port equal | every clock and port equal | own check (hand-off SDC) |
| sign-off, both modes, three corners | SIGNOFF PASS, frozen applied | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | sign-off |
| release | nothing open in sign-off | SIGNOFF PASS, 33 checks (at 22fba3f) | SIGNOFF PASS, 33 checks (at 22fba3f) | SIGNOFF PASS, 33 checks (at 22fba3f) | sign-off --release |
| release 3.1 | make release-rebuild COMMIT=5b886fc builds it and signs it off | SIGNOFF PASS, 31 checks (lock not applicable in the worktree), DEF 584371ca | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks, DEF 4d5b88a2 | release-rebuild (58 minutes) |

## Status

Closed: release 3.2. In run 029, a whole `make signoff` from a clean clone
(46 minutes on a 15-core machine at 8 threads), the start of both blocks
matched release 3.1's digests, the change stage applied both lists, every
own check passed on both blocks, and lecco_prx_q512 gave SIGNOFF PASS with
32 checks, the frozen check among them. lecco_prx's sign-off failed only
its faults check, whose release 1.0 patch no longer applied to the new key
extractor. With the patch carried over (8f31432, no layout input changed),
`make signoff-block` on the same build passed every own check again and
gave SIGNOFF PASS for lecco_prx (32 checks); lecco_prx_155's faults check
failed there because every planted fault's testbench build stopped in the
simulator's precompiled header on a nearly full disk, and its sign-off run
again alone gave SIGNOFF PASS (32 checks). `signoff run --release` at
22fba3f on that build gave SIGNOFF PASS for all three configurations (33
checks each, the lock, frozen and record among them, about 11 minutes
each), and `make bad-inputs` gave BAD INPUTS PASS for both blocks (17 bad
inputs each) and the mask list's three verdicts as expected. CI at 59d5ffb
passed its 15 steps in 16 minutes at 8 threads, and at 09789e4 in 19
minutes at 4 threads. `make release-rebuild COMMIT=5b886fc` built release
3.1 again in a worktree and gave SIGNOFF PASS for its three configurations
(31 checks each) and every own check, with the DEF and GDS digests of both
blocks equal to run 028's (58 minutes).
Release 3.1 and the earlier releases stay closed as recorded.

Open:
- The spare flops are clocked every cycle (0.33 mW of lecco_prx's clock
  power), and the islands hold no delay cell, so a change that feeds an
  SRAM input from a spare flop has no hold delay at hand. Both belong to
  the next release that changes the base layers.
- Sign-off's RTL check proves all but 25 compare points of lecco_prx and
  23 of the derivative, and rests those CRC register bits on random cycles;
  make check-crc-proof proves the CRC update equal to release 1.1's.
- The spare islands follow the grid, so some stand where the band holds
  little logic, and their flops take leaf buffers of their own there
  (lecco_prx's clock tree grew by 47 buffers in release 3.1). The worst
  reach is 196.5 and 199.0 um of 200, lecco_prx's grid rows are fitted to
  its floorplan, and in the flow from the RTL the derivative's island i08
  is moved by hand against the capture fence.
- lecco_prx's core_clk skew is 0.581 ns of the 0.7 ns limit.
- No core_clk register of lecco_prx lies within 2 ps of the mean clock
  arrival at both corners, so the port budgets that count from a named
  register are widened by 4 ps instead of 2. The scan_clk register is named
  by hand, because the one nearest the mean in the hand-off views'
  parasitics lies 33 ps from it in sign-off's extraction.
- Mutants that no test at the ports can see: in lecco_prx the verdict
  pointer's top bit and a counter clock gate held open in reset (18 of 20
  control mutants caught), in the derivative the same clock gate (19 of
  20); the configuration request without its reset is listed in
  doc/verification.rst, sections 5 and 9. Of the flag 0 mutants, flag 7
  stuck at 1 is not seen at the ports, since a key without IPv4 holds a
  zero destination; sign-off's rtl check catches it as a planted fault.
- The derivative's reader model checks the key interval only for the
  commit path's write timing (key and verdict on one edge, commits two or
  more edges apart), which RTL assertions check in every testbench run;
  with other timing the next key can start 4 cycles after the one before
  (doc/verification.rst, section 10.1).
- The testbench tells a derivative key sent from the copy of the newest
  record from one read from the SRAM at the ports alone, and leaves about
  8% of keys unclassed (doc/verification.rst, section 11.2).
- The hand-off SDC of each block names registers of its layout; a new
  layout needs `make handoff-sdc-references` (with `BLOCK=lecco_prx_q512`
  for the derivative).
- The testbench's clocks can share edges (doc/verification.rst, section 6).
- The rx_clk capture flops see 1.51 ns (lecco_prx) and 1.61 ns (the
  derivative) of clock insertion, not the 1 ns that the plan aimed at. The
  insertion, skew and lane targets are met.
- IR drop was computed with ideal supplies on the TopMetal1 straps, without a
  model of the chip's TopMetal2 grid; the current density check stops at
  TopVia1, and the straps' own current is a calculation
  (doc/integration.rst, section 3.4). DRC ran without the density rules,
  and the release runs also without the kit's extra rules (over 10,000
  cells), which run 029 ran.
- The derivative has no 155.52 MHz grade and no BIST of its macros.

## Building and testing

The project needs the installed sign-off command `signoff`, the four tools
named in [tools/README.rst](tools/README.rst) (synthesis, the router, the
simulator and the equivalence checker, with their versions and the step each
runs), Verilator, OpenROAD, KLayout, Yosys with ABC, and the IHP SG13G2 PDK
under `$PDK_ROOT`. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, coverage and mutant checks of lecco_prx at 136.08 MHz, the lock, design and testbench at 155.52 MHz and of lecco_prx_q512, the mutants of key flag 0 and their bad input, then lecco_prx's flow from the RTL through placement with the floorplan and spare checks and the spare check's failing runs, the equivalence proof, the early sign-off, the scan flush and four-state simulations of the placed netlist, the derivative's placement with its spare check, and last release 3.2's layouts of both blocks with sign-off's frozen check, the spare check and its failing runs, and the mask list with its bad inputs (about 16 minutes at 8 threads on a 15-core machine, at 59d5ffb) |
| `make`, `make signoff` | builds release 3.1's layouts of both blocks from 5b886fc in a worktree and checks their digests (`make start`), applies the change lists (`make final`), writes the hand-off views and pictures, runs each block's own checks, then the whole sign-off of lecco_prx at 136.08 and 155.52 MHz and of lecco_prx_q512, each with its current density (46 minutes in run 029 on a 15-core machine at 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make finish` | the flow from the RTL to GDS in build/pnr (lecco_prx at 6.430 ns, the derivative at 7.348 ns), for a release that changes the base layers |
| `make BLOCK=lecco_prx_q512 ...` | any target below for the derivative, in build/q512/ |
| `make release-rebuild COMMIT=...` | checks a release out in a worktree under build/releases/, runs its own make signoff there, and writes the digests of every block's routed DEF and GDS beside it |
| `make views`, `make handoff-views` | the hand-off views in build/views/, and the LEF and Liberty copied into views/ after a new layout |
| `make check-views`, `make check-handoff-sdc`, `make check-lef` | the Liberty views against the routed block, the hand-off SDC of each grade against the project's, and the abstract against release 1.1's |
| `make checks`, `make check-own-fail`, `make bad-inputs` | the project's own checks, each of them failing on its bad input, and the failing runs on the released layout with the mask list's |
| `make check-masks`, `make check-flag-mutants` | the changed GDS against release 3.1's, layer by layer (the mask list), and the mutants of the flag 0 expression on the simulator |
| `make change-picture` | the changed nets and spare islands of the metal-only change |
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
| views/ | the committed LEF abstract and Liberty views of both blocks (release 3.2's, whose abstracts equal release 3.1's), release 1.1's in views/1.1/ and release 3.0's abstract of lecco_prx_q512 in views/3.0/ |
| tools/ | tool command lines, the synthesis script and the tool versions |
| scripts/ | the project's own checks, the floorplan check, the view checks, the mask list, the CRC proof, the power breakdown and the slack histogram |
| signoff/ | the sign-off configurations of lecco_prx's two grades and of lecco_prx_q512, their shared parts, and the locked limits |
| model/ | Murphi models of the key queue and of the derivative's reader |
| runs/ | the run table and a record of each run that decided something |
| tests/ | the directed testbench, bad inputs for the checks, planted faults, the flag 0 mutants, and the scan and four-state testbenches |
