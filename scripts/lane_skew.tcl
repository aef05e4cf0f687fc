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

# CHECK_SPEF_SLOW and CHECK_SPEF_FAST name parasitics of each corner, which
# replace CHECK_SPEF. LANE_SKEW_REPORT names the hand-off copy of the table.
set corner_spef {}
foreach corner [dict keys $corners] {
    set spef [check_env CHECK_SPEF_[string toupper $corner] ""]
    if {$spef ne ""} { dict set corner_spef $corner $spef }
}
set report_file [check_env LANE_SKEW_REPORT ""]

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

proc open_corner_timing {} {
    if {![dict size $::corner_spef]} {
        open_timing
        return
    }
    read_constraints 1
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $::corners] {
        if {![dict exists $::corner_spef $corner]} { error "no parasitics for the $corner corner" }
        set spef [dict get $::corner_spef $corner]
        if {![file exists $spef]} { error "$spef is missing" }
        read_spef -corner $corner $spef
        puts "parasitics: $corner $spef"
    }
}

if {[catch {
    open_design
    open_corner_timing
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

set table_lines [list \
    [format "%-12s %-40s %8s %8s %8s   %8s %8s %8s" lane "capture flop" "slow D" "slow L" "D - L" "fast D" "fast L" "D - L"]]
foreach {lane flop row} $table {
    lappend table_lines [format "%-12s %-40s %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f" $lane $flop {*}$row]
}
puts ""
puts [join $table_lines \n]
puts ""

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

set verdict_lines {}
set column 2
foreach {corner delay} $views {
    set lanes_sorted [lsort -real -index 1 [lmap {lane flop row} $table { list $lane [lindex $row $column] }]]
    set low  [lindex $lanes_sorted 0]
    set high [lindex $lanes_sorted end]
    set spread [expr {[lindex $high 1] - [lindex $low 1]}]
    set ok [expr {$spread <= $skew_limit}]
    set detail [format "spread %.3f ns (%s %.3f to %s %.3f), at most %.1f" \
        $spread [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] $skew_limit]
    verdict $ok "lane_skew_$corner" $detail
    lappend verdict_lines [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] "lane_skew_$corner" $detail]
    incr column 3
}

# ------------------------------------------------------------------------------
# Hand-off report
# ------------------------------------------------------------------------------

if {$report_file ne ""} {
    set handle [open $report_file w]
    puts $handle "Per-lane skew of $top at the rx capture flops, functional mode"
    puts $handle ""
    puts $handle "Times are in ns from the rx_clk edge at the rx_clk port, with propagated"
    puts $handle "clocks. D is the data arrival at the flop's D pin, including the line input"
    puts $handle "delay, at its maximum for the slow corner (late paths) and at its minimum for"
    puts $handle "the fast corner (early paths). L is the rx_clk arrival at the flop's clock"
    puts $handle "pin on the same paths, and D - L is their difference. The spread of D - L"
    puts $handle [format "over the %d lanes is held to %.1f ns at each corner." [llength $lanes] $skew_limit]
    puts $handle ""
    dict for {corner spef} $corner_spef {
        puts $handle [format "%-5s parasitics %s" $corner [file tail $spef]]
    }
    if {![dict size $corner_spef]} {
        puts $handle "parasitics [file tail [check_env CHECK_SPEF {estimated from placement}]]"
    }
    puts $handle ""
    puts $handle [join $table_lines \n]
    puts $handle ""
    puts $handle [join $verdict_lines \n]
    close $handle
}

finish_check lane_skew
