# ------------------------------------------------------------------------------
# lecco_prx.reference_pins.sdc : reference registers of the port budgets, generated
# ------------------------------------------------------------------------------

# Written by make handoff-sdc-references (scripts/compare_views.py) from the
# routed layout, with the registers that the hand-off SDC names.

set port_reference_pin(core_clk) {u_header_align.u_extract.record_seq[3]$_DFF_PP0_/CLK}
set port_reference_pin(hclk)     {u_registers.u_config_sync.snapshot[5]$_DFF_PP0_/CLK}
set port_reference_pin(scan_clk) {u_registers.u_config_sync.cfg_start$_DFF_PP0_/CLK}
