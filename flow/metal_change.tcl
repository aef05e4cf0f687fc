# ------------------------------------------------------------------------------
# metal_change.tcl : rewire spare cells on a routed start, in metal only
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set start_def   $::env(START_DEF)
set change_list $::env(CHANGE_LIST)

read_def $start_def
set block [block]

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

# Each row moves one pin from the net it leaves (or from no net) to the net it
# joins, which is created when the start has no net of that name. A row whose
# pin is not on the named net stops the stage, since the list then describes
# another layout.
set changed_nets {}
set joined_nets {}
set handle [open $change_list]
set rows 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} {
        error "metal_change: row '$line' has [llength $fields] fields, not island, cell, pin, leaves, joins"
    }
    lassign $fields island cell pin leaves joins
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "metal_change: no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_change: $cell has no pin $pin" }
    if {$island ne "-" && ![string match spare_${island}_* $cell]} {
        error "metal_change: $cell is not a spare cell of island $island"
    }
    if {$island eq "-" && [string match spare_* $cell]} {
        error "metal_change: spare cell $cell is named without its island"
    }

    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$current ne $leaves} {
        error "metal_change: $cell/$pin is on $current, not on $leaves"
    }
    if {$net ne "NULL"} {
        $iterm disconnect
        lappend changed_nets $leaves
    }

    set target [$block findNet $joins]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $joins]
        $target setSigType SIGNAL
    }
    $iterm connect $target
    lappend changed_nets $joins
    lappend joined_nets $joins
    incr rows
}
close $handle
set changed_nets [lsort -unique $changed_nets]
puts "metal_change: $rows rows, [llength $changed_nets] nets changed"

set handle [open $build_dir/metal_change.nets w]
puts $handle [join $changed_nets \n]
close $handle
set handle [open $build_dir/metal_change.joined w]
puts $handle [join [lsort -unique $joined_nets] \n]
close $handle

# ------------------------------------------------------------------------------
# Hold every other net
# ------------------------------------------------------------------------------

# An incremental route moves neighbouring wires and clock trunks whatever their
# wire type, so every net that the list does not name becomes a special net
# whose shapes the router must leave alone. The DEF that leaves this stage
# takes only the changed nets' wiring from this session.
set via_origin {}
proc via_offset {via} {
    if {![dict exists $::via_origin [$via getName]]} {
        set xmin {}; set ymin {}
        foreach box [$via getBoxes] {
            lappend xmin [$box xMin]
            lappend ymin [$box yMin]
        }
        dict set ::via_origin [$via getName] [list [tcl::mathfunc::min {*}$xmin] [tcl::mathfunc::min {*}$ymin]]
    }
    dict get $::via_origin [$via getName]
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed_nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [via_offset $via] dx dy
            odb::dbSBox_create $special $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_change: $held nets held as special wiring"

foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

# Metal5 and above keep their masks.
set_routing_layers -signal $min_layer-$change_max_layer
global_route -congestion_report_file $build_dir/metal_change.congestion.rpt -allow_congestion -verbose
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $change_max_layer \
    -output_drc $build_dir/metal_change_drc.rpt -verbose 1
check_antennas -report_file $build_dir/metal_change.antenna.rpt

# Only the changed nets' entries leave this session. The held nets' shapes
# come off first, since DEF cannot write a special wire of odd width, such as
# a router patch.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $build_dir/metal_change.routed.def
