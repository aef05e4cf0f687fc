# ------------------------------------------------------------------------------
# lecco_prx.flow.sdc : layout constraints, both modes at once
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] lecco_prx.func.sdc]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# The layout times functional and shift paths together. The scan enable is
# left free, so the scan data pins get setup and hold repair, and test_mode
# is left free, so scan_clk reaches every register through the root muxes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# In shift mode scan_clk times the paths between domains that the functional
# exceptions leave without hold, and the scan outputs of chains whose tree is
# early. The root muxes pass one clock or the other, never both.
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.50 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {rx_clk core_clk hclk}]

# scan_en is a static pin, changed only while scan_clk is stopped, so it is
# timed on scan_clk with the scan ports' budget. Against core_clk with the
# east ports' 2.9 ns, timing repair built a tree of about 600 inverters to
# the scan enables, which no mode of sign-off times.
set scan_enable_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_enable_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0.0 [get_ports scan_en]

# The scan ports count from the flops that they meet, as in shift mode.
# Floorplan and placement read this file before the chains are stitched,
# where the budgets count from the clock port alone.
set scan_port_clock [at_mean_arrival scan_clk]
foreach port [get_ports {scan_in[*]}] {
    set first [at_scan_flop $scan_port_clock $port]
    set_input_delay {*}$first -add_delay -max [expr {10.0 + $scan_port_margin}] $port
    set_input_delay {*}$first -add_delay -min [expr {0.0 - $scan_port_margin}] $port
}
foreach port [get_ports {scan_out[*]}] {
    set last [at_scan_flop $scan_port_clock $port]
    set_output_delay {*}$last -add_delay -max [expr {10.0 + $scan_port_margin}] $port
    set_output_delay {*}$last -add_delay -min [expr {0.0 - $scan_port_margin}] $port
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Sign-off allows a 150 ps edge at the clock pins at the typical corner, and
# edges at the slow corner are about 1.5 times as long. The tree aims at no
# more than 150 ps at the slow corner, so about 100 ps at the typical one,
# which leaves a third of the limit for the extracted wires. The tree
# builder holds its aim to twice the library's own edge, 115 ps here.
set_max_transition -clock_path 0.150 [all_clocks]

# ------------------------------------------------------------------------------
# Data edges
# ------------------------------------------------------------------------------

# The library allows 2.5 ns, and within it repair left minimum-size gates
# driving 120 to 190 fF of wire at 1.8 ns edges: a header lane's clock-gate
# enable and the slot count held the worst paths of both grades so. Repair
# aims at 1.5 ns, which buffers or sizes such drivers. At 0.75 ns it added
# 6,300 um2 more than at 1.2 ns for no gain on the worst path, and 1.2 ns
# left lecco_prx over 52.5% once the clock gates kept their reset term.
set_max_transition 1.5 [current_design]
