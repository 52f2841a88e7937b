# ==============================================================================
#  metal.tcl : metal-only change on release 1.3's spare cells
# ==============================================================================

# Run in release 1.3's work folder. METAL_CONES names the change's cones,
# METAL_DIR the folder of the stage's reports and METAL_FINAL that of the
# final database, netlist and GDS; METAL_HOLD_MARGIN, if set, the hold
# margin of the repair. METAL_RULES names the rules: probe, those of release
# 1.3's probe (run M6), under which a new register's scan pins stay tied;
# or release, those of releases 1.4 and 1.5, under which a new register
# takes its reset and scan enable from the nearest leaves of their trees and
# joins the nearest chain of its domain, and every net that would overload
# its driver is repeated on a chain of free spares planned over the whole
# change.

source flow/settings.tcl
source flow/procs.tcl

set metal_dir   $::env(METAL_DIR)
set final_dir   $::env(METAL_FINAL)
set metal_rules probe
if {[info exists ::env(METAL_RULES)]} { set metal_rules $::env(METAL_RULES) }
if {$metal_rules ni {probe release}} { error "metal: METAL_RULES is $metal_rules, not probe or release" }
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
# scenes are pointed at it. A scene defined again under its old name is
# added, and the old one stays timed with its old wires, so every check of
# limits names the scenes; a name reaches the latest scene.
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

# Worst setup and hold over the scenes at each changed pin, before: paths
# to a register's pin, or through a gate's pin where the change was mended
# inside a cone.
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach entry $::eco_changed {
        lassign $entry name pin
        set inst [find_inst $name]
        if {$inst eq "NULL"} { error "metal: endpoint $name is not in the layout" }
        set way [expr {[$inst findITerm CLK] eq "NULL" ? "-through" : "-to"}]
        set setup inf
        set hold  inf
        foreach scene [timer_scenes] {
            foreach path [find_timing_paths -path_delay max -scenes $scene $way [get_pins [$inst getName]/$pin]] {
                set setup [expr {min($setup, [get_property $path slack])}]
            }
            foreach path [find_timing_paths -path_delay min -scenes $scene $way [get_pins [$inst getName]/$pin]] {
                set hold [expr {min($hold, [get_property $path slack])}]
            }
        }
        dict set slacks [$inst getName]/$pin [list $setup $hold]
    }
    return $slacks
}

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

set endpoints_before [endpoint_slacks]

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

# the pins of the leaves of a register's clock tree
proc clock_leaves {ref} {
    set points {}
    foreach copy [buffered_copies [tree_root [driver_net $ref]]] {
        if {[loads_on $copy CLK] == 0} continue
        foreach iterm [$copy getITerms] { lappend points [centre_of [$iterm getInst]] }
    }
    return $points
}

# Under the release rules a new register may take only a spare flop within
# clock_reach of a leaf of its own clock tree: a leaf that reaches farther
# for one more sink misses the clock slew limit of 150 ps at the typical
# corner.
set clock_reach [expr {round(120.0 * $dbu)}]
set confined [dict create]
if {$metal_rules eq "release"} {
    foreach entry $eco_registers {
        lassign $entry name master pins
        set leaves [clock_leaves [dict get $pins CLK]]
        set allowed [dict create]
        foreach inst [dict get $spares [spare_master $master]] {
            lassign [centre_of $inst] sx sy
            foreach point $leaves {
                if {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy) <= $clock_reach} {
                    dict set allowed [$inst getName] 1
                    break
                }
            }
        }
        if {![dict size $allowed]} { error "metal: no spare flop within [microns $clock_reach] um of a clock leaf of $name" }
        dict set confined $name $allowed
        puts "metal: $name may take [dict size $allowed] spare flops near its clock leaves"
    }
}
# and no two new registers in one island, whose single buffer a long
# output of each would need
proc allowed_for {name inst} {
    if {![dict exists $::confined $name]} { return 1 }
    if {![dict exists [dict get $::confined $name] [$inst getName]]} { return 0 }
    set island [island_of $inst]
    dict for {other allowed} $::confined {
        if {$other ne $name && [dict exists $::chosen $other] && [island_of [dict get $::chosen $other]] eq $island} { return 0 }
    }
    return 1
}

# Each cell takes the nearest free spare of its master to its place, the
# cells with most pull first; a second pass places each again from its
# anchors and the spares that its neighbours took.
proc nearest_spare {master x y {name ""}} {
    set best ""
    set best_distance inf
    foreach inst [dict get $::spares $master] {
        if {[dict exists $::taken [$inst getName]] || ![allowed_for $name $inst]} continue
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

# registers with the fewest spare flops allowed go first
proc allowed_count {name} {
    expr {[dict exists $::confined $name] ? [dict size [dict get $::confined $name]] : 1000000}
}
set order [lsort -command {apply {{a b} { expr {[allowed_count $a] - [allowed_count $b]} }}} $order]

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
        set inst [nearest_spare [spare_master $master] $x $y $name]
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
    weight_of $iterm [drive_weight $master]
}

# Under the release rules the weight follows the driver's strength more
# steeply: a weak existing gate that the change loads misses the slew limit
# at ss within about 200 um, while a spare buffer drives a millimetre.
proc drive_weight {master} {
    if {$::metal_rules eq "probe"} { return [expr {[regexp {_([12])$} $master] ? 4 : 1}] }
    if {[regexp {_([01])$} $master]} { return 16 }
    if {[regexp {_2$} $master]} { return 8 }
    return 1
}

# Under the release rules a new register is also pulled to the leaves of
# its own clock tree, at four times the weight of a weak driver.
set sources [dict create]
dict for {name cell} $cells {
    lassign $cell master pins
    foreach {pin ref} $pins {
        if {$pin eq "CLK" && $metal_rules eq "release"} {
            dict lappend sources $name [list 64 [clock_leaves $ref]]
            continue
        }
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
set new_drivers [dict create]
set net_sources [dict create]
dict for {name cell} $cells {
    lassign $cell master pins
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new" && $pin in {X Y Q}} {
            dict set new_drivers [lindex $ref 1] [spare_master $master]
            dict set net_sources [lindex $ref 1] $name
        }
    }
}
# A new register's output is left at a light weight: its island's buffer
# drives a long net, and the register belongs near its clock leaves.
dict for {net names} $members {
    set weight 2
    if {$metal_rules eq "release" && [dict exists $new_drivers $net]} {
        set master [dict get $new_drivers $net]
        set weight [expr {[regexp {__sdf} $master] ? 4 : [drive_weight $master]}]
    }
    dict set new_nets $net [list $names {} $weight]
}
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

# Under the release rules a weak driver's wire beyond weak_reach also costs
# fifty times its excess, since it would miss the slew limit at ss and the
# islands near a crowded region have few buffers to spare.
set weak_reach [expr {round(120.0 * $dbu)}]
proc overreach {weight length} {
    if {$::metal_rules eq "probe" || $weight < 8 || $length <= $::weak_reach} { return 0 }
    expr {50 * ($length - $::weak_reach)}
}

# Each island has one buffer, so under the release rules a second long
# net driven from one island's cells costs as much as a net far beyond
# reach: it would be left without a buffer near its driver.
set long_net [expr {round(300.0 * $dbu)}]
proc estimated_length {} {
    set total 0
    set long [dict create]
    dict for {net entry} $::new_nets {
        lassign $entry names fixed weight
        set points $fixed
        foreach name $names { lappend points [centre_of [dict get $::chosen $name]] }
        if {[llength $points] > 1} {
            set spread [spread_of $points]
            set total [expr {$total + $weight * $spread + [overreach $weight $spread]}]
            if {$spread > $::long_net && [dict exists $::net_sources $net]} {
                dict incr long [island_of [dict get $::chosen [dict get $::net_sources $net]]]
            }
        }
    }
    if {$::metal_rules eq "release"} {
        dict for {island count} $long {
            if {$count > 1} { set total [expr {$total + 50 * ($count - 1) * $::long_net}] }
        }
    }
    dict for {name lists} $::sources {
        lassign [centre_of [dict get $::chosen $name]] x y
        foreach entry $lists {
            lassign $entry weight points
            set best inf
            foreach point $points {
                set best [expr {min($best, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
            }
            set total [expr {$total + $weight * $best + [overreach $weight $best]}]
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
            if {$inst eq $here || ![allowed_for $name $inst]} continue
            lassign [centre_of $inst] sx sy
            if {abs($sx - $hx) + abs($sy - $hy) > $reach} continue
            set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
            if {$other ne "" && ([dict exists $confined $other] || ![allowed_for $other $here])} continue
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
# clock comes from the nearest leaf of its own clock tree. For the probe its
# reset comes from the nearest net of the reset tree that resets registers
# of the same module, and its SCD and SCE stay tied low, so it is in no scan
# chain. Under the release rules the reset comes from the nearest leaf of
# the reset tree, never from the tree's root net, which is the output of the
# reset synchronizer's scan bypass mux and whose shift-mode recovery is the
# shortest, and the register is stitched into a chain below.
proc tree_leaf {ref pin x y prefix {skip_root 0}} {
    set root [tree_root [driver_net $ref]]
    set copies [buffered_copies $root]
    set best ""
    set best_distance inf
    foreach copy $copies {
        if {$skip_root && $copy eq $root} continue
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
        } elseif {$pin eq "RESET_B" && $::metal_rules eq "release"} {
            set net [tree_leaf $ref RESET_B $x $y "" 1]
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

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------

# Under the release rules each new register takes its scan enable from
# the nearest leaf of the scan enable tree and joins the nearest chain of
# its own clock domain: the link from one flop's Q to its neighbour's SCD
# is broken and the register put between them. A link that leaves the
# first stage of a synchronizer is never broken. The chain table of release
# 1.3 is written again with the new lengths, for every scan check.

# the next SCD pin or scan-out gate after a net, through the buffers and
# inverter pairs that repair may have put on a chain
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

# a flop's chain, from the scan-out gate at the chain's end
proc chain_of {inst} {
    for {set steps 0} {$steps < 5000} {incr steps} {
        if {[string match u_scan_out_gate* [$inst getName]]} break
        set iterm [next_link [[$inst findITerm Q] getNet]]
        if {$iterm eq ""} { error "metal: the chain after [$inst getName] reaches no scan output" }
        set inst [$iterm getInst]
    }
    if {![regexp {u_scan_out_gate\\?\[(\d+)\\?\]} [$inst getName] -> chain]} { error "metal: no chain number in [$inst getName]" }
    return $chain
}

set flop_rows {}
if {$::metal_rules eq "release"} {
    set links {}
    foreach inst [$block getInsts] {
        if {![regexp {__sdf} [[$inst getMaster] getName]] || [spare_cell $inst] || [sync_first_stage $inst]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "SCD" || ![is_load $iterm]} continue
            lappend links [list $inst $iterm [clock_domain [$inst findITerm CLK]]]
        }
    }
    puts "metal: [llength $links] direct links between chain neighbours"

    set chain_growth [dict create]
    foreach entry $eco_registers {
        set name [lindex $entry 0]
        set inst [dict get $chosen $name]
        lassign [centre_of $inst] x y
        set enable [tree_leaf {port scan_en} SCE $x $y ""]
        set sce [$inst findITerm SCE]
        detach $sce
        attach $sce $enable

        set domain [clock_domain [$inst findITerm CLK]]
        if {$domain eq ""} { error "metal: $name has no clock domain at [[[$inst findITerm CLK] getNet] getName]" }
        set best ""
        set best_distance inf
        foreach link $links {
            lassign $link previous next link_domain
            if {$link_domain ne $domain} continue
            lassign [centre_of $previous] px py
            lassign [centre_of [$next getInst]] nx ny
            set distance [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} { set best $link; set best_distance $distance }
        }
        if {$best eq ""} { error "metal: no chain link of domain $domain for $name" }
        lassign $best previous next
        set links [lsearch -all -inline -not -exact $links $best]
        set scd [$inst findITerm SCD]
        detach $scd
        attach $scd [[$previous findITerm Q] getNet]
        detach $next
        attach $next [[$inst findITerm Q] getNet]
        lappend links [list $previous $scd $domain] [list $inst $next $domain]

        set chain [chain_of $inst]
        dict incr chain_growth $chain
        lappend flop_rows [list $name [$inst getName] $domain $chain [plain_name $previous] [plain_name [$next getInst]] \
            [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm RESET_B] getNet] getName] [$enable getName]]
        puts [format "metal: %s on %s joins chain %d (%s) between %s and %s, %.1f um of links" $name [$inst getName] \
            $chain $domain [plain_name $previous] [plain_name [$next getInst]] [microns $best_distance]]
    }

    set channel [open build/flow/scan/chains.txt]
    set table [split [string trimright [read $channel]] \n]
    close $channel
    set out [open $final_dir/chains.txt w]
    foreach line $table {
        set number [lindex $line 0]
        if {[string is integer -strict $number] && [dict exists $chain_growth $number]} {
            set line [format "%-5d %-6s %6d  %-50s %s" $number [lindex $line 1] \
                [expr {[lindex $line 2] + [dict get $chain_growth $number]}] [lindex $line 3] [lindex $line 4]]
        }
        puts $out $line
    }
    close $out
    dict for {number growth} $chain_growth { puts "metal: chain $number grows by $growth flops" }
}

# ------------------------------------------------------------------------------
#  Repeaters
# ------------------------------------------------------------------------------

# Under the release rules every net of the change whose wire would overload
# its driver at ss takes a chain of free spares, planned by
# metal/repeaters.py over the whole change at once: buffers, inverters,
# delay cells and logic gates held as inverters or buffers by their own
# island's ties, each stage within the reach of the master that drives it.
# The plan before the first route is the change's count of repeaters, and a
# net that no chain of free spares serves stops the stage. Nets that still
# miss after a route are planned again, with a tighter margin.
set repeat_count  0
set repeat_chains {}
set refused       {}
set base_ff       [dict create]
set wire_ff_per_um 0.19
set repeat_margin  0.85
set near_um        40.0

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc um_place {inst} {
    lassign [centre_of $inst] x y
    list [format %.2f [microns $x]] [format %.2f [microns $y]]
}

# nearest island to a point, as the region of a net
set island_places {}
foreach inst [$block getInsts] {
    if {[spare_cell $inst] && [string match *_tie0 [$inst getName]]} {
        lappend island_places [list [island_of $inst] {*}[centre_of $inst]]
    }
}
proc region_of {inst} {
    lassign [centre_of $inst] x y
    set best ""
    set best_distance inf
    foreach entry $::island_places {
        lassign $entry island ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} { set best $island; set best_distance $distance }
    }
    return $best
}

# Loads that a chain may carry: every data load of a spare driver, and the
# change's data loads of an existing driver. Clock, reset and scan enable
# pins stay on their trees.
proc movable_load {iterm spare_driver} {
    if {![is_load $iterm]} { return 0 }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} { return 0 }
    expr {$spare_driver || [dict exists $::taken [[$iterm getInst] getName]]}
}

# Capacitance that stays on an existing driver: its routed wire before the
# change and its own loads, kept from the first plan, before any net is
# routed again.
proc keep_base {net} {
    if {[dict exists $::base_ff [$net getName]]} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $::taken [[$driver getInst] getName]]} return
    dict set ::base_ff [$net getName] [expr {[microns [wire_length $net]] * $::wire_ff_per_um}]
}

proc net_entry {net} {
    set driver [$net getFirstOutput]
    set source [$driver getInst]
    set spare_driver [dict exists $::taken [$source getName]]
    set loads {}
    set movable 0
    foreach iterm [$net getITerms] {
        if {![is_load $iterm]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set move [movable_load $iterm $spare_driver]
        incr movable $move
        lassign [um_place $inst] x y
        lappend loads [format {{"inst": %s, "master": %s, "pin": %s, "x": %s, "y": %s, "movable": %s, "scan": %s}} \
            [json_string [$inst getName]] [json_string [[$inst getMaster] getName]] [json_string $pin] $x $y \
            [expr {$move ? "true" : "false"}] [expr {$pin eq "SCD" ? "true" : "false"}]]
        lappend ::load_iterms([$net getName]) $iterm
    }
    if {!$movable} { return "" }
    lassign [um_place $source] x y
    set base ""
    if {!$spare_driver && [dict exists $::base_ff [$net getName]]} {
        set base [format {, "base_ff": %.2f} [dict get $::base_ff [$net getName]]]
    }
    format {{"name": %s, "region": %s, "driver": {"name": %s, "master": %s, "pin": %s, "x": %s, "y": %s, "spare": %s%s}, "loads": [%s]}} \
        [json_string [$net getName]] [json_string [region_of $source]] [json_string [$source getName]] \
        [json_string [[$source getMaster] getName]] [json_string [[$driver getMTerm] getName]] $x $y \
        [expr {$spare_driver ? "true" : "false"}] $base [join $loads {, }]
}

# the free spares that may repeat a net, and the setup of the plan
proc plan_setup {nets file margin} {
    array unset ::load_iterms
    set entries {}
    foreach net $nets {
        set entry [net_entry $net]
        if {$entry ne ""} { lappend entries $entry }
    }
    set spares {}
    foreach function {buf0 inv0 dly0 nand0 nor0 xor0 aoi0 oai0} {
        set master [function_master $function]
        if {![dict exists $::spares $master]} continue
        foreach inst [dict get $::spares $master] {
            if {[dict exists $::taken [$inst getName]]} continue
            lassign [um_place $inst] x y
            lappend spares [format {{"name": %s, "function": %s, "master": %s, "island": %s, "x": %s, "y": %s}} \
                [json_string [$inst getName]] [json_string $function] [json_string $master] [json_string [island_of $inst]] $x $y]
        }
    }
    set channel [open $file w]
    puts $channel [format {{"wire_ff_per_um": %s, "margin": %s, "near_um": %s, "barred": [%s], "spares": [%s], "nets": [%s]}} \
        $::wire_ff_per_um $margin $::near_um [join [lmap name $::refused { json_string $name }] {, }] \
        [join $spares ",\n"] [join $entries ",\n"]]
    close $channel
    return [llength $entries]
}

proc run_planner {setup plan {table ""} {extra {}}} {
    set command [list python3 metal/repeaters.py $setup $::cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $plan {*}$extra]
    if {$table ne ""} { lappend command --table $table }
    set failed [catch { exec {*}$command 2>@1 } text]
    foreach line [split $text \n] { puts "metal: $line" }
    return [expr {!$failed}]
}

# the tie net of an island at a value: the LO output's net, or a net made
# for the HI output of the tie that feeds the spare's row
proc tie_net {inst value} {
    set function [lindex [split [$inst getName] _] 2]
    set tie_function ""
    foreach {name master tie} [concat {*}$::spare_rows $::spare_register_extra] {
        if {$name eq $function} { set tie_function $tie }
    }
    set tie [$::block findInst [island_of $inst]_$tie_function]
    if {$tie eq "NULL"} { error "metal: no tie cell [island_of $inst]_$tie_function for [$inst getName]" }
    if {$value eq "LO"} { return [[$tie findITerm LO] getNet] }
    set output [$tie findITerm HI]
    if {[$output getNet] ne "NULL"} { return [$output getNet] }
    set net [odb::dbNet_create $::block [island_of $inst]_${tie_function}_high]
    attach $output $net
    return $net
}

# One chain of the plan: each stage's driven pin leaves its tie for the net
# before it, HI side pins move to the tie's HI output, and the loads that
# the plan moves hang on the last stage's output.
proc apply_chain {chain} {
    set name [dict get $chain net]
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal: planned net $name is not in the layout" }
    set iterms $::load_iterms($name)
    set source [[$net getFirstOutput] getInst]
    set previous $net
    set from [centre_of $source]
    set stages {}
    foreach stage [dict get $chain stages] {
        set inst [$::block findInst [dict get $stage spare]]
        if {$inst eq "NULL" || [dict exists $::taken [$inst getName]]} { error "metal: planned spare [dict get $stage spare] is not free" }
        dict set ::taken [$inst getName] $name
        set tied {}
        dict for {pin value} [dict get $stage ties] {
            if {$value eq "HI"} {
                set iterm [$inst findITerm $pin]
                detach $iterm
                attach $iterm [tie_net $inst HI]
            }
            lappend tied $pin=$value
        }
        set input [$inst findITerm [dict get $stage input]]
        set output [$inst findITerm [dict get $stage output]]
        detach $input
        attach $input $previous
        set next [odb::dbNet_create $::block metal_repeat_[incr ::repeat_count]]
        attach $output $next
        lassign [centre_of $inst] x y
        set distance [microns [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]]
        set function [dict get $stage function]
        lappend ::used [list $function [island_of $inst] [$inst getName] "repeater of $name" $distance \
            [expr {[llength $tied] ? [join $tied ,] : "-"}]]
        lappend stages [$inst getName]
        set previous $next
        set from [list $x $y]
    }
    foreach index [dict get $chain moved] {
        set iterm [lindex $iterms $index]
        detach $iterm
        attach $iterm $previous
    }
    lappend ::repeat_chains [list $name $stages [lmap index [dict get $chain moved] { lindex $iterms $index }]]
    puts [format "metal: %s repeated by %s, %d loads moved, %.0f um planned" $name [join $stages { -> }] \
        [llength [dict get $chain moved]] [dict get $chain wire_um]]
}

proc apply_plan {file} {
    set channel [open $file]
    set chains [split [string trim [read $channel]] \n]
    close $channel
    foreach chain $chains { apply_chain $chain }
    llength $chains
}

# A chain whose worst setup slack at ss through any stage falls under
# repeat_setup is taken out again: its loads go back to the net, each
# stage's pins back to their ties, and its spares are barred from the next
# plan. METAL_REPEAT_SETUP overrides the bar.
set repeat_setup 0.2
if {[info exists ::env(METAL_REPEAT_SETUP)]} { set repeat_setup $::env(METAL_REPEAT_SETUP) }
if {![string is double -strict $repeat_setup]} { error "metal: METAL_REPEAT_SETUP is not a number: $repeat_setup" }
proc stage_setup {inst} {
    set output [lindex [lmap iterm [[$::block findInst $inst] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    set slack inf
    foreach scene [timer_scenes] {
        if {![string match *ss_* $scene]} continue
        foreach path [find_timing_paths -path_delay max -scenes $scene -through [get_pins $inst/[[$output getMTerm] getName]]] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

proc drop_net {net} {
    dict unset ::touched [$net getName]
    dict unset ::pending [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
}

proc undo_chain {entry} {
    lassign $entry name stages moved
    set net [$::block findNet $name]
    foreach iterm $moved { detach $iterm; attach $iterm $net }
    foreach inst_name $stages {
        set inst [$::block findInst $inst_name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set old [$iterm getNet]
            detach $iterm
            if {[is_load $iterm]} { attach $iterm [tie_net $inst LO] }
            if {$old ne "NULL" && [string match metal_repeat_* [$old getName]] && [llength [$old getITerms]] == 0} {
                drop_net $old
            }
        }
        dict unset ::taken $inst_name
        set ::used [lsearch -all -inline -not -index 2 $::used $inst_name]
        foreach tie [list [island_of $inst]_tie0 [island_of $inst]_tie1] {
            set output [[$::block findInst $tie] findITerm HI]
            set high [$output getNet]
            if {$high ne "NULL" && [llength [$high getITerms]] == 1} {
                detach $output
                drop_net $high
            }
        }
        lappend ::refused $inst_name
    }
}

proc slow_chains {} {
    set slow {}
    foreach entry $::repeat_chains {
        lassign $entry name stages moved
        set worst inf
        foreach inst $stages { set worst [expr {min($worst, [stage_setup $inst])}] }
        if {$worst < $::repeat_setup} {
            puts [format "metal: %s refused on %s: setup %+.3f ns at ss through it, under %+.3f ns" \
                [join $stages { -> }] $name $worst $::repeat_setup]
            lappend slow $entry
        }
    }
    return $slow
}

if {$metal_rules eq "release"} {
    set planned {}
    dict for {name net} $touched {
        if {[$net getFirstOutput] eq "NULL" || [string match spare_i*_tie* $name]} continue
        keep_base $net
        lappend planned $net
    }
    set count [plan_setup $planned $metal_dir/count_setup.json $repeat_margin]
    puts "metal: $count nets of the change counted for repeaters"
    if {![run_planner $metal_dir/count_setup.json $metal_dir/count_plan.tcl $metal_dir/repeater_count.tsv]} {
        error "metal: the count of repeaters is short: a net of the change has no chain of free spares; see $metal_dir/repeater_count.tsv"
    }
    if {[info exists ::env(METAL_COUNT_ONLY)]} {
        puts "metal: count written to $metal_dir/repeater_count.tsv; the stage stops here"
        exit 0
    }
    puts "metal: [apply_plan $metal_dir/count_plan.tcl] nets repeated before the first route"
}

# A spare in use is half connected if a pin is still on a tie, except the
# side pins that a repeater gate names, which must sit on its own island's
# tie at the value named.
foreach entry $used {
    set inst [$block findInst [lindex $entry 2]]
    set tied [dict create]
    if {[llength $entry] > 5 && [lindex $entry 5] ne "-"} {
        foreach side [split [lindex $entry 5] ,] { dict set tied {*}[split $side =] }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $tied $pin]} {
            if {$net ne [tie_net $inst [dict get $tied $pin]]} {
                error "metal: [$inst getName]/$pin is not on its island's [dict get $tied $pin] tie"
            }
            continue
        }
        if {$net eq "NULL" || ($::metal_rules eq "probe" && $pin in {SCD SCE})} continue
        if {[string match spare_i*_tie* [$net getName]]} { error "metal: [$inst getName]/$pin is still tied" }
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
    if {$::metal_rules eq "release"} {
        # the router's own antenna cure may put diodes over fill: bridges alone
        detailed_route -output_drc $::metal_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 \
            -bridge_antennas
    } else {
        detailed_route -output_drc $::metal_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    }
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
    with_output_to_variable text { report_check_types -scenes [timer_scenes] -max_slew -max_capacitance -violators }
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
report_check_types -scenes [timer_scenes] -max_slew -max_capacitance -violators > $metal_dir/electrical_first.rpt

# chains refused for setup are taken out and their nets routed again
proc refuse_and_reroute {} {
    if {$::metal_rules ne "release"} return
    set slow [slow_chains]
    if {![llength $slow]} return
    global_route -start_incremental
    foreach entry $slow {
        undo_chain $entry
        set ::repeat_chains [lsearch -all -inline -not -exact $::repeat_chains $entry]
    }
    reroute
    repair_antennas_with_spares
    retime
}
refuse_and_reroute
set misses [limit_misses]
puts "metal: [dict size $misses] nets miss a slew or load limit after the first route"
for {set round 1} {[dict size $misses] > 0 && $round <= 3} {incr round} {
    set own [dict filter $misses script {name net} { dict exists $touched $name }]
    if {[dict size $own] < [dict size $misses]} {
        error "metal: [expr {[dict size $misses] - [dict size $own]}] nets that the change did not touch miss a slew or load limit"
    }
    global_route -start_incremental
    if {$::metal_rules eq "release"} {
        set margin [expr {$repeat_margin * pow(0.8, $round)}]
        plan_setup [dict values $own] $metal_dir/round${round}_setup.json $margin
        run_planner $metal_dir/round${round}_setup.json $metal_dir/round${round}_plan.tcl "" --all-nets
        apply_plan $metal_dir/round${round}_plan.tcl
    } else {
        dict for {name net} $own { buffer_net $net }
    }
    reroute
    repair_antennas_with_spares
    retime
    refuse_and_reroute
    set misses [limit_misses]
    puts "metal: [dict size $misses] nets miss a slew or load limit after repeater round $round"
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

# data pins on touched nets, and under the release rules scan data pins
# and the reset pins of spares in use; free spares left out
proc touched_data_pins {} {
    set pins {}
    dict for {name net} $::touched {
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni [repaired_pins] || ![is_load $iterm]} continue
            set inst [$iterm getInst]
            if {[spare_cell $inst] && ![dict exists $::taken [$inst getName]]} continue
            if {$pin eq "RESET_B" && ![spare_cell $inst]} continue
            lappend pins [$inst getName]/$pin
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
    set cut   [string last / $name]
    set inst  [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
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

# Only data pins, and under the release rules scan data pins and the reset
# pins of spares in use, take a delay cell; any other endpoint under the
# margin stays a miss. Setup at
# each repaired endpoint is kept from before its first delay cell, for the
# report.
proc data_pin {name} {
    set cut [string last / $name]
    if {$cut < 0} { return 0 }
    set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    set pin [string range $name [expr {$cut + 1}] end]
    expr {$pin in [repaired_pins] && ($pin ne "RESET_B" || [spare_cell $inst])}
}

# the probe's rules repair data pins alone
proc repaired_pins {} {
    expr {$::metal_rules eq "release" ? {D SCD RESET_B} : {D}}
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
set limits [dict size [limit_misses]]
puts "metal: after  $limits nets miss a slew or load limit"

set patch_pins [spare_outputs]
foreach scene [timer_scenes] {
    set setup [sta::worst_slack -max -scene $scene]
    report_checks -path_delay max -scenes $scene -through [get_pins $patch_pins] -group_path_count 3 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $metal_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -through [get_pins $patch_pins] -group_path_count 3 \
        -format full_clock_expanded -digits 3 > $metal_dir/hold_$scene.rpt
}
report_check_types -scenes [timer_scenes] -max_slew -max_capacitance -max_fanout -violators > $metal_dir/electrical.rpt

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

# each changed endpoint's worst setup and hold over the scenes, before and
# after the change
dict for {pin after} [endpoint_slacks] {
    lassign [dict get $endpoints_before $pin] setup_before hold_before
    lassign $after setup_after hold_after
    puts [format "metal: endpoint %s setup %+.3f -> %+.3f ns, hold %+.3f -> %+.3f ns" \
        $pin $setup_before $setup_after $hold_before $hold_after]
}

# Each new register's reset pin is judged for recovery and removal, and its
# data and scan data pins for hold, in every scene; the table goes to the
# run record. A reset pin without a recovery check would be untimed.
proc worst_to {pin delay scene} {
    set slack inf
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins $pin]] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

set untimed 0
set channel [open $metal_dir/new_registers.txt w]
puts $channel [format "%-22s %-16s %-8s %-6s %9s %9s %9s %9s" register spare mode corner recovery removal hold_d hold_scd]
foreach entry $eco_registers {
    set name [lindex $entry 0]
    set inst [[dict get $chosen $name] getName]
    foreach mode $timer_modes {
        foreach {corner rules} $timer_corners {
            set scene ${mode}_$corner
            set recovery [worst_to $inst/RESET_B max $scene]
            set removal  [worst_to $inst/RESET_B min $scene]
            set hold_d   [worst_to $inst/D min $scene]
            set hold_scd [expr {$::metal_rules eq "release" ? [worst_to $inst/SCD min $scene] : "tied"}]
            if {$recovery == inf || $removal == inf} { incr untimed }
            if {$hold_scd ne "tied"} { set hold_scd [format %+.3f $hold_scd] }
            set line [format "%-22s %-16s %-8s %-6s %9s %9s %9s %9s" $name $inst $mode [lindex [split $corner _] 0] \
                [format %+.3f $recovery] [format %+.3f $removal] [format %+.3f $hold_d] $hold_scd]
            puts $channel $line
            puts "metal: register $line"
        }
    }
}
close $channel
if {$untimed} { puts "metal: $untimed register scenes have no recovery or removal check on RESET_B" }

set channel [open $metal_dir/new_flops.txt w]
puts $channel [format "%-22s %-16s %-6s %5s  %-40s %-40s %-28s %-28s %s" register spare domain chain after before clock reset scan_enable]
foreach row $flop_rows {
    puts $channel [format "%-22s %-16s %-6s %5s  %-40s %-40s %-28s %-28s %s" {*}$row]
}
close $channel

# spares in use, for the spare check and the table of free spares
set channel [open $final_dir/spares_used.tsv w]
puts $channel "# spares in use after the metal-only stage, written by spare/metal.tcl"
puts $channel [join {function island instance use distance_um tied} \t]
foreach entry [lsort -index 2 $used] {
    lassign $entry function island inst name distance tied
    if {$tied eq ""} { set tied - }
    puts $channel [join [list $function $island $inst $name [format %.1f $distance] $tied] \t]
}
close $channel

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
if {$untimed} { incr misses }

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

# Under the probe's rules a miss stops the stage. Under the release rules
# the database stands, for sign-off and a look at the paths, and the
# verdict goes to a file of its own that make metal-stage-check reads; a
# change of the base layers has stopped the stage above in either case.
set faults {}
if {[dict size $short]} {
    lappend faults [format "%d endpoints of the change stay under the hold margin of %.3f ns after %d rounds of spare delay cells: %s" \
        [dict size $short] $hold_margin $hold_rounds [join [dict keys $short] {, }]]
}
if {$setup_short} { lappend faults "spare delay cells leave setup under zero at $setup_short endpoints" }
if {$misses} { lappend faults "the changed layout misses timing or slew and load limits ($limits nets over a slew or load limit)" }
if {$metal_rules eq "release"} {
    set channel [open $metal_dir/verdict.txt w]
    puts $channel [expr {[llength $faults] ? "FAIL [join $faults {; }]" : "PASS"}]
    close $channel
    puts "metal: verdict [expr {[llength $faults] ? "FAIL [join $faults {; }]" : "PASS"}]"
} elseif {[llength $faults]} {
    error "metal: [join $faults {; }]; see $metal_dir"
}
