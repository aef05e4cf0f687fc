# ------------------------------------------------------------------------------
# lecco_prx.toml : sign-off configuration of lecco_prx, the 136.08 MHz grade
# ------------------------------------------------------------------------------

include = ["signoff/lecco_prx.limits.toml", "signoff/lecco_prx.shared.toml", "signoff/lecco_prx.common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the grade's core period from CORE_PERIOD, and with
# PORT_REFERENCES the port budgets count from the registers named for them.

[[mode]]
name = "func"
sdc  = ["constraints/lecco_prx.func.sdc"]
vars = { CORE_PERIOD = "7.348", PORT_REFERENCES = "1" }

[[mode]]
name = "shift"
sdc  = ["constraints/lecco_prx.shift.sdc"]
vars = { CORE_PERIOD = "7.348", PORT_REFERENCES = "1" }

# ------------------------------------------------------------------------------
# Goals of the grade
# ------------------------------------------------------------------------------

# Release 2.1: at most 85% of release 2.0's 15.32 mW on the testbench
# workload at the typical corner.
[[goal]]
figure = "power_mw"
max    = 13.0
