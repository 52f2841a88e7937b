// =============================================================================
//  lane_dist.sv : update queue and map lane distributor
// =============================================================================

module lane_dist #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            word_valid,
  input  logic [3:0]      word_event_valid,
  input  logic [63:0]     word_data,
  input  logic            word_frame,
  input  logic            init_busy,
  input  logic            roll_busy,
  input  logic            tracker_busy,
  output logic [3:0]      update_valid,
  output logic [3:0][7:0] update_addr,
  output logic [3:0][2:0] update_increment,
  output logic [2:0]      update_discards,
  output logic            frame_overrun,
  output logic            roll_start
);

  localparam int QUEUE_DEPTH = 16;
  localparam int STAGE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  //  Incoming word
  // ---------------------------------------------------------------------------

  // valid events packed to the low positions, in lane order
  logic            word_wanted;
  logic [2:0]      word_events;
  logic [3:0][9:0] word_pixels;

  always_comb begin
    word_events = '0;
    word_pixels = '0;

    for (int lane = 0; lane < 4; lane++) begin
      if (word_event_valid[lane]) begin
        word_pixels[word_events[1:0]] = word_data[16*lane +: 10];
        word_events                   = word_events + 3'd1;
      end
    end
  end

  // the initialization walk owns the map, so its words are ignored here
  assign word_wanted = word_valid && !init_busy && (|word_event_valid || word_frame);

  // ---------------------------------------------------------------------------
  //  Update queue
  // ---------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0]           entry_frame;
  logic [QUEUE_DEPTH-1:0][2:0]      entry_events;
  logic [QUEUE_DEPTH-1:0][3:0][9:0] entry_pixels;
  logic [3:0]                       queue_head;
  logic [QUEUE_DEPTH-1:0]           queue_head_select;
  logic [3:0]                       queue_tail;
  logic [4:0]                       queue_fill;
  logic                             queue_empty;
  logic                             queue_full;
  logic                             pending_frame;
  logic                             enqueue;
  logic                             append;

  assign queue_empty = (queue_fill == 5'd0);
  assign queue_full  = queue_fill[4];

  // a strobe kept from a discarded word goes with the next entry written
  assign enqueue = !queue_full && (word_wanted || pending_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_frame  <= '0;
      entry_events <= '0;
      entry_pixels <= '0;
    end else if (enqueue) begin
      entry_frame[queue_tail]  <= pending_frame || (word_wanted && word_frame);
      entry_events[queue_tail] <= word_wanted ? word_events : 3'd0;
      entry_pixels[queue_tail] <= word_pixels;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head        <= '0;
      queue_head_select <= QUEUE_DEPTH'(1);
      queue_tail        <= '0;
      queue_fill        <= '0;
      pending_frame     <= 1'b0;
      update_discards   <= '0;
    end else begin
      queue_tail        <= queue_tail + 4'(enqueue);
      queue_fill        <= append ? queue_fill + 5'(enqueue) - 5'd1 : queue_fill + 5'(enqueue);
      pending_frame     <= queue_full && (pending_frame || (word_wanted && word_frame));
      update_discards   <= (word_wanted && queue_full) ? word_events : 3'd0;

      if (append) begin
        queue_head        <= queue_head + 4'd1;
        queue_head_select <= {queue_head_select[QUEUE_DEPTH-2:0], queue_head_select[QUEUE_DEPTH-1]};
      end
    end
  end

  // The head's frame flag and event count decide the append late in the
  // cycle, so they are selected by a one-hot copy of the head pointer.
  logic            head_frame;
  logic [2:0]      head_events;
  logic [3:0][9:0] head_pixels;

  always_comb begin
    head_frame  = 1'b0;
    head_events = '0;

    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_frame  = head_frame  | (queue_head_select[entry] & entry_frame[entry]);
      head_events = head_events | (queue_head_select[entry] ? entry_events[entry] : 3'd0);
    end
  end

  assign head_pixels = entry_pixels[queue_head];

  // ---------------------------------------------------------------------------
  //  Staging and issue group
  // ---------------------------------------------------------------------------

  logic [STAGE_DEPTH-1:0][9:0] stage_pixels;
  logic [2:0]                  stage_head;
  logic [2:0]                  stage_tail;
  logic [3:0]                  stage_fill;

  // Two events of one bank with different pixels end the group. The pairs are
  // compared between fixed slots and only the result is rotated to the head,
  // which keeps the compares off the pointer path.
  logic [STAGE_DEPTH-1:0][LANES-1:1] pair_conflict;
  logic [STAGE_DEPTH-1:0][LANES-1:0] slot_allowed;

  always_comb begin
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      for (int distance = 1; distance < LANES; distance++) begin
        logic [9:0] first;
        logic [9:0] second;

        first  = stage_pixels[slot];
        second = stage_pixels[(slot + distance) % STAGE_DEPTH];

        pair_conflict[slot][distance] = (first[5] == second[5]) && (first[0] == second[0]) && (first != second);
      end
    end

    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      slot_allowed[slot][0] = 1'b1;

      for (int lane = 1; lane < LANES; lane++) begin
        logic blocked;

        blocked = 1'b0;

        for (int earlier = 0; earlier < lane; earlier++) begin
          blocked = blocked || pair_conflict[(slot + earlier) % STAGE_DEPTH][lane - earlier];
        end

        slot_allowed[slot][lane] = slot_allowed[slot][lane-1] && !blocked;
      end
    end
  end

  // group at the head, as a thermometer and as a one-hot size
  logic                  issue_enable;
  logic [LANES-1:0]      group_allowed;
  logic [LANES-1:0]      in_group;
  logic [LANES:0]        group_onehot;
  logic [2:0]            group_size;
  logic [LANES-1:0][9:0] candidate;

  assign issue_enable  = !roll_busy && !init_busy;
  assign group_allowed = slot_allowed[stage_head];

  always_comb begin
    group_size = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = stage_pixels[stage_head + 3'(lane)];
      in_group[lane]  = issue_enable && (stage_fill > 4'(lane)) && group_allowed[lane];
    end

    group_onehot[0] = !in_group[0];

    for (int size = 1; size < LANES; size++) begin
      group_onehot[size] = in_group[size-1] && !in_group[size];
    end

    group_onehot[LANES] = in_group[LANES-1];

    for (int size = 1; size <= LANES; size++) begin
      group_size = group_size | (group_onehot[size] ? 3'(size) : 3'd0);
    end
  end

  // merge per bank
  logic [3:0]      issue_valid;
  logic [3:0][7:0] issue_addr;
  logic [3:0][2:0] issue_increment;

  always_comb begin
    issue_valid     = '0;
    issue_addr      = '0;
    issue_increment = '0;

    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_group[lane] && {candidate[lane][5], candidate[lane][0]} == 2'(bank)) begin
          issue_valid[bank]     = 1'b1;
          issue_addr[bank]      = issue_addr[bank] | {candidate[lane][9:6], candidate[lane][4:1]};
          issue_increment[bank] = issue_increment[bank] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid     <= '0;
      update_addr      <= '0;
      update_increment <= '0;
    end else begin
      update_valid     <= issue_valid;
      update_addr      <= issue_addr;
      update_increment <= issue_increment;
    end
  end

  // ---------------------------------------------------------------------------
  //  Append head word
  // ---------------------------------------------------------------------------

  // Every sum that depends on the group size is formed for each size in
  // advance and picked by the one-hot size, which arrives late.
  logic                        frame_served;
  logic                        head_ready;
  logic [4:0]                  fill_with_head;
  logic [LANES:0]              head_fits;
  logic [STAGE_DEPTH-1:0]      slot_written;
  logic [3:0]                  fill_next;

  assign head_ready     = !queue_empty && (!head_frame || frame_served);
  assign fill_with_head = 5'(stage_fill) + 5'(head_events);

  always_comb begin
    for (int size = 0; size <= LANES; size++) begin
      head_fits[size] = (fill_with_head <= 5'(8 + size));
    end

    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      slot_written[slot] = (3'(slot) - stage_tail) < head_events;
    end
  end

  assign append = head_ready && |(group_onehot & head_fits);

  always_comb begin
    fill_next = '0;

    for (int size = 0; size <= LANES; size++) begin
      if (group_onehot[size]) begin
        fill_next = append ? 4'(fill_with_head - 5'(size)) : stage_fill - 4'(size);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pixels <= '0;
    end else begin
      for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
        if (append && slot_written[slot]) begin
          stage_pixels[slot] <= head_pixels[2'(3'(slot) - stage_tail)];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_fill <= '0;
    end else begin
      stage_head <= stage_head + group_size;
      stage_fill <= fill_next;

      if (append) begin
        stage_tail <= stage_tail + head_events;
      end
    end
  end

  // ---------------------------------------------------------------------------
  //  Frame boundary
  // ---------------------------------------------------------------------------

  logic head_frame_active;
  logic frame_seen;
  logic roll_wait;
  logic roll_done;
  logic roll_request;

  assign head_frame_active = !queue_empty && head_frame && !frame_served;

  // With staging empty and update_valid low, the last update was issued at
  // least a cycle before roll_start, so its write lands before the parity
  // toggles and ahead of the roll's first read.
  assign roll_request = head_frame_active && !roll_wait && (stage_fill == 4'd0) && !(|update_valid) &&
                        !tracker_busy && !roll_busy;

  // roll_busy rises one cycle after roll_start
  assign roll_done = roll_wait && !roll_start && !roll_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roll_start    <= 1'b0;
      roll_wait     <= 1'b0;
      frame_served  <= 1'b0;
      frame_seen    <= 1'b0;
      frame_overrun <= 1'b0;
    end else begin
      roll_start <= roll_request;

      if (roll_request) begin
        roll_wait <= 1'b1;
      end else if (roll_done) begin
        roll_wait <= 1'b0;
      end

      if (append) begin
        frame_served <= 1'b0;
      end else if (roll_done) begin
        frame_served <= 1'b1;
      end

      // overrun once per strobe, when it reaches the head
      frame_seen    <= head_frame_active;
      frame_overrun <= head_frame_active && !frame_seen && tracker_busy;
    end
  end

endmodule
