# ==============================================================================
#  route.tcl : pcr global route, antenna repair and detailed route
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/modes.tcl

# The global step writes its own database, so that the detailed step can be
# run again without it. ROUTE_STEP names the step: global or detailed.
set step $::env(ROUTE_STEP)

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

read_libraries
if {$step eq "global"} {
    read_db build/flow/cts/pcr.odb
} else {
    read_db build/flow/route/global.odb
}
source $platform_dir/setRC.tcl
read_modes_on_tree
set block [ord::get_db_block]
set reports build/flow/route

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__dl*
                             */sky130_fd_sc_hd__sdl* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*}]
# conb_1, o21ai_0 and and2_0 break npc.2 beside some cells (o21ai_0 and
# o21ai_1 beside and2_0 were seen in the GDS), so each keeps a site free on
# both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# The event FIFO's region at the west edge is the tightest part of the die.
# There the cuts of 0.45 and more on met1 overflowed by over 600 tracks, and
# no cuts at all still left one edge short of tracks. Small cuts on met1 and
# met2 alone leave the least overflow, with free tracks on every edge, and
# the detailed route is clean. The cuts are set here alone, because the
# placer reads them too and would spread the cells if they stood earlier.
set layer_adjustments {
    met1 0.10
    met2 0.10
    met3 0.00
    met4 0.00
}

if {$step eq "global"} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # the router writes these only where it leaves overflow
    file delete $reports/congestion.rpt $reports/congestion_repair.rpt
    global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

    estimate_parasitics -global_routing
    report_slack_by_clock $reports/slack_global.rpt
    puts "worst hold slack [format %.3f [sta::worst_slack -min]] ns"

    # Slew and load are repaired again on the global routes, where long
    # wires show, and hold with its margin in both modes. A late repair
    # moves cells, which the global routes then follow.
    global_route -start_incremental
    repair_design -case_ports -slew_margin 10 -cap_margin 10
    if {[sta::worst_slack -max] < 0} { repair_timing -setup -skip_last_gasp }
    repair_timing -hold -hold_margin 0.10
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_slack_by_clock $reports/slack_global.rpt
    puts "worst hold slack [format %.3f [sta::worst_slack -min]] ns"

    # Antennas are repaired on the global routes, with diodes placed and
    # routed like any cell, before the detailed route.
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement -verbose

    # Decap, where the settings name it, goes in only now, so that the
    # repairs and diodes above found free sites beside their gates.
    if {[info exists decap_masters]} {
        source flow/decap.tcl
        check_placement -verbose
    }
    global_connect
    check_supply_pins $block

    write_db build/flow/route/global.odb
}

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

if {$step eq "detailed"} {
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    check_antennas -report_file $reports/antenna.rpt
    estimate_parasitics -global_routing
    report_slack_by_clock $reports/slack.rpt
    set_mode shift
    report_slack_by_clock $reports/slack_shift.rpt
    set_mode func
    puts "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
    report_utilization $block

    write_db build/flow/route/pcr.odb
    write_def build/flow/route/pcr.def
}
