# ==============================================================================
#  read_views.tcl : pcr hand-off views read back in a fresh session
# ==============================================================================

source flow/settings.tcl

# READ_STEP netlist reads the netlist with the kit's Liberty, one corner's
# SPEF and one mode's SDC; READ_STEP model reads the abstract LEF and one
# corner's timing model of one mode around a wrapper. The mode is
# READ_MODE, func unless given. The netlist step of a mode runs before its
# model step, which takes the reference latencies, registered inputs and
# port timing from it.
set step    $::env(READ_STEP)
set corner  $::env(READ_CORNER)
set mode    func
set handoff build/flow/handoff
set reports build/flow/readback
if {[info exists ::env(READ_MODE)]} { set mode $::env(READ_MODE) }
if {[info exists ::env(READ_DIR)]} { set handoff $::env(READ_DIR) }
if {[info exists ::env(READ_REPORTS)]} { set reports $::env(READ_REPORTS) }
if {$mode ni {func shift}} { error "read_views: no mode $mode" }
file mkdir $reports

set kit_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
set sram_liberty [lmap master $sram_masters { string cat $view_dir/${master}_TT_1p8V_25C.lib }]

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

set faults {}
proc fault {text} { lappend ::faults $text }

# Runs one read and keeps what it said in the log. Every warning and error
# of the read is a fault, except the codes given as expected.
proc checked {command {expected {}}} {
    with_output_to_variable text $command
    puts -nonewline $text
    foreach {line level code} [regexp -all -inline -line {^\[(WARNING|ERROR) ([A-Z]+-\d+)\].*$} $text] {
        if {$code ni $expected} { fault "[lindex $command 0]: $line" }
    }
}

proc finish {label} {
    if {[llength $::faults]} {
        foreach text $::faults { puts "read $label: FAIL $text" }
        error "read_views: [llength $::faults] faults in $label"
    }
    puts "read $label: PASS"
}

# ports of the module pcr in a netlist, as {name direction msb lsb}
proc netlist_ports {file} {
    set text [read_text $file]
    set header [string range $text [string first "module pcr " $text] [string first "\n wire " $text]]
    lmap {all direction msb lsb name} [regexp -all -inline {\n\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $header] {
        list $name $direction $msb $lsb
    }
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
        } else {
            for {set index $lsb} {$index <= $msb} {incr index} { dict set bits "$name\[$index\]" $direction }
        }
    }
    return $bits
}

# Ports that carry a budget in the mode, by clock, and the outputs that
# the chip team times against the model. In mode shift every data port,
# resets and scan chains included, is held to scan_clk.
set budget_inputs [dict get {
    func {
        evt_clk  {evt_valid* evt_data* evt_frame evt_symbol}
        core_clk {slot_ready}
        cfg_clk  {cfg_req cfg_we cfg_addr* cfg_wdata*}
    }
    shift {
        scan_clk {evt_rst_n evt_valid* evt_data* evt_frame evt_symbol slot_ready
                  cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* core_rst_n scan_in*}
    }
} $mode]
set budget_outputs [dict get {
    func {
        core_clk {slot_valid slot_data* ptg_*}
        cfg_clk  {cfg_ack cfg_rdata*}
    }
    shift {
        scan_clk {slot_valid slot_data* ptg_* cfg_ack cfg_rdata* scan_out*}
    }
} $mode]
set mode_clocks [dict get {
    func  {core_clk evt_clk cfg_clk}
    shift {scan_clk}
} $mode]

# reports of a mode; those of func keep their first names
proc report_file {stem args} {
    if {$::mode ne "func"} { set args [linsert $args 0 $::mode] }
    return $::reports/[join [list $stem {*}$args] _].tsv
}

# bits of one bus as a range, such as cfg_wdata[31:17]
proc ranges {names} {
    set groups {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} { dict lappend groups $base $index } else { dict set groups $name {} }
    }
    set text {}
    dict for {base indexes} $groups {
        if {![llength $indexes]} { lappend text $base; continue }
        set indexes [lsort -integer $indexes]
        if {[lindex $indexes end] - [lindex $indexes 0] + 1 == [llength $indexes]} {
            lappend text "$base\[[lindex $indexes end]:[lindex $indexes 0]\]"
        } else {
            lappend text "$base\[[join $indexes ,]\]"
        }
    }
    join $text {, }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set clock_arrivals {}

# Early and late arrival of a clock at its port, in ns from the edge, as
# the capture of a registered input of the clock sees it. It is the delay
# of the port's driver alone, which the netlist step takes on the wire and
# the model step on the model's lumped pin load.
proc clock_at_port {clock_name} {
    if {[dict exists $::clock_arrivals $clock_name]} { return [dict get $::clock_arrivals $clock_name] }
    foreach {clock patterns} $::budget_inputs {
        if {$clock ne $clock_name} continue
        foreach port [get_ports $patterns] {
            set arrivals {}
            foreach delay {max min} {
                set paths [find_timing_paths -from $port -to [get_clocks $clock_name] -path_delay $delay -group_path_count 1]
                if {![llength $paths]} break
                set start [[[lindex $paths 0] target_clk_path] start_path]
                if {[get_full_name [$start pin]] ne $clock_name} break
                lappend arrivals [expr {[$start arrival] * 1e9}]
            }
            if {[llength $arrivals] == 2} {
                dict set ::clock_arrivals $clock_name $arrivals
                return $arrivals
            }
        }
    }
    error "read_views: no registered input shows the arrival of $clock_name at its port"
}

# Late and early timing of a port against one clock, in ns from the clock
# at its port, with the derates: clock-to-output of an output, and the
# setup and hold that an input needs at its pin; none where nothing is
# timed.
proc port_timing {port clock_name direction} {
    lassign [clock_at_port $clock_name] clock_early clock_late
    set figures {}
    foreach delay {max min} {
        if {$direction eq "output"} {
            set paths [find_timing_paths -from [get_clocks $clock_name] -to $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -from $port -to [get_clocks $clock_name] -path_delay $delay -group_path_count 1]
        }
        if {![llength $paths]} { lappend figures none; continue }
        set path [lindex $paths 0]
        if {$direction eq "output"} {
            set figure [expr {[$path data_arrival_time] * 1e9 - ($delay eq "max" ? $clock_late : $clock_early)}]
        } else {
            # the latest (setup) or earliest (hold) arrival at the pin that
            # the check allows, counted from the capturing clock at its port
            set at_pin [[[$path path] start_path] arrival]
            set edge [$path target_clk_time]
            if {$delay eq "max"} {
                set figure [expr {($edge - $at_pin - [$path slack]) * 1e9 + $clock_early}]
            } else {
                set figure [expr {($at_pin - [$path slack] - $edge) * 1e9 - $clock_late}]
            }
        }
        lappend figures [format %.4f $figure]
    }
    return $figures
}

# ------------------------------------------------------------------------------
#  Netlist, SPEF and SDC
# ------------------------------------------------------------------------------

if {$step eq "netlist"} {
    set sdc $handoff/pcr_$mode.sdc
    if {[info exists ::env(READ_SDC)]} { set sdc $::env(READ_SDC) }
    set label "netlist $corner $mode"

    foreach liberty [list $kit_liberty {*}$sram_liberty] { checked [list read_liberty $liberty] }
    checked [list read_verilog $handoff/pcr.v]
    # LPN-0068: linked from Liberty alone, which is enough for timing
    checked {link_design pcr} LPN-0068

    set cells [get_cells *]
    set masters [lmap cell $cells { get_property $cell ref_name }]
    set idle [llength [lsearch -all -regexp $masters {__(fill_\d+|tapvpwrvgnd_1|decap_\d+)$}]]
    set macros [llength [lsearch -all -regexp $masters {^sky130_sram_}]]
    if {$idle} { fault "$idle fill, tap or decap cells in the netlist" }
    if {$macros != 8} { fault "$macros SRAM macros, not 8" }

    # Drivers with no load (tie cells, unused carry outputs, antenna loads)
    # have no wire; every driver that has a load must have parasitics.
    checked [list read_spef $handoff/pcr_$corner.spef]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL" || ![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
    }
    if {[llength $loaded]} { fault "[llength $loaded] loaded drivers without parasitics, such as [lindex $loaded 0]" }
    regexp {Found (\d+) unannotated} $annotation -> unloaded

    checked [list read_sdc $sdc]
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set wanted [lsort $mode_clocks]
    if {$clocks ne $wanted} { fault "clocks $clocks, not $wanted" }
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]

    # Reference latencies and registered inputs, for the model step. A
    # copy of the SDC given in READ_SDC leaves them as they are.
    if {![info exists ::env(READ_SDC)]} {
        set references {}
        foreach {all clock_name at} [regexp -all -inline {set_input_delay [^\n]*-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read_text $sdc]] {
            dict set references $clock_name $at
        }
        set lines {}
        dict for {clock_name at} $references {
            set pin [get_pins $at]
            lappend lines [format "%s\t%s\t%.4f\t%.4f" $clock_name $at \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
        write_text [report_file reference $corner] "# clock\treference pin\tearly (ns)\tlate (ns)\n[join $lines \n]\n"

        set lines {}
        foreach {clock_name patterns} $budget_inputs {
            foreach port [get_ports $patterns] {
                set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
                lappend lines "[get_full_name $port]\t$clock_name\t[expr {[llength $paths] > 0}]"
            }
        }
        write_text [report_file inputs] "# input\tclock\tregistered\n[join $lines \n]\n"

        set lines {}
        foreach direction {output input} ports [list $budget_outputs $budget_inputs] {
            foreach {clock_name patterns} $ports {
                foreach port [get_ports $patterns] {
                    lappend lines [join [list [get_full_name $port] $clock_name $direction {*}[port_timing $port $clock_name $direction]] \t]
                }
            }
        }
        write_text [report_file ports $corner] \
            "# port\tclock\tdirection\tlate: clock-to-output or setup (ns)\tearly: clock-to-output or hold (ns)\n[join $lines \n]\n"
    }

    puts [format "read %s: %d cells, %d SRAMs, no fill or tap; SPEF on every loaded net (%d drivers without load); SDC %s, %d clocks; setup %+.3f ns, hold %+.3f ns" \
        $label [llength $cells] $macros $unloaded [file tail $sdc] [llength $clocks] $setup $hold]
    finish $label
}

# ------------------------------------------------------------------------------
#  Abstract and timing model
# ------------------------------------------------------------------------------

# {pin {direction D clock 0|1 arcs {{related type}..}}} from a Liberty cell
proc liberty_pins {file} {
    set pins {}
    set stack {}
    set buses {}
    foreach line [split [read_text $file] \n] {
        set line [string trim $line]
        set name ""
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name] || [regexp {^(\w+)\s*\(\s*\)\s*\{$} $line -> kind]} {
            lappend stack [list $kind $name]
            if {$kind eq "pin"} { dict set pins $name {direction "" clock 0 arcs {}} }
            if {$kind eq "timing"} { set arc {related "" type combinational} }
            continue
        }
        if {$line eq "\}"} {
            lassign [lindex $stack end] kind name
            set stack [lrange $stack 0 end-1]
            if {$kind eq "timing"} {
                set owner [lindex [lsearch -inline -index 0 -all $stack pin] end 1]
                if {$owner eq ""} {
                    set bus [lindex [lsearch -inline -index 0 -all $stack bus] end 1]
                    set owners [dict get $buses $bus]
                } else {
                    set owners [list $owner]
                }
                foreach owner $owners { dict with pins $owner { lappend arcs [list [dict get $arc related] [dict get $arc type]] } }
            }
            if {$kind eq "pin"} {
                set bus [lindex [lsearch -inline -index 0 -all $stack bus] end 1]
                if {$bus ne ""} { dict lappend buses $bus $name }
            }
            continue
        }
        if {![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} continue
        lassign [lindex $stack end] kind name
        if {$kind eq "timing" && $key eq "related_pin"} { dict set arc related $value }
        if {$kind eq "timing" && $key eq "timing_type"} { dict set arc type $value }
        if {$kind eq "pin" && $key eq "direction"} { dict set pins $name direction $value }
        if {$kind eq "pin" && $key eq "clock" && $value eq "true"} { dict set pins $name clock 1 }
    }
    return $pins
}

proc arc_types {pins name} {
    lsort -unique [lmap arc [dict get $pins $name arcs] { lindex $arc 1 }]
}

if {$step eq "model"} {
    set label [expr {$mode eq "func" ? "model $corner" : "model $corner $mode"}]
    set model_name [expr {$mode eq "func" ? "pcr_$corner" : "pcr_${mode}_$corner"}]
    set model $handoff/$model_name.lib
    set budgets [report_file budgets $corner]
    if {[info exists ::env(READ_MODEL)]} {
        set model $::env(READ_MODEL)
        set budgets $reports/budgets_[file rootname [file tail $model]].tsv
    }
    foreach file [list [report_file reference $corner] [report_file inputs] [report_file ports $corner]] {
        if {![file exists $file]} { error "read_views: $file is missing; the netlist step of mode $mode must run first" }
    }

    # The wrapper has the ports of the netlist and one instance of the
    # block, so that the abstract, the model and the netlist meet in one
    # design.
    set ports [netlist_ports $handoff/pcr.v]
    set declarations [lmap port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} { format "  %s %s;" $direction $name } else { format "  %s \[%d:%d\] %s;" $direction $msb $lsb $name }
    }]
    set connections [lmap port $ports { format "    .%s(%s)" [lindex $port 0] [lindex $port 0] }]
    write_text $reports/pcr_top.v [join [list \
        "module pcr_top ([join [lmap port $ports { lindex $port 0 }] {, }]);" \
        {*}$declarations \
        "  pcr u_pcr (" [join $connections ",\n"] "  );" "endmodule" ""] \n]

    checked [list read_lef $tech_lef]
    checked [list read_lef $cell_lef]
    checked [list read_lef $handoff/pcr.lef]
    checked [list read_liberty $kit_liberty]
    # STA-9716: the scan outputs have no arc in the func model
    checked [list read_liberty $model] [expr {$mode eq "func" ? "STA-9716" : ""}]
    checked [list read_verilog $reports/pcr_top.v]
    checked {link_design pcr_top}

    # pins of the abstract, the model and the netlist
    set netlist_bits [port_bits $ports]
    set master [[ord::get_db] findMaster pcr]
    set lef_bits {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies "[$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]]"
            continue
        }
        dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
    }
    set liberty [liberty_pins $model]
    set liberty_bits [dict map {name pin} $liberty { dict get $pin direction }]
    foreach {view bits} [list LEF $lef_bits Liberty $liberty_bits] {
        dict for {name direction} $netlist_bits {
            if {![dict exists $bits $name]} { fault "$name is missing from the $view view"; continue }
            if {[dict get $bits $name] ne $direction} { fault "$name is [dict get $bits $name] in the $view view, $direction in the netlist" }
        }
        dict for {name direction} $bits {
            if {![dict exists $netlist_bits $name]} { fault "$name of the $view view is no port of the netlist" }
        }
    }
    if {[llength $supplies] != 2} { fault "supply pins of the abstract: $supplies" }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]

    # signal pins by edge and layer, for the datasheet
    set edges {}
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set distance [dict create \
                    west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
                    south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
                set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
                set key "$edge [[$box getTechLayer] getName]"
                dict lappend edges $key [$mterm getName]
                set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
                dict lappend spans $key [expr {$along / $units}]
            }
        }
    }

    # arcs that the model must hold
    set inputs {}
    foreach line [split [read_text [report_file inputs]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] name clock_name registered
        dict set inputs $name [list $clock_name $registered]
    }
    set lacking {}
    set counts {outputs 0 inputs 0 clocks 0}
    foreach {clock_name patterns} $budget_outputs {
        dict for {name direction} $liberty_bits {
            if {$direction ne "output" || ![matches $name $patterns]} continue
            if {[list $clock_name rising_edge] ni [dict get $liberty $name arcs]} { lappend lacking "$name clock-to-output from $clock_name" } else { dict incr counts outputs }
        }
    }
    set unread {}
    dict for {name entry} $inputs {
        lassign $entry clock_name registered
        if {!$registered} { lappend unread $name; continue }
        set missing [lmap type {setup_rising hold_rising} { if {[list $clock_name $type] in [dict get $liberty $name arcs]} continue; set type }]
        if {[llength $missing]} { lappend lacking "$name [join $missing { and }] to $clock_name" } else { dict incr counts inputs }
    }
    foreach clock_name $mode_clocks {
        set missing {}
        if {![dict get $liberty $clock_name clock]} { lappend missing "clock attribute" }
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {$type ni [arc_types $liberty $clock_name]} { lappend missing $type }
        }
        if {[llength $missing]} { lappend lacking "$clock_name [join $missing { and }]" } else { dict incr counts clocks }
    }
    foreach item $lacking { fault "the model lacks $item" }

    # ports that the model leaves without any arc, and arcs outside the
    # budgets, for the record
    set bare [lmap name [lsort -dictionary [dict keys $liberty_bits]] {
        if {[llength [dict get $liberty $name arcs]] || [dict get $liberty $name clock]} continue
        set name
    }]
    set others {}
    foreach name [lsort -dictionary [dict keys $liberty_bits]] {
        if {[dict exists $inputs $name] || $name in $mode_clocks} continue
        if {[dict get $liberty_bits $name] eq "output" && [matches $name [concat {*}[dict values $budget_outputs]]]} continue
        if {![llength [dict get $liberty $name arcs]]} continue
        lappend others "$name ([join [lsort -unique [lmap arc [dict get $liberty $name arcs] { join $arc { } }]] {, }])"
    }

    # Port budgets against the model: clocks at the wrapper's pins, the
    # drivers and loads of the interface, and port delays that count from
    # the reference register's latency in the netlist, as the SDC does.
    set references {}
    foreach line [split [read_text [report_file reference $corner]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] clock_name at early late
        dict set references $clock_name [list $early $late]
    }
    # periods and uncertainties of the view set's own SDC, so that another
    # grade's views are read at that grade's clocks
    set sdc_text [read_text $handoff/pcr_$mode.sdc]
    set clock_lines {}
    foreach {all clock_name period} [regexp -all -inline -line {^create_clock -name (\w+) -period ([0-9.]+)} $sdc_text] {
        dict set clock_lines $clock_name period $period
    }
    foreach {all check margin clock_name} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\w+)$} $sdc_text] {
        dict set clock_lines $clock_name $check $margin
    }
    foreach clock_name $mode_clocks {
        foreach key {period setup hold} {
            if {![dict exists $clock_lines $clock_name $key]} { error "read_views: pcr_$mode.sdc gives no $key of $clock_name" }
        }
        create_clock -name $clock_name -period [dict get $clock_lines $clock_name period] [get_ports $clock_name]
        set_clock_uncertainty -setup [dict get $clock_lines $clock_name setup] [get_clocks $clock_name]
        set_clock_uncertainty -hold [dict get $clock_lines $clock_name hold] [get_clocks $clock_name]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports $mode_clocks]
    set_load 0.020 [all_outputs]

    # The wrapper's drivers take the SDC's derates, as they do in the
    # netlist step. The model carries them already, so its instance is
    # held at 1.0, as the chip team must hold it.
    set derates {}
    foreach {all edge factor} [regexp -all -inline -line {^set_timing_derate -(early|late) ([0-9.]+)$} $sdc_text] {
        dict set derates $edge $factor
    }
    if {[dict size $derates] != 2} { error "read_views: pcr_$mode.sdc gives no early and late derate" }
    dict for {edge factor} $derates {
        set_timing_derate -$edge $factor
        set_timing_derate -$edge -cell_delay 1.0 [get_cells u_pcr]
    }

    set groups [dict get {
        func {
            events     evt_clk  in  7.2  {evt_valid* evt_data* evt_frame evt_symbol}
            slot_ready core_clk in  6.0  {slot_ready}
            slots      core_clk out 5.3  {slot_valid slot_data*}
            pointing   core_clk out 6.7  {ptg_*}
            register   cfg_clk  in  27.5 {cfg_req cfg_we cfg_addr* cfg_wdata*}
            register   cfg_clk  out 27.5 {cfg_ack cfg_rdata*}
        }
        shift {
            chains     scan_clk in  16.0 {scan_in*}
            chains     scan_clk out 16.0 {scan_out*}
            data       scan_clk in  16.0 {evt_rst_n evt_valid* evt_data* evt_frame evt_symbol slot_ready
                                          cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* core_rst_n}
            data       scan_clk out 16.0 {slot_valid slot_data* ptg_* cfg_ack cfg_rdata*}
        }
    } $mode]
    foreach {group clock_name direction budget patterns} $groups {
        lassign [dict get $references $clock_name] early late
        set targets [get_ports $patterns]
        if {$direction eq "in"} {
            set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $targets
            set_input_delay [expr {$budget + $late}] -max -clock $clock_name $targets
            set_input_delay $early -min -clock $clock_name $targets
        } else {
            set_output_delay [expr {$budget - $early}] -max -clock $clock_name $targets
            set_output_delay [expr {-$late}] -min -clock $clock_name $targets
        }
    }
    set lines {}
    foreach {group clock_name direction budget patterns} $groups {
        set targets [get_ports $patterns]
        set slacks {}
        foreach delay {max min} {
            if {$direction eq "in"} {
                set paths [find_timing_paths -from $targets -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $targets -path_delay $delay -group_path_count 1]
            }
            if {[llength $paths]} {
                lappend slacks [format %+.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
            } else {
                lappend slacks none
            }
        }
        lappend lines [format "%s\t%s\t%s\t%.1f\t%s\t%s" $group $clock_name $direction $budget {*}$slacks]
        puts [format "read %s: budget %-10s %-8s %-3s %5.1f ns: setup margin %s ns, hold margin %s ns" $label $group $clock_name $direction $budget {*}$slacks]
        foreach check {setup hold} slack $slacks {
            if {$slack eq "none" || $slack < 0} { fault "port budget of $group ($direction): $check margin $slack" }
        }
    }
    write_text $budgets \
        "# port budgets against [file tail $model], written by scripts/read_views.tcl (make read-views)\n# group\tclock\tdirection\tbudget (ns)\tsetup margin (ns)\thold margin (ns)\n[join $lines \n]\n"

    # Port timing of the model against the netlist's, with the derates.
    # The model may be pessimistic, but never optimistic by more than the
    # tolerance: a later clock-to-output, setup or hold in the netlist, or
    # an earlier clock-to-output, is a fault. A right model is within a few
    # ps (interpolation and the lumped pin loads), and a missing derate
    # takes 5% of a clock-to-output delay, so 10 ps tells the two apart.
    set tolerance 0.010
    set kinds {
        output max {clock-to-output, late}  1
        output min {clock-to-output, early} -1
        input  max {setup}                   1
        input  min {hold}                    1
    }
    set worst {}
    set untimed {}
    foreach line [split [read_text [report_file ports $corner]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] name clock_name direction late early
        set figures [port_timing [get_ports $name] $clock_name $direction]
        foreach {kind_direction delay kind sign} $kinds {
            if {$kind_direction ne $direction} continue
            set netlist_figure [expr {$delay eq "max" ? $late : $early}]
            set model_figure [lindex $figures [expr {$delay eq "max" ? 0 : 1}]]
            if {$netlist_figure eq "none"} continue
            if {$model_figure eq "none"} { dict lappend untimed $kind $name; continue }
            set optimism [expr {$sign * ($netlist_figure - $model_figure)}]
            dict lappend worst $kind [list $optimism $name $model_figure $netlist_figure]
        }
    }
    dict for {kind names} $untimed { fault "the model times no $kind of [ranges $names], which the netlist times" }
    foreach {kind_direction delay kind sign} $kinds {
        if {![dict exists $worst $kind]} { fault "no $kind of any port to compare with the netlist"; continue }
        set entries [lsort -real -decreasing -index 0 [dict get $worst $kind]]
        lassign [lindex $entries 0] optimism name model_figure netlist_figure
        set over [llength [lmap entry $entries { if {[lindex $entry 0] <= $tolerance} continue; set entry }]]
        puts [format "read %s: %-22s of %3d ports against the netlist: at most %+.3f ns optimistic (%s, %.3f ns in the model, %.3f ns in the netlist)" \
            $label $kind [llength $entries] $optimism $name $model_figure $netlist_figure]
        if {$over} { fault [format "%s of %d ports optimistic by more than %.3f ns, by up to %.3f ns at %s" $kind $over $tolerance $optimism $name] }
    }

    puts [format "read %s: LEF, Liberty and netlist agree on %d ports; outline %.3f x %.3f um; supplies %s" \
        $label [dict size $netlist_bits] {*}$size [join $supplies {, }]]
    foreach key [lsort [dict keys $edges]] {
        set names [lsort -unique -dictionary [dict get $edges $key]]
        set along [dict get $spans $key]
        puts [format "read %s: pins on the %s edge, %s, %.1f to %.1f um: %d (%s)" $label {*}$key \
            [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along] [llength $names] [ranges $names]]
    }
    puts [format "read %s: arcs: clock-to-output %d, setup and hold %d inputs, clocks %d; unread inputs without arcs: %s" \
        $label [dict get $counts outputs] [dict get $counts inputs] [dict get $counts clocks] [expr {[llength $unread] ? [ranges $unread] : "none"}]]
    puts "read $label: other arcs: [expr {[llength $others] ? [join $others {; }] : "none"}]"
    puts "read $label: ports without any arc: [ranges $bare]"
    finish $label
}
