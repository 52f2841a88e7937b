# ==============================================================================
#  timer_compare.tcl : flow timer figures beside sign-off's
# ==============================================================================

# The repair stage's database, or another named by TIMER_DB. With
# TIMER_SIGNOFF naming a sign-off report.json, each figure stands beside
# sign-off's, and a difference over TIMER_TOLERANCE (ns) fails.
proc setting {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $value
}
set database  [setting TIMER_DB build/flow/eco/pcr.odb]
set report    [setting TIMER_SIGNOFF ""]
set tolerance [setting TIMER_TOLERANCE 0.050]
set path_count 5

read_db $database
source flow/signoff_timing.tcl

# ------------------------------------------------------------------------------
#  Sign-off figures
# ------------------------------------------------------------------------------

set signoff {}
if {$report ne ""} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    # the figures come first; later entries of the same name describe them
    foreach {match key value} [regexp -all -inline {"((?:setup|hold)_slack_\w+_ns)": *(-?[0-9.eE+-]+)} $text] {
        if {![dict exists $signoff $key]} { dict set signoff $key $value }
    }
    if {![dict size $signoff]} { error "timer_compare: no slack figures in $report" }
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------

report_timer_slacks

set misses 0
foreach scene [timer_scenes] {
    foreach {check side} {setup max hold min} {
        set key ${check}_slack_${scene}_ns
        set slack [sta::worst_slack -$side -scene $scene]
        if {![dict size $signoff]} {
            puts [format "timer: figure %-34s %+8.4f" $key $slack]
            continue
        }
        if {![dict exists $signoff $key]} { error "timer_compare: sign-off's report has no $key" }
        set reference [dict get $signoff $key]
        set difference [expr {$slack - $reference}]
        set verdict [expr {abs($difference) <= $tolerance ? "within" : "OFF"}]
        if {$verdict eq "OFF"} { incr misses }
        puts [format "timer: figure %-34s %+8.4f  sign-off %+8.4f  difference %+7.4f  %s" \
            $key $slack $reference $difference $verdict]
    }
}

# ------------------------------------------------------------------------------
#  Worst paths
# ------------------------------------------------------------------------------

# The worst endpoint pins of each scene over all path groups, the worst
# path of each; a pin can end a path in more than one group.
proc worst_paths {scene side count} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
        -group_path_count $count -endpoint_path_count 1 -format full -digits 4]
    set paths {}
    foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        regexp {^(\S+)} $block -> start
        set arrival [string range $block 0 [string first "data arrival time" $block]]
        set end [lindex [regexp -all -inline {[\^v] (\S+)} $arrival] end]
        regexp {(-?[0-9.]+) +slack \(} $block -> slack
        lappend paths [list $slack $start $end]
    }
    set worst {}
    foreach path [lsort -real -index 0 $paths] {
        set end [lindex $path 2]
        if {![dict exists $worst $end]} { dict set worst $end $path }
    }
    lrange [dict values $worst] 0 [expr {$count - 1}]
}

foreach scene [timer_scenes] {
    foreach {check side} {setup max hold min} {
        foreach path [worst_paths $scene $side $path_count] {
            lassign $path slack start end
            puts [format "timer: path %-5s %-20s %+8.4f  %s -> %s" $check $scene $slack $start $end]
        }
        report_checks -path_delay $side -scenes $scene -group_path_count $path_count -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 4 > $timer_dir/${check}_$scene.rpt
    }
}

if {$misses} { error "timer_compare: $misses figures differ from sign-off's by more than $tolerance ns" }
if {[dict size $signoff]} { puts "timer: every figure within $tolerance ns of sign-off" }
