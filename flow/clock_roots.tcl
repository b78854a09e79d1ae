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

# Core and bus roots: the rate mux and the two test muxes sit right below the
# clock pins, so that each pin buffer drives a short wire with a sharp edge
# into its mux. The clock trunk starts beside the test muxes.
set block [ord::get_db_block]
set xs {}
foreach port {clk_v clk_a} {
  set box [[$block findBTerm $port] getBBox]
  lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set x [expr {[tcl::mathop::+ {*}$xs] / 2.0}]
set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 30.0}]
place_on_row u_core_mux/u_out $x $y
place_on_row u_core_test_mux/u_mux [expr {$x + 6.0}] $y
place_on_row u_bus_test_mux/u_mux [expr {$x + 12.0}] $y

# sample root: divider output, sample mux and its test mux in the west column
lassign $sample_root x y
place_on_row u_smp_mux/u_out $x $y
place_on_row u_smp_test_mux/u_mux [expr {$x + 6.0}] $y
place_on_row u_afe_div4/u_out [expr {$x - 6.0}] $y

save_stage 4_clock_roots
