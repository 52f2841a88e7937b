// =============================================================================
//  pcr_scan_in_gate.sv : scan chain input, held low outside scan mode
// =============================================================================

module pcr_scan_in_gate (
  input  logic scan_mode,
  input  logic scan_in,
  output logic chain_head
);

  sky130_fd_sc_hd__and2_2 u_gate (
    .A (scan_mode),
    .B (scan_in),
    .X (chain_head)
  );

endmodule
