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

# The repair does not measure its own last reroute, which can take a net
# round a memory past a limit. The extracted routes are held to a slew limit
# 5% inside the constraints', since the sign-off's extraction reads a little
# more, and the repair runs again while a pin breaks it or a load limit. The
# stage stops if the third repair leaves one.
set_max_transition $::env(ROUTED_SLEW_LIMIT) [current_design]
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
  set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "routed limits after repair round $round: $over pins over"
  if {$over == 0} {
    break
  }
  if {$round > 3} {
    error "routed limits: $over pins over after [expr {$round - 1}] further repairs"
  }
  repair_routed $::env(HOLD_MARGIN) $::env(LIMIT_MARGIN) $::env(EXTRACTION_RULES) $bottom $top
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

save_stage 15_final
write_verilog $flow_dir/15_final.v
