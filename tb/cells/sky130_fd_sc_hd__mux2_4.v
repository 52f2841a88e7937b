// =============================================================================
//  sky130_fd_sc_hd__mux2_4.v : behavioural kit cell for project simulation
// =============================================================================

module sky130_fd_sc_hd__mux2_4 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
