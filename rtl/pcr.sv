// =============================================================================
//  pcr.sv : Vryheid-PCR photon-counting receiver, top level
// =============================================================================

module pcr #(
  parameter int LANES = 4
) (
  // events, west edge
  input  logic        evt_clk,
  input  logic        evt_rst_n,
  input  logic [3:0]  evt_valid,
  input  logic [63:0] evt_data,
  input  logic        evt_frame,
  input  logic        evt_symbol,

  // slot metrics, east edge
  output logic        slot_valid,
  output logic [95:0] slot_data,
  input  logic        slot_ready,

  // pointing report, north edge
  output logic        ptg_valid,
  output logic [10:0] ptg_x,
  output logic [10:0] ptg_y,

  // register port, north edge
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // clocks, reset and test, south edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  //  Clock roots and resets
  // ---------------------------------------------------------------------------

  logic core_clk_root;
  logic evt_clk_root;
  logic cfg_clk_root;

  pcr_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  pcr_clock_mux u_evt_clk_mux (
    .func_clk  (evt_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (evt_clk_root)
  );

  pcr_clock_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk_root)
  );

  logic core_rst_sync_n;
  logic evt_rst_sync_n;
  logic cfg_rst_sync_n;

  pcr_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  pcr_reset_sync u_evt_rst_sync (
    .clk       (evt_clk_root),
    .rst_in_n  (evt_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (evt_rst_sync_n)
  );

  pcr_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk_root),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  //  Register file outputs
  // ---------------------------------------------------------------------------

  logic [3:0]        hist_shift;
  logic [4:0]        filter_gain;
  logic [16:0]       window_floor;
  logic [14:0][15:0] weight_threshold;

  // ---------------------------------------------------------------------------
  //  Event ingress
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [3:0]  word_event_valid;
  logic [63:0] word_data;
  logic        word_frame;
  logic        word_symbol;
  logic [3:0]  word_drops;

  evt_fifo u_evt_fifo (
    .evt_clk          (evt_clk_root),
    .evt_rst_n        (evt_rst_sync_n),
    .core_clk         (core_clk_root),
    .core_rst_n       (core_rst_sync_n),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .evt_frame        (evt_frame),
    .evt_symbol       (evt_symbol),
    .word_valid       (word_valid),
    .word_event_valid (word_event_valid),
    .word_data        (word_data),
    .word_frame       (word_frame),
    .word_symbol      (word_symbol),
    .word_drops       (word_drops)
  );

  // ---------------------------------------------------------------------------
  //  Update queue, distributor and map banks
  // ---------------------------------------------------------------------------

  logic [3:0]       update_valid;
  logic [3:0][7:0]  update_addr;
  logic [3:0][2:0]  update_increment;
  logic [2:0]       update_discards;
  logic             frame_overrun;
  logic             roll_start;
  logic             roll_busy;
  logic             init_busy;
  logic             tracker_busy;
  logic             frame_parity;

  lane_dist #(
    .LANES (LANES)
  ) u_lane_dist (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .word_valid       (word_valid),
    .word_event_valid (word_event_valid),
    .word_data        (word_data),
    .word_frame       (word_frame),
    .init_busy        (init_busy),
    .roll_busy        (roll_busy),
    .tracker_busy     (tracker_busy),
    .update_valid     (update_valid),
    .update_addr      (update_addr),
    .update_increment (update_increment),
    .update_discards  (update_discards),
    .frame_overrun    (frame_overrun),
    .roll_start       (roll_start)
  );

  logic             roll_active;
  logic             roll_read_en;
  logic [7:0]       roll_read_addr;
  logic             roll_write_en;
  logic [7:0]       roll_write_addr;
  logic [3:0]       roll_write_mask;
  logic [3:0][31:0] map_read_data;

  logic [3:0]       map_sram_write_en;
  logic [3:0][7:0]  map_sram_write_addr;
  logic [3:0][3:0]  map_sram_write_mask;
  logic [3:0][31:0] map_sram_write_data;
  logic [3:0]       map_sram_read_en;
  logic [3:0][7:0]  map_sram_read_addr;
  logic [3:0][31:0] map_sram_read_data;

  logic [3:0]       hist_write_en;
  logic [9:0]       hist_write_addr;
  logic [3:0][7:0]  hist_write_data;
  logic [3:0]       hist_read_en;
  logic [3:0][9:0]  hist_read_addr;
  logic [3:0][7:0]  hist_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    map_update u_map_update (
      .clk              (core_clk_root),
      .rst_n            (core_rst_sync_n),
      .frame_parity     (frame_parity),
      .update_valid     (update_valid[bank]),
      .update_addr      (update_addr[bank]),
      .update_increment (update_increment[bank]),
      .roll_active      (roll_active),
      .roll_read_en     (roll_read_en),
      .roll_read_addr   (roll_read_addr),
      .roll_write_en    (roll_write_en),
      .roll_write_addr  (roll_write_addr),
      .roll_write_mask  (roll_write_mask),
      .read_data        (map_read_data[bank]),
      .sram_write_en    (map_sram_write_en[bank]),
      .sram_write_addr  (map_sram_write_addr[bank]),
      .sram_write_mask  (map_sram_write_mask[bank]),
      .sram_write_data  (map_sram_write_data[bank]),
      .sram_read_en     (map_sram_read_en[bank]),
      .sram_read_addr   (map_sram_read_addr[bank]),
      .sram_read_data   (map_sram_read_data[bank])
    );

  end

  // count map, one macro a bank
  pcr_map_sram u_map [3:0] (
    .clk        (core_clk_root),
    .write_en   (map_sram_write_en),
    .write_addr (map_sram_write_addr),
    .write_mask (map_sram_write_mask),
    .write_data (map_sram_write_data),
    .read_en    (map_sram_read_en),
    .read_addr  (map_sram_read_addr),
    .read_data  (map_sram_read_data)
  );

  // four frames of history, one macro a bank
  pcr_hist_sram u_hist [3:0] (
    .clk        (core_clk_root),
    .write_en   (hist_write_en),
    .write_addr (hist_write_addr),
    .write_data (hist_write_data),
    .read_en    (hist_read_en),
    .read_addr  (hist_read_addr),
    .read_data  (hist_read_data)
  );

  // ---------------------------------------------------------------------------
  //  Roll and initialization walk
  // ---------------------------------------------------------------------------

  logic [1:0] frame_slot;
  logic       newest_valid;
  logic [7:0] newest_addr;
  logic       frame_done;

  roll_ctrl u_roll_ctrl (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .roll_start      (roll_start),
    .hist_shift      (hist_shift),
    .map_read_data   (map_read_data),
    .frame_parity    (frame_parity),
    .init_busy       (init_busy),
    .roll_busy       (roll_busy),
    .roll_active     (roll_active),
    .roll_read_en    (roll_read_en),
    .roll_read_addr  (roll_read_addr),
    .roll_write_en   (roll_write_en),
    .roll_write_addr (roll_write_addr),
    .roll_write_mask (roll_write_mask),
    .hist_write_en   (hist_write_en),
    .hist_write_addr (hist_write_addr),
    .hist_write_data (hist_write_data),
    .frame_slot      (frame_slot),
    .newest_valid    (newest_valid),
    .newest_addr     (newest_addr),
    .frame_done      (frame_done)
  );

  // ---------------------------------------------------------------------------
  //  Tracker: window sums and spot fit
  // ---------------------------------------------------------------------------

  logic                   window_clk;
  logic                   window_clk_en;
  logic                   fit_clk;
  logic                   fit_clk_en;
  logic                   sums_done;
  logic                   window_busy;
  logic                   fit_busy;
  logic [4:0]             window_x;
  logic [4:0]             window_y;
  logic [9:0][9:0][9:0]   window_sums;
  logic [10:0]            center_x;
  logic [10:0]            center_y;
  logic                   report_valid;

  pcr_clock_gate u_window_clk_gate (
    .clk       (core_clk_root),
    .enable    (window_clk_en),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  window_sum u_window_sum (
    .clk            (window_clk),
    .clk_free       (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .roll_start     (roll_start),
    .center_x       (center_x),
    .center_y       (center_y),
    .frame_slot     (frame_slot),
    .newest_valid   (newest_valid),
    .newest_addr    (newest_addr),
    .newest_data    (hist_write_data),
    .hist_read_en   (hist_read_en),
    .hist_read_addr (hist_read_addr),
    .hist_read_data (hist_read_data),
    .clk_en         (window_clk_en),
    .busy           (window_busy),
    .sums_done      (sums_done),
    .window_x       (window_x),
    .window_y       (window_y),
    .window_sums    (window_sums)
  );

  pcr_clock_gate u_fit_clk_gate (
    .clk       (core_clk_root),
    .enable    (fit_clk_en),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  spot_fit u_spot_fit (
    .clk          (fit_clk),
    .clk_free     (core_clk_root),
    .rst_n        (core_rst_sync_n),
    .sums_done    (sums_done),
    .window_x     (window_x),
    .window_y     (window_y),
    .window_sums  (window_sums),
    .window_floor (window_floor),
    .filter_gain  (filter_gain),
    .clk_en       (fit_clk_en),
    .busy         (fit_busy),
    .center_x     (center_x),
    .center_y     (center_y),
    .report_valid (report_valid)
  );

  assign tracker_busy = roll_busy | window_busy | fit_busy;

  ptg_out u_ptg_out (
    .clk          (core_clk_root),
    .rst_n        (core_rst_sync_n),
    .report_valid (report_valid),
    .center_x     (center_x),
    .center_y     (center_y),
    .ptg_valid    (ptg_valid),
    .ptg_x        (ptg_x),
    .ptg_y        (ptg_y)
  );

  // ---------------------------------------------------------------------------
  //  Weight lanes, slot accumulator and slot output
  // ---------------------------------------------------------------------------

  logic [3:0]      weight_valid;
  logic [3:0][4:0] weight_slot;
  logic [3:0]      weight_parity;
  logic [3:0][3:0] weight_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    weight_lane u_weight_lane (
      .clk              (core_clk_root),
      .rst_n            (core_rst_sync_n),
      .event_valid      (word_valid & word_event_valid[lane]),
      .event_data       (word_data[16*lane +: 16]),
      .center_x         (center_x),
      .center_y         (center_y),
      .weight_threshold (weight_threshold),
      .weight_valid     (weight_valid[lane]),
      .weight_slot      (weight_slot[lane]),
      .weight_parity    (weight_parity[lane]),
      .weight_value     (weight_value[lane])
    );

  end

  logic [1:0]              bank_waiting;
  logic                    bank_oldest;
  logic [1:0][15:0][10:0]  bank_metric;
  logic [1:0][15:0]        bank_guard;
  logic [1:0][7:0]         bank_gap;
  logic [1:0]              bank_sent;
  logic                    symbol_discard;

  slot_accum u_slot_accum (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .word_valid     (word_valid),
    .word_symbol    (word_symbol),
    .weight_valid   (weight_valid),
    .weight_slot    (weight_slot),
    .weight_parity  (weight_parity),
    .weight_value   (weight_value),
    .bank_sent      (bank_sent),
    .bank_waiting   (bank_waiting),
    .bank_oldest    (bank_oldest),
    .bank_metric    (bank_metric),
    .bank_guard     (bank_guard),
    .bank_gap       (bank_gap),
    .symbol_discard (symbol_discard)
  );

  slot_out u_slot_out (
    .clk          (core_clk_root),
    .rst_n        (core_rst_sync_n),
    .bank_waiting (bank_waiting),
    .bank_oldest  (bank_oldest),
    .bank_metric  (bank_metric),
    .bank_guard   (bank_guard),
    .bank_gap     (bank_gap),
    .bank_sent    (bank_sent),
    .slot_valid   (slot_valid),
    .slot_data    (slot_data),
    .slot_ready   (slot_ready)
  );

  // ---------------------------------------------------------------------------
  //  Register bridge and register file
  // ---------------------------------------------------------------------------

  logic        reg_strobe;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        regs_clk;

  cfg_bridge u_cfg_bridge (
    .cfg_clk    (cfg_clk_root),
    .cfg_rst_n  (cfg_rst_sync_n),
    .core_clk   (core_clk_root),
    .core_rst_n (core_rst_sync_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .reg_strobe (reg_strobe),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // configuration registers change only on a register write
  pcr_clock_gate u_regs_clk_gate (
    .clk       (core_clk_root),
    .enable    (reg_strobe & reg_write),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  pcr_regs #(
    .LANES (LANES)
  ) u_pcr_regs (
    .clk              (core_clk_root),
    .config_clk       (regs_clk),
    .rst_n            (core_rst_sync_n),
    .reg_strobe       (reg_strobe),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .fifo_drops       (word_valid ? word_drops : 4'd0),
    .update_discards  (update_discards),
    .frame_overrun    (frame_overrun),
    .symbol_discard   (symbol_discard),
    .frame_done       (frame_done),
    .center_x         (center_x),
    .center_y         (center_y),
    .hist_shift       (hist_shift),
    .filter_gain      (filter_gain),
    .window_floor     (window_floor),
    .weight_threshold (weight_threshold)
  );

  // ---------------------------------------------------------------------------
  //  Scan chain ends
  // ---------------------------------------------------------------------------

  // Each chain is stitched between its input gate and its output gate; with
  // no chain stitched the input passes straight through. Both gates hold the
  // chain's ends low outside scan_mode, so no functional path starts or ends
  // at a scan port.
  logic [7:0] chain_head;

  pcr_scan_in_gate u_scan_in_gate [7:0] (
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .chain_head (chain_head)
  );

  pcr_scan_out_gate u_scan_out_gate [7:0] (
    .scan_mode  (scan_mode),
    .chain_tail (chain_head),
    .scan_out   (scan_out)
  );

endmodule
