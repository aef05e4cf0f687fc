# ------------------------------------------------------------------------------
# scan.tcl : scan flop swap and location-ordered chain stitching
# ------------------------------------------------------------------------------

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The database refuses a master with more pins, so each flop is made anew
# under its own name, with its place and connections.
proc replace_master {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set replaced [odb::dbInst_create [block] $master $name]
    foreach {pin net} $connections { [$replaced findITerm $pin] connect $net }
    if {$status ne "NONE"} {
        $replaced setLocation {*}$location
        $replaced setPlacementStatus $status
    }
    return $replaced
}

proc swap_scan_flops {} {
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $name]} continue
        set twin [[ord::get_db] findMaster [dict get $::scan_twin $name]]
        set scan_flop [replace_master $inst $twin]
        [$scan_flop findITerm SCE] connect $scan_enable
        incr swapped
    }

    # The RTL's clock gates carry scan_en already, ORed with their reset.
    # A gate whose test enable is open or tied gets scan_en here.
    set gates 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set test_enable [$inst findITerm SCE]
        set net [$test_enable getNet]
        if {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$net eq $scan_enable || ($driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} continue
            $test_enable disconnect
        }
        $test_enable connect $scan_enable
        incr gates
    }
    puts "scan: $swapped flops swapped, $gates clock gates tied to scan_en"
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# The domain of a register is the functional clock port behind its root
# clock mux, traced back through buffers, inverters and clock gates.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        if {[info exists ::domain_of_net([$net getName])]} { return $::domain_of_net([$net getName]) }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        switch -glob $master {
            sg13g2_mux2_* { set net [[$cell findITerm A0] getNet] }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$cell findITerm CLK] getNet] }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$cell findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# A synchronizer's first stage takes its data from another domain or from a
# constant, through buffers and inverters at most. A chain that ended there would hand
# scan_out a metastable flop.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set hops 0} {$hops < 16} {incr hops} {
        if {$net eq "NULL"} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_*df* $master]} {
            return [expr {[clock_domain $source] ne $domain}]
        }
        return 0
    }
    return 0
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

# Serpentine order in horizontal bands, west to east then back.
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        set row [expr {int([inst_y $inst] / $band)}]
        set x [inst_x $inst]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch_scan_chains {} {
    set by_domain [dict create]
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set domain [clock_domain $inst]
        if {$domain eq ""} { error "scan: [$inst getName] has no functional clock" }
        dict lappend by_domain $domain $inst
    }

    set band [dbu $::scan_band]
    set report {}
    dict for {domain ports} $::scan_chains {
        if {![dict exists $by_domain $domain]} { error "scan: no scan flops in $domain" }
        set flops [lsort -integer -index 0 [lmap inst [dict get $by_domain $domain] { list [inst_x $inst] $inst }]]
        set flops [lmap item $flops { lindex $item 1 }]
        set count [llength $ports]
        set total [llength $flops]
        for {set k 0} {$k < $count} {incr k} {
            set slice [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
            set chain [serpentine $slice $band]

            # Move the last flop that is no synchronizer stage to the end.
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![first_stage [lindex $chain $last] $domain]} break
            }
            if {$last < 0} { error "scan: chain of $domain holds only synchronizer stages" }
            set tail [lindex $chain $last]
            set chain [linsert [lreplace $chain $last $last] end $tail]

            set index [lindex $ports $k]
            connect_chain $chain scan_in\[$index\] scan_out\[$index\]
            lappend report [format "%-9s scan_in\[%d\] %5d flops, ends on %s" $domain $index [llength $chain] [$tail getName]]
        }
    }
    foreach line $report { puts "scan: $line" }
}

proc connect_chain {chain in_port out_port} {
    set scan_data [[lindex $chain 0] findITerm SCD]
    $scan_data disconnect
    $scan_data connect [port_net $in_port]

    set previous [lindex $chain 0]
    foreach inst [lrange $chain 1 end] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect [pin_net $previous Q]
        set previous $inst
    }

    # The RTL ties scan_out low. The tie and its buffer go, and the port joins
    # the last Q; the port buffers come later with the others.
    set bterm [[block] findBTerm $out_port]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL"} { drop_idle_drivers $old_net }
    $bterm connect [pin_net $previous Q]
}

# Removes the cells that drove a net that nothing reads any more, back to the tie.
proc drop_idle_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} return
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} return
        set upstream [expr {[string match sg13g2_buf_* $master] ? [[$cell findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $upstream
    }
}
