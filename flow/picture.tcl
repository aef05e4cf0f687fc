# ------------------------------------------------------------------------------
# picture.tcl : layout picture of one stage, drawn by OpenROAD
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "settings.tcl"}]]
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

# The router's global routes do not travel in DEF, and OpenROAD can't read
# its database, so the congestion map is OpenROAD's own global route of the
# same placement, with the layer adjustments and layer ranges of route.tcl.
# No constraints are read, so clock nets are routed as signal nets, on the
# same layers. The router's own overflow from congestion.rpt is drawn on top.
# A route without overflow may leave no report.
set congestion [expr {$stage eq "global_route"}]
if {$congestion} {
    dict for {layer adjustment} $layer_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
    global_route -allow_congestion -verbose

    set caption "Routing congestion of $stage.def (OpenROAD global route)."
    set overflow_report $build_dir/congestion.rpt
    set overflow ""
    if {[file exists $overflow_report]} {
        set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Router overflow" $overflow_report]
        append caption " Crosses: the router's overflow, [$overflow getMarkerCount] entries in congestion.rpt."
    } else {
        append caption " The router left no congestion.rpt."
    }
    puts "picture: $caption"
}

# Display controls work only once the window exists, so the view is drawn
# from inside it.
proc draw_congestion {} {
    gui::set_display_controls {Instances/StdCells/*} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing Alpha 255
    gui::set_heatmap Routing ShowLegend 1
    if {$::overflow ne ""} {
        gui::select_marker_category $::overflow
    }

    # Macros are full on the map, so they are outlined and named over it.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        gui::highlight_inst [$inst getName] 1
        set box [$inst getBBox]
        gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName] center white 11
    }
    set die [[ord::get_db_block] getDieArea]
    gui::add_label 0 [expr {[ord::dbu_to_microns [$die yMin]] - 8}] $::caption "top left" white 11
}

gui::show "
    gui::fit
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    if {$congestion} draw_congestion
    save_image -resolution $resolution $picture
" false
