source flow/common.tcl
open_tree_stage 12_shift_hold

# met5 carries the supply alone
set_routing_layers -signal $::env(SIGNAL_LAYER_RANGE) -clock $::env(SIGNAL_LAYER_RANGE)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The memories' inputs are met4 pins with a small gate area, so a met4 run on
# one of their nets breaks the side-area antenna rule. These nets stay below
# met4 and reach the pin by a via.
set memory_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend memory_inputs [[$iterm getNet] getName]
    }
  }
}
keep_net_layers $::env(MEMORY_INPUT_LAYERS) [get_nets [lsort -unique $memory_inputs]]
utl::info FLW 30 "[llength [lsort -unique $memory_inputs]] memory input nets on $::env(MEMORY_INPUT_LAYERS)"

utl::redirectStringBegin
global_route -congestion_report_file $flow_dir/reports/congestion.rpt
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set report [open $flow_dir/reports/13_global_route.overflow.rpt w]
puts $report [join [regexp -all -inline -line {^.*(?:GRT-9010|GRT-0101|overflow).*$} $messages] \n]
close $report

# repair on the global routes, routed again where cells changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize
global_route -end_incremental

# Antenna repair counts the memories' inputs too, from the gate area that
# their run-time LEF gives them.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $flow_dir/reports/antenna_global_route.rpt

write_guides $flow_dir/13_global_route.guide
save_stage 13_global_route
