// =============================================================================
//  pcr_tb_runs.svh : testbench runs, one task per +test name
// =============================================================================

  // ===========================================================================
  //  Shared tasks
  // ===========================================================================

  function automatic void init_state();
    tracker = new();
    slots = new();
    next_id = 1;
    core_release_at = 0;
    center_base_x = CENTER_RESET;
    center_base_y = CENTER_RESET;
    expected_overruns = 0;
    discard_upper = 0;
    discard_lower = 0;
    report_cycles_max = 0;
    slot_unchecked_phase = 0;
    slot_scoring = 1;
    keep_raw_beats = 0;
    last_symbol_at = -1.0e9;
    free_beats_from = 1.0e18;
    far_events_sampled = 0;
    frames_base = 0;
    track_discard_lower = 0;
    plain_strobe_at = -1.0e9;
    ready_mode = READY_HIGH;
    ready_mode_since = -1.0e9;
    ready_low_run = 0;
    beat_candidate = 0;
    beat_candidate_at = 0;
    core_reset_asserted_at = -1.0e9;
    held_ptg_x = CENTER_RESET;
    held_ptg_y = CENTER_RESET;
    cfg_edges_core_reset = 0;
    cfg_ack_previous = 0;
    cfg_req_sampled = 0;
    verbose = $test$plusargs("verbose");
    if (verbose) error_print_limit = 400;
    cfg_busy = 0;
    cfg_abort = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    slot_ready = 1;
    evt_valid = 4'd0;
    evt_data = 64'd0;
    evt_frame = 0;
    evt_symbol = 0;
    driven_item = null;
    symbol_parity = 0;
    symbol_left = 0;
    symbol_min = 16;
    symbol_max = 40;
    symbols_enabled = 1;
    signal_slot = 0;
    spot_x = 15.5;
    spot_y = 15.5;
    spot_sigma = 1.0;
    pixel_low = 2;
    pixel_high = 29;
    lanes_seen = 0;
    unmodeled_phase = 0;
    powered = 0;
    core_rst_n = 1;
    evt_rst_n = 1;
    cfg_rst_n = 1;
  endfunction

  // spot near the current centre, inside the given pixel range
  function automatic void place_spot(real jump, real low, real high);
    real x;
    real y;
    x = tracker.center_x / 64.0 + ($urandom_range(2000, 0) / 1000.0 - 1.0) * jump;
    y = tracker.center_y / 64.0 + ($urandom_range(2000, 0) / 1000.0 - 1.0) * jump;
    spot_x = (x < low) ? low : (x > high) ? high : x;
    spot_y = (y < low) ? low : (y > high) ? high : y;
  endfunction

  // word of explicit events on lanes 0 upward, invalid slot so only the map counts them
  function automatic word_item explicit_word(int pixels [$]);
    word_item item;
    item = new_item();
    foreach (pixels[i]) begin
      item.word.valid[i] = 1;
      item.word.data[16*i +: 16] = event_field(pixels[i], 20 + (i % 12), symbol_parity);
    end
    return item;
  endfunction

  function automatic word_item frame_word();
    word_item item;
    item = new_item();
    item.word.frame = 1;
    return item;
  endfunction

  task automatic wait_fit(int id);
    longint started;
    started = core_cycle;
    while (!fit_done(id)) begin
      send_idle(1);
      if (core_cycle - started > 4 * REPORT_BOUND) begin
        fail($sformatf("bench: the model saw no fit for the frame strobe %0d", id));
        break;
      end
    end
  endtask

  // spot of events around a point, four events a word on distinct banks or one pixel
  task automatic spot_frame(real x, real y, real sigma, int events);
    word_item item;
    int pixel;
    int lane;
    int sent;
    int attempts;
    sent = 0;
    while (sent < events) begin
      item = new_item();
      lane = 0;
      attempts = 0;
      while (lane < 4 && sent < events && attempts < 40) begin
        pixel = pixel_of(clamp_int($rtoi($floor(x + gauss(sigma) + 0.5)), 0, 31),
                         clamp_int($rtoi($floor(y + gauss(sigma) + 0.5)), 0, 31));
        attempts++;
        if (place_event(item, lane, pixel, 20 + lane, symbol_parity)) begin
          lane++;
          sent++;
        end
      end
      send(item);
    end
  endtask

  // repeated events on given pixels, round robin, packed four a word where banks allow
  task automatic pixel_counts(int pixels [$], int counts [$]);
    int events [$];
    int left [$];
    bit any;
    word_item item;
    int lane;
    left = counts;
    do begin
      any = 0;
      foreach (pixels[i]) begin
        if (left[i] > 0) begin
          events.push_back(pixels[i]);
          left[i]--;
          any = 1;
        end
      end
    end while (any);
    item = new_item();
    lane = 0;
    foreach (events[i]) begin
      if (lane == 4 || !place_event(item, lane, events[i], 20, symbol_parity)) begin
        send(item);
        item = new_item();
        lane = 0;
        void'(place_event(item, lane, events[i], 20, symbol_parity));
      end
      lane++;
    end
    if (lane > 0) send(item);
  endtask

  task automatic frame_and_wait();
    word_item strobe;
    strobe = frame_word();
    send(strobe);
    wait_fit(strobe.id);
  endtask

  // Ready falls well inside a symbol and stays low while three more symbols
  // open, so the symbols opened second to fourth are discarded. It rises long
  // after the last of them opened and long before the next.
  task automatic hold_three_symbols(profile shape);
    word_item item;
    int opened;
    symbol_min = 40;
    symbol_max = 40;
    do begin
      item = make_word(shape);
      send(item);
    end while (!item.word.symbol);
    run_words(30, shape);
    set_ready(READY_HOLD);
    symbol_left = 80;
    opened = 0;
    while (opened < 4) begin
      item = make_word(shape);
      send(item);
      if (item.word.symbol) opened++;
    end
    symbol_left = 200;
    run_words(50, shape);
    set_ready(READY_HIGH);
    symbol_left = 80;
    run_words(100, shape);
  endtask

  // Ready falls inside a symbol and both banks close behind it, so every
  // later strobe is discarded. One bare strobe a word carries SYMBOL_DISCARDS
  // past 2^17 and the gap count far past its 255.
  task automatic long_hold(profile shape, int discards);
    word_item item;
    int opened;
    symbol_min = 40;
    symbol_max = 40;
    do begin
      item = make_word(shape);
      send(item);
    end while (!item.word.symbol);
    run_words(20, shape);
    set_ready(READY_HOLD);
    symbol_left = 80;
    opened = 0;
    while (opened < 2) begin
      item = make_word(shape);
      send(item);
      if (item.word.symbol) opened++;
    end
    run_words(30, shape);
    repeat (discards) begin
      item = new_item();
      item.word.symbol = 1;
      symbol_parity ^= 1;
      send(item);
    end
    symbol_left = 200;
    run_words(50, shape);
    set_ready(READY_HIGH);
    symbol_left = 80;
    run_words(100, shape);
  endtask

  task automatic print_figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    cfg_read(REG_ID, value);
    lanes_seen = value[7:0];
    if (value[31:16] != ID_MAGIC || value[15:8] != ID_VERSION || (lanes_seen != 3 && lanes_seen != 4)) begin
      fail($sformatf("ID %h, expected %h_%h_03 or _04", value, ID_MAGIC, ID_VERSION));
    end
  endtask

  // ===========================================================================
  //  workload: sustained traffic over frames and symbols
  // ===========================================================================

  task automatic run_workload();
    profile early;
    profile spot;
    profile pause;
    profile tail;
    realtime start_at;
    longint start_cycle;
    early = new(1, 4, 80, 0, SLOT_ANY, 1);
    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    spot.bare_strobes = 1;
    symbol_min = 16;
    symbol_max = 48;

    startup(1100, early);
    cfg_write(REG_FILTER_GAIN, 16);
    start_at = $realtime;
    start_cycle = core_cycle;
    for (int frame = 0; frame < 6; frame++) begin
      place_spot(2.5, 11.0, 20.0);
      spot_sigma = 0.8 + $urandom_range(8, 0) / 10.0;
      fork
        run_words(420, spot);
        begin
          wait_core(100);
          check_center();
        end
      join
      frame_boundary(spot, pause, tail, 48);
    end
    run_words(100, spot);
    print_figure("cycles", $sformatf("%0d", core_cycle - start_cycle));
    print_figure("workload_start_ns", $sformatf("%0.0f", start_at));
    print_figure("workload_end_ns", $sformatf("%0.0f", $realtime));
    drain(40);
    check_counters(1);
    check_center();
  endtask

  // ===========================================================================
  //  saturation: core slower than the event words, distinct banks or one pixel
  // ===========================================================================

  function automatic word_item saturation_word();
    word_item item;
    int base_x;
    int base_y;
    int pixels [4];
    int order [4];
    int kind;
    int pick;
    int swap;
    item = new_item();
    if (symbol_left <= 0) begin
      item.word.symbol = 1;
      symbol_parity ^= 1;
      symbol_left = symbol_min;
    end
    symbol_left--;
    base_x = 2 * $urandom_range(15, 0);
    base_y = 2 * $urandom_range(15, 0);
    kind = $urandom_range(2, 0);
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 4; i++) begin
      case (kind)
        0: pixels[i] = pixel_of(base_x + (order[i] & 1), base_y + (order[i] >> 1));
        1: pixels[i] = pixel_of(base_x, base_y);
        default: pixels[i] = (order[i] < 2) ? pixel_of(base_x, base_y) : pixel_of(base_x + 1, base_y + order[i] - 2);
      endcase
      item.word.valid[i] = 1;
      item.word.data[16*i +: 16] = event_field(pixels[i], $urandom_range(19, 16), symbol_parity);
    end
    return item;
  endfunction

  task automatic run_saturation();
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    realtime window_from;
    realtime window_to;
    longint sent_before;
    longint sent_after;
    int first;
    int last;
    longint guard_sum;
    real cycles;
    real events_read;
    real ingest;
    real drops_expected;
    bit stop;
    int guard;

    symbol_min = 96;
    symbol_max = 96;
    slot_unchecked_phase = 1;
    slot_scoring = 0;
    keep_raw_beats = 1;
    startup(0, null);
    fork
      begin
        stop = 0;
        while (!stop) send(saturation_word());
      end
      begin
        wait_core(1100);
        read_lanes();
        print_figure("update_lanes", $sformatf("%0d", lanes_seen));
        wait_core(300);
        cfg_read(REG_UPDATE_DISCARDS, discards_before);
        cfg_read(REG_FIFO_DROPS, drops_before);
        window_from = $realtime;
        sent_before = next_id;
        wait_core(2400);
        sent_after = next_id;
        window_to = $realtime;
        cfg_read(REG_FIFO_DROPS, drops_after);
        cfg_read(REG_UPDATE_DISCARDS, discards_after);
        wait_core(200);
        stop = 1;
      end
    join

    // pairs of beats whose symbols lie wholly inside the counter window
    first = -1;
    last = -1;
    for (int i = 0; i + 1 < raw_beats.size(); i += 2) begin
      if (raw_beats[i].at > window_from && first < 0) first = i;
      if (raw_beats[i].at < window_to - 100.0) last = i;
      if (raw_beats[i].data[87:0] != 88'd0 || raw_beats[i+1].data[87:0] != 88'd0) begin
        fail($sformatf("saturation beat at %0.1f ns carries metrics for guard-only events", raw_beats[i].at));
      end
      guard = {raw_beats[i+1].data[95:88], raw_beats[i].data[95:88]};
      if (guard % 4 != 0) fail($sformatf("guard count %0d is not whole four-event words", guard));
    end
    if (raw_beats.size() % 2 != 0) fail("saturation run ended on half a pair of beats");
    if (first < 0 || last <= first) begin
      fail("saturation run: no symbols inside the measurement window");
      return;
    end
    guard_sum = 0;
    for (int i = first + 2; i <= last; i += 2) begin
      guard_sum += {raw_beats[i+1].data[95:88], raw_beats[i].data[95:88]};
    end
    cycles = (raw_beats[last].at - raw_beats[first].at) / core_period;
    if (cycles < 2000.0) fail($sformatf("saturation window of %0.0f cycles is under 2000", cycles));
    events_read = guard_sum;
    ingest = (events_read - (discards_after - discards_before)) / cycles;
    note($sformatf("saturation: %0.0f events read in %0.0f core cycles, %0d update discards, %0d FIFO drops",
                   events_read, cycles, discards_after - discards_before, drops_after - drops_before));
    print_figure("ingest_events_per_cycle", $sformatf("%0.3f", ingest));
    if (lanes_seen >= 4 && discards_after != discards_before) begin
      fail($sformatf("%0d update discards on distinct-bank and one-pixel traffic", discards_after - discards_before));
    end

    // dropped words against the words sent and the words the FIFO gave out
    drops_expected = (sent_after - sent_before) - (window_to - window_from) / core_period;
    if ((drops_after - drops_before) < drops_expected - 40.0 || (drops_after - drops_before) > drops_expected + 40.0) begin
      fail($sformatf("FIFO_DROPS %0d over the window, about %0.0f expected", drops_after - drops_before, drops_expected));
    end
  endtask

  // ===========================================================================
  //  forwarding: close updates of one bank, checked through the fit
  // ===========================================================================

  task automatic forwarding_bursts(int bursts);
    int ox;
    int oy;
    int p;
    int q;
    int x1;
    int x2;
    int x3;
    int stall [4];
    int px;
    int py;
    int kind;
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    for (int b = 0; b < bursts; b++) begin
      px = ox + $urandom_range(7, 2);
      py = oy + $urandom_range(7, 2);
      p = pixel_of(px, py);
      q = pixel_of(px + (($urandom_range(1, 0) == 1) ? 2 : -2), py);
      x1 = pixel_of(px + 1, py);
      x2 = pixel_of(px, py + 1);
      x3 = pixel_of(px + 1, py + 1);
      stall[0] = pixel_of(px - 2, py - 2);
      stall[1] = pixel_of(px + 2, py - 2);
      stall[2] = pixel_of(px - 2, py + 2);
      stall[3] = pixel_of(px + 2, py + 2);
      send(explicit_word('{stall[0], stall[1], stall[2], stall[3]}));
      kind = $urandom_range(8, 0);
      case (kind)
        0: begin
          send(explicit_word('{p, x1, x2, x3}));
          send(explicit_word('{p, x1, x2, x3}));
        end
        1: begin
          send(explicit_word('{p, x1, x2, x3}));
          send(explicit_word('{x1, x1, x2, x3}));
          send(explicit_word('{p}));
        end
        2: send(explicit_word('{p, q, p, x1}));
        3: begin
          send(explicit_word('{p, x1, x2, x3}));
          send(explicit_word('{q, x1, x2, x3}));
          send(explicit_word('{p, x1, x2, x3}));
        end
        4: send(explicit_word('{p, p, p, p}));
        5: send(explicit_word('{p, x1, p, x2}));
        6: begin
          send(explicit_word('{x1, x2, p}));
          send(explicit_word('{p, x3, x1, x2}));
        end
        7: begin
          send(explicit_word('{p, x1, x2, x3}));
          send(explicit_word('{x1, x2, x3, x1}));
          send(explicit_word('{q, x1, x2, x3}));
          send(explicit_word('{p, x1, x2, x3}));
        end
        default: begin
          send(explicit_word('{p, q, p, q}));
          send(explicit_word('{q, p}));
        end
      endcase
      // let the queue empty so that no update is discarded
      send_idle(6 + $urandom_range(2, 0));
    end
  endtask

  task automatic run_forwarding();
    symbols_enabled = 0;
    startup(1100, null);
    cfg_write(REG_FILTER_GAIN, 16);
    cfg_write(REG_WINDOW_FLOOR, 1);
    send_idle(8);
    for (int frame = 0; frame < 8; frame++) begin
      forwarding_bursts(20 + $urandom_range(10, 0));
      frame_and_wait();
      send_idle(16);
    end
    drain(20);
    check_counters(1);
    check_center();
  endtask

  // ===========================================================================
  //  roll: full-rate traffic across frame boundaries, short symbols
  // ===========================================================================

  task automatic run_roll();
    profile early;
    profile spot;
    profile pause;
    profile tail;
    word_item first;
    word_item second;
    longint started;
    early = new(4, 4, 100, 0, SLOT_ANY, 1);
    spot = new(4, 4, 100, 65, SLOT_ANY, 0);
    pause = new(4, 4, 100, 0, SLOT_ANY, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    early.full_banks = 1;
    spot.full_banks = 1;
    pause.full_banks = 1;
    symbol_min = 6;
    symbol_max = 12;
    track_discard_lower = 1;

    startup(1100, early);
    cfg_write(REG_FILTER_GAIN, 16);
    for (int frame = 0; frame < 7; frame++) begin
      place_spot(2.0, 11.0, 20.0);
      run_words(300, spot);
      if (frame == 2 || frame == 5) begin
        // a second strobe during the roll waits for the fit and is counted
        first = make_word(spot);
        first.word.frame = 1;
        send(first);
        run_words(50, pause);
        second = make_word(pause);
        second.word.frame = 1;
        second.overrun = 1;
        send(second);
        started = core_cycle;
        while (!(fit_done(first.id) && fit_done(second.id))) begin
          send(make_word(pause));
          if (core_cycle - started > 6 * REPORT_BOUND) begin
            fail("bench: no fits for the overrun pair");
            break;
          end
        end
        run_words(64, tail);
      end else begin
        frame_boundary(spot, pause, tail, 64);
      end
    end
    run_words(200, spot);
    drain(40);
    check_counters(1);
    check_center();
    print_figure("report_cycles_max", $sformatf("%0d", report_cycles_max));
  endtask

  // ===========================================================================
  //  slots: beat layout, saturation, slot_ready held across symbols
  // ===========================================================================

  task automatic run_slots();
    profile near;
    profile hot;
    profile guard;
    profile quiet;
    logic [31:0] value;
    int thresholds [15];
    word_item item;

    near = new(1, 4, 85, 80, SLOT_ANY, 0);
    near.bare_strobes = 1;
    hot = new(4, 4, 100, 100, SLOT_SIGNAL, 0);
    guard = new(4, 4, 100, 0, SLOT_GUARD, 0);
    guard.full_banks = 1;
    quiet = new(1, 2, 50, 50, SLOT_ANY, 0);
    symbols_enabled = 1;
    pixel_low = 0;
    pixel_high = 31;
    startup(60, null);

    // own thresholds, written while idle
    thresholds[0] = 3 + $urandom_range(20, 0);
    for (int i = 1; i < 15; i++) thresholds[i] = thresholds[i-1] + 1 + $urandom_range(400, 0);
    for (int i = 0; i < 15; i++) cfg_write(REG_WEIGHT_THRESHOLD + i, thresholds[i]);
    send_idle(100);

    // random ready, long symbols, guard counts above 255
    set_ready(READY_RANDOM);
    spot_x = 15.5;
    spot_y = 15.5;
    spot_sigma = 3.0;
    symbol_min = 24;
    symbol_max = 60;
    run_words(900, near);
    symbol_min = 110;
    symbol_max = 130;
    guard.full_banks = 0;
    guard.events_min = 3;
    run_words(400, guard);
    guard.full_banks = 1;
    symbol_min = 24;
    symbol_max = 60;
    run_words(300, near);

    // metric saturation with four lanes on one slot in one cycle
    set_ready(READY_HIGH);
    for (int i = 0; i < 15; i++) cfg_write(REG_WEIGHT_THRESHOLD + i, threshold_reset(i));
    spot_sigma = 0.2;
    symbol_min = 50;
    symbol_max = 60;
    run_words(200, hot);
    spot_sigma = 3.0;
    symbol_min = 24;
    symbol_max = 40;
    run_words(150, near);

    // slot_ready held low across three symbols: each discarded symbol leaves a zero pair
    hold_three_symbols(near);

    // a hold past 2^17 discards, then 255 zero pairs ahead of the next symbol
    watchdog_us = 4000.0;
    long_hold(near, 131100);
    expect_register(REG_WINDOW_FLOOR, FLOOR_RESET, "after a long hold");

    // guard count saturation
    symbol_min = 16500;
    symbol_max = 16500;
    symbol_left = 0;
    run_words(16520, guard);
    symbol_left = 0;
    symbol_min = 20;
    symbol_max = 40;
    run_words(200, near);

    drain(40);
    check_counters(1);
  endtask

  // ===========================================================================
  //  fit: array edges, dark windows, zero and flat points, filter gains
  // ===========================================================================

  // step the spot toward a target until the centre is within a pixel of it
  task automatic fit_walk(real target_x, real target_y, int frames);
    real x;
    real y;
    real step;
    for (int f = 0; f < frames; f++) begin
      x = tracker.center_x / 64.0;
      y = tracker.center_y / 64.0;
      if (f > 0 && x - target_x < 1.0 && target_x - x < 1.0 && y - target_y < 1.0 && target_y - y < 1.0) break;
      step = 3.5;
      x = (target_x > x + step) ? x + step : (target_x < x - step) ? x - step : target_x;
      y = (target_y > y + step) ? y + step : (target_y < y - step) ? y - step : target_y;
      spot_frame(x, y, 0.7 + $urandom_range(6, 0) / 10.0, 260 + $urandom_range(80, 0));
      frame_and_wait();
    end
  endtask

  // Each threshold is set to the distance code of one pixel whose squared
  // offset lies less than 1/8 of a code above a step of the shift, so a square
  // that is slightly low in any lane moves that pixel's weight. The pixels sit
  // in distinct rows outside the window, so the next fit does not see them.
  task automatic weight_probe();
    int ox;
    int oy;
    int dx;
    int dy;
    int x;
    int y;
    int row_start;
    int column_start;
    int pixels [$];
    int codes [$];
    bit taken;
    word_item item;

    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    row_start = $urandom_range(31, 0);
    for (int r = 0; r < 32 && pixels.size() < 15; r++) begin
      y = (row_start + r) % 32;
      column_start = $urandom_range(31, 0);
      for (int c = 0; c < 32; c++) begin
        x = (column_start + c) % 32;
        if (x >= ox && x <= ox + 9 && y >= oy && y <= oy + 9) continue;
        dx = x * 64 - tracker.center_x;
        dy = y * 64 - tracker.center_y;
        if (((dx * dx + dy * dy) & 255) >= 32) continue;
        taken = 0;
        foreach (codes[i]) taken |= codes[i] == distance_code(pixel_of(x, y), tracker.center_x, tracker.center_y);
        if (taken) continue;
        pixels.push_back(pixel_of(x, y));
        codes.push_back(distance_code(pixel_of(x, y), tracker.center_x, tracker.center_y));
        break;
      end
    end
    if (pixels.size() == 0) begin
      fail("bench: no pixel for the weight probe");
      return;
    end
    for (int i = 0; i < 15; i++) cfg_write(REG_WEIGHT_THRESHOLD + i, codes[i % codes.size()]);
    send_idle(20);

    // one symbol with each pixel on all four lanes in its own slot
    item = new_item();
    item.word.symbol = 1;
    symbol_parity ^= 1;
    send(item);
    repeat (2) begin
      foreach (pixels[k]) begin
        item = new_item();
        for (int lane = 0; lane < 4; lane++) begin
          item.word.valid[lane] = 1;
          item.word.data[16*lane +: 16] = event_field(pixels[k], k, symbol_parity);
        end
        send(item);
      end
    end
    item = new_item();
    item.word.symbol = 1;
    symbol_parity ^= 1;
    send(item);
    send_idle(20);
  endtask

  task automatic quarter_probe(int x, int y);
    if (tracker.center_x != x || tracker.center_y != y) begin
      fail($sformatf("bench: probe centre (%0d, %0d), planned (%0d, %0d)", tracker.center_x, tracker.center_y, x, y));
    end
    weight_probe();
  endtask

  // Three pixels at (p, q), (p + 1, q) and (p + 1, q + 1) with a total
  // count of 128 place the centroid at 64p + offset_x, 64q + offset_y, for
  // offset_x at least offset_y.
  task automatic offgrid_probe(int offset_x, int offset_y);
    int p;
    int q;
    p = window_origin(tracker.center_x) + 4;
    q = window_origin(tracker.center_y) + 4;
    pixel_counts('{pixel_of(p, q), pixel_of(p + 1, q), pixel_of(p + 1, q + 1)},
                 '{128 - 2 * offset_x, 2 * (offset_x - offset_y), 2 * offset_y});
    frame_and_wait();
    quarter_probe(64 * p + offset_x, 64 * q + offset_y);
  endtask

  task automatic empty_frames(int frames);
    repeat (frames) frame_and_wait();
  endtask

  task automatic run_fit();
    int cx;
    int cy;
    int ox;
    int oy;
    logic [31:0] value;
    symbols_enabled = 0;
    startup(1100, null);
    cfg_write(REG_FILTER_GAIN, 16);

    // interior spots with Gaussian fits
    for (int f = 0; f < 3; f++) begin
      spot_frame(13.0 + $urandom_range(50, 0) / 10.0, 13.0 + $urandom_range(50, 0) / 10.0, 1.0, 300);
      frame_and_wait();
    end

    // both array corners: clamped windows, peaks on the window edge
    fit_walk(0.2, 0.6, 12);
    fit_walk(0.0, 0.0, 2);
    fit_walk(31.0, 30.6, 24);
    fit_walk(31.0, 31.0, 2);
    fit_walk(15.0, 16.0, 12);

    // lost spot: the window empties until its total is under the floor
    empty_frames(4);
    check_center();

    // one pixel after an empty window: zero neighbours
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 4, oy + 6)}, '{90});
    frame_and_wait();
    empty_frames(3);

    // saturated and flat points: 250, 255, 255 in a row gives a zero log curvature
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 3, oy + 5), pixel_of(ox + 4, oy + 5), pixel_of(ox + 5, oy + 5),
                   pixel_of(ox + 4, oy + 4), pixel_of(ox + 4, oy + 6)},
                 '{250, 300, 300, 40, 60});
    frame_and_wait();
    empty_frames(3);

    // equal peaks: the first in raster order wins
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 6, oy + 3), pixel_of(ox + 2, oy + 7), pixel_of(ox + 5, oy + 3),
                   pixel_of(ox + 7, oy + 3), pixel_of(ox + 6, oy + 2)},
                 '{80, 80, 30, 50, 20});
    frame_and_wait();

    // floor register above the total
    cfg_write(REG_WINDOW_FLOOR, 100000);
    spot_frame(15.0, 15.0, 1.0, 300);
    frame_and_wait();
    cfg_write(REG_WINDOW_FLOOR, 64);

    // filter gains, including above 16 and zero
    cfg_write(REG_FILTER_GAIN, 5);
    fit_walk(12.0, 19.0, 2);
    cfg_write(REG_FILTER_GAIN, 27);
    fit_walk(18.0, 12.0, 2);
    cfg_write(REG_FILTER_GAIN, 0);
    fit_walk(10.0, 10.0, 1);
    cfg_write(REG_FILTER_GAIN, 11);
    fit_walk(20.0, 20.0, 2);

    // history shift with counts above 255
    cfg_write(REG_CONTROL, 1);
    cfg_write(REG_FILTER_GAIN, 16);
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 4, oy + 4), pixel_of(ox + 5, oy + 4), pixel_of(ox + 4, oy + 5), pixel_of(ox + 3, oy + 4)},
                 '{420, 300, 150, 90});
    frame_and_wait();
    cfg_write(REG_CONTROL, 0);
    fit_walk(16.0, 15.0, 2);

    // Counts on odd window rows only, from an even window column, with
    // unequal neighbours along x, so the two banks of each row differ in
    // every column pair. One pixel first moves the window to an even column.
    empty_frames(4);
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 5 + ox % 2, oy + 5)}, '{90});
    frame_and_wait();
    empty_frames(3);
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    if (ox % 2 != 0) fail($sformatf("bench: window column origin %0d is odd", ox));
    pixel_counts('{pixel_of(ox + 3, oy + 3), pixel_of(ox + 4, oy + 3), pixel_of(ox + 5, oy + 3),
                   pixel_of(ox + 3, oy + 5), pixel_of(ox + 4, oy + 5), pixel_of(ox + 5, oy + 5),
                   pixel_of(ox + 6, oy + 5), pixel_of(ox + 4, oy + 7), pixel_of(ox + 5, oy + 7)},
                 '{35, 110, 20, 60, 240, 95, 15, 50, 5});
    frame_and_wait();
    check_center();
    empty_frames(3);

    // Centres on the quarter-pixel grid make every squared offset a multiple
    // of 256, so each distance code is exact. Two and three pixels in an empty
    // window place the centroid a quarter pixel off a pixel centre.
    empty_frames(4);
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 4, oy + 5), pixel_of(ox + 4, oy + 6)}, '{90, 30});
    frame_and_wait();
    quarter_probe(64 * (ox + 4), 64 * (oy + 5) + 16);
    empty_frames(4);
    ox = window_origin(tracker.center_x);
    oy = window_origin(tracker.center_y);
    pixel_counts('{pixel_of(ox + 4, oy + 4), pixel_of(ox + 3, oy + 4), pixel_of(ox + 4, oy + 3)}, '{40, 20, 20});
    frame_and_wait();
    quarter_probe(64 * ox + 240, 64 * oy + 240);

    // Off the quarter grid the low bits of the squares reach the distance
    // code, and bits 6 to 0 of dx^2 are the same for every pixel. Centres at
    // 53/64 and 17/64 of a pixel set bits 5 and 6 of dx^2 and bit 5 of dy^2,
    // centres at 57/64 and 15/64 bit 5 of dx^2 and bits 5 and 6 of dy^2.
    empty_frames(4);
    offgrid_probe(53, 17);
    empty_frames(4);
    offgrid_probe(57, 15);

    drain(20);
    check_counters(1);
    check_center();

    // the stimulus must have reached every case
    note($sformatf("fit cases: reported %0d, dark %0d, gauss x %0d y %0d, edge peak %0d, zero neighbour %0d, flat %0d, saturated %0d, clamp low %0d high %0d",
                   tracker.fits_reported, tracker.fits_dark, tracker.fits_gauss_x, tracker.fits_gauss_y,
                   tracker.fits_edge_peak, tracker.fits_zero_neighbour, tracker.fits_flat,
                   tracker.fits_saturated, tracker.fits_clamp_low, tracker.fits_clamp_high));
    if (tracker.fits_dark < 2 || tracker.fits_gauss_x == 0 || tracker.fits_gauss_y == 0 || tracker.fits_edge_peak == 0 ||
        tracker.fits_zero_neighbour == 0 || tracker.fits_flat == 0 || tracker.fits_saturated == 0 ||
        tracker.fits_clamp_low == 0 || tracker.fits_clamp_high == 0) begin
      fail("bench: fit stimulus missed a case");
    end
  endtask

  // ===========================================================================
  //  Resets
  // ===========================================================================

  // wait for a word to be driven, then a delay from its sampling edge
  task automatic at_word_edge(word_item item, real delta);
    forever begin
      @(negedge evt_clk);
      #0.5;
      if (driven_item == item) break;
    end
    #(evt_period / 2.0 - 0.5 + delta);
  endtask

  // wait until a reset can start with no strobe near it, then hold the symbol open
  task automatic quiet_point(profile shape, int words_after);
    while ($realtime - last_symbol_at < 420.0 || symbol_left < 2 || queued_symbol()) send(make_word(shape));
    if (symbol_left < words_after) symbol_left = words_after;
  endtask

  // ---------------------------------------------------------------------------
  //  Random start
  // ---------------------------------------------------------------------------

  // An access that the model does not follow. It may go unanswered, since
  // the register port may not have been reset yet.
  task automatic cfg_poke(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (!cfg_ack && waited < 20) begin
      @(negedge cfg_clk);
      waited++;
    end
    cfg_req = 0;
    waited = 0;
    while (cfg_ack && waited < 20) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // every register at its reset value
  task automatic expect_register_resets(string what);
    read_lanes();
    for (int a = 1; a < 8'h1F; a++) begin
      if (a >= 5 && a < 8 || a >= 8'h0D && a < 8'h10) continue;
      expect_register(a, expected_reset(a), what);
    end
  endtask

  // The design runs with no reset from the state that the simulator starts
  // it in, under traffic, frame strobes, random slot_ready and register
  // writes that the model does not follow. The first reset then meets an
  // arbitrary state: counts in the map, a roll, fit or walk under way, banks
  // waiting, an access open. The registers are read back during the walk.
  task automatic random_start(int init_cycles, profile shape);
    profile noise;
    word_item item;
    longint noise_end;
    longint walk_end;
    bit done;

    noise = new(1, 4, 85, 50, SLOT_ANY, 0);
    noise.bare_strobes = 1;
    unmodeled_phase = 1;
    ready_mode = READY_RANDOM;
    ready_mode_since = $realtime;
    noise_end = core_cycle + $urandom_range(4000, 400);
    done = 0;
    fork
      begin
        while (core_cycle < noise_end) begin
          item = make_word(noise);
          item.word.frame = $urandom_range(150, 0) == 0;
          send(item);
        end
        ready_mode = READY_HIGH;
        ready_mode_since = $realtime;
        run_cycles(READY_SETTLE + 20, noise);
        done = 1;
      end
      while (!done) begin
        cfg_poke($urandom_range(1, 0), 8'($urandom_range(31, 0)), $urandom());
        #($urandom_range(2000, 100));
      end
    join
    unmodeled_phase = 0;
    note($sformatf("random start: first reset after %0d core cycles", core_cycle));

    startup(0, null);
    walk_end = core_cycle + init_cycles;
    fork
      expect_register_resets("after the first reset");
      if (shape != null) run_cycles(init_cycles, shape);
    join
    while (core_cycle < walk_end) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  //  Core reset at a chosen point
  // ---------------------------------------------------------------------------

  // Traffic goes on around the reset. Symbols that close near it are not
  // checked, and the slot stream restarts on a fresh symbol after it.
  task automatic core_reset_after(profile shape, int cycles, real length);
    longint target;
    bit done;
    target = core_cycle + cycles;
    done = 0;
    fork
      while (!done) send(make_word(shape));
      begin
        while (core_cycle + 40 < target) @(posedge core_clk);
        slot_unchecked_phase = 1;
        while (core_cycle < target) @(posedge core_clk);
        slot_unchecked_phase = 0;
        free_beats_from = 1.0e18;
        symbol_parity = 1;
        symbol_left = 40;
        symbol_min = 8;
        symbol_max = 12;
        pulse_reset(RESET_CORE, length);
        done = 1;
      end
    join
  endtask

  // A frame of spot counts, then a core reset while its roll runs. Reads of
  // the roll reach word 255 about 260 cycles after the strobe.
  task automatic reset_in_roll(profile spot, profile shape);
    word_item strobe;
    int delay;
    place_spot(2.0, 11.0, 20.0);
    run_words(300, spot);
    strobe = make_word(shape);
    strobe.word.frame = 1;
    send(strobe);
    at_word_edge(strobe, 0.0);
    delay = $urandom_range(220, 40);
    note($sformatf("core reset %0d cycles into a roll", delay));
    core_reset_after(shape, delay, 200.0 + $urandom_range(200, 0));
  endtask

  // a core reset while the walk of the last one runs
  task automatic reset_in_walk(profile shape);
    int delay;
    delay = $urandom_range(950, 60);
    note($sformatf("core reset %0d cycles into the walk", delay));
    core_reset_after(shape, delay, 200.0 + $urandom_range(200, 0));
  endtask



  task automatic expect_reset_values(string what);
    expect_register(REG_FILTER_GAIN, GAIN_RESET, what);
    expect_register(REG_WINDOW_FLOOR, FLOOR_RESET, what);
    expect_register(REG_CONTROL, 0, what);
    expect_register(REG_WEIGHT_THRESHOLD + 3, threshold_reset(3), what);
    expect_register(REG_CENTER, {5'd0, 11'd992, 5'd0, 11'd992}, what);
    expect_register(REG_FRAMES, 0, what);
    expect_register(REG_SYMBOL_DISCARDS, 0, what);
  endtask

  task automatic spot_frames(int frames, profile spot, profile pause, profile tail);
    for (int frame = 0; frame < frames; frame++) begin
      place_spot(2.0, 11.0, 20.0);
      run_words(300, spot);
      frame_boundary(spot, pause, tail, 48);
    end
  endtask

  task automatic run_reset_core();
    profile far;
    profile spot;
    profile pause;
    profile tail;
    word_item item;
    word_item target;
    reset_record record;
    logic [31:0] value;
    logic [31:0] written;
    int status;
    real delta;
    bit write_step;
    bit early;
    bit late;

    far = new(1, 4, 90, 0, SLOT_ANY, 1);
    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    symbol_min = 12;
    symbol_max = 30;
    random_start(1100, far);
    cfg_write(REG_FILTER_GAIN, 16);
    cfg_write(REG_WEIGHT_THRESHOLD + 3, 300);
    spot_x = 12.0;
    spot_y = 19.0;
    for (int frame = 0; frame < 2; frame++) begin
      run_words(300, spot);
      frame_boundary(spot, pause, tail, 48);
    end

    // core reset alone, in mid-traffic, ending in an odd symbol
    do begin
      item = make_word(far);
      send(item);
    end while (!(item.word.symbol && symbol_parity == 1));
    symbol_left = 140;
    run_words(25, far);
    fork
      pulse_reset(RESET_CORE, 200.0);
      run_words(12, far);
      begin
        // strobes sampled while the core is in reset, the last just before
        // it ends, must all be ignored
        for (int i = 0; i < 4; i++) begin
          #(i == 0 ? 60.0 : 40.0);
          item = new_item();
          item.far = 1;
          item.word.symbol = 1;
          item.word.frame = (i % 2) == 0;
          item.word.valid[0] = 1;
          item.word.data[15:0] = event_field(pixel_of(0, 3 + i), 5, i % 2);
          word_queue.push_front(item);
        end
      end
    join
    fork
      begin
        // access in the first cycle after the reset ends
        cfg_access(0, REG_FILTER_GAIN, 32'd0, value, status, 1);
        if (status != 0 || value != GAIN_RESET) fail($sformatf("first access after core reset: FILTER_GAIN %h", value));
        expect_reset_values("after core reset");
      end
      run_words(60, far);
    join
    run_cycles(1100, far);
    cfg_write(REG_FILTER_GAIN, 16);
    spot_x = 14.0;
    spot_y = 16.0;
    spot_frames(3, spot, pause, tail);

    // sweep a core reset over the crossing of one FIFO word
    for (int k = 0; k < 24; k++) begin
      delta = -7.5 + k * 5.9;
      slot_unchecked_phase = 1;
      symbol_min = 1;
      symbol_max = 3;
      run_words(20, far);
      target = make_word(far);
      fork
        begin
          send(target);
          run_words(30, far);
        end
        begin
          at_word_edge(target, delta);
          slot_unchecked_phase = 0;
          free_beats_from = 1.0e18;
          symbol_parity = 1;
          symbol_left = 40;
          symbol_min = 8;
          symbol_max = 12;
          pulse_reset(RESET_CORE, 200.0);
        end
      join
      run_words(70, far);
    end

    // sweep a core reset over register accesses
    send_idle(80);
    for (int k = 0; k < 28; k++) begin
      delta = (k / 2) * 25.3 + (k % 2) * 7.0;
      write_step = (k % 2) == 0;
      written = 17'h0155 + k * 977;
      if (!write_step) begin
        cfg_access(1, REG_FILTER_GAIN, 13, value, status);
      end
      fork
        cfg_access(write_step, write_step ? REG_WINDOW_FLOOR : REG_FILTER_GAIN, written, value, status);
        begin
          while (!cfg_req) #1.0;
          #(delta);
          pulse_reset(RESET_CORE, 200.0);
        end
      join
      record = resets[resets.size() - 1];
      early = cfg_ack_at < record.asserted;
      late = cfg_ack_at > record.released;
      if (status != 0) fail("register access lost in a core reset");
      if (write_step) begin
        cfg_access(0, REG_WINDOW_FLOOR, 32'd0, value, status);
        if (!((early && value == FLOOR_RESET) || (late && value == written[16:0]) ||
              (!early && !late && (value == FLOOR_RESET || value == written[16:0])))) begin
          fail($sformatf("write of %h to WINDOW_FLOOR across a core reset (ack %0.1f, reset %0.1f to %0.1f): reads %h",
                         written[16:0], cfg_ack_at, record.asserted, record.released, value));
        end
      end else begin
        if (!((early && value == 13) || (late && value == GAIN_RESET) ||
              (!early && !late && (value == 13 || value == GAIN_RESET)))) begin
          fail($sformatf("read of FILTER_GAIN across a core reset (ack %0.1f, reset %0.1f to %0.1f): %h",
                         cfg_ack_at, record.asserted, record.released, value));
        end
      end
      send_idle(10);
    end

    // full checking again after the sweeps
    send_idle(30);
    run_cycles(1100, far);
    expect_reset_values("after the reset sweeps");
    cfg_write(REG_FILTER_GAIN, 16);
    spot_frames(2, spot, pause, tail);

    // a core reset during a roll, and another during the walk after it
    reset_in_roll(spot, far);
    reset_in_walk(far);
    fork
      expect_register_resets("after resets in a roll and a walk");
      run_cycles(1100, far);
    join
    cfg_write(REG_FILTER_GAIN, 16);
    spot_frames(2, spot, pause, tail);
    drain(30);
    check_counters(1);
    check_center();
  endtask

  task automatic run_reset_evt();
    profile far;
    profile spot;
    profile pause;
    profile tail;
    word_item target;
    real delta;

    far = new(1, 4, 90, 0, SLOT_ANY, 1);
    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    symbol_min = 40;
    symbol_max = 60;
    random_start(1100, far);
    cfg_write(REG_FILTER_GAIN, 16);
    cfg_write(REG_WEIGHT_THRESHOLD + 14, 16'hF0F0);
    spot_frames(2, spot, pause, tail);

    // event reset alone at random points in traffic
    for (int k = 0; k < 6; k++) begin
      run_words($urandom_range(100, 20), far);
      quiet_point(far, 36);
      fork
        pulse_reset(RESET_EVT, 64.0);
        run_words(30, far);
      join
    end

    // sweep over the crossing of one word
    for (int k = 0; k < 26; k++) begin
      delta = -7.5 + k * 5.5;
      run_words($urandom_range(12, 4), far);
      quiet_point(far, 36);
      target = make_word(far);
      fork
        begin
          send(target);
          run_words(30, far);
        end
        begin
          at_word_edge(target, delta);
          pulse_reset(RESET_EVT, 64.0);
        end
      join
    end

    // the core kept its state
    run_words(40, far);
    expect_register(REG_FILTER_GAIN, 16, "after event resets");
    expect_register(REG_WEIGHT_THRESHOLD + 14, 16'hF0F0, "after event resets");
    spot_frames(2, spot, pause, tail);
    drain(30);
    check_counters(1);
    check_center();
  endtask

  task automatic run_reset_cfg();
    profile far;
    profile spot;
    profile pause;
    profile tail;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    int status;
    real delta;
    bit done;
    bit write_step;

    far = new(1, 4, 90, 0, SLOT_ANY, 1);
    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    symbol_min = 16;
    symbol_max = 40;
    random_start(1100, far);
    read_lanes();
    cfg_write(REG_FILTER_GAIN, 16);
    cfg_write(REG_WEIGHT_THRESHOLD + 14, 16'hF0F0);
    previous = 16'hF0F0;
    done = 0;
    fork
      begin
        // core traffic checked throughout
        while (!done) begin
          place_spot(2.0, 11.0, 20.0);
          run_words(200, spot);
          frame_boundary(spot, pause, tail, 48);
        end
      end
      begin
        send_idle(0);
        for (int k = 0; k < 30; k++) begin
          delta = (k / 2) * 24.1 + 3.0;
          write_step = (k % 2) == 0;
          // both values lie above every distance code, so weights do not move
          written = ((k / 2) % 2) ? 16'h8F0F : 16'hF0F0;
          fork
            cfg_access(write_step, write_step ? REG_WEIGHT_THRESHOLD + 14 : REG_FILTER_GAIN, written, value, status);
            begin
              while (!cfg_req) #1.0;
              #(delta);
              pulse_reset(RESET_CFG, 200.0);
            end
          join
          if (!write_step && status == 0 && value != 16) fail($sformatf("read of FILTER_GAIN before a cfg reset: %h", value));

          // first cycle after the reset: no stale acknowledge or data
          cfg_access(0, REG_ID, 32'd0, value, status, 1);
          if (status != 0 || value != {ID_MAGIC, ID_VERSION, 8'(lanes_seen)}) begin
            fail($sformatf("first read after cfg reset: ID %h", value));
          end
          if (write_step) begin
            cfg_access(0, REG_WEIGHT_THRESHOLD + 14, 32'd0, value, status);
            if (value != previous && value != written) begin
              fail($sformatf("WEIGHT_THRESHOLD[14] %h after a write of %h across a cfg reset, before %h", value, written, previous));
            end
            previous = value;
          end else begin
            expect_register(REG_FILTER_GAIN, 16, "after cfg reset");
          end
          #($urandom_range(400, 50));
        end
        done = 1;
      end
    join
    drain(30);
    check_counters(1);
    check_center();
  endtask

  task automatic run_reset_all();
    profile far;
    profile spot;
    profile pause;
    profile tail;
    word_item strobe;
    logic [31:0] value;
    int status;

    far = new(1, 4, 90, 0, SLOT_ANY, 1);
    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    symbol_min = 16;
    symbol_max = 40;
    random_start(1100, far);
    cfg_write(REG_FILTER_GAIN, 16);
    cfg_write(REG_CONTROL, 0);

    // fill every history slot and both map fields near the reset centre
    spot_x = 15.0;
    spot_y = 16.0;
    for (int frame = 0; frame < 5; frame++) begin
      spot_x = 13.0 + $urandom_range(50, 0) / 10.0;
      spot_y = 13.0 + $urandom_range(50, 0) / 10.0;
      run_words(300, spot);
      frame_boundary(spot, pause, tail, 48);
    end
    spot_x = 15.5;
    spot_y = 15.5;
    if ($urandom_range(1, 0) == 0) begin
      note("resets fall during spot traffic");
      run_words($urandom_range(300, 50), spot);
    end else begin
      note("resets fall during a roll");
      run_words(200, spot);
      strobe = make_word(spot);
      strobe.word.frame = 1;
      send(strobe);
      run_words($urandom_range(250, 25), pause);
    end
    slot_unchecked_phase = 1;
    run_words(30, far);

    // all resets together at their minimum lengths
    fork
      begin
        reset_together(200.0, 64.0, 200.0);
        cfg_access(0, REG_ID, 32'd0, value, status, 1);
        if (status != 0 || value[31:16] != ID_MAGIC) fail($sformatf("first read after reset: ID %h", value));
      end
      begin
        #1;
        slot_unchecked_phase = 0;
        free_beats_from = 1.0e18;
        symbol_left = 60;
        run_words(40, far);
      end
    join
    expect_reset_values("after all resets");
    run_cycles(1100, far);

    // first fits from cleared memories, at the reset gain and then at 16
    spot_x = 15.0;
    spot_y = 15.5;
    spot_frames(5, spot, pause, tail);
    cfg_write(REG_FILTER_GAIN, 16);
    spot_frames(2, spot, pause, tail);
    drain(30);
    check_counters(1);
    check_center();
  endtask

  // ===========================================================================
  //  registers: map, reset values, read-only and reserved, counters
  // ===========================================================================

  function automatic logic [31:0] expected_reset(logic [7:0] address);
    return register_reset_value(address, lanes_seen);
  endfunction

  task automatic run_registers();
    profile far;
    profile spot;
    profile pause;
    profile tail;
    profile burst;
    logic [31:0] value;
    logic [31:0] shadow [256];
    logic [31:0] counters [5];
    word_item first;
    word_item second;
    word_item item;
    longint started;
    int status;

    far = new(1, 4, 90, 0, SLOT_ANY, 1);
    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
    burst = new(4, 4, 100, 0, SLOT_NO_DATA, 1);
    burst.full_banks = 1;
    symbol_min = 20;
    symbol_max = 30;
    startup(1100, null);
    read_lanes();

    // reset values of every address
    for (int a = 0; a < 256; a++) begin
      cfg_read(a, value);
      if (value !== expected_reset(a)) fail($sformatf("reset value of %02h: expected %h, seen %h", a, expected_reset(a), value));
    end

    // writes everywhere: read-write bits stick, the rest ignore them
    for (int a = 0; a < 256; a++) begin
      shadow[a] = $urandom();
      cfg_access(1, a, shadow[a], value, status);
    end
    for (int a = 0; a < 256; a++) begin
      cfg_read(a, value);
      if (register_write_mask(a) != 0) begin
        if (value !== (shadow[a] & register_write_mask(a))) begin
          fail($sformatf("register %02h: wrote %h, reads %h", a, shadow[a], value));
        end
      end else if (register_is_counter(a)) begin
        if (value !== 0) fail($sformatf("counter %02h reads %h after a clearing write", a, value));
      end else if (value !== expected_reset(a)) begin
        fail($sformatf("read-only or reserved %02h changed by a write: %h", a, value));
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (register_write_mask(a) != 0) cfg_write(a, expected_reset(a));
    end

    // counter activity known to the model
    cfg_write(REG_FILTER_GAIN, 16);
    spot_frames(2, spot, pause, tail);
    check_center();
    first = make_word(spot);
    first.word.frame = 1;
    send(first);
    run_words(50, burst);
    second = make_word(burst);
    second.word.frame = 1;
    second.overrun = 1;
    send(second);
    started = core_cycle;
    while (!(fit_done(first.id) && fit_done(second.id)) && core_cycle - started < 6 * REPORT_BOUND) send(make_word(burst));
    run_words(64, tail);
    hold_three_symbols(far);
    run_words(120, far);
    drain(30);
    check_counters(1);
    check_center();

    // a write clears only its own counter
    frames_base = tracker.frames;
    for (int k = 0; k < 5; k++) begin
      for (int c = 0; c < 5; c++) cfg_read(REG_FIFO_DROPS + c, counters[c]);
      cfg_access(1, REG_FIFO_DROPS + k, $urandom(), value, status);
      for (int c = 0; c < 5; c++) begin
        cfg_read(REG_FIFO_DROPS + c, value);
        if (c == k && value != 0) fail($sformatf("counter %02h reads %h after its clearing write", REG_FIFO_DROPS + c, value));
        if (c != k && value != counters[c]) fail($sformatf("counter %02h changed from %h to %h by a write to %02h",
                                                           REG_FIFO_DROPS + c, counters[c], value, REG_FIFO_DROPS + k));
      end
    end

    // clears meeting a stream of increments: each clear restarts the count
    first = make_word(spot);
    first.word.frame = 1;
    send(first);
    fork
      begin
        started = core_cycle;
        while (!fit_done(first.id) && core_cycle - started < 4 * REPORT_BOUND) send(make_word(burst));
        run_words(64, tail);
      end
      begin
        longint sent_from;
        wait_core(40);
        for (int k = 0; k < 5; k++) begin
          // everything the counter holds after a clear came from events sent
          // since the clear began, plus a queue's worth already on its way
          sent_from = far_events_sampled;
          cfg_access(1, REG_UPDATE_DISCARDS, 32'd0, value, status);
          cfg_read(REG_UPDATE_DISCARDS, value);
          if (value > far_events_sampled - sent_from + 4 * 24) begin
            fail($sformatf("UPDATE_DISCARDS %0d after a clear, with only %0d events sent since", value, far_events_sampled - sent_from));
          end
        end
      end
    join
    drain(30);
    expect_register(REG_FRAMES, tracker.frames - frames_base, "FRAMES");
    check_center();
  endtask

  // ===========================================================================
  //  shift: scan ports in both modes, then all resets from the shifted state
  // ===========================================================================

  localparam real SCAN_PERIOD    = 40.0;
  localparam int  CHAIN_SEARCH   = 1024;
  localparam int  SHIFT_CYCLES   = CHAIN_SEARCH + 256;

  // scan_in changes after the falling edge, scan_out is sampled just before
  // the rising edge
  task automatic scan_cycle(input logic [7:0] value, output logic [7:0] seen);
    scan_in = value;
    #(SCAN_PERIOD / 2.0);
    seen = scan_out;
    scan_clk = 1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 0;
  endtask

  task automatic scan_outside_mode(int cycles, string what);
    logic [7:0] seen;
    scan_en = 0;
    scan_mode = 0;
    repeat (cycles) begin
      scan_cycle(8'($urandom()), seen);
      if (seen !== 8'd0) fail($sformatf("scan_out %h outside scan_mode %s", seen, what));
    end
  endtask

  // Each chain gets its own pseudo-random pattern. The RTL and the
  // synthesized netlist pass scan_in straight through and the final netlist
  // through its stitched chains, so a chain's length is taken as the first
  // delay at which scan_out repeats the pattern, which must then hold for
  // every later bit. At least 256 bits are compared on every chain.
  task automatic scan_shift();
    logic [31:0] lfsr [8];
    logic [7:0]  sent [SHIFT_CYCLES];
    logic [7:0]  seen [SHIFT_CYCLES];
    logic [7:0]  value;
    int          length;
    bit          agreed;

    for (int chain = 0; chain < 8; chain++) lfsr[chain] = $urandom() | 32'd1;
    scan_mode = 1;
    scan_en = 1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      for (int chain = 0; chain < 8; chain++) begin
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        value[chain] = lfsr[chain][0];
      end
      sent[t] = value;
      scan_cycle(value, seen[t]);
    end

    for (int chain = 0; chain < 8; chain++) begin
      length = -1;
      for (int delay = 0; delay <= CHAIN_SEARCH && length < 0; delay++) begin
        agreed = 1;
        for (int t = delay; t < SHIFT_CYCLES && agreed; t++) agreed = seen[t][chain] === sent[t - delay][chain];
        if (agreed) length = delay;
      end
      if (length < 0) begin
        fail($sformatf("scan chain %0d: scan_out does not repeat scan_in at any delay up to %0d cycles", chain, CHAIN_SEARCH));
      end else begin
        note($sformatf("scan chain %0d: scan_in reaches scan_out after %0d cycles, %0d bits compared",
                       chain, length, SHIFT_CYCLES - length));
      end
    end
  endtask

  task automatic run_shift();
    scan_outside_mode(64, "before the shift");
    scan_shift();
    scan_outside_mode(64, "after the shift");
    run_reset_all();
  endtask

  // ===========================================================================
  //  Dispatch
  // ===========================================================================

  initial begin
    int self_errors;
    init_state();
    #0.2;
    init_state();
    self_errors = model_self_check();
    if (self_errors != 0) fail($sformatf("model self-check: %0d errors", self_errors));
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload":   run_workload();
      "saturation": run_saturation();
      "forwarding": run_forwarding();
      "roll":       run_roll();
      "slots":      run_slots();
      "fit":        run_fit();
      "reset_core": run_reset_core();
      "reset_evt":  run_reset_evt();
      "reset_cfg":  run_reset_cfg();
      "reset_all":  run_reset_all();
      "registers":  run_registers();
      "shift":      run_shift();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
