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
@@ -465,6 +471,18 @@
     end
   end
 `endif
+
+  // The unit gate stops clk once active falls, so an assertion on clk never
+  // sees a bit left behind the closed gate. This one has no clock: it is taken
+  // at the end of every time step in which a valid bit or active changes.
+`ifndef SYNTHESIS
+  always_comb begin
+    if (rst_n) begin
+      assert final (active || !(angle_valid_q || (|stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]) || twiddle_valid))
+        else $error("angle or twiddle valid bit set while the unit gate is closed");
+    end
+  end
+`endif
 
   assign pipeline_empty = !(|stage_valid_q) && (write_request_q == '0);
 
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
