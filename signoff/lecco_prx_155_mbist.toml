# ------------------------------------------------------------------------------
# lecco_prx_155_mbist.toml : power and IR drop of lecco_prx_155 in a self-test run
# ------------------------------------------------------------------------------

# The configuration of lecco_prx_155 at 155.52 MHz, with its power taken from the
# testbench's memory self-test instead of the workload: from the START write
# to DONE, with every macro active each cycle. Run for the power and ir
# checks alone; the power goal holds at the workload.
include = ["signoff/lecco_prx_155.toml"]

[power]
workload = "test=registers,seed=7,mbist=run"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_end_ns"
