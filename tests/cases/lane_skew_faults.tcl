# ------------------------------------------------------------------------------
# lane_skew_faults.tcl : capture flop of rx_data[4] moved east
# ------------------------------------------------------------------------------
#
# CHECK_EDITS for lane_skew.tcl, which must fail on the spread.

# Capture flop behind the port buffer
set flop {}
set net [[[block] findBTerm {rx_data[4]}] getNet]
for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} { set flop $inst; break }
        set output [$inst findITerm X]
        if {$output ne "NULL"} { set next [$output getNet] }
    }
    set net $next
}
if {$flop eq ""} { error "lane skew fault: no capture flop behind rx_data\[4\]" }

set die [[block] getDieArea]
set y [lindex [$flop getLocation] 1]
$flop setPlacementStatus PLACED
$flop setLocation [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * 3 / 4}] $y
puts [format "lane skew fault: %s moved to x %.1f um" [$flop getName] [microns [lindex [$flop getLocation] 0]]]
