# ==============================================================================
#  pcr_shift.sdc : pcr scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.40 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# Shift mode: scan_clk reaches every flop through the clock muxes, the
# reset synchronizers are bypassed and every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/pcr_common.sdc

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set at_scan [at_mean_arrival scan_clk]

# every data port, scan chains and resets included, on scan_clk
set shift_inputs [get_ports {evt_rst_n evt_valid* evt_data* evt_frame evt_symbol slot_ready
                             cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* core_rst_n scan_in*}]
set shift_outputs [all_outputs]
set_input_delay  {*}$at_scan -max 16.0 $shift_inputs
set_input_delay  {*}$at_scan -min 0.0  $shift_inputs
set_output_delay {*}$at_scan -max 16.0 $shift_outputs
set_output_delay {*}$at_scan -min 0.0  $shift_outputs
