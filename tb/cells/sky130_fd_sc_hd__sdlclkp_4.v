// =============================================================================
//  sky130_fd_sc_hd__sdlclkp_4.v : behavioural kit clock gate for simulation
// =============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  // enable latch open while the clock is low
  always @(*) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
