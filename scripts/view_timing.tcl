# ------------------------------------------------------------------------------
# view_timing.tcl : clock and port slacks of the block or its model
# ------------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/[expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "settings.tcl"}]
set top       $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set sdc_file  $::env(VIEW_SDC)
set model     [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : ""}]
set plain     [expr {[info exists ::env(VIEW_PLAIN)] && $::env(VIEW_PLAIN) eq "1"}]
lassign [dict get $corners $corner] cell_lib sram_suffix

# Slacks to the femtosecond, so that a difference near the 1 ps bar of the
# hand-off check is not made by rounding.
proc ns {seconds} {
    if {$seconds eq ""} { return - }
    format %.6f [sta::time_sta_ui $seconds]
}

# Least of the slacks, empty without any.
proc least {slacks} {
    set slacks [lsearch -all -inline -not -exact $slacks ""]
    expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}

# Worst slack of the paths that the options select, empty without a path.
# With -inside, paths that end at a port are left out.
proc worst_slack {args} {
    set inside [expr {"-inside" in $args}]
    set args [lsearch -all -inline -not -exact $args -inside]
    least [lmap path [find_timing_paths {*}$args] {
        if {$inside && [[$path endpoint] is_top_level_port]} continue
        $path slack
    }]
}

# {clock {max slack min slack}} of the paths that start or end at a port
proc port_slacks {clocks count} {
    set found {}
    foreach clock $clocks {
        foreach side {max min} {
            dict set found $clock $side [worst_slack -path_delay $side -from [all_inputs] -to [get_clocks $clock] \
                -group_path_count 1]
        }
    }
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count $count -endpoint_path_count 1] {
            set clock [get_name [$path target_clk]]
            dict set found $clock $side [least [list [dict get $found $clock $side] [$path slack]]]
        }
    }
    return $found
}

if {[catch {

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
if {$model eq ""} {
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
    }
    read_liberty $platform_dir/lib/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty $pdk_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
    if {[file extension $::env(CHECK_DB)] eq ".def"} {
        read_def $::env(CHECK_DB)
    } else {
        read_db $::env(CHECK_DB)
    }
    set spef $views_dir/${top}_$corner.spef
    read_spef $spef
} else {
    # The model stands alone in a wrapper with the block's ports. The cell
    # library serves the driving cells of the constraints.
    read_lef $views_dir/$top.lef
    read_liberty $platform_dir/lib/$cell_lib.lib
    read_liberty $model
    set handle [open $views_dir/$top.v]
    set netlist [read $handle]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist]
    set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
    set wrapper [file rootname $::env(VIEW_RESULTS)].v
    set handle [open $wrapper w]
    puts $handle "module ${top}_model ([join $names {, }]);"
    foreach line $declarations { puts $handle [string trim $line] }
    puts $handle "  $top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_model
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The project's budget procedure takes its registers from the built tree.
set ::clock_tree_built 1
cd $root

# Plain budgets count from the clock ports, as the model has no register.
if {$plain} {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    regsub -all -line {^\s*set\s+\S+\s+\[get_pins\s.*$} $text {} text
    regsub -all {\s-reference_pin\s+\S+} $text {} text
    uplevel #0 $text
} else {
    uplevel #0 [list source $sdc_file]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# A load set after the first read of the parasitics is timed only once they
# are read again.
if {$model eq ""} {
    read_spef $spef
}

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

# Paths that start or end at a port are timed without the removal of
# reconvergence pessimism, in the clock lines as in the port lines. There the
# credit depends on the branch of the tree that the budget's reference
# register shares with the path, which budgets from the same mean arrival
# leave open, and the sign-off timer gives none. Register paths keep it.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set cells  [get_cells *]
set count  [expr {[llength [all_outputs]] + 1}]

# Register paths, one an endpoint, so many that the outputs can't crowd them out
foreach clock $clocks {
    foreach side {max min} {
        dict set inside $clock $side [worst_slack -inside -path_delay $side -from $cells -to [get_clocks $clock] \
            -group_path_count $count -endpoint_path_count 1]
    }
}

# With the credit, the worst of the two sets must be the clock's, or a path
# was missed.
set with_credit [port_slacks $clocks $count]
foreach clock $clocks {
    foreach side {max min} {
        set whole [worst_slack -path_delay $side -to [get_clocks $clock] -group_path_count 1]
        set split [least [list [dict get $inside $clock $side] [dict get $with_credit $clock $side]]]
        if {[ns $whole] ne [ns $split]} {
            error "$clock $side: worst slack [ns $whole], but [ns $split] over register and port paths"
        }
    }
}

set ::sta_crpr_enabled 0
set outside [port_slacks $clocks $count]
set lines {}
foreach clock $clocks {
    lappend lines [join [list clock $clock {*}[lmap side {max min} {
        ns [least [list [dict get $inside $clock $side] [dict get $outside $clock $side]]]
    }]] \t]
}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $clock_ports || $port in {VDD VSS}} continue
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    lappend lines [join [list port $port $direction \
        [ns [worst_slack -path_delay max $side [get_ports $port] -group_path_count 1]] \
        [ns [worst_slack -path_delay min $side [get_ports $port] -group_path_count 1]]] \t]
}

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# Where the constraints take their budgets from the mean clock arrival, the
# register picked for each clock and the arrival at every candidate are kept,
# so that a stand-alone SDC can name one that serves every corner.
if {[info commands at_mean_arrival] ne ""} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set picked [lindex [at_mean_arrival $clock] 3]
        if {$picked eq ""} continue
        lappend lines [join [list picked $clock [get_full_name $picked]] \t]
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            lappend lines [join [list register $clock [get_full_name $pin] \
                [format %.5f [get_property $pin arrival_min_rise]] [format %.5f [get_property $pin arrival_max_rise]]] \t]
        }
    }
}

# Scan ports whose budgets count from the flop that they meet
if {$model eq "" && [info commands scan_flop_clock_pin] ne ""} {
    foreach port [lsort -dictionary [lmap port [get_ports {scan_in[*] scan_out[*]}] { get_full_name $port }]] {
        lappend lines [join [list flop $port [get_full_name [scan_flop_clock_pin $port]]] \t]
    }
}

set handle [open $::env(VIEW_RESULTS) w]
puts $handle [join $lines \n]
close $handle
puts "view timing: [llength $lines] lines in $::env(VIEW_RESULTS)"

} message]} {
    puts "FAIL view_timing: $message"
    exit 1
}
