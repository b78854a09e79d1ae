source flow/common.tcl
open_stage 3_pins
source $flow_dir/floorplan_data.tcl

# pin buffers
# Each PLL output and the register-bus clock drive one clkbuf_16 right below
# their pins, which carries the long wire down to the root.
set block [ord::get_db_block]
foreach port {clk_v clk_a aclk} {
  set pin [$block findBTerm $port]
  set box [$pin getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]]}]
  set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 15.0}]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -buffer_name ${port}_pin_buffer -net_name ${port}_pin_net -location [list $x $y]]
  place_on_row [get_full_name $buffer] $x $y
}

# Core root: the test mux, which drives the core tree, sits where the
# floorplan puts the root, with the rate mux west of it and the bus test mux
# east of it, so that the aclk tree starts where the core tree does.
lassign $core_root x y
place_on_row u_core_test_mux/u_mux $x $y
place_on_row u_core_mux/u_out [expr {$x - 6.0}] $y
place_on_row u_bus_test_mux/u_mux [expr {$x + 6.0}] $y

# sample root: divider output, sample mux and its test mux in the west column
lassign $sample_root x y
place_on_row u_smp_mux/u_out $x $y
place_on_row u_smp_test_mux/u_mux [expr {$x + 6.0}] $y
place_on_row u_afe_div4/u_out [expr {$x - 6.0}] $y

save_stage 4_clock_roots
