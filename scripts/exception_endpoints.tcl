# ------------------------------------------------------------------------------
# exception_endpoints.tcl : endpoints reached by each timing exception
# ------------------------------------------------------------------------------

set script_file [file normalize [info script]]
set root [file normalize [file join [file dirname $script_file] ..]]
source $root/flow/[expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "settings.tcl"}]
set top      $::env(TOP)
set mode     $::env(EXCEPTION_MODE)
set sdc_file [expr {[info exists ::env(EXCEPTION_SDC)] ? $::env(EXCEPTION_SDC) : "$root/constraints/$top.$mode.sdc"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(PNR_DIR)/finish.def"}]
set results  $::env(EXCEPTION_RESULTS)
lassign [dict get $corners slow] cell_lib sram_suffix

set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set delay_limits    {set_max_delay set_min_delay}
set many            10000000

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# SDC file and line of a call
proc sdc_site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file] && [dict get $frame file] ne $::script_file} {
            return [file tail [dict get $frame file]]:[dict get $frame line]
        }
    }
    error "no SDC line for [info level -1]"
}

# Recorders of the SDC's exceptions
proc held {command args} {
    lappend ::exceptions [list $command [sdc_site] $args]
}

proc cased {args} {
    lappend ::case_lines [list [sdc_site] $args]
    ::sta::set_case_analysis {*}$args
}

proc object_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [expr {[catch { get_full_name $object } name] ? [get_name $object] : $name}]
    }
    return $names
}

# Names, or a count for long lists
proc object_text {objects} {
    set names [object_names $objects]
    if {[llength $names] > 4} { return "[llength $names] objects" }
    join $names " "
}

# {filters side summary} of one exception, where side is the check it changes
proc exception_filters {command arguments} {
    set filter {}
    set groups {}
    set summary {}
    set flags {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            set objects [lindex $arguments [incr at]]
            lappend filter $word $objects
            lappend summary "$word [object_text $objects]"
        } elseif {$word eq "-group"} {
            lappend groups [lindex $arguments [incr at]]
        } elseif {$word in {-comment -name}} {
            incr at
        } elseif {$word in {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path
                            -asynchronous -logically_exclusive -physically_exclusive -allow_paths}} {
            lappend flags $word
        } elseif {[string is double -strict $word] && $command ne "set_clock_groups" && $command ne "set_false_path"} {
            lappend summary $word
        } else {
            error "$command: cannot read '$word'"
        }
    }
    set side min_max
    if {$command eq "set_max_delay"} { set side max }
    if {$command eq "set_min_delay"} { set side min }
    if {$command in {set_false_path set_multicycle_path} && "-hold" in $flags && "-setup" ni $flags} { set side min }
    if {$command eq "set_false_path" && "-setup" in $flags && "-hold" ni $flags} { set side max }
    if {$command ne "set_clock_groups"} {
        return [list [list $filter] $side [join [concat [lsearch -all -inline $flags -hold] $summary] " "]]
    }

    # Clock groups cut every path between two of their groups, one group
    # alone against every other clock.
    if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} { lappend filters [list -from $one -to $other] }
        }
    }
    list $filters $side [join [lmap group $groups { object_text $group }] " | "]
}

# {pin {check_role capture_clock clock_pin}} of the selected paths
proc endpoints {side filters} {
    set found {}
    foreach filter $filters {
        foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count $::many -endpoint_path_count 1] {
            set pin [$end pin]
            set clock [$end target_clk]
            set clock_pin [expr {[$end target_clk_path] eq "NULL" ? "NULL" : [[$end target_clk_path] pin]}]
            dict set found $pin [list [$end check_role] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] $clock_pin]
        }
    }
    return $found
}

# Clock port behind every clock pin. A port is a clock port when it reaches
# register clock pins alone. A pin takes the clock port that reaches the
# fewest registers, because scan_clk and the functional clock both reach it
# through the root mux, whichever mode is read.
proc clock_domains {} {
    set register_clocks {}
    foreach pin [all_registers -clock_pins] { dict set register_clocks $pin 1 }
    set ports {}
    foreach port [all_inputs] {
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        set reached [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
        if {![llength $reached]} continue
        if {[llength [lmap pin $reached { if {[dict exists $register_clocks $pin]} continue; set pin }]]} continue
        lappend ports [list [get_full_name $port] [llength $reached] $port]
    }
    set domains {}
    foreach entry [lsort -integer -decreasing -index 1 $ports] {
        lassign $entry name count port
        foreach pin [get_fanout -from $port -flat -trace_arcs all] { dict set domains $pin $name }
    }
    return $domains
}

# First level of a flattened name
proc unit_of {instance_name} {
    if {[regexp {^([^./]+)\.} $instance_name -> unit]} { return $unit }
    return top
}

# {kind domain unit} of an endpoint
proc endpoint_kind {pin role clock clock_pin} {
    if {[$pin is_top_level_port]} { return [list "output port" $clock port] }
    set instance [$pin instance]
    set unit [unit_of [get_full_name $instance]]
    set domain $clock
    if {$clock_pin ne "NULL" && [dict exists $::domains $clock_pin]} { set domain [dict get $::domains $clock_pin] }
    if {[get_property $instance is_clock_gate]} {
        set kind "clock gate enable"
    } elseif {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        set kind "SRAM input"
    } elseif {![dict exists $::registers $instance]} {
        set kind "logic input"
    } elseif {$role in {recovery removal}} {
        set kind "register reset"
    } else {
        set kind "register data"
    }
    list $kind $domain $unit
}

proc emit {args} {
    puts $::handle [join $args \t]
}

if {[catch {

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach file [list $sdc_file $database] {
    if {![file exists $file]} { error "$file is missing" }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
    read_liberty $pdk_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Hold the path exceptions back while the SDC is read, so that each one is
# matched against the paths that none of them has cut. Case analysis goes in
# at once, because the port budgets take their reference registers from the
# clocks that it selects. Any timer warning stops the run, as a line that
# names nothing would leave an exception unseen.
set exceptions {}
set case_lines {}
foreach command $path_exceptions {
    rename ::$command {}
    interp alias {} ::$command {} held $command
}
rename ::set_case_analysis {}
interp alias {} ::set_case_analysis {} cased

set ::clock_tree_built 1
cd $root
with_output_to_variable messages { uplevel #0 [list source $sdc_file] }
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages warning]} { error "$sdc_file: $warning" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Recovery and clock gating checks make the reset pins and gate enables
# endpoints, as in the sign-off timing.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

foreach command [concat $path_exceptions set_case_analysis] {
    rename ::$command {}
    interp alias {} ::$command {} ::sta::$command
}
puts "constraints: $sdc_file, [llength $exceptions] path exceptions, [llength $case_lines] case lines"

# ------------------------------------------------------------------------------
# Reach of each exception
# ------------------------------------------------------------------------------

# Apply the delay limits first. They cut no path, and they make the paths
# from ports without an input delay, such as the asynchronous resets, timed.
# Reach counts both checks; changed counts only the side that the exception
# acts on.
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command in $delay_limits} { ::sta::$command {*}$arguments }
}

# Endpoints of each exception
set domains [clock_domains]
set registers {}
foreach instance [all_registers -cells] { dict set registers $instance 1 }
set handle [open $results w]
emit mode $mode $sdc_file $database
set excepted {}
set reach_failures {}
foreach exception $exceptions {
    lassign $exception command site arguments
    lassign [exception_filters $command $arguments] filters side summary
    set reached [endpoints min_max $filters]
    set changed [dict size [endpoints $side $filters]]
    emit exception $site $command $summary [dict size $reached] $side $changed
    if {![dict size $reached]} { lappend reach_failures "$site $command reaches no endpoint" }
    set kinds {}
    dict for {pin details} $reached {
        dict set excepted $pin 1
        dict incr kinds [endpoint_kind $pin {*}$details]
    }
    foreach kind [lsort [dict keys $kinds]] {
        emit kind $site {*}$kind [dict get $kinds $kind]
    }

    # A multicycle path is also listed by register bus, so that the table
    # shows which flops it reaches.
    if {$command eq "set_multicycle_path"} {
        set buses {}
        dict for {pin details} $reached {
            set name [get_full_name [expr {[$pin is_top_level_port] ? $pin : [$pin instance]}]]
            regsub {(\[\d+\])?(\$.*)?$} $name "" bus
            dict incr buses $bus
        }
        foreach bus [lsort [dict keys $buses]] {
            emit register $site $bus [dict get $buses $bus]
        }
    }
}
emit excepted $mode [dict size $excepted]

# ------------------------------------------------------------------------------
# Timed endpoints
# ------------------------------------------------------------------------------

foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command ni $delay_limits} { ::sta::$command {*}$arguments }
}
set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count $many -endpoint_path_count 1] {
    dict set timed [$end pin] 1
}
emit timed $mode [dict size $timed]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Register, clock gate and SRAM inputs at a constant
proc constant_pins {} {
    set pins {}
    foreach instance [all_registers -cells] { lappend pins {*}[get_pins -of_objects $instance -filter "direction == input"] }
    foreach instance [get_cells *] {
        if {[get_property $instance is_clock_gate]} { lappend pins {*}[get_pins -of_objects $instance -filter "direction == input"] }
    }
    set held {}
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set held $pin 1 }
    }
    return $held
}

# Each case line is lifted alone, with the others in place, to find the
# inputs that it holds. A line that a later unset_case_analysis took back
# holds nothing.
set constant [constant_pins]
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks $pin 1 }
foreach line $case_lines {
    lassign $line site arguments
    set value [lindex $arguments 0]
    set objects [lindex $arguments end]
    if {[catch { lmap port $objects { sta::get_port_pin $port } } port_pins]} {
        error "$site: case analysis on [object_text $objects], which are not ports"
    }
    set now [lsort -unique [lmap pin $port_pins { sta::pin_sim_logic_value $pin }]]
    if {$now ne $value} {
        emit case $site [object_text $objects] "$value, taken back" 0 0
        continue
    }
    unset_case_analysis $objects
    set lifted [constant_pins]
    set_case_analysis {*}$arguments
    set held [llength [lmap pin [dict keys $constant] { if {[dict exists $lifted $pin]} continue; set pin }]]
    set steered 0
    foreach pin [get_fanout -from $objects -flat -endpoints_only -trace_arcs all] {
        if {[dict exists $register_clocks $pin]} { incr steered }
    }
    emit case $site [object_text $objects] $value $held $steered
}
emit end
close $handle

if {[llength $reach_failures]} { error [join $reach_failures "; "] }
puts "exception endpoints: [llength $exceptions] exceptions, [dict size $excepted] endpoints, [dict size $timed] timed in $mode"

} message]} {
    puts "FAIL exception_endpoints: $message"
    exit 1
}
