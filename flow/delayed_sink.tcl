# One register of the pattern gets its clock pin behind a chain of delay
# cells, in a copy of the routed database.
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
  if {[string match $::env(DELAYED_SINK) [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { $inst getName } else continue
}]]
set register [$block findInst [lindex $names 0]]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster $::env(DELAYED_SINK_CELL)]
$clock_pin disconnect
for {set step 0} {$step < $::env(DELAYED_SINK_STEPS)} {incr step} {
  set cell [odb::dbInst_create $block $master clock_delay_$step]
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$step]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
write_db $::env(CLOCK_BAD_DIR)/15_final.odb
set out [open $::env(CLOCK_BAD_DIR)/delayed_sink.txt w]
puts $out [string map {\\ {}} [$register getName]]/CLK
close $out
