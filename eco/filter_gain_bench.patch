diff -ruN a/tb/pcr_model.sv b/tb/pcr_model.sv
--- a/tb/pcr_model.sv
+++ b/tb/pcr_model.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] REG_WEIGHT_THRESHOLD = 8'h10;
 
   localparam logic [15:0] ID_MAGIC   = 16'h5043;
-  localparam logic [7:0]  ID_VERSION = 8'h03;
+  localparam logic [7:0]  ID_VERSION = 8'h04;
 
   localparam int GAIN_RESET  = 8;
   localparam int FLOOR_RESET = 64;
@@ -290,6 +290,11 @@
     bit window_fit_made;
     logic [31:0] fit_status;
 
+    // inputs of the last fit, for fitting it again with another gain
+    int fit_sums [10][10];
+    int fit_center_x;
+    int fit_center_y;
+
     // fit cases seen, for stimulus coverage
     int fits_reported;
     int fits_dark;
@@ -382,6 +387,9 @@
         end
       end
 
+      fit_sums = sums;
+      fit_center_x = center_x;
+      fit_center_y = center_y;
       result = fit_window(sums, origin_x, origin_y, center_x, center_y, filter_gain, window_floor);
       result.unknown = unknown;
       result.saturated = saturated;
diff -ruN a/tb/pcr_tb.sv b/tb/pcr_tb.sv
--- a/tb/pcr_tb.sv
+++ b/tb/pcr_tb.sv
@@ -151,6 +151,12 @@
 
   class fit_entry;
     fit_t    detail;
+    int      frame;
+    int      sums [10][10];
+    int      center_x;
+    int      center_y;
+    int      gain;
+    int      floor_value;
     int      strobe_id;
     realtime strobe_at;
     longint  strobe_cycle;
@@ -220,6 +226,7 @@
   sampled_word   sampled [$];
   reset_record   resets [$];
   register_event register_log [$];
+  register_event gain_writes [$];
   fit_entry      fits [$];
   fit_entry      fit_by_id [int];
   report_seen    reports [$];
@@ -595,6 +602,12 @@
     end
     entry = new();
     entry.detail = result;
+    entry.frame = tracker.frames;
+    entry.sums = tracker.fit_sums;
+    entry.center_x = tracker.fit_center_x;
+    entry.center_y = tracker.fit_center_y;
+    entry.gain = tracker.filter_gain;
+    entry.floor_value = tracker.window_floor;
     entry.strobe_id = word.id;
     entry.strobe_at = word.at;
     entry.strobe_cycle = word.cycle;
@@ -911,7 +924,7 @@
       if (report.at < candidate.strobe_at) begin
         fail($sformatf("report (%0d, %0d) before the frame strobe at %0.1f ns", report.x, report.y, candidate.strobe_at));
       end
-      if (report.x != candidate.detail.x || report.y != candidate.detail.y) begin
+      if ((report.x != candidate.detail.x || report.y != candidate.detail.y) && !met_gain_write(candidate, report)) begin
         fail($sformatf("report for the frame at %0.1f ns: expected (%0d, %0d), seen (%0d, %0d); window origin (%0d, %0d), total %0d, peak (%0d, %0d), measured (%0d, %0d), gauss %0d%0d",
                        candidate.strobe_at, candidate.detail.x, candidate.detail.y, report.x, report.y,
                        candidate.detail.origin_x, candidate.detail.origin_y, candidate.detail.total,
@@ -933,6 +946,93 @@
     end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  //  FILTER_GAIN writes that meet a fit
+  // ---------------------------------------------------------------------------
+
+  // The fit again, from the same sums and previous centre, with another gain
+  function automatic fit_t fit_with_gain(fit_entry entry, int gain);
+    fit_t result;
+    result = fit_window(entry.sums, entry.detail.origin_x, entry.detail.origin_y, entry.center_x, entry.center_y,
+                        gain, entry.floor_value);
+    result.unknown = entry.detail.unknown;
+    result.saturated = entry.detail.saturated;
+    return result;
+  endfunction
+
+  // Gains of the writes that the design may have served before the report
+  // but that the model applied after the frame's roll. A write still in
+  // flight counts from the time its request was raised.
+  function automatic void met_gains(fit_entry entry, realtime report_at, ref int gains [$]);
+    bit listed;
+    gains.delete();
+    foreach (gain_writes[i]) begin
+      if (gain_writes[i].requested >= report_at || gain_writes[i].at <= entry.strobe_at) continue;
+      listed = gain_writes[i].value[4:0] == entry.gain;
+      foreach (gains[k]) listed |= gains[k] == gain_writes[i].value[4:0];
+      if (!listed) gains.push_back(gain_writes[i].value[4:0]);
+    end
+  endfunction
+
+  // The centre that the model carries on from, and the fit's own record
+  function automatic void follow_fit(fit_entry entry, fit_t result);
+    entry.detail = result;
+    if (entry.frame != tracker.frames) begin
+      fail($sformatf("bench: frame %0d changed its centre after frame %0d had rolled", entry.frame, tracker.frames));
+      return;
+    end
+    tracker.center_x = result.x;
+    tracker.center_y = result.y;
+  endfunction
+
+  // A report that misses the model's fit may match the fit with the gain of
+  // a write that met it, on both axes. Returns 1 when a write met the fit;
+  // a report that matches none of the gains then fails here, and the model
+  // goes on from the seen centre so that later frames stay checked.
+  function automatic bit met_gain_write(fit_entry entry, report_seen report);
+    int gains [$];
+    fit_t results [$];
+    fit_t other;
+    string order;
+    string expected;
+    string mixed;
+    met_gains(entry, report.at, gains);
+    if (gains.size() == 0) return 0;
+
+    foreach (gains[i]) begin
+      other = fit_with_gain(entry, gains[i]);
+      if (other.x == report.x && other.y == report.y) begin
+        if (verbose) note($sformatf("frame %0d filtered with the new gain %0d, old %0d", entry.frame, gains[i], entry.gain));
+        follow_fit(entry, other);
+        return 1;
+      end
+    end
+
+    // every gain the fit may have taken, the model's first
+    gains.push_front(entry.gain);
+    foreach (gains[i]) results.push_back((i == 0) ? entry.detail : fit_with_gain(entry, gains[i]));
+    order = "";
+    expected = "";
+    mixed = "";
+    foreach (gains[i]) begin
+      order = {order, (i == 0) ? "" : " then ", $sformatf("%0d", gains[i])};
+      expected = {expected, (i == 0) ? "" : " or ", $sformatf("(%0d, %0d) with gain %0d", results[i].x, results[i].y, gains[i])};
+      foreach (gains[k]) begin
+        if (k != i && report.x == results[i].x && report.y == results[k].y) begin
+          mixed = $sformatf(": x takes gain %0d and y gain %0d", gains[i], gains[k]);
+        end
+      end
+    end
+    fail($sformatf("report for frame %0d (strobe at %0.1f ns), FILTER_GAIN %s during its fit: expected %s on both axes, seen (%0d, %0d)%s; previous centre (%0d, %0d), measured (%0d, %0d)",
+                   entry.frame, entry.strobe_at, order, expected, report.x, report.y, mixed,
+                   entry.center_x, entry.center_y, entry.detail.measured_x, entry.detail.measured_y));
+    other = entry.detail;
+    other.x = report.x;
+    other.y = report.y;
+    follow_fit(entry, other);
+    return 1;
+  endfunction
+
   function automatic bit model_caught_up(realtime at);
     return sampled.size() == 0 || sampled[0].at > at;
   endfunction
@@ -948,6 +1048,10 @@
       end
       void'(fits.pop_front());
     end
+    while (gain_writes.size() > 0 && gain_writes[0].at < horizon - LATENCY_MAX &&
+           (fits.size() == 0 || gain_writes[0].at < fits[0].strobe_at)) begin
+      void'(gain_writes.pop_front());
+    end
   endfunction
 
   // missing reports and stale beats
@@ -1163,17 +1267,23 @@
 
   // A write that the model follows from its acknowledge on. CONTROL starts
   // the window of its lane_off value as soon as a word may meet it.
-  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
+  // FILTER_GAIN is listed before its request rises, as a fit that it meets
+  // may report before the acknowledge.
+  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value, input bit immediate = 0);
     logic [31:0] unused;
     int status;
     int place;
     register_event change;
-    cfg_access(1, address, value, unused, status);
-    if (status != 0) fail($sformatf("write of %02h abandoned", address));
     change = new();
-    change.at = $realtime;
     change.address = address;
     change.value = value;
+    change.at = 1.0e18;
+    change.requested = $realtime;
+    change.acknowledged = 1.0e18;
+    if (address == REG_FILTER_GAIN) gain_writes.push_back(change);
+    cfg_access(1, address, value, unused, status, immediate);
+    if (status != 0) fail($sformatf("write of %02h abandoned", address));
+    change.at = $realtime;
     change.requested = cfg_req_at;
     change.acknowledged = cfg_ack_rose_at;
     if (address == REG_CONTROL) change.at = cfg_req_at - fifo_transit_max();
diff -ruN a/tb/pcr_tb_runs.svh b/tb/pcr_tb_runs.svh
--- a/tb/pcr_tb_runs.svh
+++ b/tb/pcr_tb_runs.svh
@@ -950,6 +950,253 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  //  FILTER_GAIN writes that meet a fit
+  // ---------------------------------------------------------------------------
+
+  // A fit runs about 61 cycles from sums_done to its report, and the sweep
+  // reaches a few edges further back so that it starts before the fit. Two
+  // writes go into each frame, GAIN_PAIR_EDGES apart, which leaves room for
+  // the first access to end before the second request rises.
+  localparam int      GAIN_SWEEP_EDGES = 66;
+  localparam int      GAIN_PAIR_EDGES  = 34;
+  localparam int      GAIN_SWEEP_TRIES = 3;
+  localparam realtime ACCESS_GAP       = 450.0;
+
+  // 3x3 spot around one pixel
+  task automatic gain_spot(int x, int y);
+    int pixels [$];
+    int counts [$];
+    for (int dy = -1; dy <= 1; dy++) begin
+      for (int dx = -1; dx <= 1; dx++) begin
+        pixels.push_back(pixel_of(x + dx, y + dy));
+        if (dx == 0 && dy == 0) counts.push_back(28 + $urandom_range(6, 0));
+        else if (dx == 0 || dy == 0) counts.push_back(10 + $urandom_range(4, 0));
+        else counts.push_back(3 + $urandom_range(2, 0));
+      end
+    end
+    pixel_counts(pixels, counts);
+  endtask
+
+  // one pixel a frame, turning at the ends of the range
+  function automatic void gain_spot_step(ref int position, ref int step, input int low, input int high);
+    if (position + step < low || position + step > high) step = -step;
+    position += step;
+  endfunction
+
+  // request time, 1 ns after a falling cfg_clk edge, that has the bridge
+  // serve an access at a given core cycle; -1 when none does
+  function automatic realtime raise_for(longint target);
+    realtime target_at;
+    realtime raise;
+    target_at = core_edge_at + (target - core_cycle) * core_step;
+    raise = cfg_edge_at + cfg_period / 2.0;
+    while (raise < target_at - 200.0) raise += cfg_period;
+    for (; raise < target_at - 60.0; raise += cfg_period) begin
+      if (read_capture_cycle(raise + 1.0) == target) return raise + 1.0;
+    end
+    return -1.0;
+  endfunction
+
+  // Strobe slot and two request times that serve two writes at the given
+  // cycles from the report, as plan_meeting does for one read.
+  task automatic plan_writes(longint latency, int offsets [2], output int slot, output realtime raise_at [2],
+                             output longint served [2]);
+    realtime started;
+    realtime sampled_at;
+    realtime base_at;
+    longint base;
+    bit found;
+    while (word_queue.size() > 0) @(negedge evt_clk);
+    @(negedge evt_clk);
+    #0.5;
+    started = $realtime - 0.5;
+    slot = -1;
+    for (int j = 0; j < 25 && slot < 0; j++) begin
+      sampled_at = started + (j + 1.5) * evt_period;
+      base = strobe_base_cycle(sampled_at);
+      base_at = core_edge_at + (base - core_cycle) * core_step;
+      if (sampled_at + evt_period - base_at < 0.5 || base_at + core_step - sampled_at - evt_period < 0.5) continue;
+      found = 1;
+      for (int k = 0; k < 2; k++) begin
+        served[k] = base + latency + offsets[k];
+        raise_at[k] = raise_for(served[k]);
+        if (raise_at[k] < 0.0) found = 0;
+      end
+      if (found && raise_at[1] - raise_at[0] >= ACCESS_GAP) slot = j;
+    end
+  endtask
+
+  // Each frame of a spot moving on both axes carries two FILTER_GAIN
+  // writes, each aimed at one core_clk edge, and the gain steps through
+  // three values. The report and CENTER must take one of the gains that the
+  // register held during the fit, on both axes. Only frames with Gaussian
+  // fits on both axes and three candidates that differ on both axes count
+  // towards the sweep, which must hit every edge from GAIN_SWEEP_EDGES
+  // before the report to the report.
+  task automatic gain_meetings();
+    int gains [3] = '{14, 9, 4};
+    int values [3];
+    int step;
+    int x;
+    int y;
+    int step_x;
+    int step_y;
+    int slot;
+    int offsets [2];
+    int firsts [$];
+    int seconds [$];
+    int served;
+    int outcome;
+    int tries;
+    int aimed;
+    int judged;
+    int newest_new;
+    int oldest_old;
+    int mixed;
+    bit distinct;
+    bit hit [int];
+    string missed;
+    int misses;
+    longint latency;
+    longint planned [2];
+    realtime raise_at [2];
+    realtime served_at [2];
+    word_item strobe;
+    fit_entry entry;
+    fit_t candidates [3];
+    register_event change;
+
+    step = 0;
+    cfg_write(REG_FILTER_GAIN, gains[step]);
+    x = clamp_int((tracker.center_x + 32) / 64, 9, 22);
+    y = clamp_int((tracker.center_y + 32) / 64, 9, 22);
+    step_x = 1;
+    step_y = -1;
+
+    // history of the moving spot
+    repeat (3) begin
+      gain_spot(x, y);
+      frame_and_wait();
+      gain_spot_step(x, step_x, 8, 23);
+      gain_spot_step(y, step_y, 9, 22);
+    end
+
+    // Edge pairs: the early edges with the late ones, and the middle edges
+    // with partners before the sweep.
+    for (int point = -GAIN_SWEEP_EDGES; point <= -GAIN_PAIR_EDGES; point++) begin
+      firsts.push_back(point);
+      seconds.push_back(point + GAIN_PAIR_EDGES);
+    end
+    for (int point = -GAIN_PAIR_EDGES + 1; point < GAIN_PAIR_EDGES - GAIN_SWEEP_EDGES; point++) begin
+      firsts.push_back(point - GAIN_PAIR_EDGES);
+      seconds.push_back(point);
+    end
+
+    latency = 331;
+    aimed = 0;
+    judged = 0;
+    newest_new = -1000;
+    oldest_old = 1000;
+    mixed = 0;
+    foreach (firsts[p]) begin
+      for (tries = 0; tries < GAIN_SWEEP_TRIES; tries++) begin
+        if ((firsts[p] < -GAIN_SWEEP_EDGES || hit.exists(firsts[p])) && hit.exists(seconds[p])) break;
+
+        // spot, then a strobe and two writes planned against the report
+        gain_spot(x, y);
+        gain_spot_step(x, step_x, 8, 23);
+        gain_spot_step(y, step_y, 9, 22);
+        send_idle(16);
+        offsets = '{firsts[p], seconds[p]};
+        plan_writes(latency, offsets, slot, raise_at, planned);
+        if (slot < 0) begin
+          fail($sformatf("bench: no strobe slot for FILTER_GAIN writes %0d and %0d edges from the report", firsts[p], seconds[p]));
+          continue;
+        end
+        foreach (values[k]) values[k] = gains[(step + k) % 3];
+        foreach (served_at[k]) served_at[k] = core_edge_at + (planned[k] - core_cycle) * core_step;
+        strobe = frame_word();
+        fork
+          begin
+            send_idle(slot);
+            send(strobe);
+            wait_fit(strobe.id);
+          end
+          begin
+            #(raise_at[0] - $realtime);
+            cfg_write(REG_FILTER_GAIN, values[1], 1);
+            if (raise_at[1] > $realtime) #(raise_at[1] - $realtime);
+            cfg_write(REG_FILTER_GAIN, values[2], 1);
+          end
+        join
+        aimed += 2;
+        step = (step + 2) % 3;
+
+        // Each request must have risen as planned, and its acknowledge must
+        // follow the aimed edge by about two cfg_clk cycles; far off that,
+        // the aim is not to be trusted.
+        for (int k = 0; k < 2; k++) begin
+          change = gain_writes[gain_writes.size() - 2 + k];
+          if (change.requested - raise_at[k] > 0.01 || raise_at[k] - change.requested > 0.01) begin
+            fail($sformatf("bench: FILTER_GAIN request planned at %0.1f ns rose at %0.1f ns", raise_at[k], change.requested));
+          end
+          if (change.acknowledged - served_at[k] < cfg_period || change.acknowledged - served_at[k] > 4.0 * cfg_period) begin
+            fail($sformatf("bench: FILTER_GAIN write aimed at %0.1f ns, acknowledged at %0.1f ns", served_at[k], change.acknowledged));
+          end
+        end
+        check_center();
+        if (!fit_by_id.exists(strobe.id)) continue;
+
+        // judge the frame
+        entry = fit_by_id[strobe.id];
+        latency = entry.seen_cycle - strobe_base_cycle(entry.strobe_at);
+        if (entry.gain != values[0]) begin
+          fail($sformatf("bench: frame %0d fitted with gain %0d, expected %0d", entry.frame, entry.gain, values[0]));
+        end
+        outcome = -1;
+        foreach (candidates[k]) begin
+          candidates[k] = fit_with_gain(entry, values[k]);
+          if (entry.detail.x == candidates[k].x && entry.detail.y == candidates[k].y) outcome = k;
+        end
+        distinct = entry.detail.report && candidates[0].gauss_x && candidates[0].gauss_y;
+        foreach (candidates[i]) begin
+          for (int k = i + 1; k < 3; k++) begin
+            distinct &= candidates[i].x != candidates[k].x && candidates[i].y != candidates[k].y;
+          end
+        end
+        if (verbose) begin
+          note($sformatf("frame %0d: gain %0d, %0d at %0d and %0d at %0d edges from the report, candidates (%0d, %0d) (%0d, %0d) (%0d, %0d), seen (%0d, %0d)",
+                         entry.frame, values[0], values[1], planned[0] - entry.seen_cycle, values[2], planned[1] - entry.seen_cycle,
+                         candidates[0].x, candidates[0].y, candidates[1].x, candidates[1].y, candidates[2].x, candidates[2].y,
+                         entry.detail.x, entry.detail.y));
+        end
+        if (!distinct) continue;
+        judged++;
+        if (outcome < 0) mixed++;
+        for (int k = 0; k < 2; k++) begin
+          served = int'(planned[k] - entry.seen_cycle);
+          if (served < -GAIN_SWEEP_EDGES || served > 0) continue;
+          hit[served] = 1;
+          if (outcome > k) newest_new = max_int(newest_new, served);
+          if (outcome >= 0 && outcome <= k) oldest_old = min_int(oldest_old, served);
+        end
+      end
+    end
+
+    // every edge of the sweep
+    missed = "";
+    misses = 0;
+    for (int point = -GAIN_SWEEP_EDGES; point <= 0; point++) begin
+      if (hit.exists(point)) continue;
+      missed = {missed, $sformatf(" %0d", point)};
+      misses++;
+    end
+    note($sformatf("FILTER_GAIN writes during fits: %0d aimed, %0d frames judged, served at %0d of the %0d edges from %0d before the report to the report; new gain up to %0d edges before it, old from %0d, %0d frames mixed",
+                   aimed, judged, GAIN_SWEEP_EDGES + 1 - misses, GAIN_SWEEP_EDGES + 1, GAIN_SWEEP_EDGES, -newest_new, -oldest_old, mixed));
+    if (misses > 0) fail($sformatf("bench: the FILTER_GAIN writes missed %0d edges, relative to the report:%s", misses, missed));
+  endtask
+
   task automatic run_fit();
     int cx;
     int cy;
@@ -1075,6 +1322,9 @@
 
     load_meetings(REG_WINDOW_TOTAL, 6);
 
+    // FILTER_GAIN writes at every edge of a fit
+    gain_meetings();
+
     drain(20);
     check_counters(1);
     check_center();
@@ -2036,7 +2286,7 @@
     symbols_enabled = 0;
     foreach (fit_status_seen[i]) fit_status_seen[i] = 0;
     startup(1100, null);
-    expect_register(REG_ID, 32'h5043_0304, "of release 1.4 at LANES = 4");
+    expect_register(REG_ID, {ID_MAGIC, ID_VERSION, 8'd4}, "at LANES = 4");
     check_fit_status("after reset");
     expect_register(REG_UNLISTED, 32'd0, "after reset");
 
