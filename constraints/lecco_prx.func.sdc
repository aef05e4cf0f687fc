# ------------------------------------------------------------------------------
# lecco_prx.func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl
source [file join $sdc_dir lecco_prx.port_references.sdc]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core period is the grade's: 7.348 ns (136.08 MHz) or 6.430 ns
# (155.52 MHz). Each sign-off configuration sets CORE_PERIOD for its modes,
# and the layout flow sets it to the grade that it closes at.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "lecco_prx.func.sdc: CORE_PERIOD is not set"
}
if {$core_period != 7.348 && $core_period != 6.430} {
    error "lecco_prx.func.sdc: CORE_PERIOD $core_period is neither grade's period"
}

set rx_period   12.860
set hclk_period 20.000

create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk core_clk hclk}]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Functional mode: the root clock muxes select the functional clocks and the
# scan enable holds every scan flop and clock gate in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

source [file join $sdc_dir lecco_prx.environment.sdc]

# ------------------------------------------------------------------------------
# Line interface (west, rx_clk)
# ------------------------------------------------------------------------------

# The framer's window is specified at our pins against the forwarded rx_clk,
# so these delays take no reference pin and the capture insertion counts.
set line_inputs [get_ports {rx_data[*] rx_pval rx_par}]
set_input_delay -clock rx_clk -max 7.0 $line_inputs
set_input_delay -clock rx_clk -min 2.4 $line_inputs

# ------------------------------------------------------------------------------
# Packet, commit and key interfaces (east, core_clk)
# ------------------------------------------------------------------------------

set core_port_clock [at_port_reference core_clk]
set east_inputs  [get_ports key_ready]
set east_outputs [get_ports {pkt_* cmt_* key_valid key_data[*] key_last}]
set_input_delay  {*}$core_port_clock -max [expr {2.9 + $port_reference_margin}] $east_inputs
set_input_delay  {*}$core_port_clock -min [expr {0.0 - $port_reference_margin}] $east_inputs
set_output_delay {*}$core_port_clock -max [expr {2.9 + $port_reference_margin}] $east_outputs
set_output_delay {*}$core_port_clock -min [expr {0.0 - $port_reference_margin}] $east_outputs

# ------------------------------------------------------------------------------
# AHB-Lite slave (north, hclk)
# ------------------------------------------------------------------------------

set hclk_port_clock [at_port_reference hclk]
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$hclk_port_clock -max [expr {10.0 + $port_reference_margin}] $ahb_inputs
set_input_delay  {*}$hclk_port_clock -min [expr {0.0 - $port_reference_margin}] $ahb_inputs
set_output_delay {*}$hclk_port_clock -max [expr {10.0 + $port_reference_margin}] $ahb_outputs
set_output_delay {*}$hclk_port_clock -min [expr {0.0 - $port_reference_margin}] $ahb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# In functional mode the scan inputs are shut off by scan_en and each scan
# output shows the last flop of its chain to nobody. A 1 ns budget against
# the chain's own clock keeps the ports timed without an exception (chain 0
# rx_clk, chain 1 hclk, the rest core_clk, as the chains are stitched).
# Each budget counts from the clock at the one flop that its port meets,
# which the hand-off SDC names as well, and is widened by the scan margin of
# lecco_prx.port_references.sdc. -add_delay leaves the scan_clk budgets that
# the layout puts on the same ports in place when the constraints are read
# again behind the tree.
set chain_clocks {
    rx_clk   {0}
    hclk     {1}
    core_clk {2 3 4 5 6 7}
}
dict for {clock chains} $chain_clocks {
    set chain_clock [at_mean_arrival $clock]
    foreach chain $chains {
        set scan_in  [get_ports "scan_in\[$chain\]"]
        set scan_out [get_ports "scan_out\[$chain\]"]
        set first [at_scan_flop $chain_clock $scan_in]
        set last  [at_scan_flop $chain_clock $scan_out]
        set_input_delay  {*}$first -add_delay -max [expr {1.0 + $scan_port_margin}] $scan_in
        set_input_delay  {*}$first -add_delay -min [expr {0.0 - $scan_port_margin}] $scan_in
        set_output_delay {*}$last  -add_delay -max [expr {1.0 + $scan_port_margin}] $scan_out
        set_output_delay {*}$last  -add_delay -min [expr {0.0 - $scan_port_margin}] $scan_out
    }
}

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------

# hresetn is released synchronously to hclk, as AHB-Lite requires, and the
# slave's address- and data-phase flops take it directly. It is therefore an
# hclk input with the AHB budget, so recovery and removal are checked there.
set_input_delay {*}$hclk_port_clock -max [expr {10.0 + $port_reference_margin}] [get_ports hresetn]
set_input_delay {*}$hclk_port_clock -min [expr {0.0 - $port_reference_margin}] [get_ports hresetn]

# rx_rst_n and core_rst_n are asserted asynchronously and released through the
# two-flop synchronizer of their own domain. Only a bound on the wire delay is
# kept, one core_clk period. Other domains see a reset only through their
# synchronizers of its second stage, which the crossings below bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# Hold is meaningless on an asynchronous assertion, and release is synchronized.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# rx_clk to core_clk: FIFO words held in rx flops and read under the
# synchronized Gray write pointer, the Gray pointer itself, and the line's
# released reset. Bound to one core_clk period so that a word is stable
# before its pointer arrives.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The synchronizers and the pointer protocol remove any hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core_clk to rx_clk: the Gray read pointer and the core's released reset.
# One core_clk period keeps the pointer bits within one Gray step.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Synchronized pointer bits have no hold relation to rx_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# hclk to core_clk: quasi-static configuration under a four-phase request
# and acknowledge, and the host's released reset. One core_clk period keeps
# the data settled before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The handshake holds the configuration still while core_clk samples it.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_clk to hclk: counter value in a holding register under a request and
# acknowledge, the acknowledge itself, and the core's released reset.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The holding register is stable for the whole handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Two-cycle key read (lecco_prx_q512)
# ------------------------------------------------------------------------------

# KEY_READ_CYCLES is 2 only in lecco_prx_q512, whose sign-off configuration
# and layout flow set it. lecco_prx reads its key macros in one cycle and
# leaves it unset, so its constraints stay without the exception below.
if {[info exists ::KEY_READ_CYCLES]} {
    set key_read_cycles $::KEY_READ_CYCLES
} elseif {[info exists ::env(KEY_READ_CYCLES)]} {
    set key_read_cycles $::env(KEY_READ_CYCLES)
} else {
    set key_read_cycles 1
}
if {$key_read_cycles != 1 && $key_read_cycles != 2} {
    error "lecco_prx.func.sdc: KEY_READ_CYCLES $key_read_cycles is neither 1 nor 2"
}

if {$key_read_cycles == 2} {
    set key_read_clocks [get_pins {u_key_stage.u_key_ram*.g_macro.u_macro/B_CLK}]
    set key_read_flops  [get_cells {u_key_stage.held_key*}]

    # The 512x32 key macros take up to 7.2 ns from port B's clock to their
    # data at the slow corner, so the key read takes two core_clk cycles. Each
    # key macro is read at most every second cycle, and the read flops load no
    # earlier than the second edge after the read, with no read between. The
    # key stage's assertions key_ram0_load to key_ram5_load (g_two_cycle)
    # check that rule in every testbench run.
    set_multicycle_path 2 -setup -from $key_read_clocks -to $key_read_flops
    # Hold stays at the read edge itself, because the read flops never load on
    # the edge after a read, where a one-cycle hold check would fall.
    set_multicycle_path 1 -hold -from $key_read_clocks -to $key_read_flops
}
