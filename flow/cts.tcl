# ==============================================================================
#  cts.tcl : pcr clock trees, skew schedule and timing repair
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/modes.tcl

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# The tree is built and balanced at the slow corner alone; the fast one
# joins for the repair.
read_libraries
read_db build/flow/place/pcr.odb
read_mode func $func_sdc slow
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__dl*
                             */sky130_fd_sc_hd__sdl* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*}]
# conb_1, o21ai_0 and and2_0 break npc.2 beside some cells (o21ai_0 and
# o21ai_1 beside and2_0 were seen in the GDS), so each keeps a site free on
# both sides.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# Every switching port meets a buffer of its own, which sign-off asks for.
buffer_ports -inputs -outputs
detailed_placement

# ------------------------------------------------------------------------------
#  Groups and pins
# ------------------------------------------------------------------------------

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [centre_of [$iterm getInst]] x y }
    list [microns $x] [microns $y]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# k-means on {name x y} items by Manhattan distance, seeded along x;
# returns {{x y} {names}} for each group that is not empty
proc cluster {items count} {
    set sorted [lsort -real -index 1 $items]
    set centres [lmap k [lsearch -all [lrepeat $count 0] 0] {
        lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 1 2
    }]
    for {set round 0} {$round < 40} {incr round} {
        set members [lrepeat [llength $centres] {}]
        foreach item $items {
            lassign $item name x y
            set best 0
            set least Inf
            foreach centre $centres k [lsearch -all $centres *] {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $least} { set least $distance; set best $k }
            }
            lset members $best [linsert [lindex $members $best] end $item]
        }
        set members [lsearch -all -inline -not -exact $members {}]
        set moved [lmap group $members { mean_point [lmap item $group { lrange $item 1 2 }] }]
        if {$moved eq $centres} break
        set centres $moved
    }
    lmap group $members centre $centres { list $centre [lmap item $group { lindex $item 0 }] }
}

# {name x y} items cut along the longer side of their box into count groups
# of nearly equal size
proc cut {items count} {
    if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set split [expr {round([llength $items] * double($first) / $count)}]
    concat [cut [lrange $sorted 0 [expr {$split - 1}]] $first] \
           [cut [lrange $sorted $split end] [expr {$count - $first}]]
}

# half perimeter of the box around items
proc span_of {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Groups of at most size items, each cut again until its box spans at most
# reach; sparse sinks, such as the window unit's address registers beside
# the four history macros, would otherwise share one long net. Returns
# {{x y} {names}} for each group.
proc groups_of {items size reach} {
    set pending [cut $items [expr {int(ceil([llength $items] / double($size)))}]]
    set groups {}
    while {[llength $pending]} {
        set group [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[llength $group] > 1 && [span_of $group] > $reach} {
            lappend pending {*}[cut $group 2]
        } else {
            lappend groups [list [mean_point [lmap item $group { lrange $item 1 2 }]] [lmap item $group { lindex $item 0 }]]
        }
    }
    return $groups
}

proc iterm_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc sink_items {net {skip {}}} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $skip} continue
        list [iterm_name $iterm] {*}[pin_location $iterm]
    }
}

# one clock buffer of cell at each group's centre, driving that group's pins
proc insert_group_buffers {groups prefix {cell ""}} {
    if {$cell eq ""} { set cell $::clock_cell }
    set buffers {}
    foreach group $groups {
        lassign $group centre pins
        set name ${prefix}[llength $buffers]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
            -location $centre -buffer_name $name -net_name $name]
        lappend buffers [list "[get_full_name $buffer]/A" {*}$centre]
    }
    return $buffers
}

# leaf buffers over groups of sinks, and branch buffers over groups of leaves
proc insert_leaves_and_branches {sinks prefix} {
    set leaves [insert_group_buffers [groups_of $sinks $::leaf_sinks $::leaf_reach] ${prefix}_leaf $::leaf_cell]
    insert_group_buffers [groups_of $leaves $::branch_leaves $::branch_reach] ${prefix}_branch
}

# ------------------------------------------------------------------------------
#  core_clk structure
# ------------------------------------------------------------------------------

# The tree builder alone moves the mux to the middle of the die, copies it
# and builds a binary tree of nine levels and more, which misses the
# insertion target. Under branch nets of up to 300 sinks it still built two
# or three levels of its own, which put the latest sinks at 3.44 ns. The
# whole tree is therefore placed here, five buffer levels deep. The mux
# stays at the south gap beside the core_clk pin, and four trunk buffers
# beside it drive parallel trunks up the central gap to the centre. There
# they feed the clock gates and the splits of the free sinks. Gates and
# splits feed branch buffers, each at the centre of a group of leaf buffers,
# and each leaf buffer drives a group of sinks cut from the placement.
set clock_cell      sky130_fd_sc_hd__clkbuf_16
set leaf_cell       sky130_fd_sc_hd__clkbuf_16
set leaf_sinks      16
set leaf_reach      250.0
set branch_leaves   8
set branch_reach    600.0
set clock_gates     {u_window_clk_gate.u_gate u_fit_clk_gate.u_gate u_regs_clk_gate.u_gate}

set mux [$block findInst u_core_clk_mux.u_mux]
lassign [central_gap $block] gap_x0 gap_x1
lassign [central_channel $block] channel_y0 channel_y1
set core [$block getCoreArea]
set centre_x [expr {($gap_x0 + $gap_x1) / 2.0}]
set centre_y [expr {($channel_y0 + $channel_y1) / 2.0}]
set mux_y [microns [$core yMin]]
$mux setLocation [expr {round($centre_x * $dbu)}] [expr {round($mux_y * $dbu)}]
set root_net [output_net $mux]

# Splits sit halfway from their driver to their branches, with up to
# split_branches each. A gate that feeds several branches drives them
# through splits too, because the gate cell itself is too weak for the
# branch wires.
proc insert_splits {branches prefix origin} {
    lassign $origin origin_x origin_y
    set groups {}
    foreach group [groups_of $branches $::split_branches $::split_reach] {
        lassign $group centre pins
        lassign $centre x y
        set x [expr {$origin_x + $::split_pull * ($x - $origin_x)}]
        set y [expr {$origin_y + $::split_pull * ($y - $origin_y)}]
        lappend groups [list [list $x $y] $pins]
    }
    insert_group_buffers $groups $prefix
}

set split_branches 6
set split_reach    1200.0
set split_pull     0.5
set trunk_splits   3

# Each gate sits beside the mux at the south gap and drives a trunk buffer
# of its own, which runs up to the gate's splits. The gate so takes the
# place of a trunk buffer, and its weak output drives a short wire: at the
# centre the window unit's gate took 0.82 ns to drive its splits.
set spot 0
foreach name $clock_gates {
    set gate  [$block findInst $name]
    set sinks [sink_items [output_net $gate]]
    set branches [insert_leaves_and_branches $sinks $name]
    set splits {}
    if {[llength $branches] > 1} {
        set splits [insert_splits $branches ${name}_split [list $centre_x $centre_y]]
    }
    set x [expr {$centre_x + 12.0 * ($spot - 1)}]
    set y [expr {$mux_y + 20.0}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set loads [sink_items [output_net $gate]]
    set trunks [lmap group [cluster $loads [expr {int(ceil([llength $loads] / double($trunk_splits)))}]] {
        list [list $x [expr {$y + 6.0}]] [lindex $group 1]
    }]
    insert_group_buffers $trunks ${name}_trunk
    puts [format "clock: %-26s %5d sinks, %2d branches, %d splits" $name [llength $sinks] [llength $branches] [llength $splits]]
    incr spot
}

set sinks [sink_items $root_net $clock_gates]
set branches [insert_leaves_and_branches $sinks core_clk]
set splits [insert_splits $branches core_clk_split [list $centre_x $centre_y]]
puts [format "clock: %-26s %5d sinks, %2d branches, %d splits" core_clk [llength $sinks] [llength $branches] [llength $splits]]

# trunk buffers, each for one group of the centre's loads
set trunk_count 4
set centre_loads [sink_items $root_net $clock_gates]
set trunks {}
foreach group [cluster $centre_loads $trunk_count] {
    lassign $group centre pins
    lappend trunks [list [list $centre_x [expr {$mux_y + 10.0}]] $pins]
}
insert_group_buffers $trunks core_clk_trunk

detailed_placement

set built {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match core_clk_* $name] && ![string match *_clk_gate.u_gate* $name] && $inst ne $mux} continue
    $inst setPlacementStatus FIRM
    [output_net $inst] setSigType CLOCK
    lappend built $name
}
set_dont_touch [get_cells $built]

# ------------------------------------------------------------------------------
#  Trees
# ------------------------------------------------------------------------------

# evt_clk and cfg_clk get local trees at their muxes near their pins. Their
# leaves are kept smaller, because the event FIFO's rows are dense and
# clusters of 30 passed 150 ps of clock slew at the typical corner.
set local_nets [lmap name {u_evt_clk_mux.u_mux u_cfg_clk_mux.u_mux} { [output_net [$block findInst $name]] getName }]
clock_tree_synthesis -clk_nets $local_nets -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_size 16 -sink_clustering_max_diameter 120 -max_skew 0.2 -apply_ndr none \
    -no_gate_clones -no_tree_balance
detailed_placement

# ------------------------------------------------------------------------------
#  Balance
# ------------------------------------------------------------------------------

# sinks below a net, through the buffers of the tree
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {GATE SCE}} continue
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|clkdlybuf4s\d+|sdlclkp)_} [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks [output_net $inst]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# earliest and latest late arrival of the rising edge at the sinks below an instance
proc branch_latency {inst} {
    set times [lmap iterm [clock_sinks [output_net $inst]] {
        get_property [get_pins [iterm_name $iterm]] arrival_max_rise
    }]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Branches that come early are held back by clock delay cells at their
# inputs, so that every core_clk sink lies within balance_window of the
# latest one; a cell may overshoot by balance_overshoot, but never make its
# branch's own latest sink later than the latest of all. Delays are those of
# each cell at ss_100C_1v60 in front of a branch buffer.
set balance_window    0.20
set balance_overshoot 0.15
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.00
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.59
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.44
    sky130_fd_sc_hd__clkbuf_2        0.30
}
set branches [lmap name $built { if {![string match *_branch* $name]} continue; $block findInst $name }]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latencies [lmap branch $branches { branch_latency $branch }]
    set latest [tcl::mathfunc::max {*}[lmap pair $latencies { lindex $pair 1 }]]
    set padded 0
    foreach branch $branches pair $latencies {
        set need [expr {$latest - $balance_window - [lindex $pair 0]}]
        set room [expr {$latest - [lindex $pair 1]}]
        foreach {cell delay} $delay_cells {
            if {$delay > $need + $balance_overshoot || $delay > $room} continue
            set name [$branch getName]
            unset_dont_touch [get_cells $name]
            lassign [centre_of $branch] x y
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] \
                -location [list [microns $x] [expr {[microns $y] + 3.0}]] -buffer_name core_clk_pad -net_name core_clk_pad]
            set_dont_touch [get_cells [list $name [get_full_name $pad]]]
            incr padded
            break
        }
    }
    puts [format "clock: balance round %d, latest %.3f ns, %d branches padded" $round $latest $padded]
    if {!$padded} break
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[string match core_clk_pad* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
#  Shift mode
# ------------------------------------------------------------------------------

# buffers from a driver at from to the pins at to, count of them evenly
# spaced, the last beside the pins
proc insert_repeaters {pins from to count cell prefix} {
    set added {}
    for {set k $count} {$k >= 1} {incr k -1} {
        set share [expr {$k / ($count + 1.0)}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name $prefix -net_name $prefix]
        set pins [list "[get_full_name $buffer]/A"]
        lappend added [get_full_name $buffer]
    }
    return $added
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {sinks} {
    set times [lmap iterm $sinks { get_property [get_pins [iterm_name $iterm]] arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# In shift mode scan_clk passes all three muxes from its pin at the south
# gap. Its net gets clock repeaters of its own to each mux, in place of the
# buffers that placement repair put on it. Delay cells at the scan_clk
# input of each mux then bring every domain to the mean arrival of the
# latest one, so that the short evt_clk and cfg_clk trees do not capture
# far ahead of the core_clk tree. The functional clocks are not touched.
set repeater_reach 500.0
set clock_muxes    {u_core_clk_mux.u_mux u_evt_clk_mux.u_mux u_cfg_clk_mux.u_mux}
unset_dont_touch [get_cells $clock_muxes]

# The port buffer stays, as a clock buffer. The buffers and inverter pairs
# that placement repair put behind it go, and the mux inputs join the port
# buffer's net directly.
set port_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster $clock_cell]
set scan_root [output_net $port_buffer]
set stale {}
set mux_inputs {}
set nets [list $scan_root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend stale $inst
            lappend nets [output_net $inst]
        } else {
            lappend mux_inputs $iterm
        }
    }
}
foreach iterm $mux_inputs {
    $iterm disconnect
    $iterm connect $scan_root
}
foreach inst $stale {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
set scan_cells [list [$port_buffer getName]]
set pin_xy [port_location scan_clk]
foreach name $clock_muxes {
    lassign [centre_of [$block findInst $name]] x y
    set mux_xy [list [microns $x] [microns $y]]
    set reach [expr {abs([lindex $mux_xy 0] - [lindex $pin_xy 0]) + abs([lindex $mux_xy 1] - [lindex $pin_xy 1])}]
    lappend scan_cells {*}[insert_repeaters [list $name/A1] $pin_xy $mux_xy \
        [expr {int($reach / $repeater_reach)}] $clock_cell scan_clk_repeater]
}

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_propagated_clock [get_clocks scan_clk]
estimate_parasitics -placement
set arrivals [lmap name $clock_muxes { mean_arrival [clock_sinks [output_net [$block findInst $name]]] }]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach name $clock_muxes arrival $arrivals {
    set need [expr {$latest - $arrival}]
    lassign [centre_of [$block findInst $name]] x y
    set pads 0
    foreach {cell delay} $delay_cells {
        while {$delay <= $need + $balance_overshoot / 2} {
            set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A1] \
                -location [list [microns $x] [expr {[microns $y] + 3.0 * ($pads + 1)}]] \
                -buffer_name scan_clk_pad -net_name scan_clk_pad]
            lappend scan_cells [get_full_name $pad]
            set need [expr {$need - $delay}]
            incr pads
        }
    }
    puts [format "clock: %-22s scan_clk at %.3f ns, %d delay cells, %.3f ns left" $name $arrival $pads $need]
}
set_dont_touch [get_cells $scan_cells]
delete_clock [get_clocks scan_clk]
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
foreach name $scan_cells { [$block findInst $name] setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
#  Constant nets
# ------------------------------------------------------------------------------

# scan_mode runs from the south gap to all three muxes, and each scan_out
# gate drives its pin from where its chain ends. Case analysis holds both
# constant in each mode, so repair leaves them alone: they get repeaters,
# and every scan_out pin a buffer beside it.
set mode_net [[$block findBTerm scan_mode] getNet]
set pin_xy [port_location scan_mode]
foreach group [cluster [sink_items $mode_net] [expr {int(ceil([llength [$mode_net getITerms]] / 4.0))}]] {
    lassign $group group_xy pins
    set reach [expr {abs([lindex $group_xy 0] - [lindex $pin_xy 0]) + abs([lindex $group_xy 1] - [lindex $pin_xy 1])}]
    insert_repeaters $pins $pin_xy $group_xy [expr {int($reach / $repeater_reach) + 1}] sky130_fd_sc_hd__buf_4 scan_mode_repeater
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} continue
    set net [$bterm getNet]
    lassign [centre_of [[$net getFirstOutput] getInst]] x y
    set gate_xy [list [microns $x] [microns $y]]
    set pin_xy [port_location $name]
    set reach [expr {abs([lindex $gate_xy 0] - [lindex $pin_xy 0]) + abs([lindex $gate_xy 1] - [lindex $pin_xy 1])}]
    # the port buffer beside the pin, then repeaters back toward the gate
    set count [expr {int($reach / $repeater_reach)}]
    for {set k 0} {$k <= $count} {incr k} {
        set share [expr {1.0 - $k / ($count + 1.0)}]
        set location [list [expr {[lindex $gate_xy 0] + $share * ([lindex $pin_xy 0] - [lindex $gate_xy 0])}] \
                           [expr {[lindex $gate_xy 1] + $share * ([lindex $pin_xy 1] - [lindex $gate_xy 1])}]]
        insert_buffer -net [[[[$net getFirstOutput] getInst] findITerm X] getNet] -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location $location -buffer_name scan_out_repeater -net_name scan_out_repeater
    }
}

# scan_en reaches every scan flop and the clock gates' test enables. The
# buffers and inverters that placement repair gave it left nets of up to
# 900 um behind weak inverters, which saw up to 2.4 ns of slew after
# routing, and case analysis hides them from repair. They go, and the net
# gets a tree like the clock's: leaf buffers over groups of loads, branch
# buffers over groups of leaves and splits over groups of branches, all
# below the port buffer.
unset_dont_touch [get_cells $clock_gates]
set enable_root [[$block findBTerm scan_en] getNet]
set stale {}
set enable_loads {}
set nets [list [list $enable_root 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?buf_} $master]} {
            lappend stale $inst
            lappend nets [list [output_net $inst] $inverted]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            lappend stale $inst
            lappend nets [list [output_net $inst] [expr {!$inverted}]]
        } else {
            if {$inverted} { error "scan_en: [iterm_name $iterm] takes scan_en inverted" }
            lappend enable_loads $iterm
        }
    }
}
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $enable_root
}
foreach inst $stale {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

set loads [sink_items $enable_root]
set leaves [insert_group_buffers [groups_of $loads 24 300.0] scan_en_leaf sky130_fd_sc_hd__buf_4]
set branches [insert_group_buffers [groups_of $leaves 8 800.0] scan_en_branch sky130_fd_sc_hd__buf_8]
set splits [insert_group_buffers [groups_of $branches 6 1500.0] scan_en_split sky130_fd_sc_hd__buf_16]
insert_group_buffers [list [list [port_location scan_en] [lmap item $splits { lindex $item 0 }]]] scan_en_port sky130_fd_sc_hd__buf_16
# Case analysis holds scan_en constant in the functional mode, where repair
# would otherwise shrink these buffers to the smallest cell.
set_dont_touch [get_cells scan_en_*]
puts [format "scan_en: %d buffers and inverters removed; %d loads, %d leaves, %d branches, %d splits" \
    [llength $stale] [llength $loads] [llength $leaves] [llength $branches] [llength $splits]]
set_dont_touch [get_cells $clock_gates]

set_dont_touch [get_cells $clock_muxes]
detailed_placement

# ------------------------------------------------------------------------------
#  Skew schedule
# ------------------------------------------------------------------------------

# Each row of the schedule names a group of sinks by pin patterns and an
# early offset. Every sink of the group leaves its leaf net for the net above
# it whose arrival, with one buffer more, comes nearest to the group's mean
# arrival less the offset; the sinks on one such net share a new buffer.
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    $driver getInst
}

# A row without an offset is a candidate that no failing path needs: it is
# listed and measured by the clock check, and builds nothing here.
set channel [open flow/clock_schedule.tsv]
set rows {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign [split $line \t] group pattern offset
    if {$offset eq "none"} {
        puts "schedule: $group has no offset, nothing built"
        continue
    }
    lappend rows [list $pattern $offset]
}
close $channel
set buffer_delay 0.35
estimate_parasitics -placement
foreach row $rows {
    lassign $row pattern offset
    set pins [get_pins $pattern]
    if {![llength $pins]} { error "schedule: $pattern matches no pin" }
    set names [lmap pin $pins { get_full_name $pin }]
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $offset}]

    # for each pin, the net above its leaf whose arrival and one buffer
    # come nearest the target; one buffer for each such net
    set taps {}
    foreach name $names {
        set net [[$block findITerm $name] getNet]
        set best ""
        set least Inf
        while {[set inst [driver_inst $net]] ne "" && [regexp {__(clkbuf|clkdlybuf4s\d+|sdlclkp)_} [[$inst getMaster] getName]]} {
            set arrival [get_property [get_pins [iterm_name [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]]] arrival_max_rise]
            set gap [expr {abs($arrival + $buffer_delay - $target)}]
            if {$gap < $least} { set least $gap; set best [output_net $inst] }
            set net [[lindex [lmap term [$inst getITerms] { if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set term } else continue }] 0] getNet]
        }
        if {$best eq ""} { error "schedule: no tree net above $name" }
        dict lappend taps [$best getName] $name
    }
    dict for {tap_net group} $taps {
        foreach name $group {
            set iterm [$block findITerm $name]
            $iterm disconnect
            $iterm connect [$block findNet $tap_net]
        }
        lassign [mean_point [lmap name $group { pin_location [$block findITerm $name] }]] x y
        set tap [insert_buffer -buffer_cell $clock_cell -load_pins [get_pins $group] -location [list $x $y] \
            -buffer_name core_clk_offset -net_name core_clk_offset]
        set_dont_touch [get_cells [get_full_name $tap]]
    }
    puts [format "schedule: %-40s %3d sinks, %.3f ns early, %d taps" $pattern [llength $names] $offset [dict size $taps]]
}
if {[llength $rows]} { detailed_placement }

# Every cell and net of the clock networks stays as built: later repairs
# would otherwise cut the trunk wires with plain buffers.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend clock_cells [[$driver getInst] getName] }
}
set_dont_touch [get_cells [lsort -unique $clock_cells]]
set_dont_touch [get_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]]
puts "clock: [llength [lsort -unique $clock_cells]] cells drive clock nets"

# ------------------------------------------------------------------------------
#  Constraints on the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again now, with shift mode
# beside the functional one.
read_modes_on_tree
estimate_parasitics -placement
report_slack_by_clock build/flow/cts/slack_tree.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > build/flow/cts/setup_tree.rpt

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Slew and load first, the nets of scan_mode and scan_en included, which
# case analysis holds constant. Then setup at the slow corner and hold in
# both modes at both corners, with a margin for the routed wires. The
# finish of setup repair would change the tree, which is left as built.
set hold_margin 0.10
repair_design -case_ports -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins $block

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports build/flow/cts
report_slack_by_clock $reports/slack.rpt
set_mode shift
report_slack_by_clock $reports/slack_shift.rpt
set_mode func
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $reports/hold_$scene.rpt
}
report_clock_latency -digits 3 > $reports/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_utilization $block

write_db build/flow/cts/pcr.odb
write_def build/flow/cts/pcr.def
