# ------------------------------------------------------------------------------
# sdc_unconstrained.sdc : layout constraints with an output left untimed
# ------------------------------------------------------------------------------
#
# make place FLOW_SDC=tests/cases/sdc_unconstrained.sdc must stop at placement.

source [file join [file dirname [info script]] .. .. constraints lecco_prx.flow.sdc]

# key_last loses its budget, so its register-to-port path is untimed
unset_output_delay -clock core_clk [get_ports key_last]
