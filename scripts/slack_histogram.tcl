# ------------------------------------------------------------------------------
# slack_histogram.tcl : setup slack of every endpoint by path group
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] check_setup.tcl]

set results $::env(SLACK_RESULTS)
set corner  [check_env SLACK_CORNER slow]

open_design
open_timing

# One line an endpoint: its worst path in each path group
with_output_to_variable text {
    report_checks -path_delay max -corner $corner -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4
}

set group ""
set count 0
set handle [open $results.new w]
puts $handle "# CORE_PERIOD $::env(CORE_PERIOD) corner $corner database [check_env CHECK_DB $::build_dir/finish.odb] parasitics [check_env CHECK_SPEF estimated]"
foreach line [split $text \n] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> name]} {
        set group $name
        continue
    }
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
        if {$group eq ""} { error "endpoint line before any path group: $line" }
        puts $handle "$group\t$pin\t$slack"
        incr count
    }
}
close $handle
if {$count == 0} { error "no endpoint lines in the timing report" }
file rename -force $results.new $results
puts "slack: $count endpoints written to $results"
