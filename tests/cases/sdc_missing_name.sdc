# ------------------------------------------------------------------------------
# sdc_missing_name.sdc : layout constraints naming a pin that does not exist
# ------------------------------------------------------------------------------
#
# make place FLOW_SDC=tests/cases/sdc_missing_name.sdc must stop at the floorplan.

source [file join [file dirname [info script]] .. .. constraints lecco_prx.flow.sdc]

# Stale exception left over from an older netlist, matching nothing now
set_false_path -hold -to [get_pins u_rx_capture.cap_stale_reg/D]
