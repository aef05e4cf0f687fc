# ------------------------------------------------------------------------------
# lecco_prx.eco.sdc : shift budget of the held inputs, for the ECO
# ------------------------------------------------------------------------------

# Read after lecco_prx.flow.sdc, whose scan_clk reference it takes.

# ------------------------------------------------------------------------------
# Held functional inputs (scan_clk)
# ------------------------------------------------------------------------------

# Shift mode gives the held functional inputs the tester's budget on
# scan_clk. The rx capture flops take scan_clk late through the rx_clk tree,
# so their line inputs need hold repair against it, which the ECO adds as a
# few delay cells on a routed design that it leaves otherwise unchanged.
set shift_held_inputs [get_ports {rx_data[*] rx_pval rx_par key_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$scan_port_clock -add_delay -max 10.0 $shift_held_inputs
set_input_delay {*}$scan_port_clock -add_delay -min  0.0 $shift_held_inputs
