# ------------------------------------------------------------------------------
# lecco_prx_q512.reference_pins.sdc : reference registers of the port budgets, generated
# ------------------------------------------------------------------------------

# Written by make handoff-sdc-references (scripts/compare_views.py) from the
# routed layout, with the registers that the hand-off SDC names.

set port_reference_pin(core_clk) {u_header_align.u_extract.cut_words[19]$_DFF_PP0_/CLK}
set port_reference_pin(hclk)     {u_registers.u_ahb_slave.reg_mtu[12]$_DFF_PP0_/CLK}
set port_reference_pin(scan_clk) {u_header_align.u_extract.cut_words[30]$_DFF_PP0_/CLK}
