# ------------------------------------------------------------------------------
# lecco_prx.environment.sdc : port drive, load and derates, every mode
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
