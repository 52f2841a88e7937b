# ==============================================================================
#  path_groups.tcl : worst setup path of each named path group
# ==============================================================================

source flow/settings.tcl

# A placed database is timed with placement parasitics and ideal clocks, a
# routed one with the sign-off-matched extraction and propagated clocks, at
# ss_100C_1v60 in func mode. PATHS_DB names the database, PATHS_REPORTS the
# folder for the reports.
set database build/flow/place/pcr.odb
if {[info exists ::env(PATHS_DB)]} { set database $::env(PATHS_DB) }
set reports build/flow/paths
if {[info exists ::env(PATHS_REPORTS)]} { set reports $::env(PATHS_REPORTS) }
file mkdir $reports

read_db $database
set block [ord::get_db_block]
set routed [expr {[llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getWire }] NULL]] > 0}]

if {$routed} {
    set timer_dir $reports
    source flow/signoff_timing.tcl
    set scene func_ss_100C_1v60
    set timing "routed, sign-off-matched extraction, propagated clocks"
} else {
    foreach liberty $slow_liberty { read_liberty $liberty }
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set scene {}
    set timing "placed, placement parasitics, ideal clocks"
}

# ------------------------------------------------------------------------------
#  Groups
# ------------------------------------------------------------------------------

# name, -from pattern (cells, ports or "*"), -to pattern (pins or ports)
set groups {
    weight_square   *                                 g_lane*.u_weight_lane.square_*/D
    weight_count    g_lane*.u_weight_lane.square_*    g_lane*.u_weight_lane.weight_value*/D
    window_tree     u_window_sum.*                    u_window_sum.window_sums*/D
    update_newer    *                                 g_bank*.u_map_update.forward_newer*/D
    update_loop     g_bank*.u_map_update.*            g_bank*.u_map_update.newer_count*/D
    update_din0     *                                 u_map*.u_macro/din0*
    slot_ready      slot_ready                        *
    slot_outputs    *                                 slot_*
    pointing        *                                 ptg_*
    core_reset      u_core_rst_sync.stage_2*          *
    fit             u_spot_fit.*                      u_spot_fit.*/D
    hist_read       u_hist*.u_macro                   *
    map_read        u_map*.u_macro                    *
    any             *                                 *
}

proc select {pattern kind} {
    if {$pattern eq "*"} { return {} }
    set objects [get_ports -quiet $pattern]
    if {![llength $objects]} {
        set objects [expr {$kind eq "from" ? [get_cells -quiet $pattern] : [get_pins -quiet $pattern]}]
    }
    if {![llength $objects]} { error "path_groups: $pattern names nothing" }
    return [list -$kind $objects]
}

set details [open $reports/paths.rpt w]
puts "paths: $database, $timing"
foreach {name from to} $groups {
    set options [concat [select $from from] [select $to to]]
    if {$scene ne ""} { lappend options -scenes $scene }
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {![llength $ends]} { error "path_groups: no setup path in group $name" }
    set worst [lindex [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] 0]
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 {*}$options
    }
    puts $details "==== $name\n$text"
    regexp {Startpoint: (\S+)} $text -> start
    set end [get_full_name [[$worst path] pin]]
    puts [format "paths %-14s %+7.3f ns  %s -> %s" $name [expr {[$worst slack] * 1e9}] $start $end]
}
close $details
