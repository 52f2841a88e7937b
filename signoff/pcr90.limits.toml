# ==============================================================================
#  pcr90.limits.toml : Vryheid-PCR 90 MHz grade, limits from the specification
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 74000                      # ceiling: twice the estimate of 37,000

# ------------------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ------------------------------------------------------------------------------
#  Layers, supply and drop
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# each SRAM counted at 4 mW (estimate)
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 11.0                # crossings and asynchronous inputs, under one core_clk period

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 11.111            # 90 MHz grade
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = "evt_clk"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.40]

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["core_clk", "evt_clk", "cfg_clk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# events, west edge
[[timing.port]]
name     = ["evt_valid*", "evt_data*", "evt_frame", "evt_symbol"]
modes    = ["func"]
input_ns = [0.0, 7.2]

# slot metrics, east edge: the chip's budgets, as at 75 MHz
[[timing.port]]
name     = "slot_ready"
modes    = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = ["slot_valid", "slot_data*"]
modes     = ["func"]
output_ns = [0.0, 5.3]

# pointing report, north edge: the chip's budget, as at 75 MHz
[[timing.port]]
name      = "ptg_*"
modes     = ["func"]
output_ns = [0.0, 6.7]

# register port, north edge
[[timing.port]]
name      = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 27.5]
output_ns = [0.0, 27.5]

# scan chains, south edge
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every other port, and every port in shift mode
[[timing.port]]
name      = "*"
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------------------

# ingest: LANES events per core cycle on distinct banks or one pixel, outside the roll
[[goal]]
figure = "ingest_per_lane"
value  = "bench_ingest_events_per_cycle / bench_update_lanes"
min    = 1.0

# throughput: four lanes at 90 MHz are 360 M events/s
[[goal]]
figure = "ingest_mevents_per_s"
value  = "bench_ingest_events_per_cycle * 90.0"
min    = 360.0

# outline: the same slot of the chip as the 75 MHz releases
[[goal]]
figure = "die_area_um2"
max    = 4.48e6
