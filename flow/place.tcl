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

# Timing repair at global route once took core_rst_n's buffer away and hung
# the reset synchronizers on the port itself. Each port net keeps its one
# buffer from here on.
set held_ports 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    if {![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held_ports
}
puts "place: $held_ports port nets held with their buffers"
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
