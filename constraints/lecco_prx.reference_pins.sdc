# ------------------------------------------------------------------------------
# lecco_prx.reference_pins.sdc : reference registers of the port budgets, generated
# ------------------------------------------------------------------------------

# Written by make handoff-sdc-references (scripts/compare_views.py) from the
# routed layout, with the registers that the hand-off SDC names.

set port_reference_pin(core_clk) {u_header_align.g_lane[0].u_lane.window[440]$_DFF_PP0_/CLK}
set port_reference_pin(hclk)     {u_registers.u_config_sync.snapshot[18]$_DFF_PP0_/CLK}
set port_reference_pin(scan_clk) {u_header_align.g_lane[0].u_lane.window[122]$_DFF_PP0_/CLK}
