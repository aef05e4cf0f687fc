# ------------------------------------------------------------------------------
# lecco_prx.common.toml : what both grades' sign-off configurations share
# ------------------------------------------------------------------------------

# Both grades judge one layout: the same files, macros, hand-off views and
# planted faults. Each grade's own file names its limits, its design file and
# the core period of its modes.

[vars]
layout = "build/final/finish.def"

[files]
synth = "build/synth/lecco_prx.v"
def   = "$layout"
gds   = "build/final/lecco_prx.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# Release 3.2 is release 3.1's routed layout with key flag 0 wired from spare
# cells on Metal1 to Metal4. The start is that layout as its commit builds it,
# checked against its recorded digests.
[frozen]
start  = "build/final/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "a change in the metal and via masks below Metal5 alone, with every cell, pin and supply strap of release 3.1 in place"

# No cell moves, changes or comes and goes, fill included, and no net is
# routed again but the 16 of flow/changes/lecco_prx.tsv.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Committed by make handoff-views from the final layout
[[rebuilt]]
committed = "views/lecco_prx.lef"
built     = "build/views/lecco_prx.lef"

[[rebuilt]]
committed = "views/lecco_prx_slow.lib"
built     = "build/views/lecco_prx_slow.lib"

[[rebuilt]]
committed = "views/lecco_prx_fast.lib"
built     = "build/views/lecco_prx_fast.lib"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/key_read_early.patch"
fails = "bench:run/test=pause,seed=5"

# Release 1.0's key extractor, which leaves key flag 1 at zero
[[fault]]
patch = "tests/cases/faults/release_rtl.patch"
fails = "bench"

# Mutants of the fragment flag's own logic, which the random draw of the
# mutant check need not take
[[fault]]
patch = "tests/cases/faults/fragment_mf_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/fragment_offset_low_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/fragment_df_counted.patch"
fails = "bench"

# Key flag 0 at zero, as release 3.1 had it
[[fault]]
patch = "tests/cases/faults/multicast_constant.patch"
fails = "bench:run/test=headers,seed=2"

# Key flag 0 without destination bit 28, so that 240.0.0.0/4 counts as multicast
[[fault]]
patch = "tests/cases/faults/multicast_bit28_ignored.patch"
fails = "bench:run/test=headers,seed=2"

# Key flag 0 without flag 7. No key at the ports changes, since a key without
# IPv4 holds a zero destination, but the netlist differs from this RTL.
[[fault]]
patch = "tests/cases/faults/multicast_flag7_ignored.patch"
fails = "rtl"
# ------------------------------------------------------------------------------
# Directed testbench
# ------------------------------------------------------------------------------

# Runs in the mutant and coverage checks beside the main testbench
[[extra_bench]]
top       = "lecco_prx_extra_tb"
files     = ["tests/bench/lecco_prx_extra_tb.sv"]
inc       = ["tb", "tests/bench"]
plusargs  = ["+test=frames +seed=21", "+test=host +seed=22", "+test=sequence +seed=23"]
timescale = "1ns/1ps"
