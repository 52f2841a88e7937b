diff -ruN a/rtl/pcr.sv b/rtl/pcr.sv
--- a/rtl/pcr.sv
+++ b/rtl/pcr.sv
@@ -329,6 +329,10 @@
     .gated_clk (fit_clk)
   );
 
+  logic        fit_done;
+  logic        fit_made;
+  logic [16:0] fit_total;
+
   spot_fit u_spot_fit (
     .clk          (fit_clk),
     .clk_free     (core_clk_root),
@@ -343,7 +347,10 @@
     .busy         (fit_busy),
     .center_x     (center_x),
     .center_y     (center_y),
-    .report_valid (report_valid)
+    .report_valid (report_valid),
+    .fit_done     (fit_done),
+    .fit_made     (fit_made),
+    .fit_total    (fit_total)
   );
 
   assign tracker_busy = roll_busy | window_busy | fit_busy;
@@ -481,6 +488,9 @@
     .frame_done       (frame_done),
     .center_x         (center_x),
     .center_y         (center_y),
+    .fit_done         (fit_done),
+    .fit_made         (fit_made),
+    .fit_total        (fit_total),
     .hist_shift       (hist_shift),
     .filter_gain      (filter_gain),
     .window_floor     (window_floor),
diff -ruN a/rtl/pcr_regs.sv b/rtl/pcr_regs.sv
--- a/rtl/pcr_regs.sv
+++ b/rtl/pcr_regs.sv
@@ -20,6 +20,9 @@
   input  logic              frame_done,
   input  logic [10:0]       center_x,
   input  logic [10:0]       center_y,
+  input  logic              fit_done,
+  input  logic              fit_made,
+  input  logic [16:0]       fit_total,
   output logic [3:0]        hist_shift,
   output logic [4:0]        filter_gain,
   output logic [16:0]       window_floor,
@@ -35,6 +38,7 @@
   localparam logic [7:0] ADDR_FILTER_GAIN     = 8'h02;
   localparam logic [7:0] ADDR_WINDOW_FLOOR    = 8'h03;
   localparam logic [7:0] ADDR_CENTER          = 8'h04;
+  localparam logic [7:0] ADDR_WINDOW_TOTAL    = 8'h05;
   localparam logic [7:0] ADDR_FIFO_DROPS      = 8'h08;
   localparam logic [7:0] ADDR_UPDATE_DISCARDS = 8'h09;
   localparam logic [7:0] ADDR_FRAME_OVERRUNS  = 8'h0A;
@@ -42,7 +46,7 @@
   localparam logic [7:0] ADDR_FRAMES          = 8'h0C;
   localparam logic [7:0] ADDR_THRESHOLD       = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h02, 8'(LANES)};
 
   localparam int COUNTERS = 5;
 
@@ -133,6 +137,23 @@
   end
 
   // ---------------------------------------------------------------------------
+  //  Window total of the last fit, clk
+  // ---------------------------------------------------------------------------
+
+  logic [16:0] window_total;
+  logic        window_fit_made;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_total    <= '0;
+      window_fit_made <= 1'b0;
+    end else if (fit_done) begin
+      window_total    <= fit_total;
+      window_fit_made <= fit_made;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   //  Read data
   // ---------------------------------------------------------------------------
 
@@ -144,6 +165,7 @@
       ADDR_FILTER_GAIN:     reg_rdata[4:0] = filter_gain;
       ADDR_WINDOW_FLOOR:    reg_rdata[16:0] = window_floor;
       ADDR_CENTER:          reg_rdata = {5'd0, center_y, 5'd0, center_x};
+      ADDR_WINDOW_TOTAL:    reg_rdata = {window_fit_made, 14'd0, window_total};
       ADDR_FIFO_DROPS:      reg_rdata = counter[0];
       ADDR_UPDATE_DISCARDS: reg_rdata = counter[1];
       ADDR_FRAME_OVERRUNS:  reg_rdata = counter[2];
diff -ruN a/rtl/spot_fit.sv b/rtl/spot_fit.sv
--- a/rtl/spot_fit.sv
+++ b/rtl/spot_fit.sv
@@ -16,7 +16,10 @@
   output logic                 busy,
   output logic [10:0]          center_x,
   output logic [10:0]          center_y,
-  output logic                 report_valid
+  output logic                 report_valid,
+  output logic                 fit_done,
+  output logic                 fit_made,
+  output logic [16:0]          fit_total
 );
 
   // ---------------------------------------------------------------------------
@@ -140,6 +143,11 @@
   assign clk_en = active;
   assign busy   = active;
 
+  // the total is final from the floor step until the next fit clears it
+  assign fit_done  = active & finish;
+  assign fit_made  = step == STEP_LAST;
+  assign fit_total = total;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step <= '0;
