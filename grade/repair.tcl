# ==============================================================================
#  repair.tcl : 90 MHz grade timing repair on the routed layout
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

set repair_dir build/flow/eco
file mkdir $repair_dir

# ------------------------------------------------------------------------------
#  Design and timer
# ------------------------------------------------------------------------------

# The grade is repaired on the timer that follows sign-off: OpenROAD's own
# extraction, each mode and corner in its own scene, clocks propagated.
read_db build/flow/route/pcr.odb
set block [ord::get_db_block]
set timer_dir $repair_dir
source flow/signoff_timing.tcl
source $platform_dir/setRC.tcl

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__dl*
                             */sky130_fd_sc_hd__sdl* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*}]
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

set setup_margin 0.05
set hold_margin  0.03

proc misses {} {
    set setup [tcl::mathfunc::min [sta::worst_slack -max -scene func_ss_100C_1v60] [sta::worst_slack -max -scene shift_ss_100C_1v60]]
    set hold  [tcl::mathfunc::min [sta::worst_slack -min -scene func_ff_n40C_1v95] [sta::worst_slack -min -scene shift_ff_n40C_1v95]]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    list $setup $hold $limits
}

proc report_misses {label} {
    lassign [misses] setup hold limits
    puts [format "eco: %-6s setup %+.3f ns at ss, hold %+.3f ns at ff, %d slew or load misses" $label $setup $hold $limits]
}

report_timer_slacks
report_misses before
lassign [misses] setup hold limits
# cells with a function, so that decap taken out beside a repair is not
# counted
proc logic_cells {block} {
    llength [lmap inst [$block getInsts] { if {[string match *__decap_* [[$inst getMaster] getName]]} continue; set inst }]
}
set cells_before [logic_cells $block]

if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
    set masters_before [cell_masters $block]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin -skip_last_gasp }
    if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
    repair_design -slew_margin 10 -cap_margin 10

    # with decap in the free sites, only the repaired cells may move
    set locked {}
    if {[info exists decap_masters]} { set locked [make_room_for_repairs $block $masters_before 10.0] }
    detailed_placement
    unlock_cells $locked
    global_route -end_incremental
    detailed_route -output_drc $repair_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    check_antennas -report_file $repair_dir/antenna.rpt
    check_placement -verbose
    global_connect
    check_supply_pins $block
    extract_timer_corners
    report_timer_slacks
    report_misses after
} else {
    puts "eco: nothing to repair; the routed layout is passed on unchanged"
}
puts "eco: [expr {[logic_cells $block] - $cells_before}] cells added"

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

report_slack_by_clock $repair_dir/slack.rpt
foreach scene [timer_scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $repair_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $repair_dir/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $repair_dir/electrical.rpt

write_db $repair_dir/pcr.odb
