source flow/common.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set name $::env(REPORT)

# Before the tree one corner with ideal clocks, behind it both corners with
# the tree's own clocks.
set tree [expr {[regexp {^(\d+)_} $stage -> number] && $number >= 10}]
if {$tree} {
  read_corner_views
  set ::clock_tree_built 1
} else {
  read_views
}
read_db $flow_dir/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints constraints/$mode.sdc

set wires $::env(WIRES)
switch $wires {
  extracted {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
  }
  global {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# worst slack and total negative slack of one corner
proc corner_slack {check corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000000 -endpoint_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

set out $flow_dir/reports/${name}_$mode
utl::redirectFileBegin $out.summary.rpt
if {$tree} {
  puts "mode $mode, stage $stage, $wires wires, propagated clocks"
  foreach {check corner label} {max ss setup min ss hold min ff hold} {
    lassign [corner_slack $check $corner] worst total
    puts [format "%s at %s: worst slack %.3f ns, tns %.3f ns" $label $corner $worst $total]
  }

  # the latch setup at every clock gate's enable, gates kept open by a tie included
  set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
  set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -to $gate_pins -scenes ss -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "clock gate enables at ss: %d gates, worst setup slack %.3f ns" [llength $gate_pins] $worst]
} else {
  puts "mode $mode, corner ss_100C_1v60, placed, ideal clocks"
  report_worst_slack -max -digits 3
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
utl::redirectFileEnd

set corner_options [expr {$tree ? {-corner ss} : {}}]
utl::redirectFileBegin $out.setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 {*}$corner_options
utl::redirectFileEnd

utl::redirectFileBegin $out.hold.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 {*}$corner_options
if {$tree} {
  report_checks -path_delay min -group_path_count 5 -digits 3 -corner ff
}
utl::redirectFileEnd

utl::redirectFileBegin $out.endpoints.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 {*}$corner_options
utl::redirectFileEnd

# insertion and skew per clock at ss, from the propagated tree
if {$tree} {
  utl::redirectFileBegin $out.clocks.rpt
  puts [format "%-10s %9s %8s %8s %8s %8s" clock registers mean min max spread]
  foreach clock [get_clocks *] {
    set clock_name [get_full_name $clock]
    set sinks [::clock_arrival::sinks $clock_name]
    if {![dict exists $sinks ss]} continue
    set arrivals [dict values [dict get $sinks ss]]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-10s %9d %8.3f %8.3f %8.3f %8.3f" $clock_name [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $low $high [expr {$high - $low}]]
  }
  puts "register clock arrivals at ss in ns, midway between early and late, macros and clock gates left out"
  report_clock_latency -corner ss -digits 3
  report_clock_skew -setup -corner ss -digits 3
  report_clock_skew -hold -corner ff -digits 3
  utl::redirectFileEnd
}
