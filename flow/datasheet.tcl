source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)

# converter ports, as the database names them
set clock [get_ports $::env(CONVERTER_CLOCK)]
set inputs [get_ports $::env(CONVERTER_INPUTS)]
set outputs [get_ports $::env(CONVERTER_OUTPUTS)]
foreach {kind ports} [list clock $clock inputs $inputs outputs $outputs] {
  if {![llength $ports]} { error "no converter $kind port in the database" }
}
if {[llength $clock] != 1} { error "$::env(CONVERTER_CLOCK) names [llength $clock] ports" }

proc names {ports} {
  lsort -dictionary [lmap port $ports { get_full_name $port }]
}

set options {-format full_clock_expanded -digits 4 -group_path_count 1000 -endpoint_path_count 1}

# timed once ahead of the report, so that the timer's notes go to the log
report_worst_slack -max

utl::redirectFileBegin $::env(DATASHEET_REPORT)
puts "datasheet $mode $corner"
puts "clock [get_full_name $clock]"
foreach name [names $inputs] { puts "input $name" }
foreach name [names $outputs] { puts "output $name" }

# every path from an input and to an output, with the clock path to the pin
foreach name [names $inputs] {
  puts "== setup $name"
  report_checks -from [get_ports $name] -path_delay max {*}$options
  puts "== hold $name"
  report_checks -from [get_ports $name] -path_delay min {*}$options
}
foreach name [names $outputs] {
  puts "== output max $name"
  report_checks -to [get_ports $name] -path_delay max {*}$options
  puts "== output min $name"
  report_checks -to [get_ports $name] -path_delay min {*}$options
}

# pin capacitance, the outputs without the constraints' load
set_load 0 $outputs
foreach name [concat [names $clock] [names $inputs] [names $outputs]] {
  puts "== capacitance $name"
  report_net -digits 5 $name
}
puts "== end"
utl::redirectFileEnd
