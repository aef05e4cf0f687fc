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

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

# ------------------------------------------------------------------------------
# Key read flops
# ------------------------------------------------------------------------------

# Each key read flop goes in the first row in front of the SRAM data pin that
# drives it, before the chains are stitched by location, and stays there.
set read_flops {}
if {$read_flops_at_pins} {
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    foreach sram [instances_of $key_master] {
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
            set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
            if {[llength $loads] != 1} {
                error "place: [$sram getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one read flop"
            }
            set flop [lindex $loads 0]
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - [dbu $macro_halo] - $row_height}]
            } else {
                set y [expr {[$box yMax] + [dbu $macro_halo]}]
            }
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            lappend read_flops $flop
        }
    }
    puts "place: [llength $read_flops] key read flops in front of their SRAM data pins"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Timing repair at global route once took core_rst_n's buffer away and hung
# the reset synchronizers on the port itself. Each port net keeps its one
# buffer from here on.
set held_ports 0
set north_buffers {}
set die_top [[[block] getDieArea] yMax]
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held_ports
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == $die_top} { lappend north_buffers [list $buffer [expr {([$box xMin] + [$box xMax]) / 2}]] }
}
puts "place: $held_ports port nets held with their buffers"

# The north ports' buffers go below their pins and stay there. Placed by
# their loads, the scan ports' buffers ended up to 800 um from the pins, and
# the timing models then missed the long port wires by over 20 ps.
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
foreach entry $north_buffers {
    lassign $entry buffer pin_x
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$pin_x - $width / 2}] [expr {[$core yMax] - $row_height}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
foreach entry $north_buffers {
    [lindex $entry 0] setPlacementStatus FIRM
}
foreach flop $read_flops {
    $flop setPlacementStatus FIRM
}
puts "place: [llength $north_buffers] north port buffers held below their pins"
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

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
