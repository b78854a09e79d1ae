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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# The constraints place the port budgets at the tree's mean arrival, so they
# are read behind the extraction.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set lines [list [list session $mode $corner $::env(CLOCK_DATABASE)]]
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

# the clock input that a buffer, inverter, delay cell or clock gate passes on,
# or none for logic, where the trace ends
proc clock_input {inst} {
  set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  set clocks [lmap term $inputs { if {[[$term getMTerm] getSigType] eq "CLOCK"} { set term } else continue }]
  if {[llength $clocks] == 1} { return [lindex $clocks 0] }
  return ""
}

# the test mux that drives a net through the tree, or none
proc feeding_mux {net} {
  global mux_of_net
  if {[info exists mux_of_net($net)]} { return $mux_of_net($net) }
  set found ""
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_test_mux [$inst getName]]} {
      set found [$inst getName]
    } else {
      set input [clock_input $inst]
      if {$input ne "" && [$input getNet] ne "NULL"} { set found [feeding_mux [$input getNet]] }
    }
    break
  }
  set mux_of_net($net) $found
  return $found
}

# clock behind each test mux
set domain_of_mux {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_test_mux $name]} continue
  set output [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { $term getMTerm } else continue }]
  set clocks [dict keys [rising_arrivals [get_pins $name/[[lindex $output 0] getName]]]]
  if {[llength $clocks] == 1} {
    dict set domain_of_mux $name [lindex $clocks 0]
    lappend lines [list mux $name [lindex $clocks 0]]
  } elseif {[llength $clocks] > 1} {
    lappend faults "test mux $name passes [join $clocks {, }]"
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
  set mux [expr {[$term getNet] eq "NULL" ? "" : [feeding_mux [$term getNet]]}]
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
