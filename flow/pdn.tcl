# ------------------------------------------------------------------------------
# pdn.tcl : Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, where the chip's
# TopMetal2 straps land. The rails run the same way as Metal5, so they join
# the TopMetal1 straps by stacked vias, and Metal5 is kept for the SRAMs.
# A stack as wide as the strap closes about nine vertical tracks on Metal2 and
# Metal4 under every strap, so the stacks are kept to a few columns of cuts,
# which still carry many times the current of one row.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supply pins stand upright on Metal4. Horizontal Metal5 straps over
# each macro cross every one of them and reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -halo $sram_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# An SRAM or cell pin left off the grid stops the flow here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/grid_$net.rpt
}
