// =============================================================================
//  pcr_clock_mux.sv : functional or scan clock at a clock root
// =============================================================================

module pcr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // kit cell, so that the clock root is one known arc
  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
