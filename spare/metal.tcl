# ==============================================================================
#  metal.tcl : metal-only change on release 1.3's spare cells
# ==============================================================================

# Run in release 1.3's work folder. METAL_CONES names the change's cones,
# METAL_DIR the folder of the stage's reports and METAL_FINAL that of the
# final database, netlist and GDS; METAL_HOLD_MARGIN, if set, the hold
# margin of the repair.

source flow/settings.tcl
source flow/procs.tcl

set metal_dir   $::env(METAL_DIR)
set final_dir   $::env(METAL_FINAL)
file mkdir $metal_dir $final_dir
source $::env(METAL_CONES)

# ------------------------------------------------------------------------------
#  Start
# ------------------------------------------------------------------------------

read_db build/flow/finish/pcr.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# every instance as it stands, to prove at the end that none was added,
# moved, resized or removed
proc base_layers {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [base_layers]

# the sign-off-matched timer on the start layout
set timer_dir $metal_dir/timer_start
source flow/signoff_timing.tcl
source $platform_dir/setRC.tcl

proc corner_slacks {} {
    set slacks {}
    foreach {corner rules} $::timer_corners {
        set setup inf
        set hold  inf
        foreach mode $::timer_modes {
            set setup [expr {min($setup, [sta::worst_slack -max -scene ${mode}_$corner])}]
            set hold  [expr {min($hold, [sta::worst_slack -min -scene ${mode}_$corner])}]
        }
        lappend slacks $corner $setup $hold
    }
    return $slacks
}

# The timer keeps the parasitics that it first read under a name for the
# nets that it had timed, even after read_spef gives that name a new file,
# so a net that the change rewired would be timed on its old wires. Each
# extraction after the change is read under a name of its own and the
# scenes are pointed at it.
set extraction 0
proc retime {} {
    extract_timer_corners
    incr ::extraction
    foreach {corner rules} $::timer_corners {
        read_spef -name ${corner}_$::extraction $::timer_dir/$corner.spef
    }
    foreach mode $::timer_modes {
        foreach {corner rules} $::timer_corners {
            define_scene ${mode}_$corner -mode $mode -spef ${corner}_$::extraction \
                -liberty [list $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib {*}$::sram_liberty]
        }
    }
}

proc report_corner_slacks {label} {
    foreach {corner setup hold} [corner_slacks] {
        puts [format "metal: %-6s %-13s setup %+.3f ns  hold %+.3f ns" $label $corner $setup $hold]
    }
}
report_corner_slacks before
puts "metal: before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew or load misses"

# the release's global-route cuts, so that the new routes see the capacity
# that the release's saw
foreach {layer adjustment} {met1 0.10 met2 0.10 met3 0.00 met4 0.00} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
#  Nets
# ------------------------------------------------------------------------------

# Nets that the change touches lose their wires and are routed again at
# the next route; their wire length before the change is kept for the
# report.
set touched [dict create]
set pending [dict create]
set length_before 0
proc touch {net} {
    if {![dict exists $::touched [$net getName]]} {
        set ::length_before [expr {$::length_before + [wire_length $net]}]
    }
    dict set ::touched [$net getName] $net
    dict set ::pending [$net getName] $net
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    $wire getLength
}

# Spare cells, their ties and the trees that the flow built carry
# dont_touch, which odb enforces on connections (ODB-0370, ODB-0373); it is
# lifted for the one connection.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch [lindex $kept 0]
    $inst setDoNotTouch [lindex $kept 1]
    touch $net
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set inst [$iterm getInst]
    set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch [lindex $kept 0]
    $inst setDoNotTouch [lindex $kept 1]
    touch $net
}

proc is_load {iterm} {
    expr {[$iterm getIoType] in {INPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

# spare_iNN of an island's cell
proc island_of {inst} {
    join [lrange [split [$inst getName] _] 0 1] _
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { if {![is_load $iterm]} continue; set iterm }]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# Synthesis numbers its own nets afresh, so those of the change take the
# prefix metal_; a register's output keeps its name.
proc new_net {name} {
    if {[string index $name 0] eq "_"} { set name metal_$name } else { set name [string map {[ \\[ ] \\]} $name] }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc driver_net {ref} {
    lassign $ref kind name pin
    switch $kind {
        new   { return [new_net $name] }
        port  { return [[$::block findBTerm $name] getNet] }
        drive {
            set inst [find_inst $name]
            if {$inst eq "NULL"} { error "metal: driver $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "metal: $name/$pin drives no net" }
            return $net
        }
    }
    error "metal: unknown source $ref"
}

# Buffer trees (clock, reset, scan enable, repair) repeat one source: the
# root is found through the buffers above a net, and its copies below it.
set buffer_pattern {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_}
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp $::buffer_pattern [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    error "metal: no root above [$net getName]"
}

proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![is_load $iterm]} continue
            set inst [$iterm getInst]
            if {![regexp $::buffer_pattern [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend copies [$output getNet]
        }
    }
    return $copies
}

# register loads of a net on a pin name, optionally of instances with a
# name prefix
proc loads_on {net pin {prefix ""}} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne $pin} continue
        set inst [$iterm getInst]
        if {![regexp {__s?df} [[$inst getMaster] getName]] || [spare_cell $inst]} continue
        if {$prefix ne "" && ![string match $prefix* [$inst getName]]} continue
        incr count
    }
    return $count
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
#  Version ties
# ------------------------------------------------------------------------------

# Each moved bit's net goes to the other output of the same tie cell, and the
# net that output had (it drives nothing) takes the freed one.
foreach move $probe_version_moves {
    lassign $move bit name from to net_name
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "metal: version tie $name is not in the layout" }
    set from_iterm [$inst findITerm $from]
    set to_iterm   [$inst findITerm $to]
    set version [$from_iterm getNet]
    if {$version eq "NULL" || [string map {\\ {}} [$version getName]] ne $net_name} {
        error "metal: $name/$from does not drive $net_name"
    }
    set spare_net [$to_iterm getNet]
    if {$spare_net ne "NULL" && [sink_count $spare_net] > 0} { error "metal: $name/$to already drives loads" }
    detach $from_iterm
    detach $to_iterm
    attach $to_iterm $version
    if {$spare_net ne "NULL"} { attach $from_iterm $spare_net }
    puts "metal: version bit $bit moved from $from to $to of $name"
}

# ------------------------------------------------------------------------------
#  Free spares
# ------------------------------------------------------------------------------

# A spare is free while every input is on its island's tie net and no
# output is connected.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[is_load $iterm]} {
            if {$net eq "NULL" || ![string match spare_i*_tie* [$net getName]]} { return 0 }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {![spare_cell $inst] || [string match *conb* [[$inst getMaster] getName]]} continue
    if {![free_spare $inst]} continue
    dict lappend spares [[$inst getMaster] getName] $inst
}
dict for {master insts} $spares {
    puts [format "metal: %3d free spares of %s" [llength $insts] $master]
}

# the master of an island function, from the settings
proc function_master {function} {
    foreach {name master tie} [concat {*}$::spare_rows $::spare_register_extra] {
        if {$name eq $function} { return $master }
    }
    error "metal: the settings name no spare function $function"
}
set buffer_master [function_master buf0]
set diode_master  [function_master diode0]

# the spare master that serves a cell of the change: a plain flop takes
# the island's scan twin
proc spare_master {master} {
    if {[dict exists $::spares $master]} { return $master }
    set twin [scan_twin $master]
    if {$twin ne "" && [dict exists $::spares $twin]} { return $twin }
    error "metal: no free spare serves $master"
}

# ------------------------------------------------------------------------------
#  Places
# ------------------------------------------------------------------------------

# Each cell of the change is pulled to the existing pins that it joins on
# nets of few loads, and to the other cells of the change on its new nets.
# Clock, reset and other wide nets give no pull, since each has a copy
# near any spare.
set cells [dict create]
foreach entry [concat $eco_registers $eco_gates] {
    lassign $entry name master pins
    dict set cells $name [list $master $pins]
}

set anchors [dict create]
set members [dict create]
dict for {name cell} $cells {
    lassign $cell master pins
    dict set anchors $name {}
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new"} {
            dict lappend members [lindex $ref 1] $name
            continue
        }
        if {$pin in {CLK RESET_B}} continue
        set net [driver_net $ref]
        if {[sink_count $net] > 16} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict lappend anchors $name [centre_of [$driver getInst]] }
    }
}
foreach entry $eco_changed {
    lassign $entry name pin ref
    if {[lindex $ref 0] ne "new"} continue
    set endpoint [centre_of [find_inst $name]]
    foreach member [dict get $members [lindex $ref 1]] { dict lappend anchors $member $endpoint }
}

proc mean {points} {
    set sx 0
    set sy 0
    foreach point $points { lassign $point px py; set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}] }
    list [expr {round($sx / double([llength $points]))}] [expr {round($sy / double([llength $points]))}]
}

proc neighbours {name} {
    lassign [dict get $::cells $name] master pins
    set found {}
    foreach {pin ref} $pins {
        if {[lindex $ref 0] ne "new" || ![dict exists $::members [lindex $ref 1]]} continue
        foreach member [dict get $::members [lindex $ref 1]] {
            if {$member ne $name} { lappend found $member }
        }
    }
    lsort -unique $found
}

set core [$block getCoreArea]
set places [dict create]
dict for {name cell} $cells {
    dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    dict for {name cell} $cells {
        set points [dict get $anchors $name]
        foreach member [neighbours $name] { lappend points [dict get $places $member] }
        dict set next $name [expr {[llength $points] ? [mean $points] : [dict get $places $name]}]
    }
    set places $next
}

# Each cell takes the nearest free spare of its master to its place, the
# cells with most pull first; a second pass places each again from its
# anchors and the spares that its neighbours took.
proc nearest_spare {master x y} {
    set best ""
    set best_distance inf
    foreach inst [dict get $::spares $master] {
        if {[dict exists $::taken [$inst getName]]} continue
        lassign [centre_of $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "metal: no free spare of $master left" }
    return $best
}

set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::anchors $b]] - [llength [dict get $::anchors $a]]}
}}} [dict keys $cells]]

set taken  [dict create]
set chosen [dict create]
foreach pass {1 2} {
    foreach name $order {
        lassign [dict get $cells $name] master pins
        if {[dict exists $chosen $name]} { dict unset taken [[dict get $chosen $name] getName] }
        set points [dict get $anchors $name]
        foreach member [neighbours $name] {
            lappend points [expr {[dict exists $chosen $member] ? [centre_of [dict get $chosen $member]] : [dict get $places $member]}]
        }
        lassign [expr {[llength $points] ? [mean $points] : [dict get $places $name]}] x y
        set inst [nearest_spare [spare_master $master] $x $y]
        dict set chosen $name $inst
        dict set taken [$inst getName] $name
        dict set places $name [list $x $y]
    }
}

# Nearest spares chosen one by one leave the last cells of a function far
# out, on wires that the weak spares cannot drive. The choice is improved by
# moves to free spares and by swaps of like cells while the estimated wire
# length falls: each new net's bounding box with the endpoints it feeds,
# and each existing source's nearest pin. The spares' own nets count twice.
# A net on a path with less than critical_slack of setup slack before the
# change, or an existing net whose driver has drive strength 2 or less,
# counts four times, so that the change stays close to the paths it slows
# and to the drivers that it loads.
set critical_slack 3.0
proc weight_of {iterm {least 1}} {
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    expr {$slack < $::critical_slack ? 4 : $least}
}

proc source_weight {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    weight_of $iterm [expr {[regexp {_([12])$} $master] ? 4 : 1}]
}

set sources [dict create]
dict for {name cell} $cells {
    lassign $cell master pins
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new" || $pin in {CLK RESET_B}} continue
        set net [driver_net $ref]
        set weight [expr {[$net getFirstOutput] eq "NULL" ? 1 : [source_weight [$net getFirstOutput]]}]
        set copies [expr {[sink_count $net] > 16 ? [buffered_copies $net] : [list $net]}]
        set points {}
        foreach copy $copies {
            foreach iterm [$copy getITerms] { lappend points [centre_of [$iterm getInst]] }
        }
        dict lappend sources $name [list $weight $points]
    }
}
set new_nets [dict create]
dict for {net names} $members { dict set new_nets $net [list $names {} 2] }
foreach entry $eco_changed {
    lassign $entry name pin ref
    if {[lindex $ref 0] ne "new"} continue
    set inst [find_inst $name]
    lassign [dict get $new_nets [lindex $ref 1]] names fixed weight
    set weight [expr {max($weight, [weight_of [$inst findITerm $pin]])}]
    dict set new_nets [lindex $ref 1] [list $names [concat $fixed [list [centre_of $inst]]] $weight]
}

proc spread_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc estimated_length {} {
    set total 0
    dict for {net entry} $::new_nets {
        lassign $entry names fixed weight
        set points $fixed
        foreach name $names { lappend points [centre_of [dict get $::chosen $name]] }
        if {[llength $points] > 1} { set total [expr {$total + $weight * [spread_of $points]}] }
    }
    dict for {name lists} $::sources {
        lassign [centre_of [dict get $::chosen $name]] x y
        foreach entry $lists {
            lassign $entry weight points
            set best inf
            foreach point $points {
                set best [expr {min($best, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
            }
            set total [expr {$total + $weight * $best}]
        }
    }
    return $total
}

set reach [expr {round(600.0 * $dbu)}]
set length [estimated_length]
puts [format "metal: nearest spares give %.1f um of weighted wire" [microns $length]]
for {set round 0} {$round < 10} {incr round} {
    set improved 0
    foreach name $order {
        lassign [dict get $cells $name] master pins
        set here [dict get $chosen $name]
        lassign [centre_of $here] hx hy
        foreach inst [dict get $spares [spare_master $master]] {
            if {$inst eq $here} continue
            lassign [centre_of $inst] sx sy
            if {abs($sx - $hx) + abs($sy - $hy) > $reach} continue
            set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
            dict set chosen $name $inst
            if {$other ne ""} { dict set chosen $other $here }
            set trial [estimated_length]
            if {$trial < $length} {
                set length $trial
                dict unset taken [$here getName]
                dict set taken [$inst getName] $name
                if {$other ne ""} { dict set taken [$here getName] $other }
                set here $inst
                lassign [centre_of $here] hx hy
                set improved 1
            } else {
                dict set chosen $name $here
                if {$other ne ""} { dict set chosen $other $inst }
            }
        }
    }
    if {!$improved} break
}
puts [format "metal: moves and swaps give %.1f um of weighted wire" [microns $length]]

# each cell's place is now the centre of the pins that it joins
dict for {name cell} $cells {
    set points [dict get $anchors $name]
    foreach member [neighbours $name] { lappend points [centre_of [dict get $chosen $member]] }
    if {[llength $points]} { dict set places $name [mean $points] }
}

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------

# Each pin of a spare leaves its tie for the change's net. A register's
# clock comes from the nearest leaf of the core clock tree, and its reset
# from the nearest net of the reset tree that resets registers of the same
# module; its SCD and SCE stay tied low, so it is in no scan chain.
proc tree_leaf {ref pin x y prefix} {
    set copies [buffered_copies [tree_root [driver_net $ref]]]
    set best ""
    set best_distance inf
    foreach copy $copies {
        if {[loads_on $copy $pin $prefix] == 0} continue
        set distance [net_distance $copy $x $y]
        if {$distance < $best_distance} { set best $copy; set best_distance $distance }
    }
    if {$best eq ""} { error "metal: no net of the tree of [lindex $ref 1] feeds $pin of $prefix*" }
    return $best
}

set used {}
foreach name $order {
    lassign [dict get $cells $name] master pins
    set inst [dict get $chosen $name]
    lassign [centre_of $inst] x y
    set module [lindex [split $name .] 0].
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal: [$inst getName] has no pin $pin" }
        if {$pin eq "CLK"} {
            set net [tree_leaf $ref CLK $x $y ""]
        } elseif {$pin eq "RESET_B"} {
            set net [tree_leaf $ref RESET_B $x $y $module]
        } else {
            set net [driver_net $ref]
            if {[lindex $ref 0] ne "new" && [sink_count $net] > 16} {
                set copies [buffered_copies $net]
                set net [lindex [lsort -real -index 0 [lmap copy $copies { list [net_distance $copy $x $y] $copy }]] 0 1]
            }
        }
        detach $iterm
        attach $iterm $net
    }
    lassign [dict get $places $name] px py
    set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
    set function [lindex [split [$inst getName] _] 2]
    lappend used [list $function [island_of $inst] [$inst getName] "for $name" $distance]
    puts [format "metal: %s on %s at %.1f %.1f um" $name [$inst getName] [microns $x] [microns $y]]
}

# changed endpoints; their old cones stay in place, driving fewer loads
set orphans 0
foreach entry $eco_changed {
    lassign $entry name pin ref
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "metal: endpoint $name is not in the layout" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    detach $iterm
    attach $iterm [driver_net $ref]
    if {$old ne "NULL" && [sink_count $old] == 0 && [llength [$old getBTerms]] == 0} { incr orphans }
    puts "metal: [$inst getName]/$pin now on [[$iterm getNet] getName]"
}
puts "metal: $orphans nets of the old cones are left without loads"

# a spare whose pin is on a tie now would be half connected
foreach entry $used {
    set inst [$block findInst [lindex $entry 2]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        if {[string match spare_i*_tie* [$net getName]]} { error "metal: [$inst getName]/[[$iterm getMTerm] getName] is still tied" }
    }
}

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

# the pending nets are routed again on met1 to met4
proc reroute {} {
    set rerouted 0
    dict for {name net} $::pending {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "metal: [dict size $::pending] nets to route, $rerouted of them had wires"
    set ::pending [dict create]
    global_route -end_incremental -congestion_report_file $::metal_dir/congestion.rpt
    detailed_route -output_drc $::metal_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

proc antenna_faults {} {
    with_output_to_variable text { check_antennas -report_file $::metal_dir/antenna.rpt }
    puts -nonewline $text
    if {![regexp {Found (\d+) net violations} $text -> faults]} { error "metal: no antenna count in the check's output" }
    return $faults
}

proc first_load {net} {
    foreach iterm [$net getITerms] { if {[is_load $iterm]} { return [$iterm getInst] } }
    error "metal: [$net getName] has no load"
}

# Antenna faults take a spare diode near a gate pin of the net, since no
# diode can be added; the net and the diode's tie are routed again.
proc repair_antennas_with_spares {} {
    set faults [antenna_faults]
    puts "metal: $faults nets break the antenna rule"
    for {set round 1} {$faults > 0 && $round <= 3} {incr round} {
        set channel [open $::metal_dir/antenna.rpt]
        set report [read $channel]
        close $channel
        set nets [lsort -unique [lmap {whole name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $report] { set name }]]
        if {![llength $nets]} { error "metal: no net names in $::metal_dir/antenna.rpt" }
        global_route -start_incremental
        foreach name $nets {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { error "metal: antenna net $name is not in the layout" }
            lassign [centre_of [first_load $net]] x y
            set diode [nearest_spare $::diode_master $x $y]
            dict set ::taken [$diode getName] $name
            set iterm [$diode findITerm DIODE]
            detach $iterm
            attach $iterm $net
            lappend ::used [list diode0 [island_of $diode] [$diode getName] "antenna of $name" \
                [microns [net_distance $net {*}[centre_of $diode]]]]
        }
        reroute
        set faults [antenna_faults]
        puts "metal: $faults nets break the antenna rule after spare diode round $round"
    }
    if {$faults > 0} { error "metal: $faults antenna faults left after three rounds of spare diodes" }
}

global_connect
reroute
repair_antennas_with_spares

# ------------------------------------------------------------------------------
#  Slew and load
# ------------------------------------------------------------------------------

# Pins that miss a slew or load limit, from the timer's report, on nets
# that the change touched.
proc limit_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [find_inst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "metal: [string trim $line] names no instance" }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return $nets
}

# A net whose driver is a cell of the change is driven through the nearest
# spare buffer, which takes every load. Where the driver was already in the
# layout, only the change's loads move behind the buffer, so that the
# release's paths keep their own wiring. A spare driver needs a buffer in
# its own island, within buffer_reach; one farther out would leave it on a
# long wire still, so the stage stops there rather than chain buffers
# across the die. An existing driver takes a buffer within the islands'
# reach, which at least shortens the wire that the change hangs on it.
set buffer_count 0
set buffer_reach 60.0
proc buffer_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "metal: [$net getName] has no driver to buffer" }
    set source [$driver getInst]
    if {[[$source getMaster] getName] eq $::buffer_master && [spare_cell $source]} {
        error "metal: [$net getName] misses a limit behind spare buffer [$source getName]"
    }
    lassign [centre_of $source] x y
    set buffer [nearest_spare $::buffer_master $x $y]
    set distance [microns [expr {abs([lindex [centre_of $buffer] 0] - $x) + abs([lindex [centre_of $buffer] 1] - $y)}]]
    set reach [expr {[dict exists $::taken [$source getName]] ? $::buffer_reach : $::spare_reach}]
    if {$distance > $reach} {
        error [format "metal: the nearest free spare buffer to %s is %.1f um away" [$source getName] $distance]
    }
    dict set ::taken [$buffer getName] [$net getName]
    set branch [odb::dbNet_create $::block metal_buffer_[incr ::buffer_count]]
    set input  [$buffer findITerm A]
    set output [$buffer findITerm X]
    detach $input
    if {[dict exists $::taken [$source getName]]} {
        detach $driver
        attach $driver $branch
        attach $input $branch
        attach $output $net
    } else {
        set moved [lmap iterm [$net getITerms] {
            if {![is_load $iterm] || ![dict exists $::taken [[$iterm getInst] getName]]} continue
            set iterm
        }]
        if {![llength $moved]} { error "metal: [$net getName] misses a limit without a load of the change" }
        attach $input $net
        attach $output $branch
        foreach iterm $moved { detach $iterm; attach $iterm $branch }
    }
    lappend ::used [list buf0 [island_of $buffer] [$buffer getName] "slew of [$net getName]" $distance]
    puts "metal: [$buffer getName] buffers [$net getName] from [$source getName]"
}

set timer_dir $metal_dir/timer_final
file mkdir $timer_dir
retime
set misses [limit_misses]
puts "metal: [dict size $misses] nets miss a slew or load limit after the first route"
for {set round 1} {[dict size $misses] > 0 && $round <= 3} {incr round} {
    set own [dict filter $misses script {name net} { dict exists $touched $name }]
    if {[dict size $own] < [dict size $misses]} {
        error "metal: [expr {[dict size $misses] - [dict size $own]}] nets that the change did not touch miss a slew or load limit"
    }
    global_route -start_incremental
    dict for {name net} $own { buffer_net $net }
    reroute
    repair_antennas_with_spares
    retime
    set misses [limit_misses]
    puts "metal: [dict size $misses] nets miss a slew or load limit after buffer round $round"
}

# ------------------------------------------------------------------------------
#  Hold
# ------------------------------------------------------------------------------

# An endpoint of the change under the hold margin at the fast corner, in
# either mode, takes the nearest free spare delay cell in front of its D
# pin: the delay cell's input leaves its tie for the D pin's net, and the D
# pin moves to a new net from the delay cell's output. Only D pins on nets
# that the change touched, or at the end of a path through its spares, are
# repaired, since the release's own paths keep their wiring. The margin is
# that of the flow's repair stages; METAL_HOLD_MARGIN overrides it.
set hold_margin 0.03
if {[info exists ::env(METAL_HOLD_MARGIN)]} { set hold_margin $::env(METAL_HOLD_MARGIN) }
if {![string is double -strict $hold_margin]} { error "metal: METAL_HOLD_MARGIN is not a number: $hold_margin" }
set hold_corner ff_n40C_1v95
if {![dict exists $timer_corners $hold_corner]} { error "metal: the timer has no corner $hold_corner" }
set hold_scenes  [lmap mode $timer_modes { string cat ${mode}_$hold_corner }]
set hold_rounds  3
set delay_master [function_master dly0]
set delay_count  0

# output pins of the spares in use
proc spare_outputs {} {
    set pins {}
    foreach entry $::used {
        set inst [$::block findInst [lindex $entry 2]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins [lindex $entry 2]/[[$iterm getMTerm] getName] }
        }
    }
    return $pins
}

# D pins on touched nets, free spares left out
proc touched_data_pins {} {
    set pins {}
    dict for {name net} $::touched {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "D" || ![is_load $iterm]} continue
            set inst [$iterm getInst]
            if {[spare_cell $inst] && ![dict exists $::taken [$inst getName]]} continue
            lappend pins [$inst getName]/D
        }
    }
    lsort -unique $pins
}

# a path's endpoint by the layout's instance name
proc endpoint_name {path} {
    set full [get_full_name [get_property $path endpoint]]
    set cut [string last / $full]
    if {$cut < 0} { return $full }
    set inst [find_inst [string range $full 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { return $full }
    return [$inst getName]/[string range $full [expr {$cut + 1}] end]
}

# worst slack at a pin over the scenes
proc pin_slack {name delay scenes} {
    set slack inf
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $name]] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

# endpoints of the change under the hold margin, with their worst hold
# slack over the fast scenes
proc hold_misses {} {
    set misses [dict create]
    set outputs [spare_outputs]
    set data    [touched_data_pins]
    foreach scene $::hold_scenes {
        set paths {}
        if {[llength $outputs]} {
            lappend paths {*}[find_timing_paths -path_delay min -scenes $scene -through [get_pins $outputs] \
                -group_path_count 10000 -endpoint_path_count 1 -slack_max $::hold_margin]
        }
        if {[llength $data]} {
            lappend paths {*}[find_timing_paths -path_delay min -scenes $scene -to [get_pins $data] \
                -group_path_count 10000 -endpoint_path_count 1 -slack_max $::hold_margin]
        }
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack >= $::hold_margin} continue
            set name [endpoint_name $path]
            if {![dict exists $misses $name] || $slack < [dict get $misses $name]} { dict set misses $name $slack }
        }
    }
    return $misses
}

proc delay_endpoint {name} {
    set inst  [$::block findInst [string range $name 0 end-2]]
    set iterm [$inst findITerm D]
    set net   [$iterm getNet]
    if {$net eq "NULL"} { error "metal: $name is on no net" }
    lassign [centre_of $inst] x y
    set delay [nearest_spare $::delay_master $x $y]
    set distance [microns [expr {abs([lindex [centre_of $delay] 0] - $x) + abs([lindex [centre_of $delay] 1] - $y)}]]
    if {$distance > $::spare_reach} {
        error [format "metal: the nearest free spare delay cell to %s is %.1f um away" $name $distance]
    }
    dict set ::taken [$delay getName] $name
    set branch [odb::dbNet_create $::block metal_hold_[incr ::delay_count]]
    set input  [$delay findITerm A]
    set output [$delay findITerm X]
    detach $input
    attach $input $net
    detach $iterm
    attach $iterm $branch
    attach $output $branch
    lappend ::used [list dly0 [island_of $delay] [$delay getName] "hold of $name" $distance]
    puts [format "metal: %s delays %s, %.1f um away" [$delay getName] $name $distance]
}

# Only D pins take a delay cell; any other endpoint under the margin stays
# a miss. Setup at each repaired endpoint is kept from before its first
# delay cell, for the report.
proc data_pin {name} {
    expr {[string match */D $name] && [$::block findInst [string range $name 0 end-2]] ne "NULL"}
}

set repaired [dict create]
set short [hold_misses]
puts [format "metal: hold margin %.3f ns at %s, %d endpoints of the change under it" $hold_margin $hold_corner [dict size $short]]
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set own [dict filter $short script {name slack} { data_pin $name }]
    if {![dict size $own]} break
    global_route -start_incremental
    dict for {name slack} $own {
        if {![dict exists $repaired $name]} {
            dict set repaired $name [list $slack [pin_slack $name max [timer_scenes]]]
        }
        delay_endpoint $name
    }
    reroute
    repair_antennas_with_spares
    retime
    set short [hold_misses]
    puts "metal: [dict size $short] endpoints of the change under the hold margin after delay round $round"
    puts "metal: [dict size [limit_misses]] nets miss a slew or load limit after delay round $round"
}
dict for {name slack} $short {
    puts [format "metal: %s stays under the hold margin at %+.3f ns%s" $name $slack \
        [expr {[data_pin $name] ? "" : ", and takes no delay cell"}]]
}

set length_after 0
dict for {name net} $touched { set length_after [expr {$length_after + [wire_length $net]}] }
puts [format "metal: %d nets touched, wire length %.1f um before, %.1f um after, %+.1f um added" \
    [dict size $touched] [microns $length_before] [microns $length_after] [microns [expr {$length_after - $length_before}]]]
set channel [open $metal_dir/nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel

foreach entry [lsort -index 0 $used] {
    lassign $entry function island inst name distance
    puts [format "metal: spare %-6s %-9s %-18s %7.1f um  %s" $function $island $inst $distance $name]
}

# ------------------------------------------------------------------------------
#  Base layers
# ------------------------------------------------------------------------------

set end_cells [base_layers]
set changed 0
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} { puts "metal: $name was removed"; incr changed; continue }
    if {[dict get $end_cells $name] ne $state} { puts "metal: $name changed: $state -> [dict get $end_cells $name]"; incr changed }
}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} { puts "metal: $name was added"; incr changed }
}
if {$changed} { error "metal: $changed cells added, moved, resized or removed" }
puts "metal: [dict size $end_cells] cells, none added, moved, resized or removed"

check_placement -verbose
global_connect
check_supply_pins $block

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------

report_timer_slacks
report_corner_slacks after
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "metal: after  $limits slew or load misses"

set patch_pins [spare_outputs]
foreach scene [timer_scenes] {
    set setup [sta::worst_slack -max -scene $scene]
    report_checks -path_delay max -scenes $scene -through [get_pins $patch_pins] -group_path_count 3 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $metal_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -through [get_pins $patch_pins] -group_path_count 3 \
        -format full_clock_expanded -digits 3 > $metal_dir/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $metal_dir/electrical.rpt

# the worst paths through the change's spares, at each corner
foreach {corner rules} $timer_corners {
    set setup inf
    set hold  inf
    foreach mode $timer_modes {
        foreach path [find_timing_paths -path_delay max -scenes ${mode}_$corner -through [get_pins $patch_pins]] {
            set setup [expr {min($setup, [get_property $path slack])}]
        }
        foreach path [find_timing_paths -path_delay min -scenes ${mode}_$corner -through [get_pins $patch_pins]] {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
    }
    puts [format "metal: change %-13s setup %+.3f ns  hold %+.3f ns through its spares" $corner $setup $hold]
}

# each repaired endpoint's hold and setup before and after its delay cells
set setup_short 0
dict for {name figures} $repaired {
    lassign $figures hold_before setup_before
    set hold_after  [pin_slack $name min $hold_scenes]
    set setup_after [pin_slack $name max [timer_scenes]]
    puts [format "metal: repaired %s hold %+.3f -> %+.3f ns, setup %+.3f -> %+.3f ns" \
        $name $hold_before $hold_after $setup_before $setup_after]
    if {$setup_after < 0} { incr setup_short }
}
puts "metal: $delay_count spare delay cells used for hold"

# Setup misses and hold under zero have no repair here, and neither has a
# hold miss that the delay rounds leave. The database is written all the
# same, for a look at the paths, and the stage then fails.
set misses 0
foreach {corner setup hold} [corner_slacks] {
    if {$setup < 0 || $hold < 0} {
        puts [format "metal: %s misses: setup %+.3f ns, hold %+.3f ns" $corner $setup $hold]
        incr misses
    }
}
if {$limits > 0} { incr misses }

# ------------------------------------------------------------------------------
#  Final database
# ------------------------------------------------------------------------------

write_db $final_dir/pcr.odb
write_def $final_dir/pcr.def
write_verilog $final_dir/pcr.v

set sram_gds [lmap master $sram_masters { string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds }]
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
puts [exec klayout -zz -r flow/merge_gds.py \
    -rd tech=$platform_dir/sky130hd.lyt \
    -rd lefs=[join [list $tech_lef $cell_lef {*}$sram_lefs]] \
    -rd def_file=$final_dir/pcr.def \
    -rd cells=[join [list $cell_gds {*}$sram_gds]] \
    -rd top=pcr \
    -rd out=$final_dir/pcr.gds 2>@ stderr]

if {[dict size $short]} {
    error [format "metal: %d endpoints of the change stay under the hold margin of %.3f ns after %d rounds of spare delay cells: %s" \
        [dict size $short] $hold_margin $hold_rounds [join [dict keys $short] {, }]]
}
if {$setup_short} { error "metal: spare delay cells leave setup under zero at $setup_short endpoints; see $metal_dir" }
if {$misses} { error "metal: the changed layout misses timing or slew and load limits; see $metal_dir" }
