# ------------------------------------------------------------------------------
# global_place.tcl : first global placement and key read flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/floorplan.odb
read_constraints

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

# ------------------------------------------------------------------------------
# Key read flops
# ------------------------------------------------------------------------------

# Each key read flop goes in the first row in front of the SRAM data pin that
# drives it, before the chains are stitched by location, and stays there.
if {$read_flops_at_pins} {
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set read_flops [key_read_flops]
    foreach entry $read_flops {
        lassign $entry flop sram iterm
        set box [$sram getBBox]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - [dbu $macro_halo] - $row_height}]
        } else {
            set y [expr {[$box yMax] + [dbu $macro_halo]}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
    }
    puts "global_place: [llength $read_flops] key read flops in front of their SRAM data pins"
}

save_stage global_place
