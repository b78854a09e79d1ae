set flow_dir $::env(FLOW_DIR)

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

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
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
