# ==============================================================================
#  check_floorplan.tcl : placed pcr against its floorplan and scan targets
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# the placed design, or another database named by CHECK_DB
set database build/flow/place/pcr.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# limits of the specification; a check of the check may pass others
proc limit {name value} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $value
}
set wanted_aspect      [limit CHECK_ASPECT $aspect_ratio]
set wanted_utilization [limit CHECK_UTILIZATION $target_utilization]
set max_hold_share     [limit CHECK_MAX_HOLD_SHARE 0.08]

set failures 0
proc verdict {name faults {detail ""}} {
    if {[llength $faults]} {
        incr ::failures
        puts "check $name: FAIL [llength $faults]: [join [lrange $faults 0 4] {; }]"
    } else {
        puts "check $name: PASS $detail"
    }
}

# ------------------------------------------------------------------------------
#  Settings against the targets
# ------------------------------------------------------------------------------

set faults {}
if {$target_utilization != 0.45}      { lappend faults "utilization target $target_utilization" }
if {$aspect_ratio != 1.5}             { lappend faults "aspect ratio $aspect_ratio" }
if {$signal_layers ne "met1-met4"}    { lappend faults "signal layers $signal_layers" }
set chain_numbers [concat {*}[lmap {domain root numbers} $scan_domains { set numbers }]]
if {[lsort -integer $chain_numbers] ne {0 1 2 3 4 5 6 7}} { lappend faults "chains $chain_numbers" }
set planned {core {u_core_clk_mux.u_mux {0 1 2 3 4 5}} evt {u_evt_clk_mux.u_mux 6} cfg {u_cfg_clk_mux.u_mux 7}}
foreach {domain root numbers} $scan_domains {
    if {[list $root $numbers] ne [dict get $planned $domain]} { lappend faults "$domain chains $numbers from $root" }
}
verdict settings $faults "utilization 0.45, aspect 3:2, met1-met4, eight chains"

# ------------------------------------------------------------------------------
#  Die
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
set faults {}
if {abs($ratio - $wanted_aspect) > 0.01} { lappend faults [format "core width over height %.3f, not %.3f" $ratio $wanted_aspect] }
verdict aspect $faults [format "%.3f" $ratio]

set used [utilization $block]
set faults {}
if {abs($used - $wanted_utilization) > $utilization_slack} {
    lappend faults [format "%.2f %%, not %.0f %% within %.0f points" [expr {100 * $used}] [expr {100 * $wanted_utilization}] [expr {100 * $utilization_slack}]]
}
verdict utilization $faults [format "%.2f %%" [expr {100 * $used}]]

# Hold repair names its buffers hold*; on the final layout their share of
# the standard-cell area, without taps, fill and decap, is held to its budget.
if {[info exists ::env(CHECK_FINAL)]} {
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
    set faults {}
    if {$share >= $max_hold_share} { lappend faults [format "%.2f %% of cell area, limit %.2f %%" [expr {100 * $share}] [expr {100 * $max_hold_share}]] }
    verdict hold_cells $faults [format "%d buffers, %.0f um2 of %.0f um2, %.2f %% (limit %.2f %%)" \
        $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $max_hold_share}]]
}

set faults {}
lassign [lrange [split $signal_layers -] 0 1] low high
if {[$block getMaxRoutingLayer] != [[$tech findLayer $high] getRoutingLevel]} { lappend faults "top signal layer is not $high" }
if {[$block getMinRoutingLayer] != [[$tech findLayer $low] getRoutingLevel]} { lappend faults "lowest signal layer is not $low" }
verdict routing_layers $faults $signal_layers

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

set orient_faults {}
set keepout_faults {}
set grid_faults {}
set boxes {}
foreach {name master row slot} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend orient_faults "$name missing"; continue }
    lassign [box_of $inst] x0 y0 x1 y1
    dict set boxes $row $slot [list $x0 $y0 $x1 $y1]

    # dout1 must face the central channel
    set wanted [dict get $row_orientation $row]
    if {[$inst getOrient] ne $wanted} { lappend orient_faults "$name is [$inst getOrient], not $wanted" }
    set dout_y [lmap iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        lindex [$iterm getAvgXY] 2
    }]
    set centre [expr {($y0 + $y1) / 2.0}]
    set faces_north [expr {[microns [tcl::mathop::+ {*}$dout_y]] / [llength $dout_y] > $centre}]
    if {$faces_north != ($row eq "south")} { lappend orient_faults "$name has dout1 away from the central channel" }

    set halo [$inst getHalo]
    if {$halo eq "NULL" || abs([microns [$halo xMin]] - $macro_halo) > 0.001} { lappend keepout_faults "$name has no $macro_halo um halo" }
    if {$row eq "south" && $y0 - [microns [$core yMin]] < $edge_keepout - 0.001} { lappend keepout_faults "$name is within $edge_keepout um of the south edge" }
    if {$row eq "north" && [microns [$core yMax]] - $y1 < $edge_keepout - 0.001} { lappend keepout_faults "$name is within $edge_keepout um of the north edge" }
    if {$x0 - [microns [$core xMin]] < $edge_keepout - 0.001 || [microns [$core xMax]] - $x1 < $edge_keepout - 0.001} {
        lappend keepout_faults "$name is within $edge_keepout um of a side edge"
    }

    set steps [expr {($y1 - $macro_top_offset) / $macro_top_pitch}]
    if {abs($steps - round($steps)) > 0.001} { lappend grid_faults [format "%s top at %.3f" $name $y1] }
}
foreach row {south north} {
    if {![dict exists $boxes $row]} continue
    foreach slot {0 1 2} {
        if {![dict exists $boxes $row $slot] || ![dict exists $boxes $row [expr {$slot + 1}]]} continue
        set space [expr {[lindex [dict get $boxes $row [expr {$slot + 1}]] 0] - [lindex [dict get $boxes $row $slot] 2]}]
        set least [expr {$slot == 1 ? $group_gap : $macro_spacing}]
        if {$space < $least - 0.001} { lappend keepout_faults [format "%s row: %.1f um after slot %d" $row $space $slot] }
    }
}

# no cell in a macro or its halo
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    dict for {row slots} $boxes {
        dict for {slot box} $slots {
            lassign $box x0 y0 x1 y1
            if {$cx0 < $x1 + $macro_halo && $x0 - $macro_halo < $cx1 && $cy0 < $y1 + $macro_halo && $y0 - $macro_halo < $cy1} {
                lappend intruders [plain_name $inst]
            }
        }
    }
}
if {[llength $intruders]} { lappend keepout_faults "[llength $intruders] cells in halos, such as [lindex $intruders 0]" }

verdict macro_orientation $orient_faults "south row R0, north row MX, dout1 to the central channel"
verdict macro_keepouts $keepout_faults "halos, edge keep-outs, spacing and gap"
verdict macro_grid $grid_faults "tops at $macro_top_offset um above a multiple of $macro_top_pitch um"

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set faults {}
set counted 0
if {[llength [dict keys $boxes]] == 2} {
    lassign [central_channel $block] channel_y0 channel_y1
    lassign [central_gap $block] gap_x0 gap_x1
} else {
    lassign [list 0 1e9 0 1e9] channel_y0 channel_y1 gap_x0 gap_x1
}
foreach {edge patterns} $pin_edges {
    foreach name [port_names $block $patterns] {
        incr counted
        set bterm [$block findBTerm $name]
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend faults "$name is not placed"; continue }
        set box [[lindex $pins 0] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distance [dict create \
            left   [expr {[$box xMin] - [$die xMin]}] \
            right  [expr {[$die xMax] - [$box xMax]}] \
            bottom [expr {[$box yMin] - [$die yMin]}] \
            top    [expr {[$die yMax] - [$box yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
        if {$nearest ne $edge} { lappend faults "$name on the $nearest edge, not $edge"; continue }
        if {$edge in {top bottom} && ($x < $gap_x0 || $x > $gap_x1)} { lappend faults "$name outside the central gap" }
        if {$edge in {left right} && ($y < $channel_y0 || $y > $channel_y1)} { lappend faults "$name outside the central channel" }
    }
}
verdict pin_sides $faults "$counted ports on their edges"

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

# loads of a net, looking through the buffers and inverter pairs that
# repair puts in
proc net_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} { return $sinks }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_|__dlygate|__dlymetal} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend sinks {*}[net_sinks [$output getNet]] }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# On the final layout repair has rebuilt cells on the chains, so the chains
# are shifted there by simulation (make scan-sim-final) and not traced here,
# unless CHECK_TRACE asks for the trace, as a metal-only release does.
if {[info exists ::env(CHECK_FINAL)] && ![info exists ::env(CHECK_TRACE)]} {
    puts "check scan_chains: NOT RUN on the final layout; make scan-sim-final shifts every chain"
} else {
    set domain_of_chain {}
    foreach {domain root numbers} $scan_domains { foreach number $numbers { dict set domain_of_chain $number $domain } }

    set faults {}
    set seen {}
    set lengths {}
    foreach number [lsort -integer [dict keys $domain_of_chain]] {
        set wanted [dict get $domain_of_chain $number]
        set head [$block findInst "u_scan_in_gate\[$number\].u_gate"]
        if {$head eq "NULL"} { lappend faults "no input gate of chain $number"; continue }
        set net [[$head findITerm X] getNet]
        set length 0
        set last ""
        while 1 {
            set next [lmap iterm [net_sinks $net] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$pin eq "SCD" || ($pin eq "B" && [plain_name $inst] eq "u_scan_out_gate\[$number\].u_gate")} { set iterm } else continue
            }]
            if {[llength $next] != 1} { lappend faults "chain $number splits or stops after [llength $seen] flops"; break }
            set iterm [lindex $next 0]
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "B"} break
            if {[dict exists $seen [$inst getId]]} { lappend faults "chain $number loops"; break }
            dict set seen [$inst getId] $number
            set domain [clock_domain [$inst findITerm CLK]]
            if {$domain ne $wanted} { lappend faults "chain $number ($wanted) holds [plain_name $inst] of domain '$domain'" }
            incr length
            set last $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {$last ne "" && [sync_first_stage $last]} { lappend faults "chain $number ends on [plain_name $last]" }
        lappend lengths $length
    }
    # Spare flops, by their names alone, are in no chain, except those that
    # a metal-only change put to use (CHECK_SPARES_USED, the stage's list),
    # which count as every other flop.
    set in_use {}
    if {[info exists ::env(CHECK_SPARES_USED)]} {
        set channel [open $::env(CHECK_SPARES_USED)]
        foreach line [split [read $channel] \n] {
            set fields [split $line \t]
            if {$line eq "" || [string match #* $line] || [lindex $fields 0] eq "function"} continue
            if {[llength $fields] != 6} { error "check_floorplan: unreadable line in $::env(CHECK_SPARES_USED): $line" }
            lappend in_use [lindex $fields 2]
        }
        close $channel
    }
    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
        if {[spare_cell $inst] && [plain_name $inst] ni $in_use} { incr spares; continue }
        incr flops
        if {![dict exists $seen [$inst getId]]} { lappend faults "[plain_name $inst] is in no chain" }
    }
    verdict scan_chains $faults "lengths $lengths, $flops scan flops, each chain in one domain, $spares free spare flops passed over"
}

if {$failures} { error "check_floorplan: $failures checks failed" }
puts "check_floorplan: all checks passed"
