# ------------------------------------------------------------------------------
# lecco_prx_q512.func.sdc : functional mode, 512-slot derivative hand-off
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name rx_clk   -period 12.860 [get_ports rx_clk]
create_clock -name core_clk -period  7.348 [get_ports core_clk]
create_clock -name hclk     -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk core_clk hclk}]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# test_mode low: the root clock muxes select rx_clk, core_clk and hclk.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes its functional input and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# The east and AHB budgets count from the clock's arrival at one register of
# its domain, the same that the project's constraints name for sign-off. Each
# lies within 10 ps of the mean arrival over its domain's registers at both
# corners, with the parasitics of the hand-off views, and each budget is
# widened by 10 ps on both sides to cover that.
set core_reference [get_pins {u_header_align.u_extract.cut_words[19]$_DFF_PP0_/CLK}]
set hclk_reference [get_pins {u_registers.u_ahb_slave.reg_mtu[12]$_DFF_PP0_/CLK}]

# Each scan budget counts from the clock's arrival at the flop that its port
# meets, the first of the chain for scan_in and the last for scan_out.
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
# Line interface (west, rx_clk)
# ------------------------------------------------------------------------------

# The framer's window is specified at the pins against the forwarded rx_clk,
# so these delays count from the clock edge at the port.
set_input_delay -clock rx_clk -max 7.0 [get_ports {rx_data[*] rx_pval rx_par}]
set_input_delay -clock rx_clk -min 2.4 [get_ports {rx_data[*] rx_pval rx_par}]

# ------------------------------------------------------------------------------
# Packet, commit and key interfaces (east, core_clk)
# ------------------------------------------------------------------------------

set_input_delay  -clock core_clk -reference_pin $core_reference -max 2.910 [get_ports key_ready]
set_input_delay  -clock core_clk -reference_pin $core_reference -min -0.010 [get_ports key_ready]
set_output_delay -clock core_clk -reference_pin $core_reference -max 2.910 [get_ports {pkt_* cmt_* key_valid key_data[*] key_last}]
set_output_delay -clock core_clk -reference_pin $core_reference -min -0.010 [get_ports {pkt_* cmt_* key_valid key_data[*] key_last}]

# ------------------------------------------------------------------------------
# AHB-Lite slave (north, hclk)
# ------------------------------------------------------------------------------

set_input_delay  -clock hclk -reference_pin $hclk_reference -max 10.010 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  -clock hclk -reference_pin $hclk_reference -min -0.010 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay -clock hclk -reference_pin $hclk_reference -max 10.010 [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay -clock hclk -reference_pin $hclk_reference -min -0.010 [get_ports {hreadyout hrdata[*] hresp}]

# hresetn is released synchronously to hclk, so it takes the AHB budget and
# its recovery and removal are checked at the slave's flops.
set_input_delay  -clock hclk -reference_pin $hclk_reference -max 10.010 [get_ports hresetn]
set_input_delay  -clock hclk -reference_pin $hclk_reference -min -0.010 [get_ports hresetn]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# In functional mode the scan ports are idle. A 1 ns budget against the
# clock of each chain keeps them timed (chain 0 rx_clk, chain 1 hclk, chains
# 2 to 7 core_clk). Each counts from the flop that its port meets and is
# widened by 0.3 ns on both sides.
set_input_delay  -clock rx_clk   -reference_pin $scan_in_0_flop  -max 1.3 [get_ports {scan_in[0]}]
set_input_delay  -clock rx_clk   -reference_pin $scan_in_0_flop  -min -0.3 [get_ports {scan_in[0]}]
set_output_delay -clock rx_clk   -reference_pin $scan_out_0_flop -max 1.3 [get_ports {scan_out[0]}]
set_output_delay -clock rx_clk   -reference_pin $scan_out_0_flop -min -0.3 [get_ports {scan_out[0]}]
set_input_delay  -clock hclk     -reference_pin $scan_in_1_flop  -max 1.3 [get_ports {scan_in[1]}]
set_input_delay  -clock hclk     -reference_pin $scan_in_1_flop  -min -0.3 [get_ports {scan_in[1]}]
set_output_delay -clock hclk     -reference_pin $scan_out_1_flop -max 1.3 [get_ports {scan_out[1]}]
set_output_delay -clock hclk     -reference_pin $scan_out_1_flop -min -0.3 [get_ports {scan_out[1]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_2_flop  -max 1.3 [get_ports {scan_in[2]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_2_flop  -min -0.3 [get_ports {scan_in[2]}]
set_output_delay -clock core_clk -reference_pin $scan_out_2_flop -max 1.3 [get_ports {scan_out[2]}]
set_output_delay -clock core_clk -reference_pin $scan_out_2_flop -min -0.3 [get_ports {scan_out[2]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_3_flop  -max 1.3 [get_ports {scan_in[3]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_3_flop  -min -0.3 [get_ports {scan_in[3]}]
set_output_delay -clock core_clk -reference_pin $scan_out_3_flop -max 1.3 [get_ports {scan_out[3]}]
set_output_delay -clock core_clk -reference_pin $scan_out_3_flop -min -0.3 [get_ports {scan_out[3]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_4_flop  -max 1.3 [get_ports {scan_in[4]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_4_flop  -min -0.3 [get_ports {scan_in[4]}]
set_output_delay -clock core_clk -reference_pin $scan_out_4_flop -max 1.3 [get_ports {scan_out[4]}]
set_output_delay -clock core_clk -reference_pin $scan_out_4_flop -min -0.3 [get_ports {scan_out[4]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_5_flop  -max 1.3 [get_ports {scan_in[5]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_5_flop  -min -0.3 [get_ports {scan_in[5]}]
set_output_delay -clock core_clk -reference_pin $scan_out_5_flop -max 1.3 [get_ports {scan_out[5]}]
set_output_delay -clock core_clk -reference_pin $scan_out_5_flop -min -0.3 [get_ports {scan_out[5]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_6_flop  -max 1.3 [get_ports {scan_in[6]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_6_flop  -min -0.3 [get_ports {scan_in[6]}]
set_output_delay -clock core_clk -reference_pin $scan_out_6_flop -max 1.3 [get_ports {scan_out[6]}]
set_output_delay -clock core_clk -reference_pin $scan_out_6_flop -min -0.3 [get_ports {scan_out[6]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_7_flop  -max 1.3 [get_ports {scan_in[7]}]
set_input_delay  -clock core_clk -reference_pin $scan_in_7_flop  -min -0.3 [get_ports {scan_in[7]}]
set_output_delay -clock core_clk -reference_pin $scan_out_7_flop -max 1.3 [get_ports {scan_out[7]}]
set_output_delay -clock core_clk -reference_pin $scan_out_7_flop -min -0.3 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Key read (core_clk)
# ------------------------------------------------------------------------------

# The 512x32 key SRAMs take up to 7.2 ns from port B's clock to their data at
# the slow corner, so the key read takes two core_clk cycles. Each key SRAM
# is read at most every second cycle, and the read flops load no earlier
# than the second edge after the read, with no read between. The key
# stage's assertions key_ram0_load to key_ram5_load check that rule in every
# testbench run.
set_multicycle_path 2 -setup -from [get_pins {u_key_stage.u_key_ram*.g_macro.u_macro/B_CLK}] \
    -to [get_cells {u_key_stage.held_key*}]
# Hold stays at the read edge itself, because the read flops never load on
# the edge after a read.
set_multicycle_path 1 -hold -from [get_pins {u_key_stage.u_key_ram*.g_macro.u_macro/B_CLK}] \
    -to [get_cells {u_key_stage.held_key*}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rx_rst_n and core_rst_n are asserted asynchronously and released through a
# two-flop synchronizer in each domain. Only the wire delay is bounded, to
# one core_clk period.
set_max_delay 7.348 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# Hold has no meaning for an asynchronous assertion, and the release is
# synchronized.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# rx_clk to core_clk: FIFO words, the Gray write pointer and the line's
# released reset. One core_clk period keeps each word stable before its
# pointer arrives.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The synchronizers and the pointer protocol remove any hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core_clk to rx_clk: the Gray read pointer and the core's released reset.
# One core_clk period keeps the pointer bits within one Gray step.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Synchronized pointer bits have no hold relation to rx_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# hclk to core_clk: quasi-static configuration under a four-phase handshake,
# and the host's released reset. One core_clk period settles the data before
# the synchronized request is seen.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The handshake holds the configuration still while core_clk samples it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk to hclk: counter value in a holding register under a handshake,
# the acknowledge and the core's released reset. One core_clk period bounds
# the skew between the bits.
set_max_delay 7.348 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The holding register is stable for the whole handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
