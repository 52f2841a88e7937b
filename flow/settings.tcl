# ==============================================================================
#  settings.tcl : pcr layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set view_dir       build/flow/views
set sram_masters   {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

set tech_lef       $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef       $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lefs      [lmap master $sram_masters { string cat $view_dir/$master.lef }]
set slow_liberty   [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
                         {*}[lmap master $sram_masters { string cat $view_dir/${master}_TT_1p8V_25C.lib }]]
set func_sdc       constraints/pcr_func.sdc
set netlist        build/flow/synth/pcr.v

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

set site               unithd
set target_utilization 0.45
set utilization_slack  0.01
set aspect_ratio       1.5
set core_margin        10.0

# Placement, repair and the clock tree add cell area after synthesis.
set cell_growth        0.10

set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance       14.0

# macro rows, about 50 um inside the core edge
set edge_keepout       50.0
set macro_spacing      60.0
set group_gap          120.0
set macro_halo         10.0

# SRAM tops sit 0.8 um above a multiple of 6.9 um, which routes over their pins
set macro_top_pitch    6.9
set macro_top_offset   0.8

# instance, master, row (south or north), position in the row from the west
set macro_plan {
    u_map[0].u_macro  sky130_sram_1kbyte_1rw1r_32x256_8 south 0
    u_map[1].u_macro  sky130_sram_1kbyte_1rw1r_32x256_8 south 1
    u_hist[0].u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 south 2
    u_hist[1].u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 south 3
    u_map[2].u_macro  sky130_sram_1kbyte_1rw1r_32x256_8 north 0
    u_map[3].u_macro  sky130_sram_1kbyte_1rw1r_32x256_8 north 1
    u_hist[2].u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 north 2
    u_hist[3].u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 north 3
}

# dout1 faces north in R0, so the north row is mirrored to face it south
set row_orientation    {south R0 north MX}

# units held near their pins: the event FIFO at the west edge, the register
# bridge under the north gap and the slot output at the east edge; label,
# unit, side, shape and density
set unit_regions {
    ingress  u_evt_fifo   west  strip  0.25
    register u_cfg_bridge north square 0.5
    slots    u_slot_out   east  square 0.5
}

# A strip runs along its edge for this share of the central channel. The
# FIFO's square at 0.5 left its read multiplexers outside and overflowed
# global routing by 48 tracks; the strip at 0.25 spreads the same cells
# along the event pins.
set strip_height_share 0.8

# Synthesis leaves the FIFO's read multiplexers and write enables unnamed,
# so the region also takes the logic between these registers and the next
# registers on either side.
set region_cones {
    ingress u_evt_fifo.storage*
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# port patterns by edge; north and south pins stay in the gap between groups
set pin_edges {
    left   {evt_*}
    right  {slot_*}
    top    {ptg_* cfg_*}
    bottom {core_clk core_rst_n scan_*}
}
set pin_layers         {horizontal met3 vertical met2}

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

set signal_layers      met1-met4
set clock_layers       met3-met4

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS
set rail_width         0.48
set rail_pitch         5.44
set met4_width         1.6
set met4_pitch         27.14
set met4_offset        13.57
set met5_width         1.6
set met5_pitch         27.2
set met5_offset        13.6

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

# clock mux at the root of each domain, and the chains each domain gets
set scan_domains {
    core u_core_clk_mux.u_mux {0 1 2 3 4 5}
    evt  u_evt_clk_mux.u_mux  {6}
    cfg  u_cfg_clk_mux.u_mux  {7}
}
set scan_band_height   20.0

# first stages of synchronizers, which no chain may end on
set sync_first_stages  {*sync_stage\[0\]* *_rst_sync.stage_1*}

set scan_twins {
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

set place_density      0.60
