source eco/steps.tcl
open_step $eco_dir/2_port_buffers.odb

set kept_masters [read_lines $::env(ECO_STATE_MASTERS)]
set steps {1_cones 2_port_buffers}

proc drivers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# A cell is dead once no output reaches a cell input or a port. Antenna
# diodes count as loads, so that no net is left with a diode and no driver,
# and a cell without outputs (decap) is never dead.
proc is_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# The sweep starts at the drivers of nets that lost a pin in the steps
# before, so that cells left unloaded on purpose in release 1.1 (the clock
# tree's balancing loads) stay.
foreach step $steps {
  foreach net_name [read_lines $eco_dir/$step.nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach inst [drivers $net] {
        set candidates([$inst getName]) "its output drove only pins that the ECO moved to new nets"
      }
    }
  }
}

set removed {}
set removed_nets {}
set round 0
set rounds 0
while {[array size candidates]} {
  incr round
  set next {}
  foreach name [lsort [array names candidates]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] in $kept_masters || ![is_dead $inst]} continue
    lappend removed [join [list $name [$master getName] "round $round: $candidates($name)"] \t]
    set rounds $round
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set changed_nets([$net getName]) 1
        lappend inputs $net
      }
    }
    if {[$inst isDoNotTouch]} {
      puts "eco: dont_touch lifted to remove $name"
      $inst setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
        continue
      }
      foreach driver [drivers $net] {
        lappend next [$driver getName] "it drove only $name, swept in round $round"
      }
    }
    puts "eco: swept $name ([$master getName]) in round $round"
  }
  array unset candidates
  array set candidates $next
}

# lists for the layout steps that follow
set eco_nets {}
foreach step [concat $steps 3_sweep] {
  if {$step eq "3_sweep"} {
    set names [array names changed_nets]
  } else {
    set names [read_lines $eco_dir/$step.nets]
  }
  foreach name $names {
    if {[$block findNet $name] ne "NULL"} {
      lappend eco_nets $name
    }
  }
}
set eco_nets [lsort -unique $eco_nets]
set added {}
foreach step $steps {
  foreach line [read_lines $eco_dir/$step.cells] {
    if {[$block findInst [lindex [split $line \t] 0]] ne "NULL"} {
      lappend added $line
    }
  }
}
write_lines $eco_dir/eco_nets.txt $eco_nets
write_lines $eco_dir/new_cells.txt $added
write_lines $eco_dir/removed_cells.txt $removed
write_lines $eco_dir/removed_nets.txt $removed_nets

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts "eco: 3_sweep: [llength $removed] cells removed, [llength $removed_nets] nets removed in $rounds rounds"
puts "eco: totals: [llength $added] cells added, [llength $removed] removed, [llength $eco_nets] nets to route, $cells logic cells"
save_step 3_sweep
write_verilog $eco_dir/3_sweep.v
