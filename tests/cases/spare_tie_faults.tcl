# ------------------------------------------------------------------------------
# spare_tie_faults.tcl : one spare gate input left open
# ------------------------------------------------------------------------------
#
# CHECK_EDITS for spare_check.tcl, which must fail on the tie state.

set gate [[block] findInst spare_i03_sg13g2_nand2_1_0]
if {$gate eq "NULL"} { error "tie fault: no spare_i03_sg13g2_nand2_1_0" }
set input [$gate findITerm A]
set net [$input getNet]
if {$net eq "NULL"} { error "tie fault: spare_i03_sg13g2_nand2_1_0/A is open already" }

# The database refuses to change a held cell or net, so both are released
# for the edit and the cell is held again.
$net setDoNotTouch 0
$gate setDoNotTouch 0
$input disconnect
$gate setDoNotTouch 1
puts "tie fault: spare_i03_sg13g2_nand2_1_0/A taken off [$net getName]"
