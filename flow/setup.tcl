# ------------------------------------------------------------------------------
# setup.tcl : libraries, corners and constraints for every stage
# ------------------------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(PNR_DIR)
set top       $::env(TOP)
set sdc_file  $::env(FLOW_SDC)

# FLOW_SETTINGS names the block's settings in this folder.
source $flow_dir/[expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "settings.tcl"}]

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$master.lef
}

define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
    lassign $names cell_lib sram_suffix
    read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $pdk_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
}

# ------------------------------------------------------------------------------
# Common procedures
# ------------------------------------------------------------------------------

# Any timer warning while the constraints are read stops the stage, so that
# a constraint that names nothing or does nothing never passes unseen. Behind
# the tree the port budgets take their reference pins from the built tree.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    with_output_to_variable messages { read_sdc $::sdc_file }
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $messages missing]} {
        error "constraints: $missing"
    }
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Unconstrained endpoints, unclocked registers and loops stop the stage.
# Every register takes two clocks here, its own and scan_clk, so that is not
# looked for. The spare flops alone may stand unclocked, behind their
# islands' shut clock gates.
proc check_constraints {} {
    with_output_to_variable findings {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set spare_pins [regexp -all -line {^\s+spare_\S+/CLK$} $findings]
    regsub -all -line {^\s+spare_\S+/CLK\n?} $findings {} findings
    regsub -line "^Warning: There are $spare_pins unclocked register/latch pins\\.\n?" $findings {} findings
    puts -nonewline $findings
    puts "constraints: $spare_pins spare flop clock pins behind shut island gates"
    if {[string trim $findings] ne ""} {
        error "constraints: check_setup is not clean"
    }
}

proc report_stage {name} {
    set report $::build_dir/$name.timing.rpt
    with_output_to_variable text {
        foreach clock {rx_clk core_clk hclk} {
            puts "== $clock"
            report_checks -path_delay max -corner slow -to [all_registers -clock $clock -data_pins] -format end -group_path_count 1
            report_checks -path_delay max -corner slow -to [all_registers -clock $clock -data_pins] -digits 3
        }
        report_checks -path_delay max -corner slow -to [all_outputs] -digits 3
        report_checks -path_delay min -corner fast -digits 3
        report_tns -digits 3
        report_wns -digits 3
        report_worst_slack -min -digits 3
        report_clock_min_period
    }
    set handle [open $report w]
    puts $handle $text
    close $handle
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc block {} {
    [[ord::get_db] getChip] getBlock
}

proc instances_of {masters} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The read flops of the key SRAMs, one behind each B_DOUT pin
proc key_read_flops {} {
    set flops {}
    foreach sram [instances_of $::key_master] {
        foreach iterm [$sram getITerms] {
            if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
            set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
            if {[llength $loads] != 1} {
                error "[$sram getName]/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one read flop"
            }
            lappend flops [list [lindex $loads 0] $sram $iterm]
        }
    }
    return $flops
}
