# ------------------------------------------------------------------------------
# lecco_prx.port_references.sdc : reference registers of the port budgets
# ------------------------------------------------------------------------------

# A budget that counts from the mean clock arrival moves with it from corner
# to corner, and a stand-alone SDC can only name one register. Sign-off's
# modes set PORT_REFERENCES, and their budgets then count from the
# registers that the block's reference pin file names, the same as in its
# hand-off SDC.
# The layout's stages leave it unset and count from the mean, so a new
# layout does not depend on the names that the last one gave.
proc port_references_used {} {
    if {[info exists ::PORT_REFERENCES]} { return [expr {$::PORT_REFERENCES eq "1"}] }
    expr {[info exists ::env(PORT_REFERENCES)] && $::env(PORT_REFERENCES) eq "1"}
}

# lecco_prx's file is lecco_prx.reference_pins.sdc. lecco_prx_q512 sets
# PORT_REFERENCE_PINS to its own.
proc port_reference_file {} {
    if {[info exists ::PORT_REFERENCE_PINS]} { return $::PORT_REFERENCE_PINS }
    if {[info exists ::env(PORT_REFERENCE_PINS)]} { return $::env(PORT_REFERENCE_PINS) }
    return lecco_prx.reference_pins.sdc
}

if {[port_references_used]} {
    source [file join [file dirname [info script]] [port_reference_file]]
}

# ------------------------------------------------------------------------------
# Clock registers
# ------------------------------------------------------------------------------

# The named register lies within 10 ps of the mean at every corner, which
# make check-handoff-sdc requires. Budgets that count from it are widened by
# 10 ps on both sides, so that they still cover the same budgets counted from
# the mean, which sign-off's constraint check confirms. On a trial layout
# of lecco_prx for release 4.1 no scan_clk register lay within 6 ps of the
# mean both with the hand-off views' parasitics and in sign-off's extraction
# (6.26 ps at best), which differed by up to 17 ps for one register.
set port_reference_margin [expr {[port_references_used] ? 0.010 : 0.0}]

# The words of at_mean_arrival, with the named register as the reference
# once the tree is built
proc at_port_reference {clock} {
    set words [at_mean_arrival $clock]
    if {"-reference_pin" ni $words || ![port_references_used]} { return $words }
    if {![info exists ::port_reference_pin($clock)]} {
        error "[port_reference_file] names no register for $clock"
    }
    set pin [get_pins -quiet $::port_reference_pin($clock)]
    if {[llength $pin] != 1} {
        error "reference register $::port_reference_pin($clock) of $clock is not in the layout: make handoff-sdc-references"
    }
    list -clock $clock -reference_pin $pin
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Clock pin of the scan flop that a scan port meets, the first of its chain
# for scan_in and the last for scan_out. Between them lie the port buffer,
# inverter pairs of timing repair and, on scan_in, the delay cells of hold
# repair. Antenna diodes that the router's repair hangs on these nets are
# passed over.
proc scan_flop_clock_pin {port} {
    set port [get_ports $port]
    set side [get_property $port direction]
    set net [get_nets [get_full_name $port]]
    for {set hops 0} {$hops < 16} {incr hops} {
        set pins {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
            if {![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
        }
        if {[llength $pins] != 1} break
        set cell [get_cells -of_objects $pins]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
            if {[llength $clock_pin] == 1} { return $clock_pin }
            break
        }
        set onward [expr {$side eq "input" ? "output" : "input"}]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $onward"]]
    }
    error "[get_full_name $port] reaches no single scan flop through buffers and inverters"
}

# The words of at_mean_arrival with the reference moved to the port's scan
# flop. Before the tree they stay '-clock CLOCK', as at_mean_arrival gives
# them, so the flow and synthesis can read the file before the chains exist.
proc at_scan_flop {words port} {
    if {"-reference_pin" ni $words} { return $words }
    list {*}[lrange $words 0 1] -reference_pin [scan_flop_clock_pin $port]
}

# A scan flop's clock arrives up to 0.215 ns from its clock's mean arrival
# (release 2.0, sign-off's clock check). Each scan budget is widened by
# 0.3 ns on both sides of its flop's own arrival, so that it still covers the
# same budget counted from the mean, which sign-off's constraint check
# confirms at every corner. The hand-off SDC gives the same figures.
set scan_port_margin 0.3
