# ------------------------------------------------------------------------------
# cts.tcl : clock trees, port budgets behind the tree, timing repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/place.odb
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The kit limits fanout to 8, on clocks too. The skew bound keeps the tree
# builder from trading skew for slack, and it also holds the SRAM clock pins,
# which hang on the register tree, near the register leaves. Branches behind
# the clock gates are balanced against the free ones.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew \
    -apply_ndr none

report_cts -out_file $build_dir/cts.rpt

# ------------------------------------------------------------------------------
# Late clock for the key read flops
# ------------------------------------------------------------------------------

# The key SRAMs' read data goes straight into the held key, and their access
# time sets the worst path at 155.52 MHz. The held key's next stage, the key
# bus, has about 2 ns to spare, so the read flops' gated clock takes one
# buffer more below its gate. Below it stand the tree's root or the gates of
# each macro's read flops. A block whose key read takes two cycles names no
# delay cell and keeps the plain tree.
if {$read_clock_delay_cell ne ""} {
    set read_gate_pin [get_pins $read_clock_gate/GCLK]
    set read_tree_pins [get_pins -of_objects [get_nets -of_objects $read_gate_pin] -filter "direction == input"]
    if {[llength $read_tree_pins] == 0} {
        error "cts: the read flops' gate drives nothing"
    }
    insert_buffer -buffer_cell $read_clock_delay_cell -load_pins $read_tree_pins \
        -buffer_name read_clock_delay -net_name read_clock_delay
    puts "cts: [get_full_name $read_tree_pins] takes its clock through $read_clock_delay_cell"
}

# ------------------------------------------------------------------------------
# Late clock for the verdict fetch flops
# ------------------------------------------------------------------------------

# In the derivative the verdict SRAMs are read in one cycle through the pair's
# select into the fetch flops, and the self-test's verdict read flops, and
# that read sets the worst path. Their clock takes a delay cell on each leaf
# net that feeds them, which the paths that start at them can spare. A delay
# cell drives at most six of them: with 16 on one cell the clock edge took
# 164 ps at the typical corner, over the 150 ps limit.
if {[llength $verdict_clock_flops] > 0} {
    set by_net [dict create]
    foreach pin [get_pins -of_objects [get_cells $verdict_clock_flops] -filter "is_register_clock == 1"] {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net pins} $by_net {
        for {set first 0} {$first < [llength $pins]} {incr first 6} {
            insert_buffer -buffer_cell $verdict_clock_delay_cell -load_pins [lrange $pins $first [expr {$first + 5}]] \
                -buffer_name verdict_clock_delay_$index -net_name verdict_clock_delay_$index
            incr index
        }
    }
    puts "cts: [llength [get_cells $verdict_clock_flops]] verdict read flops take their clock through $index delay cells"
}

# ------------------------------------------------------------------------------
# Repair behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the port registers, which only
# the built tree gives, so the constraints are read again first.
read_constraints 1
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

with_output_to_variable clock_report {
    report_clock_latency -corner slow -digits 3
    report_clock_skew -setup -corner slow -digits 3
    report_clock_skew -hold -corner fast -digits 3
}
set handle [open $build_dir/cts.clock.rpt w]
puts $handle $clock_report
close $handle

report_stage cts
save_stage cts
