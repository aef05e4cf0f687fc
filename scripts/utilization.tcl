# ------------------------------------------------------------------------------
# utilization.tcl : routed utilization and die outline
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_setup.tcl]

set utilization_low  51.5
set utilization_high 52.5
set aspect_tolerance 0.01
set decap_pattern    sg13g2_decap_*
set failures 0

if {[catch {
    open_design
    set routed 0
    foreach net [[block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { error "the design has no routed signal net" }
} message]} {
    stop_check utilization $message
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set counts [dict create cells 0 macros 0 left_out 0]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
    } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match $decap_pattern [$master getName]]} {
        dict incr counts left_out
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict incr counts cells
    }
}

set core [[block] getCoreArea]
set core_width  [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set die [[block] getDieArea]
set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$die_width / $die_height}]

puts ""
puts [format "%-28s %14s" "standard cells" [format "%.1f um2" $cell_area]]
puts [format "%-28s %14s" "  instances counted" [dict get $counts cells]]
puts [format "%-28s %14s" "  fill, decap and tap left out" [dict get $counts left_out]]
puts [format "%-28s %14s" "macros" [format "%.1f um2" $macro_area]]
puts [format "%-28s %14s" "  instances" [dict get $counts macros]]
puts [format "%-28s %14s" "core" [format "%.2f x %.2f um" $core_width $core_height]]
puts [format "%-28s %14s" "die" [format "%.2f x %.2f um" $die_width $die_height]]
puts ""

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

verdict [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] core_utilization \
    [format "%.2f%% of %.4f mm2 core, within %.1f to %.1f" $utilization [expr {$core_area / 1e6}] \
        $utilization_low $utilization_high]
verdict [expr {abs($aspect - 2.0) <= 2.0 * $aspect_tolerance}] die_aspect \
    [format "die %.2f x %.2f um, aspect %.4f, 2:1 within 1%%" $die_width $die_height $aspect]

finish_check utilization
