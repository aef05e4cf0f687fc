# ------------------------------------------------------------------------------
# picture.tcl : layout picture of one stage, drawn by OpenROAD
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir  $::env(PNR_DIR)
set stage      $::env(STAGE)
set picture    $::env(PICTURE)
set resolution $::env(RESOLUTION)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/$stage.def

# The router's global routes do not travel in DEF, so the congestion map is
# OpenROAD's own global route of the same placement, with the flow's layer
# adjustments. The router's own figures are in congestion.rpt.
set congestion [expr {$stage eq "global_route"}]
if {$congestion} {
    dict for {layer adjustment} $layer_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $min_layer-$max_layer
    global_route -allow_congestion -verbose
}

# Display controls work only once the window exists, so the view is drawn
# from inside it.
gui::show "
    gui::fit
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible $congestion
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $resolution $picture
" false
