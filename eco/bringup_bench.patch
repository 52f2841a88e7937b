diff -ruN a/tb/pcr_model.sv b/tb/pcr_model.sv
--- a/tb/pcr_model.sv
+++ b/tb/pcr_model.sv
@@ -25,6 +25,8 @@
   localparam logic [7:0] REG_WINDOW_FLOOR     = 8'h03;
   localparam logic [7:0] REG_CENTER           = 8'h04;
   localparam logic [7:0] REG_WINDOW_TOTAL     = 8'h05;
+  localparam logic [7:0] REG_FIT_STATUS       = 8'h06;
+  localparam logic [7:0] REG_UNLISTED         = 8'h07;
   localparam logic [7:0] REG_FIFO_DROPS       = 8'h08;
   localparam logic [7:0] REG_UPDATE_DISCARDS  = 8'h09;
   localparam logic [7:0] REG_FRAME_OVERRUNS   = 8'h0A;
@@ -33,7 +35,7 @@
   localparam logic [7:0] REG_WEIGHT_THRESHOLD = 8'h10;
 
   localparam logic [15:0] ID_MAGIC   = 16'h5043;
-  localparam logic [7:0]  ID_VERSION = 8'h02;
+  localparam logic [7:0]  ID_VERSION = 8'h03;
 
   localparam int GAIN_RESET  = 8;
   localparam int FLOOR_RESET = 64;
@@ -258,6 +260,12 @@
     return {made, 14'd0, 17'(total)};
   endfunction
 
+  // FIT_STATUS as read: made, then the Gaussian flags of x and y, which only
+  // a fit that was made can set
+  function automatic logic [31:0] fit_status_word(fit_t result);
+    return {29'd0, result.report & result.gauss_y, result.report & result.gauss_x, result.report};
+  endfunction
+
   function automatic int window_origin(int center);
     return clamp_int(((center + 32) >> 6) - 5, 0, 22);
   endfunction
@@ -280,6 +288,7 @@
     int frames;
     int window_total;
     bit window_fit_made;
+    logic [31:0] fit_status;
 
     // fit cases seen, for stimulus coverage
     int fits_reported;
@@ -326,6 +335,7 @@
       frames = 0;
       window_total = 0;
       window_fit_made = 0;
+      fit_status = 32'd0;
     endfunction
 
     function void count_event(int pixel, bit uncertain);
@@ -377,6 +387,7 @@
       result.saturated = saturated;
       window_total = result.total;
       window_fit_made = result.report;
+      fit_status = fit_status_word(result);
       if (result.report) begin
         center_x = result.x;
         center_y = result.y;
@@ -397,6 +408,86 @@
   endclass
 
   // ---------------------------------------------------------------------------
+  //  Lane switch
+  // ---------------------------------------------------------------------------
+
+  // A write of lane_off while words arrive. Each word of its window takes
+  // the old or the new value whole: the words before the switch word the
+  // old one, the switch word and all after it the new one. Switch word k
+  // runs from 0 (every window word new) to words (every window word old).
+  class lane_switch;
+    logic [3:0] old_off;
+    logic [3:0] new_off;
+    real        closes_at;
+    int         words;
+    bit         closed;
+    bit         settled;
+    bit         allowed [$];
+
+    // map events that only one of the two values keeps
+    int         event_pixel [$];
+    int         event_word [$];
+    bit         event_old [$];
+    bit         event_unsure [$];
+
+    function new(logic [3:0] old_value, logic [3:0] new_value, real closes);
+      old_off = old_value;
+      new_off = new_value;
+      closes_at = closes;
+      words = 0;
+      closed = 0;
+      settled = 0;
+    endfunction
+
+    function void close();
+      closed = 1;
+      allowed.delete();
+      for (int k = 0; k <= words; k++) allowed.push_back(1);
+    endfunction
+
+    function void add_event(int pixel, int word, bit old_only, bit unsure);
+      event_pixel.push_back(pixel);
+      event_word.push_back(word);
+      event_old.push_back(old_only);
+      event_unsure.push_back(unsure);
+    endfunction
+
+    // is map event e counted when k is the switch word
+    function bit keeps(int e, int k);
+      return event_old[e] ? event_word[e] < k : event_word[e] >= k;
+    endfunction
+
+    // keep the switch words that a consumer agrees with, 0 when none is left
+    function bit narrow(int seen [$]);
+      bit found;
+      bit any;
+      any = 0;
+      foreach (allowed[k]) begin
+        found = 0;
+        foreach (seen[i]) found |= seen[i] == k;
+        if (!found) allowed[k] = 0;
+        any |= allowed[k];
+      end
+      return any;
+    endfunction
+
+    function int choices();
+      int count;
+      count = 0;
+      foreach (allowed[k]) count += allowed[k];
+      return count;
+    endfunction
+
+    function string image();
+      string text;
+      text = "";
+      foreach (allowed[k]) if (allowed[k]) text = {text, $sformatf(" %0d", k)};
+      return $sformatf("lane_off %4b to %4b, %0d window words, switch word%s", old_off, new_off, words,
+                       (text == "") ? " none" : text);
+    endfunction
+  endclass
+
+  // ---------------------------------------------------------------------------
   //  Slot metrics
   // ---------------------------------------------------------------------------
 
@@ -465,14 +556,19 @@
 
   // one bank's symbol, with the words that a reset may have lost
   class symbol_record;
-    slot_sums certain;
-    slot_sums maybe [$];
-    bit       must_lose [$];
-    int       maybe_group;
+    slot_sums   certain;
+    slot_sums   maybe [$];
+    bit         must_lose [$];
+    int         maybe_group;
+    lane_switch switch_of;
+    int         switch_word [$];
+    slot_sums   switch_old [$];
+    slot_sums   switch_new [$];
 
     function new();
       certain = new();
       maybe_group = -1;
+      switch_of = null;
     endfunction
 
     function void clear();
@@ -480,16 +576,32 @@
       maybe.delete();
       must_lose.delete();
       maybe_group = -1;
+      switch_of = null;
+      switch_word.delete();
+      switch_old.delete();
+      switch_new.delete();
     endfunction
 
-    // every outcome allowed: the lost words form one run that holds every
-    // word sampled while the reset pin was low
-    function void outcomes(ref slot_sums result [$]);
+    // Every outcome allowed: the lost words form one run that holds every
+    // word sampled while the reset pin was low. With a lane switch there is
+    // one outcome for each switch word still allowed, listed in switches.
+    function void outcomes(ref slot_sums result [$], ref int switches [$]);
       slot_sums option;
       bit any_must;
       int first_must;
       int last_must;
       result.delete();
+      switches.delete();
+      if (switch_of != null) begin
+        foreach (switch_of.allowed[k]) begin
+          if (!switch_of.allowed[k]) continue;
+          option = certain.copy();
+          foreach (switch_word[i]) option.add((switch_word[i] < k) ? switch_old[i] : switch_new[i]);
+          result.push_back(option);
+          switches.push_back(k);
+        end
+        return;
+      end
       any_must = 0;
       first_must = maybe.size();
       last_must = -1;
@@ -504,6 +616,7 @@
         option = certain.copy();
         foreach (maybe[i]) option.add(maybe[i]);
         result.push_back(option);
+        switches.push_back(-1);
       end
       for (int first = 0; first < maybe.size(); first++) begin
         for (int last = first; last < maybe.size(); last++) begin
@@ -513,6 +626,7 @@
             if (i < first || i > last) option.add(maybe[i]);
           end
           result.push_back(option);
+          switches.push_back(-1);
         end
       end
     endfunction
@@ -520,11 +634,13 @@
 
   // expected pair of beats
   class beat_expect;
-    bit       zero_pair;
-    bit       checked;
-    int       symbol_index;
-    int       bank;
-    slot_sums outcomes [$];
+    bit         zero_pair;
+    bit         checked;
+    int         symbol_index;
+    int         bank;
+    slot_sums   outcomes [$];
+    int         switch_word [$];
+    lane_switch switch_of;
   endclass
 
   class slot_model;
@@ -592,7 +708,8 @@
       entry.checked = checked;
       entry.symbol_index = symbol_index;
       entry.bank = k;
-      bank[k].outcomes(entry.outcomes);
+      bank[k].outcomes(entry.outcomes, entry.switch_word);
+      entry.switch_of = bank[k].switch_of;
       expected.push_back(entry);
       last_close[k] = symbol_index;
       symbol_index++;
@@ -623,8 +740,6 @@
       bit new_parity;
       int lowest;
       slot_sums part [2];
-      int slot;
-      int event_parity;
 
       problem = "";
       if (must_lose && !maybe) return;
@@ -672,7 +787,26 @@
         parity = new_parity;
       end
 
-      // events into the bank of their own parity
+      word_parts(word, weight_low, weight_high, part);
+      for (int k = 0; k < 2; k++) begin
+        if (part[k].empty()) continue;
+        if (maybe) begin
+          if (bank[k].maybe_group >= 0 && bank[k].maybe_group != group) begin
+            problem = "two resets may lose words of one symbol";
+          end
+          bank[k].maybe_group = group;
+          bank[k].maybe.push_back(part[k]);
+          bank[k].must_lose.push_back(must_lose);
+        end else begin
+          bank[k].certain.add(part[k]);
+        end
+      end
+    endfunction
+
+    // events into the bank of their own parity
+    function void word_parts(evt_word_t word, int weight_low [4], int weight_high [4], output slot_sums part [2]);
+      int slot;
+      int event_parity;
       part[0] = new();
       part[1] = new();
       for (int lane = 0; lane < 4; lane++) begin
@@ -687,18 +821,48 @@
           part[event_parity].guard += 1;
         end
       end
+    endfunction
+
+    // A word in the window of a lane switch, as the old and the new value
+    // leave it. Both parts go to the open symbol, and the switch word
+    // chooses its outcome. The bench keeps strobes out of the window and
+    // gives every lane the symbol's parity there, so the open parity does
+    // not depend on the value.
+    function void take_switch_word(evt_word_t old_word, evt_word_t new_word, int weight_low [4], int weight_high [4],
+                                   lane_switch change, int index, output string problem);
+      bit parity_old;
+      bit parity_new;
+      slot_sums part_old [2];
+      slot_sums part_new [2];
+
+      problem = "";
+      if (old_word.symbol) begin
+        problem = "symbol strobe in the window of a lane_off write";
+        return;
+      end
+      parity_old = parity;
+      parity_new = parity;
+      for (int lane = 3; lane >= 0; lane--) begin
+        if (old_word.valid[lane]) parity_old = old_word.data[16*lane + 15];
+        if (new_word.valid[lane]) parity_new = new_word.data[16*lane + 15];
+      end
+      if (parity_old != parity_new || (!known && (old_word.valid == 0) != (new_word.valid == 0))) begin
+        problem = "the lane_off write decides the open parity";
+        return;
+      end
+      parity = parity_old;
+      known |= old_word.valid != 0;
+
+      word_parts(old_word, weight_low, weight_high, part_old);
+      word_parts(new_word, weight_low, weight_high, part_new);
       for (int k = 0; k < 2; k++) begin
-        if (part[k].empty()) continue;
-        if (maybe) begin
-          if (bank[k].maybe_group >= 0 && bank[k].maybe_group != group) begin
-            problem = "two resets may lose words of one symbol";
-          end
-          bank[k].maybe_group = group;
-          bank[k].maybe.push_back(part[k]);
-          bank[k].must_lose.push_back(must_lose);
-        end else begin
-          bank[k].certain.add(part[k]);
-        end
+        if (part_old[k].empty() && part_new[k].empty()) continue;
+        if (bank[k].switch_of != null && bank[k].switch_of != change) problem = "two lane_off writes in one symbol";
+        if (bank[k].maybe.size() > 0) problem = "a lane_off write in a symbol that a reset may cut";
+        bank[k].switch_of = change;
+        bank[k].switch_word.push_back(index);
+        bank[k].switch_old.push_back(part_old[k]);
+        bank[k].switch_new.push_back(part_new[k]);
       end
     endfunction
   endclass
@@ -726,7 +890,7 @@
   // bits that a write keeps, zero for read-only and reserved addresses
   function automatic logic [31:0] register_write_mask(logic [7:0] address);
     case (address)
-      REG_CONTROL:      return 32'h0000_000F;
+      REG_CONTROL:      return 32'h0000_00FF;
       REG_FILTER_GAIN:  return 32'h0000_001F;
       REG_WINDOW_FLOOR: return 32'h0001_FFFF;
       default: begin
@@ -781,6 +945,7 @@
     if (result.x != 944 || result.y != 976) errors++;
     result = fit_window(sums, 11, 11, 992, 992, 8, 101);
     if (result.report || result.x != 992) errors++;
+    if (fit_status_word(result) != 32'd0) errors++;
 
     // Gaussian on x: a 25, b 100, c 50 gives +10; y neighbours zero
     foreach (sums[iy, ix]) sums[iy][ix] = 0;
@@ -789,8 +954,12 @@
     sums[5][6] = 50;
     result = fit_window(sums, 11, 11, 992, 992, 16, 64);
     if (!result.gauss_x || result.gauss_y || result.x != (16 * 64 + 10)) errors++;
+    if (fit_status_word(result) != 32'd3) errors++;
     // centroid y: My = 5 * 175, T = 175, qy = 320
     if (result.y != 11 * 64 + 320) errors++;
+    // the same points one under the floor: no flag survives
+    result = fit_window(sums, 11, 11, 992, 992, 16, 176);
+    if (result.report || fit_status_word(result) != 32'd0) errors++;
 
     // flat points through the log table: 100, 101, 100 gives D = 0
     sums[5][4] = 100;
diff -ruN a/tb/pcr_tb.sv b/tb/pcr_tb.sv
--- a/tb/pcr_tb.sv
+++ b/tb/pcr_tb.sv
@@ -145,6 +145,8 @@
     realtime     at;
     logic [7:0]  address;
     logic [31:0] value;
+    realtime     requested;
+    realtime     acknowledged;
   endclass
 
   class fit_entry;
@@ -242,6 +244,13 @@
   bit      track_discard_lower;
   realtime plain_strobe_at;
   bit      unmodeled_phase;
+  realtime model_time;
+
+  // lane_off as the model applies it
+  logic [3:0]  lane_off_model;
+  lane_switch  switch_open;
+  lane_switch  lane_switches [$];
+  longint      lane_dropped [4];
 
   // slot_ready control
   int      ready_mode;
@@ -266,6 +275,7 @@
   bit      cfg_abort;
   realtime cfg_req_at;
   realtime cfg_ack_at;
+  realtime cfg_ack_rose_at;
 
   // clock edges, for timing a read against a core cycle
   realtime core_edge_at;
@@ -284,6 +294,10 @@
   real     spot_sigma;
   int      pixel_low;
   int      pixel_high;
+  logic [3:0] stuck_lanes;
+  int      stuck_pixel [4];
+  int      stuck_slot [4];
+  logic [3:0] flipped_lanes;
 
   // ===========================================================================
   //  Reporting
@@ -357,10 +371,23 @@
 
   always @(posedge cfg_clk) cfg_edge_at = $realtime;
 
+  always @(posedge cfg_ack) cfg_ack_rose_at = $realtime;
+
   function automatic realtime core_cycles(real count);
     return count * core_period;
   endfunction
 
+  // A word leaves the FIFO one evt_clk cycle into the store, three
+  // synchronizer stages and one read edge on core_clk after the edge that
+  // samples it. These bounds of that delay carry 4 ns for clock insertion.
+  function automatic realtime fifo_transit_min();
+    return evt_period + 3.0 * core_period - 4.0;
+  endfunction
+
+  function automatic realtime fifo_transit_max();
+    return evt_period + 4.0 * core_period + 4.0;
+  endfunction
+
   // ===========================================================================
   //  Event port: driver and sampler
   // ===========================================================================
@@ -429,7 +456,10 @@
   function automatic void apply_register(register_event change);
     int index;
     case (change.address)
-      REG_CONTROL:      tracker.hist_shift = change.value[3:0];
+      REG_CONTROL: begin
+        tracker.hist_shift = change.value[3:0];
+        open_lane_switch(change);
+      end
       REG_FILTER_GAIN:  tracker.filter_gain = change.value[4:0];
       REG_WINDOW_FLOOR: tracker.window_floor = change.value[16:0];
       default: begin
@@ -464,6 +494,9 @@
 
     slots.core_reset();
     tracker.core_reset();
+    if (switch_open != null) close_lane_switch();
+    foreach (lane_switches[i]) lane_switches[i].settled = 1;
+    lane_off_model = 4'd0;
     fits.delete();
     center_base_x = CENTER_RESET;
     center_base_y = CENTER_RESET;
@@ -505,9 +538,57 @@
     end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  //  lane_off writes
+  // ---------------------------------------------------------------------------
+
+  // The window of a write runs from the first word that may leave the FIFO
+  // after cfg_req rises to the last that may leave it before cfg_ack rises.
+  // Words before it take the old value, words after it the new one.
+  function automatic void open_lane_switch(register_event change);
+    realtime opens_at;
+    opens_at = change.requested - fifo_transit_max();
+    if (switch_open != null) begin
+      if (switch_open.closes_at >= opens_at) fail("bench: two lane_off writes with overlapping windows");
+      close_lane_switch();
+    end
+    if (change.value[7:4] == lane_off_model) return;
+    switch_open = new(lane_off_model, change.value[7:4], change.acknowledged - fifo_transit_min());
+    lane_switches.push_back(switch_open);
+  endfunction
+
+  function automatic void close_lane_switch();
+    switch_open.close();
+    lane_off_model = switch_open.new_off;
+    if (verbose) note($sformatf("model: window closed, %s", switch_open.image()));
+    switch_open = null;
+  endfunction
+
+  // Map events that one value keeps are counted when the frame ends, for
+  // the switch words that the slot metrics left. An event that some of
+  // those words keep and others drop is counted as unsure.
+  function automatic void settle_lane_switch(lane_switch change);
+    bit some;
+    bit every;
+    foreach (change.event_pixel[e]) begin
+      some = 0;
+      every = 1;
+      foreach (change.allowed[k]) begin
+        if (!change.allowed[k]) continue;
+        if (change.keeps(e, k)) some = 1;
+        else every = 0;
+      end
+      if (some) tracker.count_event(change.event_pixel[e], change.event_unsure[e] || !every);
+    end
+    change.settled = 1;
+  endfunction
+
   function automatic void do_roll(sampled_word word);
     fit_t result;
     fit_entry entry;
+    foreach (lane_switches[i]) begin
+      if (lane_switches[i].closed && !lane_switches[i].settled) settle_lane_switch(lane_switches[i]);
+    end
     result = tracker.roll();
     if (result.unknown) begin
       fail($sformatf("bench: fit of the frame at %0.1f ns rests on counts that may have been discarded", word.at));
@@ -541,6 +622,9 @@
     int weight_high [4];
     int weight;
     string problem;
+    evt_word_t old_word;
+    evt_word_t new_word;
+    int index;
 
     // core reset zones drop the word
     in_core_zone = 0;
@@ -573,6 +657,24 @@
     end
     if (word.evt_reset_pin && !maybe) fail("bench: word sampled in an event reset outside its zone");
 
+    // lane_off takes its lanes out before any consumer sees the word. In the
+    // window of a write the word is kept as both values leave it.
+    if (switch_open != null && word.at > switch_open.closes_at) close_lane_switch();
+    old_word = word.word;
+    old_word.valid = word.word.valid & ~lane_off_model;
+    new_word = old_word;
+    index = -1;
+    if (switch_open != null) begin
+      new_word.valid = word.word.valid & ~switch_open.new_off;
+      index = switch_open.words++;
+      if ((maybe || word.word.frame) && !word.unchecked) begin
+        fail($sformatf("bench: frame strobe or event reset at %0.1f ns in the window of a lane_off write", word.at));
+      end
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (word.word.valid[lane] && !old_word.valid[lane] && !new_word.valid[lane]) lane_dropped[lane]++;
+    end
+
     // count map
     state = map_state(word.at);
     if (word.word.frame && !must_lose) begin
@@ -586,8 +688,13 @@
       end
     end
     for (int lane = 0; lane < 4; lane++) begin
-      if (!word.word.valid[lane] || must_lose || state == MAP_OFF) continue;
+      if (!(old_word.valid[lane] || new_word.valid[lane]) || must_lose || state == MAP_OFF) continue;
       pixel = word.word.data[16*lane +: 10];
+      if (old_word.valid[lane] != new_word.valid[lane]) begin
+        switch_open.add_event(pixel, index, old_word.valid[lane], maybe || state == MAP_UNSURE || word.far);
+        if (word.far) discard_upper++;
+        continue;
+      end
       tracker.count_event(pixel, maybe || state == MAP_UNSURE || word.far);
       if (word.far) discard_upper++;
       if (word.far && track_discard_lower && state == MAP_ON &&
@@ -620,8 +727,12 @@
       slots.settle_banks(word.at, 400.0, problem);
       if (problem != "" && !word.unchecked) fail($sformatf("bench: strobe at %0.1f ns: %s", word.at, problem));
     end
-    slots.take_word(word.word, weight_low, weight_high, word.ready_state == STATE_HELD,
-                    maybe, must_lose, group, !word.unchecked, problem);
+    if (index >= 0) begin
+      slots.take_switch_word(old_word, new_word, weight_low, weight_high, switch_open, index, problem);
+    end else begin
+      slots.take_word(old_word, weight_low, weight_high, word.ready_state == STATE_HELD,
+                      maybe, must_lose, group, !word.unchecked, problem);
+    end
     if (verbose && word.word.symbol) begin
       note($sformatf("model: strobe sampled %0.1f, state %0d, parity %0d, waiting %0d%0d, discarding %0d, discards %0d, next symbol %0d",
                      word.at, word.ready_state, slots.parity, slots.waiting[1], slots.waiting[0], slots.discarding,
@@ -651,12 +762,14 @@
 
       if (next_register <= next_reset && next_register <= next_word) begin
         if (next_register > horizon) break;
+        model_time = next_register;
         apply_register(register_log.pop_front());
       end else if (next_reset <= next_word) begin
         if (next_reset > horizon || pending.released < 0) break;
         apply_core_reset(pending);
       end else begin
         if (next_word > horizon || word_blocked(sampled[0])) break;
+        model_time = next_word;
         process_word(sampled.pop_front());
       end
     end
@@ -688,6 +801,7 @@
     beat_seen first;
     beat_seen second;
     bit agreed;
+    int switch_words [$];
     // an unchecked symbol stops matching until a core reset flushes both sides
     forever begin
       if (slots.expected.size() == 0 || beats.size() < 2 || !slots.expected[0].checked) break;
@@ -701,18 +815,25 @@
         end
       end else begin
         agreed = 0;
+        switch_words.delete();
         foreach (entry.outcomes[k]) begin
-          if (!agreed && entry.outcomes[k].agrees(first.data, second.data)) begin
+          if (entry.outcomes[k].agrees(first.data, second.data)) begin
+            if (!agreed && verbose && entry.outcomes.size() > 1) note($sformatf("symbol %0d took outcome %0d of %0d", entry.symbol_index, k, entry.outcomes.size()));
             agreed = 1;
-            if (verbose && entry.outcomes.size() > 1) note($sformatf("symbol %0d took outcome %0d of %0d", entry.symbol_index, k, entry.outcomes.size()));
+            switch_words.push_back(entry.switch_word[k]);
           end
         end
+        if (agreed && entry.switch_of != null && !entry.switch_of.narrow(switch_words)) begin
+          fail($sformatf("beats at %0.1f ns, symbol %0d: agree with no switch word that the earlier symbols left (%s)",
+                         first.at, entry.symbol_index, entry.switch_of.image()));
+        end
         if (!agreed) begin
-          fail($sformatf("beats at %0.1f ns, symbol %0d bank %0d:\n    expected%s%s\n    seen    %s",
+          fail($sformatf("beats at %0.1f ns, symbol %0d bank %0d:\n    expected%s%s\n    seen    %s%s",
                          first.at, entry.symbol_index, entry.bank,
                          (entry.outcomes.size() > 0) ? entry.outcomes[0].image() : " none",
                          (entry.outcomes.size() > 1) ? $sformatf(" (or %0d other outcomes)", entry.outcomes.size() - 1) : "",
-                         beat_image(first.data, second.data)));
+                         beat_image(first.data, second.data),
+                         (entry.switch_of != null) ? {"\n    ", entry.switch_of.image()} : ""));
         end
         if (entry.symbol_index == slots.last_close[entry.bank]) slots.sent_at[entry.bank] = second.at;
       end
@@ -1040,10 +1161,12 @@
     if (status != 0) fail($sformatf("read of %02h abandoned", address));
   endtask
 
-  // a write that the model follows from its acknowledge on
+  // A write that the model follows from its acknowledge on. CONTROL starts
+  // the window of its lane_off value as soon as a word may meet it.
   task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
     logic [31:0] unused;
     int status;
+    int place;
     register_event change;
     cfg_access(1, address, value, unused, status);
     if (status != 0) fail($sformatf("write of %02h abandoned", address));
@@ -1051,7 +1174,13 @@
     change.at = $realtime;
     change.address = address;
     change.value = value;
-    register_log.push_back(change);
+    change.requested = cfg_req_at;
+    change.acknowledged = cfg_ack_rose_at;
+    if (address == REG_CONTROL) change.at = cfg_req_at - fifo_transit_max();
+    if (change.at < model_time) fail($sformatf("bench: the model passed the write of %02h before it was logged", address));
+    place = register_log.size();
+    while (place > 0 && register_log[place - 1].at > change.at) place--;
+    register_log.insert(place, change);
   endtask
 
   task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
@@ -1154,6 +1283,7 @@
     int pick;
     int pixel;
     bit placed;
+    logic [3:0] flipped;
     item = new_item();
     item.far = shape.far;
 
@@ -1169,6 +1299,14 @@
     if (shape.full_banks) events = 4;
     if (item.word.symbol && events == 0 && !(shape.bare_strobes && $urandom_range(3, 0) == 0)) events = 1;
 
+    // Stuck lanes first, so that the other events keep clear of their
+    // banks. The stuck pixels themselves lie in distinct banks.
+    for (int lane = 0; lane < 4; lane++) begin
+      if (!stuck_lanes[lane]) continue;
+      item.word.valid[lane] = 1;
+      item.word.data[16*lane +: 16] = event_field(stuck_pixel[lane], stuck_slot[lane], symbol_parity);
+    end
+
     for (int i = 0; i < 4; i++) order[i] = i;
     for (int i = 3; i > 0; i--) begin
       pick = $urandom_range(i, 0);
@@ -1177,12 +1315,17 @@
       order[pick] = swap;
     end
     for (int i = 0; i < events; i++) begin
+      if (stuck_lanes[order[i]]) continue;
       placed = 0;
       for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
         pixel = pick_pixel(shape);
         placed = place_event(item, order[i], pixel, pick_slot(shape.slot_policy), symbol_parity);
       end
     end
+
+    // events on flipped lanes carry the other parity
+    flipped = item.word.valid & flipped_lanes;
+    item.word.data ^= {flipped[3], 15'd0, flipped[2], 15'd0, flipped[1], 15'd0, flipped[0], 15'd0};
     return item;
   endfunction
 
@@ -1306,6 +1449,12 @@
     if (value !== expected) fail($sformatf("WINDOW_TOTAL %s: expected %h, seen %h", what, expected, value));
   endtask
 
+  task automatic check_fit_status(string what);
+    logic [31:0] value;
+    cfg_read(REG_FIT_STATUS, value);
+    if (value !== tracker.fit_status) fail($sformatf("FIT_STATUS %s: expected %h, seen %h", what, tracker.fit_status, value));
+  endtask
+
   task automatic check_center();
     logic [31:0] value;
     cfg_read(REG_CENTER, value);
diff -ruN a/tb/pcr_tb_runs.svh b/tb/pcr_tb_runs.svh
--- a/tb/pcr_tb_runs.svh
+++ b/tb/pcr_tb_runs.svh
@@ -64,6 +64,14 @@
     pixel_high = 29;
     lanes_seen = 0;
     unmodeled_phase = 0;
+    model_time = 0;
+    lane_off_model = 4'd0;
+    switch_open = null;
+    lane_switches.delete();
+    foreach (lane_dropped[lane]) lane_dropped[lane] = 0;
+    cfg_ack_rose_at = 0;
+    stuck_lanes = 4'd0;
+    flipped_lanes = 4'd0;
     powered = 0;
     core_rst_n = 1;
     evt_rst_n = 1;
@@ -814,13 +822,26 @@
     end
   endtask
 
+  // register word that the end of a fit loads, WINDOW_TOTAL or FIT_STATUS
+  function automatic logic [31:0] fit_word(logic [7:0] address, fit_t detail);
+    if (address == REG_FIT_STATUS) return fit_status_word(detail);
+    return window_total_word(detail.total, detail.report);
+  endfunction
+
+  function automatic logic [31:0] fit_word_held(logic [7:0] address);
+    if (address == REG_FIT_STATUS) return tracker.fit_status;
+    return window_total_word(tracker.window_total, tracker.window_fit_made);
+  endfunction
+
   // Frames alternate between a fit that is made and one below the floor, so
-  // the flag and the total change at each load. The load of a fit that is
-  // made is one cycle before its ptg_valid, and a read captured up to that
-  // cycle returns the old word. The end of a fit below the floor is only
-  // estimated, so its reads are swept across it and must turn from old to
-  // new once.
-  task automatic window_total_meetings(int points);
+  // the word changes at each load: the flag and the total of WINDOW_TOTAL,
+  // all three bits of FIT_STATUS, whose frames put four neighbours around
+  // the peak so that the Gaussian fits on both axes. The load of a fit that
+  // is made is one cycle before its ptg_valid, and a read captured up to
+  // that cycle returns the old word. The end of a fit below the floor is
+  // only estimated, so its reads are swept across it and must turn from old
+  // to new once.
+  task automatic load_meetings(logic [7:0] address, int points);
     int made_offsets [4] = '{0, 1, -1, 2};
     int dark_offsets [6] = '{0, 1, -1, 2, -2, 3};
     int dark_seen [$];
@@ -844,7 +865,9 @@
     logic [31:0] value;
     word_item strobe;
     fit_entry entry;
+    string name;
 
+    name = (address == REG_FIT_STATUS) ? "FIT_STATUS" : "WINDOW_TOTAL";
     empty_frames(4);
     ox = window_origin(tracker.center_x);
     oy = window_origin(tracker.center_y);
@@ -856,17 +879,22 @@
     for (int k = 0; k < 2 * points; k++) begin
       made = (k % 2) == 0;
       cfg_write(REG_WINDOW_FLOOR, made ? 40 : 100000);
-      pixel_counts('{pixel}, '{events});
+      if (address == REG_FIT_STATUS) begin
+        pixel_counts('{pixel, pixel - 1, pixel + 1, pixel - 32, pixel + 32},
+                     '{events, events / 2, events / 2 + 3, events / 2 - 2, events / 2 + 1});
+      end else begin
+        pixel_counts('{pixel}, '{events});
+      end
       events += 4;
       send_idle(40);
       offset = made ? made_offsets[(k / 2) % 4] : dark_offsets[(k / 2) % 6];
       plan_meeting(made ? latency : latency - FLOOR_EXIT_CYCLES, offset, slot, raise_at, capture);
       if (slot < 0) begin
-        fail("bench: no strobe slot for a read at the window total load");
+        fail($sformatf("bench: no strobe slot for a read at the %s load", name));
         continue;
       end
 
-      older = window_total_word(tracker.window_total, tracker.window_fit_made);
+      older = fit_word_held(address);
       strobe = frame_word();
       fork
         begin
@@ -876,22 +904,23 @@
         end
         begin
           #(raise_at - $realtime);
-          cfg_access(0, REG_WINDOW_TOTAL, 32'd0, value, status, 1);
+          cfg_access(0, address, 32'd0, value, status, 1);
         end
       join
       if (!fit_by_id.exists(strobe.id)) continue;
 
       entry = fit_by_id[strobe.id];
-      newer = window_total_word(entry.detail.total, entry.detail.report);
+      newer = fit_word(address, entry.detail);
       if (entry.detail.report != made) fail($sformatf("bench: window total %0d, fit made %0d", entry.detail.total, entry.detail.report));
+      if (newer == older) fail($sformatf("bench: %s %h at two loads in a row", name, newer));
       if (status != 0 || (value !== older && value !== newer)) begin
-        fail($sformatf("WINDOW_TOTAL %h read at the load, neither the old %h nor the new %h", value, older, newer));
+        fail($sformatf("%s %h read at the load, neither the old %h nor the new %h", name, value, older, newer));
       end
       if (made) begin
         load = entry.seen_cycle - 1;
         latency = load - strobe_base_cycle(entry.strobe_at);
         if (value !== ((capture <= load) ? older : newer)) begin
-          fail($sformatf("WINDOW_TOTAL %h read %0d cycles after its load, expected %h", value, capture - load,
+          fail($sformatf("%s %h read %0d cycles after its load, expected %h", name, value, capture - load,
                          (capture <= load) ? older : newer));
         end
         met_load |= capture == load;
@@ -900,18 +929,19 @@
         dark_seen.push_back(int'(capture - strobe_base_cycle(entry.strobe_at) - latency + FLOOR_EXIT_CYCLES));
         dark_newer.push_back(value === newer);
       end
-      if (verbose) note($sformatf("window total read %0d cycles from the expected load, made %0d: %h (old %h, new %h)",
+      if (verbose) note($sformatf("%s read %0d cycles from the expected load, made %0d: %h (old %h, new %h)", name,
                                   made ? capture - load : dark_seen[dark_seen.size() - 1], made, value, older, newer));
       check_window_total(made ? "after a fit" : "after a fit below the floor");
+      if (address == REG_FIT_STATUS) check_fit_status(made ? "after a fit" : "after a fit below the floor");
     end
     cfg_write(REG_WINDOW_FLOOR, FLOOR_RESET);
 
-    if (!met_load || !met_next) fail("bench: no read met the load of a window total or the cycle after it");
+    if (!met_load || !met_next) fail($sformatf("bench: no read met the load of %s or the cycle after it", name));
     foreach (dark_seen[i]) begin
       foreach (dark_seen[j]) begin
         if (dark_seen[i] < dark_seen[j] && dark_newer[i] && !dark_newer[j]) begin
-          fail($sformatf("WINDOW_TOTAL new %0d cycles from the estimated load but old %0d cycles from it",
-                         dark_seen[i], dark_seen[j]));
+          fail($sformatf("%s new %0d cycles from the estimated load but old %0d cycles from it",
+                         name, dark_seen[i], dark_seen[j]));
         end
       end
     end
@@ -1043,7 +1073,7 @@
     empty_frames(4);
     offgrid_probe(57, 15);
 
-    window_total_meetings(6);
+    load_meetings(REG_WINDOW_TOTAL, 6);
 
     drain(20);
     check_counters(1);
@@ -1111,7 +1141,7 @@
   task automatic expect_register_resets(string what);
     read_lanes();
     for (int a = 1; a < 8'h1F; a++) begin
-      if (a >= 6 && a < 8 || a >= 8'h0D && a < 8'h10) continue;
+      if (a >= 8'h0D && a < 8'h10) continue;
       expect_register(a, expected_reset(a), what);
     end
   endtask
@@ -1226,6 +1256,7 @@
     expect_register(REG_WEIGHT_THRESHOLD + 3, threshold_reset(3), what);
     expect_register(REG_CENTER, {5'd0, 11'd992, 5'd0, 11'd992}, what);
     expect_register(REG_WINDOW_TOTAL, 32'd0, what);
+    expect_register(REG_FIT_STATUS, 32'd0, what);
     expect_register(REG_FRAMES, 0, what);
     expect_register(REG_SYMBOL_DISCARDS, 0, what);
   endtask
@@ -1626,6 +1657,7 @@
     logic [31:0] value;
     logic [31:0] shadow [256];
     logic [31:0] counters [5];
+    logic [31:0] control_patterns [4] = '{32'hFFFF_FF5A, 32'h0000_00A5, 32'h0000_0F00, 32'h0000_00F0};
     word_item first;
     word_item second;
     word_item item;
@@ -1666,6 +1698,12 @@
         fail($sformatf("read-only or reserved %02h changed by a write: %h", a, value));
       end
     end
+
+    // CONTROL holds hist_shift and lane_off, and nothing above them
+    foreach (control_patterns[i]) begin
+      cfg_access(1, REG_CONTROL, control_patterns[i], value, status);
+      expect_register(REG_CONTROL, control_patterns[i] & 32'h0000_00FF, "read back");
+    end
     for (int a = 0; a < 256; a++) begin
       if (register_write_mask(a) != 0) cfg_write(a, expected_reset(a));
     end
@@ -1696,6 +1734,14 @@
     cfg_access(1, REG_WINDOW_TOTAL, ~window_total_word(tracker.window_total, tracker.window_fit_made), value, status);
     check_window_total("after a write");
 
+    // so do FIT_STATUS and the unlisted 0x07
+    if (tracker.fit_status == 0) fail("bench: no fit status before the write to FIT_STATUS");
+    check_fit_status("after the last fit");
+    cfg_access(1, REG_FIT_STATUS, ~tracker.fit_status, value, status);
+    check_fit_status("after a write");
+    cfg_access(1, REG_UNLISTED, 32'hFFFF_FFFF, value, status);
+    expect_register(REG_UNLISTED, 32'd0, "after a write of ones");
+
     // a write clears only its own counter
     frames_base = tracker.frames;
     for (int k = 0; k < 5; k++) begin
@@ -1740,6 +1786,300 @@
   endtask
 
   // ===========================================================================
+  //  lane_off: front-end lanes taken out of service
+  // ===========================================================================
+
+  // Stuck events on four pixels three to four pixels from the centre, one
+  // bank and one slot each. The spot seldom reaches them, so a frame's
+  // count stays under 255 and the window total shows every event.
+  function automatic void stick_lanes(logic [3:0] lanes);
+    int x;
+    int y;
+    x = clamp_int(((tracker.center_x + 32) >> 6) + 3, 0, 30);
+    y = clamp_int(((tracker.center_y + 32) >> 6) + 3, 0, 30);
+    for (int lane = 0; lane < 4; lane++) begin
+      stuck_pixel[lane] = pixel_of(x + (lane & 1), y + (lane >> 1));
+      stuck_slot[lane] = 1 + 3 * lane;
+    end
+    stuck_lanes = lanes;
+  endfunction
+
+  // CONTROL written with no word on the way, so that no word meets it
+  task automatic lane_off_idle(logic [3:0] lanes);
+    send_idle(8);
+    cfg_write(REG_CONTROL, {24'd0, lanes, 4'd0});
+    expect_register(REG_CONTROL, {24'd0, lanes, 4'd0}, "after a lane_off write");
+  endtask
+
+  // A frame in which CONTROL is written in mid-symbol while words arrive:
+  // no strobe within 300 ns before the request, and none due until well
+  // after the acknowledge. Every lane that changes is stuck through the
+  // window, so the metrics of the symbol tell the switch word, and the
+  // window total after the frame shows the map's.
+  task automatic switch_frame(logic [3:0] lanes, logic [3:0] stuck, profile spot, profile pause, profile tail);
+    bit done;
+    place_spot(2.0, 11.0, 20.0);
+    run_words(100, spot);
+    stick_lanes(stuck);
+    run_words(40, spot);
+    while ($realtime - last_symbol_at < 300.0 || symbol_left < 2 || queued_symbol()) send(make_word(spot));
+    if (symbol_left < 45) symbol_left = 45;
+    done = 0;
+    fork
+      begin
+        cfg_write(REG_CONTROL, {24'd0, lanes, 4'd0});
+        expect_register(REG_CONTROL, {24'd0, lanes, 4'd0}, "after a lane_off write in traffic");
+        done = 1;
+      end
+      while (!done) send(make_word(spot));
+    join
+    run_words(100, spot);
+    stuck_lanes = 4'd0;
+    run_words(100, spot);
+    frame_boundary(spot, pause, tail, 48);
+    check_window_total("after a lane_off write in traffic");
+  endtask
+
+  task automatic run_lane_off();
+    profile early;
+    profile spot;
+    profile pause;
+    profile tail;
+    profile burst;
+    logic [31:0] value;
+    longint upper_before;
+    longint allowed;
+    logic [3:0] lanes;
+    int status;
+    int switched;
+    logic [3:0] switch_lanes [5] = '{4'b0010, 4'b1000, 4'b0101, 4'b1111, 4'b0000};
+    logic [3:0] switch_stuck [5] = '{4'b1010, 4'b1010, 4'b1101, 4'b1010, 4'b1111};
+
+    early = new(1, 4, 80, 0, SLOT_ANY, 1);
+    spot = new(1, 4, 90, 65, SLOT_ANY, 0);
+    pause = new(1, 4, 50, 0, SLOT_NO_DATA, 1);
+    tail = new(1, 1, 100, 0, SLOT_ANY, 1);
+    burst = new(4, 4, 100, 0, SLOT_NO_DATA, 1);
+    burst.full_banks = 1;
+    symbol_min = 40;
+    symbol_max = 60;
+    startup(1100, early);
+    cfg_write(REG_FILTER_GAIN, 16);
+    spot_frames(2, spot, pause, tail);
+
+    // A stuck lane on the centre pixel floods the map and its slot while it
+    // is on, and is silent through the next frame once it is out of
+    // service. Its symbols are long enough for the metric to saturate. A
+    // lane in service stops before the pause, whose words may be discarded.
+    symbol_min = 150;
+    symbol_max = 150;
+    raw_beats.delete();
+    keep_raw_beats = 1;
+    for (int frame = 0; frame < 2; frame++) begin
+      stick_lanes(4'b0100);
+      stuck_pixel[2] = pixel_of((tracker.center_x + 32) >> 6, (tracker.center_y + 32) >> 6);
+      run_words(400, spot);
+      if (frame == 0) stuck_lanes = 4'd0;
+      frame_boundary(spot, pause, tail, 48);
+      stuck_lanes = 4'd0;
+      if (frame > 0) continue;
+      if (tracker.history[tracker.frame_slot][stuck_pixel[2]] != HISTORY_MAX) fail("bench: the stuck lane did not flood its pixel");
+      if (!(raw_beats.or() with (item.data[11*stuck_slot[2] +: 11] == METRIC_MAX))) begin
+        fail("bench: the stuck lane did not saturate its slot");
+      end
+      keep_raw_beats = 0;
+      lane_off_idle(4'b0100);
+    end
+    symbol_min = 40;
+    symbol_max = 60;
+
+    // each lane alone out of service
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_off_idle(4'b0001 << lane);
+      spot_frames(1, spot, pause, tail);
+    end
+
+    // Full-rate words through a roll, first with every lane out of service,
+    // then with lane 0 alone in it: only events of lanes in service may be
+    // discarded and counted.
+    for (int pass = 0; pass < 2; pass++) begin
+      lanes = (pass == 0) ? 4'b1111 : 4'b1110;
+      lane_off_idle(lanes);
+      while (!model_idle()) @(posedge evt_clk);
+      cfg_write(REG_UPDATE_DISCARDS, 32'd0);
+      upper_before = discard_upper;
+      run_words(300, spot);
+      frame_boundary(burst, burst, burst, 48);
+      send_idle(4);
+      while (!model_idle()) @(posedge evt_clk);
+      allowed = discard_upper - upper_before;
+      cfg_read(REG_UPDATE_DISCARDS, value);
+      note($sformatf("lane_off %4b through a roll: %0d update discards of at most %0d", lanes, value, allowed));
+      if (value > allowed) begin
+        fail($sformatf("UPDATE_DISCARDS %0d with lane_off %4b, whose lanes in service brought %0d events that may be discarded",
+                       value, lanes, allowed));
+      end
+      if (pass == 1 && value == 0) fail("bench: no update discards with lane 0 alone in service");
+      expect_register(REG_FIFO_DROPS, 32'd0, "after a roll with lanes out of service");
+    end
+
+    // Lane 0 out of service carries the other parity, stuck beside lane 1,
+    // so the lowest valid lane of every word is lane 0 and the lowest that is
+    // on gives the parity.
+    lane_off_idle(4'b0001);
+    flipped_lanes = 4'b0001;
+    for (int frame = 0; frame < 2; frame++) begin
+      stick_lanes(4'b0011);
+      place_spot(2.0, 11.0, 20.0);
+      run_words(300, spot);
+      stuck_lanes = 4'b0001;
+      frame_boundary(spot, pause, tail, 48);
+    end
+    stuck_lanes = 4'd0;
+    run_words(20, spot);
+    flipped_lanes = 4'd0;
+
+    // lane_off written in mid-frame and mid-symbol: one lane out, one out
+    // and one back in one write, three more, all out, all back
+    lane_off_idle(4'b0000);
+    foreach (switch_lanes[i]) switch_frame(switch_lanes[i], switch_stuck[i], spot, pause, tail);
+
+    // lane_off is reset with the core
+    lane_off_idle(4'b1011);
+    run_words(200, spot);
+    send_idle(40);
+    drain(30);
+    pulse_reset(RESET_CORE, 200.0);
+    cfg_access(0, REG_CONTROL, 32'd0, value, status, 1);
+    if (status != 0 || value !== 32'd0) fail($sformatf("first access after core reset: CONTROL %h", value));
+    #(CORE_ZONE_POST + 20.0);
+    run_cycles(1100, early);
+    expect_register(REG_CONTROL, 32'd0, "after a core reset");
+    cfg_write(REG_FILTER_GAIN, 16);
+    spot_frames(2, spot, pause, tail);
+
+    drain(30);
+    check_counters(1);
+    check_center();
+    check_fit_status("after the last fit");
+
+    // the stimulus must have reached every case
+    switched = 0;
+    foreach (lane_switches[i]) begin
+      if (lane_switches[i].words == 0) continue;
+      note(lane_switches[i].image());
+      switched++;
+      if (lane_switches[i].choices() != 1) fail($sformatf("bench: no single switch word for %s", lane_switches[i].image()));
+    end
+    note($sformatf("lane_off cases: events dropped on lanes 0 to 3: %0d %0d %0d %0d, writes %0d, in traffic %0d",
+                   lane_dropped[0], lane_dropped[1], lane_dropped[2], lane_dropped[3], lane_switches.size(), switched));
+    if (switched < 5 || lane_dropped[0] == 0 || lane_dropped[1] == 0 || lane_dropped[2] == 0 || lane_dropped[3] == 0) begin
+      fail("bench: lane_off stimulus missed a case");
+    end
+  endtask
+
+  // ===========================================================================
+  //  fit_status: flags of the last fit
+  // ===========================================================================
+
+  int fit_status_seen [8];
+
+  // Counts at window offsets (10 iy + ix, -1 for none) in one frame, whose
+  // status must be the planned one.
+  task automatic status_frame(int offsets [5], int counts [5], logic [2:0] planned, string what);
+    int ox;
+    int oy;
+    int pixels [$];
+    int events [$];
+    ox = window_origin(tracker.center_x);
+    oy = window_origin(tracker.center_y);
+    foreach (offsets[i]) begin
+      if (offsets[i] < 0) continue;
+      pixels.push_back(pixel_of(ox + offsets[i] % 10, oy + offsets[i] / 10));
+      events.push_back(counts[i]);
+    end
+    pixel_counts(pixels, events);
+    frame_and_wait();
+    if (tracker.fit_status[2:0] != planned) begin
+      fail($sformatf("bench: fit status %03b %s, planned %03b", tracker.fit_status[2:0], what, planned));
+    end
+    check_fit_status(what);
+    fit_status_seen[tracker.fit_status[2:0]]++;
+  endtask
+
+  // empty frames until the window holds nothing
+  task automatic status_empty_frames(int frames);
+    repeat (frames) begin
+      frame_and_wait();
+      check_fit_status("after an empty frame");
+      fit_status_seen[tracker.fit_status[2:0]]++;
+    end
+  endtask
+
+  task automatic run_fit_status();
+    logic [31:0] value;
+    int status;
+
+    // a peak inside the window with neighbours on both axes, the same under a
+    // raised floor, the peak on the window edge in x, in y, in a corner, a
+    // zero neighbour in x, flat points in y, one pixel
+    int points [8][5] = '{'{44, 43, 45, 34, 54}, '{44, 43, 45, 34, 54}, '{40, 41, 30, 50, -1}, '{4, 14, 3, 5, -1},
+                          '{0, 1, 10, -1, -1}, '{44, 45, 34, 54, -1}, '{44, 34, 54, 43, 45}, '{44, -1, -1, -1, -1}};
+    int counts [8][5] = '{'{60, 20, 25, 22, 28}, '{60, 20, 25, 22, 28}, '{60, 30, 20, 25, 0}, '{60, 30, 20, 25, 0},
+                          '{60, 30, 25, 0, 0}, '{60, 30, 20, 25, 0}, '{61, 60, 60, 20, 25}, '{90, 0, 0, 0, 0}};
+    logic [2:0] planned [8] = '{3'b111, 3'b000, 3'b101, 3'b011, 3'b001, 3'b101, 3'b011, 3'b001};
+    string cases [8] = '{"after a Gaussian fit on both axes", "after a fit below the floor",
+                         "with the peak on the window edge in x", "with the peak on the window edge in y",
+                         "with the peak in a window corner", "with a zero neighbour in x", "with flat points in y",
+                         "after a single pixel"};
+
+    symbols_enabled = 0;
+    foreach (fit_status_seen[i]) fit_status_seen[i] = 0;
+    startup(1100, null);
+    expect_register(REG_ID, 32'h5043_0304, "of release 1.4 at LANES = 4");
+    check_fit_status("after reset");
+    expect_register(REG_UNLISTED, 32'd0, "after reset");
+
+    for (int c = 0; c < 8; c++) begin
+      if (c < 2) cfg_write(REG_FILTER_GAIN, 16);
+      if (c == 1 || c == 2) cfg_write(REG_WINDOW_FLOOR, (c == 1) ? 100000 : FLOOR_RESET);
+      if (c >= 2) status_empty_frames(4);
+      status_frame(points[c], counts[c], planned[c], cases[c]);
+      if (c > 0) continue;
+
+      // FIT_STATUS and 0x07 ignore writes
+      cfg_access(1, REG_FIT_STATUS, ~tracker.fit_status, value, status);
+      check_fit_status("after a write");
+      cfg_access(1, REG_UNLISTED, 32'hFFFF_FFFF, value, status);
+      expect_register(REG_UNLISTED, 32'd0, "after a write of ones");
+
+      // the flags are reset with the core
+      pulse_reset(RESET_CORE, 200.0);
+      cfg_access(0, REG_FIT_STATUS, 32'd0, value, status, 1);
+      if (status != 0 || value !== 32'd0) fail($sformatf("first access after core reset: FIT_STATUS %h", value));
+      wait_core(1100);
+      check_fit_status("after a core reset");
+      check_window_total("after a core reset");
+    end
+    status_empty_frames(4);
+
+    // reads at the load
+    load_meetings(REG_FIT_STATUS, 6);
+
+    drain(20);
+    check_counters(1);
+    check_center();
+
+    // the stimulus must have reached every case
+    note($sformatf("fit status cases: 000 %0d, 001 %0d, 011 %0d, 101 %0d, 111 %0d",
+                   fit_status_seen[0], fit_status_seen[1], fit_status_seen[3], fit_status_seen[5], fit_status_seen[7]));
+    if (fit_status_seen[0] == 0 || fit_status_seen[1] == 0 || fit_status_seen[3] == 0 || fit_status_seen[5] == 0 ||
+        fit_status_seen[7] == 0) begin
+      fail("bench: fit status stimulus missed a case");
+    end
+  endtask
+
+  // ===========================================================================
   //  shift: scan ports in both modes, then all resets from the shifted state
   // ===========================================================================
 
@@ -1839,7 +2179,11 @@
       "reset_evt":  run_reset_evt();
       "reset_cfg":  run_reset_cfg();
       "reset_all":  run_reset_all();
-      "registers":  run_registers();
+      "registers":  begin
+        run_registers();
+        run_lane_off();
+        run_fit_status();
+      end
       "shift":      run_shift();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
