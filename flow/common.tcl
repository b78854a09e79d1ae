set flow_dir $::env(FLOW_DIR)
source $::env(LAYOUT_HOOKS)

proc read_views {} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
}

# Any message of the timer while the constraints are read, above all a name
# that matches nothing, stops the flow.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} problem]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    error "constraints $file: $problem"
  }
  if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $messages line]} {
    error "constraints $file: $line"
  }
}

proc open_stage {previous} {
  read_views
  read_db $::flow_dir/$previous.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_constraints $::env(FLOW_SDC)
}

# Behind the clock tree both corners are loaded, and the port budgets count
# from the built tree's mean arrival.
proc read_corner_views {} {
  define_corners ss ff
  foreach {corner library} [list ss $::env(SLOW_LIB) ff $::env(FAST_LIB)] {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}

proc open_tree_stage {previous {constraints ""}} {
  read_corner_views
  read_db $::flow_dir/$previous.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_constraints [expr {$constraints eq "" ? $::env(FLOW_SDC) : $constraints}]
}

# Hold in a mode that the flow's constraints leave out: the shift paths from
# one register's output to the next one's scan input, and in adsl the raw
# afe_clk registers against the sample domain behind the divided clock.
proc repair_mode_hold {previous mode name} {
  open_tree_stage $previous constraints/$mode.sdc
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  legalize
  check_placement -verbose
  global_connect
  save_stage $name
}

# conb_1 and and2_0 beside some cells break the rule npc.2, so every
# legalisation keeps a site free on each side of them
proc pad_cells {} {
  set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
}

proc legalize {} {
  pad_cells
  detailed_placement
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  write_stage_size $name
}

# cells and utilization of a stage, fill and taps left out of the count
proc write_stage_size {name} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob [$master getType] {
      BLOCK* { set macro_area [expr {$macro_area + $area}] }
      CORE_SPACER { }
      CORE_WELLTAP { incr taps; set cell_area [expr {$cell_area + $area}] }
      default { incr cells; set cell_area [expr {$cell_area + $area}] }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set report [open $::flow_dir/reports/$name.size.rpt w]
  puts $report [format "%s: %d cells, %d taps, %.0f um2 of cells and taps, %.1f%% utilization with the macros" \
    $name $cells $taps $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report
}

# buffer, inverter, clock gate or other, from the Liberty view of the cell
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::cell_kinds($master)]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      foreach property {is_buffer is_inverter is_clock_gate} name {buffer inverter gate} {
        if {[get_property $cell $property]} {
          set kind $name
        }
      }
    }
    set ::cell_kinds($master) $kind
  }
  return $::cell_kinds($master)
}

proc is_clock_gate {inst} {
  return [expr {[cell_kind $inst] eq "gate"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins behind a net as {cells pins}: the walk passes the buffers and
# inverters, and clock gates too if kinds names them, whose instance names
# match the pattern, and ends at any other pin.
proc clock_fanout {net {kinds {buffer inverter}} {pattern *}} {
  set cells {}
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      set passes [expr {$kind in $kinds && [string match $pattern [$inst getName]]
        && ($kind ne "gate" || [[$iterm getMTerm] getSigType] eq "CLOCK")}]
      set next [expr {$passes ? [output_net $inst] : "NULL"}]
      if {$next eq "NULL"} {
        lappend pins $iterm
      } else {
        lappend cells $inst
        lappend frontier $next
      }
    }
  }
  return [list $cells $pins]
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# Puts a standard cell on the free site nearest to x y, in the orientation
# of its row, and fixes it there.
proc place_on_row {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to place"
  }
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns $x] < [$box xMin] || [microns $x] + $width > [$box xMax]} continue
    lappend candidates [list [expr {abs([$box yMin] - [microns $y])}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
      if {![$other isPlaced] || $other eq $inst} continue
      set there [$other getBBox]
      if {[$there yMax] > [$box yMin] && [$there yMin] < [$box yMax]} {
        lappend taken [list [$there xMin] [$there xMax]]
      }
    }
    set column [expr {round(([microns $x] - [$box xMin]) / double($site_width))}]
    for {set step 0} {$step < 200} {incr step} {
      set left [expr {[$box xMin] + ($column + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $site_width}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set free 1
      foreach span $taken {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site near $x $y for $name"
}
