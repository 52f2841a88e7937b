// =============================================================================
//  pcr_scan_out_gate.sv : scan chain output, low outside scan mode
// =============================================================================

module pcr_scan_out_gate (
  input  logic scan_mode,
  input  logic chain_tail,
  output logic scan_out
);

  sky130_fd_sc_hd__and2_2 u_gate (
    .A (scan_mode),
    .B (chain_tail),
    .X (scan_out)
  );

endmodule
