source flow/common.tcl

read_db $::env(HANDOFF_DATABASE)

# physical cells
# Antenna diodes, and every master without a signal pin (fill, decap, taps,
# end caps), carry no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr counts $name }
}
dict for {name count} $counts {
  puts "physical: $count $name"
}

# netlists
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
