# ------------------------------------------------------------------------------
# spares.tcl : spare-cell islands over the placed logic
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/global_place.odb
read_constraints

# ------------------------------------------------------------------------------
# Band and obstacles
# ------------------------------------------------------------------------------

set core        [[block] getCoreArea]
set halo        [dbu $macro_halo]
set row_height  [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width  [[[lindex [[block] getRows] 0] getSite] getWidth]

# The band lies between the halos of the south and north macro rows.
set band_ly [$core yMin]
set band_uy [$core yMax]
set obstacles {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} { set band_ly [expr {max($band_ly, [$box yMax] + $halo)}] }
    if {[$box yMax] == [$core yMax]} { set band_uy [expr {min($band_uy, [$box yMin] - $halo)}] }
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Fences and keep-outs hold no island. The north channel's soft blockage is
# kept apart for its own island.
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channel ""
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft] && [$box yMax] == [$core yMax]} {
        set channel $corners
    } else {
        lappend obstacles $corners
    }
}
if {$read_flops_at_pins} {
    foreach entry [key_read_flops] {
        set flop [lindex $entry 0]
        lassign [$flop getLocation] x y
        lappend obstacles [list $x $y [expr {$x + [[$flop getMaster] getWidth]}] [expr {$y + $row_height}]]
    }
}

puts [format "spares: band %.2f to %.2f um, %d obstacles" [microns $band_ly] [microns $band_uy] [llength $obstacles]]

# ------------------------------------------------------------------------------
# Nets of the spare flops
# ------------------------------------------------------------------------------

# Ungated core_clk and the core's synchronized reset are the nets that most
# core_clk registers take straight from their source. The island's clock
# gate takes the first.
set clock_count [dict create]
set reset_count [dict create]
foreach inst [[block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[clock_domain $inst] ne "core_clk"} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL"} { dict incr reset_count [$reset getName] }
    set clock [[$inst findITerm CLK] getNet]
    set driver [net_driver $clock]
    if {$driver ne "NULL" && [string match *gcp* [[[$driver getInst] getMaster] getName]]} continue
    dict incr clock_count [$clock getName]
}
proc most_used {counts} {
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}
set clock_net   [[block] findNet [most_used $clock_count]]
set reset_net   [[block] findNet [most_used $reset_count]]
set scan_enable [port_net scan_en]
puts "spares: flops on [$clock_net getName] ([dict get $clock_count [$clock_net getName]] registers),\
reset [$reset_net getName] ([dict get $reset_count [$reset_net getName]] registers)"

# ------------------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------------------

# Gate inputs and flop data inputs go to the island's own tie cells, at most
# tie_fanout pins each.
set mix_cells {}
set tied_inputs 0
foreach {name count} $spare_mix {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    for {set k 0} {$k < $count} {incr k} { lappend mix_cells [list $master $k] }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] eq "OUTPUT"} continue
        if {[$master getName] eq $spare_flop && [$mterm getName] ni {D SCD SCE}} continue
        if {[$master getName] eq $spare_clock_gate && [$mterm getName] ni {GATE SCE}} continue
        incr tied_inputs $count
    }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
set tie_count  [expr {($tied_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set k 0} {$k < $tie_count} {incr k} { lappend mix_cells [list $tie_master $k] }

# Cells into rows of about equal width, widest first
set row_cells  [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
foreach entry [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $mix_cells] {
    set row 0
    for {set candidate 1} {$candidate < $spare_rows} {incr candidate} {
        if {[lindex $row_widths $candidate] < [lindex $row_widths $row]} { set row $candidate }
    }
    lset row_cells $row end+1 $entry
    lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $entry 0] getWidth]}]
}
set island_width  [expr {int(ceil(double([tcl::mathfunc::max {*}$row_widths]) / $site_width)) * $site_width}]
set island_height [expr {$spare_rows * $row_height}]
puts [format "spares: %d cells an island in %d rows, %.2f x %.2f um, %d tie cells" \
    [llength $mix_cells] $spare_rows [microns $island_width] [microns $island_height] $tie_count]

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

proc overlaps {box others} {
    lassign $box lx ly ux uy
    foreach other $others {
        lassign $other olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} { return 1 }
    }
    return 0
}

# The free island place nearest to a centre, on whole sites and rows
proc free_place {centre_x centre_y blocked} {
    global core row_height site_width island_width island_height
    set row_origin [lindex [[lindex [[block] getRows] 0] getOrigin] 1]
    set x0 [expr {$centre_x - $island_width / 2}]
    set y0 [expr {$centre_y - $island_height / 2}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set y0 [expr {$row_origin + (($y0 - $row_origin) / $row_height) * $row_height}]
    set step_x [expr {8 * $site_width}]
    for {set ring 0} {$ring < 60} {incr ring} {
        set best ""
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set x [expr {$x0 + $dx * $step_x}]
                set y [expr {$y0 + $dy * $row_height}]
                set box [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]
                if {$x < [$core xMin] || $y < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue
                if {[overlaps $box $blocked]} continue
                set distance [expr {hypot(double($dx * $step_x), double($dy * $row_height))}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best ne ""} { return [lrange $best 1 2] }
    }
    error "spares: no free place near [microns $centre_x] [microns $centre_y]"
}

# Grid over the band, then the channel's island and the reserved ones
lassign $spare_grid grid_rows grid_columns
if {[llength $spare_row_fractions] == 0} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        lappend spare_row_fractions [expr {($row + 0.5) / $grid_rows}]
    }
}
set targets {}
foreach fraction $spare_row_fractions {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $grid_columns}]
        set y [expr {$band_ly + $fraction * ($band_uy - $band_ly)}]
        set tag [format i%02d [llength $targets]]
        if {[dict exists $spare_target_shift $tag]} {
            lassign [dict get $spare_target_shift $tag] shift_x shift_y
            set x [expr {$x + [dbu $shift_x]}]
            set y [expr {$y + [dbu $shift_y]}]
        }
        lappend targets [list $tag [expr {round($x)}] [expr {round($y)}] grid]
    }
}

# The channel's island stands halfway down against the west macro's halo,
# clear of the port wires down the middle.
if {$spare_channel_island} {
    if {$channel eq ""} { error "spares: no north channel blockage" }
    lassign $channel lx ly ux uy
    lappend targets [list [format i%02d [llength $targets]] \
        [expr {$lx + $halo + $island_width / 2}] [expr {($ly + $uy) / 2}] channel]
}

foreach {purpose prefixes} $spare_reserved {
    set sum_x 0
    set sum_y 0
    set members 0
    foreach inst [[block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] != 0} continue
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr members
            break
        }
    }
    if {$members == 0} { error "spares: no register for the $purpose spares" }
    lappend targets [list $purpose [expr {$sum_x / $members}] [expr {$sum_y / $members}] reserved]
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

# The placed cell farthest from every island, as a cover island's target,
# or nothing where every cell lies within spare_cover_reach of one
proc far_target {islands count} {
    global spare_cover_reach
    set worst 0
    set target ""
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach island $islands {
            lassign [lindex $island 1] lx ly ux uy
            set distance [expr {hypot(max($lx - $x, 0, $x - $ux), max($ly - $y, 0, $y - $uy))}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set target [list [format c%02d $count] $x $y cover]
        }
    }
    if {[microns $worst] <= $spare_cover_reach} { return "" }
    return $target
}

# Grid, channel and reserved islands first. Then, while a placed cell lies
# beyond spare_cover_reach of every island, the farthest gets a cover island
# at the free place nearest to it.
set islands {}
set report {}
set cover_count 0
while {1} {
    if {[llength $targets] == 0} {
        set target [far_target $islands $cover_count]
        if {$target eq ""} break
        incr cover_count
        set targets [list $target]
    }
    set target [lindex $targets 0]
    set targets [lrange $targets 1 end]
    lassign $target tag target_x target_y purpose
    set blocked [concat $obstacles [lmap island $islands { lindex $island 1 }]]
    if {$purpose ne "channel" && $channel ne ""} { lappend blocked $channel }
    lassign [free_place $target_x $target_y $blocked] x0 y0
    lappend islands [list $tag [list $x0 $y0 [expr {$x0 + $island_width}] [expr {$y0 + $island_height}]]]

    set ties {}
    set inputs {}
    set flops {}
    set gates {}
    set clock_gate ""
    for {set row 0} {$row < $spare_rows} {incr row} {
        set y [expr {$y0 + $row * $row_height}]
        set orient MX
        foreach candidate [[block] getRows] {
            if {[lindex [$candidate getOrigin] 1] == $y} { set orient [$candidate getOrient] }
        }
        set x $x0
        foreach entry [lindex $row_cells $row] {
            lassign $entry master index
            set cell [odb::dbInst_create [block] $master "spare_${tag}_[$master getName]_$index"]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            if {$master eq $tie_master} {
                lappend ties $cell
            } elseif {[$master getName] eq $spare_flop} {
                lappend flops $cell
                foreach pin {D SCD SCE} { lappend inputs [$cell findITerm $pin] }
            } elseif {[$master getName] eq $spare_clock_gate} {
                set clock_gate $cell
                foreach pin {GATE SCE} { lappend inputs [$cell findITerm $pin] }
            } else {
                lappend gates $cell
                foreach iterm [$cell getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] ne "OUTPUT"} { lappend inputs $iterm }
                }
            }
        }
    }

    # Ties in name order, each filled before the next
    set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create [block] "[$tie getName]_net"]
        [$tie findITerm [expr {[$tie_master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
        foreach iterm [lrange $inputs $index [expr {$index + $tie_fanout - 1}]] { $iterm connect $net }
        incr index $tie_fanout
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
    }
    if {$index < [llength $inputs]} { error "spares: $tag has more inputs than its ties take" }

    # Island clock gate. Its enable and test enable are both tied low, so the
    # spare flops never clock and stay out of the scan chains: timing would
    # otherwise see the shut gate launch unclocked data into the chains.
    if {$clock_gate eq ""} { error "spares: $tag has no $spare_clock_gate" }
    [$clock_gate findITerm CLK] connect $clock_net
    set gated_clock [odb::dbNet_create [block] "spare_${tag}_clock"]
    $gated_clock setSigType CLOCK
    [$clock_gate findITerm GCLK] connect $gated_clock

    foreach flop $flops {
        [$flop findITerm CLK] connect $gated_clock
        [$flop findITerm RESET_B] connect $reset_net
    }
    foreach gate $gates { $gate setDoNotTouch 1 }

    set moved [microns [expr {round(hypot(double($x0 + $island_width / 2 - $target_x), double($y0 + $island_height / 2 - $target_y)))}]]
    lappend report [format "%-4s %-8s %9.2f %9.2f %7.1f" $tag $purpose [microns $x0] [microns $y0] $moved]
}

set handle [open $build_dir/spares.rpt w]
puts $handle [format "%-4s %-8s %9s %9s %7s" island purpose x_um y_um moved]
foreach line $report {
    puts $handle $line
    puts "spares: $line"
}
close $handle
puts "spares: [llength $islands] islands, $cover_count of them to cover cells beyond $spare_cover_reach um"

save_stage spares
