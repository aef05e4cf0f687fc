# ------------------------------------------------------------------------------
# spare_island_faults.tcl : one grid island removed
# ------------------------------------------------------------------------------
#
# CHECK_EDITS for spare_check.tcl, which must fail on the island count.

set island spare_i10_
set removed {}
foreach inst [[block] getInsts] {
    if {[string first $island [$inst getName]] == 0} { lappend removed $inst }
}
if {[llength $removed] == 0} { error "island fault: no cell named $island*" }

# Each spare flop leaves its chain as an ECO would take it out, with the
# next SCD (or scan_out) joined to the net that fed its own SCD.
foreach inst $removed {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set upstream [[$inst findITerm SCD] getNet]
    set downstream [[$inst findITerm Q] getNet]
    if {$downstream eq "NULL"} continue
    $downstream setDoNotTouch 0
    foreach iterm [$downstream getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $upstream
    }
    foreach bterm [$downstream getBTerms] {
        $bterm disconnect
        $bterm connect $upstream
    }
}

foreach inst $removed {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
puts "island fault: [llength $removed] cells of ${island}* removed"
