# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/floorplan.odb
read_constraints

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

check_constraints
report_stage place
save_stage place
write_verilog $build_dir/place.v
