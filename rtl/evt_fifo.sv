// =============================================================================
//  evt_fifo.sv : event word FIFO from evt_clk to core_clk
// =============================================================================

module evt_fifo (
  input  logic        evt_clk,
  input  logic        evt_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  evt_valid,
  input  logic [63:0] evt_data,
  input  logic        evt_frame,
  input  logic        evt_symbol,
  output logic        word_valid,
  output logic [3:0]  word_event_valid,
  output logic [63:0] word_data,
  output logic        word_frame,
  output logic        word_symbol,
  output logic [3:0]  word_drops
);

  typedef struct packed {
    logic [3:0]  drops;
    logic        symbol;
    logic        frame;
    logic [3:0]  event_valid;
    logic [63:0] data;
  } fifo_word_t;

  // written in evt_clk, read in core_clk once the pointer has crossed
  fifo_word_t storage [8];

  // ---------------------------------------------------------------------------
  //  Write side, evt_clk
  // ---------------------------------------------------------------------------

  logic [3:0]  in_valid;
  logic [63:0] in_data;
  logic        in_frame;
  logic        in_symbol;

  logic [3:0]  wptr;
  logic [3:0]  wptr_next;
  logic [3:0]  wptr_gray;
  logic [3:0]  rptr_gray;
  logic [3:0]  rptr_gray_sync;
  logic        core_running_sync;
  logic        in_carries;
  logic        full;
  logic        write_en;
  logic        drop;
  logic        pending_frame;
  logic        pending_symbol;
  logic [3:0]  drop_count;

  // port inputs
  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      in_valid  <= '0;
      in_data   <= '0;
      in_frame  <= 1'b0;
      in_symbol <= 1'b0;
    end else begin
      in_valid  <= evt_valid;
      in_data   <= evt_data;
      in_frame  <= evt_frame;
      in_symbol <= evt_symbol;
    end
  end

  // core reset seen from the write side
  pcr_sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (evt_clk),
    .rst_n (evt_rst_n),
    .d     (core_rst_n),
    .q     (core_running_sync)
  );

  // The pointer takes one stage more than the reset detector, so a pointer
  // sampled while the core side clears asynchronously is never used.
  pcr_sync_bit #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_rptr_gray_sync [3:0] (
    .clk   (evt_clk),
    .rst_n (evt_rst_n),
    .d     (rptr_gray),
    .q     (rptr_gray_sync)
  );

  // write or drop
  assign in_carries = (|in_valid) | in_frame | in_symbol;
  assign full       = (wptr_gray == {~rptr_gray_sync[3:2], rptr_gray_sync[1:0]});
  assign write_en   = core_running_sync & in_carries & ~full;
  assign drop       = core_running_sync & in_carries & full;
  assign wptr_next  = wptr + 4'd1;

  always_ff @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      wptr           <= '0;
      wptr_gray      <= '0;
      pending_frame  <= 1'b0;
      pending_symbol <= 1'b0;
      drop_count     <= '0;
    end else if (!core_running_sync) begin
      wptr           <= '0;
      wptr_gray      <= '0;
      pending_frame  <= 1'b0;
      pending_symbol <= 1'b0;
      drop_count     <= '0;
    end else if (write_en) begin
      wptr           <= wptr_next;
      wptr_gray      <= wptr_next ^ (wptr_next >> 1);
      pending_frame  <= 1'b0;
      pending_symbol <= 1'b0;
      drop_count     <= '0;
    end else if (drop) begin
      pending_frame  <= pending_frame | in_frame;
      pending_symbol <= pending_symbol | in_symbol;
      drop_count     <= drop_count + {3'b000, drop_count != 4'd15};
    end
  end

  // storage write, strobes and drops of dropped words ride along
  always_ff @(posedge evt_clk) begin
    if (write_en) begin
      storage[wptr[2:0]].drops       <= drop_count;
      storage[wptr[2:0]].symbol      <= in_symbol | pending_symbol;
      storage[wptr[2:0]].frame       <= in_frame | pending_frame;
      storage[wptr[2:0]].event_valid <= in_valid;
      storage[wptr[2:0]].data        <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  //  Read side, core_clk
  // ---------------------------------------------------------------------------

  logic [3:0]  rptr;
  logic [3:0]  rptr_next;
  logic [3:0]  wptr_gray_sync;
  logic        evt_running_sync;
  logic        empty;
  logic        read_en;
  fifo_word_t  read_word;

  // evt reset seen from the read side
  pcr_sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_evt_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (evt_rst_n),
    .q     (evt_running_sync)
  );

  pcr_sync_bit #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_wptr_gray_sync [3:0] (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  // one word a cycle
  assign empty     = (rptr_gray == wptr_gray_sync);
  assign read_en   = evt_running_sync & ~empty;
  assign rptr_next = rptr + 4'd1;
  assign read_word = storage[rptr[2:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rptr      <= '0;
      rptr_gray <= '0;
    end else if (!evt_running_sync) begin
      rptr      <= '0;
      rptr_gray <= '0;
    end else if (read_en) begin
      rptr      <= rptr_next;
      rptr_gray <= rptr_next ^ (rptr_next >> 1);
    end
  end

  // output word
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid       <= 1'b0;
      word_event_valid <= '0;
      word_data        <= '0;
      word_frame       <= 1'b0;
      word_symbol      <= 1'b0;
      word_drops       <= '0;
    end else begin
      word_valid <= read_en;
      if (read_en) begin
        word_event_valid <= read_word.event_valid;
        word_data        <= read_word.data;
        word_frame       <= read_word.frame;
        word_symbol      <= read_word.symbol;
        word_drops       <= read_word.drops;
      end
    end
  end

endmodule
