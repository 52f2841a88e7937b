# ==============================================================================
#  views.tcl : pcr hand-off views from the final layout
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

# One view a session, named by VIEW (lef, lib, spef, sdc or netlist), and
# for lib and spef one corner, named by CORNER. With several corners in one
# session a timing model takes the slow clock-to-output at the fast corner.
set view     $::env(VIEW)
set handoff  build/flow/handoff
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
file mkdir $handoff

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

if {$view in {lib spef}} {
    set corner $::env(CORNER)
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
} else {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
}
foreach master $sram_masters { read_liberty $view_dir/${master}_TT_1p8V_25C.lib }
read_db build/flow/finish/pcr.odb

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $handoff/pcr.lef
    }
    netlist {
        # fill and taps have no function and no Liberty view
        write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
                                     sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff/pcr.v
    }
    sdc {
        set ::clock_tree_built 1
        read_sdc $func_sdc
        set_propagated_clock [all_clocks]
        write_sdc $handoff/pcr.sdc
    }
    spef {
        # the kit's nominal via ohms, which the rules leave out
        foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
        write_spef $handoff/pcr_$corner.spef
    }
    lib {
        # The model is timed from a copy of the constraints without their
        # driving cells, which name the slow library and would add the
        # clock port's driver to every arc at any corner.
        file mkdir $handoff/sdc
        foreach file [list $func_sdc constraints/pcr_common.sdc] {
            set channel [open $file]
            set text [read $channel]
            close $channel
            set kept [lmap line [split $text \n] { if {[string match *set_driving_cell* $line]} continue; set line }]
            set text [string map [list constraints/pcr_common.sdc $handoff/sdc/pcr_common.sdc] [join $kept \n]]
            set channel [open $handoff/sdc/[file tail $file] w]
            puts -nonewline $channel $text
            close $channel
        }
        read_spef $handoff/pcr_$corner.spef
        set ::clock_tree_built 1
        read_sdc $handoff/sdc/[file tail $func_sdc]
        set_propagated_clock [all_clocks]
        write_timing_model -library_name pcr_$corner -cell_name pcr $handoff/pcr_$corner.lib
    }
    default {
        error "views: no view $view"
    }
}
