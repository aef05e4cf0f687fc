# ------------------------------------------------------------------------------
# lecco_prx_155.toml : sign-off configuration of lecco_prx, the 155.52 MHz grade
# ------------------------------------------------------------------------------

include = ["signoff/lecco_prx_155.limits.toml", "signoff/lecco_prx.shared.toml", "signoff/lecco_prx.common.toml"]
name    = "lecco_prx_155"
design  = "design_155.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the grade's core period from CORE_PERIOD, and with
# PORT_REFERENCES the port budgets count from the registers named for them.

[[mode]]
name = "func"
sdc  = ["constraints/lecco_prx.func.sdc"]
vars = { CORE_PERIOD = "6.430", PORT_REFERENCES = "1" }

[[mode]]
name = "shift"
sdc  = ["constraints/lecco_prx.shift.sdc"]
vars = { CORE_PERIOD = "6.430", PORT_REFERENCES = "1" }

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

# Release 2.1: at most 85% of release 2.0's 16.96 mW on the testbench
# workload at the typical corner.
[[goal]]
figure = "power_mw"
max    = 14.4
