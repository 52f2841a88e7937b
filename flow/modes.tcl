# ==============================================================================
#  modes.tcl : pcr libraries, modes and scenes for the late stages
# ==============================================================================

# Both cell corners are read into one session; each scene names its own
# files. The SRAMs have the typical view alone, so both corners share it.
set fast_liberty [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                       {*}[lmap master $sram_masters { string cat $view_dir/${master}_TT_1p8V_25C.lib }]]

proc read_libraries {} {
    foreach liberty [lsort -unique [concat $::slow_liberty $::fast_liberty]] { read_liberty $liberty }
}

# Constraints of one mode at the slow and the fast corner, or at those
# named, in scenes named MODE_slow and MODE_fast. The scenes come first, because the port budgets
# of the constraints are measured in them as the file is read.
proc read_mode {mode sdc {corners {slow fast}}} {
    set_mode $mode
    foreach {corner files} [list slow $::slow_liberty fast $::fast_liberty] {
        if {$corner ni $corners} continue
        if {"${mode}_$corner" ni [lmap scene [sta::scenes] { $scene name }]} {
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
    }
    read_sdc -mode $mode $sdc
}

# Once the tree stands, both modes are timed with propagated clocks, and
# the port budgets count from the tree's mean arrival.
proc read_modes_on_tree {} {
    set ::clock_tree_built 1
    read_mode func $::func_sdc
    read_mode shift constraints/pcr_shift.sdc
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
