# ==============================================================================
#  signoff_timing.tcl : pcr timer set-up that follows sign-off
# ==============================================================================

# Sourced after read_db, in a session that has read no Liberty yet. Each
# scene times one mode at one corner, with that corner's Liberty and its
# own extracted wires.

source flow/settings.tcl

if {![info exists timer_dir]} { set timer_dir build/flow/timer }
file mkdir $timer_dir

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set timer_corners {
    ss_100C_1v60 max
    ff_n40C_1v95 min
}
set timer_modes {func shift}

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

# The SRAMs have the typical view alone, so every corner shares it.
set sram_liberty [lmap master $sram_masters { string cat $view_dir/${master}_TT_1p8V_25C.lib }]
foreach {corner rules} $timer_corners { read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib }
foreach liberty $sram_liberty { read_liberty $liberty }

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The router's own extraction gives the median net about a fifth more
# capacitance than OpenROAD's, which sign-off uses, and the timer then reads
# setup about 0.3 ns short at ss. Each corner is therefore extracted by
# OpenROAD from a DEF of the current layout. Call this again after every
# change of the wiring.
proc extract_timer_corners {} {
    set def $::timer_dir/pcr.def
    write_def $def
    foreach {corner rules} $::timer_corners {
        set spef $::timer_dir/$corner.spef
        file delete $spef
        set ::env(EXTRACT_DEF)   $def
        set ::env(EXTRACT_RULES) $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        set ::env(EXTRACT_SPEF)  $spef
        exec openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/extract_rc.tcl \
            > $::timer_dir/extract_$corner.log 2>@1
        if {![file exists $spef]} { error "no parasitics for $corner: $::timer_dir/extract_$corner.log" }
        read_spef -name $corner $spef
    }
}
extract_timer_corners

# ------------------------------------------------------------------------------
#  Scenes
# ------------------------------------------------------------------------------

# The scenes come before the constraints, because the port budgets are
# measured in them, on the extracted wires, as the files are read.
foreach mode $timer_modes {
    set_mode $mode
    foreach {corner rules} $timer_corners {
        define_scene ${mode}_$corner -mode $mode -spef $corner \
            -liberty [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib {*}$sram_liberty]
    }
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# The derates, 5% on cells and wires and 10% on the SRAMs, stand in the
# modes' own files, which sign-off reads as they are.
set ::clock_tree_built 1
foreach mode $timer_modes {
    read_sdc -mode $mode constraints/pcr_$mode.sdc
}
foreach mode $timer_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

proc timer_scenes {} {
    set scenes {}
    foreach mode $::timer_modes {
        foreach {corner rules} $::timer_corners { lappend scenes ${mode}_$corner }
    }
    return $scenes
}

# worst setup and hold of each scene, recovery and removal included
proc report_timer_slacks {} {
    foreach scene [timer_scenes] {
        puts [format "timer: %-20s setup %+8.4f ns  hold %+8.4f ns" $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}
