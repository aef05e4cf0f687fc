# ------------------------------------------------------------------------------
# lecco_prx.common.toml : what both grades' sign-off configurations share
# ------------------------------------------------------------------------------

# Both grades judge one layout: the same files, macros, hand-off views and
# planted faults. Each grade's own file names its limits, its design file and
# the core period of its modes.

[vars]
layout = "build/pnr/finish.def"

[files]
synth = "build/synth/lecco_prx.v"
def   = "$layout"
gds   = "build/pnr/lecco_prx.gds"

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

# Memory defects and a controller fault, each of which the self-test run
# must report as a failing read

# A key macro cell stuck at 0 (word 0x37, bit 11)
[[fault]]
patch = "tests/cases/faults/mbist_stuck_at_0.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A key macro cell stuck at 1 (word 0xC4, bit 26)
[[fault]]
patch = "tests/cases/faults/mbist_stuck_at_1.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A key macro cell that cannot rise (word 0x5B, bit 3)
[[fault]]
patch = "tests/cases/faults/mbist_transition.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# Address 0xA6 also reaching key word 0x26
[[fault]]
patch = "tests/cases/faults/mbist_address_decoder.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A rising bit 6 of word 0x40 clearing bit 6 of word 0x41, which only the
# down element M4 finds
[[fault]]
patch = "tests/cases/faults/mbist_coupling_down.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# Bit 16 of word 0x9D following bit 0, which only background 0x0000FFFF finds
[[fault]]
patch = "tests/cases/faults/mbist_bit_coupling.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# Port B read bit 21 of every key macro stuck at 0
[[fault]]
patch = "tests/cases/faults/mbist_read_bit_stuck.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A verdict macro cell above bit 0 stuck at 1 (word 0xE2, bit 9)
[[fault]]
patch = "tests/cases/faults/mbist_verdict_cell.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A controller that skips element M3
[[fault]]
patch = "tests/cases/faults/mbist_element_skipped.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"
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
