# ------------------------------------------------------------------------------
# lecco_prx_q512.shift.sdc : scan shift mode, derivative hand-off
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
# Reference registers
# ------------------------------------------------------------------------------

# The tester's budgets on the functional ports count from the scan_clk
# arrival at this register, the same that the project's constraints name for
# sign-off. It lies within 10 ps of the mean arrival over all registers at
# both corners, with the parasitics of the hand-off views, and each budget
# is widened by 10 ps on both sides to cover that.
set scan_reference [get_pins {u_header_align.u_extract.cut_words[30]$_DFF_PP0_/CLK}]

# Each scan port's budget counts from the scan_clk arrival at the flop that
# the port meets, the first of the chain for scan_in and the last for
# scan_out, and is widened by 0.3 ns on both sides.
set scan_in_0_flop  [get_pins {u_rx_fifo.entry[22]$_DFF_P_/CLK}]
set scan_out_0_flop [get_pins {u_rx_core_sync.q$_DFF_P_/CLK}]
set scan_in_1_flop  [get_pins {u_host_core_sync.stage1$_DFF_P_/CLK}]
set scan_out_1_flop [get_pins {u_registers.u_ahb_slave.reg_mtu[15]$_DFF_PP0_/CLK}]
set scan_in_2_flop  [get_pins {u_key_stage.held_key[160]$_DFF_PP0_/CLK}]
set scan_out_2_flop [get_pins {u_key_stage.held_key[95]$_DFF_PP0_/CLK}]
set scan_in_3_flop  [get_pins {u_key_stage.held_key[131]$_DFF_PP0_/CLK}]
set scan_out_3_flop [get_pins {u_key_stage.held_key[47]$_DFF_PP0_/CLK}]
set scan_in_4_flop  [get_pins {u_key_stage.held_key[145]$_DFF_PP0_/CLK}]
set scan_out_4_flop [get_pins {u_header_align.g_lane[0].u_lane.window[363]$_DFF_PP0_/CLK}]
set scan_in_5_flop  [get_pins {u_key_stage.held_key[159]$_DFF_PP0_/CLK}]
set scan_out_5_flop [get_pins {u_header_align.g_lane[0].u_lane.window[304]$_DFF_PP0_/CLK}]
set scan_in_6_flop  [get_pins {u_key_stage.held_key[109]$_DFF_PP0_/CLK}]
set scan_out_6_flop [get_pins {u_header_align.g_lane[1].u_lane.window[466]$_DFF_PP0_/CLK}]
set scan_in_7_flop  [get_pins {u_key_stage.held_key[119]$_DFF_PP0_/CLK}]
set scan_out_7_flop [get_pins {u_key_stage.held_key[31]$_DFF_PP0_/CLK}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set_input_delay  -clock scan_clk -reference_pin $scan_in_0_flop  -max 10.3 [get_ports {scan_in[0]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_0_flop  -min -0.3 [get_ports {scan_in[0]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_1_flop  -max 10.3 [get_ports {scan_in[1]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_1_flop  -min -0.3 [get_ports {scan_in[1]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_2_flop  -max 10.3 [get_ports {scan_in[2]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_2_flop  -min -0.3 [get_ports {scan_in[2]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_3_flop  -max 10.3 [get_ports {scan_in[3]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_3_flop  -min -0.3 [get_ports {scan_in[3]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_4_flop  -max 10.3 [get_ports {scan_in[4]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_4_flop  -min -0.3 [get_ports {scan_in[4]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_5_flop  -max 10.3 [get_ports {scan_in[5]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_5_flop  -min -0.3 [get_ports {scan_in[5]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_6_flop  -max 10.3 [get_ports {scan_in[6]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_6_flop  -min -0.3 [get_ports {scan_in[6]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_7_flop  -max 10.3 [get_ports {scan_in[7]}]
set_input_delay  -clock scan_clk -reference_pin $scan_in_7_flop  -min -0.3 [get_ports {scan_in[7]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_0_flop -max 10.3 [get_ports {scan_out[0]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_0_flop -min -0.3 [get_ports {scan_out[0]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_1_flop -max 10.3 [get_ports {scan_out[1]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_1_flop -min -0.3 [get_ports {scan_out[1]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_2_flop -max 10.3 [get_ports {scan_out[2]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_2_flop -min -0.3 [get_ports {scan_out[2]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_3_flop -max 10.3 [get_ports {scan_out[3]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_3_flop -min -0.3 [get_ports {scan_out[3]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_4_flop -max 10.3 [get_ports {scan_out[4]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_4_flop -min -0.3 [get_ports {scan_out[4]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_5_flop -max 10.3 [get_ports {scan_out[5]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_5_flop -min -0.3 [get_ports {scan_out[5]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_6_flop -max 10.3 [get_ports {scan_out[6]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_6_flop -min -0.3 [get_ports {scan_out[6]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_7_flop -max 10.3 [get_ports {scan_out[7]}]
set_output_delay -clock scan_clk -reference_pin $scan_out_7_flop -min -0.3 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional outputs
# during shift, so they take the scan ports' budget.
set_input_delay  -clock scan_clk -reference_pin $scan_reference -max 10.010 [get_ports {rx_data[*] rx_pval rx_par key_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  -clock scan_clk -reference_pin $scan_reference -min -0.010 [get_ports {rx_data[*] rx_pval rx_par key_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay -clock scan_clk -reference_pin $scan_reference -max 10.010 [get_ports {pkt_* cmt_* key_valid key_data[*] key_last hreadyout hrdata[*] hresp}]
set_output_delay -clock scan_clk -reference_pin $scan_reference -min -0.010 [get_ports {pkt_* cmt_* key_valid key_data[*] key_last hreadyout hrdata[*] hresp}]

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# In shift mode the resets bypass their synchronizers and stay inactive while
# the chains shift, so only a 20 ns wire bound is kept.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n hresetn}]
# Hold has no meaning for an asynchronous assertion, and none is made in shift.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n hresetn}]
