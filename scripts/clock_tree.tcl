# ------------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew of rx_clk and core_clk
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_setup.tcl]

# Clock, insertion limit and skew limit in ns
set clock_limits {
    rx_clk   {2.7 0.5}
    core_clk {2.7 0.7}
}
set sram_clock_pins {A_CLK B_CLK}
set failures 0

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

proc sram_pins {} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::sram_clock_pins {
            if {[$inst findITerm $pin] ne "NULL"} { lappend pins "[plain_name $inst]/$pin" }
        }
    }
    return $pins
}

# Early and late arrival of the rising edge at every edge-triggered sink of
# the clock, SRAM clock pins included, as {name early late}. The spare flops
# are left out: their island's clock gate stays shut until a metal-only
# change opens it.
proc sink_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[string match spare_* $name]} continue
        lappend arrivals [list $name {*}[clock_arrival $pin $clock $corner]]
    }
    return $arrivals
}

if {[catch {
    open_design
    open_timing
    set srams [sram_pins]
    set results {}
    foreach clock [dict keys $clock_limits] {
        if {[llength [get_clocks -quiet $clock]] != 1} { error "no clock $clock in the constraints" }
        foreach corner [dict keys $corners] {
            set arrivals [sink_arrivals $clock $corner]
            if {[llength $arrivals] == 0} { error "$clock has no sinks" }
            dict set results $clock $corner $arrivals
        }
    }
} message]} {
    stop_check clock_tree $message
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

# The earliest arrival is an early one and the latest a late one, so the
# skew includes the on-chip variation derates of both branches.
puts ""
puts [format "%-9s %-5s %6s %6s %10s %10s %8s   %s" clock corner sinks srams earliest latest skew "earliest and latest sink"]
dict for {clock by_corner} $results {
    lassign [dict get $clock_limits $clock] insertion_limit skew_limit
    dict for {corner arrivals} $by_corner {
        set names [lmap item $arrivals { lindex $item 0 }]
        set sram_count [llength [lmap pin $srams { expr {$pin in $names ? $pin : [continue]} }]]
        set first [lindex [lsort -real -index 1 $arrivals] 0]
        set last [lindex [lsort -real -index 2 $arrivals] end]
        set earliest [lindex $first 1]
        set latest [lindex $last 2]
        set skew [expr {$latest - $earliest}]
        puts [format "%-9s %-5s %6d %6d %10.3f %10.3f %8.3f   %s" $clock $corner [llength $arrivals] $sram_count \
            $earliest $latest $skew [lindex $first 0]]
        puts [format "%63s %s" "" [lindex $last 0]]
        lappend verdicts [list [expr {$latest <= $insertion_limit}] "${clock}_insertion_$corner" \
            [format "%.3f ns, at most %.1f" $latest $insertion_limit]]
        lappend verdicts [list [expr {$skew <= $skew_limit}] "${clock}_skew_$corner" \
            [format "%.3f ns, at most %.1f" $skew $skew_limit]]
    }
}
puts ""
foreach item $verdicts { verdict {*}$item }

# Every SRAM clock pin is a core_clk sink.
set core_sinks [lmap item [dict get $results core_clk slow] { lindex $item 0 }]
set missing [lmap pin $srams { expr {$pin in $core_sinks ? [continue] : $pin} }]
set reached [expr {[llength $srams] - [llength $missing]}]
verdict [expr {[llength $srams] > 0 && [llength $missing] == 0}] sram_clock_pins \
    "$reached of [llength $srams] reached by core_clk [join $missing {, }]"

finish_check clock_tree
