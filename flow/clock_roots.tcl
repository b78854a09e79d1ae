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

# scan clock
# The pin lies on the north edge with the other clocks, but two of its test
# muxes sit in the west column, some 1.9 mm away. Left to the repair, that
# branch took a chain of small buffers and reached the sample registers 1.5 ns
# after the core's, over the shift mode's port skew limit. A pin buffer serves
# the north muxes, and a second clkbuf_16 with one repeater carries the west
# branch on its own.
set box [[$block findBTerm scan_clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set pin_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 15.0}]
set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net scan_clk -buffer_name scan_clk_pin_buffer \
  -net_name scan_clk_pin_net -location [list $pin_x $pin_y]]
place_on_row [get_full_name $buffer] $pin_x $pin_y

set west_pins {}
set pin_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
foreach pin [get_pins -of_objects $pin_net] {
  if {[string match u_smp_test_mux/* [get_full_name $pin]] || [string match u_afe_test_mux/* [get_full_name $pin]]} {
    lappend west_pins $pin
  }
}
if {[llength $west_pins] != 2} {
  error "scan_clk reaches [llength $west_pins] west test mux pins, expected 2"
}
lassign $sample_root root_x root_y
set west_y [expr {$pin_y - 10.0}]
set middle_x [expr {($pin_x + $root_x) / 2.0}]
set middle_y [expr {($west_y + $root_y) / 2.0}]
set west [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $west_pins -buffer_name scan_clk_west_buffer \
  -net_name scan_clk_west_net -location [list $pin_x $west_y]]
place_on_row [get_full_name $west] $pin_x $west_y
set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $west_pins -buffer_name scan_clk_west_repeater \
  -net_name scan_clk_west_repeated -location [list $middle_x $middle_y]]
place_on_row [get_full_name $repeater] $middle_x $middle_y
foreach cell [list $buffer $west $repeater] {
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

save_stage 4_clock_roots
