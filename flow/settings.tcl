# ------------------------------------------------------------------------------
# settings.tcl : layout settings of lecco_prx, by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set pdk_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set key_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set verdict_master RM_IHPSG13_2P_256x16_c2_bm_bist
set corners {
    slow  {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
    fast  {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq* sg13g2_dllr*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Routed standard-cell area over synthesized area, as measured on the frozen
# design (run 006: 417,588 um2 routed, 298,033 um2 synthesized), and over
# placed area, as measured on release 4.0's layout (458,822 um2 routed,
# 438,100 um2 placed).
set routed_growth   1.401
set placed_growth   1.047
set target_util     0.52
set die_aspect      2.0

# Release 4.0's die (um): the largest 2:1 outline on whole sites and rows
# within the die goal, 2,224,312 um2. The routed design with the self-test
# fills 52.39% of its core (specification section 18.5).
set die_size        {2109.12 1054.62}
set core_margin     20.0
set site_name       CoreSite

set verdict_macros  1
set macro_halo      10.0
set north_channel   120.0
set verdict_east    0.70
set pin_channel     80.0
set band_corridor   200.0
set band_east_clearance 150.0
set band_slot       60.0
set north_band_offset 40.0
set corner_keepout  40.0
set corner_density  50
set capture_reach   50.0
set rx_root_mux     u_rx_clock_mux.u_mux

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# reference: every pin as in the abstract. rule: the abstract's layers, shapes,
# edges and order, with each edge's group moved onto a die of another size.
set pin_plan        rule
set pin_reference   [file normalize [file join [file dirname [info script]] .. views 1.1 lecco_prx.lef]]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width      0.44
set tm1_width       4.0
set tm1_pitch       75.6
set tm1_offset      13.6
set rail_via_columns 2
set sram_m5_width   2.2
set sram_m5_pitch   20.0
set sram_grid_halo  1.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Scan ports of each domain's chains
set scan_chains {
    rx_clk   {0}
    hclk     {1}
    core_clk {2 3 4 5 6 7}
}
set scan_band  40.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# At 0.6 the middle of the band packed to the target while the west third of
# the core stayed nearly empty, and the pin channels' exits overflowed.
set place_density   0.50

# The key read flops are left to the placer, because the one-cycle read
# draws them to their SRAM's data pins by itself.
set read_flops_at_pins 0

# Timing-driven placement keeps none of its trial buffering. Kept, it left
# about 3,500 buffers sized for the estimate at that point, and repair after
# placement and after the tree buffers what the placed netlist needs.
set place_keep_resize 0

# Constant SRAM pins share a tie cell within this span, up to the kit's
# fanout limit.
set tie_fanout      8
set tie_span        20.0

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# One mix an island, in three rows of about 25 um, with its own tie cells.
# Three rows of seven islands on the band put every cell within 200 um of one.
# A cell that global placement leaves beyond 190 um of every island gets a
# cover island beside it, which leaves 10 um for legalization and repair
# (at 185 um the worst reach after routing was 191.6 um).
# The band holds a strip of SRAMs on each side, so the rows stand 0.105,
# 0.515 and 0.95 of the way up it, about 290 um apart: where the south strip
# blocks the lowest row, its islands move below the strip, and the middle row
# reaches the cells above it. The top row also reaches the port buffers at
# the head of the north channel, 137 um above the band.
# The flops take their clock through the island's own clock gate, whose
# enable and test enable are tied low, so they draw no clock power and stay
# out of the scan chains until a metal-only change ties the enable high (the
# island's spare inverter serves). Each island also holds a hold delay cell
# for a change that feeds an SRAM input.
set spare_flop      sg13g2_sdfrbp_1
set spare_clock_gate sg13g2_slgcp_1
set spare_tie       sg13g2_tielo
set spare_mix {
    sg13g2_sdfrbp_1  2
    sg13g2_slgcp_1   1
    sg13g2_dlygate4sd3_1 1
    sg13g2_mux2_1    1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_xor2_1    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_nand3_1   1
    sg13g2_buf_4     1
    sg13g2_antennanp 1
}
set spare_rows      3
set spare_cover_reach 190.0
set spare_grid      {3 7}
set spare_row_fractions {0.105 0.515 0.95}
set spare_target_shift {}
set spare_channel_island 0
set spare_reserved  {}

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# A leaf drives the kit's fanout limit of 8 clock pins (23.5 fF) and about
# 20 fF of cluster wire. buf_4 drives that 44 fF with a 96 ps edge at the
# slow corner, inside the 150 ps aim of the flow constraints, while buf_8
# and buf_16 leaves load the level above with 2.3 and 4.6 times the input
# capacitance. The tree builder sizes the levels above by their loads.
set cts_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer  sg13g2_buf_16
set cts_leaf_buffer  sg13g2_buf_4
set cts_cluster_size 8
set cts_max_skew     0.15
set setup_margin     0.05

# Gate of the key read flops, whose clock comes one buffer late
set read_clock_gate       u_key_stage.u_gate_move.u_cell
set read_clock_delay_cell sg13g2_dlygate4sd1_1
set verdict_clock_flops   {}
set hold_margin      0.10

# Slew and capacitance repair aims this many percent inside the limits,
# which extraction of the routed wires then eats into.
set electrical_margin 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_layer       Metal2
set max_layer       Metal5
set layer_adjust    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode   sg13g2_antennanp
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_hold_margin 0.03

# Setup slack needed at global route before detailed routing: on release
# 1.1's layout the flow's global-route figure for core_clk (+0.63 ns at
# 7.348 ns) read 0.014 ns above sign-off's (+0.616 ns).
set route_gate_slack 0.02
set line_input_cell sg13g2_dlygate4sd1_1

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# A change on a routed start keeps Metal5 and the top metals, which carry the
# supply grid and which the change's masks leave as they are.
set change_max_layer Metal4
