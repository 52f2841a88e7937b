# ==============================================================================
#  repair.tcl : window total ECO timing repair on its routed layout
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/modes.tcl

set eco_dir build/eco/repair
file mkdir $eco_dir

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

read_libraries
read_db build/eco/apply/pcr.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__dl*
                             */sky130_fd_sc_hd__sdl* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*}]
# the same cells keep a free site on both sides as in the earlier stages
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The wires are extracted with the rules that sign-off pairs with each
# corner, and each scene times with its own. The rules hold no via
# resistance, so the cuts get the kit's nominal ohms.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_corners {} {
    foreach {corner rules} {slow max fast min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::eco_dir/$corner.spef
        read_spef -name $corner $::eco_dir/$corner.spef
    }
}
extract_corners

foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_liberty -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty -spef fast
}
read_modes_on_tree

# ------------------------------------------------------------------------------
#  Misses
# ------------------------------------------------------------------------------

# setup at the slow corner, hold at the fast one, in both modes, and the
# slew and load limits
set setup_margin 0.05
set hold_margin  0.03

proc misses {} {
    set setup [tcl::mathfunc::min [sta::worst_slack -max -scene func_slow] [sta::worst_slack -max -scene shift_slow]]
    set hold  [tcl::mathfunc::min [sta::worst_slack -min -scene func_fast] [sta::worst_slack -min -scene shift_fast]]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    list $setup $hold $limits
}

proc report_misses {label} {
    lassign [misses] setup hold limits
    puts [format "eco: %-6s setup %+.3f ns at ss, hold %+.3f ns at ff, %d slew or load misses" $label $setup $hold $limits]
}

report_misses before
lassign [misses] setup hold limits

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Repairs on the extracted wires, inside an incremental global route, then
# a detailed route of the nets that they touched, and extraction again.
# Start cells are kept from resizing and held in place, so that only the
# patch's cells and new buffers change.
set channel [open build/eco/apply/added.txt]
set added [split [string trim [read $channel]] \n]
close $channel
set start_status {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $added} continue
    dict set start_status $name [$inst getPlacementStatus]
    if {[$inst isDoNotTouch]} { lappend kept $name }
}

if {$setup < $setup_margin || $hold < $hold_margin || $limits > 0} {
    foreach name [dict keys $start_status] { [$block findInst $name] setDoNotTouch 1 }
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin -skip_last_gasp }
    if {$hold < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }

    # hold buffers can land far from their loads, so slew and load once more
    repair_design -slew_margin 10 -cap_margin 10
    dict for {name status} $start_status { [$block findInst $name] setPlacementStatus LOCKED }
    detailed_placement
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        $inst setPlacementStatus $status
        $inst setDoNotTouch [expr {$name in $kept}]
    }
    global_route -end_incremental
    detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    check_antennas -report_file $eco_dir/antenna.rpt
    check_placement -verbose
    global_connect
    check_supply_pins $block
    extract_corners
    report_misses after
} else {
    puts "eco: nothing to repair; the routed layout is passed on unchanged"
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------

report_slack_by_clock $eco_dir/slack.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $eco_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $eco_dir/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt

write_db $eco_dir/pcr.odb
