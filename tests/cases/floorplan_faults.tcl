# ------------------------------------------------------------------------------
# floorplan_faults.tcl : bad floorplan for check_floorplan.tcl
# ------------------------------------------------------------------------------
#
# CHECK_EDITS=tests/cases/floorplan_faults.tcl make check-floorplan must fail.

# West north SRAM turned by 90 degrees
set north_ram [[block] findInst u_key_stage.u_key_ram3.g_macro.u_macro]
$north_ram setPlacementStatus PLACED
$north_ram setOrient R90

# One key port moved to the south edge
set bpin [lindex [[[block] findBTerm key_last] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[[[block] getDieArea] xMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 200}] 200

# Last flop of chain 2 cut from the chain
set out_net [[[block] findBTerm {scan_out[2]}] getNet]
$out_net setDoNotTouch 0
foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect; break }
}

# Southern band SRAM turned in place to face north, and the verdict SRAM
# moved over it into the middle of the band, its back to those pins
set band_ram [[block] findInst u_key_stage.u_key_ram2.g_macro.u_macro]
set verdict_ram [lindex [instances_of $verdict_master] 0]
set band_y [[$band_ram getBBox] yMin]
foreach inst [list $band_ram $verdict_ram] { $inst setPlacementStatus PLACED }
$band_ram setOrient MX
lassign [$band_ram getLocation] x y
$band_ram setLocation $x [expr {$y + $band_y - [[$band_ram getBBox] yMin]}]
$verdict_ram setLocation $x [expr {[[$band_ram getBBox] yMax] + 40000}]

# Slot between the southern band SRAMs opened to cells
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { odb::dbBlockage_destroy $blockage }
}
