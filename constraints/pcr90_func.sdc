# ==============================================================================
#  pcr90_func.sdc : pcr 90 MHz grade, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name evt_clk  -period 16.000 [get_ports evt_clk]
create_clock -name cfg_clk  -period 50.000 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks evt_clk]
set_clock_uncertainty -setup 0.40 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk evt_clk cfg_clk}]

# Functional mode: the clock muxes pass the functional clocks, the reset
# synchronizers are in use and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pcr_common.sdc

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]
set at_evt  [at_mean_arrival evt_clk]
set at_cfg  [at_mean_arrival cfg_clk]

# events, west edge
set event_inputs [get_ports {evt_valid* evt_data* evt_frame evt_symbol}]
set_input_delay {*}$at_evt -max 7.2 $event_inputs
set_input_delay {*}$at_evt -min 0.0 $event_inputs

# slot metrics, east edge
set_input_delay  {*}$at_core -max 6.0 [get_ports slot_ready]
set_input_delay  {*}$at_core -min 0.0 [get_ports slot_ready]
set_output_delay {*}$at_core -max 5.3 [get_ports {slot_valid slot_data*}]
set_output_delay {*}$at_core -min 0.0 [get_ports {slot_valid slot_data*}]

# pointing report, north edge
set_output_delay {*}$at_core -max 6.7 [get_ports ptg_*]
set_output_delay {*}$at_core -min 0.0 [get_ports ptg_*]

# register port, north edge
set register_inputs  [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$at_cfg -max 27.5 $register_inputs
set_input_delay  {*}$at_cfg -min 0.0  $register_inputs
set_output_delay {*}$at_cfg -max 27.5 $register_outputs
set_output_delay {*}$at_cfg -min 0.0  $register_outputs

# scan chains, south edge: each scan_in on the clock of its own chain. The
# chain input and output gates hold both ends at 0 while scan_mode is 0, so
# these delays time nothing in this mode; shift mode times the chains.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$at_core -max 16.0 $core_chains
set_input_delay  {*}$at_core -min 0.0  $core_chains
set_input_delay  {*}$at_evt  -max 16.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$at_evt  -min 0.0  [get_ports {scan_in[6]}]
set_input_delay  {*}$at_cfg  -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$at_cfg  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$at_core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$at_core -min 0.0  [get_ports scan_out*]

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# synchronizer, so its pin is bounded rather than timed to a clock edge.
set reset_inputs [get_ports {core_rst_n evt_rst_n cfg_rst_n}]
set_max_delay 11.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
#  evt_clk to core_clk
# ------------------------------------------------------------------------------

# The Gray write pointer changes at most once per evt_clk cycle. Its bits
# must reach the first synchronizer stage well within a core_clk period, so
# that no two bits of one sample come from different pointer values.
set write_pointer [get_cells u_evt_fifo.wptr_gray*]
set_max_delay 6.0 -ignore_clock_latency -from $write_pointer -to [get_clocks core_clk]
set_false_path -hold -from $write_pointer -to [get_clocks core_clk]

# A FIFO word is read only after its pointer has passed three core_clk
# stages, so one core_clk period bounds the storage read.
set fifo_storage [get_cells u_evt_fifo.storage*]
set_max_delay 11.0 -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]

# The core side's detector samples the synchronized evt_clk reset.
set evt_reset [get_cells u_evt_rst_sync.stage_2*]
set_max_delay 11.0 -ignore_clock_latency -from $evt_reset -to [get_clocks core_clk]
set_false_path -hold -from $evt_reset -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
#  core_clk to evt_clk
# ------------------------------------------------------------------------------

# The Gray read pointer changes at most once per core_clk cycle.
set read_pointer [get_cells u_evt_fifo.rptr_gray*]
set_max_delay 6.0 -ignore_clock_latency -from $read_pointer -to [get_clocks evt_clk]
set_false_path -hold -from $read_pointer -to [get_clocks evt_clk]

# The event side's detector samples the synchronized core_clk reset.
set core_reset [get_cells u_core_rst_sync.stage_2*]
set_max_delay 11.0 -ignore_clock_latency -from $core_reset -to [get_clocks evt_clk]
set_false_path -hold -from $core_reset -to [get_clocks evt_clk]

# ------------------------------------------------------------------------------
#  cfg_clk to core_clk
# ------------------------------------------------------------------------------

# The request level is synchronized on the core side.
set request_level [get_cells u_cfg_bridge.req_level*]
set_max_delay 11.0 -ignore_clock_latency -from $request_level -to [get_clocks core_clk]
set_false_path -hold -from $request_level -to [get_clocks core_clk]

# Write, address and data are captured before the request level rises and
# held until the acknowledge returns. The core reads them two core_clk edges
# after the request, so one core_clk period bounds them.
set request_hold [get_cells {u_cfg_bridge.hold_we* u_cfg_bridge.hold_addr* u_cfg_bridge.hold_wdata*}]
set_max_delay 11.0 -ignore_clock_latency -from $request_hold -to [get_clocks core_clk]
set_false_path -hold -from $request_hold -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
#  core_clk to cfg_clk
# ------------------------------------------------------------------------------

# The acknowledge level is synchronized on the cfg side.
set acknowledge_level [get_cells u_cfg_bridge.ack_level*]
set_max_delay 11.0 -ignore_clock_latency -from $acknowledge_level -to [get_clocks cfg_clk]
set_false_path -hold -from $acknowledge_level -to [get_clocks cfg_clk]

# Read data is loaded with the request's strobe and held until the next
# request. The cfg side reads it two cfg_clk edges after the acknowledge.
set read_hold [get_cells u_cfg_bridge.hold_rdata*]
set_max_delay 11.0 -ignore_clock_latency -from $read_hold -to [get_clocks cfg_clk]
set_false_path -hold -from $read_hold -to [get_clocks cfg_clk]
