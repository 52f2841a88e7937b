# ==============================================================================
#  picture.tcl : pcr layout picture from the placed DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def build/flow/place/pcr.def

# placement and macros, with the grid and routing layers hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# The window has no size offscreen, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 1800 [file normalize build/flow/picture/pcr.png]
