// =============================================================================
//  pcr_hist_sram.sv : history bank, 1024 words of 8 bits
// =============================================================================

module pcr_hist_sram (
  input  logic       clk,
  input  logic       write_en,
  input  logic [9:0] write_addr,
  input  logic [7:0] write_data,
  input  logic       read_en,
  input  logic [9:0] read_addr,
  output logic [7:0] read_data
);

  logic [7:0] unused_dout0;

  // port 0 writes only, port 1 reads; the simulation model stays quiet
  sky130_sram_1kbyte_1rw1r_8x1024_8 #(
    .VERBOSE (0)
  ) u_macro (
    .clk0   (clk),
    .csb0   (~write_en),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
