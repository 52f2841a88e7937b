# ==============================================================================
#  synth.tcl : flat gatesyn synthesis of pcr
# ==============================================================================

# settings come as key and value words from tools.mk, all required but cells
set options [dict create {*}$argv]
foreach key {top lanes rtl models libs lefs sdc sdc_dir threads netlist reports} {
    if {![dict exists $options $key]} { error "synth.tcl: missing $key" }
}
set reports [dict get $options reports]
file mkdir $reports

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

set_thread_count [dict get $options threads]
foreach lib [dict get $options libs] { read_liberty $lib }
foreach lef [dict get $options lefs] { read_lef $lef }

# kit cells the flow must not see from synthesis
set_dont_use -quiet {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_1
    sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dl[rx]*
}

# Every flop must be a dfrtp, dfstp or dfxtp so that the scan step finds its
# twin; latches other than the instantiated clock gates are barred too.

# A change made in metal alone is mapped onto the spare cells' masters: with
# cells given, every other kit cell is barred as well. Instantiated kit cells
# and the SRAMs stay, as they are not chosen by synthesis.
if {[dict exists $options cells]} {
    set allowed [dict get $options cells]
    set barred [lmap cell [get_lib_cells sky130_fd_sc_hd__*] {
        if {[get_name $cell] in $allowed} continue
        get_name $cell
    }]
    set_dont_use [lsort -unique $barred]
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The SRAM wrappers set a parameter of the kit's simulation model, so that
# model is read as a library file; the Liberty cell still takes its place.
set models {}
foreach model [dict get $options models] { lappend models -library_file $model }
read_rtl -top [dict get $options top] -parameter LANES=[dict get $options lanes] {*}$models {*}[dict get $options rtl]
link_design

read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# Clock gates and kit cells instantiated by the wrappers stay, also the ones
# whose enable is constant in a mode.
set kit_cells [get_cells -quiet {u_*clk_mux.u_mux u_*clk_gate.u_gate u_scan_out_gate*.u_gate}]
if {[llength $kit_cells] == 0} { error "synth.tcl: no wrapper kit cells found" }
set_dont_touch $kit_cells

# Where the ID version field comes from tie cells, each cell and the net
# from it stay, so that metal alone can move the bit to the other output.
set version_ties [get_cells -quiet {u_pcr_regs.u_version.*}]
if {[llength $version_ties]} {
    set_dont_touch $version_ties
    set_dont_touch [get_nets u_pcr_regs.id_version*]
}

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $reports/stages

report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_estimate > $reports/estimate.rpt
report_checks -path_count 20 > $reports/paths.rpt

write_netlist -flat [dict get $options netlist]
