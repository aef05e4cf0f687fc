# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    exit 1
}
read_db $database
if {[info exists ::env(CHECK_EDITS)]} {
    puts "check: applying $::env(CHECK_EDITS)"
    source $::env(CHECK_EDITS)
}

set failures 0
proc verdict {ok name detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

set die  [[block] getDieArea]
set core [[block] getCoreArea]
foreach {name box} [list die $die core $core] {
    foreach side {xMin yMin xMax yMax} { set ${name}_$side [microns [$box $side]] }
}
set grid 0.005
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
proc on_grid {value step} { expr {abs($value / $step - round($value / $step)) < 1e-6} }

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_width  [expr {$die_xMax - $die_xMin}]
set die_height [expr {$die_yMax - $die_yMin}]
verdict [expr {abs($die_width / $die_height - $die_aspect) < 0.01 * $die_aspect}] outline \
    [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
set margins [list [expr {$core_xMin - $die_xMin}] [expr {$core_yMin - $die_yMin}] \
                  [expr {$die_xMax - $core_xMax}] [expr {$die_yMax - $core_yMax}]]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin}] core_margin \
    "margins [lmap margin $margins { format %.2f $margin }] um, at least $core_margin"

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_xMax - $core_xMin) * ($core_yMax - $core_yMin)}]
set placed_util [expr {($cell_area + $macro_area) / $core_area}]
set routed_util [expr {($cell_area * $placed_growth + $macro_area) / $core_area}]
verdict [expr {$placed_util <= $target_util}] utilization_now \
    [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $placed_util}] [expr {100 * $target_util}]]
verdict [expr {abs($routed_util - $target_util) <= 0.01}] utilization_routed \
    [format "%.1f%% expected after tree and repair (x%.3f), target %.0f%% +-1" \
        [expr {100 * $routed_util}] $placed_growth [expr {100 * $target_util}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set key_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $macros { expr {[[$inst getMaster] getName] eq $key_master ? $inst : [continue]} }]]
set verdict_rams [lmap inst $macros { expr {[[$inst getMaster] getName] eq $verdict_master ? $inst : [continue]} }]
verdict [expr {[llength $key_rams] == 6 && [llength $verdict_rams] == $verdict_macros}] macro_count \
    "[llength $key_rams] $key_master, [llength $verdict_rams] $verdict_master"

foreach inst $macros {
    set box [$inst getBBox]
    lassign [lmap side {xMin yMin xMax yMax} { microns [$box $side] }] lx ly ux uy
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MX MY R180}}] macro_orient "$name $orient"
    verdict [expr {$lx >= $core_xMin && $ly >= $core_yMin && $ux <= $core_xMax && $uy <= $core_yMax}] macro_inside \
        [format "%s %.3f %.3f %.3f %.3f" $name $lx $ly $ux $uy]
    verdict [expr {[on_grid $lx $grid] && [on_grid $ly $grid] && [on_grid [expr {$lx - $core_xMin}] $site_width]}] \
        macro_grid [format "%s at %.3f %.3f" $name $lx $ly]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name [$inst getPlacementStatus]"
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
        verdict $apart macro_overlap "$name and [$other getName]"
    }
}

# Rows: mirrored on the south edge, upright on the north edge, as many as the
# core width holds; the rest stand in the band east of centre.
set key_width  [microns [[[lindex $key_rams 0] getMaster] getWidth]]
set key_height [microns [[[lindex $key_rams 0] getMaster] getHeight]]
set core_width [expr {$core_xMax - $core_xMin}]
set south_fit  [expr {min(3, int(($core_width + 2 * $macro_halo) / ($key_width + 2 * $macro_halo)))}]
set north_fit  [expr {min(3, 2 + int(($core_width - 2 * $key_width - $north_channel) / ($key_width + 2 * $macro_halo)))}]
set south {}
set north {}
set band {}
foreach inst [concat $key_rams $verdict_rams] {
    set box [$inst getBBox]
    set key [expr {[lsearch $key_rams $inst] >= 0}]
    if {abs([microns [$box yMin]] - $core_yMin) < 0.01} {
        lappend [expr {$key && [$inst getOrient] eq "MX" ? "south" : "band"}] [expr {$key ? $inst : "BAD"}]
    } elseif {abs([microns [$box yMax]] - $core_yMax) < 0.01} {
        lappend [expr {$key && [$inst getOrient] eq "R0" ? "north" : "band"}] [expr {$key ? $inst : "BAD"}]
    } else {
        set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set in_band [expr {[microns [$box yMin]] >= $core_yMin + $key_height + $macro_halo
            && [microns [$box yMax]] <= $core_yMax - $key_height - $macro_halo}]
        lappend band [expr {$in_band && $centre_x > ($core_xMin + $core_xMax) / 2 ? [$inst getName] : "BAD"}]
    }
}
verdict [expr {[llength $south] == $south_fit && "BAD" ni $south}] macro_south_row \
    "[llength $south] of the $south_fit that fit flush with the south edge, pins north"
verdict [expr {[llength $north] == $north_fit && "BAD" ni $north}] macro_north_row \
    "[llength $north] of the $north_fit that fit flush with the north edge, pins south"
verdict [expr {"BAD" ni $band && [llength $band] == [llength $macros] - [llength $south] - [llength $north]}] macro_band \
    "[llength $band] in the band east of centre, [llength [lsearch -all $band BAD]] misplaced"

set north_sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lsearch -all -inline -not $north BAD]]
set channel 0.0
if {[llength $north_sorted] >= 2} {
    set channel_lx [microns [[[lindex $north_sorted 0] getBBox] xMax]]
    set channel_ux [microns [[[lindex $north_sorted 1] getBBox] xMin]]
    set channel [expr {$channel_ux - $channel_lx}]
}
verdict [expr {$channel >= $north_channel}] north_channel [format "%.1f um, at least %.0f" $channel $north_channel]

# Band macros: each one's pin edge faces the pin edge of another macro across
# a channel, or open band, never a macro's back within a pin channel. Some
# stretch of the band stays free of macros from the west edge to the east.
proc pin_edge {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] in {MX R180} ? [microns [$box yMax]] : [microns [$box yMin]]}
}

set facing_faults {}
foreach inst $macros {
    if {[lsearch $south $inst] >= 0 || [lsearch $north $inst] >= 0} continue
    set box [$inst getBBox]
    set up [expr {[$inst getOrient] in {MX R180}}]
    set edge [pin_edge $inst]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMax] <= [$box xMin] || [$box xMax] <= [$obox xMin]} continue
        set near [expr {$up ? [microns [$obox yMin]] - $edge : $edge - [microns [$obox yMax]]}]
        if {$near < 0 || $near > $pin_channel + 2 * $macro_halo} continue
        set other_up [expr {[$other getOrient] in {MX R180}}]
        if {$other_up == $up} { lappend facing_faults "[$inst getName]:[$other getName]" }
    }
}
verdict [expr {![llength $facing_faults]}] macro_band_pins \
    "[llength $facing_faults] band macros whose pins face a macro's back [lrange $facing_faults 0 2]"

set blocked {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend blocked [list [microns [$box yMin]] [microns [$box yMax]]]
}
set corridor 0.0
set free_from $core_yMin
foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    set corridor [expr {max($corridor, $low - $free_from)}]
    set free_from [expr {max($free_from, $high)}]
}
set corridor [expr {max($corridor, $core_yMax - $free_from)}]
verdict [expr {$corridor >= $band_corridor}] band_corridor \
    [format "%.1f um of the band free of macros from west to east, at least %.0f" $corridor $band_corridor]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set soft_channel 0
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $channel > 0
        && abs([microns [$box xMin]] - $channel_lx) < 1 && abs([microns [$box xMax]] - $channel_ux) < 1} {
        set soft_channel 1
    }
}
verdict $soft_channel channel_blockage "soft placement blockage over the north channel"

# The slot between the two southern band macros (a key SRAM and the verdict
# SRAM, or the even and odd verdict SRAMs) is kept for wires alone.
set band_south [lsort -real -index 0 [lmap inst [concat $key_rams $verdict_rams] {
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $core_yMin + $key_height + $macro_halo} continue
    if {[microns [$box yMax]] > ($core_yMin + $core_yMax) / 2} continue
    list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]
}]]
set slot_width 0.0
set slot_blocked 0
if {[llength $band_south] == 2} {
    lassign [lindex $band_south 0] - slot_lx slot_ly
    set slot_ux [lindex $band_south 1 0]
    set slot_width [expr {$slot_ux - $slot_lx}]
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
            && [microns [$box xMin]] <= $slot_lx + 0.5 && [microns [$box xMax]] >= $slot_ux - 0.5
            && [microns [$box yMin]] <= $slot_ly + 0.5} {
            set slot_blocked 1
        }
    }
}
verdict [expr {$slot_width >= $band_slot - 0.5 && $slot_blocked}] band_slot \
    [format "%.1f um between the southern band macros, at least %.0f, placement blocked: %d" $slot_width $band_slot $slot_blocked]

set halo_dbu [dbu [expr {$macro_halo - 0.01}]]
set rows_near 0
foreach row [[block] getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$rbox xMax] > [$box xMin] - $halo_dbu && [$rbox xMin] < [$box xMax] + $halo_dbu
            && [$rbox yMax] > [$box yMin] - $halo_dbu && [$rbox yMin] < [$box yMax] + $halo_dbu} {
            incr rows_near
        }
    }
}
verdict [expr {$rows_near == 0}] macro_halo "$rows_near rows within $macro_halo um of a macro"

set capture_region 0
foreach region [[block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
        if {[microns [$box xMin]] - $core_xMin < 1 && [microns [$box xMax]] - $core_xMin <= $capture_reach + 0.01} {
            set capture_region 1
        }
    }
}
verdict $capture_region capture_fence "exclusive region within $capture_reach um of the west edge"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {x y} {
    if {abs($x - $::die_xMin) < 1} { return west }
    if {abs($x - $::die_xMax) < 1} { return east }
    if {abs($y - $::die_yMax) < 1} { return north }
    if {abs($y - $::die_yMin) < 1} { return south }
    return inside
}

set wrong_side {}
set east_order {}
set west_places {}
set layers_used {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq ""} { lappend wrong_side "$name:unplaced"; continue }
    lassign $place x y layer
    dict set layers_used $layer 1
    set edge [edge_of $x $y]
    switch -regexp -- $name {
        {^(rx_clk|rx_rst_n|rx_data\[\d+\]|rx_pval|rx_par)$} { set want west; lappend west_places [list $y $name] }
        {^(pkt_|cmt_|key_)} { set want east; lappend east_order [list $y $name] }
        default { set want north }
    }
    if {$edge ne $want} { lappend wrong_side "$name:$edge" }
    if {$want eq "north" && $channel > 0 && ($x < $channel_lx || $x > $channel_ux)} { lappend wrong_side "$name:outside_channel" }
}
verdict [expr {![llength $wrong_side]}] pin_sides "[llength $wrong_side] misplaced [lrange $wrong_side 0 5]"

# East groups in order packet, commit, key from top to bottom or bottom to top.
set groups [lmap item [lsort -real -index 0 $east_order] { regsub {_.*} [lindex $item 1] {} }]
set runs [lmap {group} $groups { set group }]
set sequence {}
foreach group $groups { if {[lindex $sequence end] ne $group} { lappend sequence $group } }
verdict [expr {$sequence in {{pkt cmt key} {key cmt pkt}}}] pin_east_order "group sequence $sequence"

set west_sorted [lmap item [lsort -real -index 0 $west_places] { lindex $item 1 }]
set clock_index [lsearch $west_sorted rx_clk]
set middle [expr {([llength $west_sorted] - 1) / 2.0}]
verdict [expr {$clock_index >= 0 && abs($clock_index - $middle) <= 2}] pin_rx_clock \
    "rx_clk is pin $clock_index of [llength $west_sorted]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set allowed [list $min_layer Metal3 Metal4 $max_layer]
set pin_layers [dict keys $layers_used]
verdict [expr {[llength [lmap layer $pin_layers { expr {$layer in $allowed ? [continue] : $layer} }]] == 0}] \
    pin_layers "signal pins on $pin_layers"
verdict [expr {$max_layer eq "Metal5" && $min_layer eq "Metal2"}] signal_layers "$min_layer to $max_layer"

set supply_layers {}
foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL"} { dict set supply_layers [$layer getName] 1 }
        }
    }
}
verdict [expr {"TopMetal2" ni [dict keys $supply_layers] && "TopMetal1" in [dict keys $supply_layers]}] \
    supply_layers "grid on [lsort [dict keys $supply_layers]]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Follows a net through buffers and inverters, which repair puts anywhere
# on it and shares with functional loads, and returns the scan data pins and
# ports that it reaches without inversion.
proc reached {net} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 256} {
        set queue [lassign $queue net inverted]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {!$inverted} {
            foreach bterm [$net getBTerms] { lappend found port [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} { lappend found scan $inst }
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

set chained {}
set chain_count 0
for {set index 0} {$index < 8} {incr index} {
    set net [[[block] findBTerm scan_in\[$index\]] getNet]
    set members {}
    set domains {}
    set tail ""
    set reaches_port 0
    set branching 0
    while {$net ne "NULL"} {
        set next {}
        foreach {kind item} [reached $net] {
            if {$kind eq "scan"} { lappend next $item }
            if {$kind eq "port" && $item eq "scan_out\[$index\]" && $tail ne ""} { set reaches_port 1 }
        }
        if {[llength $next] > 1} { set branching 1 }
        if {[llength $next] != 1 || [dict exists $chained [[lindex $next 0] getName]]} break
        set next [lindex $next 0]
        dict set chained [$next getName] 1
        lappend members $next
        dict set domains [clock_domain $next] 1
        set tail $next
        set net [[$next findITerm Q] getNet]
    }
    set ends_ok [expr {$tail ne "" && ![first_stage $tail [lindex [dict keys $domains] 0]]}]
    set domain_list [dict keys $domains]
    verdict [expr {[llength $members] > 0 && [llength $domain_list] == 1 && $reaches_port && $ends_ok && !$branching}] \
        scan_chain_$index [format "%5d flops, domains {%s}, reaches scan_out: %s, end %s" [llength $members] $domain_list \
            $reaches_port [expr {$tail eq "" ? "-" : [$tail getName]}]]
    if {[llength $members]} { incr chain_count }
}

# Spare flops stand outside the chains until a change clocks them.
set unchained 0
set spare_flops 0
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops [string match sg13g2_sdf* [[$inst getMaster] getName]]
        continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr unchained }
}
verdict [expr {$chain_count == 8 && $unchained == 0}] scan_coverage \
    "$chain_count chains, $unchained flops outside them, $spare_flops spare flops left out"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FLOORPLAN FAIL ($failures)"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
exit 0
