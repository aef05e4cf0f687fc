.. ===========================================================================
.. 009-eco-fragment.rst : release 1.1 fragment flag ECO, first whole run
.. ===========================================================================

======================================================
Run 009: the fragment flag ECO on release 1.0's layout
======================================================

1 Result
========

make signoff THREADS=8 SIGNOFF_FLAGS=--record was run in a fresh clone of
commit 10596b7 with an empty build folder. It rebuilt release 1.0 from its
unchanged sources, ran release 1.0's own checks and sign-off, and then the
ECO stages, the ECO's views and own checks and the sign-off of
signoff/lecco_prx_eco.toml, in 37 minutes. Release 1.0 gave SIGNOFF PASS
with the figures of run 008, byte for byte the same layout. The ECO failed
one check only, the planted faults.

::

    SIGNOFF PASS lecco_prx: 31 passed; not applicable: frozen, levels, record

    PASS  equiv        6 of 6 items passed, 86 s
    PASS  frozen       7 of 7 items passed, 98 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 10 changes
    PASS  slack        39 of 39 items passed, 121 s
    PASS  bench        18 of 18 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 385 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  goals        6 of 6 items passed, 0 s
            note: cells_added = 197, with no bound
            note: nets_rerouted = 535, with no bound
    FAIL  faults       3 of 4 items passed, 63 s
            fail fragment_df_counted: no item of bench went from pass to fail
    SIGNOFF FAIL lecco_prx_eco (not signed off): 31 passed; failed: faults

The fault that passed was wrong, not the testbench. Its patch widened the
offset term to header byte 6 bits [5:0], which adds MF, already in the
condition, instead of DF (bit 6), so the "mutant" equalled the design. The
patch now widens the term to bits [6:0]. The sign-off figure cells_added
leaves fill out and equals the project's own count, so it now carries the
bound of 200 itself.

The own checks passed on the ECO layout in the same make call::

    PASS eco_cells: 197 logic cells added of at most 200, none moved
    CHECK LANE_SKEW PASS         spread 0.051 ns slow, 0.026 ns fast
    CHECK CLOCK_TREE PASS        rx_clk 1.541 / 0.211 ns, core_clk 1.986 / 0.516 ns (slow)
    CHECK UTILIZATION PASS       52.11% of 2.0257 mm2 core, within 51.5 to 52.5
    SCAN FLUSH PASS              8 chains, chain 5 578 flops
    XCHECK PASS                  netlist and RTL of the patched copy
    PASS models: every judged port within 0.020 ns of the block
    PASS constraints: every slack within 0.001 ns of the project's
    CURRENT DENSITY PASS         worst VDD Metal1 rail 42.0 uA (9.6%)

.. image:: 009-eco-cells.png

The picture shows the 197 added cells in red among release 1.0's cells, in
a window of 799 x 439 um round them, below the northern band SRAM.

2 Figures
=========

The table compares the ECO layout with release 1.0's, both from this run.

=============================  ==============  ==============
Figure                         release 1.0     release 1.1
=============================  ==============  ==============
setup slack, slow (ns)         +0.705          +0.381
hold slack, fast (ns)          +0.065          +0.066
placed cells                   21,234          21,430
cell area (um2)                418,081         420,507
utilization (%)                51.99           52.11
wire length (um)               1,719,902       1,766,070
power at the workload (mW)     15.67           15.64
IR drop (%)                    0.148           0.148
core_clk insertion, skew (ns)  1.949, 0.480    1.986, 0.516
chain 5 (flops)                568             578
=============================  ==============  ==============

Setup moved by 0.32 ns on release 1.0's own paths. The worst path now runs
from off_header[0] through the offset stage's word-select lines to
cut_words[30]. The new byte-7 select hangs eight more loads on each of those
lines, which release 1.0 drives through buffer trees with no margin to
spare. Eighteen buffers placed by the drivers of the critical lines carry
the new loads, and without them the run's earlier trials read +0.062 ns.
More buffers would exceed the 200 cells. The workload power fell by 0.03 mW
because the patched testbench sends other bytes. The IR drop is the same to
the third place.

The 197 cells are 175 from the new synthesis's cones (10 scan flops, 165
gates), 18 shield buffers, 3 buffers of the electrical repair and one delay
cell for hold at the key SRAM's input. One tie cell was removed and no
release cell was resized or moved. Sign-off counts 535 nets rerouted.

3 Trials
========

The ECO stage was written and judged on its own database, with
``signoff run --only`` on the slack, equivalence and frozen checks, before
this run. Each trial changed what the failing paths showed.

- The first cone transfer paired nets of the two syntheses by their gates.
  Synthesis had restructured 2,038 unchanged endpoints, so nets are now
  paired by their values over 8,192 random patterns.
- Taking the cone's inputs by the old synthesis's driver names failed
  equivalence on cut_has[7] and record_fragment: repair in release 1.0 kept
  some gate names on the complement of their old net (83 of 9,769 gates).
  Inputs are now found by their values in the routed netlist itself.
- Hold repair with release 1.0's margin of 0.03 ns padded over a hundred of
  release 1.0's own scan links, which sit within that margin in the flow's
  view and 0.065 ns clear at sign-off. The repair now mends only the ends
  that miss.
- A new flop hooked to the root of its gated clock saw 0.7 ns less
  insertion than its neighbours and cost 0.54 ns of setup. Each new flop now
  takes the leaf of the nearest register on its own gated clock, among leaves
  under the fanout limit.
- The key SRAM's new input read +0.014 ns of hold in the flow and -0.013 ns
  at sign-off. The changed ends are now padded to 0.1 ns on the extracted
  wires after the first route, which added one delay cell.
- record_fragment missed setup by up to 3.5 ns while its cone took the
  select line cut_shift from a copy six buffers deep, slow because release
  1.0 needed no speed there. Gates whose signal the layout carries only two
  or more buffers deep are now copied, and each input takes the earliest
  copy whose release 1.0 paths keep 1 ns of slack.
- With the earliest copies the critical roots of the word-select lines took
  the new loads, and release 1.0's paths fell to +0.062 ns. The shield
  buffers raised that to +0.381 ns.

4 Router
========

The insertion routed 424 nets incrementally. The detailed router started
with 159 violations and had 3 after its second pass. Between one and seven
stayed for thirteen passes, and the sixteenth pass ended with none. The repair round's route found none. The
antenna check found no violation after either route, and no release 1.0 net
outside the change was reported broken.

5 Not run or open
=================

- The mutant check's default draw took no mutant from the new flag logic.
  Three mutants of it stand as planted faults instead, and one of them was
  wrong in this run.
- make check-own-fail and make check-eco-own-fail were not part of this run.
- DRC ran without the kit's density rules, as for release 1.0.
