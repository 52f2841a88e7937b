// =============================================================================
//  fit_divider.sv : restoring divider, ten quotient bits
// =============================================================================

module fit_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [16:0] remainder_in,
  input  logic [9:0]  dividend_low,
  input  logic [16:0] divisor,
  output logic [9:0]  quotient
);

  logic [16:0] remainder;
  logic [9:0]  pending;
  logic [16:0] divisor_held;
  logic [17:0] shifted;
  logic        fits;

  // one quotient bit a cycle
  assign shifted = {remainder, pending[9]};
  assign fits    = shifted >= {1'b0, divisor_held};

  // The divider steps in every cycle without a load, so the quotient is
  // read exactly ten cycles after its load.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder    <= remainder_in;
      pending      <= dividend_low;
      divisor_held <= divisor;
      quotient     <= '0;
    end else begin
      remainder    <= fits ? 17'(shifted - {1'b0, divisor_held}) : shifted[16:0];
      pending      <= {pending[8:0], 1'b0};
      quotient     <= {quotient[8:0], fits};
    end
  end

endmodule
