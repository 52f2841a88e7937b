diff -ruN a/rtl/evt_fifo.sv b/rtl/evt_fifo.sv
--- a/rtl/evt_fifo.sv
+++ b/rtl/evt_fifo.sv
@@ -11,6 +11,7 @@
   input  logic [63:0] evt_data,
   input  logic        evt_frame,
   input  logic        evt_symbol,
+  input  logic [3:0]  lane_off,
   output logic        word_valid,
   output logic [3:0]  word_event_valid,
   output logic [63:0] word_data,
@@ -199,7 +200,7 @@
     end else begin
       word_valid <= read_en;
       if (read_en) begin
-        word_event_valid <= read_word.event_valid;
+        word_event_valid <= read_word.event_valid & ~lane_off;
         word_data        <= read_word.data;
         word_frame       <= read_word.frame;
         word_symbol      <= read_word.symbol;
diff -ruN a/rtl/pcr.sv b/rtl/pcr.sv
--- a/rtl/pcr.sv
+++ b/rtl/pcr.sv
@@ -102,6 +102,7 @@
   // ---------------------------------------------------------------------------
 
   logic [3:0]        hist_shift;
+  logic [3:0]        lane_off;
   logic [4:0]        filter_gain;
   logic [16:0]       window_floor;
   logic [14:0][15:0] weight_threshold;
@@ -126,6 +127,7 @@
     .evt_data         (evt_data),
     .evt_frame        (evt_frame),
     .evt_symbol       (evt_symbol),
+    .lane_off         (lane_off),
     .word_valid       (word_valid),
     .word_event_valid (word_event_valid),
     .word_data        (word_data),
@@ -332,6 +334,8 @@
   logic        fit_done;
   logic        fit_made;
   logic [16:0] fit_total;
+  logic        fit_x_gauss;
+  logic        fit_y_gauss;
 
   spot_fit u_spot_fit (
     .clk          (fit_clk),
@@ -350,7 +354,9 @@
     .report_valid (report_valid),
     .fit_done     (fit_done),
     .fit_made     (fit_made),
-    .fit_total    (fit_total)
+    .fit_total    (fit_total),
+    .fit_x_gauss  (fit_x_gauss),
+    .fit_y_gauss  (fit_y_gauss)
   );
 
   assign tracker_busy = roll_busy | window_busy | fit_busy;
@@ -491,7 +497,10 @@
     .fit_done         (fit_done),
     .fit_made         (fit_made),
     .fit_total        (fit_total),
+    .fit_x_gauss      (fit_x_gauss),
+    .fit_y_gauss      (fit_y_gauss),
     .hist_shift       (hist_shift),
+    .lane_off         (lane_off),
     .filter_gain      (filter_gain),
     .window_floor     (window_floor),
     .weight_threshold (weight_threshold)
diff -ruN a/rtl/pcr_regs.sv b/rtl/pcr_regs.sv
--- a/rtl/pcr_regs.sv
+++ b/rtl/pcr_regs.sv
@@ -23,7 +23,10 @@
   input  logic              fit_done,
   input  logic              fit_made,
   input  logic [16:0]       fit_total,
+  input  logic              fit_x_gauss,
+  input  logic              fit_y_gauss,
   output logic [3:0]        hist_shift,
+  output logic [3:0]        lane_off,
   output logic [4:0]        filter_gain,
   output logic [16:0]       window_floor,
   output logic [14:0][15:0] weight_threshold
@@ -39,6 +42,7 @@
   localparam logic [7:0] ADDR_WINDOW_FLOOR    = 8'h03;
   localparam logic [7:0] ADDR_CENTER          = 8'h04;
   localparam logic [7:0] ADDR_WINDOW_TOTAL    = 8'h05;
+  localparam logic [7:0] ADDR_FIT_STATUS      = 8'h06;
   localparam logic [7:0] ADDR_FIFO_DROPS      = 8'h08;
   localparam logic [7:0] ADDR_UPDATE_DISCARDS = 8'h09;
   localparam logic [7:0] ADDR_FRAME_OVERRUNS  = 8'h0A;
@@ -58,7 +62,9 @@
   // can change it by moving one connection per bit.
   logic [7:0] id_version;
 
-  pcr_version u_version (
+  pcr_version #(
+    .VALUE (8'h03)
+  ) u_version (
     .version (id_version)
   );
 
@@ -71,11 +77,13 @@
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       hist_shift   <= 4'd0;
+      lane_off     <= 4'd0;
       filter_gain  <= 5'd8;
       window_floor <= 17'd64;
     end else begin
       if (reg_addr == ADDR_CONTROL) begin
         hist_shift <= reg_wdata[3:0];
+        lane_off   <= reg_wdata[7:4];
       end
       if (reg_addr == ADDR_FILTER_GAIN) begin
         filter_gain <= reg_wdata[4:0];
@@ -166,29 +174,53 @@
   end
 
   // ---------------------------------------------------------------------------
+  //  Fit status of the last fit, clk
+  // ---------------------------------------------------------------------------
+
+  logic [2:0] fit_status;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fit_status <= '0;
+    end else if (fit_done) begin
+      fit_status <= {fit_y_gauss & fit_made, fit_x_gauss & fit_made, fit_made};
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   //  Read data
   // ---------------------------------------------------------------------------
 
+  logic [31:0] read_released;
+  logic [31:0] lane_off_read;
+  logic [31:0] fit_status_read;
+
   always_comb begin
-    reg_rdata = '0;
+    read_released = '0;
     case (reg_addr)
-      ADDR_ID:              reg_rdata = {ID_DEVICE, id_version, 8'(LANES)};
-      ADDR_CONTROL:         reg_rdata[3:0] = hist_shift;
-      ADDR_FILTER_GAIN:     reg_rdata[4:0] = filter_gain;
-      ADDR_WINDOW_FLOOR:    reg_rdata[16:0] = window_floor;
-      ADDR_CENTER:          reg_rdata = {5'd0, center_y, 5'd0, center_x};
-      ADDR_WINDOW_TOTAL:    reg_rdata = {window_fit_made, 14'd0, window_total};
-      ADDR_FIFO_DROPS:      reg_rdata = counter[0];
-      ADDR_UPDATE_DISCARDS: reg_rdata = counter[1];
-      ADDR_FRAME_OVERRUNS:  reg_rdata = counter[2];
-      ADDR_SYMBOL_DISCARDS: reg_rdata = counter[3];
-      ADDR_FRAMES:          reg_rdata = counter[4];
+      ADDR_ID:              read_released = {ID_DEVICE, id_version, 8'(LANES)};
+      ADDR_CONTROL:         read_released[3:0] = hist_shift;
+      ADDR_FILTER_GAIN:     read_released[4:0] = filter_gain;
+      ADDR_WINDOW_FLOOR:    read_released[16:0] = window_floor;
+      ADDR_CENTER:          read_released = {5'd0, center_y, 5'd0, center_x};
+      ADDR_WINDOW_TOTAL:    read_released = {window_fit_made, 14'd0, window_total};
+      ADDR_FIFO_DROPS:      read_released = counter[0];
+      ADDR_UPDATE_DISCARDS: read_released = counter[1];
+      ADDR_FRAME_OVERRUNS:  read_released = counter[2];
+      ADDR_SYMBOL_DISCARDS: read_released = counter[3];
+      ADDR_FRAMES:          read_released = counter[4];
       default: begin
         if (reg_addr >= ADDR_THRESHOLD && reg_addr < ADDR_THRESHOLD + 8'd15) begin
-          reg_rdata[15:0] = weight_threshold[reg_addr[3:0]];
+          read_released[15:0] = weight_threshold[reg_addr[3:0]];
         end
       end
     endcase
   end
 
+  // Fields of release 1.4 are ORed onto the released read data, so that
+  // the read multiplexer of release 1.3 stays as it is.
+  assign lane_off_read   = (reg_addr == ADDR_CONTROL) ? {24'd0, lane_off, 4'd0} : '0;
+  assign fit_status_read = (reg_addr == ADDR_FIT_STATUS) ? {29'd0, fit_status} : '0;
+  assign reg_rdata       = read_released | lane_off_read | fit_status_read;
+
 endmodule
diff -ruN a/rtl/spot_fit.sv b/rtl/spot_fit.sv
--- a/rtl/spot_fit.sv
+++ b/rtl/spot_fit.sv
@@ -19,7 +19,9 @@
   output logic                 report_valid,
   output logic                 fit_done,
   output logic                 fit_made,
-  output logic [16:0]          fit_total
+  output logic [16:0]          fit_total,
+  output logic                 fit_x_gauss,
+  output logic                 fit_y_gauss
 );
 
   // ---------------------------------------------------------------------------
@@ -340,6 +342,10 @@
     gauss_y <= gauss_prepare(point_log[1], point_log[3], point_log[0], peak_y);
   end
 
+  // the choices hold from the last pick until the next fit's picks
+  assign fit_x_gauss = gauss_x.use_fit;
+  assign fit_y_gauss = gauss_y.use_fit;
+
   // ---------------------------------------------------------------------------
   //  Divisions
   // ---------------------------------------------------------------------------
