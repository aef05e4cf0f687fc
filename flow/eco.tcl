# ------------------------------------------------------------------------------
# eco.tcl : last timing fixes on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/route.odb
read_constraints 1
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_stage route

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Repairs on the routed design change only the nets that they touch, whose
# wires are routed again incrementally.
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_stage eco
save_stage eco
