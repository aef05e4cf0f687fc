# ------------------------------------------------------------------------------
# clock_tree_faults.tcl : core_clk leaf behind four delay cells
# ------------------------------------------------------------------------------
#
# CHECK_EDITS for clock_tree.tcl, which must fail on core_clk insertion and
# skew.

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set flop {}
foreach inst [[block] getInsts] {
    if {[string match {u_key_stage.*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} { error "clock tree fault: no key stage register" }

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
    set delay [odb::dbInst_create [block] $delay_master "clock_fault_delay_$stage"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create [block] "clock_fault_net_$stage"]
    [$delay findITerm X] connect $net
}
$clock_pin connect $net
