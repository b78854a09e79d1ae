# scan lockups
# Where a chain passes to another domain, a lockup latch on the launching
# clock feeds the next register's scan input, which scan_en keeps out of that
# register in the functional modes. Such paths are bounded as crossings. The
# latches exist only once the layout stitches the chains.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
  set_max_delay 10.0 -ignore_clock_latency -from $scan_lockups
  # lockup to the next domain's scan input, no hold relation
  set_false_path -hold -from $scan_lockups
}
