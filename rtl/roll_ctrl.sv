// =============================================================================
//  roll_ctrl.sv : frame roll and initialization walk
// =============================================================================

module roll_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             roll_start,
  input  logic [3:0]       hist_shift,
  input  logic [3:0][31:0] map_read_data,
  output logic             frame_parity,
  output logic             init_busy,
  output logic             roll_busy,
  output logic             roll_active,
  output logic             roll_read_en,
  output logic [7:0]       roll_read_addr,
  output logic             roll_write_en,
  output logic [7:0]       roll_write_addr,
  output logic [3:0]       roll_write_mask,
  output logic [3:0]       hist_write_en,
  output logic [9:0]       hist_write_addr,
  output logic [3:0][7:0]  hist_write_data,
  output logic [1:0]       frame_slot,
  output logic             newest_valid,
  output logic [7:0]       newest_addr,
  output logic             frame_done
);

  // ---------------------------------------------------------------------------
  //  History values
  // ---------------------------------------------------------------------------

  // the finished field is the one not selected by the toggled parity
  logic [3:0][7:0] history_value;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [15:0] finished_count;
      logic [15:0] shifted_count;

      finished_count = frame_parity ? map_read_data[bank][15:0] : map_read_data[bank][31:16];
      shifted_count  = finished_count >> hist_shift;

      if (|shifted_count[15:8]) begin
        history_value[bank] = 8'hFF;
      end else begin
        history_value[bank] = shifted_count[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Walk and roll sequence
  // ---------------------------------------------------------------------------

  logic       read_pending;
  logic [7:0] pending_addr;
  logic       clear_high;
  logic       clear_low;
  logic       history_write;
  logic [9:0] init_next;

  assign init_next = hist_write_addr + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy       <= 1'b1;
      roll_active     <= 1'b1;
      roll_busy       <= 1'b0;
      frame_parity    <= 1'b0;
      frame_slot      <= '0;
      roll_read_en    <= 1'b0;
      roll_read_addr  <= '0;
      read_pending    <= 1'b0;
      pending_addr    <= '0;
      roll_write_en   <= 1'b1;
      roll_write_addr <= '0;
      clear_high      <= 1'b1;
      clear_low       <= 1'b1;
      history_write   <= 1'b1;
      hist_write_addr <= '0;
      hist_write_data <= '0;
      newest_valid    <= 1'b0;
      frame_done      <= 1'b0;
    end else if (init_busy) begin
      // one history word a cycle, so each map word is cleared four times
      hist_write_addr <= init_next;
      roll_write_addr <= init_next[7:0];

      if (&hist_write_addr) begin
        init_busy     <= 1'b0;
        roll_active   <= 1'b0;
        roll_write_en <= 1'b0;
        history_write <= 1'b0;
      end
    end else begin
      // start
      if (roll_start) begin
        frame_parity <= !frame_parity;
        frame_slot   <= frame_slot + 2'd1;
        roll_busy    <= 1'b1;
        roll_active  <= 1'b1;
        roll_read_en <= 1'b1;
      end

      // read address wraps to zero after the last word
      if (roll_read_en) begin
        roll_read_addr <= roll_read_addr + 8'd1;
      end

      if (roll_read_en && &roll_read_addr) begin
        roll_read_en <= 1'b0;
      end

      // read data in flight
      read_pending <= roll_read_en;
      pending_addr <= roll_read_addr;

      // clear the finished field two edges after its read
      roll_write_en   <= read_pending;
      roll_write_addr <= pending_addr;
      clear_high      <= !frame_parity;
      clear_low       <= frame_parity;

      // History data is registered here, so the history write lands one edge
      // after the clear to keep the shifter off the macro input pins.
      history_write   <= roll_write_en;
      newest_valid    <= roll_write_en;
      hist_write_addr <= {frame_slot, roll_write_addr};

      if (roll_write_en) begin
        hist_write_data <= history_value;
      end

      // end after the last history write
      frame_done <= 1'b0;

      if (newest_valid && &newest_addr) begin
        roll_busy   <= 1'b0;
        roll_active <= 1'b0;
        frame_done  <= 1'b1;
      end
    end
  end

  assign roll_write_mask = {clear_high, clear_high, clear_low, clear_low};
  assign hist_write_en   = {4{history_write}};
  assign newest_addr     = hist_write_addr[7:0];

endmodule
