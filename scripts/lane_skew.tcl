# ------------------------------------------------------------------------------
# lane_skew.tcl : per-lane skew of the rx capture flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_setup.tcl]

set skew_limit 0.6
set lanes {}
for {set bit 0} {$bit < 32} {incr bit} { lappend lanes "rx_data\[$bit\]" }
lappend lanes rx_pval rx_par

# Setup view at the slow corner, hold view at the fast corner
set views {slow max fast min}
set failures 0

# ------------------------------------------------------------------------------
# Capture flops
# ------------------------------------------------------------------------------

proc is_buffer {master} {
    if {![info exists ::buffer_master($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set ::buffer_master($master) [expr {$cell ne "" && [$cell is_buffer]}]
    }
    return $::buffer_master($master)
}

# Follows a port through buffers to the flops that it feeds. Antenna diodes
# and other cells without an output are passive loads.
proc capture_flops {lane} {
    set bterm [[block] findBTerm $lane]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "$lane: no such port or net" }
    set flops {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] ne "D"} {
                    error "$lane: reaches pin [[$iterm getMTerm] getName] of [$inst getName]"
                }
                lappend flops $inst
            } elseif {[llength $outputs] == 0} {
                continue
            } elseif {[is_buffer [$master getName]]} {
                set next [[lindex $outputs 0] getNet]
                if {$next eq "NULL"} { error "$lane: buffer [$inst getName] drives nothing" }
                lappend nets $next
            } else {
                error "$lane: passes through [$master getName] [$inst getName]"
            }
        }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Lane table
# ------------------------------------------------------------------------------

proc measure_lane {lane flop} {
    set row {}
    foreach {corner delay} $::views {
        set ends [find_timing_paths -from [get_ports $lane] -to [timer_pin $flop D] -path_delay $delay -corner $corner]
        if {[llength $ends] != 1} { error "$lane: no $delay path to [plain_name $flop] in the $corner corner" }
        set end [lindex $ends 0]
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        lappend row $data $clock [expr {$data - $clock}]
    }
    return $row
}

if {[catch {
    open_design
    open_timing
    set table {}
    foreach lane $lanes {
        set flops [capture_flops $lane]
        if {[llength $flops] != 1} {
            error "$lane: [llength $flops] capture flops instead of one"
        }
        set flop [lindex $flops 0]
        lappend table $lane [plain_name $flop] [measure_lane $lane $flop]
    }
} message]} {
    stop_check lane_skew $message
}

puts ""
puts [format "%-12s %-40s %8s %8s %8s   %8s %8s %8s" lane "capture flop" \
    "slow D" "slow L" "D - L" "fast D" "fast L" "D - L"]
foreach {lane flop row} $table {
    puts [format "%-12s %-40s %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f" $lane $flop {*}$row]
}
puts ""

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

set column 2
foreach {corner delay} $views {
    set lanes_sorted [lsort -real -index 1 [lmap {lane flop row} $table { list $lane [lindex $row $column] }]]
    set low  [lindex $lanes_sorted 0]
    set high [lindex $lanes_sorted end]
    set spread [expr {[lindex $high 1] - [lindex $low 1]}]
    verdict [expr {$spread <= $skew_limit}] "lane_skew_$corner" \
        [format "spread %.3f ns (%s %.3f to %s %.3f), at most %.1f" \
            $spread [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] $skew_limit]
    incr column 3
}

finish_check lane_skew
