source flow/common.tcl

set eco_dir $::env(ECO_STEP_DIR)
read_db $eco_dir/6_antenna.odb
set block [ord::get_db_block]

foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $eco_dir/reports/grid_$net.rpt
}
set antennas [check_antennas -report_file $eco_dir/reports/7_final.antenna.rpt]
utl::info FLW 111 "$antennas antenna violations over the whole layout"
if {$antennas} {
  error "$antennas antenna violations"
}

# wire of the nets that the ECO routed
set handle [open $eco_dir/eco_nets.txt]
set names [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
close $handle
set report [open $eco_dir/reports/7_final.eco_nets.rpt w]
puts $report [format "%-44s %5s %12s" net pins "wire (um)"]
set total 0.0
set routed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  set length 0.0
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / 1000.0}]
    incr routed
  }
  set total [expr {$total + $length}]
  puts $report [format "%-44s %5d %12.2f" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
}
puts $report [format "%d of %d listed nets routed, %.1f um of wire" $routed [llength $names] $total]
close $report

write_db $eco_dir/7_final.odb
write_def $eco_dir/7_final.def
write_verilog $eco_dir/7_final.v
