# ------------------------------------------------------------------------------
# lecco_prx_q512.toml : sign-off configuration of lecco_prx_q512
# ------------------------------------------------------------------------------

include = ["signoff/lecco_prx_q512.limits.toml", "signoff/lecco_prx.shared.toml"]
design  = "design_q512.json"

[vars]
layout = "build/q512/pnr/finish.def"

[files]
synth = "build/q512/synth/lecco_prx_q512.v"
def   = "$layout"
gds   = "build/q512/pnr/lecco_prx_q512.gds"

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

# Memory defects and a controller fault, each of which the self-test run
# must report as a failing read

# A 512-word key macro cell stuck at 0 (word 0x137, bit 11)
[[fault]]
patch = "tests/cases/faults/mbist_q512_stuck_at_0.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A 512-word key macro cell stuck at 1 (word 0x0C4, bit 26)
[[fault]]
patch = "tests/cases/faults/mbist_q512_stuck_at_1.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A 512-word key macro cell that cannot rise (word 0x05B, bit 3)
[[fault]]
patch = "tests/cases/faults/mbist_q512_transition.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# Address 0x1A6 also reaching key word 0x0A6
[[fault]]
patch = "tests/cases/faults/mbist_q512_address_decoder.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A rising bit 6 of word 0x140 clearing bit 6 of word 0x141, which only the
# down element M4 finds
[[fault]]
patch = "tests/cases/faults/mbist_q512_coupling_down.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# Bit 16 of word 0x19D following bit 0, which only background 0x0000FFFF finds
[[fault]]
patch = "tests/cases/faults/mbist_q512_bit_coupling.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# Port B read bit 21 of every key macro stuck at 0
[[fault]]
patch = "tests/cases/faults/mbist_read_bit_stuck.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A verdict macro cell above bit 0 stuck at 1 (slot 452, bit 9)
[[fault]]
patch = "tests/cases/faults/mbist_verdict_cell.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A 512-word key macro cell in the upper half stuck at 1 (word 0x1D3, bit 17)
[[fault]]
patch = "tests/cases/faults/mbist_q512_upper_half.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# An odd verdict macro cell stuck at 0 (word 0x4D, bit 12)
[[fault]]
patch = "tests/cases/faults/mbist_q512_odd_verdict.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"

# A controller that skips element M3
[[fault]]
patch = "tests/cases/faults/mbist_element_skipped.patch"
fails = "bench:run/test=registers,seed=7,mbist=run"
