// =============================================================================
//  slot_accum.sv : slot metrics per symbol, one bank per parity
// =============================================================================

module slot_accum (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   word_valid,
  input  logic                   word_symbol,
  input  logic [3:0]             weight_valid,
  input  logic [3:0][4:0]        weight_slot,
  input  logic [3:0]             weight_parity,
  input  logic [3:0][3:0]        weight_value,
  input  logic [1:0]             bank_sent,
  output logic [1:0]             bank_waiting,
  output logic                   bank_oldest,
  output logic [1:0][15:0][10:0] bank_metric,
  output logic [1:0][15:0]       bank_guard,
  output logic [1:0][7:0]        bank_gap,
  output logic                   symbol_discard
);

  // ---------------------------------------------------------------------------
  //  Symbol strobe, aligned with the weight lanes
  // ---------------------------------------------------------------------------

  logic [1:0] symbol_delay;
  logic       strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_delay <= '0;
    end else begin
      symbol_delay <= {symbol_delay[0], word_valid & word_symbol};
    end
  end

  assign strobe = symbol_delay[1];

  // ---------------------------------------------------------------------------
  //  Symbol control
  // ---------------------------------------------------------------------------

  logic       open_parity;
  logic       known;
  logic       started;
  logic       discarding;
  logic       discard_parity;
  logic [7:0] gap_pending;
  logic [1:0] close_stage;
  logic [1:0] close_final;

  logic       any_event;
  logic       lowest_parity;
  logic       open_parity_next;
  logic       known_next;
  logic       started_next;
  logic [1:0] waiting_ahead;
  logic       close_now;
  logic [1:0] close_request;
  logic       discard_now;
  logic       discarding_next;
  logic       discard_parity_next;

  assign any_event = |weight_valid;

  // parity of the lowest valid lane
  always_comb begin
    lowest_parity = weight_parity[3];
    for (int lane = 2; lane >= 0; lane--) begin
      if (weight_valid[lane]) begin
        lowest_parity = weight_parity[lane];
      end
    end
  end

  always_comb begin
    if (any_event) begin
      open_parity_next = lowest_parity;
    end else if (strobe) begin
      open_parity_next = ~open_parity;
    end else begin
      open_parity_next = open_parity;
    end
  end

  assign known_next   = known | any_event;
  assign started_next = started | strobe;

  // A close reaches bank_waiting two cycles after it is decided, together
  // with the last events of the closed symbol, so closes on the way count
  // as waiting here.
  assign waiting_ahead = bank_waiting | close_stage | close_final;

  // close the finished symbol
  assign close_now = strobe & known_next & started & ~discarding;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      close_request[bank] = close_now & (open_parity_next != bank[0]) & ~waiting_ahead[bank];
    end
  end

  // open the next symbol, discarded whole if its bank still waits
  assign discard_now = strobe & waiting_ahead[open_parity_next];

  assign discarding_next     = strobe ? discard_now : discarding;
  assign discard_parity_next = strobe ? open_parity_next : discard_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_parity    <= 1'b0;
      known          <= 1'b0;
      started        <= 1'b0;
      discarding     <= 1'b0;
      discard_parity <= 1'b0;
      close_stage    <= '0;
      close_final    <= '0;
      symbol_discard <= 1'b0;
      gap_pending    <= '0;
      bank_gap       <= '0;
    end else begin
      open_parity    <= open_parity_next;
      known          <= known_next;
      started        <= started_next;
      discarding     <= discarding_next;
      discard_parity <= discard_parity_next;
      close_stage    <= close_request;
      close_final    <= close_stage;
      symbol_discard <= discard_now;
      if (discard_now) begin
        gap_pending <= gap_pending + {7'd0, gap_pending != 8'd255};
      end else if (strobe) begin
        gap_pending                <= '0;
        bank_gap[open_parity_next] <= gap_pending;
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Event selection
  // ---------------------------------------------------------------------------

  // Until the first strobe only the opening symbol's events are kept, which
  // stands for clearing the partial symbol after reset. Events for a bank
  // that waits are dropped, so slot_out always reads a stable bank.
  logic [3:0]      event_take;
  logic [3:0]      lane_valid;
  logic [3:0]      lane_bank;
  logic [3:0][4:0] lane_slot;
  logic [3:0][3:0] lane_weight;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      event_take[lane] = weight_valid[lane]
                       & (started | (strobe & (weight_parity[lane] == open_parity_next)))
                       & ~waiting_ahead[weight_parity[lane]]
                       & ~(discarding_next & (weight_parity[lane] == discard_parity_next));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      lane_bank   <= '0;
      lane_slot   <= '0;
      lane_weight <= '0;
    end else begin
      lane_valid  <= event_take;
      lane_bank   <= weight_parity;
      lane_slot   <= weight_slot;
      lane_weight <= weight_value;
    end
  end

  // ---------------------------------------------------------------------------
  //  Slot sums
  // ---------------------------------------------------------------------------

  logic [1:0][15:0][5:0] metric_step;
  logic [1:0][15:0][5:0] metric_step_next;
  logic [1:0][2:0]       guard_step;
  logic [1:0][2:0]       guard_step_next;

  // lanes hitting one slot are summed first, then added once
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      guard_step_next[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] && lane_bank[lane] == bank[0] && lane_slot[lane][4:2] == 3'b100) begin
          guard_step_next[bank] = guard_step_next[bank] + 3'd1;
        end
      end

      for (int slot = 0; slot < 16; slot++) begin
        metric_step_next[bank][slot] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_valid[lane] && lane_bank[lane] == bank[0] && lane_slot[lane] == slot[4:0]) begin
            metric_step_next[bank][slot] = metric_step_next[bank][slot] + {2'b00, lane_weight[lane]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_step <= '0;
      guard_step  <= '0;
    end else begin
      metric_step <= metric_step_next;
      guard_step  <= guard_step_next;
    end
  end

  // ---------------------------------------------------------------------------
  //  Saturating metric and guard update
  // ---------------------------------------------------------------------------

  logic [1:0][15:0][11:0] metric_sum;
  logic [1:0][16:0]       guard_sum;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      guard_sum[bank] = {1'b0, bank_guard[bank]} + {14'd0, guard_step[bank]};
      for (int slot = 0; slot < 16; slot++) begin
        metric_sum[bank][slot] = {1'b0, bank_metric[bank][slot]} + {6'd0, metric_step[bank][slot]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_metric <= '0;
      bank_guard  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_sent[bank]) begin
          bank_metric[bank] <= '0;
          bank_guard[bank]  <= '0;
        end else begin
          bank_guard[bank] <= guard_sum[bank][16] ? 16'hFFFF : guard_sum[bank][15:0];
          for (int slot = 0; slot < 16; slot++) begin
            bank_metric[bank][slot] <= metric_sum[bank][slot][11] ? 11'd2047 : metric_sum[bank][slot][10:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Waiting banks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_waiting <= '0;
      bank_oldest  <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_sent[bank]) begin
          bank_waiting[bank] <= 1'b0;
        end else if (close_final[bank]) begin
          bank_waiting[bank] <= 1'b1;
        end
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (close_final[bank] && !(bank_waiting[1 - bank] && !bank_sent[1 - bank])) begin
          bank_oldest <= bank[0];
        end
      end
    end
  end

endmodule
