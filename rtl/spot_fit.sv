// =============================================================================
//  spot_fit.sv : spot peak, centroid, Gaussian fit and filter
// =============================================================================

module spot_fit (
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 rst_n,
  input  logic                 sums_done,
  input  logic [4:0]           window_x,
  input  logic [4:0]           window_y,
  input  logic [9:0][9:0][9:0] window_sums,
  input  logic [16:0]          window_floor,
  input  logic [4:0]           filter_gain,
  output logic                 clk_en,
  output logic                 busy,
  output logic [10:0]          center_x,
  output logic [10:0]          center_y,
  output logic                 report_valid
);

  // ---------------------------------------------------------------------------
  //  Schedule
  // ---------------------------------------------------------------------------

  // Steps count the enabled cycles from the one after sums_done. Each
  // division takes one load cycle and ten quotient cycles, and its quotient
  // is read in the cycle that loads the next one.
  localparam logic [5:0] DIVIDE_CYCLES   = 6'd11;
  localparam logic [5:0] STEP_SCAN_LAST  = 6'd9;
  localparam logic [5:0] STEP_CENTROID_X = 6'd12;
  localparam logic [5:0] STEP_FLOOR      = 6'd13;
  localparam logic [5:0] STEP_PICK_FIRST = 6'd14;
  localparam logic [5:0] STEP_PICK_LAST  = 6'd18;
  localparam logic [5:0] STEP_CENTROID_Y = STEP_CENTROID_X + DIVIDE_CYCLES;
  localparam logic [5:0] STEP_GAUSS_X    = STEP_CENTROID_Y + DIVIDE_CYCLES;
  localparam logic [5:0] STEP_GAUSS_Y    = STEP_GAUSS_X + DIVIDE_CYCLES;
  localparam logic [5:0] STEP_GAUSS_END  = STEP_GAUSS_Y + DIVIDE_CYCLES;
  localparam logic [5:0] STEP_FILTER_X   = STEP_GAUSS_END + 6'd1;
  localparam logic [5:0] STEP_FILTER_Y   = STEP_FILTER_X + 6'd1;
  localparam logic [5:0] STEP_HOLD_X     = STEP_FILTER_Y + 6'd1;
  localparam logic [5:0] STEP_LAST       = STEP_HOLD_X + 6'd1;

  localparam logic [10:0] CENTER_RESET = 11'd992;
  localparam logic [10:0] CENTER_MAX   = 11'd1984;

  // T[f] = round(16 * log2(1 + f/16))
  localparam logic [3:0] LOG_FRACTION [16] = '{
    4'd0, 4'd1, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8,
    4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15, 4'd15
  };

  typedef struct packed {
    logic [9:0] value;
    logic [3:0] column;
  } candidate_t;

  typedef struct packed {
    logic       use_fit;
    logic       saturated;
    logic       delta_negative;
    logic [7:0] numerator;
    logic [8:0] denominator;
  } gauss_t;

  // ---------------------------------------------------------------------------
  //  Functions
  // ---------------------------------------------------------------------------

  // ties keep the left, lower column
  function automatic candidate_t first_max(input candidate_t left, input candidate_t right);
    return (right.value > left.value) ? right : left;
  endfunction

  function automatic logic [7:0] log_value(input logic [9:0] value);
    logic [3:0] exponent;
    logic [3:0] fraction;
    exponent = '0;
    for (int position = 0; position < 10; position++) begin
      if (value[position]) begin
        exponent = 4'(position);
      end
    end
    fraction = 4'({value, 4'b0000} >> exponent);
    return {exponent, LOG_FRACTION[fraction]};
  endfunction

  // points carry {nonzero, log}
  function automatic gauss_t gauss_prepare(
    input logic [8:0] outer_low,
    input logic [8:0] middle,
    input logic [8:0] outer_high,
    input logic [3:0] peak
  );
    logic [9:0]  numerator;
    logic [10:0] denominator;
    logic        interior;
    gauss_t      result;
    numerator   = {2'b00, outer_low[7:0]} - {2'b00, outer_high[7:0]};
    denominator = {3'b000, outer_low[7:0]} + {3'b000, outer_high[7:0]} - {2'b00, middle[7:0], 1'b0};
    interior    = (peak >= 4'd1) && (peak <= 4'd8);

    result.numerator      = numerator[9] ? 8'(-numerator) : numerator[7:0];
    result.denominator    = denominator[10] ? 9'(-denominator) : denominator[8:0];
    result.delta_negative = ~numerator[9] & (numerator != '0);
    result.saturated      = {1'b0, result.numerator} >= result.denominator;
    result.use_fit        = interior & outer_low[8] & middle[8] & outer_high[8] & denominator[10];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  //  Control
  // ---------------------------------------------------------------------------

  logic       active;
  logic [5:0] step;
  logic       finish;
  logic       below_floor;
  logic       floor_checked;

  logic [16:0] total;
  logic [19:0] moment_x;
  logic [19:0] moment_y;

  // the floor compare is registered, so a dark window ends one step late
  assign below_floor = total < window_floor;
  assign finish      = ((step == STEP_FLOOR) && floor_checked) || (step == STEP_LAST);

  // enable and report on the free clock
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      active       <= sums_done | (active & ~finish);
      report_valid <= active & (step == STEP_LAST);
    end
  end

  assign clk_en = active;
  assign busy   = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (finish) begin
      step <= '0;
    end else begin
      step <= step + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  //  Row select
  // ---------------------------------------------------------------------------

  logic [5:0] step_next;
  logic       scan_load;
  logic       pick_load;
  logic [5:0] pick_index;
  logic [3:0] row_select_next;
  logic [3:0] column_select_next;
  logic [3:0] row_select;
  logic [3:0] column_select;

  logic [9:0] peak_value;
  logic [3:0] peak_x;
  logic [3:0] peak_y;
  logic [3:0] peak_x_previous;
  logic [3:0] peak_x_next;
  logic [3:0] peak_y_previous;
  logic [3:0] peak_y_next;

  assign step_next  = finish ? 6'd0 : step + 6'd1;
  assign scan_load  = step <= STEP_SCAN_LAST;
  assign pick_load  = (step >= STEP_PICK_FIRST) && (step <= STEP_PICK_LAST);
  assign pick_index = step_next - STEP_PICK_FIRST;

  // neighbours clamped into the window, so every pick reads a defined sum
  assign peak_x_previous = (peak_x == 4'd0) ? 4'd0 : peak_x - 4'd1;
  assign peak_x_next     = (peak_x == 4'd9) ? 4'd9 : peak_x + 4'd1;
  assign peak_y_previous = (peak_y == 4'd0) ? 4'd0 : peak_y - 4'd1;
  assign peak_y_next     = (peak_y == 4'd9) ? 4'd9 : peak_y + 4'd1;

  // Rows 9 down to 0, then the five points around the peak. The select is
  // registered one step ahead so the wide row multiplexer starts at a flop,
  // which is why the picks wait a cycle for the final peak.
  always_comb begin
    row_select_next    = peak_y;
    column_select_next = peak_x;
    if (step_next <= STEP_SCAN_LAST) begin
      row_select_next = 4'd9 - step_next[3:0];
    end else begin
      case (pick_index)
        6'd0:    column_select_next = peak_x_previous;
        6'd2:    column_select_next = peak_x_next;
        6'd3:    row_select_next    = peak_y_previous;
        6'd4:    row_select_next    = peak_y_next;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select    <= 4'd9;
      column_select <= '0;
    end else begin
      row_select    <= row_select_next;
      column_select <= column_select_next;
    end
  end

  logic [9:0][9:0] row_data;
  logic [3:0]      row_y;
  logic [3:0]      pick_column;
  logic [2:0]      scan_stage;
  logic [1:0]      pick_stage;

  always_ff @(posedge clk) begin
    row_data    <= window_sums[row_select];
    row_y       <= row_select;
    pick_column <= column_select;
  end

  // stage valids: row register, row sums, row peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_stage <= '0;
      pick_stage <= '0;
    end else begin
      scan_stage <= {scan_stage[1:0], scan_load};
      pick_stage <= {pick_stage[0], pick_load};
    end
  end

  // ---------------------------------------------------------------------------
  //  Row sums and row peak
  // ---------------------------------------------------------------------------

  logic [1:0][12:0]    half_total;
  logic [1:0][13:0]    half_moment;
  candidate_t [4:0]    pair_best;
  logic [1:0][12:0]    scanned_total;
  logic [1:0][13:0]    scanned_moment;
  candidate_t [2:0]    scanned_candidate;
  logic [3:0]          scanned_y;
  candidate_t          row_peak;
  logic [3:0]          row_peak_y;

  // Each half row is weighted from its own first column, so the upper half
  // still owes 5 times its total to the x moment.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_total[half]  = '0;
      half_moment[half] = '0;
      for (int column = 0; column < 5; column++) begin
        half_total[half]  = half_total[half] + 13'(row_data[5 * half + column]);
        half_moment[half] = half_moment[half] + 14'(row_data[5 * half + column]) * 14'(column);
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 5; pair++) begin
      pair_best[pair] = first_max({row_data[2 * pair], 4'(2 * pair)},
                                  {row_data[2 * pair + 1], 4'(2 * pair + 1)});
    end
  end

  always_ff @(posedge clk) begin
    scanned_total        <= half_total;
    scanned_moment       <= half_moment;
    scanned_candidate[0] <= first_max(pair_best[0], pair_best[1]);
    scanned_candidate[1] <= first_max(pair_best[2], pair_best[3]);
    scanned_candidate[2] <= pair_best[4];
    scanned_y            <= row_y;
  end

  // ---------------------------------------------------------------------------
  //  Window totals and peak
  // ---------------------------------------------------------------------------

  // Rows arrive from 9 down to 0, so adding the running total once per row
  // weights each row sum by its y index.
  always_ff @(posedge clk) begin
    if (step == 6'd0) begin
      total    <= '0;
      moment_x <= '0;
      moment_y <= '0;
    end else if (scan_stage[1]) begin
      total    <= total + 17'(scanned_total[0]) + 17'(scanned_total[1]);
      moment_x <= moment_x + 20'(scanned_moment[0]) + 20'(scanned_moment[1])
                + 20'(scanned_total[1]) * 20'd5;
      moment_y <= moment_y + 20'(total);
    end
    row_peak      <= first_max(first_max(scanned_candidate[0], scanned_candidate[1]), scanned_candidate[2]);
    row_peak_y    <= scanned_y;
    floor_checked <= below_floor;
  end

  // equal values move the peak to the lower row
  always_ff @(posedge clk) begin
    if (step == 6'd0) begin
      peak_value <= '0;
    end else if (scan_stage[2] && (row_peak.value >= peak_value)) begin
      peak_value <= row_peak.value;
      peak_x     <= row_peak.column;
      peak_y     <= row_peak_y;
    end
  end

  // ---------------------------------------------------------------------------
  //  Points around the peak
  // ---------------------------------------------------------------------------

  logic [9:0]      pick_value;
  logic [4:0][8:0] point_log;
  gauss_t          gauss_x;
  gauss_t          gauss_y;

  // order: left, peak, right, above, below
  always_ff @(posedge clk) begin
    pick_value <= row_data[pick_column];
    if (pick_stage[1]) begin
      point_log <= {point_log[3:0], pick_value != '0, log_value(pick_value)};
    end
  end

  always_ff @(posedge clk) begin
    gauss_x <= gauss_prepare(point_log[4], point_log[3], point_log[2], peak_x);
    gauss_y <= gauss_prepare(point_log[1], point_log[3], point_log[0], peak_y);
  end

  // ---------------------------------------------------------------------------
  //  Divisions
  // ---------------------------------------------------------------------------

  logic        divide_load;
  logic [16:0] remainder_in;
  logic [9:0]  dividend_low;
  logic [16:0] divisor;
  logic [9:0]  quotient;

  // centroid: Mx * 64 / T; Gaussian: |N| * 32 / |D|
  always_comb begin
    case (step)
      STEP_CENTROID_X: begin
        remainder_in = 17'(moment_x[19:4]);
        dividend_low = {moment_x[3:0], 6'b000000};
        divisor      = total;
      end
      STEP_CENTROID_Y: begin
        remainder_in = 17'(moment_y[19:4]);
        dividend_low = {moment_y[3:0], 6'b000000};
        divisor      = total;
      end
      STEP_GAUSS_X: begin
        remainder_in = 17'(gauss_x.numerator[7:5]);
        dividend_low = {gauss_x.numerator[4:0], 5'b00000};
        divisor      = 17'(gauss_x.denominator);
      end
      default: begin
        remainder_in = 17'(gauss_y.numerator[7:5]);
        dividend_low = {gauss_y.numerator[4:0], 5'b00000};
        divisor      = 17'(gauss_y.denominator);
      end
    endcase
  end

  assign divide_load = (step == STEP_CENTROID_X) || (step == STEP_CENTROID_Y)
                    || (step == STEP_GAUSS_X) || (step == STEP_GAUSS_Y);

  fit_divider u_fit_divider (
    .clk          (clk),
    .load         (divide_load),
    .remainder_in (remainder_in),
    .dividend_low (dividend_low),
    .divisor      (divisor),
    .quotient     (quotient)
  );

  // ---------------------------------------------------------------------------
  //  Measured position
  // ---------------------------------------------------------------------------

  logic        result_y;
  logic        result_gauss;
  logic [4:0]  result_window;
  logic [3:0]  result_peak;
  logic        result_saturated;
  logic        result_negative;
  logic [4:0]  gauss_pixel;
  logic [5:0]  gauss_magnitude;
  logic [12:0] position_base;
  logic [12:0] position_offset;
  logic [12:0] position;
  logic [12:0] measured_x;
  logic [12:0] measured_y;

  // The centroid quotient never exceeds 576 while T > 0, and the ten-bit
  // divider stands in for the twelve-bit one. T = 0 divides by zero and
  // saturates to 4095. The Gaussian offset is clamped to 32, so a ratio of
  // at least one saturates there. Positions stay within 0 to 5503, so the
  // offset is added modulo 2^13.
  always_comb begin
    result_y         = (step == STEP_GAUSS_X) || (step == STEP_GAUSS_END);
    result_gauss     = (step == STEP_GAUSS_Y) || (step == STEP_GAUSS_END);
    result_window    = result_y ? window_y : window_x;
    result_peak      = result_y ? peak_y : peak_x;
    result_saturated = result_y ? gauss_y.saturated : gauss_x.saturated;
    result_negative  = result_y ? gauss_y.delta_negative : gauss_x.delta_negative;
    gauss_pixel      = result_window + {1'b0, result_peak};
    gauss_magnitude  = result_saturated ? 6'd32 : {1'b0, quotient[4:0]};
    if (result_gauss) begin
      position_base   = {2'b00, gauss_pixel, 6'b000000};
      position_offset = result_negative ? -{7'b0000000, gauss_magnitude} : {7'b0000000, gauss_magnitude};
    end else begin
      position_base   = {2'b00, result_window, 6'b000000};
      position_offset = (total == '0) ? 13'd4095 : {3'b000, quotient};
    end
    position = position_base + position_offset;
  end

  always_ff @(posedge clk) begin
    if ((step == STEP_CENTROID_Y) || ((step == STEP_GAUSS_Y) && gauss_x.use_fit)) begin
      measured_x <= position;
    end
    if ((step == STEP_GAUSS_X) || ((step == STEP_GAUSS_END) && gauss_y.use_fit)) begin
      measured_y <= position;
    end
  end

  // ---------------------------------------------------------------------------
  //  Filter
  // ---------------------------------------------------------------------------

  logic [4:0]         gain;
  logic [10:0]        center_old;
  logic signed [13:0] filter_difference;
  logic signed [19:0] filter_product;
  logic signed [15:0] filter_sum;
  logic [10:0]        filtered;
  logic [10:0]        filtered_x;

  assign gain       = (filter_gain > 5'd16) ? 5'd16 : filter_gain;
  assign center_old = (step == STEP_HOLD_X) ? center_x : center_y;
  assign filter_sum = signed'({5'b00000, center_old}) + 16'(filter_product >>> 4);

  always_comb begin
    if (filter_sum < 0) begin
      filtered = '0;
    end else if (filter_sum > signed'({5'b00000, CENTER_MAX})) begin
      filtered = CENTER_MAX;
    end else begin
      filtered = filter_sum[10:0];
    end
  end

  // x then y through one difference, product and clamp
  always_ff @(posedge clk) begin
    if (step == STEP_FILTER_Y) begin
      filter_difference <= signed'({1'b0, measured_y}) - signed'({3'b000, center_y});
    end else begin
      filter_difference <= signed'({1'b0, measured_x}) - signed'({3'b000, center_x});
    end
    filter_product <= 20'(filter_difference) * signed'(20'(gain));
    if (step == STEP_HOLD_X) begin
      filtered_x <= filtered;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= CENTER_RESET;
      center_y <= CENTER_RESET;
    end else if (step == STEP_LAST) begin
      center_x <= filtered_x;
      center_y <= filtered;
    end
  end

endmodule
