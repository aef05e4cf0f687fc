# ------------------------------------------------------------------------------
# spare_clock_faults.tcl : one spare flop clocked past its island gate
# ------------------------------------------------------------------------------
#
# CHECK_EDITS for spare_check.tcl, which must fail on the spare clock.

set flop [[block] findInst spare_i05_sg13g2_sdfrbp_1_0]
set gate [[block] findInst spare_i05_sg13g2_slgcp_1_0]
if {$flop eq "NULL" || $gate eq "NULL"} { error "clock fault: no flop or clock gate in island i05" }
set clock [[$gate findITerm CLK] getNet]
if {$clock eq "NULL"} { error "clock fault: the island gate's CLK is open" }

set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $clock
puts "clock fault: spare_i05_sg13g2_sdfrbp_1_0/CLK moved onto [$clock getName]"
