# ------------------------------------------------------------------------------
# lecco_prx.shift.sdc : scan shift mode, stand-alone hand-off constraints
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.50 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# test_mode high: the root clock muxes pass scan_clk to all three domains and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Reference register
# ------------------------------------------------------------------------------

# The tester's budgets count from the scan_clk arrival at this register,
# which lies within 2 ps of the mean arrival over all registers at both
# corners, with the parasitics of the hand-off views.
set scan_reference [get_pins {u_header_align.g_lane[0].u_lane.window[98]$_DFF_PP0_/CLK}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set_input_delay  -clock scan_clk -reference_pin $scan_reference -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  -clock scan_clk -reference_pin $scan_reference -min  0.0 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -reference_pin $scan_reference -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -reference_pin $scan_reference -min  0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional outputs
# during shift, so they take the scan ports' budget.
set_input_delay  -clock scan_clk -reference_pin $scan_reference -max 10.0 [get_ports {rx_data[*] rx_pval rx_par key_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  -clock scan_clk -reference_pin $scan_reference -min  0.0 [get_ports {rx_data[*] rx_pval rx_par key_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay -clock scan_clk -reference_pin $scan_reference -max 10.0 [get_ports {pkt_* cmt_* key_valid key_data[*] key_last hreadyout hrdata[*] hresp}]
set_output_delay -clock scan_clk -reference_pin $scan_reference -min  0.0 [get_ports {pkt_* cmt_* key_valid key_data[*] key_last hreadyout hrdata[*] hresp}]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# In shift mode the resets bypass their synchronizers and stay inactive while
# the chains shift, so only a 20 ns wire bound is kept.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n hresetn}]
# Hold has no meaning for an asynchronous assertion, and none is made in shift.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n hresetn}]
