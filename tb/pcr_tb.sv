// =============================================================================
//  pcr_tb.sv : self-checking top-level testbench of the receiver
// =============================================================================

`timescale 1ns/1ps

module pcr_tb;

  import pcr_model_pkg::*;

  // ===========================================================================
  //  Margins and codes
  // ===========================================================================

  // The model runs this far behind the ports, so that it knows about a reset
  // or a report before it decides what a word did.
  localparam real PROCESS_DELAY  = 1100.0;
  localparam real LATENCY_MAX    = 700.0;
  localparam real CORE_ZONE_PRE  = 300.0;
  localparam real CORE_ZONE_POST = 250.0;
  localparam real EVT_ZONE_PRE   = 300.0;
  localparam real EVT_ZONE_POST  = 150.0;
  localparam int  READY_SETTLE   = 60;
  localparam int  DARK_WAIT      = 600;
  localparam int  CFG_TIMEOUT    = 200;
  localparam int  STALE_ACK_EDGES = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_EVT  = 1;
  localparam int RESET_CFG  = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  localparam int STATE_FREE       = 0;
  localparam int STATE_HELD       = 1;
  localparam int STATE_TRANSITION = 2;

  localparam int MAP_OFF    = 0;
  localparam int MAP_UNSURE = 1;
  localparam int MAP_ON     = 2;

  localparam int SLOT_ANY     = 0;
  localparam int SLOT_NO_DATA = 1;
  localparam int SLOT_GUARD   = 2;
  localparam int SLOT_SIGNAL  = 3;

  // ===========================================================================
  //  Ports and design
  // ===========================================================================

  logic        evt_clk;
  logic        evt_rst_n;
  logic [3:0]  evt_valid;
  logic [63:0] evt_data;
  logic        evt_frame;
  logic        evt_symbol;
  logic        slot_valid;
  logic [95:0] slot_data;
  logic        slot_ready;
  logic        ptg_valid;
  logic [10:0] ptg_x;
  logic [10:0] ptg_y;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pcr dut (
    .evt_clk    (evt_clk),
    .evt_rst_n  (evt_rst_n),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_frame  (evt_frame),
    .evt_symbol (evt_symbol),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_ready (slot_ready),
    .ptg_valid  (ptg_valid),
    .ptg_x      (ptg_x),
    .ptg_y      (ptg_y),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  //  Bench records
  // ===========================================================================

  class word_item;
    evt_word_t word;
    int        id;
    bit        far;
    bit        overrun;
    bit        unchecked;
    bit        unmodeled;
  endclass

  class sampled_word;
    evt_word_t word;
    int        id;
    realtime   at;
    longint    cycle;
    bit        evt_reset_pin;
    int        ready_state;
    bit        far;
    bit        overrun;
    bit        unchecked;
  endclass

  class reset_record;
    int      kind;
    int      index;
    realtime asserted;
    realtime released;
    bit      applied;
  endclass

  class register_event;
    realtime     at;
    logic [7:0]  address;
    logic [31:0] value;
  endclass

  class fit_entry;
    fit_t    detail;
    int      strobe_id;
    realtime strobe_at;
    longint  strobe_cycle;
    bit      overrun;
    bit      matched;
    realtime seen_at;
  endclass

  class report_seen;
    realtime at;
    longint  cycle;
    int      x;
    int      y;
  endclass

  class beat_seen;
    realtime     at;
    logic [95:0] data;
    bit          free;
  endclass

  class profile;
    int events_min;
    int events_max;
    int density;
    int spot_percent;
    int slot_policy;
    bit far;
    bit full_banks;
    bit bare_strobes;

    function new(int events_min_value, int events_max_value, int density_value,
                 int spot_value, int slot_value, bit far_value);
      events_min = events_min_value;
      events_max = events_max_value;
      density = density_value;
      spot_percent = spot_value;
      slot_policy = slot_value;
      far = far_value;
      full_banks = 0;
      bare_strobes = 0;
    endfunction
  endclass

  // ===========================================================================
  //  Bench state
  // ===========================================================================

  string   test_name;
  int      seed;
  real     core_period;
  real     evt_period;
  real     cfg_period;
  real     watchdog_us;
  int      lanes_seen;

  int      errors;
  int      error_print_limit = 40;
  longint  core_cycle;

  tracker_model tracker;
  slot_model    slots;

  word_item      word_queue [$];
  word_item      driven_item;
  sampled_word   sampled [$];
  reset_record   resets [$];
  register_event register_log [$];
  fit_entry      fits [$];
  fit_entry      fit_by_id [int];
  report_seen    reports [$];
  beat_seen      beats [$];
  beat_seen      raw_beats [$];

  int      next_id;
  realtime core_release_at;
  int      center_base_x;
  int      center_base_y;
  int      expected_overruns;
  longint  discard_upper;
  longint  discard_lower;
  int      report_cycles_max;
  bit      slot_unchecked_phase;
  bit      slot_scoring;
  bit      keep_raw_beats;
  realtime last_symbol_at;
  realtime free_beats_from;
  longint  far_events_sampled;
  int      frames_base;
  bit      track_discard_lower;
  realtime plain_strobe_at;
  bit      unmodeled_phase;

  // slot_ready control
  int      ready_mode;
  realtime ready_mode_since;
  int      ready_low_run;
  realtime beat_candidate_at;
  bit      beat_candidate;
  logic [95:0] beat_candidate_data;
  realtime core_reset_asserted_at;

  // port rule monitors
  int      held_ptg_x;
  int      held_ptg_y;
  int      cfg_edges_core_reset;
  bit      cfg_ack_previous;
  bit      cfg_req_sampled;
  bit      powered;
  bit      verbose;

  // register port
  bit      cfg_busy;
  bit      cfg_abort;
  realtime cfg_req_at;
  realtime cfg_ack_at;

  // generator
  int      symbol_parity;
  int      symbol_left;
  int      symbol_min;
  int      symbol_max;
  bit      symbols_enabled;
  int      signal_slot;
  real     spot_x;
  real     spot_y;
  real     spot_sigma;
  int      pixel_low;
  int      pixel_high;

  // ===========================================================================
  //  Reporting
  // ===========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit) $display("[%0.1f ns] MISMATCH %s", $realtime, message);
    if (errors == error_print_limit) $display("[%0.1f ns] further mismatches not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ===========================================================================
  //  Clocks and settings
  // ===========================================================================

  initial begin
    real core_ns;
    real evt_phase;
    real core_phase;
    real cfg_phase;

    errors = 0;
    core_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    if (test_name == "saturation") core_period = 20.0;
    if ($value$plusargs("core_ns=%f", core_ns)) core_period = core_ns;
    evt_period = 16.0;
    cfg_period = 50.0;
    void'($urandom(seed));

    evt_phase = 1.0 + $urandom_range(1000, 0) / 1000.0 * evt_period;
    core_phase = 1.0 + $urandom_range(1000, 0) / 1000.0 * core_period;
    cfg_phase = 1.0 + $urandom_range(1000, 0) / 1000.0 * cfg_period;
    evt_clk = 0;
    core_clk = 0;
    cfg_clk = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 8'd0;
    fork
      begin
        #(evt_phase);
        forever #(evt_period / 2.0) evt_clk = ~evt_clk;
      end
      begin
        #(core_phase);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  always @(posedge core_clk) core_cycle++;

  function automatic realtime core_cycles(real count);
    return count * core_period;
  endfunction

  // ===========================================================================
  //  Event port: driver and sampler
  // ===========================================================================

  always @(negedge evt_clk) begin
    if (word_queue.size() > 0) begin
      driven_item = word_queue.pop_front();
    end else begin
      driven_item = null;
    end
    if (driven_item != null) begin
      evt_valid <= driven_item.word.valid;
      evt_data <= driven_item.word.data;
      evt_frame <= driven_item.word.frame;
      evt_symbol <= driven_item.word.symbol;
    end else begin
      evt_valid <= 4'd0;
      evt_data <= 64'd0;
      evt_frame <= 1'b0;
      evt_symbol <= 1'b0;
    end
  end

  function automatic int ready_state_now();
    bit settled;
    settled = ($realtime - ready_mode_since) >= core_cycles(READY_SETTLE);
    if (!settled) return STATE_TRANSITION;
    return (ready_mode == READY_HOLD) ? STATE_HELD : STATE_FREE;
  endfunction

  always @(posedge evt_clk) begin
    sampled_word record;
    if (driven_item != null && !driven_item.unmodeled) begin
      if (driven_item.word.valid != 0 || driven_item.word.frame || driven_item.word.symbol) begin
        record = new();
        record.word = driven_item.word;
        record.id = driven_item.id;
        record.at = $realtime;
        record.cycle = core_cycle;
        record.evt_reset_pin = !evt_rst_n;
        record.ready_state = ready_state_now();
        record.far = driven_item.far;
        record.overrun = driven_item.overrun;
        record.unchecked = driven_item.unchecked;
        sampled.push_back(record);
        if (driven_item.word.symbol) last_symbol_at = $realtime;
        if (driven_item.far) begin
          for (int lane = 0; lane < 4; lane++) far_events_sampled += driven_item.word.valid[lane];
        end
        if (driven_item.unchecked && driven_item.word.symbol && free_beats_from > $realtime) free_beats_from = $realtime;
      end
    end
    process_model();
  end

  // ===========================================================================
  //  Model feed: resets, register writes and words in time order
  // ===========================================================================

  function automatic int map_state(realtime at);
    if (at < core_release_at + core_cycles(990)) return MAP_OFF;
    if (at < core_release_at + core_cycles(1060)) return MAP_UNSURE;
    return MAP_ON;
  endfunction

  function automatic void apply_register(register_event change);
    int index;
    case (change.address)
      REG_CONTROL:      tracker.hist_shift = change.value[3:0];
      REG_FILTER_GAIN:  tracker.filter_gain = change.value[4:0];
      REG_WINDOW_FLOOR: tracker.window_floor = change.value[16:0];
      default: begin
        if (change.address >= REG_WEIGHT_THRESHOLD && change.address < REG_WEIGHT_THRESHOLD + 15) begin
          index = change.address - REG_WEIGHT_THRESHOLD;
          slots.thresholds[index] = change.value[15:0];
        end
      end
    endcase
  endfunction

  function automatic void apply_core_reset(reset_record record);
    match_beats();
    match_reports();

    foreach (slots.expected[i]) begin
      if (slots.expected[i].checked) begin
        fail($sformatf("symbol %0d of bank %0d was never sent before the core reset at %0.1f ns",
                       slots.expected[i].symbol_index, slots.expected[i].bank, record.asserted));
      end
    end
    while (beats.size() > 0 && beats[0].at < record.asserted) begin
      if (!beats[0].free) begin
        fail($sformatf("beat at %0.1f ns %h matches no symbol", beats[0].at, beats[0].data));
      end
      void'(beats.pop_front());
    end
    while (reports.size() > 0 && reports[0].at < record.asserted) begin
      fail($sformatf("report at %0.1f ns (%0d, %0d) matches no frame", reports[0].at, reports[0].x, reports[0].y));
      void'(reports.pop_front());
    end

    slots.core_reset();
    tracker.core_reset();
    fits.delete();
    center_base_x = CENTER_RESET;
    center_base_y = CENTER_RESET;
    expected_overruns = 0;
    discard_upper = 0;
    discard_lower = 0;
    plain_strobe_at = -1.0e9;
    core_release_at = record.released;
    record.applied = 1;
  endfunction

  function automatic bit word_blocked(sampled_word word);
    foreach (resets[i]) begin
      if (resets[i].released < 0 && word.at >= resets[i].asserted - EVT_ZONE_PRE) return 1;
    end
    return 0;
  endfunction

  // centres that an event sampled at this time may have met
  function automatic void center_candidates(realtime at, ref int xs [$], ref int ys [$]);
    xs.delete();
    ys.delete();
    xs.push_back(center_base_x);
    ys.push_back(center_base_y);
    foreach (fits[i]) begin
      if (!fits[i].detail.report) continue;
      if (!fits[i].matched) break;
      if (fits[i].seen_at <= at) begin
        xs.delete();
        ys.delete();
        xs.push_back(fits[i].detail.x);
        ys.push_back(fits[i].detail.y);
      end else if (fits[i].seen_at <= at + LATENCY_MAX + core_period) begin
        xs.push_back(fits[i].detail.x);
        ys.push_back(fits[i].detail.y);
      end else begin
        break;
      end
    end
  endfunction

  function automatic void do_roll(sampled_word word);
    fit_t result;
    fit_entry entry;
    result = tracker.roll();
    if (result.unknown) begin
      fail($sformatf("bench: fit of the frame at %0.1f ns rests on counts that may have been discarded", word.at));
    end
    entry = new();
    entry.detail = result;
    entry.strobe_id = word.id;
    entry.strobe_at = word.at;
    entry.strobe_cycle = word.cycle;
    entry.overrun = word.overrun;
    entry.matched = 0;
    entry.seen_at = 0;
    fits.push_back(entry);
    fit_by_id[word.id] = entry;
    if (word.overrun) expected_overruns++;
    else plain_strobe_at = word.at;
  endfunction

  function automatic void process_word(sampled_word word);
    bit in_core_zone;
    bit must_ignore;
    bit maybe;
    bit must_lose;
    int group;
    int state;
    int pixel;
    int xs [$];
    int ys [$];
    int weight_low [4];
    int weight_high [4];
    int weight;
    string problem;

    // core reset zones drop the word
    in_core_zone = 0;
    must_ignore = 0;
    foreach (resets[i]) begin
      if (resets[i].kind != RESET_CORE) continue;
      if (word.at >= resets[i].asserted - CORE_ZONE_PRE && word.at <= resets[i].released + CORE_ZONE_POST) begin
        in_core_zone = 1;
        if (word.at >= resets[i].asserted + 3.0 * evt_period + 2.0 && word.at <= resets[i].released) must_ignore = 1;
      end
    end
    if (in_core_zone) begin
      if (!word.unchecked && !must_ignore && (word.word.frame || word.word.symbol)) begin
        fail($sformatf("bench: strobe at %0.1f ns too near a core reset", word.at));
      end
      return;
    end

    // event reset zones make the word uncertain
    maybe = 0;
    must_lose = 0;
    group = -1;
    foreach (resets[i]) begin
      if (resets[i].kind != RESET_EVT) continue;
      if (word.at >= resets[i].asserted - EVT_ZONE_PRE && word.at <= resets[i].released + EVT_ZONE_POST) begin
        maybe = 1;
        group = resets[i].index;
        must_lose = word.evt_reset_pin;
      end
    end
    if (word.evt_reset_pin && !maybe) fail("bench: word sampled in an event reset outside its zone");

    // count map
    state = map_state(word.at);
    if (word.word.frame && !must_lose) begin
      if (maybe) begin
        if (!word.unchecked) fail($sformatf("bench: frame strobe at %0.1f ns too near an event reset", word.at));
      end else if (state == MAP_UNSURE) begin
        fail($sformatf("bench: frame strobe at %0.1f ns at the end of the initialization walk", word.at));
      end else if (state == MAP_ON) begin
        match_beats();
        do_roll(word);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!word.word.valid[lane] || must_lose || state == MAP_OFF) continue;
      pixel = word.word.data[16*lane +: 10];
      tracker.count_event(pixel, maybe || state == MAP_UNSURE || word.far);
      if (word.far) discard_upper++;
      if (word.far && track_discard_lower && state == MAP_ON &&
          word.at >= plain_strobe_at + core_cycles(100) && word.at <= plain_strobe_at + core_cycles(250)) begin
        discard_lower++;
      end
    end

    // slot metrics
    if (word.word.symbol) begin
      match_beats();
      if (!word.unchecked && word.ready_state == STATE_TRANSITION) begin
        fail($sformatf("bench: symbol strobe at %0.1f ns while slot_ready changes mode", word.at));
      end
    end
    center_candidates(word.at, xs, ys);
    for (int lane = 0; lane < 4; lane++) begin
      weight_low[lane] = 0;
      weight_high[lane] = 0;
      if (!word.word.valid[lane]) continue;
      pixel = word.word.data[16*lane +: 10];
      weight_low[lane] = 99;
      foreach (xs[c]) begin
        weight = weight_of(pixel, xs[c], ys[c], slots.thresholds);
        weight_low[lane] = min_int(weight_low[lane], weight);
        weight_high[lane] = max_int(weight_high[lane], weight);
      end
    end
    if (word.word.symbol && word.ready_state == STATE_HELD) begin
      slots.settle_banks(word.at, 400.0, problem);
      if (problem != "" && !word.unchecked) fail($sformatf("bench: strobe at %0.1f ns: %s", word.at, problem));
    end
    slots.take_word(word.word, weight_low, weight_high, word.ready_state == STATE_HELD,
                    maybe, must_lose, group, !word.unchecked, problem);
    if (verbose && word.word.symbol) begin
      note($sformatf("model: strobe sampled %0.1f, state %0d, parity %0d, waiting %0d%0d, discarding %0d, discards %0d, next symbol %0d",
                     word.at, word.ready_state, slots.parity, slots.waiting[1], slots.waiting[0], slots.discarding,
                     slots.symbol_discards, slots.symbol_index));
    end
    if (problem != "" && !word.unchecked) fail($sformatf("bench: word at %0.1f ns: %s", word.at, problem));
  endfunction

  function automatic void process_model();
    realtime horizon;
    realtime next_word;
    realtime next_reset;
    realtime next_register;
    reset_record pending;
    horizon = $realtime - PROCESS_DELAY;
    forever begin
      next_word = (sampled.size() > 0) ? sampled[0].at : 1.0e18;
      next_register = (register_log.size() > 0) ? register_log[0].at : 1.0e18;
      pending = null;
      foreach (resets[i]) begin
        if (resets[i].kind == RESET_CORE && !resets[i].applied) begin
          pending = resets[i];
          break;
        end
      end
      next_reset = (pending != null) ? pending.asserted - CORE_ZONE_PRE : 1.0e18;

      if (next_register <= next_reset && next_register <= next_word) begin
        if (next_register > horizon) break;
        apply_register(register_log.pop_front());
      end else if (next_reset <= next_word) begin
        if (next_reset > horizon || pending.released < 0) break;
        apply_core_reset(pending);
      end else begin
        if (next_word > horizon || word_blocked(sampled[0])) break;
        process_word(sampled.pop_front());
      end
    end
    match_beats();
    match_reports();
    prune_fits();
  endfunction

  function automatic bit model_idle();
    return sampled.size() == 0 && register_log.size() == 0;
  endfunction

  // ===========================================================================
  //  Slot scoreboard
  // ===========================================================================

  function automatic string beat_image(logic [95:0] beat0, logic [95:0] beat1);
    string text;
    text = "";
    for (int s = 0; s < 16; s++) begin
      text = {text, $sformatf(" %0d", (s < 8) ? beat0[11*s +: 11] : beat1[11*(s-8) +: 11])};
    end
    text = {text, $sformatf(" guard %0d", {beat1[95:88], beat0[95:88]})};
    return text;
  endfunction

  function automatic void match_beats();
    beat_expect entry;
    beat_seen first;
    beat_seen second;
    bit agreed;
    // an unchecked symbol stops matching until a core reset flushes both sides
    forever begin
      if (slots.expected.size() == 0 || beats.size() < 2 || !slots.expected[0].checked) break;
      entry = slots.expected.pop_front();
      first = beats.pop_front();
      second = beats.pop_front();
      if (entry.zero_pair) begin
        if (first.data != 96'd0 || second.data != 96'd0) begin
          fail($sformatf("beats at %0.1f ns: expected a zero pair for a discarded symbol, seen%s",
                         first.at, beat_image(first.data, second.data)));
        end
      end else begin
        agreed = 0;
        foreach (entry.outcomes[k]) begin
          if (!agreed && entry.outcomes[k].agrees(first.data, second.data)) begin
            agreed = 1;
            if (verbose && entry.outcomes.size() > 1) note($sformatf("symbol %0d took outcome %0d of %0d", entry.symbol_index, k, entry.outcomes.size()));
          end
        end
        if (!agreed) begin
          fail($sformatf("beats at %0.1f ns, symbol %0d bank %0d:\n    expected%s%s\n    seen    %s",
                         first.at, entry.symbol_index, entry.bank,
                         (entry.outcomes.size() > 0) ? entry.outcomes[0].image() : " none",
                         (entry.outcomes.size() > 1) ? $sformatf(" (or %0d other outcomes)", entry.outcomes.size() - 1) : "",
                         beat_image(first.data, second.data)));
        end
        if (entry.symbol_index == slots.last_close[entry.bank]) slots.sent_at[entry.bank] = second.at;
      end
    end
  endfunction

  // transfers: decided at the falling edge from the ready value driven then,
  // kept at the rising edge unless a core reset came in between
  always @(negedge core_clk) begin
    bit ready;
    case (ready_mode)
      READY_HOLD:   ready = 0;
      READY_RANDOM: ready = ($urandom_range(1, 0) == 1) || ready_low_run >= 3;
      default:      ready = 1;
    endcase
    ready_low_run = ready ? 0 : ready_low_run + 1;
    slot_ready = ready;
    beat_candidate = slot_valid && ready;
    beat_candidate_data = slot_data;
    beat_candidate_at = $realtime;
  end

  always @(posedge core_clk) begin
    beat_seen beat;
    if (powered && beat_candidate && !(core_reset_asserted_at > beat_candidate_at)) begin
      beat = new();
      beat.at = $realtime;
      beat.data = beat_candidate_data;
      beat.free = $realtime >= free_beats_from;
      if (slot_scoring) beats.push_back(beat);
      if (keep_raw_beats) raw_beats.push_back(beat);
    end
    beat_candidate = 0;
  end

  // ===========================================================================
  //  Pointing report scoreboard
  // ===========================================================================

  function automatic void match_reports();
    report_seen report;
    fit_entry candidate;
    int cycles;
    forever begin
      if (reports.size() == 0) break;
      report = reports[0];
      candidate = null;
      foreach (fits[i]) begin
        if (fits[i].matched) continue;
        if (!fits[i].detail.report) begin
          if (report.cycle - fits[i].strobe_cycle > DARK_WAIT) begin
            fits[i].matched = 1;
            continue;
          end
          fail($sformatf("report (%0d, %0d) for the frame at %0.1f ns, whose window is below the floor (total %0d)",
                         report.x, report.y, fits[i].strobe_at, fits[i].detail.total));
          fits[i].matched = 1;
          fits[i].seen_at = report.at;
          candidate = fits[i];
          break;
        end
        candidate = fits[i];
        break;
      end
      if (candidate == null) begin
        if (report.at < $realtime - PROCESS_DELAY - 2.0 * evt_period && model_caught_up(report.at)) begin
          fail($sformatf("report (%0d, %0d) with no frame to fit", report.x, report.y));
          void'(reports.pop_front());
          continue;
        end
        break;
      end
      void'(reports.pop_front());
      if (candidate.matched) continue;
      if (report.at < candidate.strobe_at) begin
        fail($sformatf("report (%0d, %0d) before the frame strobe at %0.1f ns", report.x, report.y, candidate.strobe_at));
      end
      if (report.x != candidate.detail.x || report.y != candidate.detail.y) begin
        fail($sformatf("report for the frame at %0.1f ns: expected (%0d, %0d), seen (%0d, %0d); window origin (%0d, %0d), total %0d, peak (%0d, %0d), measured (%0d, %0d), gauss %0d%0d",
                       candidate.strobe_at, candidate.detail.x, candidate.detail.y, report.x, report.y,
                       candidate.detail.origin_x, candidate.detail.origin_y, candidate.detail.total,
                       candidate.detail.peak_x, candidate.detail.peak_y,
                       candidate.detail.measured_x, candidate.detail.measured_y,
                       candidate.detail.gauss_x, candidate.detail.gauss_y));
      end
      cycles = int'(report.cycle - candidate.strobe_cycle);
      if (!candidate.overrun) begin
        if (cycles > REPORT_BOUND) begin
          fail($sformatf("new centre %0d core cycles after the frame strobe at %0.1f ns, bound %0d",
                         cycles, candidate.strobe_at, REPORT_BOUND));
        end
        report_cycles_max = max_int(report_cycles_max, cycles);
      end
      candidate.matched = 1;
      candidate.seen_at = report.at;
    end
  endfunction

  function automatic bit model_caught_up(realtime at);
    return sampled.size() == 0 || sampled[0].at > at;
  endfunction

  function automatic void prune_fits();
    realtime horizon;
    horizon = $realtime - PROCESS_DELAY;
    while (fits.size() > 0 && fits[0].matched) begin
      if (fits[0].detail.report) begin
        if (fits[0].seen_at >= horizon - LATENCY_MAX - 4.0 * core_period) break;
        center_base_x = fits[0].detail.x;
        center_base_y = fits[0].detail.y;
      end
      void'(fits.pop_front());
    end
  endfunction

  // missing reports and stale beats
  always @(posedge core_clk) begin
    longint limit;
    foreach (fits[i]) begin
      if (fits[i].matched) continue;
      limit = fits[i].overrun ? 3 * REPORT_BOUND : REPORT_BOUND + 2;
      if (!fits[i].detail.report) begin
        if (core_cycle - fits[i].strobe_cycle > DARK_WAIT) fits[i].matched = 1;
      end else if (core_cycle - fits[i].strobe_cycle > limit + 4) begin
        fail($sformatf("no report for the frame at %0.1f ns within %0d core cycles (expected (%0d, %0d))",
                       fits[i].strobe_at, limit, fits[i].detail.x, fits[i].detail.y));
        fits[i].matched = 1;
        fits[i].seen_at = $realtime;
      end
    end
    if (beats.size() > 0 && !beats[0].free && $realtime - beats[0].at > 6000.0 && checked_expected() == slots.expected.size()) begin
      match_beats();
      if (beats.size() > 0 && !beats[0].free && $realtime - beats[0].at > 6000.0) begin
        fail($sformatf("beat at %0.1f ns %h matches no symbol", beats[0].at, beats[0].data));
        void'(beats.pop_front());
      end
    end
  end

  // ===========================================================================
  //  Port rules
  // ===========================================================================

  always @(negedge core_clk) begin
    if (!powered) begin
      held_ptg_x = ptg_x;
      held_ptg_y = ptg_y;
    end else if (!core_rst_n) begin
      if (slot_valid) fail("slot_valid high while the core is in reset");
      if (ptg_valid) fail("ptg_valid high while the core is in reset");
      if (ptg_x != CENTER_RESET || ptg_y != CENTER_RESET) begin
        fail($sformatf("pointing report (%0d, %0d) in core reset, expected (992, 992)", ptg_x, ptg_y));
      end
      held_ptg_x = CENTER_RESET;
      held_ptg_y = CENTER_RESET;
    end else if (ptg_valid) begin
      report_seen report;
      report = new();
      report.at = $realtime - core_period / 2.0;
      report.cycle = core_cycle;
      report.x = ptg_x;
      report.y = ptg_y;
      reports.push_back(report);
      held_ptg_x = ptg_x;
      held_ptg_y = ptg_y;
    end else if (ptg_x != held_ptg_x || ptg_y != held_ptg_y) begin
      fail($sformatf("ptg_x/ptg_y changed to (%0d, %0d) without ptg_valid", ptg_x, ptg_y));
      held_ptg_x = ptg_x;
      held_ptg_y = ptg_y;
    end
    if (powered && scan_out != 8'd0) fail($sformatf("scan_out %h outside scan mode", scan_out));
  end

  // the request as the design sampled it at the edge that raised the acknowledge
  always @(posedge cfg_clk) begin
    if (!core_rst_n) cfg_edges_core_reset++;
    else cfg_edges_core_reset = 0;
    cfg_req_sampled = cfg_req;
  end

  always @(negedge cfg_clk) begin
    if (powered && !cfg_rst_n && cfg_ack) fail("cfg_ack high while the register port is in reset");
    if (powered && cfg_ack && !cfg_ack_previous) begin
      if (!cfg_req_sampled) fail("cfg_ack rose with no request");
      if (!core_rst_n && cfg_edges_core_reset > STALE_ACK_EDGES) begin
        fail($sformatf("cfg_ack rose %0d cfg cycles into a core reset", cfg_edges_core_reset));
      end
    end
    cfg_ack_previous = cfg_ack;
  end

  // ===========================================================================
  //  Resets
  // ===========================================================================

  function automatic reset_record open_reset(int kind);
    reset_record record;
    record = new();
    record.kind = kind;
    record.index = resets.size();
    record.asserted = $realtime;
    record.released = -1;
    record.applied = 0;
    resets.push_back(record);
    return record;
  endfunction

  task automatic pulse_reset(int kind, real length);
    reset_record record;
    record = open_reset(kind);
    if (verbose) note($sformatf("reset %0d asserted for %0.1f ns", kind, length));
    case (kind)
      RESET_CORE: begin
        core_rst_n = 0;
        core_reset_asserted_at = $realtime;
      end
      RESET_EVT: evt_rst_n = 0;
      default: begin
        cfg_abort = 1;
        cfg_rst_n = 0;
      end
    endcase
    #(length);
    case (kind)
      RESET_CORE: core_rst_n = 1;
      RESET_EVT:  evt_rst_n = 1;
      default: begin
        cfg_rst_n = 1;
        cfg_abort = 0;
      end
    endcase
    record.released = $realtime;
  endtask

  task automatic reset_together(real core_length, real evt_length, real cfg_length);
    reset_record core_record;
    reset_record evt_record;
    reset_record cfg_record;
    core_record = open_reset(RESET_CORE);
    evt_record = open_reset(RESET_EVT);
    cfg_record = open_reset(RESET_CFG);
    core_rst_n = 0;
    evt_rst_n = 0;
    cfg_abort = 1;
    cfg_rst_n = 0;
    core_reset_asserted_at = $realtime;
    fork
      begin
        #(core_length);
        core_rst_n = 1;
        core_record.released = $realtime;
      end
      begin
        #(evt_length);
        evt_rst_n = 1;
        evt_record.released = $realtime;
      end
      begin
        #(cfg_length);
        cfg_rst_n = 1;
        cfg_abort = 0;
        cfg_record.released = $realtime;
      end
    join
  endtask

  // ===========================================================================
  //  Register port master
  // ===========================================================================

  // status: 0 acknowledged, 1 abandoned by a cfg reset
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output int status, input bit immediate = 0);
    int waited;
    while (cfg_busy) @(negedge cfg_clk);
    cfg_busy = 1;
    status = 0;
    read_value = 32'd0;
    if (!immediate) @(negedge cfg_clk);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : $urandom();
    cfg_req_at = $realtime;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_abort) begin
        cfg_req = 0;
        status = 1;
        break;
      end
      if (cfg_ack) break;
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the access to %02h", address));
        cfg_req = 0;
        status = 1;
        break;
      end
    end
    if (status == 0) begin
      read_value = cfg_rdata;
      cfg_ack_at = $realtime;
      if (write && cfg_rdata != 32'd0) fail($sformatf("cfg_rdata %h with the acknowledge of a write", cfg_rdata));
      cfg_req = 0;
      waited = 0;
      forever begin
        @(negedge cfg_clk);
        if (!cfg_ack || cfg_abort) break;
        waited++;
        if (waited > CFG_TIMEOUT) begin
          fail("cfg_ack stays high after the request fell");
          break;
        end
      end
    end
    cfg_busy = 0;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    int status;
    cfg_access(0, address, 32'd0, value, status);
    if (status != 0) fail($sformatf("read of %02h abandoned", address));
  endtask

  // a write that the model follows from its acknowledge on
  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int status;
    register_event change;
    cfg_access(1, address, value, unused, status);
    if (status != 0) fail($sformatf("write of %02h abandoned", address));
    change = new();
    change.at = $realtime;
    change.address = address;
    change.value = value;
    register_log.push_back(change);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] seen;
    cfg_read(address, seen);
    if (seen !== value) fail($sformatf("register %02h %s: expected %h, seen %h", address, what, value, seen));
  endtask

  // ===========================================================================
  //  Stimulus
  // ===========================================================================

  function automatic real gauss(real sigma);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) sum += $urandom_range(9999, 0) / 10000.0;
    return (sum - 2.0) * 1.7320508 * sigma;
  endfunction

  function automatic int pick_pixel(profile shape);
    int x;
    int y;
    int corner [4] = '{0, 1, 30, 31};
    if (shape.far) begin
      x = corner[$urandom_range(3, 0)];
      y = $urandom_range(31, 0);
    end else if ($urandom_range(99, 0) < shape.spot_percent) begin
      x = clamp_int($rtoi($floor(spot_x + gauss(spot_sigma) + 0.5)), pixel_low, pixel_high);
      y = clamp_int($rtoi($floor(spot_y + gauss(spot_sigma) + 0.5)), pixel_low, pixel_high);
    end else begin
      x = $urandom_range(pixel_high, pixel_low);
      y = $urandom_range(pixel_high, pixel_low);
    end
    return pixel_of(x, y);
  endfunction

  function automatic int pick_slot(int policy);
    int r;
    r = $urandom_range(99, 0);
    case (policy)
      SLOT_NO_DATA: return (r < 80) ? $urandom_range(19, 16) : $urandom_range(31, 20);
      SLOT_GUARD:   return $urandom_range(19, 16);
      SLOT_SIGNAL:  return signal_slot;
      default: begin
        if (r < 45) return signal_slot;
        if (r < 70) return $urandom_range(15, 0);
        if (r < 95) return $urandom_range(19, 16);
        return $urandom_range(31, 20);
      end
    endcase
  endfunction

  function automatic word_item new_item();
    word_item item;
    item = new();
    item.id = next_id++;
    item.word = '0;
    item.far = 0;
    item.overrun = 0;
    item.unchecked = slot_unchecked_phase;
    item.unmodeled = unmodeled_phase;
    return item;
  endfunction

  // place one event on a lane, keeping a word to distinct banks or one pixel
  function automatic bit place_event(word_item item, int lane, int pixel, int slot, int parity);
    for (int other = 0; other < 4; other++) begin
      if (other == lane || !item.word.valid[other]) continue;
      if (pixel_bank(item.word.data[16*other +: 10]) == pixel_bank(pixel) &&
          item.word.data[16*other +: 10] != pixel) return 0;
    end
    item.word.valid[lane] = 1;
    item.word.data[16*lane +: 16] = event_field(pixel, slot, parity);
    return 1;
  endfunction

  function automatic word_item make_word(profile shape);
    word_item item;
    int events;
    int order [4];
    int swap;
    int pick;
    int pixel;
    bit placed;
    item = new_item();
    item.far = shape.far;

    if (symbols_enabled && symbol_left <= 0) begin
      item.word.symbol = 1;
      symbol_parity ^= 1;
      symbol_left = $urandom_range(symbol_max, symbol_min);
      signal_slot = $urandom_range(15, 0);
    end
    symbol_left--;

    events = ($urandom_range(99, 0) < shape.density) ? $urandom_range(shape.events_max, shape.events_min) : 0;
    if (shape.full_banks) events = 4;
    if (item.word.symbol && events == 0 && !(shape.bare_strobes && $urandom_range(3, 0) == 0)) events = 1;

    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < events; i++) begin
      placed = 0;
      for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
        pixel = pick_pixel(shape);
        placed = place_event(item, order[i], pixel, pick_slot(shape.slot_policy), symbol_parity);
      end
    end
    return item;
  endfunction

  task automatic send(word_item item);
    word_queue.push_back(item);
    while (word_queue.size() > 2) @(negedge evt_clk);
  endtask

  task automatic send_idle(int count);
    repeat (count) send(new_item());
  endtask

  task automatic run_words(int count, profile shape);
    repeat (count) send(make_word(shape));
  endtask

  task automatic run_cycles(int count, profile shape);
    longint target;
    target = core_cycle + count;
    while (core_cycle < target) send(make_word(shape));
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // no strobe may meet the change of mode
  task automatic set_ready(int mode);
    while (queued_symbol()) @(negedge evt_clk);
    ready_mode = mode;
    ready_mode_since = $realtime;
    if (symbol_left < 64) symbol_left = 64;
  endtask

  function automatic bit queued_symbol();
    foreach (word_queue[i]) if (word_queue[i].word.symbol) return 1;
    return 0;
  endfunction

  function automatic bit fit_done(int id);
    return fit_by_id.exists(id) && fit_by_id[id].matched;
  endfunction

  // frame strobe on a spot word, then pause traffic until the new centre is out
  task automatic frame_boundary(profile spot, profile pause, profile tail, int tail_words);
    word_item strobe;
    longint started;
    strobe = make_word(spot);
    strobe.word.frame = 1;
    send(strobe);
    started = core_cycle;
    while (!fit_done(strobe.id)) begin
      send(make_word(pause));
      if (core_cycle - started > 4 * REPORT_BOUND) begin
        fail($sformatf("bench: the model saw no fit for the frame strobe %0d", strobe.id));
        break;
      end
    end
    run_words(tail_words, tail);
  endtask

  // all words through the model and every expected beat and report seen
  task automatic drain(int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while ($realtime < limit) begin
      @(posedge evt_clk);
      if (word_queue.size() == 0 && model_idle() && checked_expected() == 0 && open_beats() == 0 &&
          reports.size() == 0 && all_fits_done()) break;
    end
    if (checked_expected() != 0) begin
      fail($sformatf("%0d expected beat pairs never sent, first for symbol %0d", checked_expected(), slots.expected[0].symbol_index));
    end
    if (open_beats() != 0) fail($sformatf("%0d beats match no symbol, first at %0.1f ns", open_beats(), beats[0].at));
    if (!all_fits_done()) fail("a fit never reported");
  endtask

  function automatic int checked_expected();
    int count;
    count = 0;
    foreach (slots.expected[i]) if (slots.expected[i].checked) count++;
    return count;
  endfunction

  function automatic int open_beats();
    int count;
    count = 0;
    foreach (beats[i]) if (!beats[i].free) count++;
    return count;
  endfunction

  function automatic bit all_fits_done();
    foreach (fits[i]) if (!fits[i].matched) return 0;
    return 1;
  endfunction

  // ===========================================================================
  //  Counters against the model
  // ===========================================================================

  task automatic check_counters(bit check_discards);
    logic [31:0] value;
    expect_register(REG_FRAMES, tracker.frames, "FRAMES");
    expect_register(REG_FRAME_OVERRUNS, expected_overruns, "FRAME_OVERRUNS");
    expect_register(REG_SYMBOL_DISCARDS, slots.symbol_discards, "SYMBOL_DISCARDS");
    expect_register(REG_FIFO_DROPS, 0, "FIFO_DROPS");
    cfg_read(REG_UPDATE_DISCARDS, value);
    if (check_discards && (value < discard_lower || value > discard_upper)) begin
      fail($sformatf("UPDATE_DISCARDS %0d outside the model's bounds %0d to %0d", value, discard_lower, discard_upper));
    end
    note($sformatf("counters: frames %0d, overruns %0d, symbol discards %0d, update discards %0d (bounds %0d to %0d)",
                   tracker.frames, expected_overruns, slots.symbol_discards, value, discard_lower, discard_upper));
  endtask

  task automatic check_center();
    logic [31:0] value;
    cfg_read(REG_CENTER, value);
    if (value[10:0] != tracker.center_x || value[26:16] != tracker.center_y || value[15:11] != 0 || value[31:27] != 0) begin
      fail($sformatf("CENTER %h, expected x %0d y %0d", value, tracker.center_x, tracker.center_y));
    end
  endtask

  // ===========================================================================
  //  Start and end of a run
  // ===========================================================================

  // Resets start high and then fall, so that every asynchronous reset sees an
  // edge: flops on gated clocks get no clock edge while the reset is held.
  task automatic startup(int init_cycles, profile shape);
    reset_record core_record;
    reset_record evt_record;
    reset_record cfg_record;
    core_rst_n = 1;
    evt_rst_n = 1;
    cfg_rst_n = 1;
    #(200.0 + $urandom_range(40, 0));
    core_record = open_reset(RESET_CORE);
    evt_record = open_reset(RESET_EVT);
    cfg_record = open_reset(RESET_CFG);
    core_rst_n = 0;
    evt_rst_n = 0;
    cfg_rst_n = 0;
    core_reset_asserted_at = $realtime;
    powered = 1;
    #(300.0 + $urandom_range(40, 0));
    core_rst_n = 1;
    core_record.released = $realtime;
    #($urandom_range(30, 0));
    evt_rst_n = 1;
    evt_record.released = $realtime;
    #($urandom_range(30, 0));
    cfg_rst_n = 1;
    cfg_record.released = $realtime;
    #(CORE_ZONE_POST + 20.0);
    if (init_cycles > 0) begin
      if (shape != null) run_cycles(init_cycles, shape);
      else wait_core(init_cycles);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
      $fatal(1, "testbench mismatches");
    end
  endtask

  initial begin
    watchdog_us = 1500.0;
    #1;
    while ($realtime < watchdog_us * 1000.0) #(5000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  `include "pcr_tb_runs.svh"

endmodule
