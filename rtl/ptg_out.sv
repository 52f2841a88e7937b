// =============================================================================
//  ptg_out.sv : registered pointing report
// =============================================================================

module ptg_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        report_valid,
  input  logic [10:0] center_x,
  input  logic [10:0] center_y,
  output logic        ptg_valid,
  output logic [10:0] ptg_x,
  output logic [10:0] ptg_y
);

  localparam logic [10:0] CENTER_RESET = 11'd992;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptg_valid <= 1'b0;
      ptg_x     <= CENTER_RESET;
      ptg_y     <= CENTER_RESET;
    end else begin
      ptg_valid <= report_valid;
      if (report_valid) begin
        ptg_x <= center_x;
        ptg_y <= center_y;
      end
    end
  end

endmodule
