// =============================================================================
//  reset_x_tb.sv : control outputs known after reset, four states
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real EVT_PERIOD_NS  = 16.0;
  localparam real CFG_PERIOD_NS  = 50.0;
  localparam real RESET_NS       = 200.0;
  localparam int  EVENT_CYCLES   = 2500;
  localparam int  SYMBOL_CYCLES  = 20;
  localparam int  FRAME_CYCLES   = 500;
  localparam int  ACK_TIMEOUT    = 200;

  // ---------------------------------------------------------------------------
  //  Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic evt_clk    = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic evt_rst_n  = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(EVT_PERIOD_NS / 2)  evt_clk  = ~evt_clk;
  always #(CFG_PERIOD_NS / 2)  cfg_clk  = ~cfg_clk;

  // ---------------------------------------------------------------------------
  //  Design in functional mode
  // ---------------------------------------------------------------------------

  logic [3:0]  evt_valid  = '0;
  logic [63:0] evt_data   = '0;
  logic        evt_frame  = 1'b0;
  logic        evt_symbol = 1'b0;
  logic        slot_ready = 1'b0;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [7:0]  cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;

  logic        slot_valid;
  logic [95:0] slot_data;
  logic        ptg_valid;
  logic [10:0] ptg_x;
  logic [10:0] ptg_y;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  pcr dut (
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_frame  (evt_frame),
    .evt_symbol (evt_symbol),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_ready (slot_ready),
    .ptg_valid  (ptg_valid),
    .ptg_x      (ptg_x),
    .ptg_y      (ptg_y),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  //  Unknown control outputs
  // ---------------------------------------------------------------------------

  // Sampled every nanosecond from the end of reset to the end of the run.
  bit checking = 1'b0;
  int samples  = 0;
  int unknown  = 0;

  always #1 begin
    if (checking) begin
      samples++;
      if ($isunknown({slot_valid, ptg_valid, cfg_ack, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("unknown control output: slot_valid %b ptg_valid %b cfg_ack %b scan_out %b",
                 slot_valid, ptg_valid, cfg_ack, scan_out);
        end
      end
    end
  end

  // activity, so that a quiet design is seen
  int slot_beats = 0;
  int reports    = 0;
  int reads      = 0;

  always @(posedge core_clk) begin
    if (slot_valid === 1'b1 && slot_ready === 1'b1) slot_beats++;
    if (ptg_valid === 1'b1) reports++;
  end

  always @(posedge cfg_ack) reads++;

  // ---------------------------------------------------------------------------
  //  Stimulus
  // ---------------------------------------------------------------------------

  task automatic register_read(input logic [7:0] address);
    @(negedge cfg_clk);
    cfg_we   = 1'b0;
    cfg_addr = address;
    cfg_req  = 1'b1;
    for (int edges = 0; cfg_ack !== 1'b1; edges++) begin
      if (edges == ACK_TIMEOUT) begin
        $error("no acknowledge of the read of register %0d", address);
        break;
      end
      @(negedge cfg_clk);
    end
    cfg_req = 1'b0;
    for (int edges = 0; cfg_ack !== 1'b0; edges++) begin
      if (edges == ACK_TIMEOUT) begin
        $error("acknowledge of register %0d stays high", address);
        break;
      end
      @(negedge cfg_clk);
    end
  endtask

  // All three resets at the minimum length of core_rst_n, then events and
  // register reads with random gaps and random backpressure.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    evt_rst_n  = 1'b1;
    cfg_rst_n  = 1'b1;
    checking   = 1'b1;

    repeat (50) @(posedge core_clk);
    register_read(8'h00);

    fork
      begin
        for (int cycle = 0; cycle < EVENT_CYCLES; cycle++) begin
          @(negedge evt_clk);
          evt_valid  = 4'($urandom);
          evt_data   = {$urandom, $urandom};
          evt_frame  = (cycle % FRAME_CYCLES) == 0;
          evt_symbol = (cycle % SYMBOL_CYCLES) == 0;
        end
        @(negedge evt_clk);
        evt_valid  = '0;
        evt_frame  = 1'b0;
        evt_symbol = 1'b0;
      end
      begin
        for (int cycle = 0; cycle < EVENT_CYCLES; cycle++) begin
          @(negedge core_clk);
          slot_ready = ($urandom % 4) != 0;
        end
      end
      begin
        repeat (20) begin
          repeat ($urandom % 40) @(negedge cfg_clk);
          register_read(8'($urandom % 16));
        end
      end
    join

    repeat (1000) @(posedge core_clk);
    checking = 1'b0;

    // verdict
    $display("after reset: %0d slot beats, %0d pointing reports, %0d register reads", slot_beats, reports, reads);
    if (samples == 0) begin
      $display("XSIM FAIL: no samples taken");
    end else if (unknown == 0) begin
      $display("XSIM PASS: control outputs known in %0d samples after reset", samples);
    end else begin
      $display("XSIM FAIL: control outputs unknown in %0d of %0d samples", unknown, samples);
    end
    $finish;
  end

endmodule
