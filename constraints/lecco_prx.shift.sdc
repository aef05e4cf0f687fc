# ------------------------------------------------------------------------------
# lecco_prx.shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir lecco_prx.port_references.sdc]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set scan_period 40.000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.50 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Shift mode: the root clock muxes pass scan_clk to all three domains, the
# reset synchronizers are bypassed and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

source [file join $sdc_dir lecco_prx.environment.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Each budget counts from scan_clk at the one flop that its port meets, the
# first of the chain for scan_in and the last for scan_out.
set scan_port_clock [at_port_reference scan_clk]
foreach port [get_ports {scan_in[*]}] {
    set first [at_scan_flop $scan_port_clock $port]
    set_input_delay {*}$first -max [expr {10.0 + $scan_port_margin}] $port
    set_input_delay {*}$first -min [expr {0.0 - $scan_port_margin}] $port
}
foreach port [get_ports {scan_out[*]}] {
    set last [at_scan_flop $scan_port_clock $port]
    set_output_delay {*}$last -max [expr {10.0 + $scan_port_margin}] $port
    set_output_delay {*}$last -min [expr {0.0 - $scan_port_margin}] $port
}

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional outputs
# during shift, so they get the same loose budget as the scan ports.
set held_inputs [get_ports {rx_data[*] rx_pval rx_par key_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set idle_outputs [get_ports {pkt_* cmt_* key_valid key_data[*] key_last hreadyout hrdata[*] hresp}]
set_input_delay  {*}$scan_port_clock -max [expr {10.0 + $port_reference_margin}] $held_inputs
set_input_delay  {*}$scan_port_clock -min [expr {0.0 - $port_reference_margin}] $held_inputs
set_output_delay {*}$scan_port_clock -max [expr {10.0 + $port_reference_margin}] $idle_outputs
set_output_delay {*}$scan_port_clock -min [expr {0.0 - $port_reference_margin}] $idle_outputs

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# In shift mode the resets bypass their synchronizers and reach every flop
# directly. They stay inactive during shift, so only a wire bound is kept.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n hresetn}]
# Hold on an asynchronous assertion has no meaning in shift.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n hresetn}]
