# ------------------------------------------------------------------------------
# picture.tcl : layout picture of one stage, drawn by OpenROAD
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(PNR_DIR)
set stage     $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/$stage.def

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 1.0 $build_dir/$stage.png
