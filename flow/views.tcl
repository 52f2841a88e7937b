# ==============================================================================
#  views.tcl : pcr hand-off views from the final layout
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# One view a session, named by VIEW (lef, lib, spef, sdc or netlist); lib
# and spef take one corner, named by CORNER, and sdc and lib one mode,
# named by MODE (func for lib unless given). With several corners in one
# session a timing model takes the slow clock-to-output at the fast corner.
set view      $::env(VIEW)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

# Another layout's views go to a folder of their own, and their scratch
# files beside them, so that the release's views stay as they are.
set layout  build/flow/finish/pcr.odb
set handoff build/flow/handoff
set scratch build/flow/model
if {[info exists ::env(VIEW_DB)]} { set layout $::env(VIEW_DB) }
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne $handoff} {
    set handoff $::env(VIEW_DIR)
    set scratch $handoff/model
}
if {[info exists ::env(VIEW_SCRATCH)]} { set scratch $::env(VIEW_SCRATCH) }
file mkdir $handoff $scratch

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

if {$view in {lib spef}} {
    set corner $::env(CORNER)
} else {
    set corner ss_100C_1v60
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/${master}_TT_1p8V_25C.lib }
read_db $layout
set block [ord::get_db_block]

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

proc lef_rect {box} {
    format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { microns $value }]
}

# Scales the delay tables of the clock-to-output and clock tree groups of
# a written model by the derates; returns the counts of scaled tables as
# {early N late N tree N}.
proc derate_model {file early late} {
    set counts {early 0 late 0 tree 0}
    set lines {}
    set group {}
    set depth 0
    foreach line [split [read_text $file] \n] {
        if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} { set depth 1; set group [list $line]; continue }
        if {!$depth} { lappend lines $line; continue }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} continue

        set text [join $group \n]
        set type ""
        regexp {timing_type\s*:\s*(\w+)\s*;} $text -> type
        switch -- $type {
            rising_edge - falling_edge {
                set kind [expr {[regexp {sdf_cond\s*:} $text] ? "early" : "late"}]
            }
            min_clock_tree_path { set kind tree_early }
            max_clock_tree_path { set kind tree_late }
            default { set kind "" }
        }
        if {$kind eq ""} { lappend lines {*}$group; continue }
        set factor [expr {[string match *early $kind] ? $early : $late}]
        set table ""
        foreach line $group {
            if {[regexp {^\s*(\w+)\s*\(\w*\)\s*\{} $line -> table]} {
                if {$table in {cell_rise cell_fall}} { dict incr counts [expr {[string match tree* $kind] ? "tree" : $kind}] }
            } elseif {$table in {cell_rise cell_fall} && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
                set scaled [lmap value [split $numbers ,] { regsub {\.?0+$} [format %.5f [expr {$value * $factor}]] {} }]
                set line $head[join $scaled ,]$tail
            } elseif {[regexp {^\s*\}} $line]} {
                set table ""
            }
            lappend lines $line
        }
        set group {}
    }
    write_text $file [join $lines \n]
    return $counts
}

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

switch $view {
    lef {
        # The abstract blocks each layer in use over the whole die. On met5
        # that would hide the grid, so the met5 blockage is replaced by the
        # straps themselves, and each supply pin by the strap ends at the
        # west and east edges, where the grid is fed.
        write_abstract_lef -bloat_occupied_layers $scratch/pcr_abstract.lef
        set die [$block getDieArea]
        set pins {}
        set blockages {}
        foreach net_name [list $power_net $ground_net] {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
                    set x0 [$sbox xMin]
                    set y0 [$sbox yMin]
                    set x1 [$sbox xMax]
                    set y1 [$sbox yMax]
                    set end [expr {$y1 - $y0}]
                    if {$x0 == [$die xMin] && $x1 == [$die xMax]} {
                        dict lappend pins $net_name [list $x0 $y0 [expr {$x0 + $end}] $y1] [list [expr {$x1 - $end}] $y0 $x1 $y1]
                        lappend blockages [list [expr {$x0 + $end}] $y0 [expr {$x1 - $end}] $y1]
                    } else {
                        lappend blockages [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
        foreach net_name [list $power_net $ground_net] {
            if {![dict exists $pins $net_name]} { error "views: no met5 strap of $net_name reaches both edges" }
        }

        set lines {}
        set skip ""
        set in_obstruction 0
        set in_met5 0
        set replaced 0
        foreach line [split [read_text $scratch/pcr_abstract.lef] \n] {
            if {$skip ne ""} {
                if {[regexp $skip $line]} { set skip "" }
                continue
            }
            if {$in_met5} {
                if {[regexp {^\s*RECT } $line]} continue
                set in_met5 0
            }
            if {[regexp {^\s*PIN (\S+)\s*$} $line -> name] && [dict exists $pins $name]} {
                set use [expr {$name eq $power_net ? "POWER" : "GROUND"}]
                lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER met5 ;"
                foreach box [dict get $pins $name] { lappend lines [lef_rect $box] }
                lappend lines "    END" "  END $name"
                set skip "^\\s*END $name\\s*\$"
                continue
            }
            if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
            if {$in_obstruction && [regexp {^\s*LAYER met5 ;} $line]} {
                lappend lines $line
                foreach box $blockages { lappend lines [lef_rect $box] }
                set in_met5 1
                set replaced 1
                continue
            }
            if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
            lappend lines $line
        }
        set text [join $lines \n]
        if {!$replaced} { error "views: the abstract has no met5 blockage" }
        write_text $handoff/pcr.lef $text
        puts [format "lef: %d VDD and %d VSS feed points on met5, %d met5 straps blocked" \
            [llength [dict get $pins $power_net]] [llength [dict get $pins $ground_net]] [llength $blockages]]
    }
    netlist {
        # fill, decap and taps have no function and no Liberty view
        write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
                                     sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1
                                     sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6
                                     sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12} $handoff/pcr.v
    }
    sdc {
        # Port budgets count from the tree's mean arrival, so the register
        # nearest that mean is found with the slow corner's wires, and the
        # written file names it as the reference pin. The file then needs
        # neither the procedures that found it nor the common constraints.
        set mode $::env(MODE)
        read_spef $handoff/pcr_ss_100C_1v60.spef
        set ::clock_tree_built 1
        read_sdc constraints/pcr_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $scratch/pcr_$mode.sdc

        # SRAM cells by any library name, so that the kit's own views match
        set text [read_text $scratch/pcr_$mode.sdc]
        set text [regsub -all {get_lib_cells \{[^/\}]+/(sky130_sram_[^\}]+)\}} $text {get_lib_cells {*/\1}}]
        foreach pattern {{(^|\n)\s*source } {/opt/} {/var/} {/work/} {\$::env}} {
            if {[regexp $pattern $text]} { error "views: the written $mode SDC still holds '$pattern'" }
        }
        set header "# pcr constraints of mode $mode, written by flow/views.tcl (make sdc) from $layout\n"
        write_text $handoff/pcr_$mode.sdc $header$text
        puts "sdc: $mode mode written with [llength [regexp -all -inline {\n(create_clock|set_input_delay|set_output_delay)} $text]] clock and port lines"
    }
    spef {
        # The router's own extraction gives short nets about a fifth more
        # capacitance than sign-off's. Each corner is therefore extracted
        # by OpenROAD from a DEF of the layout, as the flow's timer does.
        set def $scratch/pcr_$corner.def
        write_def $def
        set ::env(EXTRACT_DEF)   $def
        set ::env(EXTRACT_RULES) $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
        set ::env(EXTRACT_SPEF)  $scratch/pcr_$corner.spef
        file delete $::env(EXTRACT_SPEF)
        exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/extract_rc.tcl \
            > $scratch/extract_$corner.log 2>@1
        if {![file exists $::env(EXTRACT_SPEF)]} { error "views: no parasitics for $corner: $scratch/extract_$corner.log" }
        file rename -force $::env(EXTRACT_SPEF) $handoff/pcr_$corner.spef
        file delete $def

        # nets and their total capacitance, for the record
        set text [read_text $handoff/pcr_$corner.spef]
        if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $text -> scale unit]} { error "views: no capacitance unit in the $corner SPEF" }
        set picofarads [expr {$scale * ($unit eq "FF" ? 1e-3 : 1.0)}]
        set nets 0
        set total 0.0
        foreach {all value} [regexp -all -inline -line {^\*D_NET\s+\S+\s+(\S+)} $text] {
            incr nets
            set total [expr {$total + $value * $picofarads}]
        }
        puts [format "spef: %s from the %s rules, %d nets, %.1f pF in all" $corner [dict get $corner_rules $corner] $nets $total]
    }
    lib {
        # The model is timed from a copy of the constraints without their
        # driving cells, which name the slow library and would add the
        # clock port's driver to every arc at any corner. The func model
        # keeps its first name, pcr_<corner>.
        set mode func
        if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
        set model [expr {$mode eq "func" ? "pcr_$corner" : "pcr_${mode}_$corner"}]
        set copies $scratch/$model
        file mkdir $copies
        foreach file [list constraints/pcr_$mode.sdc constraints/pcr_common.sdc] {
            set kept [lmap line [split [read_text $file] \n] { if {[string match *set_driving_cell* $line]} continue; set line }]
            write_text $copies/[file tail $file] \
                [string map [list constraints/pcr_common.sdc $copies/pcr_common.sdc] [join $kept \n]]
        }
        read_spef $handoff/pcr_$corner.spef
        set ::clock_tree_built 1
        read_sdc $copies/pcr_$mode.sdc
        set_propagated_clock [all_clocks]
        write_timing_model -library_name $model -cell_name pcr $copies/$model.lib

        # The model writer puts the derates of the constraints into the
        # setup, hold, pulse width and period checks, but leaves them out of
        # the clock-to-output delays and the clock tree paths, which are
        # written as if underated. Every stage on those paths is a standard
        # cell or a wire, never an SRAM, and a derate scales delays but not
        # slews, so each written delay times the global derate is exactly
        # what the timer reports here. The cell_rise and cell_fall tables
        # are scaled by the early derate in the early clock-to-output groups
        # (those with an sdf_cond) and in min_clock_tree_path, and by the
        # late derate in the other clock-to-output groups and in
        # max_clock_tree_path. Transitions and checks stay as written, and
        # the model as written is kept beside the copies of the constraints.
        set derates {}
        foreach file [glob $copies/*.sdc] {
            foreach {all edge factor} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} [read_text $file]] {
                dict set derates $edge $factor
            }
        }
        if {[dict size $derates] != 2} { error "views: no early and late derate in the $mode constraints" }
        file copy -force $copies/$model.lib $handoff/$model.lib
        set counts [derate_model $handoff/$model.lib [dict get $derates early] [dict get $derates late]]
        if {[dict get $counts early] == 0 || [dict get $counts early] != [dict get $counts late]} {
            error "views: $model has [dict get $counts early] early and [dict get $counts late] late clock-to-output tables"
        }
        puts [format "lib: %s with the derate in %d early and %d late clock-to-output tables (x%s, x%s) and %d clock tree tables" \
            $model [dict get $counts early] [dict get $counts late] [dict get $derates early] [dict get $derates late] [dict get $counts tree]]
    }
    default {
        error "views: no view $view"
    }
}
