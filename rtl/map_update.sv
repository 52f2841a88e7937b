// =============================================================================
//  map_update.sv : one-cycle count update for one map bank
// =============================================================================

module map_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_parity,
  input  logic        update_valid,
  input  logic [7:0]  update_addr,
  input  logic [2:0]  update_increment,
  input  logic        roll_active,
  input  logic        roll_read_en,
  input  logic [7:0]  roll_read_addr,
  input  logic        roll_write_en,
  input  logic [7:0]  roll_write_addr,
  input  logic [3:0]  roll_write_mask,
  output logic [31:0] read_data,
  output logic        sram_write_en,
  output logic [7:0]  sram_write_addr,
  output logic [3:0]  sram_write_mask,
  output logic [31:0] sram_write_data,
  output logic        sram_read_en,
  output logic [7:0]  sram_read_addr,
  input  logic [31:0] sram_read_data
);

  // ---------------------------------------------------------------------------
  //  Read port
  // ---------------------------------------------------------------------------

  assign sram_read_en   = roll_active ? roll_read_en   : update_valid;
  assign sram_read_addr = roll_active ? roll_read_addr : update_addr;

  // ---------------------------------------------------------------------------
  //  Pipeline registers
  // ---------------------------------------------------------------------------

  // update in its read cycle
  logic        lookup_valid;
  logic [7:0]  lookup_addr;
  logic [2:0]  lookup_increment;

  // update in its write cycle
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [2:0]  write_increment;
  logic        forward_newer;
  logic        forward_older;

  // results of the two previous updates
  logic        newer_valid;
  logic [7:0]  newer_addr;
  logic [15:0] newer_count;
  logic [15:0] older_count;

  logic [15:0] updated_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid     <= 1'b0;
      lookup_addr      <= '0;
      lookup_increment <= '0;
      read_data        <= '0;
      write_valid      <= 1'b0;
      write_addr       <= '0;
      write_increment  <= '0;
      forward_newer    <= 1'b0;
      forward_older    <= 1'b0;
      newer_valid      <= 1'b0;
      newer_addr       <= '0;
      newer_count      <= '0;
      older_count      <= '0;
    end else begin
      lookup_valid     <= update_valid;
      lookup_addr      <= update_addr;
      lookup_increment <= update_increment;

      read_data        <= sram_read_data;

      // The two previous updates write at or after the edge that captured
      // this read, so their results are forwarded. The address matches are
      // found a cycle early to keep the compare off the write data path.
      write_valid      <= lookup_valid;
      write_addr       <= lookup_addr;
      write_increment  <= lookup_increment;
      forward_newer    <= write_valid & (write_addr == lookup_addr);
      forward_older    <= newer_valid & (newer_addr == lookup_addr);

      newer_valid      <= write_valid;
      newer_addr       <= write_addr;
      newer_count      <= updated_count;
      older_count      <= newer_count;
    end
  end

  // ---------------------------------------------------------------------------
  //  Saturating increment
  // ---------------------------------------------------------------------------

  logic [15:0] base_count;
  logic [16:0] sum;

  always_comb begin
    if (forward_newer) begin
      base_count = newer_count;
    end else if (forward_older) begin
      base_count = older_count;
    end else if (frame_parity) begin
      base_count = read_data[31:16];
    end else begin
      base_count = read_data[15:0];
    end
  end

  assign sum           = {1'b0, base_count} + {14'd0, write_increment};
  assign updated_count = sum[16] ? 16'hFFFF : sum[15:0];

  // ---------------------------------------------------------------------------
  //  Write port
  // ---------------------------------------------------------------------------

  // the roll and the initialization walk write zero under their own mask
  assign sram_write_en   = roll_active ? roll_write_en   : write_valid;
  assign sram_write_addr = roll_active ? roll_write_addr : write_addr;
  assign sram_write_mask = roll_active ? roll_write_mask : {frame_parity, frame_parity, !frame_parity, !frame_parity};
  assign sram_write_data = roll_active ? 32'd0           : {updated_count, updated_count};

endmodule
