source flow/common.tcl

set eco_dir $::env(ECO_STEP_DIR)
read_db $eco_dir/3_sweep.odb
set block [ord::get_db_block]

proc read_list {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] && ![string match #* [lindex $words 0]]} {
      lappend names [lindex $words 0]
    }
  }
  close $handle
  return $names
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# new cells
set new_cells {}
foreach name [read_list $eco_dir/new_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the database"
  }
  lappend new_cells $inst
  set is_new($name) 1
}

# state of every other cell, to restore and compare
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])]} continue
  set before([$inst getName]) [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

# Targets: each new cell goes to the mean of the centres of its nets, each
# centre taken over the net's other pins, new cells at their own targets. A
# cell on a top-level port goes to the port's pin instead.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      set port_target([$inst getName]) [centre [$bterm getBBox]]
    }
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[info exists port_target($name)]} {
      set target($name) $port_target($name)
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[info exists is_new($other_name)]} {
          if {[info exists target($other_name)]} {
            lappend points $target($other_name)
          }
        } elseif {[$other_inst isPlaced]} {
          lappend points [centre [$other getBBox]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [centre [$bterm getBBox]]
      }
      if {![llength $points]} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set sum_x [expr {$sum_x + $x / [llength $points]}]
      set sum_y [expr {$sum_y + $y / [llength $points]}]
      incr nets
    }
    if {$nets} {
      set target($name) [list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]]
    }
  }
}
foreach inst $new_cells {
  if {![info exists target([$inst getName])]} {
    error "new cell [$inst getName] has no placed pin on any of its nets"
  }
}

# Drive strength: each new cell takes the smallest size of its function whose
# load limit at ss, less the flow's limit margin, covers the pins and the wire
# on its output net, the wire taken as its half perimeter at ECO_WIRE_CAP fF a
# micron. A cone cell placed between far leaves and loads drives a long net.
set handle [open $::env(ECO_DRIVE_TABLE)]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 4} continue
  lassign $line cell pin direction value
  set drive_table($cell,$direction,$pin) $value
  if {$direction eq "output"} {
    set output_limit($cell) $value
  }
}
close $handle
set margin [expr {1.0 - $::env(LIMIT_MARGIN) / 100.0}]
set wire_cap $::env(ECO_WIRE_CAP)
proc point_of {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::is_new([$inst getName])]} {
    return $::target([$inst getName])
  }
  return [centre [$iterm getBBox]]
}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set points [list $target([$inst getName])]
    set load 0.0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lappend points [point_of $other]
      set key [[[$other getInst] getMaster] getName],input,[[$other getMTerm] getName]
      if {[info exists drive_table($key)]} {
        set load [expr {$load + $drive_table($key)}]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [centre [$bterm getBBox]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set load [expr {$load + $length * $wire_cap}]
    set chosen ""
    foreach candidate [lsort -integer [lmap name [array names output_limit ${family}_*] {
        expr {[regexp "^${family}_(\\d+)\$" $name -> number] ? $number : -1}}]] {
      if {$candidate < $size} continue
      if {$output_limit(${family}_$candidate) * $margin >= $load} {
        set chosen ${family}_$candidate
        break
      }
    }
    if {$chosen eq ""} {
      error "no size of $family drives [format %.1f $load] fF from [$inst getName]"
    }
    if {$chosen ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      puts "sized [$inst getName] from $master to $chosen for [format %.1f $load] fF on [format %.0f $length] um"
    }
  }
}

# Rows and what they hold: every cell but fill takes its sites, and a padded
# cell one more site on each side.
set padded $::env(PADDED_CELLS)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
proc padding {inst} {
  return [expr {[[$inst getMaster] getName] in $::padded ? $::site_width : 0}]
}
set first_row_y [tcl::mathfunc::min {*}[lmap row $row_list {lindex $row 0}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [info exists is_new([$inst getName])]} continue
  set box [$inst getBBox]
  set fill [is_fill $inst]
  for {set y [expr {[$box yMin] - ([$box yMin] - $first_row_y) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {$fill} {
      lappend fill_at($y) [list [$box xMin] [$box xMax] $inst]
    } else {
      set pad [padding $inst]
      lappend taken_at($y) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
}

# free spans of a row segment
proc gaps {y low high} {
  set spans [lsort -integer -index 0 [expr {[info exists ::taken_at($y)] ? $::taken_at($y) : {}}]]
  set result {}
  set start $low
  foreach span $spans {
    lassign $span left right
    if {$right <= $start} continue
    if {$left >= $high} break
    if {$left > $start} {
      lappend result [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $high} {
    lappend result [list $start $high]
  }
  return $result
}

# Free sites within a reach of a target, nearest first by wire length; the reach doubles
# from ECO_PLACE_REACH until it holds enough sites for the cell, as a target
# can fall on a macro.
proc free_sites {inst reach} {
  lassign $::target([$inst getName]) target_x target_y
  set width [[$inst getMaster] getWidth]
  set pad [padding $inst]
  set candidates {}
  foreach row $::row_list {
    lassign $row y low high orient
    if {abs($y + $::row_height / 2.0 - $target_y) > $reach} continue
    foreach gap [gaps $y $low $high] {
      lassign $gap left right
      set left [expr {$left + $pad}]
      set right [expr {$right - $pad}]
      set first [expr {$low + (($left - $low + $::site_width - 1) / $::site_width) * $::site_width}]
      for {set x $first} {$x + $width <= $right} {incr x $::site_width} {
        set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $::row_height / 2.0 - $target_y)}]
        if {$distance <= $reach} {
          lappend candidates [list $distance $x $y $orient]
        }
      }
    }
  }
  return [lsort -real -index 0 $candidates]
}
foreach inst $new_cells {
  set reach [microns $::env(ECO_PLACE_REACH)]
  while {[llength [free_sites $inst $reach]] < 50} {
    set reach [expr {2 * $reach}]
    if {$reach > [microns 1000]} {
      error "no free sites within 1000 um of the target of [$inst getName]"
    }
  }
  set cell_reach([$inst getName]) $reach
}

# Metal of other nets near the targets. The held wiring of the base cannot
# make way in the scratch route, so a site is taken only where every signal
# pin of the cell keeps a way out: a via from its li1 to a met1 pad clear of
# other met1, and from there a met1 run to a met2 via clear of other met2.
set bin_size [microns 10]
array set claimed {met1 {} met2 {}}
proc in_reach {x1 y1 x2 y2} {
  foreach {name point} [array get ::target] {
    lassign $point x y
    set reach [expr {$::cell_reach($name) + [microns 10]}]
    if {$x2 > $x - $reach && $x1 < $x + $reach && $y2 > $y - $reach && $y1 < $y + $reach} {
      return 1
    }
  }
  return 0
}
proc add_obstacle {layer x1 y1 x2 y2} {
  if {$layer ni {met1 met2} || ![in_reach $x1 $y1 $x2 $y2]} return
  for {set i [expr {$x1 / $::bin_size}]} {$i <= $x2 / $::bin_size} {incr i} {
    for {set j [expr {$y1 / $::bin_size}]} {$j <= $y2 / $::bin_size} {incr j} {
      lappend ::obstacles($layer,$i,$j) [list $x1 $y1 $x2 $y2]
    }
  }
}
proc add_via_obstacle {via box} {
  foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
    add_obstacle $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
proc blocked {layer x1 y1 x2 y2} {
  foreach box $::claimed($layer) {
    lassign $box a b c d
    if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} {
      return 1
    }
  }
  for {set i [expr {$x1 / $::bin_size}]} {$i <= $x2 / $::bin_size} {incr i} {
    for {set j [expr {$y1 / $::bin_size}]} {$j <= $y2 / $::bin_size} {incr j} {
      if {![info exists ::obstacles($layer,$i,$j)]} continue
      foreach box $::obstacles($layer,$i,$j) {
        lassign $box a b c d
        if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} {
          return 1
        }
      }
    }
  }
  return 0
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_via_obstacle $via [$shape getBox]
      } else {
        add_obstacle [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          add_via_obstacle $via $box
        } else {
          add_obstacle [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# via sizes and spacing from the technology
set spacing(met1) [microns 0.14]
set spacing(met2) [microns 0.14]
set cut_half [microns 0.085]
set met1_pad [list [microns 0.145] [microns 0.115]]
set met1_via_pad [list [microns 0.16] [microns 0.13]]
set met2_via_pad [list [microns 0.13] [microns 0.16]]
set met1_half_width [microns 0.07]
set met2_pitch [microns 0.46]
set met2_offset [microns 0.23]
set step [microns 0.05]

proc pad_blocked {layer x y pad} {
  lassign $pad half_x half_y
  set grow $::spacing($layer)
  return [blocked $layer [expr {$x - $half_x - $grow}] [expr {$y - $half_y - $grow}] \
    [expr {$x + $half_x + $grow}] [expr {$y + $half_y + $grow}]]
}

# li1 shapes of each signal pin of a master, in its own frame
proc pin_shapes {master} {
  if {![info exists ::pin_shapes($master)]} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lappend pins [$mterm getName] $boxes
    }
    set ::pin_shapes($master) $pins
  }
  return $::pin_shapes($master)
}

proc pin_reachable {boxes x y orient height} {
  foreach box $boxes {
    lassign $box a b c d
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
    }
    set x1 [expr {$x + $a + $::cut_half}]
    set x2 [expr {$x + $c - $::cut_half}]
    set y1 [expr {$y + $b + $::cut_half}]
    set y2 [expr {$y + $d - $::cut_half}]
    for {set via_y $y1} {$via_y <= $y2} {incr via_y $::step} {
      for {set via_x $x1} {$via_x <= $x2} {incr via_x $::step} {
        if {[pad_blocked met1 $via_x $via_y $::met1_pad]} continue
        # met1 run to a met2 via within a micron or so
        set first [expr {(($via_x - $::met2_offset) / $::met2_pitch) * $::met2_pitch + $::met2_offset}]
        foreach shift {0 1 -1 2 -2 3 -3} {
          set exit_x [expr {$first + $shift * $::met2_pitch}]
          set low [expr {min($via_x, $exit_x) - [lindex $::met1_via_pad 0] - $::spacing(met1)}]
          set high [expr {max($via_x, $exit_x) + [lindex $::met1_via_pad 0] + $::spacing(met1)}]
          set grow [expr {$::met1_half_width + $::spacing(met1)}]
          if {[blocked met1 $low [expr {$via_y - $grow}] $high [expr {$via_y + $grow}]]} continue
          if {[pad_blocked met2 $exit_x $via_y $::met2_via_pad]} continue
          lassign $::met1_via_pad half_x half_y
          lassign $::met2_via_pad half_x2 half_y2
          return [list [list [expr {min($via_x, $exit_x) - $half_x}] [expr {$via_y - $half_y}] \
            [expr {max($via_x, $exit_x) + $half_x}] [expr {$via_y + $half_y}]] \
            [list [expr {$exit_x - $half_x2}] [expr {$via_y - $half_y2}] [expr {$exit_x + $half_x2}] [expr {$via_y + $half_y2}]]]
        }
      }
    }
  }
  return {}
}

# met1 of a master, its signal pins and obstructions, in its own frame
proc met1_shapes {master} {
  if {![info exists ::met1_shapes($master)]} {
    set boxes {}
    set cell [[ord::get_db] findMaster $master]
    set geometry [$cell getObstructions]
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        lappend geometry {*}[$mpin getGeometry]
      }
    }
    foreach box $geometry {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::met1_shapes($master) $boxes
  }
  return $::met1_shapes($master)
}

# The cell's own met1 must keep its spacing to the held wiring, and the pins'
# ways out must also keep clear of each other.
proc reachable {master x y orient} {
  set height [[[ord::get_db] findMaster $master] getHeight]
  foreach box [met1_shapes $master] {
    lassign $box a b c d
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
    }
    set grow $::spacing(met1)
    if {[blocked met1 [expr {$x + $a - $grow}] [expr {$y + $b - $grow}] [expr {$x + $c + $grow}] [expr {$y + $d + $grow}]]} {
      return 0
    }
  }
  array set ::claimed {met1 {} met2 {}}
  set open 1
  foreach {pin boxes} [pin_shapes $master] {
    set way [pin_reachable $boxes $x $y $orient $height]
    if {![llength $way]} {
      set open 0
      break
    }
    lappend ::claimed(met1) [lindex $way 0]
    lappend ::claimed(met2) [lindex $way 1]
  }
  array set ::claimed {met1 {} met2 {}}
  return $open
}

# Nearest free sites to each target, the largest cells first. Fill is no
# obstacle here, and is taken out only under the cells placed and, for a
# padded cell, on the site each side that the legaliser wants free.
set removed_fill {}
set placements {}
set blocked_sites 0
foreach inst [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $new_cells] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign $target($name) target_x target_y
  set width [[$inst getMaster] getWidth]
  set pad [padding $inst]
  set candidates [free_sites $inst $cell_reach($name)]
  set best {}
  set passed 0
  foreach candidate $candidates {
    lassign $candidate distance x y orient
    if {[reachable $master $x $y $orient]} {
      set best $candidate
      break
    }
    incr passed
  }
  incr blocked_sites $passed
  if {![llength $best]} {
    error "no free site with open pins within [expr {$cell_reach($name) / 1000}] um of the target of $name ($master at\
      [format "%.2f %.2f" [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]]), [llength $candidates] free sites shut in"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend taken_at($y) [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
  set kept {}
  foreach fill [expr {[info exists fill_at($y)] ? $fill_at($y) : {}}] {
    lassign $fill left right fill_inst
    if {$left < $x + $width + $pad && $x - $pad < $right} {
      lappend removed_fill [list [$fill_inst getName] [[$fill_inst getMaster] getName] {*}[$fill_inst getLocation] [$fill_inst getOrient]]
      unset before([$fill_inst getName])
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  set fill_at($y) $kept
  lappend placements [list $name $master $target_x $target_y $x $y $distance $passed]
}
utl::info FLW 95 "$blocked_sites nearer free sites passed over for shut-in pins"

# Legalise with every other cell locked. The placement above is legal, so
# the legaliser should move nothing.
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
pad_cells
detailed_placement
set moved_new 0
foreach placement $placements {
  lassign $placement name master target_x target_y x y
  lassign [[$block findInst $name] getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr moved_new
    utl::warn FLW 91 "the legaliser moved $name from $x $y to $now_x $now_y"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    $inst setPlacementStatus [lindex $before($name) 0]
  }
}

# fill for the gaps left beside the new cells and where swept cells stood
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# no cell of the base moved, changed orientation or status
set moved 0
foreach {name state} [array get before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 92 "$name is gone"
    incr moved
    continue
  }
  if {[list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    utl::warn FLW 93 "$name moved: $state, now [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]"
    incr moved
  }
}
set added_fill {}
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    lappend added_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# lists and report
set handle [open $eco_dir/4_place.removed_fill.txt w]
foreach fill [lsort -index 0 $removed_fill] {
  puts $handle [join $fill " "]
}
close $handle
set handle [open $eco_dir/4_place.added_fill.txt w]
foreach fill [lsort -index 0 $added_fill] {
  puts $handle [join $fill " "]
}
close $handle
set handle [open $eco_dir/reports/4_place.rpt w]
puts $handle [format "%-48s %-28s %10s %10s %10s %10s %9s %7s" cell master target_x target_y x y distance "shut in"]
set total 0.0
set worst 0.0
foreach placement [lsort -index 0 $placements] {
  lassign $placement name master target_x target_y x y distance passed
  set distance [expr {$distance / 1000.0}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
  puts $handle [format "%-48s %-28s %10.3f %10.3f %10.3f %10.3f %9.3f %7d" $name $master \
    [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance $passed]
}
puts $handle [format "%d new cells placed, wire distance from target in um: mean %.3f, worst %.3f" \
  [llength $placements] [expr {[llength $placements] ? $total / [llength $placements] : 0}] $worst]
puts $handle "[llength $removed_fill] fill cells taken out, [llength $added_fill] added, $moved base cells moved, $moved_new new cells moved by the legaliser"
close $handle
utl::info FLW 94 "[llength $placements] new cells placed, worst [format %.3f $worst] um from target, [llength $removed_fill] fill cells taken out, [llength $added_fill] added, $moved base cells moved"
if {$moved || $moved_new} {
  error "placement moved $moved base cells and $moved_new new cells"
}

# What the DEF does not carry (locked and firm cells, dont_touch), for the
# databases read back from DEF later on
set handle [open $eco_dir/4_place.attributes w]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {LOCKED FIRM} || [$inst isDoNotTouch]} {
    puts $handle "cell [$inst getName] $status [$inst isDoNotTouch]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net [$net getName]"
  }
}
close $handle

write_db $eco_dir/4_place.odb
write_def $eco_dir/4_place.def
