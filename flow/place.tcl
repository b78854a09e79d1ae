source flow/common.tcl
open_stage 6_pdn

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# one buffer at every port, then slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# setup repair at the slow corner, under the constraints' derates and uncertainty
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $flow_dir/reports/grid_$net.rpt
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
# without a master stop the flow.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[string match "*Warning*" $messages]} {
  error "constraints leave part of the design untimed"
}

save_stage 7_place
write_verilog $flow_dir/7_place.v
