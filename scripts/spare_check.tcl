# ------------------------------------------------------------------------------
# spare_check.tcl : spare-cell islands, their nets and their reach
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_setup.tcl]
source $check_root/flow/scan.tcl

# Grid islands of each block (the channel's among them, at the end) and the
# reserved islands, each with the registers that it must stand beside
set island_plan {
    lecco_prx {
        grid     21
        channel  0
        reserved {}
    }
    lecco_prx_q512 {
        grid     25
        channel  1
        reserved {
            copy0 {u_key_stage.g_two_cycle.copy_key0[0]}
            copy1 {u_key_stage.g_two_cycle.copy_key1[0]}
            bus   {u_key_stage.key_data[0]}
        }
    }
}

# Cells of every island, its tie cells aside
set island_mix {
    sg13g2_sdfrbp_1   2
    sg13g2_slgcp_1    1
    sg13g2_dlygate4sd3_1 1
    sg13g2_mux2_1     1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_inv_1      2
    sg13g2_xor2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_nand3_1    1
    sg13g2_buf_4      1
    sg13g2_antennanp  1
}
set flop_master    sg13g2_sdfrbp_1
set gate_master    sg13g2_slgcp_1
set tie_master     sg13g2_tielo
set tie_pin        L_LO
set tie_limit      8
set reserved_reach 60.0
set island_reach   200.0
set decap_pattern  sg13g2_decap_*
set fault_lines    12
set failures 0

# Pins that a metal-only change list rewires, as cell/pin with the net that
# each joins. Their cells count as used and leave the tie and output rules.
set listed_pins [dict create]
if {[info exists ::env(CHANGE_LIST)] && $::env(CHANGE_LIST) ne ""} {
    set handle [open $::env(CHANGE_LIST)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5} {
            puts "FAIL spares: change list row '$line' has [llength $fields] fields"
            exit 1
        }
        lassign $fields island cell pin leaves joins
        if {$island ne "-"} { dict set listed_pins [string map {\\ {}} $cell]/$pin $joins }
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc master_of {inst} { [$inst getMaster] getName }

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc most_common {counts} {
    if {[dict size $counts] == 0} { return "" }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

proc centre {box} {
    lassign $box lx ly ux uy
    list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[plain_name $inst] ([master_of $inst]) has no pin $pin" }
    return $iterm
}

# Follows a net up through the cells that match the patterns, by their input
# A, to the first other driver or a port. Returns that net, the inverters
# passed and the cells passed.
proc trace_up {net patterns} {
    set inversions 0
    for {set passed 0} {$passed < 512} {incr passed} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [master_of $cell]
        if {![matches_any $master $patterns]} break
        if {[string match sg13g2_inv_* $master]} { incr inversions }
        set net [[pin_of $cell A] getNet]
        if {$net eq "NULL"} { error "[plain_name $cell]/A is open" }
    }
    if {$passed == 512} { error "no end found above [$net getName]" }
    list $net $inversions $passed
}

# Walks a chain back from its scan_out port, from each scan flop's Q to its
# SCD, to a scan_in port. Repair puts inverter pairs on some Q nets, so the
# links may pass inverters as well as buffers and delay cells. Each flop's
# links in and out are kept as the masters passed.
proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops {}
    set links [dict create]
    set passed {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} { return [dict create fault "open after [llength $flops] flops"] }
        if {[dict exists $seen $net]} { return [dict create fault "loops at [$net getName]"] }
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [string map {\\ ""} [$port getName]] -> index]} {
                if {[llength $flops] > 0} { dict set links [plain_name [lindex $flops end]] in $passed }
                return [dict create index $index flops [lreverse $flops] links $links]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [dict create fault "nothing drives [$net getName]"] }
        set cell [$driver getInst]
        set master [master_of $cell]
        set pin [[$driver getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
            if {[llength $flops] > 0} { dict set links [plain_name [lindex $flops end]] in $passed }
            dict set links [plain_name $cell] out $passed
            lappend flops $cell
            set passed {}
            set net [[pin_of $cell SCD] getNet]
        } elseif {[matches_any $master {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}]} {
            lappend passed $master
            set net [[pin_of $cell A] getNet]
        } else {
            return [dict create fault "runs through [plain_name $cell]/$pin ($master)"]
        }
    }
}

# Every other pin on the net of an iterm, as cell/pin, and its ports
proc other_pins {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set pins [lmap port [$net getBTerms] { string map {\\ ""} [$port getName] }]
    foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend pins "[plain_name [$other getInst]]/[[$other getMTerm] getName]" }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Design and islands
# ------------------------------------------------------------------------------

if {[catch {
    open_design
    if {![dict exists $island_plan $top]} { error "no island plan for $top" }
    set plan [dict get $island_plan $top]

    # Islands by the tag in spare_<tag>_<master>_<index>
    set islands [dict create]
    set tag_of [dict create]
    foreach inst [[block] getInsts] {
        set name [plain_name $inst]
        if {![string match spare_* $name]} continue
        if {![regexp {^spare_([A-Za-z0-9]+)_(sg13g2_\w+)_(\d+)$} $name -> tag named_master index]} {
            error "cannot read the spare cell name $name"
        }
        dict lappend islands $tag $inst
        dict set tag_of $name $tag
    }
    if {[dict size $islands] == 0} { error "the design holds no spare cell" }

    set island_boxes [dict create]
    dict for {tag cells} $islands {
        set boxes [lmap cell $cells { box_of $cell }]
        dict set island_boxes $tag [list \
            [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
            [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
            [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
            [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
    }

    # The north channel is the soft blockage against the core's top edge.
    set core [[block] getCoreArea]
    set channel ""
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box yMax] == [$core yMax]} {
            set channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Tie cells an island needs for its tied pins
    set tied_pins 0
    foreach {name count} $island_mix {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "the library has no cell $name" }
        if {$name eq $flop_master} {
            incr tied_pins [expr {3 * $count}]
            continue
        }
        if {$name eq $gate_master} {
            incr tied_pins [expr {2 * $count}]
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr tied_pins $count }
        }
    }
    set tie_count [expr {($tied_pins + $tie_limit - 1) / $tie_limit}]
    set expected_mix [dict create {*}$island_mix $tie_master $tie_count]

    # --------------------------------------------------------------------------
    # Islands and reserved places
    # --------------------------------------------------------------------------

    set grid_count [dict get $plan grid]
    set channel_count [dict get $plan channel]
    set grid_tags {}
    for {set index 0} {$index < $grid_count} {incr index} { lappend grid_tags [format i%02d $index] }
    set channel_tags {}
    if {$channel_count > 0} { set channel_tags [lrange $grid_tags end-[expr {$channel_count - 1}] end] }

    set purpose_of [dict create]
    set faults {}
    set found_grid 0
    set found_channel 0
    set found_reserved 0
    set found_cover 0
    dict for {tag cells} $islands {
        if {[regexp {^i\d\d$} $tag]} {
            lassign [centre [dict get $island_boxes $tag]] x y
            set in_channel 0
            if {$channel ne ""} {
                lassign $channel lx ly ux uy
                set in_channel [expr {$x > $lx && $x < $ux && $y > $ly && $y < $uy}]
            }
            dict set purpose_of $tag [expr {$in_channel ? "channel" : "grid"}]
            if {$tag ni $grid_tags} {
                lappend faults "grid island $tag is beyond i[format %02d [expr {$grid_count - 1}]]"
                continue
            }
            incr found_grid
            if {$in_channel} { incr found_channel }
            if {$in_channel && $tag ni $channel_tags} { lappend faults "$tag stands in the north channel" }
            if {!$in_channel && $tag in $channel_tags} { lappend faults "$tag is not in the north channel" }
        } elseif {[dict exists $plan reserved $tag]} {
            dict set purpose_of $tag reserved
            incr found_reserved
        } elseif {[regexp {^c\d\d$} $tag]} {
            dict set purpose_of $tag cover
            incr found_cover
        } else {
            dict set purpose_of $tag other
            lappend faults "island $tag is neither a grid, a reserved nor a cover island of $top"
        }
    }
    foreach tag $grid_tags {
        if {![dict exists $islands $tag]} { lappend faults "grid island $tag is missing" }
    }
    dict for {purpose registers} [dict get $plan reserved] {
        if {![dict exists $islands $purpose]} { lappend faults "reserved island $purpose is missing" }
    }
    set reserved_names [join [dict keys [dict get $plan reserved]] ", "]
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_islands \
        [format "%d grid (%d in the channel), %d reserved, %d to cover; %s needs %d grid (%d), %d reserved%s" \
            $found_grid $found_channel $found_reserved $found_cover $top $grid_count $channel_count \
            [dict size [dict get $plan reserved]] [expr {$reserved_names eq "" ? "" : " ($reserved_names)"}]] \
        $faults]

    # The distance runs from the island's centre to the nearest register's.
    set faults {}
    set distances {}
    dict for {purpose registers} [dict get $plan reserved] {
        if {![dict exists $islands $purpose]} {
            lappend faults "no $purpose island"
            continue
        }
        lassign [centre [dict get $island_boxes $purpose]] x y
        set nearest ""
        foreach register $registers {
            foreach inst [[block] getInsts] {
                set name [plain_name $inst]
                if {$name ne $register && [string first "$register\$" $name] != 0} continue
                if {![string match sg13g2_*df* [master_of $inst]]} continue
                lassign [centre [box_of $inst]] register_x register_y
                set distance [microns [expr {hypot($x - $register_x, $y - $register_y)}]]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $register] }
            }
        }
        if {$nearest eq ""} {
            lappend faults "no register [join $registers { or }] for the $purpose island"
            continue
        }
        lassign $nearest distance register
        lappend distances [format "%s %.1f um from %s" $purpose $distance $register]
        if {$distance > $reserved_reach} { lappend faults [format "%s is %.1f um from %s" $purpose $distance $register] }
    }
    if {[dict size [dict get $plan reserved]] == 0} {
        set detail "$top has no reserved island"
    } else {
        set detail "[join $distances {, }], at most $reserved_reach"
    }
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_reserved $detail $faults]

    # --------------------------------------------------------------------------
    # Cells of each island
    # --------------------------------------------------------------------------

    # Gates are all cells but the flops, clock gates and ties, the antenna
    # diode included.
    set flops {}
    set gates {}
    set clock_gates {}
    set ties {}
    set mix_faults {}
    dict for {tag cells} $islands {
        set counts [dict create]
        foreach cell $cells {
            set master [master_of $cell]
            dict incr counts $master
            regexp {^spare_[A-Za-z0-9]+_(sg13g2_\w+)_\d+$} [plain_name $cell] -> named_master
            if {$named_master ne $master} { lappend mix_faults "[plain_name $cell] is a $master" }
            if {$master eq $flop_master} {
                lappend flops $cell
            } elseif {$master eq $tie_master} {
                lappend ties $cell
            } elseif {$master eq $gate_master} {
                lappend clock_gates $cell
            } else {
                lappend gates $cell
            }
        }
        foreach master [lsort -unique [concat [dict keys $counts] [dict keys $expected_mix]]] {
            set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
            set need [expr {[dict exists $expected_mix $master] ? [dict get $expected_mix $master] : 0}]
            if {$have != $need} { lappend mix_faults "$tag holds $have $master, not $need" }
        }
    }
    set mix_size [tcl::mathop::+ {*}[dict values $expected_mix]]
    lappend verdicts [list [expr {[llength $mix_faults] == 0}] spare_mix \
        "$mix_size cells an island, $tie_count of them ties for $tied_pins tied pins" $mix_faults]

    # Gate inputs and flop data inputs, each on a tie of its own island
    set tied {}
    set outputs {}
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {$type ne "SIGNAL" || [$mterm getIoType] ni {INPUT OUTPUT}} {
                error "cannot judge pin [plain_name $gate]/[$mterm getName] ($type [$mterm getIoType])"
            }
            if {[$mterm getIoType] eq "INPUT"} { lappend tied $iterm } else { lappend outputs $iterm }
        }
    }
    foreach flop $flops {
        foreach pin {D SCD SCE} { lappend tied [pin_of $flop $pin] }
        foreach pin {Q Q_N} { lappend outputs [pin_of $flop $pin] }
    }
    foreach clock_gate $clock_gates {
        foreach pin {GATE SCE} { lappend tied [pin_of $clock_gate $pin] }
    }

    set faults {}
    set listed_inputs 0
    foreach iterm $tied {
        set cell [$iterm getInst]
        set pin "[plain_name $cell]/[[$iterm getMTerm] getName]"
        if {[dict exists $listed_pins $pin]} {
            incr listed_inputs
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "$pin is open"
            continue
        }
        set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        if {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0} {
            lappend faults "$pin is open (nothing drives [$net getName])"
            continue
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
            lappend faults "$pin is on [$net getName], which has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
            continue
        }
        set driver [[lindex $drivers 0] getInst]
        set tag [dict get $tag_of [plain_name $cell]]
        if {[master_of $driver] ne $tie_master || ![dict exists $tag_of [plain_name $driver]] \
                || [dict get $tag_of [plain_name $driver]] ne $tag} {
            lappend faults "$pin is driven by [plain_name $driver], not by a tie of island $tag"
        }
    }
    set wrong_pins [llength $faults]
    set busiest 0
    foreach tie $ties {
        set tag [dict get $tag_of [plain_name $tie]]
        set loads [other_pins [pin_of $tie $tie_pin]]
        set busiest [expr {max($busiest, [llength $loads])}]
        if {[llength $loads] > $tie_limit} { lappend faults "[plain_name $tie] drives [llength $loads] pins" }
        foreach load $loads {
            if {![string match "spare_${tag}_*/*" $load]} { lappend faults "[plain_name $tie] drives $load" }
        }
    }
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_ties \
        "[expr {[llength $tied] - $listed_inputs - $wrong_pins}] of [expr {[llength $tied] - $listed_inputs}] pins on a tie of their island, up to $busiest a tie (limit $tie_limit), $listed_inputs rewired by the change list" \
        $faults]

    set faults {}
    set listed_outputs 0
    foreach iterm $outputs {
        if {[dict exists $listed_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]} {
            incr listed_outputs
            continue
        }
        set loads [other_pins $iterm]
        if {[llength $loads] > 0} {
            lappend faults "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] drives [join [lrange $loads 0 3] {, }]"
        }
    }
    set free_outputs [expr {[llength $outputs] - $listed_outputs}]
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_outputs \
        "[expr {$free_outputs - [llength $faults]}] of $free_outputs gate and flop outputs without loads, $listed_outputs rewired by the change list" $faults]

    # --------------------------------------------------------------------------
    # Cells used by the change list
    # --------------------------------------------------------------------------

    # A listed pin must be on the net that the list joins it to. A spare cell
    # counts as used when the list names one of its pins, and one that is
    # wired otherwise fails as a use that no list names.
    set faults {}
    set used [dict create]
    foreach iterm [concat $tied $outputs] {
        set cell [$iterm getInst]
        set pin "[plain_name $cell]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set current [expr {$net eq "NULL" ? "open" : [string map {\\ {}} [$net getName]]}]
        if {[dict exists $listed_pins $pin]} {
            set joins [string map {\\ {}} [dict get $listed_pins $pin]]
            if {$current ne $joins} { lappend faults "$pin is on $current, not on $joins as listed" }
            dict set used [plain_name $cell] [dict get $tag_of [plain_name $cell]]
            continue
        }
        if {[$iterm isOutputSignal]} {
            set touched [expr {[llength [other_pins $iterm]] > 0}]
        } else {
            set touched [expr {$net eq "NULL"}]
            if {!$touched} {
                set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
                set touched [expr {[llength $drivers] != 1 || [master_of [lindex $drivers 0]] ne $tie_master}]
            }
        }
        if {$touched} { lappend faults "$pin is wired, on $current, and no change list names it" }
    }
    foreach pin [dict keys $listed_pins] {
        set cell [lindex [split $pin /] 0]
        if {![dict exists $tag_of $cell]} { lappend faults "the change list names $pin, which is no spare pin" }
    }
    set spare_cells [expr {[llength $flops] + [llength $gates] + [llength $clock_gates]}]
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_used \
        "[dict size $used] of $spare_cells spare cells used, each by the change list" $faults]

    # --------------------------------------------------------------------------
    # Flops: clock, reset, scan enable and chains
    # --------------------------------------------------------------------------

    # The core_clk root is the net that most ungated core_clk registers reach
    # through clock buffers and inverters, the reset source the net that most
    # of them reach through buffers. Before the tree the root is the
    # registers' own clock net.
    set clock_cells {sg13g2_buf_* sg13g2_inv_*}
    set clock_roots [dict create]
    set reset_sources [dict create]
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_*df* [master_of $inst]] || [dict exists $tag_of [plain_name $inst]]} continue
        if {[clock_domain $inst] ne "core_clk"} continue
        set reset [[pin_of $inst RESET_B] getNet]
        if {$reset ne "NULL"} {
            lassign [trace_up $reset {sg13g2_buf_* sg13g2_inv_*}] source inversions
            dict incr reset_sources [list [$source getName] [expr {$inversions % 2}]]
        }
        set root [lindex [trace_up [[pin_of $inst CLK] getNet] $clock_cells] 0]
        set driver [net_driver $root]
        if {$driver ne "NULL" && [matches_any [master_of [$driver getInst]] {sg13g2_slgcp_* sg13g2_lgcp_*}]} continue
        dict incr clock_roots [$root getName]
    }
    set clock_root [most_common $clock_roots]
    set reset_source [most_common $reset_sources]
    if {$clock_root eq "" || $reset_source eq ""} { error "no ungated core_clk register to compare the spare flops with" }

    set chains [dict create]
    set chain_of [dict create]
    set links [dict create]
    foreach bterm [[block] getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [string map {\\ ""} [$bterm getName]] -> index]} continue
        set chain [trace_chain $bterm]
        dict set chains $index $chain
        if {[dict exists $chain fault]} continue
        foreach flop [dict get $chain flops] { dict set chain_of [plain_name $flop] [dict get $chain index] }
        set links [dict merge $links [dict get $chain links]]
    }
    if {[dict size $chains] == 0} { error "the design has no scan_out port" }

    set clock_faults {}
    set reset_faults {}
    set chain_faults {}
    set unchained 0
    set deepest 0
    set gated_flops 0
    foreach flop $flops {
        set name [plain_name $flop]
        # The flop's clock comes from its island's clock gate, through clock
        # buffers at most.
        set net [[pin_of $flop CLK] getNet]
        if {$net eq "NULL"} {
            lappend clock_faults "$name/CLK is open"
        } else {
            set driver [net_driver [lindex [trace_up $net $clock_cells] 0]]
            if {$driver eq "NULL" || [master_of [$driver getInst]] ne $gate_master \
                    || [dict get $tag_of [plain_name [$driver getInst]]] ne [dict get $tag_of $name]} {
                lappend clock_faults "$name/CLK does not come from the clock gate of its island"
            } else {
                incr gated_flops
            }
        }

        set net [[pin_of $flop RESET_B] getNet]
        if {$net eq "NULL"} {
            lappend reset_faults "$name/RESET_B is open"
        } else {
            lassign [trace_up $net {sg13g2_buf_* sg13g2_inv_*}] source inversions
            set source [list [$source getName] [expr {$inversions % 2}]]
            if {[lindex $source 0] ne [lindex $reset_source 0]} {
                lappend reset_faults "$name/RESET_B reaches [lindex $source 0], not [lindex $reset_source 0]"
            } elseif {[lindex $source 1] != [lindex $reset_source 1]} {
                lappend reset_faults "$name/RESET_B has the other polarity of [lindex $source 0]"
            }
        }

        # A spare flop stays out of the chains, its SCE and SCD on ties.
        if {[dict exists $chain_of $name]} {
            lappend chain_faults "$name is on scan chain [dict get $chain_of $name]"
        } else {
            incr unchained
        }
    }

    # Each island's clock gate takes its clock from the root. Its enable and
    # test enable are judged with the ties.
    foreach clock_gate $clock_gates {
        set name [plain_name $clock_gate]
        set net [[pin_of $clock_gate CLK] getNet]
        if {$net eq "NULL"} {
            lappend clock_faults "$name/CLK is open"
        } else {
            lassign [trace_up $net $clock_cells] root inversions passed
            set deepest [expr {max($deepest, $passed)}]
            if {[$root getName] ne $clock_root} { lappend clock_faults "$name/CLK reaches [$root getName], not $clock_root" }
        }
    }
    if {$gated_flops != [llength $flops]} {
        lappend clock_faults "$gated_flops of [llength $flops] spare flops take an island clock gate"
    }

    set root_driver [net_driver [[block] findNet $clock_root]]
    set root_cell [expr {$root_driver eq "NULL" ? "a port" : [plain_name [$root_driver getInst]]}]
    lappend verdicts [list [expr {[llength $clock_faults] == 0}] spare_clock \
        "[llength $flops] flops behind [llength $clock_gates] island clock gates on $clock_root from $root_cell ([dict get $clock_roots $clock_root] ungated core_clk registers), [expr {$deepest ? "through up to $deepest tree cells" : "directly"}]" \
        $clock_faults]
    lappend verdicts [list [expr {[llength $reset_faults] == 0}] spare_reset \
        [format "RESET_B from %s through %s inverters (%d core_clk registers)" [lindex $reset_source 0] \
            [expr {[lindex $reset_source 1] ? "an odd count of" : "an even count of"}] [dict get $reset_sources $reset_source]] \
        $reset_faults]

    set chain_lines {}
    dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
        if {[dict exists $chain fault]} {
            lappend chain_lines [format "%-12s %-12s %s" "" "scan_out\[$index\]" "broken, [dict get $chain fault]"]
            continue
        }
        set members [dict get $chain flops]
        set spares [llength [lmap flop $members { expr {[dict exists $tag_of [plain_name $flop]] ? 1 : [continue]} }]]
        set inverters 0
        dict for {name link} [dict get $chain links] {
            incr inverters [llength [lsearch -all -glob [dict get $link out] sg13g2_inv_*]]
        }
        if {[llength $members] > 0} {
            incr inverters [llength [lsearch -all -glob [dict get $chain links [plain_name [lindex $members 0]] in] sg13g2_inv_*]]
        }
        lappend chain_lines [format "%-12s %-12s %6d %7d %10d" "scan_in\[[dict get $chain index]\]" "scan_out\[$index\]" \
            [llength $members] $spares $inverters]
    }
    lappend verdicts [list [expr {[llength $chain_faults] == 0}] spare_chains \
        "$unchained of [llength $flops] flops outside the scan chains" $chain_faults]

    # --------------------------------------------------------------------------
    # Reach
    # --------------------------------------------------------------------------

    # Distance from each cell's centre to the nearest island's box
    set faults {}
    set far {}
    set worst [list 0.0 ""]
    set counted 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[string match $decap_pattern [$master getName]] || [dict exists $tag_of [plain_name $inst]]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend faults "[plain_name $inst] is not placed"
            continue
        }
        lassign [centre [box_of $inst]] x y
        set nearest ""
        dict for {tag box} $island_boxes {
            lassign $box lx ly ux uy
            set distance [expr {hypot(max($lx - $x, 0.0, $x - $ux), max($ly - $y, 0.0, $y - $uy))}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set nearest [microns $nearest]
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest [plain_name $inst] [format "%.2f %.2f" [microns $x] [microns $y]]]
        }
        if {$nearest > $island_reach} {
            lappend far [list $nearest [format "%s at %.1f %.1f um" [plain_name $inst] [microns $x] [microns $y]]]
        }
        incr counted
    }
    foreach item [lsort -real -decreasing -index 0 $far] {
        lappend faults [format "%s, %.1f um from the nearest island" [lindex $item 1] [lindex $item 0]]
    }
    lassign $worst worst_distance worst_cell worst_place
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_reach \
        [format "%d cells, worst %.1f um (%s at %s um), at most %.0f" $counted $worst_distance $worst_cell $worst_place $island_reach] \
        $faults]

    # --------------------------------------------------------------------------
    # Held
    # --------------------------------------------------------------------------

    set faults {}
    set unheld 0
    foreach cell [concat $gates $ties] {
        if {![$cell isDoNotTouch]} {
            lappend faults "[plain_name $cell] has no dont_touch"
            incr unheld
        }
    }
    set loose 0
    foreach cell [concat $flops $gates $ties] {
        set status [$cell getPlacementStatus]
        if {$status ni {FIRM LOCKED}} {
            lappend faults "[plain_name $cell] is $status"
            incr loose
        }
    }
    set held_count [expr {[llength $gates] + [llength $ties]}]
    set cell_count [expr {[llength $flops] + $held_count}]
    lappend verdicts [list [expr {[llength $faults] == 0}] spare_held \
        "[expr {$held_count - $unheld}] of $held_count gates and ties dont_touch, [expr {$cell_count - $loose}] of $cell_count cells FIRM or LOCKED" \
        $faults]
} message]} {
    stop_check spares $message
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set order {grid 0 channel 1 reserved 2 cover 3 other 4}
set tags [lsort -command {apply {{a b} {
    set rank_a [dict get $::order [dict get $::purpose_of $a]]
    set rank_b [dict get $::order [dict get $::purpose_of $b]]
    expr {$rank_a != $rank_b ? $rank_a - $rank_b : [string compare $a $b]}
}}} [dict keys $islands]]

puts ""
puts [format "%-7s %-9s %9s %9s %6s   %s" island purpose x_um y_um cells "flops (scan_in)"]
foreach tag $tags {
    lassign [dict get $island_boxes $tag] lx ly
    set members {}
    foreach cell [dict get $islands $tag] {
        set name [plain_name $cell]
        if {[master_of $cell] ne $flop_master} continue
        set chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "none"}]
        lappend members "[string range $name [string length "spare_${tag}_"] end]:$chain"
    }
    puts [format "%-7s %-9s %9.2f %9.2f %6d   %s" $tag [dict get $purpose_of $tag] [microns $lx] [microns $ly] \
        [llength [dict get $islands $tag]] [join [lsort $members] " "]]
}

# Cells used by the change list, by island, and the cells left
puts ""
puts [format "%-7s %5s   %s" island left "used by the change list"]
set left_by_master [dict create]
foreach tag $tags {
    set names {}
    set left 0
    foreach cell [dict get $islands $tag] {
        set name [plain_name $cell]
        if {[master_of $cell] eq $tie_master} continue
        if {[dict exists $used $name]} {
            lappend names [string range $name [string length "spare_${tag}_"] end]
        } else {
            incr left
            dict incr left_by_master [master_of $cell]
        }
    }
    if {[llength $names] > 0 || [dict size $used] > 0} {
        puts [format "%-7s %5d   %s" $tag $left [expr {[llength $names] ? [join [lsort $names] " "] : "none"}]]
    }
}
puts "left, by master: [join [lmap {master count} $left_by_master { list $master $count }] {, }]"

puts ""
puts [format "%-12s %-12s %6s %7s %10s" scan_in scan_out flops spares inverters]
foreach line $chain_lines { puts $line }

puts ""
foreach item $verdicts {
    lassign $item ok name detail faults
    verdict $ok $name $detail
    foreach fault [lrange $faults 0 [expr {$fault_lines - 1}]] { puts "     $fault" }
    if {[llength $faults] > $fault_lines} { puts "     and [expr {[llength $faults] - $fault_lines}] more" }
}

finish_check spares
