--- a/rtl/rotation_engine.sv
+++ b/rtl/rotation_engine.sv
@@ -270,9 +270,14 @@
 
   assign angle_sum = product_low_q + {product_high_q, 6'd0};
 
+  // A stopped pass clears the angle and twiddle valid bits with the stage valid
+  // bits, since the unit gate closes behind them and would leave each twiddle
+  // stage gate open on a stale bit.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       angle_valid_q <= 1'b0;
+    end else if (stop) begin
+      angle_valid_q <= 1'b0;
     end else begin
       angle_valid_q <= stage_valid_q[2];
     end
@@ -295,6 +300,7 @@
     .rst_n(rst_n),
     .stage_clk(stage_clk[TWIDDLE_GROUP +: TWIDDLE_GROUPS]),
     .stage_enable(stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]),
+    .flush(stop),
     .in_valid(angle_valid_q),
     .angle(angle_q),
     .out_valid(twiddle_valid),
--- a/rtl/twiddle_cordic.sv
+++ b/rtl/twiddle_cordic.sv
@@ -8,6 +8,7 @@
   input  logic               rst_n,
   input  logic [GROUPS-1:0]  stage_clk,
   output logic [GROUPS-1:0]  stage_enable,
+  input  logic               flush,
   input  logic               in_valid,
   input  logic [11:0]        angle,
   output logic               out_valid,
@@ -109,6 +110,8 @@
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           valid_q <= 1'b0;
+        end else if (flush) begin
+          valid_q <= 1'b0;
         end else begin
           valid_q <= valid_in;
         end
@@ -185,6 +188,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_q <= 1'b0;
+    end else if (flush) begin
+      valid_q <= 1'b0;
     end else begin
       valid_q <= valid_last;
     end
