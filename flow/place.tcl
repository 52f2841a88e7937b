# ==============================================================================
#  place.tcl : pcr timing-driven placement and repair
# ==============================================================================

source flow/settings.tcl
source flow/procs.tcl

foreach liberty $slow_liberty { read_liberty $liberty }
read_db build/flow/scan/pcr.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# flops and gates that only synthesis or the scan step may choose
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__dl*
                             */sky130_fd_sc_hd__sdl* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*}]

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------

# From the places of the scan step, with the chains now among the nets.
global_placement -timing_driven -skip_initial_place -density $place_density

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en reaches every flop and is held by case analysis in this mode, so
# its net is buffered explicitly.
repair_design -case_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
check_supply_pins $block

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports build/flow/place
report_slack_by_clock $reports/slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_constraints $reports/check_setup.rpt
report_utilization $block

write_db build/flow/place/pcr.odb
write_def build/flow/place/pcr.def
write_verilog build/flow/place/pcr.v
