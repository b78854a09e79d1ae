source flow/common.tcl

set mode $::env(MODE)
set source_sdc constraints/$mode.sdc

# every corner with its extraction, so that the register that a port budget
# refers to lies nearest the tree's mean arrival at all of them
set corners {}
foreach {corner library} $::env(HANDOFF_CORNER_LIBS) { lappend corners $corner }
define_corners {*}$corners
foreach {corner library} $::env(HANDOFF_CORNER_LIBS) {
  read_liberty -corner $corner $library
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(HANDOFF_DATABASE)
foreach corner $corners {
  read_spef -corner $corner [format $::env(HANDOFF_SPEF_PATTERN) $corner]
}
set ::clock_tree_built 1

# Each constraint command that a line of the constraint files gives is
# noted with its arguments as resolved at the call. Calls made inside the
# port budget procedures are left out: they only propagate the clocks, which
# the written file does once at its end.
namespace eval ::handoff {
  variable calls {}
  variable root [file normalize constraints]
  variable commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_units
  }
}

proc ::handoff::site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  return {}
}

proc ::handoff::note {command arguments} {
  variable calls
  variable root
  lassign [site] file line
  if {[string first $root/ $file] == 0} {
    lappend calls [list $command $arguments $file $line]
  }
}

foreach command $::handoff::commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list @command@ $command] {
    ::handoff::note @command@ $args
    uplevel 1 [list ::handoff::real_@command@ {*}$args]
  }]
}

# The files are sourced rather than read, so that each call keeps its file
# and line. Any message of the timer stops the run, as in the flow.
utl::redirectStringBegin
set failed [catch {source $source_sdc} problem]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$failed} {
  error "constraints $source_sdc: $problem"
}
if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $messages line]} {
  error "constraints $source_sdc: $line"
}
if {![llength $::handoff::calls]} {
  error "constraints $source_sdc: no constraint command was seen"
}

write_sdc -digits 6 $::env(HANDOFF_SDC_REFERENCE)

# object names
set all_ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
set all_inputs [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]
set all_outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
set bus_width {}
foreach name $all_ports {
  if {[regexp {^(.+)\[\d+\]$} $name -> base]} { dict incr bus_width $base }
}

proc ::handoff::object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} { return $type }
  return ""
}

# a braced list of names, one a line when it is long
proc ::handoff::braced {names} {
  foreach name $names {
    if {[regexp {[{}\\\s]} $name]} { error "name '$name' can't be written in braces" }
  }
  set line [join $names " "]
  if {[string length $line] <= 72} { return "{$line}" }
  return "{\n    [join $names "\n    "]\n  }"
}

# ports, with whole buses as name[*] and every input or output as one command
proc ::handoff::ports {names} {
  set names [lsort -dictionary -unique $names]
  if {$names eq $::all_inputs} { return {[all_inputs]} }
  if {$names eq $::all_outputs} { return {[all_outputs]} }
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} { dict incr bits $base }
  }
  set words {}
  set whole {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict get $bits $base] == [dict get $::bus_width $base]} {
      if {$base ni $whole} {
        lappend whole $base
        lappend words "$base\[*\]"
      }
    } else {
      lappend words $name
    }
  }
  return "\[get_ports [braced $words]\]"
}

# one argument as written: a literal, or the command that finds its objects
proc ::handoff::argument {value} {
  if {$value eq [current_design]} { return {[current_design]} }
  if {[catch {llength $value} count] || $count == 0} { return [list $value] }
  set groups {}
  foreach word $value {
    set type [object_type $word]
    if {$type eq ""} { return [list $value] }
    switch $type {
      LibertyCell { dict lappend groups $type "*/[get_name $word]" }
      Clock { dict lappend groups $type [get_name $word] }
      Port - Pin - Instance - Net { dict lappend groups $type [get_full_name $word] }
      default { error "objects of type $type are not written" }
    }
  }
  set parts {}
  dict for {type names} $groups {
    set names [lsort -dictionary -unique $names]
    switch $type {
      Port { lappend parts [ports $names] }
      Pin { lappend parts "\[get_pins [braced $names]\]" }
      Instance { lappend parts "\[get_cells [braced $names]\]" }
      Net { lappend parts "\[get_nets [braced $names]\]" }
      Clock { lappend parts "\[get_clocks [braced $names]\]" }
      LibertyCell { lappend parts "\[get_lib_cells [braced $names]\]" }
    }
  }
  if {[llength $parts] == 1} { return [lindex $parts 0] }
  return "\[concat [join $parts { }]\]"
}

# The comment above a call: the comment lines found going up to a blank
# line or to the previous constraint command, past the variable settings
# and control lines in between.
proc ::handoff::lines {file} {
  variable text
  if {![info exists text($file)]} {
    set channel [open $file]
    set text($file) [split [read $channel] \n]
    close $channel
  }
  return $text($file)
}

proc ::handoff::comment {file line} {
  variable commands
  set lines [lines $file]
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} break
    if {[string index $text 0] eq "#"} {
      set found [linsert $found 0 $text]
    } elseif {[lindex [split $text] 0] in $commands} {
      break
    }
  }
  return $found
}

proc ::handoff::paragraph {file line} {
  set lines [lines $file]
  set index [expr {$line - 1}]
  while {$index > 0 && [string trim [lindex $lines [expr {$index - 1}]]] ne ""} { incr index -1 }
  return $file:$index
}

proc ::handoff::write {path header skipped} {
  variable calls
  set out [open $path w]
  puts $out "# $header"
  set last_paragraph ""
  set last_comment ""
  foreach call $calls {
    lassign $call command arguments file line
    if {$command in $skipped} continue
    set paragraph [paragraph $file $line]
    if {$paragraph ne $last_paragraph} {
      puts $out ""
      set last_paragraph $paragraph
    }
    set comment [comment $file $line]
    if {[llength $comment] && $comment ne $last_comment} {
      puts $out [join $comment \n]
      set last_comment $comment
    }
    puts $out [join [concat [list $command] [lmap value $arguments { argument $value }]] " "]
  }
  puts $out ""
  puts $out "# routed clock trees"
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
}

::handoff::write $::env(HANDOFF_SDC) $::env(HANDOFF_SDC_HEADER) {}
# The timing models are written without the drivers, whose delay on the clock
# ports would be counted into every arc, and without clock uncertainty, which
# the top gives its own clocks.
::handoff::write $::env(HANDOFF_SDC_MODEL) $::env(HANDOFF_SDC_MODEL_HEADER) {set_driving_cell set_clock_uncertainty}
puts "$mode: [llength $::handoff::calls] constraint commands written"
