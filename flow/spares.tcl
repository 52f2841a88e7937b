# ==============================================================================
#  spares.tcl : spare islands on a staggered grid, placed and fixed
# ==============================================================================

# Sourced by the scan step where the settings name spare islands, before the
# first placement, so that the standard cells are placed around them.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }] \
    core_x0 core_y0 core_x1 core_y1
set spare_site [microns [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]]

# ------------------------------------------------------------------------------
#  Rows and what already stands in them
# ------------------------------------------------------------------------------

# Rows by height, south to north: bottom edge and orientation, with the
# segments that the tap step left between the macros.
set spare_row_list {}
set spare_segments [dict create]
set row_entries [lsort -real -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]] [$row getOrient] [$row getSite]
}]]
foreach entry $row_entries {
    lassign $entry y x0 x1 orient site
    if {![llength $spare_row_list] || abs([lindex $spare_row_list end 0] - $y) > 1e-6} {
        lappend spare_row_list [list $y $orient]
    }
    dict lappend spare_segments [expr {[llength $spare_row_list] - 1}] [list $x0 $x1]
}
set spare_row_height [microns [[lindex $row_entries 0 4] getHeight]]

# taken intervals of each row: macros with their halo, and every placed cell
proc row_of_y {y} {
    set index [expr {int(floor(($y - [lindex $::spare_row_list 0 0]) / $::spare_row_height + 1e-6))}]
    if {$index < 0 || $index >= [llength $::spare_row_list]} { return -1 }
    return $index
}

set spare_taken [dict create]
proc take {row x0 x1} {
    dict lappend ::spare_taken $row [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock]} {
        set halo $macro_halo
        set x0 [expr {$x0 - $halo}]; set x1 [expr {$x1 + $halo}]
        set y0 [expr {$y0 - $halo}]; set y1 [expr {$y1 + $halo}]
    }
    for {set row [row_of_y [expr {max($y0, $core_y0)}]]} {$row >= 0 && $row < [llength $spare_row_list]} {incr row} {
        if {[lindex $spare_row_list $row 0] >= $y1 - 1e-6} break
        take $row $x0 $x1
    }
}

# The channels between and around the macros are left to routing and to the
# buffers that repair puts there.
set spare_avoid [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}]

proc free_in_row {row x0 x1} {
    set inside 0
    foreach segment [dict get $::spare_segments $row] {
        lassign $segment s0 s1
        if {$x0 >= $s0 - 1e-6 && $x1 <= $s1 + 1e-6} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $::spare_taken $row]} {
        foreach interval [dict get $::spare_taken $row] {
            lassign $interval t0 t1
            if {$x0 < $t1 - 1e-6 && $t0 < $x1 - 1e-6} { return 0 }
        }
    }
    return 1
}

# ------------------------------------------------------------------------------
#  One island
# ------------------------------------------------------------------------------

# Cells go west to east along two rows from the anchor, past taps, with a
# free site on both sides of each tie cell. The places are returned, or an
# empty list where the island does not fit within spread um.
set spare_spread 45.0
proc fit_island {x row rows_of_cells} {
    set places {}
    foreach cells $rows_of_cells offset {0 1} {
        set this_row [expr {$row + $offset}]
        if {$this_row >= [llength $::spare_row_list]} { return {} }
        set cursor [expr {ceil(($x - $::core_x0) / $::spare_site - 1e-6) * $::spare_site + $::core_x0}]
        set reserved {}
        foreach {function master tie} $cells {
            set width [master_width $master]
            set pad [expr {[string match *conb* $master] ? $::spare_site : 0.0}]
            while {![free_in_row $this_row $cursor [expr {$cursor + $width + 2 * $pad}]] || \
                   [overlaps_any $reserved $cursor [expr {$cursor + $width + 2 * $pad}]]} {
                set cursor [expr {$cursor + $::spare_site}]
                if {$cursor - $x > $::spare_spread} { return {} }
            }
            lappend places $function $master $this_row [expr {$cursor + $pad}]
            lappend reserved [list $cursor [expr {$cursor + $width + 2 * $pad}]]
            set cursor [expr {$cursor + $width + 2 * $pad}]
        }
    }
    return $places
}

proc overlaps_any {intervals x0 x1} {
    foreach interval $intervals {
        lassign $interval t0 t1
        if {$x0 < $t1 - 1e-6 && $t0 < $x1 - 1e-6} { return 1 }
    }
    return 0
}

proc island_box {places} {
    set xs {}
    set ys {}
    foreach {function master row x} $places {
        lappend xs $x [expr {$x + [master_width $master]}]
        set y [lindex $::spare_row_list $row 0]
        lappend ys $y [expr {$y + $::spare_row_height}]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc in_avoided {box} {
    lassign $box x0 y0 x1 y1
    foreach area $::spare_avoid {
        lassign $area a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# The nearest anchor to (x, y) at which the island fits, outside the
# channels unless allowed, searched over a square of the given half-width.
proc find_island {x y search rows_of_cells {in_channels 0}} {
    set step 4.0
    set candidates {}
    for {set dy [expr {-$search}]} {$dy <= $search} {set dy [expr {$dy + $::spare_row_height}]} {
        for {set dx [expr {-$search}]} {$dx <= $search} {set dx [expr {$dx + $step}]} {
            lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx cy
        set row [row_of_y $cy]
        if {$row < 0} continue
        set places [fit_island $cx $row $rows_of_cells]
        if {![llength $places] || (!$in_channels && [in_avoided [island_box $places]])} continue
        return $places
    }
    return {}
}

# ------------------------------------------------------------------------------
#  Cells and ties
# ------------------------------------------------------------------------------

# Each input of a spare is tied low through its group's tie cell; outputs
# stay open. The flop's clock is tied low and its reset asserted, so it is
# no clock sink and holds zero.
set spare_islands {}
set register_region [$block findRegion register]
set register_box [lindex [$register_region getBoundaries] 0]
set register_x [microns [expr {([$register_box xMin] + [$register_box xMax]) / 2}]]
set register_y [microns [expr {([$register_box yMin] + [$register_box yMax]) / 2}]]

proc island_cells {x y} {
    set cells $::spare_rows
    if {abs($x - $::register_x) + abs($y - $::register_y) <= $::spare_register_reach} {
        lset cells 0 [concat [lindex $cells 0] $::spare_register_extra]
    }
    return $cells
}

proc build_island {places} {
    set number [llength $::spare_islands]
    set prefix [format "spare_i%02d" $number]
    set ties {}
    foreach {function master row x} $places {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$function]
        $inst setOrient [lindex $::spare_row_list $row 1]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round([lindex $::spare_row_list $row 0] * $::dbu)}]
        $inst setPlacementStatus FIRM
        set width [master_width $master]
        if {[string match *conb* $master]} {
            take $row [expr {$x - $::spare_site}] [expr {$x + $width + $::spare_site}]
            set net [odb::dbNet_create $::block ${prefix}_${function}_low]
            [$inst findITerm LO] connect $net
            dict set ties $function $net
        } else {
            take $row $x [expr {$x + $width}]
        }
    }
    foreach {function master row x} $places {
        if {[string match *conb* $master]} continue
        set inst [$::block findInst ${prefix}_$function]
        set tie [spare_tie $function]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            $iterm connect [dict get $ties $tie]
        }
        if {![string match *sdf* $master]} { $inst setDoNotTouch 1 }
    }
    dict for {function net} $ties { $net setDoNotTouch 1 }
    lappend ::spare_islands [list $prefix [island_box $places] [expr {[llength $places] / 4}]]
}

# the tie cell of a function, from the settings
proc spare_tie {function} {
    foreach {name master tie} [concat {*}$::spare_rows $::spare_register_extra] {
        if {$name eq $function} { return $tie }
    }
    error "spares: no tie for $function"
}

# ------------------------------------------------------------------------------
#  Staggered grid
# ------------------------------------------------------------------------------

# The grid starts on the core's south-west corner and runs one pitch past
# the far edges, since a truncated grid leaves the edges uncovered; points
# outside the core are pulled onto its edge.
set skipped 0
set grid_row 0
for {set grid_y 0.0} {$grid_y <= $core_y1 - $core_y0 + $spare_pitch} {set grid_y [expr {$grid_y + $spare_pitch}]} {
    set y [expr {min($core_y0 + $grid_y, $core_y1 - 2 * $spare_row_height)}]
    for {set grid_x [expr {($grid_row % 2) * $spare_pitch}]} {$grid_x <= $core_x1 - $core_x0 + $spare_pitch} {set grid_x [expr {$grid_x + 2 * $spare_pitch}]} {
        set x [expr {min($core_x0 + $grid_x, $core_x1 - $spare_spread)}]
        set places [find_island $x $y [expr {$spare_pitch / 3}] [island_cells $x $y]]
        if {[llength $places]} { build_island $places } else { incr skipped }
    }
    incr grid_row
}
puts "spares: [llength $spare_islands] islands on the grid, $skipped grid points on macros or channels"

# ------------------------------------------------------------------------------
#  Coverage
# ------------------------------------------------------------------------------

# Coverage is first judged on a sample, every 10 um along every fourth
# row, and then exactly: in each row the islands' reach is a union of x
# intervals, and the centre of every site outside it is uncovered. Sites
# under a macro or its halo are left out. A site's distance to an island is
# to the island's far corner, so that the whole island lies within it.
proc reach_of {x y} {
    set best 1e9
    foreach island $::spare_islands {
        lassign [lindex $island 1] x0 y0 x1 y1
        set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

set spare_sample_margin 0.0
set spare_judges {exact_uncovered_sites}
proc sampled_uncovered_sites {} {
    set found {}
    for {set row 0} {$row < [llength $::spare_row_list]} {incr row 4} {
        set y [expr {[lindex $::spare_row_list $row 0] + $::spare_row_height / 2}]
        foreach segment [dict get $::spare_segments $row] {
            lassign $segment x0 x1
            for {set x [expr {$x0 + 1}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
                if {[in_macro $x $y]} continue
                set distance [reach_of $x $y]
                if {$distance > $::spare_reach - $::spare_sample_margin} { lappend found [list $distance $x $y] }
            }
        }
    }
    lsort -real -decreasing -index 0 $found
}

proc exact_uncovered_sites {} {
    set found {}
    for {set row 0} {$row < [llength $::spare_row_list]} {incr row} {
        set y [expr {[lindex $::spare_row_list $row 0] + $::spare_row_height / 2}]
        set covered {}
        foreach island $::spare_islands {
            lassign [lindex $island 1] x0 y0 x1 y1
            set left [expr {$::spare_reach - max(abs($y - $y0), abs($y - $y1))}]
            if {$left >= 0 && $x1 - $left <= $x0 + $left} { lappend covered [list [expr {$x1 - $left}] [expr {$x0 + $left}]] }
        }
        set covered [lsort -real -index 0 $covered]
        foreach segment [dict get $::spare_segments $row] {
            lassign $segment s0 s1
            for {set x [expr {$s0 + $::spare_site / 2}]} {$x < $s1} {set x [expr {$x + $::spare_site}]} {
                set inside 0
                foreach interval $covered {
                    lassign $interval c0 c1
                    if {$c0 > $x} break
                    if {$x <= $c1} { set inside 1; break }
                }
                if {$inside || [in_macro $x $y]} continue
                lappend found [list [reach_of $x $y] $x $y]
            }
        }
    }
    lsort -real -decreasing -index 0 $found
}

set spare_macro_boxes [lmap inst [macro_insts $block] {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
proc in_macro {x y} {
    foreach box $::spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Where the grid leaves sites uncovered (the edge channels under and over
# the macros, the gaps between them and the corners beside them), an island
# is added near the worst uncovered site: of the places within 150 um of it,
# the one that covers the most uncovered sites. These places may lie in a
# channel, since the edge channels are reached from nowhere else.
proc covered_count {box sites} {
    lassign $box x0 y0 x1 y1
    set count 0
    foreach site $sites {
        lassign $site distance x y
        if {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)) <= $::spare_reach} { incr count }
    }
    return $count
}

set added 0
foreach judge $spare_judges {
    while {[llength [set open_sites [$judge]]]} {
        lassign [lindex $open_sites 0] distance worst_x worst_y
        set step [expr {max(1, [llength $open_sites] / 3000)}]
        set scored_sites [lmap {site} [lrange $open_sites 0 end] { set site }]
        if {$step > 1} {
            set scored_sites {}
            for {set index 0} {$index < [llength $open_sites]} {incr index $step} { lappend scored_sites [lindex $open_sites $index] }
        }
        set best {}
        set best_count 0
        for {set dy -150.0} {$dy <= 150.0} {set dy [expr {$dy + 15.0}]} {
            for {set dx -150.0} {$dx <= 150.0} {set dx [expr {$dx + 15.0}]} {
                if {abs($dx) + abs($dy) > 150.0} continue
                set x [expr {$worst_x + $dx}]
                set y [expr {$worst_y + $dy}]
                set row [row_of_y $y]
                if {$row < 0} continue
                set places [fit_island $x $row [island_cells $x $y]]
                if {![llength $places]} continue
                set count [covered_count [island_box $places] $scored_sites]
                if {$count > $best_count} { set best $places; set best_count $count }
            }
        }
        if {![llength $best]} { error "spares: no room for an island near ($worst_x, $worst_y)" }
        build_island $best
        incr added
        if {$added > 60} { error "spares: coverage not reached after 60 added islands" }
    }
}
puts "spares: $added islands added where the grid left sites beyond $spare_reach um"

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set spare_area 0.0
set spare_count 0
set report [open build/flow/scan/spares.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s %6s" island x0 y0 x1 y1 cells]
foreach island $spare_islands {
    lassign $island prefix box count
    puts $report [format "%-10s %9.2f %9.2f %9.2f %9.2f %6d" $prefix {*}$box $count]
}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_count
}
close $report
puts [format "spares: %d islands, %d cells, %.0f um2" [llength $spare_islands] $spare_count $spare_area]
