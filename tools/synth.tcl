# ------------------------------------------------------------------------------
# synth.tcl : synthesis of lecco_prx with gatesyn
# ------------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR TOP HDR_WINDOW_BYTES THREADS SDC FILE..

lassign $argv out_dir top window threads sdc
set sources [lrange $argv 5 end]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The block's SRAM masters, as the make include passes them
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
    set macros $::env(SRAM_MASTERS)
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# The first library sets the units, so the cells come before the macros.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Scan flops are left for the scan swap after the floorplan, the plain clock
# gate has no test enable, and dfrbp_2 and sighold are barred by the kit.
# Clock gates come from the RTL's wrappers only, since none can be inferred
# behind the root clock muxes.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dllr*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Defines of the block's design file, such as the derivative's name
set define_args {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend define_args -define $define
    }
}
read_rtl -top $top -parameter HDR_WINDOW_BYTES=$window {*}$define_args $sources

# Registers keep their names and polarity so that sign-off's RTL check and
# the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rx_rst_n core_rst_n hresetn}

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
