# ==============================================================================
#  make_case.tcl : bad floorplan case for check_floorplan
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_verilog tests/cases/bad_floorplan/pcr.v
link_design pcr
set block [ord::get_db_block]

# a square core, far below 45 % with few cells
initialize_floorplan -site $site -die_area {0 0 2600 2600} -core_area {10.12 10.88 2589.88 2589.12}
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, with u_map[2] in R0 so that its read port faces the north edge
foreach {name x y orient} {
    u_map[0].u_macro   200.10  65.60 R0
    u_map[1].u_macro   740.14  65.60 R0
    u_hist[0].u_macro 1340.04  64.94 R0
    u_hist[1].u_macro 1855.34  64.94 R0
    u_map[2].u_macro   200.10 2128.70 R0
    u_map[3].u_macro   740.14 2128.70 MX
    u_hist[2].u_macro 1340.04 2079.74 MX
    u_hist[3].u_macro 1855.34 2079.74 MX
} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# pins, with evt_data on the east edge
set_io_pin_constraint -pin_names {evt_data[0] evt_data[1] slot_valid} -region right:1000-1500
set_io_pin_constraint -pin_names {ptg_valid cfg_req cfg_clk} -region top:1230-1330
set_io_pin_constraint -pin_names [port_names $block {core_clk scan_*}] -region bottom:1230-1330
set_io_pin_constraint -pin_names {evt_clk} -region left:1000-1500
place_pins -hor_layers met3 -ver_layers met2

# cells in the central channel
set x 1200.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    $inst setLocation [expr {round($x * 1000)}] [expr {round(1300.56 * 1000)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + 20.24}]
}

write_db build/flow/bad/pcr.odb
