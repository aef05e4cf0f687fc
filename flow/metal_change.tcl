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
set left_nets {}
set joined_nets {}
set new_pins {}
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
        lappend left_nets $leaves
    }

    set target [$block findNet $joins]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $joins]
        $target setSigType SIGNAL
    }
    $iterm connect $target
    lappend joined_nets $joins
    lappend new_pins $iterm
    incr rows
}
close $handle

set left_nets [lsort -unique $left_nets]
set joined_nets [lsort -unique $joined_nets]
set changed_nets [lsort -unique [concat $left_nets $joined_nets]]

# A joined net that the start routes keeps its wiring and gains a branch. Every
# other changed net is routed whole.
set tapped_nets {}
foreach name $joined_nets {
    if {$name ni $left_nets && [[$block findNet $name] getWire] ne "NULL"} { lappend tapped_nets $name }
}
puts "metal_change: $rows rows, [llength $changed_nets] nets changed, [llength $tapped_nets] of them tapped"

foreach {file names} [list nets $changed_nets joined $joined_nets tapped $tapped_nets] {
    set handle [open $build_dir/metal_change.$file w]
    puts $handle [join $names \n]
    close $handle
}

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
proc wire_to_special {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            lassign [via_offset $via] dx dy
            odb::dbSBox_create $special $via [expr {[$::shape xMin] - $dx}] [expr {[$::shape yMin] - $dy}] NONE
        } else {
            odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
                [$::shape xMax] [$::shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed_nets || [$net getWire] eq "NULL"} continue
    wire_to_special $net
    $net setSpecial
    incr held
}
puts "metal_change: $held nets held as special wiring"

# A tapped net keeps its wiring, which the router leaves in place while it
# adds the branch to the new pins.

# A net routed whole must hold no wire above the change's top layer, whose
# masks stay as they are.
set top_level [[[ord::get_db_tech] findLayer $change_max_layer] getRoutingLevel]
foreach name $changed_nets {
    if {$name in $tapped_nets} continue
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            error "metal_change: $name is routed on [$layer getName] in the start, above $change_max_layer"
        }
    }
    odb::dbWire_destroy $wire
}

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

# The router rips up a net whose wiring lies above its top layer, so it may
# use the layer above the change and the cut layer below that, which
# obstructions close everywhere but within 1 um of the tapped nets' own shapes
# there. With 0.3 um the router still tore up tapped wiring at the spacing to
# the obstruction. Global routing stays below them.
set above [[ord::get_db_tech] findRoutingLayer [expr {$top_level + 1}]]
set above_cut [$above getLowerLayer]
set margins [dict create [$above getName] [dbu 1.0] [$above_cut getName] [dbu 1.0]]
set holes [dict create [$above getName] {} [$above_cut getName] {}]
proc add_hole {layer x0 y0 x1 y1} {
    if {![dict exists $::margins [$layer getName]]} return
    set margin [dict get $::margins [$layer getName]]
    dict lappend ::holes [$layer getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
foreach name $tapped_nets {
    $iterator begin [[$block findNet $name] getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            add_hole [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [via_offset $via] dx dy
        set x [expr {[$shape xMin] - $dx}]
        set y [expr {[$shape yMin] - $dy}]
        foreach box [$via getBoxes] {
            add_hole [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

set die [$block getDieArea]
set obstructions {}
dict for {layer_name layer_holes} $holes {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set cuts [lsort -integer -unique [concat [$die yMin] [$die yMax] [lmap hole $layer_holes { lindex $hole 1 }] \
        [lmap hole $layer_holes { lindex $hole 3 }]]]
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set x [$die xMin]
        foreach hole [lsort -integer -index 0 $layer_holes] {
            lassign $hole x0 y0 x1 y1
            if {$y1 <= $low || $y0 >= $high} continue
            if {$x0 > $x} { lappend obstructions [odb::dbObstruction_create $block $layer $x $low $x0 $high] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} { lappend obstructions [odb::dbObstruction_create $block $layer $x $low [$die xMax] $high] }
    }
    puts "metal_change: $layer_name closed by obstructions but at [llength $layer_holes] tapped shapes"
}

set_routing_layers -signal $min_layer-$change_max_layer
global_route -congestion_report_file $build_dir/metal_change.congestion.rpt -allow_congestion -verbose
detailed_route -bottom_routing_layer $min_layer -top_routing_layer [$above getName] \
    -output_drc $build_dir/metal_change_drc.rpt -verbose 1
check_antennas -report_file $build_dir/metal_change.antenna.rpt

# Only the changed nets' entries leave this session. Held shapes and the
# obstructions come off first, since DEF cannot write a special wire of odd
# width, such as a router patch.
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $build_dir/metal_change.routed.def
