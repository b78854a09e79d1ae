--- a/rtl/rotation_engine.sv
+++ b/rtl/rotation_engine.sv
@@ -466,6 +466,18 @@
   end
 `endif
 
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
+
   assign pipeline_empty = !(|stage_valid_q) && (write_request_q == '0);
 
   assign queue_ready = count_q != '0;
