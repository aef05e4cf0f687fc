# ------------------------------------------------------------------------------
# place.tcl : scan stitching, port buffers, tie-offs, repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/spares.odb
read_constraints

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
if {$read_flops_at_pins} {
    foreach entry [key_read_flops] {
        [lindex $entry 0] setPlacementStatus FIRM
    }
}
puts "place: [llength $north_buffers] north port buffers held below their pins"
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

# ------------------------------------------------------------------------------
# SRAM tie-offs
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell of each value for the whole block, and repair
# would give every constant SRAM pin a tie cell of its own (1,682 in
# lecco_prx). The constant pins of one SRAM bit lie within about 15 um, so
# they share a tie cell in the first row in front of them instead. Held
# against repair, which would split them again.
set tie_masters {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set shared_ties 0
set tied_pins 0
foreach tie [[block] getInsts] {
    set master [[$tie getMaster] getName]
    if {![dict exists $tie_masters $master] || [string match spare_* [$tie getName]]} continue
    set tie_net [[$tie findITerm [dict get $tie_masters $master]] getNet]
    if {$tie_net eq "NULL"} continue

    set by_sram [dict create]
    foreach iterm [$tie_net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend by_sram [$iterm getInst] $iterm
    }
    dict for {sram iterms} $by_sram {
        set box [$sram getBBox]
        set keyed [lmap iterm $iterms {
            set pin [$iterm getBBox]
            list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}] $iterm
        }]
        set groups {}
        set group {}
        foreach item [lsort -integer -index 0 $keyed] {
            lassign $item x south
            if {[llength $group] > 0} {
                lassign [lindex $group 0] first_x first_south
                if {[llength $group] >= $tie_fanout || $x - $first_x > [dbu $tie_span] || $south != $first_south} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $item
        }
        if {[llength $group] > 0} { lappend groups $group }

        foreach group $groups {
            set name "tie_[incr shared_ties]"
            set cell [odb::dbInst_create [block] [$tie getMaster] $name]
            set net [odb::dbNet_create [block] ${name}_net]
            [$cell findITerm [dict get $tie_masters $master]] connect $net
            set x_sum 0
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
                set x_sum [expr {$x_sum + [lindex $item 0]}]
                incr tied_pins
            }
            set x [expr {$x_sum / [llength $group] - [[$cell getMaster] getWidth] / 2}]
            if {[lindex $group 0 1]} {
                set y [expr {[$box yMin] - [dbu $macro_halo] - $row_height}]
            } else {
                set y [expr {[$box yMax] + [dbu $macro_halo]}]
            }
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}
puts "place: $tied_pins constant SRAM pins on $shared_ties shared tie cells"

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
