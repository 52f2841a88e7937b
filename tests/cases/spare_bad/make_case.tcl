# ==============================================================================
#  make_case.tcl : placed release 1.3 layout with one spare fault
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# The placed layout, or another named by CASE_SOURCE. Spares in use after
# a metal-only change (CASE_USED, the stage's list) are never chosen as
# free; gates that the list names as repeaters, with their tied side pins,
# are those of the repeater fault.
set source build/flow/place/pcr.odb
if {[info exists ::env(CASE_SOURCE)]} { set source $::env(CASE_SOURCE) }
read_db $source
set block [ord::get_db_block]
set fault $::env(CASE_FAULT)
set in_use {}
set repeaters {}
if {[info exists ::env(CASE_USED)]} {
    set channel [open $::env(CASE_USED)]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {$line eq "" || [string match #* $line] || [lindex $fields 0] eq "function"} continue
        if {[llength $fields] != 6} { error "make_case: unreadable line in $::env(CASE_USED): $line" }
        lappend in_use [lindex $fields 2]
        if {[lindex $fields 5] ne "-"} { lappend repeaters [lindex $fields 2] [lindex $fields 5] }
    }
    close $channel
}

proc island_cells {block island} {
    lmap inst [$block getInsts] { if {![string match ${island}_* [$inst getName]]} continue; set inst }
}

proc distance {inst x y} {
    lassign [centre_of $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

set islands [lsort -unique [lmap inst [$block getInsts] {
    if {![spare_cell $inst]} continue
    string range [$inst getName] 0 8
}]]
if {![llength $islands]} { error "make_case: no spare islands" }

switch $fault {
    island {
        # the island nearest the core's centre, where the grid's islands
        # stand a whole pitch apart and no other reaches the sites around it
        set core [$block getCoreArea]
        set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
        set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
        set best {}
        foreach island $islands {
            set far [tcl::mathfunc::min {*}[lmap inst [island_cells $block $island] { distance $inst $centre_x $centre_y }]]
            if {![llength $best] || $far < [lindex $best 1]} { set best [list $island $far] }
        }
        set island [lindex $best 0]

        # The database refuses to change dont_touch cells and nets, so the
        # flag comes off first.
        set nets {}
        foreach inst [island_cells $block $island] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} { lappend nets $net }
            }
        }
        foreach net $nets { $net setDoNotTouch 0 }
        foreach inst [island_cells $block $island] {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        foreach net $nets {
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        }
        puts "make_case: island $island taken out"
    }
    tie {
        # first input of the first gate of the lowest island whose gate is free
        set function ""
        foreach {name master tie} [lindex $spare_rows 0] {
            if {$tie ne "-" && ![string match *sdf* $master]} { set function $name; break }
        }
        set spare NULL
        foreach island $islands {
            if {"${island}_$function" ni $in_use} { set spare [$block findInst ${island}_$function]; break }
        }
        if {$function eq "" || $spare eq "NULL"} { error "make_case: no free spare gate $function" }
        set input [lindex [lmap iterm [$spare getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
        lassign [centre_of $spare] x y

        # nearest logic cell with a plain signal output
        set best {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[spare_cell $inst] || [[$inst getMaster] getType] ne "CORE"} continue
            if {[regexp {__(sdf|df|conb|clk|dlclkp|sdlclkp|fill|decap|tap|diode)} $master]} continue
            set outputs [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                set iterm
            }]
            if {![llength $outputs]} continue
            set far [distance $inst $x $y]
            if {![llength $best] || $far < [lindex $best 1]} { set best [list [[lindex $outputs 0] getNet] $far] }
        }

        # onto that net, dont_touch restored
        set net [lindex $best 0]
        set tie_net [$input getNet]
        $spare setDoNotTouch 0
        $tie_net setDoNotTouch 0
        $input disconnect
        $input connect $net
        $spare setDoNotTouch 1
        $tie_net setDoNotTouch 1
        puts "make_case: [$spare getName]/[[$input getMTerm] getName] moved onto net [$net getName]"
    }
    repeater {
        # the driven input of the first gate repeater, onto the low tie net
        # of its island that its free inputs would take
        if {![llength $repeaters]} { error "make_case: no gate repeater in the list of spares in use" }
        lassign $repeaters name tied
        set spare [$block findInst $name]
        if {$spare eq "NULL"} { error "make_case: no $name in the layout" }
        set sides [lmap entry [split $tied ,] { lindex [split $entry =] 0 }]
        set input [lindex [lmap iterm [$spare getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $sides} continue
            set iterm
        }] 0]
        if {$input eq ""} { error "make_case: $name has no input beside $tied" }
        set tie ""
        foreach {function master tie_function} [concat {*}$spare_rows] {
            if {"[string range $name 0 8]_$function" eq $name} { set tie [string range $name 0 8]_$tie_function }
        }
        set tie_inst [$block findInst $tie]
        if {$tie_inst eq "NULL" || [[$tie_inst findITerm LO] getNet] eq "NULL"} { error "make_case: no low tie net for $name" }
        set tie_net [[$tie_inst findITerm LO] getNet]

        # dont_touch lifted for the move and put back
        set old_net [$input getNet]
        set objects [lmap object [list $spare $tie_net $old_net] { if {$object eq "NULL" || ![$object isDoNotTouch]} continue; set object }]
        foreach object $objects { $object setDoNotTouch 0 }
        $input disconnect
        $input connect $tie_net
        foreach object $objects { $object setDoNotTouch 1 }
        puts "make_case: $name/[[$input getMTerm] getName] moved onto net [$tie_net getName]"
    }
    decap {
        # decap a site east of the lowest island and in the first channel
        set db [ord::get_db]
        set master [$db findMaster [lindex $decap_masters end]]
        set site [[$db findMaster sky130_fd_sc_hd__fill_1] getWidth]
        set cells [island_cells $block [lindex $islands 0]]
        set island_x [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] xMax }]]
        set island_y [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] yMin }]]
        set channel [lindex [lmap blockage [$block getBlockages] { if {![$blockage isSoft]} continue; $blockage getBBox }] 0]
        if {$channel eq ""} { error "make_case: no channel blockage" }

        # row places
        set places {}
        foreach row [$block getRows] {
            lassign [$row getOrigin] row_x row_y
            set row_box [$row getBBox]
            if {$row_y == $island_y && ![dict exists $places island]} {
                dict set places island [list [expr {$island_x + $site}] $row_y [$row getOrient]]
            }
            if {$row_y >= [$channel yMin] && [$row_box yMax] <= [$channel yMax] && ![dict exists $places channel]} {
                set x [expr {$row_x + int(ceil(([$channel xMin] - $row_x) / double($site))) * $site}]
                if {$x >= $row_x && $x + [$master getWidth] <= min([$row_box xMax], [$channel xMax])} {
                    dict set places channel [list $x $row_y [$row getOrient]]
                }
            }
        }
        foreach where {island channel} {
            if {![dict exists $places $where]} { error "make_case: no row for decap by the $where" }
            lassign [dict get $places $where] x y orient
            set inst [odb::dbInst_create $block $master decap_case_$where]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            puts "make_case: [$inst getName] at ([microns $x], [microns $y])"
        }
    }
    default { error "make_case: no fault $fault" }
}
write_db $::env(CASE_DB)
