# ------------------------------------------------------------------------------
# route.tcl : global route, congestion review, detailed route, antennas
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/cts.odb
read_constraints 1

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 is crowded by cell pins and the north ports, so it gives up most
# capacity, which also roughly halves the detailed route.
dict for {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# The router writes a congestion report only where an edge overflows, so an
# old report must not survive a clean route.
file delete -force $build_dir/global_route.congestion.rpt $build_dir/congestion.rpt
global_route -congestion_report_file $build_dir/global_route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt

repair_antennas $antenna_diode -ratio_margin 30
detailed_placement
check_placement

report_stage global_route
save_stage global_route

# Detailed routing starts only where the setup slack at global route covers
# the gap between the flow's figure and sign-off's. ROUTE_GATE_SLACK sets
# another bar for a trial.
set gate_slack [expr {[info exists ::env(ROUTE_GATE_SLACK)] ? $::env(ROUTE_GATE_SLACK) : $route_gate_slack}]
with_output_to_variable worst_text { report_worst_slack -max -digits 4 }
if {![regexp {worst slack max (-?[0-9.]+)} $worst_text -> worst_slack]} {
    error "route: no worst setup slack in '$worst_text'"
}
if {$worst_slack < $gate_slack} {
    error "route: setup slack $worst_slack ns at global route is below the $gate_slack ns that detailed routing needs"
}
puts "route: setup slack $worst_slack ns at global route, at least $gate_slack ns"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/antenna.rpt

save_stage route
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
