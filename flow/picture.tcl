# ==============================================================================
#  picture.tcl : pcr layout picture from a DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
# the placed DEF, or another named by PICTURE_DEF, such as the routed one
set layout_def build/flow/place/pcr.def
if {[info exists ::env(PICTURE_DEF)]} { set layout_def $::env(PICTURE_DEF) }
set image build/flow/picture/pcr.png
if {[info exists ::env(PICTURE_IMAGE)]} { set image $::env(PICTURE_IMAGE) }
read_def $layout_def

# placement and macros, with the grid and routing layers hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# signal wiring too, where PICTURE_WIRES is set
if {[info exists ::env(PICTURE_WIRES)]} {
    foreach layer {met1 met2 met3 met4} { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Misc/Instances/names" visible false
}
# markers from a router report, such as the global route's congestion
# report, where PICTURE_MARKERS names one
if {[info exists ::env(PICTURE_MARKERS)]} {
    set chip [[ord::get_db] getChip]
    set markers [odb::dbMarkerCategory_fromTR $chip markers $::env(PICTURE_MARKERS)]
    gui::select_marker_category $markers
    puts "picture: [$markers getMarkerCount] markers from $::env(PICTURE_MARKERS)"
}
# cells whose names match PICTURE_HIGHLIGHT, such as an ECO's, in colour
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach pattern $::env(PICTURE_HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
}
# cells whose names match PICTURE_REPEATERS, such as a metal-only change's
# repeaters, in a colour of their own
if {[info exists ::env(PICTURE_REPEATERS)]} {
    foreach pattern $::env(PICTURE_REPEATERS) { select -type Inst -name $pattern -highlight 2 }
}
# nets listed one a line in the file that PICTURE_NETS names, such as a
# metal-only change's new routes, in colour
if {[info exists ::env(PICTURE_NETS)]} {
    set channel [open $::env(PICTURE_NETS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names { select -type Net -name $name -highlight 1 }
    puts "picture: [llength $names] nets from $::env(PICTURE_NETS)"
}
set width 1800
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }

# The window has no size offscreen, so the die, or the part of it given in
# um by PICTURE_AREA, is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
if {[info exists ::env(PICTURE_AREA)]} { set area $::env(PICTURE_AREA) }
save_image -area $area -width $width [file normalize $image]
