diff -ruN a/tb/pcr_model.sv b/tb/pcr_model.sv
--- a/tb/pcr_model.sv
+++ b/tb/pcr_model.sv
@@ -24,6 +24,7 @@
   localparam logic [7:0] REG_FILTER_GAIN      = 8'h02;
   localparam logic [7:0] REG_WINDOW_FLOOR     = 8'h03;
   localparam logic [7:0] REG_CENTER           = 8'h04;
+  localparam logic [7:0] REG_WINDOW_TOTAL     = 8'h05;
   localparam logic [7:0] REG_FIFO_DROPS       = 8'h08;
   localparam logic [7:0] REG_UPDATE_DISCARDS  = 8'h09;
   localparam logic [7:0] REG_FRAME_OVERRUNS   = 8'h0A;
@@ -32,7 +33,7 @@
   localparam logic [7:0] REG_WEIGHT_THRESHOLD = 8'h10;
 
   localparam logic [15:0] ID_MAGIC   = 16'h5043;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   localparam int GAIN_RESET  = 8;
   localparam int FLOOR_RESET = 64;
@@ -252,6 +253,11 @@
     return result;
   endfunction
 
+  // WINDOW_TOTAL as read: fit made in bit 31, total in [16:0]
+  function automatic logic [31:0] window_total_word(int total, bit made);
+    return {made, 14'd0, 17'(total)};
+  endfunction
+
   function automatic int window_origin(int center);
     return clamp_int(((center + 32) >> 6) - 5, 0, 22);
   endfunction
@@ -272,6 +278,8 @@
     int filter_gain;
     int window_floor;
     int frames;
+    int window_total;
+    bit window_fit_made;
 
     // fit cases seen, for stimulus coverage
     int fits_reported;
@@ -316,6 +324,8 @@
       filter_gain = GAIN_RESET;
       window_floor = FLOOR_RESET;
       frames = 0;
+      window_total = 0;
+      window_fit_made = 0;
     endfunction
 
     function void count_event(int pixel, bit uncertain);
@@ -365,6 +375,8 @@
       result = fit_window(sums, origin_x, origin_y, center_x, center_y, filter_gain, window_floor);
       result.unknown = unknown;
       result.saturated = saturated;
+      window_total = result.total;
+      window_fit_made = result.report;
       if (result.report) begin
         center_x = result.x;
         center_y = result.y;
@@ -792,6 +804,9 @@
     sums[0][0] = 80;
     result = fit_window(sums, 0, 0, 3, 3, 5, 64);
     if (result.x != 3 + ((5 * -3) >>> 4) || result.x != 2) errors++;
+
+    // window total word: flag in bit 31, 102,000 in [16:0]
+    if (window_total_word(102000, 1) != 32'h8001_8E70 || window_total_word(63, 0) != 32'h0000_003F) errors++;
     return errors;
   endfunction
 
diff -ruN a/tb/pcr_tb.sv b/tb/pcr_tb.sv
--- a/tb/pcr_tb.sv
+++ b/tb/pcr_tb.sv
@@ -155,6 +155,7 @@
     bit      overrun;
     bit      matched;
     realtime seen_at;
+    longint  seen_cycle;
   endclass
 
   class report_seen;
@@ -266,6 +267,11 @@
   realtime cfg_req_at;
   realtime cfg_ack_at;
 
+  // clock edges, for timing a read against a core cycle
+  realtime core_edge_at;
+  realtime core_step;
+  realtime cfg_edge_at;
+
   // generator
   int      symbol_parity;
   int      symbol_left;
@@ -320,6 +326,9 @@
     evt_clk = 0;
     core_clk = 0;
     cfg_clk = 0;
+    core_edge_at = 0.0;
+    core_step = core_period;
+    cfg_edge_at = 0.0;
     scan_clk = 0;
     scan_mode = 0;
     scan_en = 0;
@@ -340,7 +349,13 @@
     join_none
   end
 
-  always @(posedge core_clk) core_cycle++;
+  always @(posedge core_clk) begin
+    core_cycle++;
+    core_step = $realtime - core_edge_at;
+    core_edge_at = $realtime;
+  end
+
+  always @(posedge cfg_clk) cfg_edge_at = $realtime;
 
   function automatic realtime core_cycles(real count);
     return count * core_period;
@@ -505,6 +520,7 @@
     entry.overrun = word.overrun;
     entry.matched = 0;
     entry.seen_at = 0;
+    entry.seen_cycle = 0;
     fits.push_back(entry);
     fit_by_id[word.id] = entry;
     if (word.overrun) expected_overruns++;
@@ -792,6 +808,7 @@
       end
       candidate.matched = 1;
       candidate.seen_at = report.at;
+      candidate.seen_cycle = report.cycle;
     end
   endfunction
 
@@ -1043,6 +1060,24 @@
     if (seen !== value) fail($sformatf("register %02h %s: expected %h, seen %h", address, what, value, seen));
   endtask
 
+  // The bridge takes a request at the second cfg_clk edge that samples
+  // cfg_req high. Two synchronizer stages and the strobe follow on core_clk,
+  // and the read data is held at the edge after the strobe. The result is
+  // the core cycle of that edge, or -1 where a core edge lies within half a
+  // nanosecond of the cfg edge and the order is not defined.
+  function automatic longint read_capture_cycle(realtime raised_at);
+    realtime taken_at;
+    realtime edge_at;
+    longint edges;
+    taken_at = cfg_edge_at;
+    while (taken_at <= raised_at) taken_at += cfg_period;
+    taken_at += cfg_period;
+    edges = longint'($floor((taken_at - core_edge_at) / core_step)) + 1;
+    edge_at = core_edge_at + edges * core_step;
+    if (edge_at - taken_at < 0.5 || taken_at - (edge_at - core_step) < 0.5) return -1;
+    return core_cycle + edges + 3;
+  endfunction
+
   // ===========================================================================
   //  Stimulus
   // ===========================================================================
@@ -1260,6 +1295,15 @@
     end
     note($sformatf("counters: frames %0d, overruns %0d, symbol discards %0d, update discards %0d (bounds %0d to %0d)",
                    tracker.frames, expected_overruns, slots.symbol_discards, value, discard_lower, discard_upper));
+    check_window_total("after the last fit");
+  endtask
+
+  task automatic check_window_total(string what);
+    logic [31:0] value;
+    logic [31:0] expected;
+    expected = window_total_word(tracker.window_total, tracker.window_fit_made);
+    cfg_read(REG_WINDOW_TOTAL, value);
+    if (value !== expected) fail($sformatf("WINDOW_TOTAL %s: expected %h, seen %h", what, expected, value));
   endtask
 
   task automatic check_center();
diff -ruN a/tb/pcr_tb_runs.svh b/tb/pcr_tb_runs.svh
--- a/tb/pcr_tb_runs.svh
+++ b/tb/pcr_tb_runs.svh
@@ -172,6 +172,7 @@
     strobe = frame_word();
     send(strobe);
     wait_fit(strobe.id);
+    check_window_total("after a fit");
   endtask
 
   // Ready falls well inside a symbol and stays low while three more symbols
@@ -763,6 +764,162 @@
     repeat (frames) frame_and_wait();
   endtask
 
+  // ---------------------------------------------------------------------------
+  //  Reads that meet the load of a new window total
+  // ---------------------------------------------------------------------------
+
+  // A fit below the floor ends at the floor step, this many cycles ahead of
+  // the last step of a fit that is made. It only aims the reads.
+  localparam int FLOOR_EXIT_CYCLES = 47;
+
+  // With the queue empty, a fit ends a fixed latency after the core cycle
+  // of the evt_clk edge that follows the strobe's sampling edge.
+  function automatic longint strobe_base_cycle(realtime sampled_at);
+    return core_cycle + longint'($floor((sampled_at + evt_period - core_edge_at) / core_step));
+  endfunction
+
+  // Strobe slot and request time that make the bridge capture a read in a
+  // given cycle relative to the expected load. From an empty queue the j-th
+  // word pushed goes out at the (j + 1)-th falling evt_clk edge and is
+  // sampled half a period later.
+  task automatic plan_meeting(longint latency, int offset, output int slot, output realtime raise_at,
+                              output longint capture);
+    realtime started;
+    realtime sampled_at;
+    realtime base_at;
+    realtime target_at;
+    realtime raise;
+    longint target;
+    while (word_queue.size() > 0) @(negedge evt_clk);
+    @(negedge evt_clk);
+    #0.5;
+    started = $realtime - 0.5;
+    slot = -1;
+    for (int j = 0; j < 25 && slot < 0; j++) begin
+      sampled_at = started + (j + 1.5) * evt_period;
+      target = strobe_base_cycle(sampled_at);
+      base_at = core_edge_at + (target - core_cycle) * core_step;
+      if (sampled_at + evt_period - base_at < 0.5 || base_at + core_step - sampled_at - evt_period < 0.5) continue;
+      target += latency + offset;
+      target_at = core_edge_at + (target - core_cycle) * core_step;
+      raise = cfg_edge_at + cfg_period / 2.0;
+      while (raise < target_at - 200.0) raise += cfg_period;
+      for (; raise < target_at - 60.0 && slot < 0; raise += cfg_period) begin
+        if (read_capture_cycle(raise + 1.0) == target) begin
+          slot = j;
+          raise_at = raise + 1.0;
+          capture = target;
+        end
+      end
+    end
+  endtask
+
+  // Frames alternate between a fit that is made and one below the floor, so
+  // the flag and the total change at each load. The load of a fit that is
+  // made is one cycle before its ptg_valid, and a read captured up to that
+  // cycle returns the old word. The end of a fit below the floor is only
+  // estimated, so its reads are swept across it and must turn from old to
+  // new once.
+  task automatic window_total_meetings(int points);
+    int made_offsets [4] = '{0, 1, -1, 2};
+    int dark_offsets [6] = '{0, 1, -1, 2, -2, 3};
+    int dark_seen [$];
+    bit dark_newer [$];
+    int ox;
+    int oy;
+    int pixel;
+    int events;
+    int slot;
+    int status;
+    int offset;
+    bit made;
+    bit met_load;
+    bit met_next;
+    longint latency;
+    longint capture;
+    longint load;
+    realtime raise_at;
+    logic [31:0] older;
+    logic [31:0] newer;
+    logic [31:0] value;
+    word_item strobe;
+    fit_entry entry;
+
+    empty_frames(4);
+    ox = window_origin(tracker.center_x);
+    oy = window_origin(tracker.center_y);
+    pixel = pixel_of(ox + 4, oy + 4);
+    events = 44;
+    latency = 330;
+    met_load = 0;
+    met_next = 0;
+    for (int k = 0; k < 2 * points; k++) begin
+      made = (k % 2) == 0;
+      cfg_write(REG_WINDOW_FLOOR, made ? 40 : 100000);
+      pixel_counts('{pixel}, '{events});
+      events += 4;
+      send_idle(40);
+      offset = made ? made_offsets[(k / 2) % 4] : dark_offsets[(k / 2) % 6];
+      plan_meeting(made ? latency : latency - FLOOR_EXIT_CYCLES, offset, slot, raise_at, capture);
+      if (slot < 0) begin
+        fail("bench: no strobe slot for a read at the window total load");
+        continue;
+      end
+
+      older = window_total_word(tracker.window_total, tracker.window_fit_made);
+      strobe = frame_word();
+      fork
+        begin
+          send_idle(slot);
+          send(strobe);
+          wait_fit(strobe.id);
+        end
+        begin
+          #(raise_at - $realtime);
+          cfg_access(0, REG_WINDOW_TOTAL, 32'd0, value, status, 1);
+        end
+      join
+      if (!fit_by_id.exists(strobe.id)) continue;
+
+      entry = fit_by_id[strobe.id];
+      newer = window_total_word(entry.detail.total, entry.detail.report);
+      if (entry.detail.report != made) fail($sformatf("bench: window total %0d, fit made %0d", entry.detail.total, entry.detail.report));
+      if (status != 0 || (value !== older && value !== newer)) begin
+        fail($sformatf("WINDOW_TOTAL %h read at the load, neither the old %h nor the new %h", value, older, newer));
+      end
+      if (made) begin
+        load = entry.seen_cycle - 1;
+        latency = load - strobe_base_cycle(entry.strobe_at);
+        if (value !== ((capture <= load) ? older : newer)) begin
+          fail($sformatf("WINDOW_TOTAL %h read %0d cycles after its load, expected %h", value, capture - load,
+                         (capture <= load) ? older : newer));
+        end
+        met_load |= capture == load;
+        met_next |= capture == load + 1;
+      end else begin
+        dark_seen.push_back(int'(capture - strobe_base_cycle(entry.strobe_at) - latency + FLOOR_EXIT_CYCLES));
+        dark_newer.push_back(value === newer);
+      end
+      if (verbose) note($sformatf("window total read %0d cycles from the expected load, made %0d: %h (old %h, new %h)",
+                                  made ? capture - load : dark_seen[dark_seen.size() - 1], made, value, older, newer));
+      check_window_total(made ? "after a fit" : "after a fit below the floor");
+    end
+    cfg_write(REG_WINDOW_FLOOR, FLOOR_RESET);
+
+    if (!met_load || !met_next) fail("bench: no read met the load of a window total or the cycle after it");
+    foreach (dark_seen[i]) begin
+      foreach (dark_seen[j]) begin
+        if (dark_seen[i] < dark_seen[j] && dark_newer[i] && !dark_newer[j]) begin
+          fail($sformatf("WINDOW_TOTAL new %0d cycles from the estimated load but old %0d cycles from it",
+                         dark_seen[i], dark_seen[j]));
+        end
+      end
+    end
+    if (dark_newer.sum() with (int'(item)) == 0 || dark_newer.sum() with (int'(item)) == dark_newer.size()) begin
+      fail("bench: the reads did not straddle the end of a fit below the floor");
+    end
+  endtask
+
   task automatic run_fit();
     int cx;
     int cy;
@@ -886,6 +1043,8 @@
     empty_frames(4);
     offgrid_probe(57, 15);
 
+    window_total_meetings(6);
+
     drain(20);
     check_counters(1);
     check_center();
@@ -952,7 +1111,7 @@
   task automatic expect_register_resets(string what);
     read_lanes();
     for (int a = 1; a < 8'h1F; a++) begin
-      if (a >= 5 && a < 8 || a >= 8'h0D && a < 8'h10) continue;
+      if (a >= 6 && a < 8 || a >= 8'h0D && a < 8'h10) continue;
       expect_register(a, expected_reset(a), what);
     end
   endtask
@@ -1066,6 +1225,7 @@
     expect_register(REG_CONTROL, 0, what);
     expect_register(REG_WEIGHT_THRESHOLD + 3, threshold_reset(3), what);
     expect_register(REG_CENTER, {5'd0, 11'd992, 5'd0, 11'd992}, what);
+    expect_register(REG_WINDOW_TOTAL, 32'd0, what);
     expect_register(REG_FRAMES, 0, what);
     expect_register(REG_SYMBOL_DISCARDS, 0, what);
   endtask
@@ -1150,6 +1310,14 @@
     spot_y = 16.0;
     spot_frames(3, spot, pause, tail);
 
+    // window total of the last fit, then a read in the first cycle after a core reset
+    send_idle(80);
+    if (!tracker.window_fit_made) fail("bench: no fit made before the window total reset");
+    check_window_total("before a core reset");
+    pulse_reset(RESET_CORE, 200.0);
+    cfg_access(0, REG_WINDOW_TOTAL, 32'd0, value, status, 1);
+    if (status != 0 || value !== 32'd0) fail($sformatf("first access after core reset: WINDOW_TOTAL %h", value));
+
     // sweep a core reset over the crossing of one FIFO word
     for (int k = 0; k < 24; k++) begin
       delta = -7.5 + k * 5.9;
@@ -1523,6 +1691,11 @@
     check_counters(1);
     check_center();
 
+    // WINDOW_TOTAL ignores a write while it holds a fit
+    if (tracker.window_total == 0) fail("bench: no window total before the write to WINDOW_TOTAL");
+    cfg_access(1, REG_WINDOW_TOTAL, ~window_total_word(tracker.window_total, tracker.window_fit_made), value, status);
+    check_window_total("after a write");
+
     // a write clears only its own counter
     frames_base = tracker.frames;
     for (int k = 0; k < 5; k++) begin
