# ------------------------------------------------------------------------------
# views.tcl : timing model of the routed block at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, a model can take the slow
# clock-to-output at the fast corner and hide hold misses at the top.
source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(PNR_DIR)
set top       $::env(TOP)
set corner    $::env(CORNER)
lassign [dict get $corners $corner] cell_lib sram_suffix

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $platform_dir/lib/$cell_lib.lib
foreach master $sram_masters {
    read_liberty $pdk_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
}

read_db $build_dir/finish.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $build_dir/$top.spef
write_timing_model -library_name ${top}_$corner $build_dir/${top}_$corner.lib
