# ------------------------------------------------------------------------------
# metal_change_final.tcl : database, netlists and timing of a changed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_def $::env(LAYOUT_DEF)
read_constraints 1

# DEF does not carry dont_touch, so the spare gates, their ties and the shared
# SRAM ties take it again as the spare and placement stages gave it.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {([string match spare_* $name] && [[$inst getMaster] getName] ne $spare_flop) || [regexp {^tie_\d+$} $name]} {
        $inst setDoNotTouch 1
    }
}

# DEF lists the supply pins first, and the database keeps that order, so that
# the abstract would list them first too. Made again, they come last, as in
# the start's database, and the abstract matches the start's.
foreach name {VDD VSS} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    set signal [$bterm getSigType]
    set direction [$bterm getIoType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        lappend pins [list [$bpin getPlacementStatus] \
            [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $signal
    $bterm setIoType $direction
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $bpin {*}$box }
        $bpin setPlacementStatus $status
    }
}

# The router's own checks on the spliced wiring. In the routing session a
# tapped net's loads were off the net, so its old wiring read as shorts at
# their pins there.
check_placement
drt::check_drc -output_file $build_dir/finish_drc.rpt
set violations [regexp -all -line {^violation type:} [read [set handle [open $build_dir/finish_drc.rpt]]]]
close $handle
if {$violations > 0} { error "metal_change: $violations routing violations, see finish_drc.rpt" }
set antenna_nets [check_antennas -report_file $build_dir/finish.antenna.rpt]
if {$antenna_nets != 0} { error "metal_change: $antenna_nets nets break the antenna rule" }

write_db $build_dir/finish.odb
write_verilog $build_dir/finish.v
write_verilog -include_pwr_gnd $build_dir/finish_pg.v

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$top.spef
read_spef $build_dir/$top.spef
report_stage finish

# ------------------------------------------------------------------------------
# Pins that the change list names
# ------------------------------------------------------------------------------

# Every input pin on a net that the list joins, with the setup slack at the slow corner
# and the hold slack at both corners of the worst path through it.
set pins {}
set handle [open $build_dir/metal_change.joined]
foreach name [split [string trim [read $handle]] \n] {
    foreach iterm [[[block] findNet $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $antenna_diode} continue
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
}
close $handle

with_output_to_variable text {
    puts [format "%-64s %9s %9s %9s" pin setup_slow hold_slow hold_fast]
    foreach pin $pins {
        set slacks {}
        foreach {delay corner} {max slow min slow min fast} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
            if {$path eq ""} { error "metal_change: no timed path through [get_full_name $pin]" }
            lappend slacks [get_property $path slack]
        }
        puts [format "%-64s %9.3f %9.3f %9.3f" [get_full_name $pin] {*}$slacks]
    }
}
set handle [open $build_dir/metal_change.pins.rpt w]
puts -nonewline $handle $text
close $handle
puts -nonewline $text
