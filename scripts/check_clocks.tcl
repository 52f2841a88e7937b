# ==============================================================================
#  check_clocks.tcl : core_clk insertion, skew, schedule and hold cells
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# one corner a session; the routed database, or another named by CHECK_DB
set corner   $::env(CHECK_CORNER)
set database build/flow/finish/pcr.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set reports  build/flow/clocks
file mkdir $reports

# limits of the specification; a check of the check may pass tighter ones
proc limit {name value} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $value
}
set max_insertion    [limit CHECK_MAX_INSERTION 3.5]
set max_skew         [limit CHECK_MAX_SKEW 0.6]
set offset_tolerance [limit CHECK_OFFSET_TOLERANCE 0.150]
set max_hold_share   [limit CHECK_MAX_HOLD_SHARE 0.08]

# ------------------------------------------------------------------------------
#  Corner
# ------------------------------------------------------------------------------

# Corners carry the extraction rules that sign-off pairs with them. The
# SRAMs have the typical view alone at every corner.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
if {![dict exists $corners $corner]} { error "check_clocks: no corner $corner" }
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/${master}_TT_1p8V_25C.lib }
read_db $database
set block [ord::get_db_block]

# The rules hold no via resistance, so the cuts get the kit's nominal ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corners $corner].calibre
write_spef $reports/$corner.spef
read_spef $reports/$corner.spef

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set failures 0
proc verdict {name passed detail} {
    if {$passed} {
        puts "check $name: PASS $detail"
    } else {
        incr ::failures
        puts "check $name: FAIL $detail"
    }
}

# ------------------------------------------------------------------------------
#  Sinks
# ------------------------------------------------------------------------------

# Every register clock pin and SRAM clock pin of core_clk; the clock gates
# are nodes of the tree, not sinks. Insertion is the late arrival of the
# rising edge, derate included.
set latency {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set latency [get_full_name $pin] [get_property $pin arrival_max_rise]
}

# ------------------------------------------------------------------------------
#  Schedule
# ------------------------------------------------------------------------------

# Rows: sink group (pin pattern), early offset, the path that needs it,
# realized offset. An offset counts from the mean insertion of the sinks
# outside the schedule.
set groups {}
set channel [open flow/clock_schedule.tsv]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line \t] pattern offset
    dict set groups $pattern $offset
}
close $channel

set scheduled {}
dict for {pattern offset} $groups {
    dict set scheduled $pattern [lmap pin [dict keys $latency] { if {![string match $pattern $pin]} continue; set pin }]
}
set members [concat {*}[dict values $scheduled]]
set free [dict filter $latency script {pin time} { expr {$pin ni $members} }]
set mean [expr {[tcl::mathop::+ {*}[dict values $free]] / [dict size $free]}]

# ------------------------------------------------------------------------------
#  Measures
# ------------------------------------------------------------------------------

lassign [lsort -real -stride 2 -index 1 -decreasing $latency] latest_pin latest
set macro_times [dict values [dict filter $latency key *u_macro/clk*]]
verdict insertion [expr {$latest <= $max_insertion}] [format "%.3f ns at %s (limit %.3f), %d sinks, SRAM clock pins %.3f to %.3f ns" \
    $latest $latest_pin $max_insertion [dict size $latency] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]

set free_times [dict values $free]
set skew [expr {[tcl::mathfunc::max {*}$free_times] - [tcl::mathfunc::min {*}$free_times]}]
verdict skew [expr {$skew <= $max_skew}] [format "%.3f ns over %d sinks outside the schedule (limit %.3f), %.3f to %.3f ns, mean %.3f" \
    $skew [llength $free_times] $max_skew [tcl::mathfunc::min {*}$free_times] [tcl::mathfunc::max {*}$free_times] $mean]

set realized [open $reports/schedule_$corner.tsv w]
puts $realized "# sink group\tearly offset (ns)\trealized (ns)\tsinks"
set faults {}
dict for {pattern offset} $groups {
    set pins [dict get $scheduled $pattern]
    if {![llength $pins]} { lappend faults "$pattern matches no sink"; continue }
    set group_mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $latency $pin }]] / [llength $pins]}]
    set early [expr {$mean - $group_mean}]
    puts $realized [format "%s\t%.3f\t%.3f\t%d" $pattern $offset $early [llength $pins]]
    if {abs($early - $offset) > $offset_tolerance} { lappend faults [format "%s realized %.3f for %.3f" $pattern $early $offset] }
}
close $realized
if {[dict size $groups]} {
    verdict offsets [expr {![llength $faults]}] "[dict size $groups] groups within [format %.3f $offset_tolerance] ns [join $faults {; }]"
} else {
    verdict offsets 1 "the schedule holds no offset"
}

# Hold repair names its buffers hold*; their share is of the standard-cell
# area, without taps and fill.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__fill_* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {$hold_area / $cell_area}]
verdict hold_cells [expr {$share < $max_hold_share}] [format "%d buffers, %.0f um2 of %.0f um2, %.2f %% (limit %.2f %%)" \
    $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $max_hold_share}]]

# The SDC sets no slew limit on clock paths; the largest slew at a clock
# pin is printed for the record.
set slews [lmap pin [dict keys $latency] { get_property [get_pins $pin] slew_max_rise }]
puts [format "check clock_slew: NOTE %.3f ns at most at %d clock pins, not limited by the SDC" \
    [tcl::mathfunc::max {*}$slews] [llength $slews]]

if {$failures} { error "check_clocks: $failures checks failed at $corner" }
puts "check_clocks: all checks passed at $corner"
