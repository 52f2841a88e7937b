# ==============================================================================
#  check_spares.tcl : spare islands, ties, version field and decap
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# the routed database, or another named by CHECK_DB
set database build/flow/finish/pcr.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# version field of the ID register, or another named by CHECK_VERSION
set wanted_version 0x02
if {[info exists ::env(CHECK_VERSION)]} { set wanted_version $::env(CHECK_VERSION) }
set wanted_version [expr {int($wanted_version)}]

# Spares that a metal-only change put to use, from the stage's list named
# by CHECK_SPARES_USED. Its last column names the side pins that a gate
# used as a repeater keeps on its island's ties ("-" for none). Every other
# spare keeps the rules of a free spare.
set in_use [dict create]
set side_pins [dict create]
set listed [dict create]
if {[info exists ::env(CHECK_SPARES_USED)]} {
    set used_file $::env(CHECK_SPARES_USED)
    set channel [open $used_file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line] || [string match function\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 6} { error "check_spares: unreadable line in $used_file: $line" }
        lassign $fields function island name use distance tied
        dict set in_use $name $use
        dict set listed $name ${island}_$function
        if {$tied eq "-"} continue
        if {$tied eq ""} { error "check_spares: unreadable tied column in $used_file: $line" }
        foreach entry [split $tied ,] {
            if {![regexp {^(\w+)=(LO|HI)$} $entry -> pin level] || [dict exists $side_pins $name $pin]} {
                error "check_spares: unreadable tied column in $used_file: $line"
            }
            dict set side_pins $name $pin $level
        }
    }
    close $channel
    if {![dict size $in_use]} { error "check_spares: no spare in use in $used_file" }
}
proc in_use {inst} { dict exists $::in_use [plain_name $inst] }

# spare share of the standard-cell area
set spare_share_min 0.015
set spare_share_max 0.03

set failures 0
proc verdict {name faults {detail ""}} {
    if {[llength $faults]} {
        incr ::failures
        puts "check $name: FAIL [llength $faults]: [join [lrange $faults 0 4] {; }]"
    } else {
        puts "check $name: PASS $detail"
    }
}

proc area_of {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc um {value} {
    format %.2f [microns $value]
}

# cell pins of a net other than the given one
proc other_pins {net iterm} {
    lmap pin [$net getITerms] { if {$pin eq $iterm} continue; set pin }
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# output pins that drive a net
proc drivers_of {net} {
    lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; pin_name $pin }
}

# a net that an island's tie cell drives, or that bears a tie net's name
proc on_tie {net} {
    if {[string match spare_i*_tie* [$net getName]]} { return 1 }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [spare_cell [$pin getInst]] && [string match *conb* [[[$pin getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc tied_text {sides} {
    join [lmap {pin level} $sides { string cat $pin = $level }] ,
}

# ------------------------------------------------------------------------------
#  Functions of the settings
# ------------------------------------------------------------------------------

# function -> {master tie}; dff1 is the optional second flop
set functions [dict create]
foreach row $spare_rows {
    foreach {function master tie} $row { dict set functions $function [list $master $tie] }
}
set required [dict keys $functions]
foreach {function master tie} $spare_register_extra { dict set functions $function [list $master $tie] }
set optional [lmap function [dict keys $functions] { if {$function in $required} continue; set function }]
if {![llength $required]} { error "check_spares: the settings name no spare functions" }

proc is_tie {function} {
    expr {[lindex [dict get $::functions $function] 1] eq "-"}
}

# side pins of each gate that can serve as a repeater, at the value that
# lets the driven input through
set repeater_forms {
    nor0  {A LO}
    aoi0  {A1 LO A2 LO}
    xor0  {B LO}
    oai0  {A1 HI A2 HI}
    nand0 {B HI}
}

# ------------------------------------------------------------------------------
#  Islands
# ------------------------------------------------------------------------------

# island -> function -> instance, from the names alone
set islands [dict create]
set faults {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![spare_name $name]} continue
    if {![regexp {^(spare_i\d\d)_(\w+)$} $name -> island function] || ![dict exists $functions $function]} {
        lappend faults "$name is no island cell of the settings"
        continue
    }
    dict set islands $island $function $inst
}
set islands [dict create {*}[lsort -stride 2 -index 0 $islands]]

set with_extra 0
dict for {island cells} $islands {
    set missing [lmap function $required { if {[dict exists $cells $function]} continue; set function }]
    if {[llength $missing]} { lappend faults "$island lacks [join $missing {, }]" }
    if {[llength [lmap function $optional { if {![dict exists $cells $function]} continue; set function }]]} { incr with_extra }
    dict for {function inst} $cells {
        set master [[$inst getMaster] getName]
        set wanted [lindex [dict get $functions $function] 0]
        if {$master ne $wanted} { lappend faults "[plain_name $inst] is $master, not $wanted" }
        if {![$inst isPlaced]} { lappend faults "[plain_name $inst] is not placed" }
        # dont_touch on gates; the flow leaves it off flops and ties
        if {![is_tie $function] && ![string match *sdf* $wanted] && ![$inst isDoNotTouch]} {
            lappend faults "[plain_name $inst] has no dont_touch"
        }
    }
}
if {![dict size $islands]} { lappend faults "no cell matches $spare_pattern" }
verdict islands $faults "[dict size $islands] islands, each with [join $required {, }]; $with_extra also with [join $optional {, }]"

# bounding box of each island, in database units
set island_boxes [dict create]
dict for {island cells} $islands {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    dict for {function inst} $cells {
        set box [$inst getBBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    dict set island_boxes $island [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
                                        [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}

# ------------------------------------------------------------------------------
#  Coverage
# ------------------------------------------------------------------------------

# A site's distance to an island runs from the site's centre to the far
# corner of the island's box, so that every cell of the island lies within
# it. Along a row it is |x - c| + a, with c the box centre and a half the
# box width plus the far vertical distance. Between two neighbouring
# centres the nearest island is the lower of one rising and one falling
# line, so prefix and suffix minima give the worst site of each stretch and
# the sites beyond reach exactly, without sampling.
set reach [expr {$spare_reach * $dbu}]
set halo  [expr {round($macro_halo * $dbu)}]
set macro_boxes [lmap inst [macro_insts $block] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set huge 1e15

# site indices [j0, j1] of a row without those that overlap box x range
proc cut_intervals {intervals j0 j1} {
    set kept {}
    foreach interval $intervals {
        lassign $interval a b
        if {$j1 < $a || $j0 > $b} { lappend kept $interval; continue }
        if {$a < $j0} { lappend kept [list $a [expr {$j0 - 1}]] }
        if {$b > $j1} { lappend kept [list [expr {$j1 + 1}] $b] }
    }
    return $kept
}

set faults {}
set runs {}
set site_count 0
set beyond 0
set worst {-1 0 0}
foreach row [$block getRows] {
    if {[$row getDirection] ne "HORIZONTAL"} { error "check_spares: row [$row getName] is not horizontal" }
    set site    [$row getSite]
    set width   [$site getWidth]
    set height  [$site getHeight]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set count   [$row getSiteCount]
    set base    [expr {$row_x + $width / 2.0}]
    set y       [expr {$row_y + $height / 2.0}]

    # sites clear of every macro and its halo
    set intervals [list [list 0 [expr {$count - 1}]]]
    foreach box $macro_boxes {
        lassign $box hx0 hy0 hx1 hy1
        if {$hy0 >= $row_y + $height || $hy1 <= $row_y} continue
        set j0 [expr {int(floor(($hx0 - $width - $row_x) / double($spacing))) + 1}]
        set j1 [expr {int(ceil(($hx1 - $row_x) / double($spacing))) - 1}]
        set intervals [cut_intervals $intervals $j0 $j1]
    }
    foreach interval $intervals { incr site_count [expr {[lindex $interval 1] - [lindex $interval 0] + 1}] }
    if {![llength $intervals]} continue

    # islands by centre, with prefix minima of a - c and suffix minima of a + c
    set lines [lsort -real -index 0 [lmap {island box} $island_boxes {
        lassign $box bx0 by0 bx1 by1
        set a [expr {($bx1 - $bx0) / 2.0 + max(abs($y - $by0), abs($y - $by1))}]
        list [expr {($bx0 + $bx1) / 2.0}] $a
    }]]
    set n [llength $lines]
    set prefix [list $huge]
    foreach line $lines {
        lassign $line c a
        lappend prefix [expr {min([lindex $prefix end], $a - $c)}]
    }
    set suffix [list $huge]
    foreach line [lreverse $lines] {
        lassign $line c a
        set suffix [linsert $suffix 0 [expr {min([lindex $suffix 0], $a + $c)}]]
    }

    set run {}
    for {set k 0} {$k <= $n} {incr k} {
        set p [lindex $prefix $k]
        set s [lindex $suffix $k]
        set ja [expr {$k == 0 ? -$count : int(ceil(([lindex $lines $k-1 0] - $base) / $spacing))}]
        set jb [expr {$k == $n ? 2 * $count : int(ceil(([lindex $lines $k 0] - $base) / $spacing)) - 1}]
        foreach interval $intervals {
            lassign $interval i0 i1
            set lo [expr {max($ja, $i0)}]
            set hi [expr {min($jb, $i1)}]
            if {$lo > $hi} continue

            # worst site of the stretch: its ends and either side of the peak
            set peak [expr {int(floor((($s - $p) / 2.0 - $base) / $spacing))}]
            foreach j [list $lo $hi $peak [expr {$peak + 1}]] {
                if {$j < $lo || $j > $hi} continue
                set x [expr {$base + $j * $spacing}]
                set distance [expr {min($x + $p, $s - $x)}]
                if {$distance > [lindex $worst 0]} { set worst [list $distance $x $y] }
            }

            # sites beyond the reach, joined into runs along the row
            set u0 [expr {max($lo, int(floor(($reach - $p - $base) / $spacing)) + 1)}]
            set u1 [expr {min($hi, int(ceil(($s - $reach - $base) / $spacing)) - 1)}]
            if {$u0 > $u1} continue
            incr beyond [expr {$u1 - $u0 + 1}]
            set far 0
            set peak [expr {max($u0, min($u1, $peak))}]
            foreach j [list $u0 $u1 $peak [expr {min($u1, $peak + 1)}]] {
                set x [expr {$base + $j * $spacing}]
                set far [expr {max($far, min($x + $p, $s - $x))}]
            }
            if {[llength $run] && [lindex $run 1] == $u0 - 1} {
                set run [list [lindex $run 0] $u1 [expr {max([lindex $run 2], $far)}]]
            } else {
                if {[llength $run]} { lappend runs [list $row_y $base $spacing {*}$run] }
                set run [list $u0 $u1 $far]
            }
        }
    }
    if {[llength $run]} { lappend runs [list $row_y $base $spacing {*}$run] }
}
if {!$site_count} { error "check_spares: no standard-cell site outside the macros" }

foreach run [lsort -real -decreasing -index 5 $runs] {
    lassign $run row_y base spacing u0 u1 far
    lappend faults [format "row at y %s: x %s to %s, %d sites, worst %.2f um" [um $row_y] \
        [um [expr {$base + $u0 * $spacing}]] [um [expr {$base + $u1 * $spacing}]] [expr {$u1 - $u0 + 1}] [microns $far]]
}

# the island nearest the worst site, by name
lassign $worst worst_distance worst_x worst_y
set nearest ""
set best $huge
dict for {island box} $island_boxes {
    lassign $box bx0 by0 bx1 by1
    set distance [expr {max(abs($worst_x - $bx0), abs($worst_x - $bx1)) + max(abs($worst_y - $by0), abs($worst_y - $by1))}]
    if {$distance < $best} { set best $distance; set nearest $island }
}
set worst_text [format "worst site %.2f um from %s, at (%s, %s)" [microns $worst_distance] $nearest [um $worst_x] [um $worst_y]]
verdict coverage $faults "$site_count sites within $spare_reach um of a whole island; $worst_text"
foreach fault $faults { puts "  beyond reach: $fault" }

# ------------------------------------------------------------------------------
#  Ties
# ------------------------------------------------------------------------------

# Each tie's low output net reaches only its island's inputs that the
# settings give it. A high output net may reach only side pins of its own
# island's repeaters that the list holds high.
set faults {}
set tie_nets 0
set high_nets 0
set high_pins 0
dict for {island cells} $islands {
    dict for {function inst} $cells {
        if {![is_tie $function]} continue
        foreach output {LO HI} {
            set driver [$inst findITerm $output]
            set net [$driver getNet]
            if {$net eq "NULL"} continue
            if {$output eq "HI"} {
                if {![llength [other_pins $net $driver]] && ![llength [$net getBTerms]]} continue
                incr high_nets
            } else {
                incr tie_nets
            }
            if {![string match "[plain_name $inst]*" [$net getName]]} { lappend faults "[pin_name $driver] drives net [$net getName]" }
            if {$output eq "LO" && ![$net isDoNotTouch]} { lappend faults "tie net [$net getName] has no dont_touch" }
            foreach bterm [$net getBTerms] { lappend faults "tie net [$net getName] reaches port [$bterm getName]" }
            foreach pin [other_pins $net $driver] {
                set load [plain_name [$pin getInst]]
                set terminal [[$pin getMTerm] getName]
                set own [expr {[regexp {^(spare_i\d\d)_(\w+)$} $load -> load_island load_function] && $load_island eq $island
                               && [dict exists $functions $load_function] && [$pin isInputSignal]}]
                if {$output eq "LO"} {
                    set fits [expr {$own && [lindex [dict get $functions $load_function] 1] eq $function}]
                } else {
                    set fits [expr {$own && [dict exists $side_pins $load $terminal] && [dict get $side_pins $load $terminal] eq "HI"}]
                    if {$fits} { incr high_pins }
                }
                if {!$fits} { lappend faults "tie net [$net getName] reaches [pin_name $pin]" }
            }
        }
    }
}
# every free spare input on its tie's low output
set tied 0
dict for {island cells} $islands {
    dict for {function inst} $cells {
        if {[is_tie $function] || [in_use $inst]} continue
        set tie ${island}_[lindex [dict get $functions $function] 1]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            incr tied
            set net [$iterm getNet]
            if {$net eq "NULL"} { lappend faults "[pin_name $iterm] is open"; continue }
            set drivers [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; pin_name $pin }]
            if {$drivers ne [list $tie/LO] || [llength [$net getBTerms]]} {
                lappend faults "[pin_name $iterm] is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not $tie/LO"
            }
        }
    }
}
set ties_text "$tied spare inputs on $tie_nets tie nets, each low output driving its own island alone"
if {$high_nets} { append ties_text "; $high_pins repeater side pins on $high_nets high tie nets of their own island" }
verdict ties $faults $ties_text

# ------------------------------------------------------------------------------
#  Outputs
# ------------------------------------------------------------------------------

# free spare outputs and unused tie outputs open
set faults {}
set open 0
dict for {island cells} $islands {
    dict for {function inst} $cells {
        if {[in_use $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]

            # a tie output in use is judged with the ties
            if {[is_tie $function] && [[$iterm getMTerm] getName] eq "LO"} continue
            if {[is_tie $function] && $net ne "NULL" && ([llength [other_pins $net $iterm]] || [llength [$net getBTerms]])} continue
            incr open
            if {$net eq "NULL"} continue
            set names [concat [lmap pin [other_pins $net $iterm] { pin_name $pin }] [lmap bterm [$net getBTerms] { $bterm getName }]]
            if {[llength $names]} {
                lappend faults "[pin_name $iterm] reaches [join [lrange $names 0 2] {, }]"
            }
        }
    }
}
verdict outputs $faults "$open outputs open"

# ------------------------------------------------------------------------------
#  Scan and clocks
# ------------------------------------------------------------------------------

# The tie and output rules already keep every spare pin off every other
# net. This rule says so directly: no net of a spare pin holds a clock pin
# or a scan pin (SCD, SCE) of another cell or a clock or scan port, or is
# typed as clock or scan; each spare flop's clock is driven by a tie, with
# no clock root behind it (the clock tracing of the scan stitching), and
# its SCD comes from its tie and its Q reaches no SCD, so it is in no chain.
set test_ports [port_names $block {*_clk scan_*}]
set faults {}
set flops 0
dict for {island cells} $islands {
    dict for {function inst} $cells {
        if {[in_use $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {CLOCK SCAN}} { lappend faults "[pin_name $iterm] is on [$net getSigType] net [$net getName]" }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $test_ports} { lappend faults "[pin_name $iterm] is on port [$bterm getName]" }
            }
            foreach pin [$net getITerms] {
                if {[spare_cell [$pin getInst]]} continue
                set pin_type [[$pin getMTerm] getSigType]
                if {$pin_type in {CLOCK SCAN} || [[$pin getMTerm] getName] in {SCD SCE}} {
                    lappend faults "[pin_name $iterm] shares [$net getName] with [pin_name $pin]"
                }
            }
        }

        # spare flops
        if {![string match *sdf* [[$inst getMaster] getName]]} continue
        incr flops
        set clock [$inst findITerm CLK]
        set driver [expr {[$clock getNet] eq "NULL" ? "NULL" : [[$clock getNet] getFirstOutput]}]
        if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "[pin_name $clock] is not driven by a tie"
        }
        set domain [clock_domain $clock]
        if {$domain ne ""} { lappend faults "[pin_name $clock] reaches the $domain clock mux" }
        set scan_in [[$inst findITerm SCD] getNet]
        set driver [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getFirstOutput]}]
        if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "[pin_name [$inst findITerm SCD]] is not driven by a tie"
        }
        set scan_out [[$inst findITerm Q] getNet]
        if {$scan_out ne "NULL"} {
            foreach pin [$scan_out getITerms] {
                set terminal [[$pin getMTerm] getName]
                if {$terminal eq "SCD" || ($terminal eq "B" && [string match u_scan_out_gate* [plain_name [$pin getInst]]])} {
                    lappend faults "[pin_name [$inst findITerm Q]] feeds [pin_name $pin]"
                }
            }
        }
    }
}
verdict scan_clocks $faults "no free spare pin on a clock or scan net; $flops free spare flops clocked by their tie and in no chain"

# ------------------------------------------------------------------------------
#  Spares in use
# ------------------------------------------------------------------------------

# A spare in use with no side pins is logic: no input on a tie. A gate
# repeater keeps exactly its side pins on its own island's ties at the
# listed value and every other input off them. No output is left open.
if {[dict size $in_use]} {
    set faults {}
    set repeaters 0
    dict for {name use} $in_use {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![spare_cell $inst]} { lappend faults "$name ($use) is not a spare of the layout"; continue }
        if {![regexp {^(spare_i\d\d)_(\w+)$} $name -> island function] || ![dict exists $islands $island $function]} {
            lappend faults "$name ($use) is no island cell of the settings"
            continue
        }
        if {[dict get $listed $name] ne $name} { lappend faults "$name is listed as [dict get $listed $name]" }
        set sides {}
        if {[dict exists $side_pins $name]} { set sides [dict get $side_pins $name] }

        # side pins against the repeater form of the function
        if {[dict size $sides]} {
            incr repeaters
            set form {}
            if {[dict exists $repeater_forms $function]} { set form [dict get $repeater_forms $function] }
            if {[lsort -stride 2 -index 0 $sides] ne [lsort -stride 2 -index 0 $form]} {
                lappend faults "$name lists [tied_text $sides], not [expr {[llength $form] ? [tied_text $form] : {a repeater function}}]"
            }
            set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; [$iterm getMTerm] getName }]
            foreach pin [dict keys $sides] {
                if {$pin ni $inputs} { lappend faults "$name lists $pin, no input of [[$inst getMaster] getName]" }
            }
        }

        # the ties of its own island: LO from the function's tie, HI from either
        set ties [lmap {tie_function tie_inst} [dict get $islands $island] { if {![is_tie $tie_function]} continue; plain_name $tie_inst }]
        set tie_pins [dict create LO [list ${island}_[lindex [dict get $functions $function] 1]/LO] HI [lmap tie $ties { string cat $tie /HI }]]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} { lappend faults "[pin_name $iterm] is open"; continue }
            if {[$iterm isInputSignal] && [dict exists $sides $pin]} {
                set wanted [dict get $tie_pins [dict get $sides $pin]]
                set drivers [drivers_of $net]
                if {[llength $drivers] != 1 || [lindex $drivers 0] ni $wanted || [llength [$net getBTerms]]} {
                    lappend faults "[pin_name $iterm] is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not [join $wanted { or }]"
                }
            } elseif {[$iterm isInputSignal] && [on_tie $net]} {
                if {[dict size $sides]} {
                    lappend faults "[pin_name $iterm] is on tie net [$net getName] but not listed as tied"
                } else {
                    lappend faults "[pin_name $iterm] is still tied"
                }
            }
            if {[$iterm isOutputSignal] && ![llength [other_pins $net $iterm]] && ![llength [$net getBTerms]]} {
                lappend faults "[pin_name $iterm] drives nothing"
            }
        }
    }
    set in_use_text "[dict size $in_use] spares in use, each without a tied input or an open output"
    if {$repeaters} {
        set in_use_text "[dict size $in_use] spares in use, none with an open output; $repeaters gate repeaters with exactly their listed side pins on their own island's ties, the others without a tied input"
    }
    verdict in_use $faults $in_use_text
}

# ------------------------------------------------------------------------------
#  Area
# ------------------------------------------------------------------------------

# standard cells: all but macros, taps, fill and decap
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [physical_only $master]} continue
    set area [area_of $master]
    set cell_area [expr {$cell_area + $area}]
    if {[spare_cell $inst]} { set spare_area [expr {$spare_area + $area}] }
}
set share [expr {$spare_area / $cell_area}]
set faults {}
if {$share < $spare_share_min || $share > $spare_share_max} {
    lappend faults [format "%.2f %% of standard-cell area, not within %.1f %% to %.1f %%" \
        [expr {100 * $share}] [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]
}
set area_text [format "%.1f um2 of %.1f um2, %.2f %%" $spare_area $cell_area [expr {100 * $share}]]
verdict area $faults "$area_text (limits [expr {100 * $spare_share_min}] % to [expr {100 * $spare_share_max}] %)"

# ------------------------------------------------------------------------------
#  Version field
# ------------------------------------------------------------------------------

# one tie a bit: HI loaded for 1, LO for 0, the other output open
set faults {}
set version_ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_pcr_regs\.u_version\.g_bit\[(\d+)\]\.u_tie$} [plain_name $inst] -> bit]} {
        dict set version_ties $bit $inst
    }
}
proc loaded {net driver} {
    expr {$net ne "NULL" && [llength [other_pins $net $driver]] + [llength [$net getBTerms]] > 0}
}
set value 0
set version_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $version_ties $bit]} { lappend faults "bit $bit has no tie cell"; continue }
    set inst [dict get $version_ties $bit]
    set name [plain_name $inst]
    if {![string match *__conb_1 [[$inst getMaster] getName]]} { lappend faults "$name is [[$inst getMaster] getName]" }
    set high [$inst findITerm HI]
    set low  [$inst findITerm LO]
    set used [lmap iterm [list $high $low] { if {![loaded [$iterm getNet] $iterm]} continue; set iterm }]
    if {[llength $used] != 1} { lappend faults "$name drives [llength $used] loaded nets"; continue }
    set net [[lindex $used 0] getNet]
    if {[$net getName] in $version_nets} { lappend faults "$name shares net [$net getName]" }
    lappend version_nets [$net getName]
    foreach pin [other_pins $net [lindex $used 0]] {
        if {[$pin isOutputSignal]} { lappend faults "[$net getName] has a second driver [pin_name $pin]" }
        if {[spare_cell [$pin getInst]]} { lappend faults "[$net getName] reaches spare [pin_name $pin]" }
    }
    if {[lindex $used 0] eq $high} { set value [expr {$value | (1 << $bit)}] }
}
set extra [lmap bit [dict keys $version_ties] { if {$bit < 8} continue; set bit }]
if {[llength $extra]} { lappend faults "tie cells for bits [join $extra {, }] beyond the field" }
if {![llength $faults] && $value != $wanted_version} {
    lappend faults [format "the ties read 0x%02X, not 0x%02X" $value $wanted_version]
}
verdict version $faults [format "eight ties read 0x%02X" $value]

# ------------------------------------------------------------------------------
#  Decap
# ------------------------------------------------------------------------------

# island boxes with their clearance, and the channel blockages
set clearance [expr {round($decap_island_clearance * $dbu)}]
set keepouts [lmap {island box} $island_boxes {
    lassign $box x0 y0 x1 y1
    list "island $island" [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
set channels 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list "channel [um [$box xMin]] [um [$box yMin]]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr channels
}

# decap cells against the island boxes and channels
set faults {}
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *__decap_* [$master getName]]} continue
    incr decap_count
    set decap_area [expr {$decap_area + [area_of $master]}]
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout label a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend faults "[plain_name $inst] at ([um $x0], [um $y0]) in $label"
        }
    }
}

# A database without decap fails only as the final layout (CHECK_FINAL);
# before the global route it has none yet.
set decap_text [format "%d cells, %.1f um2" $decap_count $decap_area]
if {$decap_count} {
    verdict decap $faults "$decap_text, clear of [dict size $island_boxes] islands by $decap_island_clearance um and of $channels channels"
} elseif {[info exists ::env(CHECK_FINAL)]} {
    verdict decap [list "no decap in the final database"]
} else {
    puts "check decap: NOTE no decap in this database yet, so its clearance and channel rules were not applied"
}

# ------------------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------------------

set by_function [dict create]
dict for {island cells} $islands {
    foreach function [dict keys $cells] { dict incr by_function $function }
}
set spare_cells [tcl::mathop::+ 0 {*}[dict values $by_function]]
set counts [lmap function [dict keys $functions] {
    if {![dict exists $by_function $function]} continue
    format "%s %d" $function [dict get $by_function $function]
}]
puts "figure islands: [dict size $islands], $with_extra with [join $optional {, }]"
puts "figure spare_cells: $spare_cells ([join $counts {, }])"
puts "figure spare_area: $area_text of the standard-cell area"
puts "figure reach: $worst_text; $beyond of $site_count sites beyond $spare_reach um"
puts "figure decap: $decap_text"

if {$failures} { error "check_spares: $failures checks failed" }
puts "check_spares: all checks passed"
