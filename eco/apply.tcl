# ==============================================================================
#  apply.tcl : window total cones placed and routed on release 1.0
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/modes.tcl

set eco_dir build/eco/apply
file mkdir $eco_dir build/eco/start
source build/eco/cones/patch.tcl

# ------------------------------------------------------------------------------
#  Start
# ------------------------------------------------------------------------------

read_libraries
read_db build/flow/eco/pcr.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# the routed release layout before fill, which the frozen check compares with
write_def build/eco/start/pcr.def

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__dl*
                             */sky130_fd_sc_hd__sdl* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*}]
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set start_status {}
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }

# the release's global-route cuts, so that the patch's routes see the
# capacity that the release's saw
foreach {layer adjustment} {met1 0.10 met2 0.10 met3 0.00 met4 0.00} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------

# New registers and their outputs keep their names, as a register does from
# synthesis on, and the registers become scan flops like every other.
# Copied gates and their nets take the prefix eco_, since synthesis numbers
# its own names afresh.
proc layout_name {name} {
    if {[string index $name 0] eq "_"} { return eco_$name }
    string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
    set name [layout_name $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

set added {}
foreach entry $eco_registers {
    lassign $entry name master pins
    set twin [scan_twin $master]
    if {$twin eq ""} { error "eco: $name ($master) has no scan twin" }
    if {[$block findInst [layout_name $name]] ne "NULL"} { error "eco: $name is already in the layout" }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [layout_name $name]]
    dict set added [layout_name $name] [list $inst $pins]
}
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} { error "eco: gate eco_$name of $master not made" }
    dict set added eco_$name [list $inst $pins]
}
puts "eco: [llength $eco_registers] registers and [llength $eco_gates] gates added"

# ------------------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------------------

proc driver_net {ref} {
    lassign $ref kind name pin
    switch $kind {
        new   { return [new_net $name] }
        port  { return [[$::block findBTerm $name] getNet] }
        drive {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "eco: driver $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
            return $net
        }
    }
    error "eco: unknown source $ref"
}

# Nets that repeat a source through buffers: the clock tree, the reset and
# scan enable trees, and buffers of repair. A new load takes the nearest.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![is_load $iterm]} continue
            set inst [$iterm getInst]
            if {![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend copies [$output getNet]
        }
    }
    return $copies
}

# Trees that the flow built are kept from repair by dont_touch, which the
# new loads lift for their own connection alone.
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc is_load {iterm} {
    expr {[$iterm getIoType] in {INPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { if {![is_load $iterm]} continue; set iterm }]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { return 1 }
    }
    return 0
}

proc net_distance {net x y} {
    set best inf
    foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getInst]] ix iy
        set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
    }
    return $best
}

# ------------------------------------------------------------------------------
#  Places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the existing cells that it reaches
# through few-fanout nets, and of the new cells that it meets, repeated
# until the places settle. Wide trees (clock, reset, scan enable) give no
# pull, since a buffer of them is found near the cell afterwards.
set anchors {}
dict for {name entry} $added {
    lassign $entry inst pins
    set points {}
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new"} continue
        set net [driver_net $ref]
        if {[sink_count $net] > 16} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend points [centre_of [$driver getInst]] }
    }
    dict set anchors $name $points
}
# new-net neighbours of each new cell
set members {}
dict for {name entry} $added {
    lassign $entry inst pins
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new"} { dict lappend members [lindex $ref 1] $name }
    }
}
# changed endpoints pull the cells that drive their new nets
foreach entry $eco_changed {
    lassign $entry name pin ref
    if {[lindex $ref 0] ne "new"} continue
    set endpoint [centre_of [$block findInst $name]]
    foreach member [dict get $members [lindex $ref 1]] { dict lappend anchors $member $endpoint }
}

set core [$block getCoreArea]
set places {}
dict for {name points} $anchors {
    dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name entry} $added {
        lassign $entry inst pins
        set points [dict get $anchors $name]
        foreach {pin ref} $pins {
            if {[lindex $ref 0] ne "new"} continue
            foreach member [dict get $members [lindex $ref 1]] {
                if {$member ne $name} { lappend points [dict get $places $member] }
            }
        }
        if {[llength $points] == 0} { dict set next $name [dict get $places $name]; continue }
        set sx 0
        set sy 0
        foreach point $points { lassign $point px py; set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}] }
        dict set next $name [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
    }
    set places $next
}

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------

set touched {}
set tree_loads {}
dict for {name entry} $added {
    lassign $entry inst pins
    lassign [dict get $places $name] x y
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
        set net [driver_net $ref]
        if {[lindex $ref 0] ne "new" && ($pin eq "CLK" || [sink_count $net] > 16)} {
            set copies [buffered_copies $net]
            if {$pin eq "CLK"} {
                set copies [lmap copy $copies { if {![drives_registers $copy]} continue; set copy }]
            }
            set best ""
            set best_distance inf
            foreach copy $copies {
                if {$pin eq "CLK" && [dict exists $tree_loads [$copy getName]] && [dict get $tree_loads [$copy getName]] >= 4} continue
                set distance [net_distance $copy $x $y]
                if {$distance < $best_distance} { set best $copy; set best_distance $distance }
            }
            if {$best eq ""} { error "eco: no buffered copy of [$net getName] for $name/$pin" }
            set net $best
            dict incr tree_loads [$net getName]
        }
        attach $iterm $net
        dict set touched [$net getName] $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan enable from the nearest buffer of its tree
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $eco_registers {
    set name [layout_name [lindex $entry 0]]
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y
    set best ""
    set best_distance inf
    foreach copy [buffered_copies $scan_enable] {
        set distance [net_distance $copy $x $y]
        if {$distance < $best_distance} { set best $copy; set best_distance $distance }
    }
    attach [$inst findITerm SCE] $best
    dict set touched [$best getName] $best
}

# Changed endpoints leave their old cones, which are swept back to the
# registers, ports and shared nets that still have loads.
proc sweep {net} {
    if {[$net getBTerms] ne ""} return
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} return
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    dict set ::removed [$inst getName] [$master getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep $input }
}

set removed {}
foreach entry $eco_changed {
    lassign $entry name pin ref
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [driver_net $ref]
    attach $iterm $net
    dict set touched [$net getName] $net
    if {$old ne "NULL"} { sweep $old }
}
dict for {name master} $removed { puts "eco: removed $name ($master)" }
puts "eco: [llength $eco_changed] endpoints reconnected, [dict size $removed] cells of their old cones removed"

# ------------------------------------------------------------------------------
#  Scan chain
# ------------------------------------------------------------------------------

# The new flops join the core chain at the link nearest to them: after an
# existing flop, in the order of a nearest-neighbour walk, and before that
# flop's successor.
set new_flops [lmap entry $eco_registers { $block findInst [layout_name [lindex $entry 0]] }]
set sx 0
set sy 0
foreach inst $new_flops { lassign [dict get $places [$inst getName]] px py; set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}] }
set cx [expr {$sx / [llength $new_flops]}]
set cy [expr {$sy / [llength $new_flops]}]

set link ""
set link_distance inf
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    if {[clock_domain [$inst findITerm CLK]] ne "core" || [sync_first_stage $inst]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
    }
    if {$next eq ""} continue
    lassign [centre_of $inst] ix iy
    set distance [expr {abs($ix - $cx) + abs($iy - $cy)}]
    if {$distance < $link_distance} { set link [list $inst $next]; set link_distance $distance }
}
lassign $link previous next_scan
puts [format "eco: new flops centred at %.1f %.1f um" [microns $cx] [microns $cy]]
puts "eco: new flops join the chain after [$previous getName], before [[$next_scan getInst] getName]"

set order {}
set here [centre_of $previous]
set left $new_flops
while {[llength $left]} {
    set best ""
    set best_distance inf
    foreach inst $left {
        lassign [dict get $places [$inst getName]] ix iy
        set distance [expr {abs($ix - [lindex $here 0]) + abs($iy - [lindex $here 1])}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    lappend order $best
    set here [dict get $places [$best getName]]
    set left [lsearch -all -inline -not -exact $left $best]
}

set source [[$previous findITerm Q] getNet]
foreach inst $order {
    attach [$inst findITerm SCD] $source
    dict set touched [$source getName] $source
    set source [[$inst findITerm Q] getNet]
}
$next_scan disconnect
attach $next_scan $source
dict set touched [$source getName] $source

# The chain's number, from its scan_out gate. Repair may have put buffers
# or inverter pairs between a flop and its successor.
proc next_link {net} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![is_load $iterm]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {!$inverted && ($pin eq "SCD" || [string match u_scan_out_gate* [$inst getName]])} { return $iterm }
            if {[regexp {__(clk)?(buf|dlygate|dlymetal)[a-z0-9]*_} $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {__(clk)?inv_} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return ""
}

set iterm $next_scan
for {set steps 0} {$steps < 5000} {incr steps} {
    set inst [$iterm getInst]
    if {[string match u_scan_out_gate* [$inst getName]]} break
    set iterm [next_link [[$inst findITerm Q] getNet]]
    if {$iterm eq ""} { error "eco: the chain after [$inst getName] does not reach a scan output" }
}
if {![regexp {u_scan_out_gate\\?\[(\d+)\\?\]} [$inst getName] -> chain]} { error "eco: no chain number in [$inst getName]" }
puts "eco: [llength $order] flops added to chain $chain"

set chains_in  [open build/flow/scan/chains.txt]
set chains_out [open $eco_dir/chains.txt w]
foreach line [split [string trimright [read $chains_in]] \n] {
    if {[lindex $line 0] eq $chain} {
        set line [format "%-5d %-6s %6d  %-50s %s" $chain [lindex $line 1] [expr {[lindex $line 2] + [llength $order]}] \
            [lindex $line 3] [lindex $line 4]]
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# Every start cell is locked, so that only the new cells are legalized.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement -verbose

set moved 0
dict for {name entry} $added {
    lassign $entry inst pins
    lassign [dict get $places $name] x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco: new cells legalized, the farthest %.1f um from its start" [microns $moved]]
set boxes [lmap {name entry} $added { box_of [lindex $entry 0] }]
puts [format "eco: new cells within %.1f %.1f %.1f %.1f um" \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again; nets
# that only new cells use have none yet.
set rerouted 0
dict for {name net} $touched {
    if {[catch {$net getName}]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them had wires"

global_connect
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Antennas are repaired on the detailed wires of the nets that break the
# rule, not on the whole die's global routes, whose estimate finds faults
# that the release's wires do not have.
with_output_to_variable text { check_antennas -report_file $eco_dir/antenna.rpt }
puts -nonewline $text
if {![regexp {Found (\d+) net violations} $text -> faults]} { error "eco: no antenna count in the check's output" }
puts "eco: $faults nets break the antenna rule after the first detailed route"
if {$faults > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    check_antennas -report_file $eco_dir/antenna.rpt
}
check_placement -verbose
global_connect
check_supply_pins $block

set channel [open $eco_dir/added.txt w]
foreach name [lsort [dict keys $added]] { puts $channel $name }
close $channel
set channel [open $eco_dir/removed.txt w]
dict for {name master} $removed { puts $channel "$name $master" }
close $channel

write_db $eco_dir/pcr.odb
write_def $eco_dir/pcr.def
