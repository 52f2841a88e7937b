// =============================================================================
//  weight_lane.sv : event weight from distance to the centre
// =============================================================================

module weight_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              event_valid,
  input  logic [15:0]       event_data,
  input  logic [10:0]       center_x,
  input  logic [10:0]       center_y,
  input  logic [14:0][15:0] weight_threshold,
  output logic              weight_valid,
  output logic [4:0]        weight_slot,
  output logic              weight_parity,
  output logic [3:0]        weight_value
);

  // ---------------------------------------------------------------------------
  //  Functions
  // ---------------------------------------------------------------------------

  // The square is taken from the one's complement u = d ^ sign, because
  // (u + sign)^2 = u^2 + sign * (2u + 1) needs no negation in front. The
  // cross products u[i] * u[j] appear twice, so each is added once at i + j + 1.
  function automatic logic [21:0] square(input logic [11:0] difference);
    logic [10:0] magnitude;
    logic [21:0] result;
    magnitude = difference[10:0] ^ {11{difference[11]}};
    result    = difference[11] ? 22'({magnitude, 1'b1}) : 22'd0;
    for (int i = 0; i < 11; i++) begin
      result = result + (22'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 11; j++) begin
        result = result + (22'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  //  Stage 1: squared offsets
  // ---------------------------------------------------------------------------

  logic [11:0] difference_x;
  logic [11:0] difference_y;
  logic        stage_valid;
  logic [21:0] square_x;
  logic [21:0] square_y;
  logic [4:0]  stage_slot;
  logic        stage_parity;

  assign difference_x = {1'b0, event_data[4:0], 6'b000000} - {1'b0, center_x};
  assign difference_y = {1'b0, event_data[9:5], 6'b000000} - {1'b0, center_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_x     <= square(difference_x);
    square_y     <= square(difference_y);
    stage_slot   <= event_data[14:10];
    stage_parity <= event_data[15];
  end

  // ---------------------------------------------------------------------------
  //  Stage 2: threshold count
  // ---------------------------------------------------------------------------

  logic [14:0] distance;
  logic [3:0]  count;

  // distance in 1/16 px^2
  assign distance = 15'(({1'b0, square_x} + {1'b0, square_y}) >> 8);

  // thresholds need not be ordered, so every pass is counted
  always_comb begin
    count = '0;
    for (int index = 0; index < 15; index++) begin
      count = count + 4'({1'b0, distance} < weight_threshold[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_value  <= count;
    weight_slot   <= stage_slot;
    weight_parity <= stage_parity;
  end

endmodule
