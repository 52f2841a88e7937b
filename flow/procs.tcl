# ==============================================================================
#  procs.tcl : helpers shared by the pcr layout stages
# ==============================================================================

# ------------------------------------------------------------------------------
#  Masters
# ------------------------------------------------------------------------------

# instance name without the escapes that the netlist reader keeps
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_width {name} {
    microns [[[ord::get_db] findMaster $name] getWidth]
}

proc master_height {name} {
    microns [[[ord::get_db] findMaster $name] getHeight]
}

# scan twin of a plain flop master, or an empty string
proc scan_twin {name} {
    foreach {plain twin} $::scan_twins {
        if {[regexp "^${plain}_(\\d+)\$" $name -> drive]} { return ${twin}_$drive }
    }
    return ""
}

# top edge on the SRAM grid rule; up moves it to the next step above y
# spare cells by the name pattern of the settings; none where it is unset
proc spare_cell {inst} {
    spare_name [$inst getName]
}
proc spare_name {name} {
    expr {[info exists ::spare_pattern] && [string match $::spare_pattern $name]}
}

# Fill and decap have no function: they stay out of utilization, the
# standard-cell area and the hand-off netlist. The merged LEF gives decap
# class CORE, so decap is known by its name. CHECK_DECAP_AS_LOGIC counts
# decap as logic, for a check that must fail.
proc physical_only {master} {
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match *__fill_* $name]} { return 1 }
    if {[info exists ::env(CHECK_DECAP_AS_LOGIC)]} { return 0 }
    string match *__decap_* $name
}

# Where decap fills the free sites, a repair on the routed layout finds no
# room for its buffers, and legalization would push thousands of cells
# aside. Before legalization the decap around each new or resized cell is
# taken out and every other cell is locked, so only repaired cells move;
# unlock_cells puts the locked cells back to placed afterwards.
proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

proc make_room_for_repairs {block masters_before margin} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($margin * $dbu)}]
    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend repaired $inst
        }
    }
    set boxes [lmap inst $repaired {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }]
    set removed 0
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $repaired} continue
        if {[string match *__decap_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set near 0
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { set near 1; break }
            }
            if {$near} { odb::dbInst_destroy $inst; incr removed; continue }
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "repair: [llength $repaired] new or resized cells, $removed decap cells taken out beside them"
    return $locked
}

proc unlock_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus PLACED }
}

proc snap_top {y {way down}} {
    set steps [expr {($y - $::macro_top_offset) / $::macro_top_pitch}]
    set steps [expr {$way eq "up" ? ceil($steps) : floor($steps)}]
    expr {round(($steps * $::macro_top_pitch + $::macro_top_offset) * 1000) / 1000.0}
}

# ------------------------------------------------------------------------------
#  Macros and channels
# ------------------------------------------------------------------------------

proc macro_insts {block} {
    lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }
}

proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Every macro is placed, inside the core, on the manufacturing grid and clear
# of every other macro and its halo; the flow stops otherwise.
proc check_macros {block} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [macro_insts $block] {
        set name [$inst getName]
        if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] - $halo < $ox1 && $ox0 < [$box xMax] + $halo && [$box yMin] - $halo < $oy1 && $oy0 < [$box yMax] + $halo} {
                lappend faults "$name overlaps $other or its halo"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults]} { error "illegal macro placement:\n  [join $faults "\n  "]" }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# {label x0 y0 x1 y1} for each edge channel and each gap between macros of a row
proc macro_channels {block} {
    set core [$block getCoreArea]
    set core_y0 [microns [$core yMin]]
    set core_y1 [microns [$core yMax]]
    set channels {}
    foreach row {south north} {
        set boxes [lsort -real -index 1 [lmap {name master macro_row slot} $::macro_plan {
            if {$macro_row ne $row} continue
            list $name {*}[box_of [[ord::get_db_block] findInst $name]]
        }]]
        set first [lindex $boxes 0]
        set last  [lindex $boxes end]
        if {$row eq "south"} {
            set edge_y0 $core_y0
            set edge_y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
        } else {
            set edge_y0 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
            set edge_y1 $core_y1
        }
        lappend channels [list "$row edge" [lindex $first 1] $edge_y0 [lindex $last 3] $edge_y1]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            set y0 [expr {min([lindex $left 2], [lindex $right 2])}]
            set y1 [expr {max([lindex $left 4], [lindex $right 4])}]
            lappend channels [list "$row [lindex $left 0]" [lindex $left 3] $y0 [lindex $right 1] $y1]
        }
    }
    return $channels
}

# The channel that each face of a macro opens on, and the pin groups on
# that face, so that every SRAM port is seen to reach a channel.
proc report_macro_faces {block file} {
    set beyond {
        south {N "central channel" S "south edge channel"}
        north {S "central channel" N "north edge channel"}
    }
    set sides {0 {W "west side" E "map gap"} 1 {W "map gap" E "central gap"}
               2 {W "central gap" E "history gap"} 3 {W "history gap" E "east side"}}
    set report [open $file w]
    puts $report [format "%-20s %-5s %-20s %s" macro face channel pins]
    foreach {name master row slot} $::macro_plan {
        set inst [$block findInst $name]
        lassign [box_of $inst] x0 y0 x1 y1
        set faces {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set x [microns $x]
            set y [microns $y]
            set distance [dict create W [expr {$x - $x0}] E [expr {$x1 - $x}] S [expr {$y - $y0}] N [expr {$y1 - $y}]]
            set face [lindex [lsort -real -stride 2 -index 1 $distance] 0]
            regsub {\[\d+\]$} [$mterm getName] {} group
            dict lappend faces $face $group
        }
        set channels [dict merge [dict get $beyond $row] [dict get $sides $slot]]
        foreach face {N S W E} {
            if {![dict exists $faces $face]} continue
            set groups [lsort -unique [dict get $faces $face]]
            set counted [lmap group $groups { format "%s(%d)" $group [llength [lsearch -all [dict get $faces $face] $group]] }]
            puts $report [format "%-20s %-5s %-20s %s" $name $face [dict get $channels $face] $counted]
        }
    }
    close $report
}

# y range between the macro rows, halos taken off
proc central_channel {block} {
    set south {}
    set north {}
    foreach {name master row slot} $::macro_plan {
        lassign [box_of [$block findInst $name]] x0 y0 x1 y1
        if {$row eq "south"} { lappend south $y1 } else { lappend north $y0 }
    }
    list [expr {[tcl::mathfunc::max {*}$south] + $::macro_halo}] [expr {[tcl::mathfunc::min {*}$north] - $::macro_halo}]
}

# x range of the gap between the map and history groups, halos taken off
proc central_gap {block} {
    set map_edge {}
    set hist_edge {}
    foreach {name master row slot} $::macro_plan {
        lassign [box_of [$block findInst $name]] x0 y0 x1 y1
        if {$slot == 1} { lappend map_edge $x1 }
        if {$slot == 2} { lappend hist_edge $x0 }
    }
    list [expr {[tcl::mathfunc::max {*}$map_edge] + $::macro_halo}] [expr {[tcl::mathfunc::min {*}$hist_edge] - $::macro_halo}]
}

# ------------------------------------------------------------------------------
#  Ports and area
# ------------------------------------------------------------------------------

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

# cells, taps and macros over the core, as sign-off counts it
proc utilization {block} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    expr {$used / $core_area}
}

proc report_utilization {block} {
    set core [$block getCoreArea]
    puts [format "utilization: %.2f %% of a %.1f x %.1f um core" [expr {100 * [utilization $block]}] \
        [microns [$core dx]] [microns [$core dy]]]
}

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net, and each SRAM supply
# pin meets a via of the grid; the flow stops otherwise.
proc check_supply_pins {block} {
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach inst [macro_insts $block] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {![supply_pin_reached $iterm]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] meets no via of the grid"
            }
        }
    }
    if {[llength $faults]} { error "unconnected supply pins:\n  [join [lrange $faults 0 19] "\n  "]" }
    puts "supplies: every supply pin is connected"
}

# true when a via of the pin's net lands on one of the pin's shapes
proc supply_pin_reached {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set transform [[$iterm getInst] getTransform]
    set pins {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend pins [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set bottom [[$via getBottomLayer] getName]
            foreach {layer x0 y0 x1 y1} $pins {
                if {$layer eq $bottom && [$sbox xMin] < $x1 && $x0 < [$sbox xMax] && [$sbox yMin] < $y1 && $y0 < [$sbox yMax]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# The twin has two pins more than the plain flop, so the master can't be
# swapped in place: the flop is made anew where it stood.
proc replace_with_twin {block inst twin scan_enable} {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $inst }
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    return $inst
}

# domain name of a clock pin, found at the clock mux behind it
proc clock_domain {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        foreach {domain root numbers} $::scan_domains {
            if {[$inst getName] eq $root} { return $domain }
        }
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?dlclkp)_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# parts of equal size, in strips of x from west to east
proc split_by_place {insts count} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre_of $inst] 0] }]]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parts [lmap pair [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] { lindex $pair 0 }]
    }
    return $parts
}

# Up the west half of the strip and back down the east half, in bands of one
# band height read alternately east and west, so that a chain starts and ends
# near the south pins. It never ends on the first stage of a synchronizer,
# whose output must feed its second stage alone.
proc order_chain {insts} {
    set band [expr {round($::scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set xs [lmap inst $insts { lindex [centre_of $inst] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set up {}
    set down {}
    foreach inst $insts {
        lassign [centre_of $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x <= $middle} { lappend up [list $inst $row $key] } else { lappend down [list $inst $row [expr {-$key}]] }
    }
    set up   [lsort -integer -index 1 [lsort -integer -index 2 $up]]
    set down [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $down]]
    set chain [lmap entry [concat $up $down] { lindex $entry 0 }]

    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [sync_first_stage [lindex $chain $last]]} { incr last -1 }
    if {$last < [llength $chain] - 1} {
        set tail [lindex $chain $last]
        set chain [concat [lreplace $chain $last $last] [list $tail]]
    }
    return $chain
}

proc sync_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [plain_name $inst]]} { return 1 }
    }
    return 0
}

# u_scan_in_gate[n] -> SCD .. Q -> SCD .. Q -> B of u_scan_out_gate[n]
proc stitch_chain {block number chain} {
    set port_net [[[$block findInst "u_scan_in_gate\[$number\].u_gate"] findITerm X] getNet]
    set gate_input [[$block findInst "u_scan_out_gate\[$number\].u_gate"] findITerm B]
    $gate_input disconnect
    set source $port_net
    foreach inst $chain {
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${number}_[$inst getId]"]
            $output connect $source
        }
    }
    $gate_input connect $source
}

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------

# The flow stops on an unconstrained endpoint, an unclocked or doubly
# clocked register, an output without delay or an uncut loop. Inputs without
# a delay are left to sign-off, which knows the ports that a mode blocks.
proc check_constraints {file} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay \
        -loops -generated_clocks > $file
    set report [read [set channel [open $file]]]
    close $channel

    # A spare flop's clock is tied low, so its pins are passed over by the
    # spare name alone; a heading stays with any pin that is left.
    set found {}
    set passed 0
    foreach section [regexp -all -inline {[^ \n][^\n]*(?:\n[ \t][^\n]*)*} $report] {
        set lines [split $section \n]
        set kept [lmap line [lrange $lines 1 end] {
            if {[spare_name [lindex [split [string trim $line] /] 0]]} { incr passed; continue }
            set line
        }]
        if {[llength $lines] == 1 || [llength $kept]} { lappend found [join [list [lindex $lines 0] {*}$kept] \n] }
    }
    if {[llength $found]} { error "constraints leave gaps:\n[join $found \n]" }
    if {$passed} { puts "constraints: $passed pins of spare flops passed over" }
    puts "constraints: no unconstrained endpoint, unclocked register or loop"
}

# worst and total negative setup slack of each clock, as captured by it
proc report_slack_by_clock {file} {
    set report [open $file w]
    puts $report [format "%-10s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst 0.0
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr failing
        }
        puts $report [format "%-10s %10.3f %12.3f %10d" $name $worst $total $failing]
    }
    puts $report ""
    puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
    close $report
    puts [read [open $file]]
}
