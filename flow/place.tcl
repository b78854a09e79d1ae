source flow/common.tcl
open_stage 8_scan_chains

# one buffer at every port, then slew, load and fanout
estimate_parasitics -placement

# Timing-driven global placement buffers some input nets beside their loads,
# far inside the core, and buffer_ports passes over an input whose only load
# is a buffer. These buffers are removed first, a chain one round at a time,
# so that every input gets its buffer at the pin. Clock pin buffers stay.
set block [ord::get_db_block]
while 1 {
  set placer_buffers {}
  foreach port [all_inputs] {
    if {[llength [get_property $port clocks]]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    if {[llength $loads] != 1} continue
    set cell [get_cells -of_objects $loads]
    set inst [$block findInst [get_full_name $cell]]
    if {[cell_kind $inst] eq "buffer" && ![$inst isDoNotTouch]} {
      lappend placer_buffers $cell
    }
  }
  if {![llength $placer_buffers]} break
  remove_buffers $placer_buffers
}
buffer_ports -inputs -outputs

# The port buffers are kept, since later repairs would take them out again.
# buffer_ports leaves out inputs under case analysis (mode_adsl, test_mode and
# scan_en), so these get a kept buffer of their own.
foreach port [concat [all_inputs] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match *__buf_* [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
}
foreach port {mode_adsl test_mode scan_en} {
  set_dont_touch [insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name ${port}_input -net_name ${port}_buffered]
}
repair_design
legalize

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

save_stage 9_place
write_verilog $flow_dir/9_place.v
