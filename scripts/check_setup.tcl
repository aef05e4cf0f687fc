# ------------------------------------------------------------------------------
# check_setup.tcl : database, constraints and parasitics for checks
# ------------------------------------------------------------------------------

set check_root [file normalize [file join [file dirname [info script]] ..]]
source $check_root/flow/setup.tcl

# The checks time the functional mode alone, with the constraint files that
# both blocks share.
set sdc_file $check_root/constraints/lecco_prx.func.sdc

proc check_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc verdict {ok name detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# A check that cannot finish prints its reason and fails.
proc stop_check {check message} {
    puts "FAIL $check: $message"
    puts "CHECK [string toupper $check] FAIL (did not run)"
    exit 1
}

proc finish_check {check} {
    set title [string toupper $check]
    if {$::failures} {
        puts "CHECK $title FAIL ($::failures)"
        exit 1
    }
    puts "CHECK $title PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# CHECK_DB names a database or DEF, CHECK_EDITS a script of deliberate faults.
proc open_design {} {
    set database [check_env CHECK_DB $::build_dir/finish.odb]
    if {![file exists $database]} { error "$database is missing" }
    if {[file extension $database] eq ".def"} {
        read_def $database
    } else {
        read_db $database
    }
    puts "design: $database"
    if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
        puts "design: applying $::env(CHECK_EDITS)"
        source $::env(CHECK_EDITS)
    }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# CHECK_SPEF names the extracted parasitics of a routed design, read for both
# corners. Without it the wires are estimated from placement.
proc open_timing {} {
    read_constraints 1
    set_propagated_clock [all_clocks]
    set spef [check_env CHECK_SPEF ""]
    if {$spef eq ""} {
        estimate_parasitics -placement
        puts "parasitics: estimated from placement"
        return
    }
    if {![file exists $spef]} { error "$spef is missing" }
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $spef
    }
    puts "parasitics: $spef"
}

# Instance name as the timer prints it, without the escapes of the database.
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# The one timer pin of an instance, found without wildcards.
proc timer_pin {inst pin} {
    set name "[plain_name $inst]/$pin"
    set pins [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {[llength $pins] != 1 || [get_full_name $pins] ne $name} { error "the timer has no pin $name" }
    return $pins
}

# Early and late arrival of the rising clock edge at a pin, in ns.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising $clock arrival at [get_full_name $pin] in the $corner corner"
    }
    list $early $late
}
