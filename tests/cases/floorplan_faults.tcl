# ------------------------------------------------------------------------------
# floorplan_faults.tcl : bad floorplan for check_floorplan.tcl
# ------------------------------------------------------------------------------
#
# CHECK_EDITS=tests/cases/floorplan_faults.tcl make check-floorplan must fail.

# West north SRAM turned by 90 degrees
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [$inst getOrient] eq "R0"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# One key port moved to the south edge
set bpin [lindex [[[block] findBTerm key_last] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[[[block] getDieArea] xMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 200}] 200

# Last flop of chain 2 cut from the chain
set out_net [[[block] findBTerm {scan_out[2]}] getNet]
foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect; break }
}
