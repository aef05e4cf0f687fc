# ------------------------------------------------------------------------------
# finish.tcl : fill, final database, netlists, parasitics and abstract
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco.odb
read_constraints 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# Database and DEF go out before extraction, which drops the router's patches.
save_stage finish
write_verilog $build_dir/finish.v
write_verilog -include_pwr_gnd $build_dir/finish_pg.v
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$top.spef
read_spef $build_dir/$top.spef
report_stage finish
