// =============================================================================
//  pcr_model.sv : reference model of the receiver for the testbench
// =============================================================================

`timescale 1ns/1ps

package pcr_model_pkg;

  // ---------------------------------------------------------------------------
  //  Constants and register map
  // ---------------------------------------------------------------------------

  localparam int PIXELS         = 1024;
  localparam int CENTER_RESET   = 992;
  localparam int CENTER_MAX     = 1984;
  localparam int METRIC_MAX     = 2047;
  localparam int GUARD_MAX      = 65535;
  localparam int COUNT_MAX      = 65535;
  localparam int HISTORY_MAX    = 255;
  localparam int REPORT_BOUND   = 512;

  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_CONTROL          = 8'h01;
  localparam logic [7:0] REG_FILTER_GAIN      = 8'h02;
  localparam logic [7:0] REG_WINDOW_FLOOR     = 8'h03;
  localparam logic [7:0] REG_CENTER           = 8'h04;
  localparam logic [7:0] REG_FIFO_DROPS       = 8'h08;
  localparam logic [7:0] REG_UPDATE_DISCARDS  = 8'h09;
  localparam logic [7:0] REG_FRAME_OVERRUNS   = 8'h0A;
  localparam logic [7:0] REG_SYMBOL_DISCARDS  = 8'h0B;
  localparam logic [7:0] REG_FRAMES           = 8'h0C;
  localparam logic [7:0] REG_WEIGHT_THRESHOLD = 8'h10;

  localparam logic [15:0] ID_MAGIC   = 16'h5043;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  localparam int GAIN_RESET  = 8;
  localparam int FLOOR_RESET = 64;

  typedef struct packed {
    logic [3:0]  valid;
    logic [63:0] data;
    logic        frame;
    logic        symbol;
  } evt_word_t;

  // ---------------------------------------------------------------------------
  //  Field access
  // ---------------------------------------------------------------------------

  function automatic int pixel_of(int x, int y);
    return ((y & 31) << 5) | (x & 31);
  endfunction

  function automatic int pixel_x(int pixel);
    return pixel & 31;
  endfunction

  function automatic int pixel_y(int pixel);
    return (pixel >> 5) & 31;
  endfunction

  function automatic int pixel_bank(int pixel);
    return (((pixel >> 5) & 1) << 1) | (pixel & 1);
  endfunction

  function automatic logic [15:0] event_field(int pixel, int slot, int parity);
    return {parity[0], slot[4:0], pixel[9:0]};
  endfunction

  function automatic int threshold_reset(int index);
    return 16 * (index + 1) * (index + 1);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clamp_int(int v, int low, int high);
    if (v < low) return low;
    if (v > high) return high;
    return v;
  endfunction

  // ---------------------------------------------------------------------------
  //  Log table and weights
  // ---------------------------------------------------------------------------

  function automatic int log_value(int v);
    int fraction_table [16] = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15};
    int exponent;
    int fraction;
    exponent = 0;
    for (int i = 0; i < 16; i++) begin
      if ((v >> i) != 0) exponent = i;
    end
    fraction = ((v << 4) >> exponent) & 15;
    return 16 * exponent + fraction_table[fraction];
  endfunction

  function automatic int distance_code(int pixel, int center_x, int center_y);
    int dx;
    int dy;
    dx = pixel_x(pixel) * 64 - center_x;
    dy = pixel_y(pixel) * 64 - center_y;
    return (dx * dx + dy * dy) >> 8;
  endfunction

  function automatic int weight_of(int pixel, int center_x, int center_y, int thresholds [15]);
    int d2;
    int weight;
    d2 = distance_code(pixel, center_x, center_y);
    weight = 0;
    for (int i = 0; i < 15; i++) begin
      if (d2 < thresholds[i]) weight++;
    end
    return weight;
  endfunction

  // ---------------------------------------------------------------------------
  //  Spot fit on one set of window sums
  // ---------------------------------------------------------------------------

  typedef struct {
    bit report;
    bit unknown;
    int x;
    int y;
    int origin_x;
    int origin_y;
    int total;
    int peak_x;
    int peak_y;
    int measured_x;
    int measured_y;
    bit gauss_x;
    bit gauss_y;
    bit edge_peak;
    bit zero_neighbour;
    bit flat_points;
    bit saturated;
  } fit_t;

  // one axis of the three-point fit; returns 1 when the Gaussian applies
  function automatic bit gauss_axis(int a, int b, int c, int p, output int delta,
                                    output bit zero_point, output bit flat);
    int numerator;
    int denominator;
    int quotient;
    delta = 0;
    zero_point = 0;
    flat = 0;
    if (p < 1 || p > 8) return 0;
    if (a == 0 || b == 0 || c == 0) begin
      zero_point = 1;
      return 0;
    end
    numerator = log_value(a) - log_value(c);
    denominator = log_value(a) - 2 * log_value(b) + log_value(c);
    if (denominator >= 0) begin
      flat = 1;
      return 0;
    end
    quotient = min_int(((numerator < 0 ? -numerator : numerator) * 32) / (-denominator), 4095);
    delta = (numerator > 0) ? -quotient : quotient;
    delta = clamp_int(delta, -32, 32);
    return 1;
  endfunction

  function automatic fit_t fit_window(int sums [10][10], int origin_x, int origin_y,
                                      int center_x, int center_y, int gain, int floor_value);
    fit_t result;
    longint total;
    longint moment_x;
    longint moment_y;
    int best;
    int px;
    int py;
    int delta;
    bit zero_point;
    bit flat;
    int g;
    int d;

    result = '{default: 0};
    result.origin_x = origin_x;
    result.origin_y = origin_y;
    result.x = center_x;
    result.y = center_y;

    total = 0;
    moment_x = 0;
    moment_y = 0;
    best = -1;
    px = 0;
    py = 0;
    for (int iy = 0; iy < 10; iy++) begin
      for (int ix = 0; ix < 10; ix++) begin
        total += sums[iy][ix];
        moment_x += ix * sums[iy][ix];
        moment_y += iy * sums[iy][ix];
        if (sums[iy][ix] > best) begin
          best = sums[iy][ix];
          px = ix;
          py = iy;
        end
      end
    end
    result.total = int'(total);
    result.peak_x = px;
    result.peak_y = py;

    if (total < floor_value) begin
      result.report = 0;
      return result;
    end
    result.report = 1;

    // centroid
    result.measured_x = origin_x * 64 + int'((moment_x * 64 / total > 4095) ? 4095 : moment_x * 64 / total);
    result.measured_y = origin_y * 64 + int'((moment_y * 64 / total > 4095) ? 4095 : moment_y * 64 / total);

    // Gaussian per axis
    if (px == 0 || px == 9 || py == 0 || py == 9) result.edge_peak = 1;
    if (px >= 1 && px <= 8) begin
      if (gauss_axis(sums[py][px-1], sums[py][px], sums[py][px+1], px, delta, zero_point, flat)) begin
        result.measured_x = (origin_x + px) * 64 + delta;
        result.gauss_x = 1;
      end
      result.zero_neighbour |= zero_point;
      result.flat_points |= flat;
    end
    if (py >= 1 && py <= 8) begin
      if (gauss_axis(sums[py-1][px], sums[py][px], sums[py+1][px], py, delta, zero_point, flat)) begin
        result.measured_y = (origin_y + py) * 64 + delta;
        result.gauss_y = 1;
      end
      result.zero_neighbour |= zero_point;
      result.flat_points |= flat;
    end

    // filter
    g = min_int(gain, 16);
    d = result.measured_x - center_x;
    result.x = clamp_int(center_x + ((g * d) >>> 4), 0, CENTER_MAX);
    d = result.measured_y - center_y;
    result.y = clamp_int(center_y + ((g * d) >>> 4), 0, CENTER_MAX);
    return result;
  endfunction

  function automatic int window_origin(int center);
    return clamp_int(((center + 32) >> 6) - 5, 0, 22);
  endfunction

  // ---------------------------------------------------------------------------
  //  Count map, history and tracker
  // ---------------------------------------------------------------------------

  class tracker_model;
    int count           [PIXELS];
    bit count_unknown   [PIXELS];
    int history         [4][PIXELS];
    bit history_unknown [4][PIXELS];
    int frame_slot;
    int center_x;
    int center_y;
    int hist_shift;
    int filter_gain;
    int window_floor;
    int frames;

    // fit cases seen, for stimulus coverage
    int fits_reported;
    int fits_dark;
    int fits_gauss_x;
    int fits_gauss_y;
    int fits_edge_peak;
    int fits_zero_neighbour;
    int fits_flat;
    int fits_saturated;
    int fits_clamp_low;
    int fits_clamp_high;

    function new();
      core_reset();
      fits_reported = 0;
      fits_dark = 0;
      fits_gauss_x = 0;
      fits_gauss_y = 0;
      fits_edge_peak = 0;
      fits_zero_neighbour = 0;
      fits_flat = 0;
      fits_saturated = 0;
      fits_clamp_low = 0;
      fits_clamp_high = 0;
    endfunction

    // state after a core reset and the initialization walk
    function void core_reset();
      for (int p = 0; p < PIXELS; p++) begin
        count[p] = 0;
        count_unknown[p] = 0;
        for (int s = 0; s < 4; s++) begin
          history[s][p] = 0;
          history_unknown[s][p] = 0;
        end
      end
      frame_slot = 0;
      center_x = CENTER_RESET;
      center_y = CENTER_RESET;
      hist_shift = 0;
      filter_gain = GAIN_RESET;
      window_floor = FLOOR_RESET;
      frames = 0;
    endfunction

    function void count_event(int pixel, bit uncertain);
      if (uncertain) begin
        count_unknown[pixel] = 1;
      end
      if (count[pixel] < COUNT_MAX) count[pixel]++;
    endfunction

    // frame boundary: roll, window sums, fit and filter
    function fit_t roll();
      int sums [10][10];
      bit unknown;
      bit saturated;
      int origin_x;
      int origin_y;
      int pixel;
      int slot;
      fit_t result;

      frame_slot = (frame_slot + 1) % 4;
      for (int p = 0; p < PIXELS; p++) begin
        history[frame_slot][p] = min_int(HISTORY_MAX, count[p] >> hist_shift);
        history_unknown[frame_slot][p] = count_unknown[p];
        count[p] = 0;
        count_unknown[p] = 0;
      end
      frames++;

      origin_x = window_origin(center_x);
      origin_y = window_origin(center_y);
      unknown = 0;
      saturated = 0;
      for (int iy = 0; iy < 10; iy++) begin
        for (int ix = 0; ix < 10; ix++) begin
          pixel = pixel_of(origin_x + ix, origin_y + iy);
          sums[iy][ix] = 0;
          for (int j = 0; j < 4; j++) begin
            slot = (frame_slot - j + 4) % 4;
            sums[iy][ix] += history[slot][pixel];
            unknown |= history_unknown[slot][pixel];
            saturated |= history[slot][pixel] == HISTORY_MAX;
          end
        end
      end

      result = fit_window(sums, origin_x, origin_y, center_x, center_y, filter_gain, window_floor);
      result.unknown = unknown;
      result.saturated = saturated;
      if (result.report) begin
        center_x = result.x;
        center_y = result.y;
        fits_reported++;
        if (result.gauss_x) fits_gauss_x++;
        if (result.gauss_y) fits_gauss_y++;
        if (result.edge_peak) fits_edge_peak++;
        if (result.zero_neighbour) fits_zero_neighbour++;
        if (result.flat_points) fits_flat++;
      end else begin
        fits_dark++;
      end
      if (result.saturated) fits_saturated++;
      if (origin_x == 0 || origin_y == 0) fits_clamp_low++;
      if (origin_x == 22 || origin_y == 22) fits_clamp_high++;
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  //  Slot metrics
  // ---------------------------------------------------------------------------

  // contribution of events to one symbol, as ranges while the centre is open
  class slot_sums;
    int low  [16];
    int high [16];
    int guard;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < 16; s++) begin
        low[s] = 0;
        high[s] = 0;
      end
      guard = 0;
    endfunction

    function void add(slot_sums other);
      for (int s = 0; s < 16; s++) begin
        low[s] += other.low[s];
        high[s] += other.high[s];
      end
      guard += other.guard;
    endfunction

    function slot_sums copy();
      slot_sums result;
      result = new();
      result.add(this);
      return result;
    endfunction

    function bit empty();
      for (int s = 0; s < 16; s++) begin
        if (high[s] != 0) return 0;
      end
      return guard == 0;
    endfunction

    // do two beats carry these sums, after saturation
    function bit agrees(logic [95:0] beat0, logic [95:0] beat1);
      int seen;
      for (int s = 0; s < 16; s++) begin
        seen = (s < 8) ? int'(beat0[11*s +: 11]) : int'(beat1[11*(s-8) +: 11]);
        if (seen < min_int(low[s], METRIC_MAX) || seen > min_int(high[s], METRIC_MAX)) return 0;
      end
      seen = int'({beat1[95:88], beat0[95:88]});
      return seen == min_int(guard, GUARD_MAX);
    endfunction

    function string image();
      string text;
      text = "";
      for (int s = 0; s < 16; s++) begin
        if (low[s] == high[s]) text = {text, $sformatf(" %0d", min_int(low[s], METRIC_MAX))};
        else text = {text, $sformatf(" %0d..%0d", min_int(low[s], METRIC_MAX), min_int(high[s], METRIC_MAX))};
      end
      text = {text, $sformatf(" guard %0d", min_int(guard, GUARD_MAX))};
      return text;
    endfunction
  endclass

  // one bank's symbol, with the words that a reset may have lost
  class symbol_record;
    slot_sums certain;
    slot_sums maybe [$];
    bit       must_lose [$];
    int       maybe_group;

    function new();
      certain = new();
      maybe_group = -1;
    endfunction

    function void clear();
      certain.clear();
      maybe.delete();
      must_lose.delete();
      maybe_group = -1;
    endfunction

    // every outcome allowed: the lost words form one run that holds every
    // word sampled while the reset pin was low
    function void outcomes(ref slot_sums result [$]);
      slot_sums option;
      bit any_must;
      int first_must;
      int last_must;
      result.delete();
      any_must = 0;
      first_must = maybe.size();
      last_must = -1;
      for (int i = 0; i < must_lose.size(); i++) begin
        if (must_lose[i]) begin
          any_must = 1;
          first_must = min_int(first_must, i);
          last_must = max_int(last_must, i);
        end
      end
      if (!any_must) begin
        option = certain.copy();
        foreach (maybe[i]) option.add(maybe[i]);
        result.push_back(option);
      end
      for (int first = 0; first < maybe.size(); first++) begin
        for (int last = first; last < maybe.size(); last++) begin
          if (any_must && (first > first_must || last < last_must)) continue;
          option = certain.copy();
          foreach (maybe[i]) begin
            if (i < first || i > last) option.add(maybe[i]);
          end
          result.push_back(option);
        end
      end
    endfunction
  endclass

  // expected pair of beats
  class beat_expect;
    bit       zero_pair;
    bit       checked;
    int       symbol_index;
    int       bank;
    slot_sums outcomes [$];
  endclass

  class slot_model;
    int  thresholds [15];

    // open symbol state
    bit  parity;
    bit  known;
    bit  started;
    bit  discarding;
    bit  discard_parity;
    bit  waiting [2];
    int  gap_pending;
    int  bank_gap [2];
    symbol_record bank [2];

    int  last_close [2];
    real sent_at [2];
    int  symbol_index;
    int  symbol_discards;
    beat_expect expected [$];

    function new();
      for (int i = 0; i < 15; i++) thresholds[i] = threshold_reset(i);
      bank[0] = new();
      bank[1] = new();
      core_reset();
    endfunction

    function void core_reset();
      parity = 0;
      known = 0;
      started = 0;
      discarding = 0;
      discard_parity = 0;
      waiting[0] = 0;
      waiting[1] = 0;
      gap_pending = 0;
      bank_gap[0] = 0;
      bank_gap[1] = 0;
      bank[0].clear();
      bank[1].clear();
      symbol_discards = 0;
      symbol_index = 0;
      last_close[0] = -1;
      last_close[1] = -1;
      sent_at[0] = -1.0;
      sent_at[1] = -1.0;
      expected.delete();
      for (int i = 0; i < 15; i++) thresholds[i] = threshold_reset(i);
    endfunction

    function void close_bank(int k, bit checked);
      beat_expect entry;
      for (int g = 0; g < bank_gap[k]; g++) begin
        entry = new();
        entry.zero_pair = 1;
        entry.checked = checked;
        entry.symbol_index = symbol_index;
        entry.bank = k;
        expected.push_back(entry);
      end
      entry = new();
      entry.zero_pair = 0;
      entry.checked = checked;
      entry.symbol_index = symbol_index;
      entry.bank = k;
      bank[k].outcomes(entry.outcomes);
      expected.push_back(entry);
      last_close[k] = symbol_index;
      symbol_index++;
      waiting[k] = 1;
      sent_at[k] = -1.0;
      bank[k].clear();
    endfunction

    // A bank whose second beat left before the strobe was sampled is free; one
    // that leaves while the strobe is on its way cannot be told.
    function void settle_banks(real sampled_at, real latency, output string problem);
      problem = "";
      for (int k = 0; k < 2; k++) begin
        if (!waiting[k] || sent_at[k] < 0.0) continue;
        if (sent_at[k] < sampled_at) waiting[k] = 0;
        else if (sent_at[k] < sampled_at + latency) problem = "bank sent while a symbol strobe was on its way";
      end
    endfunction

    // one word in FIFO order; weight_low/high per lane come from the bench
    // (a range while the centre that the event met is open)
    //   held:  slot_ready has been held low long before this word
    //   maybe: the word may be lost whole by a reset (group), must_lose: surely lost
    function void take_word(evt_word_t word, int weight_low [4], int weight_high [4],
                            bit held, bit maybe, bit must_lose, int group,
                            bit checked, output string problem);
      bit has_event;
      bit new_parity;
      int lowest;
      slot_sums part [2];
      int slot;
      int event_parity;

      problem = "";
      if (must_lose && !maybe) return;
      has_event = word.valid != 0;
      lowest = -1;
      for (int lane = 3; lane >= 0; lane--) begin
        if (word.valid[lane]) lowest = lane;
      end

      if (maybe && word.symbol) begin
        problem = "symbol strobe in a word that a reset may lose";
        return;
      end

      if (has_event && !maybe) begin
        parity = word.data[16*lowest + 15];
        known = 1;
      end

      if (word.symbol) begin
        new_parity = has_event ? word.data[16*lowest + 15] : !parity;
        // a bank that is not held is taken as sent before this strobe
        if (!held) begin
          waiting[0] = 0;
          waiting[1] = 0;
        end
        if (known && started && !discarding) begin
          close_bank(!new_parity, checked);
        end
        if (!started) begin
          bank[0].clear();
          bank[1].clear();
        end
        started = 1;
        if (waiting[new_parity]) begin
          discarding = 1;
          discard_parity = new_parity;
          symbol_discards++;
          gap_pending = min_int(gap_pending + 1, 255);
        end else begin
          discarding = 0;
          bank_gap[new_parity] = gap_pending;
          gap_pending = 0;
        end
        parity = new_parity;
      end

      // events into the bank of their own parity
      part[0] = new();
      part[1] = new();
      for (int lane = 0; lane < 4; lane++) begin
        if (!word.valid[lane]) continue;
        slot = word.data[16*lane + 10 +: 5];
        event_parity = word.data[16*lane + 15];
        if (discarding && event_parity == discard_parity) continue;
        if (slot < 16) begin
          part[event_parity].low[slot] += weight_low[lane];
          part[event_parity].high[slot] += weight_high[lane];
        end else if (slot < 20) begin
          part[event_parity].guard += 1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (part[k].empty()) continue;
        if (maybe) begin
          if (bank[k].maybe_group >= 0 && bank[k].maybe_group != group) begin
            problem = "two resets may lose words of one symbol";
          end
          bank[k].maybe_group = group;
          bank[k].maybe.push_back(part[k]);
          bank[k].must_lose.push_back(must_lose);
        end else begin
          bank[k].certain.add(part[k]);
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  //  Register file
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] register_reset_value(logic [7:0] address, int lanes);
    case (address)
      REG_ID:              return {ID_MAGIC, ID_VERSION, lanes[7:0]};
      REG_CONTROL:         return 32'd0;
      REG_FILTER_GAIN:     return GAIN_RESET;
      REG_WINDOW_FLOOR:    return FLOOR_RESET;
      REG_CENTER:          return {5'd0, 11'(CENTER_RESET), 5'd0, 11'(CENTER_RESET)};
      default: begin
        if (address >= REG_WEIGHT_THRESHOLD && address < REG_WEIGHT_THRESHOLD + 15) begin
          return threshold_reset(address - REG_WEIGHT_THRESHOLD);
        end
        return 32'd0;
      end
    endcase
  endfunction

  // bits that a write keeps, zero for read-only and reserved addresses
  function automatic logic [31:0] register_write_mask(logic [7:0] address);
    case (address)
      REG_CONTROL:      return 32'h0000_000F;
      REG_FILTER_GAIN:  return 32'h0000_001F;
      REG_WINDOW_FLOOR: return 32'h0001_FFFF;
      default: begin
        if (address >= REG_WEIGHT_THRESHOLD && address < REG_WEIGHT_THRESHOLD + 15) return 32'h0000_FFFF;
        return 32'd0;
      end
    endcase
  endfunction

  function automatic bit register_is_counter(logic [7:0] address);
    return address >= REG_FIFO_DROPS && address <= REG_FRAMES;
  endfunction

  // ---------------------------------------------------------------------------
  //  Self-check of the model against worked values
  // ---------------------------------------------------------------------------

  function automatic int model_self_check();
    int errors;
    int sums [10][10];
    int thresholds [15];
    fit_t result;
    errors = 0;

    // log table
    if (log_value(1) != 0) errors++;
    if (log_value(2) != 16) errors++;
    if (log_value(3) != 25) errors++;
    if (log_value(25) != 74) errors++;
    if (log_value(50) != 90) errors++;
    if (log_value(100) != 106) errors++;
    if (log_value(101) != 106) errors++;
    if (log_value(250) != 127) errors++;
    if (log_value(255) != 127) errors++;
    if (log_value(1020) != 159) errors++;
    if (log_value(1023) != 159) errors++;

    // weights at the reset thresholds
    for (int i = 0; i < 15; i++) thresholds[i] = threshold_reset(i);
    if (distance_code(pixel_of(15, 15), 992, 992) != 8) errors++;
    if (weight_of(pixel_of(15, 15), 992, 992, thresholds) != 15) errors++;
    if (weight_of(pixel_of(15, 12), 960, 960, thresholds) != 12) errors++;
    if (weight_of(pixel_of(0, 0), 1984, 1984, thresholds) != 0) errors++;
    if (distance_code(pixel_of(0, 0), 1984, 1984) != 30752) errors++;

    // single pixel: centroid, then filter at gain 16 and 8
    foreach (sums[iy, ix]) sums[iy][ix] = 0;
    sums[4][3] = 100;
    result = fit_window(sums, 11, 11, 992, 992, 16, 64);
    if (!result.report || result.x != 896 || result.y != 960 || result.gauss_x) errors++;
    result = fit_window(sums, 11, 11, 992, 992, 8, 64);
    if (result.x != 944 || result.y != 976) errors++;
    result = fit_window(sums, 11, 11, 992, 992, 8, 101);
    if (result.report || result.x != 992) errors++;

    // Gaussian on x: a 25, b 100, c 50 gives +10; y neighbours zero
    foreach (sums[iy, ix]) sums[iy][ix] = 0;
    sums[5][4] = 25;
    sums[5][5] = 100;
    sums[5][6] = 50;
    result = fit_window(sums, 11, 11, 992, 992, 16, 64);
    if (!result.gauss_x || result.gauss_y || result.x != (16 * 64 + 10)) errors++;
    // centroid y: My = 5 * 175, T = 175, qy = 320
    if (result.y != 11 * 64 + 320) errors++;

    // flat points through the log table: 100, 101, 100 gives D = 0
    sums[5][4] = 100;
    sums[5][5] = 101;
    sums[5][6] = 100;
    result = fit_window(sums, 11, 11, 992, 992, 16, 64);
    if (result.gauss_x || !result.flat_points) errors++;

    // filter toward a lower position floors toward minus infinity
    foreach (sums[iy, ix]) sums[iy][ix] = 0;
    sums[0][0] = 80;
    result = fit_window(sums, 0, 0, 3, 3, 5, 64);
    if (result.x != 3 + ((5 * -3) >>> 4) || result.x != 2) errors++;
    return errors;
  endfunction

endpackage
