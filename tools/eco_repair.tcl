# ------------------------------------------------------------------------------
# eco_repair.tcl : repair options of the router for the ECO
# ------------------------------------------------------------------------------

# Setup repair that moves no cell and places nothing again
proc repair_changed_setup {} {
    repair_timing -setup -setup_margin 0.0 -skip_cell_moves -skip_placing_again
}

# Hold repair of the ends that miss only, aimed beyond ns past zero
proc repair_changed_hold {beyond} {
    repair_timing -hold -hold_margin 0.0 -hold_missed_only -hold_beyond $beyond \
        -skip_cell_moves -skip_placing_again
}
