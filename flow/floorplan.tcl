# ==============================================================================
#  floorplan.tcl : pcr die, macros, taps, blockages and pins
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach liberty $slow_liberty { read_liberty $liberty }
read_verilog $netlist
link_design pcr
read_sdc $func_sdc
check_constraints build/flow/floorplan/check_setup.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
#  Core size
# ------------------------------------------------------------------------------

# Cell area counts every flop as its scan twin, which the scan step puts in,
# and the growth that placement, repair and the clock tree bring.
set cell_area  0.0
set macro_area 0.0
set macro_keepout_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_keepout_area [expr {$macro_keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set placed_cell_area [expr {$cell_area * (1.0 + $cell_growth)}]

# Taps take a fixed share of the rows: one tap every two tap distances in
# each row, on rows that are not under a macro or its halo.
set site_master [$db findMaster $tap_master]
set tap_width   [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]
set tap_share   [expr {$tap_width / (2.0 * $tap_distance)}]

# utilization = (cells + taps + macros) / core, taps = tap_share * (core - macro keep-out)
# core = (cells + macros - tap_share * macro keep-out) / (utilization - tap_share)
set core_area [expr {($placed_cell_area + $macro_area - $tap_share * $macro_keepout_area) / ($target_utilization - $tap_share)}]

set site_width  [expr {[[$db findMaster sky130_fd_sc_hd__fill_1] getWidth] / double($dbu)}]
set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# A speed grade keeps the outline of its release, so its core is given.
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}

puts [format "floorplan: cells %.0f um2 (with scan twins), placed estimate %.0f um2" $cell_area $placed_cell_area]
puts [format "floorplan: macros %.0f um2, tap share %.4f" $macro_area $tap_share]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]

# ------------------------------------------------------------------------------
#  Die, rows and tracks
# ------------------------------------------------------------------------------

# margins rounded up to whole sites and rows, so that nothing is snapped
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# Map banks fill the western half of each row and history banks the eastern
# half. The gap between the two groups is centred on the die, so that the
# north and south pin groups and the clock trunk meet in the middle.
set group_width {}
foreach {name master row slot} $macro_plan {
    dict set group_width $row $slot [master_width $master]
}
set die_centre_x [expr {($core_x0 + $core_x1) / 2.0}]

foreach {name master row slot} $macro_plan {
    lassign [dict values [dict get $group_width $row]] w0 w1 w2 w3
    set x0 [expr {floor(($die_centre_x - $group_gap / 2.0 - $macro_spacing - $w0 - $w1) / $site_width) * $site_width}]
    set x1 [expr {ceil(($x0 + $w0 + $macro_spacing) / $site_width) * $site_width}]
    set x2 [expr {ceil(($x1 + $w1 + $group_gap) / $site_width) * $site_width}]
    set x3 [expr {ceil(($x2 + $w2 + $macro_spacing) / $site_width) * $site_width}]
    set x [lindex [list $x0 $x1 $x2 $x3] $slot]

    set height [master_height $master]
    if {$row eq "south"} {
        set top [snap_top [expr {$core_y0 + $edge_keepout + $height}] up]
    } else {
        set top [snap_top [expr {$core_y1 - $edge_keepout}]]
    }
    set y [expr {$top - $height}]

    place_macro -macro_name $name -location [list $x $y] \
        -orientation [dict get $row_orientation $row] -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM

    # halo, written to the DEF and read by the checks
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

check_macros $block
report_macro_faces $block build/flow/floorplan/channels.rpt

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
#  Channels
# ------------------------------------------------------------------------------

# The placer would fill the channels between and around the SRAMs with logic
# and starve their pins of routing. Soft blockages keep global placement out
# and leave room for buffers that repair and the clock tree add later.
foreach channel [macro_channels $block] {
    lassign $channel label x0 y0 x1 y1
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    puts [format "floorplan: channel %-18s %8.1f %8.1f %8.1f %8.1f" $label $x0 $y0 $x1 $y1]
}

# ------------------------------------------------------------------------------
#  Unit regions
# ------------------------------------------------------------------------------

# Each region is sized for its unit's cells at the region density and lies in
# the central channel at its edge; other cells may share it.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {__(s?e?df|dl[xr]|s?dlclkp)} [$master getName]]}
}

# Combinational cells from the seed registers forward to the next registers
# and back to the registers before them. Clock pins are left out, and so are
# nets of more than cone_fanout pins, which are buffered later anyway.
set cone_fanout 32
proc logic_cone {seeds} {
    set cone {}
    set forward {}
    set backward {}
    foreach inst $seeds {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
            if {[$iterm isOutputSignal]} { lappend forward $net } else { lappend backward $net }
        }
    }
    set seen {}
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > $::cone_fanout} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [sequential $inst] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend forward [$other getNet] }
            }
        }
    }
    set seen {}
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > $::cone_fanout} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[sequential $inst]} continue
        dict set cone [$inst getName] $inst
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend backward [$other getNet] }
        }
    }
    dict values $cone
}

lassign [central_channel $block] channel_y0 channel_y1
lassign [central_gap $block] gap_x0 gap_x1
foreach {label unit side shape density} $unit_regions {
    set members [lmap inst [$block getInsts] {
        if {![string match "$unit.*" [plain_name $inst]]} continue
        set inst
    }]
    if {[dict exists $region_cones $label]} {
        set pattern [dict get $region_cones $label]
        set seeds [lmap inst $members { if {![string match $pattern [plain_name $inst]]} continue; set inst }]
        set cone [logic_cone $seeds]
        puts [format "floorplan: region %-8s %4d seed registers, %4d cells of logic around them" $label [llength $seeds] [llength $cone]]
        lappend members {*}[lmap inst $cone { if {$inst in $members} continue; set inst }]
    }
    set area [tcl::mathop::+ 0.0 {*}[lmap inst $members {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
    }]]
    if {$shape eq "strip"} {
        set length [expr {$strip_height_share * ($channel_y1 - $channel_y0)}]
        set depth  [expr {$area / $density / $length}]
    } else {
        set length [expr {sqrt($area / $density)}]
        set depth  $length
    }
    set middle_y [expr {($channel_y0 + $channel_y1) / 2.0}]
    switch $side {
        west  { set box [list $core_x0 [expr {$middle_y - $length / 2}] [expr {$core_x0 + $depth}] [expr {$middle_y + $length / 2}]] }
        east  { set box [list [expr {$core_x1 - $depth}] [expr {$middle_y - $length / 2}] $core_x1 [expr {$middle_y + $length / 2}]] }
        north { set box [list [expr {($gap_x0 + $gap_x1 - $length) / 2}] [expr {$channel_y1 - $depth}] [expr {($gap_x0 + $gap_x1 + $length) / 2}] $channel_y1] }
    }
    set region [odb::dbRegion_create $block $label]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $label]
    foreach inst $members { $group addInst $inst }
    puts [format "floorplan: region %-8s %-12s %4d cells %8.1f %8.1f %8.1f %8.1f" $label $unit [llength $members] {*}$box]
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# A speed grade takes its release's pins from a table, each at the same
# place; a release places its own within the edge regions.
if {[info exists pin_positions]} {
    # Shapes are drawn on the database, since place_pin centres a pin and
    # cannot give a shape of an odd number of database units its corners.
    set tech [ord::get_db_tech]
    foreach {name layer x0 y0 x1 y1} $pin_positions {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: the pin table names $name, which the design lacks" }
        foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        $bpin setPlacementStatus PLACED
    }
    if {[llength [$block getBTerms]] != [llength $pin_positions] / 6} {
        error "floorplan: the pin table has [expr {[llength $pin_positions] / 6}] pins, the design [llength [$block getBTerms]]"
    }
    puts "floorplan: [expr {[llength $pin_positions] / 6}] pins placed from the table"
} else {
    foreach {edge patterns} $pin_edges {
        set names [port_names $block $patterns]
        switch $edge {
            left   { set region left:$channel_y0-$channel_y1 }
            right  { set region right:$channel_y0-$channel_y1 }
            top    { set region top:$gap_x0-$gap_x1 }
            bottom { set region bottom:$gap_x0-$gap_x1 }
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
        -min_distance 1 -min_distance_in_tracks
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

report_utilization $block
write_db build/flow/floorplan/pcr.odb
write_def build/flow/floorplan/pcr.def
