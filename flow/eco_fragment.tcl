# ------------------------------------------------------------------------------
# eco_fragment.tcl : fragment flag ECO on release 1.0's routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set step $::env(ECO_STEP)

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the database" }
    return $net
}

proc new_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]
}

# Nets that carry the same signal as net: up through buffers to the root,
# then down through every buffer below it.
proc buffered_family {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set family [list $net]
    for {set k 0} {$k < [llength $family]} {incr k} {
        foreach iterm [[lindex $family $k] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                if {$out ne "NULL" && [lsearch -exact $family $out] < 0} { lappend family $out }
            }
        }
    }
    return $family
}

# The member of the family that feeds pin on the register nearest to inst,
# so that a new register takes the clock or reset of its neighbours. A clock
# tree's root, the clock gate's output, is passed over, and so are members at the
# fanout limit of 8, since a clock leaf can't be buffered again.
proc nearest_leaf {net pin inst} {
    set family [buffered_family $net]
    if {$pin eq "CLK"} { set family [lrange $family 1 end] }
    set place [center $inst]
    set best ""
    set best_distance 0
    foreach member $family {
        set loads 0
        foreach iterm [$member getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { incr loads }
        }
        if {$loads >= 8} continue
        foreach iterm [$member getITerms] {
            if {[[$iterm getMTerm] getName] ne $pin || [$iterm getInst] eq $inst} continue
            set d [distance $place [center [$iterm getInst]]]
            if {$best eq "" || $d < $best_distance} {
                set best $member
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { error "eco: no net below [$net getName] feeds $pin" }
    return $best
}

proc routing_layers {} {
    dict for {layer adjustment} $::layer_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_layer-$::max_layer
}

# Detailed route, with antenna repair and a second route where the first
# leaves violations.
proc route_changes {stage} {
    detailed_route -output_drc $::build_dir/${stage}_drc.rpt -verbose 1
    check_antennas -report_file $::build_dir/${stage}_antenna.rpt
    if {[file size $::build_dir/${stage}_antenna.rpt] > 0 && [regexp {violated|VIOLAT} [read_file $::build_dir/${stage}_antenna.rpt]]} {
        repair_antennas $::antenna_diode -ratio_margin 30
        detailed_placement
        detailed_route -output_drc $::build_dir/${stage}_drc.rpt -verbose 1
        check_antennas -report_file $::build_dir/${stage}_antenna.rpt
    }
}

# The ends that the change feeds: the new registers' data and scan inputs,
# the scan inputs that their outputs now feed, and the rewired macro pins.
proc change_endpoints {} {
    set endpoints {}
    foreach name $::eco_registers {
        set inst [[block] findInst $name]
        lappend endpoints [$inst findITerm D] [$inst findITerm SCD]
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend endpoints $iterm }
        }
    }
    foreach entry $::eco_rewired {
        lassign $entry inst_name pin
        lappend endpoints [[[block] findInst $inst_name] findITerm $pin]
    }
    return $endpoints
}

# Delay cells ahead of each end under the hold margin, one at a time, timed
# with the extracted wires. Returns the number of cells.
proc pad_hold {margin} {
    set padded 0
    foreach iterm [change_endpoints] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        for {set round 0} {$round < 4 && [get_property $pin slack_min] < $margin} {incr round} {
            puts "eco: hold [get_full_name $pin] [format %.3f [get_property $pin slack_min]] ns, one delay cell"
            insert_buffer -buffer_cell $::line_input_cell -load_pins $pin -buffer_name eco11_hold -net_name eco11_hold
            incr padded
        }
        if {[get_property $pin slack_min] < $margin} {
            puts "eco: hold [get_full_name $pin] keeps [get_property $pin slack_min] ns"
        }
    }
    return $padded
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} { lappend ::touched_nets [$old getName] }
    lappend ::touched_nets [$net getName]
}

# ------------------------------------------------------------------------------
# Insert: the new logic, placed, clocked and stitched
# ------------------------------------------------------------------------------

if {$step eq "insert"} {
    read_db $::env(RELEASE_DB)
    read_constraints 1
    read_sdc [file join [file dirname $sdc_file] lecco_prx.eco.sdc]
    source $::env(ECO_PATCH)
    set touched_nets {}
    routing_layers

    # Release 1.0's slack and arrival at the driver of every copy that the
    # patch may use
    read_spef $::env(RELEASE_SPEF)
    foreach entry $eco_cells {
        foreach connection [lindex $entry 2] {
            if {[lindex $connection 2] ne "layout"} continue
            foreach name [lrange $connection 3 end] {
                if {[info exists driver_slack($name)]} continue
                set driver [net_driver [find_net $name]]
                if {$driver eq "NULL"} continue
                set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
                set slack [get_property $pin slack_max]
                if {$slack eq "INF" || $slack > 100} { set slack 100 }
                set driver_slack($name) $slack
                set driver_arrival($name) [expr {max([get_property $pin arrival_max_rise], \
                                                     [get_property $pin arrival_max_fall])}]
            }
        }
    }

    global_route -start_incremental
    remove_fillers

    # Release 1.0's cells stay where they are.
    set release_cells {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend release_cells $inst
        }
    }

    # New cells and nets
    set new_cells {}
    set layout_pins {}
    foreach entry $eco_cells {
        lassign $entry name master connections
        if {[dict exists $scan_twin $master]} { set master [dict get $scan_twin $master] }
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
        if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
        lappend new_cells $inst
        foreach connection $connections {
            lassign $connection pin direction kind net_name
            switch $kind {
                new     { set net [new_net $net_name] }
                layout  {
                    set net [find_net $net_name]
                    lappend layout_pins [list $inst $pin [lrange $connection 3 end]]
                }
                default { error "eco: $name $pin is tied to $kind, which the patch does not expect" }
            }
            [$inst findITerm $pin] connect $net
            lappend touched_nets [$net getName]
        }
    }
    puts "eco: [llength $new_cells] cells added"

    # The key SRAM's bit 1 leaves its tie for the new flag.
    foreach entry $eco_rewired {
        lassign $entry inst_name pin ref old_name
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
        lassign $ref kind net_name
        set net [expr {$kind eq "new" ? [new_net $net_name] : [find_net $net_name]}]
        reconnect [$inst findITerm $pin] $net
        puts "eco: $inst_name $pin moves from $old_name to $net_name"
    }

    # Cells that the change leaves without loads
    set removed {}
    foreach name $eco_dead {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} { error "eco: no instance $name to sweep" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                error "eco: $name still drives [$net getName]"
            }
            odb::dbNet_destroy $net
        }
        lappend removed $name
        set release_cells [lsearch -all -inline -not -exact $release_cells $inst]
        odb::dbInst_destroy $inst
    }
    puts "eco: [llength $removed] cells removed: $removed"

    # Each new cell starts at the mean place of the pins that it connects to,
    # a few rounds over the new cells. Clock, reset and scan nets pull nothing,
    # and a new register follows its data input alone: the fragment flag's
    # cone then stays by the fine stage, and the long wire to the key SRAM
    # starts at a register, where it has the whole cycle.
    set global_pins {CLK RESET_B SCE SCD}
    set register_outputs [lmap name $eco_registers { list $name Q }]
    array unset place
    foreach inst $new_cells { set place($inst) {} }
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $new_cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in $global_pins} continue
                if {[list [$inst getName] [[$iterm getMTerm] getName]] in $register_outputs} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[info exists place($cell)]} {
                        if {$place($cell) eq ""} continue
                        lassign $place($cell) x y
                    } else {
                        lassign [center $cell] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} { set next($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
        foreach inst $new_cells { if {[info exists next($inst)]} { set place($inst) $next($inst) } }
    }
    foreach inst $new_cells {
        if {$place($inst) eq ""} { error "eco: no place for [$inst getName]" }
        lassign $place($inst) x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    check_placement

    # Each input from release 1.0's logic takes the earliest copy of its
    # signal among those under the fanout limit whose release 1.0 paths keep
    # 1 ns of setup slack, else the copy with the most slack, under the limit
    # if one is. A critical select line's root then keeps its load, and the
    # new paths avoid slow buffer chains.
    foreach entry $layout_pins {
        lassign $entry inst pin names
        if {$pin in $global_pins || [llength $names] < 2} continue
        set best ""
        foreach name $names {
            if {![info exists driver_slack($name)]} continue
            set full [expr {[llength [[find_net $name] getITerms]] - 1 >= 8}]
            set key [list [expr {$full ? 2 : $driver_slack($name) < 1.0}] \
                         [expr {$driver_slack($name) < 1.0 ? -$driver_slack($name) : $driver_arrival($name)}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best [find_net $name]
                set best_key $key
            }
        }
        if {$best ne ""} { reconnect [$inst findITerm $pin] $best }
    }

    # Where the chosen copy takes two or more new loads and has under 2.2 ns
    # of slack in this view, which reads about 1 ns more than sign-off with
    # its derates and maximum RC, the new loads hang on one buffer placed by
    # its driver. The critical net then carries one pin more and no long
    # wire.
    set shielded 0
    set new_loads {}
    foreach entry $layout_pins {
        lassign $entry inst pin
        if {$pin in $global_pins} continue
        set net [[$inst findITerm $pin] getNet]
        dict lappend new_loads [$net getName] "[$inst getName]/$pin"
    }
    dict for {name loads} $new_loads {
        if {![info exists driver_slack($name)] || $driver_slack($name) >= 2.2} continue
        if {[llength $loads] < 2} continue
        set driver [[net_driver [find_net $name]] getInst]
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] -location [list [microns $x] [microns $y]] \
            -buffer_name eco11_shield -net_name eco11_shield
        lappend touched_nets $name
        incr shielded
    }
    puts "eco: $shielded critical nets keep one new load"
    if {$shielded > 0} {
        detailed_placement
        check_placement
    }

    # Clock, reset and scan enable from the leaf nearest each new register
    set registers {}
    foreach name $eco_registers {
        set inst [[block] findInst $name]
        lappend registers $inst
        foreach pin {CLK RESET_B} {
            set iterm [$inst findITerm $pin]
            reconnect $iterm [nearest_leaf [$iterm getNet] $pin $inst]
        }
    }

    # Each new register goes into the core_clk chain link that passes nearest,
    # ahead of the flop that ends the link, so that no chain changes its ends.
    set used {}
    foreach inst $registers {
        set here [center $inst]
        set best ""
        foreach flop $release_cells {
            if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
            if {$flop in $used} continue
            if {[clock_domain $flop] ne "core_clk"} continue
            set d [distance $here [center $flop]]
            if {$best ne "" && $d >= $best_distance} continue
            set link [[$flop findITerm SCD] getNet]
            set driver [net_driver $link]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {![string match sg13g2_sdf* [[$source getMaster] getName]]} continue
            if {[clock_domain $source] ne "core_clk"} continue
            set best $flop
            set best_distance $d
        }
        if {$best eq ""} { error "eco: no core_clk chain link for [$inst getName]" }
        lappend used $best
        set link [[$best findITerm SCD] getNet]
        reconnect [$inst findITerm SCD] $link
        reconnect [$best findITerm SCD] [[$inst findITerm Q] getNet]
        reconnect [$inst findITerm SCE] [nearest_leaf [[$best findITerm SCE] getNet] SCE $inst]
        puts "eco: scan [$inst getName] goes between [[[net_driver $link] getInst] getName] and [$best getName]"
    }

    # Wires of every net whose pins changed are routed again.
    set rerouted {}
    foreach name [lsort -unique $touched_nets] {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted $name
    }
    puts "eco: [llength $rerouted] nets to route"
    set handle [open $build_dir/insert.nets w]
    puts $handle [join $rerouted \n]
    close $handle

    foreach inst $release_cells { $inst setPlacementStatus PLACED }
    file delete -force $build_dir/insert.congestion.rpt
    global_route -end_incremental -congestion_report_file $build_dir/insert.congestion.rpt
    route_changes insert

    save_stage insert
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/insert.spef
    read_spef $build_dir/insert.spef
    report_stage insert
}

# ------------------------------------------------------------------------------
# Repair: timing closed again on the ECO database alone
# ------------------------------------------------------------------------------

if {$step eq "repair"} {
    read_db $build_dir/insert.odb
    read_constraints 1
    read_sdc [file join [file dirname $sdc_file] lecco_prx.eco.sdc]
    read_spef $build_dir/insert.spef
    source $::env(ECO_PATCH)
    routing_layers

    # Only new cells may be resized; release 1.0's keep their size and place,
    # and repair buffers go into the free rows.
    set release_cells {}
    foreach inst [[block] getInsts] {
        if {[string match eco11_* [$inst getName]] || [$inst getName] in $eco_registers} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend release_cells $inst }
    }
    set_dont_touch [get_cells [lmap inst $release_cells { $inst getName }]]
    puts "eco: [llength $release_cells] release cells held"

    # Release 1.0's own scan links sit within 0.03 ns of zero hold slack in
    # the flow's view, and 0.065 ns clear at sign-off. A repair that keeps
    # margin in hand padded over a hundred of them, so the hold repair mends
    # only the ends that miss, and aims those 0.03 ns past zero. Neither
    # repair may move a cell. The router's options for this stand in the
    # tools' hook, which defines repair_changed_setup and repair_changed_hold.
    source $::env(ECO_REPAIR_HOOK)
    set fragment_hold_margin 0.03
    global_route -start_incremental
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_changed_setup
    repair_changed_hold $fragment_hold_margin

    foreach inst $release_cells { $inst setPlacementStatus LOCKED }
    detailed_placement
    check_placement
    foreach inst $release_cells { $inst setPlacementStatus PLACED }
    unset_dont_touch [get_cells [lmap inst $release_cells { $inst getName }]]

    file delete -force $build_dir/eco.congestion.rpt
    global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
    route_changes eco

    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $build_dir/eco.spef
    read_spef $build_dir/eco.spef

    # The ends that the change feeds get release 1.0's route-stage hold margin
    # on the extracted wires. Before routing, the flow read the key SRAM's new
    # input 0.09 ns better than after, and sign-off 0.03 ns worse again.
    global_route -start_incremental
    set padded [pad_hold $hold_margin]
    puts "eco: $padded delay cells"
    if {$padded > 0} {
        foreach inst $release_cells { $inst setPlacementStatus LOCKED }
        detailed_placement
        check_placement
        foreach inst $release_cells { $inst setPlacementStatus PLACED }
        global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
        route_changes eco
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
        write_spef $build_dir/eco.spef
        read_spef $build_dir/eco.spef
    } else {
        global_route -end_incremental
    }
    foreach iterm [change_endpoints] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        puts [format "eco: end %-60s hold %6.3f setup %6.3f" [get_full_name $pin] \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }

    save_stage eco
    report_stage eco
}
