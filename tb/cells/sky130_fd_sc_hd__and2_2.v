// =============================================================================
//  sky130_fd_sc_hd__and2_2.v : behavioural kit cell for project simulation
// =============================================================================

module sky130_fd_sc_hd__and2_2 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule
