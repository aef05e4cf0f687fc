# ------------------------------------------------------------------------------
# lecco_prx_q512.toml : sign-off configuration of lecco_prx_q512
# ------------------------------------------------------------------------------

include = ["signoff/lecco_prx_q512.limits.toml", "signoff/lecco_prx.shared.toml"]
design  = "design_q512.json"

[vars]
layout = "build/q512/final/finish.def"

[files]
synth = "build/q512/synth/lecco_prx_q512.v"
def   = "$layout"
gds   = "build/q512/final/lecco_prx_q512.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# Release 3.2 is release 3.1's routed layout with key flag 0 wired from spare
# cells on Metal1 to Metal4. The start is that layout as its commit builds it,
# checked against its recorded digests.
[frozen]
start  = "build/q512/final/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "a change in the metal and via masks below Metal5 alone, with every cell, pin and supply strap of release 3.1 in place"

# No cell moves, changes or comes and goes, fill included, and no net is
# routed again but the 19 of flow/changes/lecco_prx_q512.tsv.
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
max    = 19

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# KEY_READ_CYCLES gives the key macros' two-cycle read to the constraints,
# and with PORT_REFERENCES the port budgets count from the registers that
# PORT_REFERENCE_PINS names for this layout.

[[mode]]
name = "func"
sdc  = ["constraints/lecco_prx.func.sdc"]
vars = { CORE_PERIOD = "7.348", PORT_REFERENCES = "1", KEY_READ_CYCLES = "2", PORT_REFERENCE_PINS = "lecco_prx_q512.reference_pins.sdc" }

[[mode]]
name = "shift"
sdc  = ["constraints/lecco_prx.shift.sdc"]
vars = { CORE_PERIOD = "7.348", PORT_REFERENCES = "1", KEY_READ_CYCLES = "2", PORT_REFERENCE_PINS = "lecco_prx_q512.reference_pins.sdc" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The key macro's own model gives unknown data in the cycle after a read,
# so that a load of the read flops on the first edge fails the testbench.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Committed by make BLOCK=lecco_prx_q512 handoff-views from the final layout
[[rebuilt]]
committed = "views/lecco_prx_q512.lef"
built     = "build/q512/views/lecco_prx_q512.lef"

[[rebuilt]]
committed = "views/lecco_prx_q512_slow.lib"
built     = "build/q512/views/lecco_prx_q512_slow.lib"

[[rebuilt]]
committed = "views/lecco_prx_q512_fast.lib"
built     = "build/q512/views/lecco_prx_q512_fast.lib"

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

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# The key read flops loaded on the first edge after their read
[[fault]]
patch = "tests/cases/faults/q512_early_load.patch"
fails = "bench"

# The copy of the newest key record with one entry, whose next key starts a
# cycle late when it was written while the key bus sent from the copy
[[fault]]
patch = "tests/cases/faults/q512_single_copy.patch"
fails = "bench:run/test=pause,seed=5"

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

# Copies of the newest key record with bit 0 held at zero
[[fault]]
patch = "tests/cases/faults/q512_copy_bit0_zero.patch"
fails = "bench:run/test=headers,seed=2"
