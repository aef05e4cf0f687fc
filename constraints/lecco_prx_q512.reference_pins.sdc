# ------------------------------------------------------------------------------
# lecco_prx_q512.reference_pins.sdc : reference registers of the port budgets, generated
# ------------------------------------------------------------------------------

# Written by make handoff-sdc-references (scripts/compare_views.py) from the
# routed layout, with the registers that the hand-off SDC names. The scan_clk
# register is then named by hand in both files: the one picked lay 13 to 16 ps
# from the mean of sign-off's extraction in shift mode, and skid_data[48] lies
# within 1.1 ps of it there and 3.5 ps with the hand-off views' parasitics.

set port_reference_pin(core_clk) {u_header_align.g_lane[1].u_lane.window[505]$_DFF_PP0_/CLK}
set port_reference_pin(hclk)     {u_registers.u_counter_read.count_data[7]$_DFF_PP0_/CLK}
set port_reference_pin(scan_clk) {u_key_stage.skid_data[48]$_DFF_PP0_/CLK}
