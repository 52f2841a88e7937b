diff -ruN a/rtl/pcr_regs.sv b/rtl/pcr_regs.sv
--- a/rtl/pcr_regs.sv
+++ b/rtl/pcr_regs.sv
@@ -63,7 +63,7 @@
   logic [7:0] id_version;
 
   pcr_version #(
-    .VALUE (8'h03)
+    .VALUE (8'h04)
   ) u_version (
     .version (id_version)
   );
diff -ruN a/rtl/spot_fit.sv b/rtl/spot_fit.sv
--- a/rtl/spot_fit.sv
+++ b/rtl/spot_fit.sv
@@ -450,6 +450,7 @@
   // ---------------------------------------------------------------------------
 
   logic [4:0]         gain;
+  logic [4:0]         gain_held;
   logic [10:0]        center_old;
   logic signed [13:0] filter_difference;
   logic signed [19:0] filter_product;
@@ -471,6 +472,15 @@
     end
   end
 
+  // The gain is taken once, in the step before the x product, and both
+  // products use that copy, so a FILTER_GAIN write served between them
+  // cannot filter x and y with different gains.
+  always_ff @(posedge clk) begin
+    if (step == STEP_FILTER_X) begin
+      gain_held <= gain;
+    end
+  end
+
   // x then y through one difference, product and clamp
   always_ff @(posedge clk) begin
     if (step == STEP_FILTER_Y) begin
@@ -478,7 +488,7 @@
     end else begin
       filter_difference <= signed'({1'b0, measured_x}) - signed'({3'b000, center_x});
     end
-    filter_product <= 20'(filter_difference) * signed'(20'(gain));
+    filter_product <= 20'(filter_difference) * signed'(20'(gain_held));
     if (step == STEP_HOLD_X) begin
       filtered_x <= filtered;
     end
