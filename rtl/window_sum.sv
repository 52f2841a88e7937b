// =============================================================================
//  window_sum.sv : four-frame sums over the tracking window
// =============================================================================

module window_sum (
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 rst_n,
  input  logic                 roll_start,
  input  logic [10:0]          center_x,
  input  logic [10:0]          center_y,
  input  logic [1:0]           frame_slot,
  input  logic                 newest_valid,
  input  logic [7:0]           newest_addr,
  input  logic [3:0][7:0]      newest_data,
  output logic [3:0]           hist_read_en,
  output logic [3:0][9:0]      hist_read_addr,
  input  logic [3:0][7:0]      hist_read_data,
  output logic                 clk_en,
  output logic                 busy,
  output logic                 sums_done,
  output logic [4:0]           window_x,
  output logic [4:0]           window_y,
  output logic [9:0][9:0][9:0] window_sums
);

  // ---------------------------------------------------------------------------
  //  Functions
  // ---------------------------------------------------------------------------

  // clamp(((center + 32) >> 6) - 5, 0, 22)
  function automatic logic [4:0] window_origin(input logic [10:0] center);
    logic [5:0] pixel;
    pixel = 6'(({1'b0, center} + 12'd32) >> 6);
    if (pixel < 6'd5) begin
      return 5'd0;
    end else if (pixel > 6'd27) begin
      return 5'd22;
    end else begin
      return 5'(pixel - 6'd5);
    end
  endfunction

  function automatic logic [4:0] one_hot(input logic [2:0] index);
    return 5'(5'b00001 << index);
  endfunction

  // ---------------------------------------------------------------------------
  //  Enable and busy
  // ---------------------------------------------------------------------------

  logic start_pending;
  logic active;

  // The gate opens one cycle after roll_start, so the start itself is held
  // on the free clock and acted on at the first gated edge.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      active        <= 1'b0;
    end else begin
      start_pending <= roll_start;
      active        <= roll_start | (active & ~sums_done);
    end
  end

  assign clk_en = active;
  assign busy   = active;

  // ---------------------------------------------------------------------------
  //  Origin
  // ---------------------------------------------------------------------------

  logic [1:0]      slot;
  logic [3:0][3:0] x_half;
  logic [3:0][3:0] y_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_x <= '0;
      window_y <= '0;
      slot     <= '0;
    end else if (start_pending) begin
      window_x <= window_origin(center_x);
      window_y <= window_origin(center_y);
      slot     <= frame_slot;
    end
  end

  // first word column and row of each bank inside the window
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      x_half[bank] = window_x[4:1] + {3'b000, window_x[0] & ~bank[0]};
      y_half[bank] = window_y[4:1] + {3'b000, window_y[0] & ~bank[1]};
    end
  end

  // ---------------------------------------------------------------------------
  //  Newest frame
  // ---------------------------------------------------------------------------

  logic [3:0][4:0] row_offset;
  logic [3:0][4:0] column_offset;
  logic [3:0]      newest_hit;
  logic [3:0][4:0] newest_row;
  logic [3:0][4:0] newest_column;
  logic [3:0][7:0] newest_value;
  logic            newest_last;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      row_offset[bank]    = {1'b0, newest_addr[7:4]} - {1'b0, y_half[bank]};
      column_offset[bank] = {1'b0, newest_addr[3:0]} - {1'b0, x_half[bank]};
      newest_hit[bank]    = newest_valid && (row_offset[bank] < 5'd5) && (column_offset[bank] < 5'd5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_row    <= '0;
      newest_column <= '0;
      newest_last   <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        newest_row[bank]    <= newest_hit[bank] ? one_hot(row_offset[bank][2:0]) : 5'd0;
        newest_column[bank] <= newest_hit[bank] ? one_hot(column_offset[bank][2:0]) : 5'd0;
      end
      newest_last <= newest_valid && (newest_addr == 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    newest_value <= newest_data;
  end

  // ---------------------------------------------------------------------------
  //  Older frames
  // ---------------------------------------------------------------------------

  logic [8:0] next_word;
  logic [7:0] first_word;
  logic [7:0] last_word;
  logic       read_hold;
  logic       read_active;
  logic       read_issue;
  logic [1:0] read_age;
  logic [2:0] read_row;
  logic [2:0] read_column;

  // next word the roll can deliver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if (start_pending) begin
      next_word <= '0;
    end else if (newest_valid) begin
      next_word <= {1'b0, newest_addr} + 9'd1;
    end
  end

  // A read issued now reaches the source select together with the roll word
  // of two cycles later. Reads wait while the next three words can fall in
  // the window, so every class takes at most one add a cycle.
  assign first_word = {window_y[4:1], window_x[4:1]};
  assign last_word  = {4'((window_y + 5'd9) >> 1), 4'((window_x + 5'd9) >> 1)};
  assign read_hold  = (next_word + 9'd2 >= {1'b0, first_word}) && (next_word <= {1'b0, last_word});
  assign read_issue = read_active & ~read_hold;

  // ages 1 to 3, rows and columns 0 to 4 of every bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_age    <= 2'd1;
      read_row    <= '0;
      read_column <= '0;
    end else if (start_pending) begin
      read_active <= 1'b1;
      read_age    <= 2'd1;
      read_row    <= '0;
      read_column <= '0;
    end else if (read_issue) begin
      if (read_column != 3'd4) begin
        read_column <= read_column + 3'd1;
      end else begin
        read_column <= '0;
        if (read_row != 3'd4) begin
          read_row <= read_row + 3'd1;
        end else begin
          read_row    <= '0;
          read_age    <= read_age + 2'd1;
          read_active <= read_age != 2'd3;
        end
      end
    end
  end

  // read tag: issued, captured by the macro, data registered
  logic [2:0]      tag_valid;
  logic [2:0][2:0] tag_row;
  logic [2:0][2:0] tag_column;
  logic [3:0][7:0] old_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_read_en <= '0;
      tag_valid    <= '0;
    end else begin
      hist_read_en <= {4{read_issue}};
      tag_valid    <= {tag_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      hist_read_addr[bank] <= {slot - read_age, y_half[bank] + {1'b0, read_row}, x_half[bank] + {1'b0, read_column}};
    end
    tag_row    <= {tag_row[1:0], read_row};
    tag_column <= {tag_column[1:0], read_column};
    old_value  <= hist_read_data;
  end

  // ---------------------------------------------------------------------------
  //  Source select and bank to parity class
  // ---------------------------------------------------------------------------

  logic [3:0][4:0] source_row;
  logic [3:0][4:0] source_column;
  logic [3:0][7:0] source_value;

  // one source a bank, never both
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (|newest_row[bank]) begin
        source_row[bank]    = newest_row[bank];
        source_column[bank] = newest_column[bank];
        source_value[bank]  = newest_value[bank];
      end else begin
        source_row[bank]    = tag_valid[2] ? one_hot(tag_row[2]) : 5'd0;
        source_column[bank] = one_hot(tag_column[2]);
        source_value[bank]  = old_value[bank];
      end
    end
  end

  // class {iy[0], ix[0]} takes bank {iy[0] ^ oy[0], ix[0] ^ ox[0]}
  logic [3:0][4:0] add_row;
  logic [3:0][4:0] add_column;
  logic [3:0][7:0] add_value;
  logic            add_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_row    <= '0;
      add_column <= '0;
      add_last   <= 1'b0;
    end else begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        add_row[class_index]    <= source_row[2'(class_index) ^ {window_y[0], window_x[0]}];
        add_column[class_index] <= source_column[2'(class_index) ^ {window_y[0], window_x[0]}];
      end
      add_last <= newest_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      add_value[class_index] <= source_value[2'(class_index) ^ {window_y[0], window_x[0]}];
    end
  end

  // ---------------------------------------------------------------------------
  //  Window sums
  // ---------------------------------------------------------------------------

  logic [3:0][9:0] operand;
  logic [3:0][9:0] result;

  // one add a class: read the selected sum, add, write it back
  always_comb begin
    for (int class_index = 0; class_index < 4; class_index++) begin
      operand[class_index] = '0;
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++) begin
          if (add_row[class_index][row] && add_column[class_index][column]) begin
            operand[class_index] = operand[class_index]
                                 | window_sums[2 * row + class_index / 2][2 * column + class_index % 2];
          end
        end
      end
      result[class_index] = start_pending ? 10'd0 : operand[class_index] + 10'(add_value[class_index]);
    end
  end

  // the start clears every sum through the class results
  always_ff @(posedge clk) begin
    for (int iy = 0; iy < 10; iy++) begin
      for (int ix = 0; ix < 10; ix++) begin
        if (start_pending || (add_row[2 * (iy % 2) + ix % 2][iy / 2] && add_column[2 * (iy % 2) + ix % 2][ix / 2])) begin
          window_sums[iy][ix] <= result[2 * (iy % 2) + ix % 2];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Completion
  // ---------------------------------------------------------------------------

  // Reads wait at most through the window's rows of the roll, so all 75 end
  // well before word 255, and its add completes the sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= add_last & ~start_pending;
    end
  end

endmodule
