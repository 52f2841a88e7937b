// =============================================================================
//  scan_shift_tb.sv : shift patterns through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  EXTRA      = 128;
  localparam real PERIOD_NS  = 40.0;

  // ---------------------------------------------------------------------------
  //  Design in scan shift
  // ---------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  logic        slot_valid;
  logic [95:0] slot_data;
  logic        ptg_valid;
  logic [10:0] ptg_x;
  logic [10:0] ptg_y;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // The functional clocks rest and every reset pin is high, because the
  // reset synchronizers pass the pins straight through in scan_mode.
  pcr dut (
    .evt_clk    (1'b0),
    .evt_rst_n  (1'b1),
    .evt_valid  (4'h0),
    .evt_data   (64'h0),
    .evt_frame  (1'b0),
    .evt_symbol (1'b0),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_ready (1'b0),
    .ptg_valid  (ptg_valid),
    .ptg_x      (ptg_x),
    .ptg_y      (ptg_y),
    .cfg_clk    (1'b0),
    .cfg_rst_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h00),
    .cfg_wdata  (32'h0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  //  Chain lengths
  // ---------------------------------------------------------------------------

  int lengths [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has a length of %0d", chain, lengths[chain]);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
  end

  // ---------------------------------------------------------------------------
  //  Shift
  // ---------------------------------------------------------------------------

  // one 32-bit Galois LFSR a chain, so that no two chains carry one pattern
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + EXTRA];
  int          compared [CHAINS];
  int          errors;

  initial begin
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]     = 32'h1234_5679 * (chain + 1);
      compared[chain] = 0;
    end
    #1;

    // Input bit t is taken at rising edge t + 1, so after p edges a chain of
    // length L shows bit p - L at its scan_out.
    for (int shift = 0; shift < longest + EXTRA; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]  = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        sent[chain][shift] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
      #(PERIOD_NS / 2) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 < lengths[chain]) continue;
        compared[chain]++;
        if (scan_out[chain] !== sent[chain][shift + 1 - lengths[chain]]) begin
          errors++;
          if (errors <= 20) begin
            $error("chain %0d after %0d edges: scan_out %b, bit %0d was %b", chain, shift + 1,
                   scan_out[chain], shift + 1 - lengths[chain], sent[chain][shift + 1 - lengths[chain]]);
          end
        end
      end
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared at scan_out", chain, lengths[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d bits differ", errors);
    end
    $finish;
  end

endmodule
