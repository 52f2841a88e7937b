# ==============================================================================
#  pcr_common.sdc : pcr drivers, loads and derates for both modes
# ==============================================================================

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------

set clock_ports [get_ports {core_clk evt_clk cfg_clk scan_clk}]
set data_inputs [get_ports {evt_rst_n evt_valid* evt_data* evt_frame evt_symbol
                            slot_ready
                            cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*
                            core_rst_n scan_mode scan_en scan_in*}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X $data_inputs
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
#  Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays carry 10%.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------------------
#  Slew
# ------------------------------------------------------------------------------

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, so the SRAM pins are held
# to this design limit like every other pin.
set_max_transition 1.5 [current_design]
