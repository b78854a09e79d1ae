source flow/common.tcl
open_tree_stage 14_route constraints/shift.sdc

# routed repair
# In shift the port budgets count from the scan_clk tree's mean arrival, which
# the detailed routes move, and the converter strobe's own short tree then
# leaves its output a hold miss. The last misses are mended on the extracted
# routes before fill; vdsl and adsl hold keep over 0.1 ns on the same routes.
# The smallest buffers are left out, because a hold buffer at the head of a
# long wire broke its load limit under the sign-off's maximum-RC extraction.
lassign [split $::env(SIGNAL_LAYER_RANGE) -] bottom top
pad_cells
set_dont_use $::env(ROUTED_DONT_USE)
repair_routed $::env(HOLD_MARGIN) $::env(LIMIT_MARGIN) $::env(EXTRACTION_RULES) $bottom $top

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

save_stage 15_final
write_verilog $flow_dir/15_final.v
