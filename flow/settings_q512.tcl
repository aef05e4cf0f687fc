# ------------------------------------------------------------------------------
# settings_q512.tcl : layout settings of lecco_prx_q512
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set sram_masters   {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set key_master     RM_IHPSG13_2P_512x32_c2_bm_bist
set verdict_master RM_IHPSG13_2P_256x16_c2_bm_bist

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Routed standard-cell area over synthesized and over placed area, as
# measured on the first routed layout (456,659 um2 routed, 432,569 um2
# placed, 324,850 um2 synthesized).
set routed_growth  1.406
set placed_growth  1.056

# Release 4.0's die (um): 2:1 on whole sites and rows within the die goal,
# 3,074,408 um2 (specification section 18.5).
set die_size       {2479.68 1239.84}

# Even and odd slots in a verdict SRAM each
set verdict_macros 2

# The verdict pair covers the pin edge of the south row's east key SRAM, so
# all of that SRAM's nets and those of the read flops beside its pins cross
# the slot between the pair or go round its ends. A 60 um slot overflowed at
# global route.
set band_slot      100.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# lecco_prx's pins by edge, group and order, moved onto this die
set pin_plan       rule

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The core has about a fifth more free area per cell than lecco_prx's. At
# lecco_prx's 0.50 the output registers stopped about 410 um short of the
# east edge, against 80 um in lecco_prx, and at 0.40 they stop about 250 um
# short.
set place_density  0.40

# The two-cycle read leaves the read flops nothing in timing that draws them
# to their SRAM's data pins. Placed freely, they stood about 125 um away, 144
# of the 192 behind a repair buffer.
set read_flops_at_pins 1

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Three rows of eight, evenly over the longer band, and one halfway down the
# north channel, whose port buffers stand about 216 um from the band. Three
# more islands stand beside bit 0 of each copy of the newest key and of the
# key bus, which a change of key flag 0 would reach.
set spare_grid      {3 8}
set spare_row_fractions {}

set spare_target_shift {}
set spare_channel_island 1
set spare_reserved {
    copy0 {u_key_stage.g_two_cycle.copy_key0[0]}
    copy1 {u_key_stage.g_two_cycle.copy_key1[0]}
    bus   {u_key_stage.key_data[0]}
}

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The key read takes two cycles, so the read flops need no late clock. The
# verdict read takes one, and its fetch flops and the self-test's verdict read
# flops take theirs one delay cell late. Repair works on every path under
# 1.1 ns of slack, which holds the verdict read above release 3.2's +1.028 ns.
set read_clock_delay_cell ""
set verdict_clock_flops {u_key_stage.g_two_cycle.passed* u_key_stage.verdict_column* u_key_stage.held_pass*}
set verdict_clock_delay_cell sg13g2_dlygate4sd1_1
set setup_margin 1.1
