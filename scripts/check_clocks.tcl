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
if {[info exists ::env(CHECK_REPORTS)]} { set reports $::env(CHECK_REPORTS) }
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

# Rows: group, sink pin patterns, early offset or none, the path that needs
# it, its slack and the realized offset. Rows with an offset are scheduled;
# the others are candidates, measured here but built by nobody. An offset
# counts from the mean insertion of the sinks outside the schedule.
set schedule flow/clock_schedule.tsv
if {[info exists ::env(CHECK_SCHEDULE)]} { set schedule $::env(CHECK_SCHEDULE) }
set groups {}
set channel [open $schedule]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line \t] group patterns offset
    dict set groups $group [list $patterns $offset]
}
close $channel

set group_pins {}
set members {}
dict for {group entry} $groups {
    lassign $entry patterns offset
    set pins [lmap pin [dict keys $latency] {
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $pin]} { set hit 1; break } }
        if {!$hit} continue
        set pin
    }]
    dict set group_pins $group $pins
    if {$offset ne "none"} { lappend members {*}$pins }
}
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
puts $realized "# realized offsets at $corner, written by scripts/check_clocks.tcl (make check-clocks) from $database"
puts $realized "# group\tearly offset (ns)\trealized (ns)\tsinks"
set faults {}
set scheduled 0
dict for {group entry} $groups {
    lassign $entry patterns offset
    set pins [dict get $group_pins $group]
    if {![llength $pins]} { lappend faults "$group matches no sink"; continue }
    set times [lmap pin $pins { dict get $latency $pin }]
    set others [dict values [dict filter $free script {pin time} { expr {$pin ni $pins} }]]
    set early [expr {[tcl::mathop::+ {*}$others] / [llength $others] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $realized [format "%s\t%s\t%.3f\t%d" $group $offset $early [llength $pins]]
    puts [format "schedule %s: %d sinks, %.3f to %.3f ns, realized %.3f ns early, offset %s" $group [llength $pins] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $early $offset]
    if {$offset eq "none"} continue
    incr scheduled
    if {abs($early - $offset) > $offset_tolerance} { lappend faults [format "%s realized %.3f for %.3f" $group $early $offset] }
}
close $realized
verdict offsets [expr {![llength $faults]}] [string trim [format "%d scheduled of %d groups, within %.3f ns %s" \
    $scheduled [dict size $groups] $offset_tolerance [join $faults {; }]]]

# Insertion at the block's clock pins for the chip team: the earliest
# early and the latest late arrival, and the mean of each sink's midpoint,
# over the register and SRAM clock pins of each functional clock.
set boundary [open $reports/insertion_$corner.tsv w]
puts $boundary "# insertion at $corner, written by scripts/check_clocks.tcl (make check-clocks) from $database"
puts $boundary "# clock\tearliest (ns)\tlatest (ns)\tmean (ns)\tsinks\tSRAM clock pins"
foreach clock_name {core_clk evt_clk cfg_clk} {
    set early {}
    set late {}
    set middle {}
    set macro_pins 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set low  [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        lappend early $low
        lappend late $high
        lappend middle [expr {($low + $high) / 2}]
        if {[string match *u_macro/clk* [get_full_name $pin]]} { incr macro_pins }
    }
    set figures [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [llength $middle] $macro_pins]
    puts $boundary [format "%s\t%.3f\t%.3f\t%.3f\t%d\t%d" $clock_name {*}$figures]
    puts [format "clock %s: insertion %.3f to %.3f ns, mean %.3f ns over %d sinks (%d SRAM clock pins)" $clock_name {*}$figures]
}
close $boundary

# Hold repair names its buffers hold*; their share is of the standard-cell
# area, without taps, fill and decap.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [physical_only $master]} continue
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
