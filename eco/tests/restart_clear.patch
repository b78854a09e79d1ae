--- a/rtl/rotation_engine.sv
+++ b/rtl/rotation_engine.sv
@@ -276,7 +276,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       angle_valid_q <= 1'b0;
-    end else if (stop) begin
+    end else if (restart) begin
       angle_valid_q <= 1'b0;
     end else begin
       angle_valid_q <= stage_valid_q[2];
@@ -300,7 +300,7 @@
     .rst_n(rst_n),
     .stage_clk(stage_clk[TWIDDLE_GROUP +: TWIDDLE_GROUPS]),
     .stage_enable(stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]),
-    .flush(stop),
+    .flush(restart),
     .in_valid(angle_valid_q),
     .angle(angle_q),
     .out_valid(twiddle_valid),
