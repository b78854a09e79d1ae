source flow/common.tcl
open_tree_stage 14_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

save_stage 15_final
write_verilog $flow_dir/15_final.v
