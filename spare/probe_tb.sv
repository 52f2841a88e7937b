// =============================================================================
//  probe_tb.sv : ID version and read count of the metal-only probe
// =============================================================================

`timescale 1ns/1ps

module probe_tb;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real EVT_PERIOD_NS  = 16.0;
  localparam real CFG_PERIOD_NS  = 50.0;
  localparam real RESET_NS       = 200.0;
  localparam int  ACK_TIMEOUT    = 200;

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_FRAMES  = 8'h0C;
  localparam logic [31:0] ID_EXPECTED  = {16'h5043, 8'h03, 8'd4};
  localparam int          ID_READS     = 3;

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
  //  Design in functional mode, without events
  // ---------------------------------------------------------------------------

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;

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
    .evt_valid  (4'h0),
    .evt_data   (64'h0),
    .evt_frame  (1'b0),
    .evt_symbol (1'b0),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_ready (1'b1),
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
  //  Register port
  // ---------------------------------------------------------------------------

  int failures = 0;

  // four-phase read: request until acknowledge, data taken with it
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we   = 1'b0;
    cfg_addr = address;
    cfg_req  = 1'b1;
    data     = 'x;
    for (int edges = 0; cfg_ack !== 1'b1; edges++) begin
      if (edges == ACK_TIMEOUT) begin
        $error("no acknowledge of the read of register 0x%02h", address);
        failures++;
        break;
      end
      @(negedge cfg_clk);
    end
    data    = cfg_rdata;
    cfg_req = 1'b0;
    for (int edges = 0; cfg_ack !== 1'b0; edges++) begin
      if (edges == ACK_TIMEOUT) begin
        $error("acknowledge of register 0x%02h stays high", address);
        failures++;
        break;
      end
      @(negedge cfg_clk);
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("MISMATCH %s: read 0x%08h, expected 0x%08h", what, seen, wanted);
      failures++;
    end else begin
      $display("read %s: 0x%08h", what, seen);
    end
  endtask

  // ---------------------------------------------------------------------------
  //  Reads
  // ---------------------------------------------------------------------------

  // Without events no frame rolls, so FRAMES counts the ID reads alone.
  initial begin
    logic [31:0] data;

    #(RESET_NS);
    core_rst_n = 1'b1;
    evt_rst_n  = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (50) @(posedge core_clk);

    register_read(ADDR_FRAMES, data);
    expect_value("FRAMES after reset", data, 32'd0);
    for (int read = 1; read <= ID_READS; read++) begin
      register_read(ADDR_ID, data);
      expect_value($sformatf("ID %0d", read), data, ID_EXPECTED);
      register_read(ADDR_FRAMES, data);
      expect_value($sformatf("FRAMES after %0d ID reads", read), data, 32'(read));
    end

    if (failures == 0) begin
      $display("PROBE PASS: version 0x%02h, %0d ID reads counted", ID_EXPECTED[15:8], ID_READS);
    end else begin
      $display("PROBE FAIL: %0d mismatches", failures);
      $error("probe bench failed");
    end
    $finish;
  end

endmodule
