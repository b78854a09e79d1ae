--- a/flow/place.tcl
+++ b/flow/place.tcl
@@ -3,6 +3,27 @@
 
 # one buffer at every port, then slew, load and fanout
 estimate_parasitics -placement
+
+# Timing-driven global placement buffers some input nets beside their loads,
+# far inside the core, and buffer_ports passes over an input whose only load
+# is a buffer. These buffers are removed first, a chain one round at a time,
+# so that every input gets its buffer at the pin. Clock pin buffers stay.
+set block [ord::get_db_block]
+while 1 {
+  set placer_buffers {}
+  foreach port [all_inputs] {
+    if {[llength [get_property $port clocks]]} continue
+    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
+    if {[llength $loads] != 1} continue
+    set cell [get_cells -of_objects $loads]
+    set inst [$block findInst [get_full_name $cell]]
+    if {[cell_kind $inst] eq "buffer" && ![$inst isDoNotTouch]} {
+      lappend placer_buffers $cell
+    }
+  }
+  if {![llength $placer_buffers]} break
+  remove_buffers $placer_buffers
+}
 buffer_ports -inputs -outputs
 
 # The port buffers are kept, since later repairs would take them out again.
