# ------------------------------------------------------------------------------
# exception_unmatched.sdc : functional constraints with an exception reaching nothing
# ------------------------------------------------------------------------------
#
# make exception-endpoints FUNC_SDC=tests/cases/exception_unmatched.sdc must fail.

source [file join [file dirname [info script]] .. .. constraints lecco_prx.func.sdc]

# No path runs from hclk straight into rx_clk
set_false_path -from [get_clocks hclk] -to [get_clocks rx_clk]
