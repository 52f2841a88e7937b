// =============================================================================
//  pcr_reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================

module pcr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // the tester drives reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : stage_2;

endmodule
