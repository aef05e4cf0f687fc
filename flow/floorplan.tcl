# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macros, regions, pins, scan swap and grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design $top
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core that the expected routed area would take, with a 2:1 die around
# it, is reported for comparison. The margin is rounded to whole sites and
# rows so that the cells sit on the track grid.
set routed_area [expr {$cell_area * $routed_growth}]
set core_need   [expr {($routed_area + $macro_area) / $target_util}]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]

# Die width W from (W - 2 mx) (W / aspect - 2 my) = core area
set a $die_aspect
set b [expr {-($margin_x * 2 + $margin_y * 2 * $a)}]
set c [expr {4 * $margin_x * $margin_y * $a - $core_need * $a}]
set die_width_estimate [expr {(-$b + sqrt($b * $b - 4 * $c)) / 2}]

set estimate_width  [expr {round(($die_width_estimate - 2 * $margin_x) / $site_width) * $site_width}]
set estimate_height [expr {round(($die_width_estimate / $a - 2 * $margin_y) / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, routed estimate %.0f um2, macros %.0f um2" $cell_area $routed_area $macro_area]
puts [format "floorplan: the growth estimate gives a core of %.2f x %.2f um (reported only)" \
    $estimate_width $estimate_height]

# The outline is fixed: release 2.0 keeps release 1.1's die, core and rows,
# so that the chip's floorplan takes either release unchanged. The core is
# the die less the margins, in whole sites and rows.
set die_width   [lindex $die_size 0]
set die_height  [lindex $die_size 1]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {length step what} [list $core_width $site_width sites $core_height $row_height rows] {
    set count [expr {$length / $step}]
    if {abs($count - round($count)) > 1e-6} {
        error "floorplan: the fixed die leaves a core of [format %.3f $count] $what"
    }
}
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The kit's pitches miss the cell grid. Tracks at 0.48 um across and 0.42 um
# up on every signal layer keep the pins of every row on track.
set track_pitch_x 0.48
set track_pitch_y 0.42
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_layer-$max_layer

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# x is taken to the next site to the east.
proc place_sram {inst x y orient} {
    set snapped_x [expr {$::core_lx + ceil(($x - $::core_lx) / $::site_width - 1e-6) * $::site_width}]
    $inst setOrient $orient
    $inst setLocation [dbu $snapped_x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-4s at %9.3f %9.3f" [$inst getName] $orient $snapped_x $y]
}

set key_rams     [instances_of $key_master]
set verdict_rams [instances_of $verdict_master]
if {[llength $key_rams] != 6 || [llength $verdict_rams] != $verdict_macros} {
    error "floorplan: expected six $key_master and $verdict_macros $verdict_master, found [llength $key_rams] and [llength $verdict_rams]"
}
set key_width  [microns [[[lindex $key_rams 0] getMaster] getWidth]]
set key_height [microns [[[lindex $key_rams 0] getMaster] getHeight]]
set gap        [expr {2 * $macro_halo}]
set north_y    [expr {$core_uy - $key_height}]
set band_ly    [expr {$core_ly + $key_height}]
set band_uy    $north_y

# Each row takes as many 256x32 macros as fit, at most three. Those left
# over stand in the band beside the verdict SRAM.
proc row_fit {first_step} {
    set x [expr {$::core_lx + $::key_width + $first_step}]
    set count 1
    while {$count < 3 && $x + $::key_width <= $::core_ux} {
        incr count
        set x [expr {$x + $::key_width + $::gap}]
    }
    return $count
}
set south_count [row_fit $gap]
set north_count [row_fit $north_channel]
set south     [lrange $key_rams 0 [expr {$south_count - 1}]]
set north     [lrange $key_rams 3 [expr {3 + $north_count - 1}]]
set leftover  [concat [lrange $key_rams $south_count 2] [lrange $key_rams [expr {3 + $north_count}] 5]]
puts [format "floorplan: core width %.1f um, south row %d, north row %d, band %d key SRAMs" \
    $core_width $south_count $north_count [llength $leftover]]

# South row: end to end on the south edge, mirrored so that the pins face north.
set x $core_lx
foreach inst $south {
    place_sram $inst $x $core_ly MX
    set x [expr {$x + $key_width + $gap}]
}

# North row: pins face south. The channel between the west and middle macros
# carries the north ports down to the band. A third macro stands flush east.
set channel_lx [expr {$core_lx + $key_width}]
set channel_ux [expr {$channel_lx + $north_channel}]
place_sram [lindex $north 0] $core_lx $north_y R0
place_sram [lindex $north 1] $channel_ux $north_y R0
if {$north_count == 3} {
    place_sram [lindex $north 2] [expr {$core_lx + floor(($core_ux - $key_width - $core_lx) / $site_width) * $site_width}] $north_y R0
}
set channel_ux [microns [[[lindex $north 1] getBBox] xMin]]

# Band macros east of centre. A key SRAM left over from a row faces the east
# macro of that row across one shared pin channel, so that the middle of the
# band stays open for the data flowing east. The verdict SRAM stands beside
# the southern one with its pins north, into that open middle.
proc row_y {y} {
    expr {$::core_ly + round(($y - $::core_ly) / $::row_height) * $::row_height}
}
set south_leftover [lrange $key_rams $south_count 2]
set north_leftover [lrange $key_rams [expr {3 + $north_count}] 5]
if {[llength $south_leftover] > 1 || [llength $north_leftover] > 1} {
    error "floorplan: more than one key SRAM left over from a row"
}
set south_strip_y [row_y [expr {$band_ly + $pin_channel}]]
set north_strip_y [row_y [expr {$north_y - $pin_channel - $key_height}]]

# The verdict SRAM keeps clear of the east ports' logic, and the southern key
# SRAM moves west of its row partner where the two do not fit beside it.
set verdict_width [microns [[[lindex $verdict_rams 0] getMaster] getWidth]]
set verdict_x [expr {$core_lx + $verdict_east * $core_width - $verdict_width / 2}]
foreach inst $south_leftover {
    set verdict_x [expr {$core_ux - $band_east_clearance - $verdict_width - $site_width}]
    set x [expr {min([microns [[[lindex $south end] getBBox] xMin]], $verdict_x - $band_slot - $key_width)}]
    if {$x + $key_width / 2 <= $core_lx + $core_width / 2} {
        error "floorplan: the band key SRAM and the verdict SRAM do not fit east of centre"
    }
    place_sram $inst $x $south_strip_y R0
    set verdict_x [expr {[microns [[$inst getBBox] xMax]] + $band_slot}]
}

# Nets from a band SRAM's pin channel turn into the band round the SRAM's
# west end. Cells there are thinned out to leave them vertical tracks.
proc thin_west_end {inst ly uy} {
    set ux [expr {[microns [[$inst getBBox] xMin]] - $::macro_halo}]
    create_blockage -region [list [expr {$ux - $::corner_keepout}] $ly $ux $uy] -max_density $::corner_density
}
foreach inst $north_leftover {
    place_sram $inst [expr {[microns [[[lindex $north end] getBBox] xMin]] + $north_band_offset}] $north_strip_y MX
    set box [$inst getBBox]
    thin_west_end $inst [expr {[microns [$box yMin]] - $corner_keepout}] [microns [$box yMax]]
}
foreach inst $south_leftover {
    set box [$inst getBBox]
    thin_west_end $inst [microns [$box yMin]] [expr {[microns [$box yMax]] + $corner_keepout}]
}
if {[llength $verdict_rams] == 1} {
    place_sram [lindex $verdict_rams 0] $verdict_x $south_strip_y MX
} else {
    # The even and odd verdict SRAMs stand side by side, centred where a single
    # one would be, a band slot apart. The western one is turned round (R180),
    # so that the data bit 0 pins of both, the only verdict bit that is read,
    # face each other across the slot, where the choice of the two is made.
    if {[llength $south_leftover] || [llength $verdict_rams] != 2} {
        error "floorplan: a verdict SRAM pair needs both rows full of key SRAMs"
    }
    set pair_x [expr {$verdict_x + $verdict_width / 2 - $verdict_width - $band_slot / 2}]
    place_sram [lindex $verdict_rams 0] $pair_x $south_strip_y R180
    set pair_x [expr {[microns [[[lindex $verdict_rams 0] getBBox] xMax]] + $band_slot}]
    place_sram [lindex $verdict_rams 1] $pair_x $south_strip_y MX
}

# The slot between the southern band SRAMs carries the south row's pin
# channel into the band, so it is kept for wires alone.
set band_pair [lsort -real -index 0 [lmap inst [concat $south_leftover $verdict_rams] {
    list [microns [[$inst getBBox] xMin]] $inst
}]]
if {[llength $band_pair] == 2} {
    set west_box [[lindex $band_pair 0 1] getBBox]
    set east_box [[lindex $band_pair 1 1] getBBox]
    set slot_uy [expr {max([microns [$west_box yMax]], [microns [$east_box yMax]])}]
    odb::dbBlockage_create [block] [$west_box xMax] [dbu $south_strip_y] [$east_box xMin] [dbu $slot_uy]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockage over the channel so that the port wires and clock trunks find
# room, with the register block placed below its mouth.
set blockage [odb::dbBlockage_create [block] [dbu $channel_lx] [dbu $north_y] [dbu $channel_ux] [dbu $core_uy]]
$blockage setSoft

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

# Each flop is made anew as its scan twin, which drops it from any group, so
# the swap comes before the regions. It also comes before the grid, the order
# in which a scan swap is known to work on this kit.
swap_scan_flops

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

proc cells_matching {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc make_region {name type members lx ly ux uy} {
    if {![llength $members]} {
        error "floorplan: region $name has no cells"
    }
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType $type
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "floorplan: region %-14s %-9s %5d cells in %.0f %.0f %.0f %.0f" $name $type [llength $members] $lx $ly $ux $uy]
}

proc members_area {members} {
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    return $area
}

set band_mid [expr {($band_ly + $band_uy) / 2}]

# Capture fence at the rx pins. It also holds the rx_clk root mux, so that the
# rx_clk tree starts at the pin. Scan flops and the parity tree must fit.
set capture [concat [cells_matching u_rx_capture.*] [[block] findInst $rx_root_mux]]
set capture_height [expr {max(120.0, 3.0 * [members_area $capture] / $capture_reach)}]
make_region capture_fence EXCLUSIVE $capture \
    $core_lx [expr {$band_mid - $capture_height / 2}] \
    [expr {$core_lx + $capture_reach}] [expr {$band_mid + $capture_height / 2}]

# FIFO beside the fence, in reach of both clock trees.
set fifo [cells_matching u_rx_fifo.*]
set fifo_width [expr {max(60.0, 2.0 * [members_area $fifo] / $capture_height)}]
make_region fifo_region INCLUSIVE $fifo \
    [expr {$core_lx + $capture_reach}] [expr {$band_mid - $capture_height / 2}] \
    [expr {$core_lx + $capture_reach + $fifo_width}] [expr {$band_mid + $capture_height / 2}]

# The aligner has no region. Its combinational cells lose their module names
# in flat synthesis, so a region takes only its window and record flops, and
# bound there they packed the block past what the clock tree and the scan
# enable tree could use (core_clk skew 1.2 ns). The placer keeps the offset
# selects compact in the open middle of the band by itself.

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin takes its layer and shape from release 1.1's abstract.
# Under pin_plan reference it takes its place from there too, so that the
# chip's floorplan takes either release unchanged. That abstract holds
# release 1.0's pin plan: the line group on the west edge with rx_clk in its
# middle, the packet, commit and key groups in order on the east edge, and
# the rest through the north channel.
set reference [open $pin_reference]
set lef [read $reference]
close $reference
if {![regexp {SIZE (\S+) BY (\S+) ;} $lef -> reference_width reference_height]} {
    error "floorplan: no outline in $pin_reference"
}

proc reference_edge {x y} {
    if {$x < 1.0} { return west }
    if {$x > $::reference_width - 1.0} { return east }
    if {$y > $::reference_height - 1.0} { return north }
    return ""
}

set pins {}
foreach {whole name body} [regexp -all -inline -line -- {^\s*PIN (\S+)\n((?:.*\n)*?)\s*END \1$} $lef] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
        error "floorplan: pin $name has no shape in $pin_reference"
    }
    if {[[block] findBTerm $name] eq "NULL"} { error "floorplan: no port $name for the reference pin" }
    lappend pins [list $name $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Under pin_plan rule, on a die of another size, each pin keeps its edge and
# its place in the order along it, and each edge's group moves as a whole by
# whole track pitches: the west and east groups centred on the band, the
# north group centred over the north channel. The east and north pins move
# with their edges.
set moves {}
if {$pin_plan eq "rule"} {
    set ends {}
    foreach pin $pins {
        lassign $pin name layer x y
        set edge [reference_edge $x $y]
        if {$edge eq ""} { error "floorplan: pin $name lies on no west, east or north edge of $pin_reference" }
        dict lappend ends $edge [expr {$edge eq "north" ? $x : $y}]
    }
    set centres [list west $band_mid east $band_mid north [expr {($channel_lx + $channel_ux) / 2}]]
    dict for {edge places} $ends {
        set middle [expr {([tcl::mathfunc::min {*}$places] + [tcl::mathfunc::max {*}$places]) / 2}]
        set pitch  [expr {$edge eq "north" ? $track_pitch_x : $track_pitch_y}]
        set shift  [expr {round(([dict get $centres $edge] - $middle) / $pitch) * $pitch}]
        switch $edge {
            west  { dict set moves west  [list 0.0 $shift] }
            east  { dict set moves east  [list [expr {$die_width - $reference_width}] $shift] }
            north { dict set moves north [list $shift [expr {$die_height - $reference_height}]] }
        }
        puts [format "floorplan: %-5s pins, %3d of them, centred at %.2f um" $edge [llength $places] [expr {$middle + $shift}]]
    }
} elseif {$pin_plan ne "reference"} {
    error "floorplan: pin_plan $pin_plan is neither reference nor rule"
}

set placed 0
foreach pin $pins {
    lassign $pin name layer x y width height
    if {$pin_plan eq "rule"} {
        lassign [dict get $moves [reference_edge $x $y]] move_x move_y
        set x [expr {$x + $move_x}]
        set y [expr {$y + $move_y}]
        if {$x < 0 || $x > $die_width || $y < 0 || $y > $die_height} {
            error "floorplan: pin $name moves off the die to [format {%.2f %.2f} $x $y]"
        }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no pin in $pin_reference" }
}
puts "floorplan: $placed pins placed from $pin_reference, pin plan $pin_plan"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source $flow_dir/pdn.tcl

save_stage floorplan
