// =============================================================================
//  slot_out.sv : slot metric beats on valid/ready
// =============================================================================

module slot_out (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             bank_waiting,
  input  logic                   bank_oldest,
  input  logic [1:0][15:0][10:0] bank_metric,
  input  logic [1:0][15:0]       bank_guard,
  input  logic [1:0][7:0]        bank_gap,
  output logic [1:0]             bank_sent,
  output logic                   slot_valid,
  output logic [95:0]            slot_data,
  input  logic                   slot_ready
);

  // ---------------------------------------------------------------------------
  //  Beat sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ZERO,
    BEAT0,
    BEAT1,
    DRAIN
  } beat_state_t;

  beat_state_t beat_state;
  logic        send_bank;
  logic [8:0]  zero_left;
  logic        bank_pick;
  logic        start_plain;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_take;
  logic [95:0] beat_data;
  logic        last_beat_accepted;

  assign bank_pick = bank_waiting[bank_oldest] ? bank_oldest : ~bank_oldest;

  // a bank without a gap offers its first beat in the cycle it is picked
  assign start_plain = (beat_state == IDLE) & (|bank_waiting) & (bank_gap[bank_pick] == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_state <= IDLE;
      send_bank  <= 1'b0;
      zero_left  <= '0;
    end else begin
      case (beat_state)
        IDLE: begin
          if (|bank_waiting) begin
            send_bank <= bank_pick;
            zero_left <= {bank_gap[bank_pick], 1'b0};
            if (!start_plain) begin
              beat_state <= ZERO;
            end else if (beat_take) begin
              beat_state <= BEAT1;
            end else begin
              beat_state <= BEAT0;
            end
          end
        end
        ZERO: begin
          if (beat_take) begin
            zero_left <= zero_left - 9'd1;
            if (zero_left == 9'd1) begin
              beat_state <= BEAT0;
            end
          end
        end
        BEAT0: begin
          if (beat_take) begin
            beat_state <= BEAT1;
          end
        end
        BEAT1: begin
          if (beat_take) begin
            beat_state <= DRAIN;
          end
        end
        default: begin
          if (last_beat_accepted) begin
            beat_state <= IDLE;
          end
        end
      endcase
    end
  end

  // The bank is freed in the cycle its last beat leaves the port, so the
  // output buffer never holds a third symbol.
  assign bank_sent[0] = (beat_state == DRAIN) & last_beat_accepted & ~send_bank;
  assign bank_sent[1] = (beat_state == DRAIN) & last_beat_accepted & send_bank;

  // beats of the chosen bank, guard byte on top, zero beats for a gap
  always_comb begin
    case (beat_state)
      IDLE:    beat_data = {bank_guard[bank_pick][7:0], bank_metric[bank_pick][7:0]};
      BEAT0:   beat_data = {bank_guard[send_bank][7:0], bank_metric[send_bank][7:0]};
      BEAT1:   beat_data = {bank_guard[send_bank][15:8], bank_metric[send_bank][15:8]};
      default: beat_data = '0;
    endcase
  end

  assign beat_valid = start_plain | (beat_state == ZERO) | (beat_state == BEAT0) | (beat_state == BEAT1);
  assign beat_take  = beat_valid & beat_ready;

  // ---------------------------------------------------------------------------
  //  Output register with skid entry
  // ---------------------------------------------------------------------------

  // slot_ready only steers register enables, so it has no path to the pins
  logic        skid_valid;
  logic [95:0] skid_data;
  logic        output_free;

  assign beat_ready  = ~skid_valid;
  assign output_free = ~slot_valid | slot_ready;

  assign last_beat_accepted = ~skid_valid & output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_data  <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else if (output_free) begin
      slot_valid <= skid_valid | beat_take;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        slot_data <= skid_data;
      end else if (beat_take) begin
        slot_data <= beat_data;
      end
    end else if (beat_take) begin
      skid_valid <= 1'b1;
      skid_data  <= beat_data;
    end
  end

endmodule
