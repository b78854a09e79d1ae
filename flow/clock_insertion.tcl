source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set result $::env(CLOCK_RESULT)
file delete $result

# one corner of the kit cells, the memory's typical view at every corner
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(CLOCK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are extracted. A database from before routing, such as the
# tree stage's, is timed on the placement estimate instead.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

# The constraints place the port budgets at the tree's mean arrival, so they
# are read behind the extraction.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

set lines [list [list session $mode $corner $::env(CLOCK_DATABASE) [expr {$routed ? "extracted" : "placement"}]]]
set faults {}

# {clock {early late}} of each rising source edge at a pin, whichever way the
# pin itself switches
proc rising_arrivals {pin} {
  set found {}
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach {- clock rise_early rise_late fall_early fall_late} \
    [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$rise_early ne "---"} {
      set pair [list $rise_early $rise_late]
    } elseif {$fall_early ne "---"} {
      set pair [list $fall_early $fall_late]
    } else {
      continue
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict set found $clock [lmap time $pair { expr {$time - $edge} }]
  }
  return $found
}

proc is_test_mux {name} {
  foreach pattern $::env(SCAN_TEST_MUXES) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# clock behind each test mux, and the test mux ahead of each clock pin
set domain_of_mux {}
set mux_of_pin {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_test_mux $name]} continue
  set output [output_net $inst]
  if {$output eq "NULL"} continue
  set output_pin [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { $term getMTerm } else continue }]
  set clocks [dict keys [rising_arrivals [get_pins $name/[[lindex $output_pin 0] getName]]]]
  if {[llength $clocks] == 1} {
    dict set domain_of_mux $name [lindex $clocks 0]
    lappend lines [list mux $name [lindex $clocks 0]]
  } elseif {[llength $clocks] > 1} {
    lappend faults "test mux $name passes [join $clocks {, }]"
  }
  foreach term [lindex [clock_fanout $output {buffer inverter gate}] 1] {
    dict set mux_of_pin $term $name
  }
}
if {![dict size $domain_of_mux]} {
  lappend faults "no test mux matches $::env(SCAN_TEST_MUXES)"
}

# register and memory clock pins
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    lappend faults "no instance [get_full_name $cell] in the database"
    continue
  }
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set arrivals [rising_arrivals $pin]
  set mux [expr {[dict exists $mux_of_pin $term] ? [dict get $mux_of_pin $term] : ""}]
  if {$mux eq ""} {
    lappend lines [list raw [join [dict keys $arrivals] ,] [get_full_name $pin] $kind]
    continue
  }
  if {![dict exists $domain_of_mux $mux]} {
    lappend faults "[get_full_name $pin] sits behind $mux, which passes no single clock"
    continue
  }
  set domain [dict get $domain_of_mux $mux]
  if {![dict exists $arrivals $domain]} {
    lappend faults "no $domain arrival at [get_full_name $pin]"
    continue
  }
  if {[dict size $arrivals] > 1} {
    lappend faults "[get_full_name $pin] gets [join [dict keys $arrivals] {, }]"
  }
  dict incr sinks $domain
  lappend lines [list sink $domain $mux [get_full_name $pin] $kind {*}[dict get $arrivals $domain]]
}

foreach domain $::env(CLOCK_DOMAINS) {
  if {![dict exists $sinks $domain]} { lappend faults "domain $domain has no sinks" }
}
foreach fault $faults {
  puts "fault: $fault"
  lappend lines [list fault $fault]
}
lappend lines [list end]

# written whole or not at all, so that a session that stopped leaves no result
set out [open $result.part w]
foreach line $lines { puts $out [join $line \t] }
close $out
file rename -force $result.part $result
puts "$mode $corner: [dict size $sinks] domains, [tcl::mathop::+ 0 {*}[dict values $sinks]] sinks, [llength $faults] faults"
if {[llength $faults]} { exit 1 }
