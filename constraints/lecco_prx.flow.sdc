# ------------------------------------------------------------------------------
# lecco_prx.flow.sdc : layout constraints, both modes at once
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] lecco_prx.func.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The layout times functional and shift paths together: the scan enable is
# left free, so the scan data pins get setup and hold repair on the
# functional trees, which shift mode also uses behind the root muxes.
unset_case_analysis [get_ports scan_en]

set scan_enable_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_enable_clock -max 2.9 [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0.0 [get_ports scan_en]
