# ------------------------------------------------------------------------------
# lecco_prx.reference_pins.sdc : reference registers of the port budgets, generated
# ------------------------------------------------------------------------------

# Written by make handoff-sdc-references (scripts/compare_views.py) from the
# routed layout, with the registers that the hand-off SDC names. The scan_clk
# register is then named by hand in both files: the one picked lay 17.5 ps
# from the mean of sign-off's extraction in shift mode, and history[40] lies
# within 6.1 ps of it there and 6.4 ps with the hand-off views' parasitics.

set port_reference_pin(core_clk) {u_header_align.g_lane[0].u_lane.window[440]$_DFF_PP0_/CLK}
set port_reference_pin(hclk)     {u_registers.u_config_sync.snapshot[18]$_DFF_PP0_/CLK}
set port_reference_pin(scan_clk) {u_descrambler.history[40]$_DFF_PP0_/CLK}
