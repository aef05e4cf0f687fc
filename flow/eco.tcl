# ------------------------------------------------------------------------------
# eco.tcl : last timing fixes on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/route.odb
read_constraints 1
read_sdc [file join [file dirname $sdc_file] lecco_prx.eco.sdc]

# The timer sees an extraction only once it is read back as SPEF. Timed
# without it, the first routed run showed SRAM input hold 0.7 ns short that
# the extracted wires do not have.
read_spef $build_dir/route.spef
report_stage route

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Repairs on the routed design change only the nets that they touch, whose
# wires are routed again incrementally.
file delete -force $build_dir/eco.congestion.rpt
global_route -start_incremental

# The rx capture flops take scan_clk late through the rx_clk tree, so in
# shift mode the line inputs meet the tester's hold budget by only about
# 0.02 ns. Every lane's port buffer becomes a short delay cell, which keeps
# the 34 lanes matched where hold repair would pad each one differently.
foreach port [get_ports {rx_data[*] rx_pval rx_par}] {
    set buffers {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] ne $antenna_diode} { lappend buffers $cell }
    }
    if {[llength $buffers] != 1} {
        error "eco: [get_full_name $port] drives [llength $buffers] cells, not one port buffer"
    }
    replace_cell $buffers $line_input_cell
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

save_stage eco
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_stage eco
