source flow/common.tcl

set mode $::env(MODE)
read_views
read_db $flow_dir/7_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints constraints/$mode.sdc
estimate_parasitics -placement

set out $flow_dir/reports/place_$mode
utl::redirectFileBegin $out.summary.rpt
puts "mode $mode, corner ss_100C_1v60, placed, ideal clocks"
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $out.setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $out.hold.rpt
report_checks -path_delay min -group_path_count 5 -digits 3
utl::redirectFileEnd

utl::redirectFileBegin $out.endpoints.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3
utl::redirectFileEnd
