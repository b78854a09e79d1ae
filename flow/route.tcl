source flow/common.tcl
open_tree_stage 13_global_route

set_routing_layers -signal $::env(SIGNAL_LAYER_RANGE) -clock $::env(SIGNAL_LAYER_RANGE)
pad_cells
read_guides $flow_dir/13_global_route.guide
lassign [split $::env(SIGNAL_LAYER_RANGE) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/antenna_route.rpt

# router markers left, from its own report
set file [open $flow_dir/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set report [open $flow_dir/reports/14_route.drc.rpt w]
puts $report "router markers left: $markers"
close $report

save_stage 14_route
