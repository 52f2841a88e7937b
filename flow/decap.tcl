# ==============================================================================
#  decap.tcl : decap in the free sites before the detailed route
# ==============================================================================

# Sourced by the global route step where the settings name decap masters,
# after repair, diodes and their legalization. Free sites take the widest
# decap that fits, except beside spare islands and in the channels between
# macros; what is left goes to plain fill at the finish.

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set decap_site [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]

# widths in sites, widest first
set decap_widths [lmap master $decap_masters {
    list [expr {[[$db findMaster $master] getWidth] / $decap_site}] $master
}]
set decap_widths [lsort -integer -decreasing -index 0 $decap_widths]

# ------------------------------------------------------------------------------
#  Keep-out boxes
# ------------------------------------------------------------------------------

# each island's box with its clearance, and every channel blockage
set clearance [expr {round($decap_island_clearance * $dbu)}]
set island_boxes [dict create]
foreach inst [$block getInsts] {
    if {![spare_cell $inst]} continue
    set island [lindex [split [$inst getName] _] 1]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $island_boxes $island]} {
        lassign [dict get $island_boxes $island] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set island_boxes $island $bounds
}
set keepouts [lmap {island bounds} $island_boxes {
    lassign $bounds x0 y0 x1 y1
    list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
#  Taken sites
# ------------------------------------------------------------------------------

# Every placed cell takes its sites in its row, with its placement padding;
# macros and their halos take every row they cross.
set padded {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}
set taken [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [expr {round($macro_halo * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    set pad [expr {[[$inst getMaster] getName] in $padded ? $decap_site : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

proc blocked {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
#  Decap
# ------------------------------------------------------------------------------

set decap_count 0
set decap_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]]
    set cursor $row_x0
    foreach interval [concat $intervals [list [list $row_x1 $row_x1]]] {
        lassign $interval t0 t1
        if {$t1 <= $row_x0 || $t0 > $row_x1} continue
        set t0 [expr {min($t0, $row_x1)}]
        # the free run from cursor to t0, in whole sites
        set free [expr {($t0 - $cursor) / $decap_site}]
        while {$free >= [lindex $decap_widths end 0]} {
            set placed 0
            foreach entry $decap_widths {
                lassign $entry sites master
                if {$sites > $free} continue
                set x1 [expr {$cursor + $sites * $decap_site}]
                if {[blocked $cursor $y0 $x1 $y1 $keepouts] || [blocked $cursor $y0 $x1 $y1 $macro_boxes]} continue
                set inst [odb::dbInst_create $block [$db findMaster $master] decap_$decap_count]
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor $y0
                $inst setPlacementStatus PLACED
                incr decap_count
                set decap_area [expr {$decap_area + $sites * $decap_site * ($y1 - $y0) / double($dbu * $dbu)}]
                set cursor $x1
                set free [expr {$free - $sites}]
                set placed 1
                break
            }
            # a blocked site is left to fill
            if {!$placed} {
                set cursor [expr {$cursor + $decap_site}]
                incr free -1
            }
        }
        set cursor [expr {max($cursor, $t1)}]
    }
}
puts [format "decap: %d cells, %.0f um2" $decap_count $decap_area]
