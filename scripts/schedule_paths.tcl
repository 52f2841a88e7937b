# ==============================================================================
#  schedule_paths.tcl : worst setup path of each skew schedule group
# ==============================================================================

source flow/settings.tcl

# The final database at ss_100C_1v60 with the parasitics that the clock
# check extracted, so that slack and realized offset come from one
# extraction. Another database may be named by SCHEDULE_DB.
set database build/flow/finish/pcr.odb
if {[info exists ::env(SCHEDULE_DB)]} { set database $::env(SCHEDULE_DB) }
set corner   ss_100C_1v60
set clocks   build/flow/clocks
if {[info exists ::env(SCHEDULE_CLOCKS)]} { set clocks $::env(SCHEDULE_CLOCKS) }
set reports  build/flow/schedule
if {[info exists ::env(SCHEDULE_REPORTS)]} { set reports $::env(SCHEDULE_REPORTS) }
file mkdir $reports
foreach file [list $clocks/$corner.spef $clocks/schedule_$corner.tsv] {
    if {![file exists $file]} { error "schedule_paths: $file is missing; make check-clocks writes it" }
}

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/${master}_TT_1p8V_25C.lib }
read_db $database
read_spef $clocks/$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

proc table_rows {file} {
    set channel [open $file]
    set rows [lmap line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        split $line \t
    }]
    close $channel
    return $rows
}

set realized {}
foreach row [table_rows $clocks/schedule_$corner.tsv] {
    lassign $row group offset early
    dict set realized $group $early
}

# ------------------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------------------

# A group's sinks launch the paths that an early offset would help, so the
# worst setup path from them is the one that would need it. With an offset
# in place the slack without it is the slack less the realized offset.
set details [open $reports/paths.rpt w]
set lines {}
foreach row [table_rows flow/clock_schedule.tsv] {
    lassign $row group patterns offset
    set pins [get_pins $patterns]
    set ends [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $ends]} { error "schedule_paths: no setup path from $group" }
    set worst [lindex [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] 0]
    with_output_to_variable text { report_checks -from $pins -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 }
    puts $details "==== $group\n$text"
    regexp {Startpoint: (\S+)} $text -> start
    set end [get_full_name [[$worst path] pin]]
    set slack [expr {[$worst slack] * 1e9}]
    if {![dict exists $realized $group]} { error "schedule_paths: the clock check measured no group $group" }
    set early [dict get $realized $group]
    set bare [expr {$offset eq "none" ? $slack : $slack - $early}]
    lappend lines [format "%s\t%s\t%s\t%s -> %s\t%+.3f\t%+.3f" $group $patterns $offset $start $end $bare $early]
    puts [format "schedule %s: %s -> %s, setup slack %+.3f ns without an offset, offset %s, realized %+.3f ns" \
        $group $start $end $bare $offset $early]
}
close $details

# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

# The same table with new figures; make schedule-table copies it over the
# committed one, which the tree reads only for its groups and offsets.
set table [open $reports/clock_schedule.tsv w]
puts $table "# =============================================================================="
puts $table "#  clock_schedule.tsv : core_clk skew schedule and its candidate groups"
puts $table "# =============================================================================="
puts $table "# Figures written by scripts/schedule_paths.tcl (make schedule) from $database"
puts $table "# at $corner with extracted parasitics; realized offsets from make check-clocks."
puts $table "# group\tsinks (clock pin patterns)\tearly offset (ns)\tpath that would need it\tsetup slack at ss without the offset (ns)\trealized (ns)"
puts $table [join $lines \n]
close $table
