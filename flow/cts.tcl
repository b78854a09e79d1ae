source flow/common.tcl
read_corner_views
read_db $flow_dir/9_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# Pins are placed by the centre of their shapes, since a memory's clock pins
# lie far from its origin.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock gates at the centre of their registers
foreach inst [$block getInsts] {
  if {![string match *dlclkp_* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  $inst setPlacementStatus PLACED
}
legalize

# pins grouped by position
proc pin_groups {iterms count} {
  set points {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lrange [lindex $points [expr {$group * [llength $points] / $count}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e12
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach members $groups {
      if {![llength $members]} continue
      set xs [lmap point $members {lindex $point 0}]
      set ys [lmap point $members {lindex $point 1}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set count [llength $centres]
  }
  set result {}
  foreach members $groups centre $centres {
    if {[llength $members]} {
      lappend result [list $centre [lmap point $members {lindex $point 2}]]
    }
  }
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# gate copies
# A gate whose registers spread wider than the gate span gets a copy for each
# group of them, so that no branch behind one gate crosses the die. The copies
# share the gate's clock, enable and test enable. Every gate then takes the
# larger cell, because it drives the root of its branch.
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

foreach gate [$block getInsts] {
  if {![string match *lclkp* [[$gate getMaster] getName]]} continue
  set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[span $sinks] <= $::env(CTS_GATE_SPAN)} continue
  for {set count 2} {$count < 8} {incr count} {
    set groups [pin_groups $sinks $count]
    if {[tcl::mathfunc::max {*}[lmap group $groups {span [lindex $group 1]}]] <= $::env(CTS_GATE_SPAN)} break
  }
  for {set index 1} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] centre members
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[string map {/ _} [$gate getName]]_copy${index}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lassign $centre x y
    $copy setLocation [microns $x] [microns $y]
    $copy setPlacementStatus PLACED
  }
  lassign [lindex $groups 0 0] x y
  $gate setLocation [microns $x] [microns $y]
  utl::info FLW 25 [format "%s: %d sinks over %.0f um, %d copies" [$gate getName] [llength $sinks] [span $sinks] [expr {[llength $groups] - 1}]]
}
foreach gate [$block getInsts] {
  if {[string match *lclkp* [[$gate getMaster] getName]]} {
    replace_cell $gate $::env(CTS_GATE_CELL)
  }
}
global_connect
legalize

# trunk
# Each test mux drives a root buffer beside it, and the root buffer drives one
# tap for each group of nearby clock gates, also beside the mux. Each tap
# drives the wire straight to its gates, with a repeater for each reach of the
# trunk, since a stage costs more than the wire on met3 and met4. Every
# register sits behind a gate, so the tree builder then builds only behind the
# gates.
proc location {name} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc build_trunk {mux_name prefix} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  set root [[$mux findITerm X] getNet]
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
      error "$mux_name drives [pin_name $iterm], which is no clock gate"
    }
    lappend gates $iterm
  }
  lassign [$mux getLocation] mux_x mux_y
  set mux_x [ord::dbu_to_microns $mux_x]
  set mux_y [ord::dbu_to_microns $mux_y]
  set trunk_cells {}
  set index 0
  foreach group [pin_groups $gates [expr {int(ceil([llength $gates] / double($::env(CTS_TRUNK_GROUP))))}]] {
    lassign $group centre members
    lassign $centre x y
    set tap [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins [get_pins [lmap iterm $members {pin_name $iterm}]] \
      -buffer_name ${prefix}_tap_$index -net_name ${prefix}_tap_net_$index]
    place_on_row [get_full_name $tap] $mux_x $mux_y
    lappend trunk_cells $tap
    set reach [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    set repeaters [expr {int($reach / $::env(CTS_TRUNK_REACH))}]
    set loads [get_pins [lmap iterm $members {pin_name $iterm}]]
    for {set step $repeaters} {$step > 0} {incr step -1} {
      set share [expr {double($step) / ($repeaters + 1)}]
      set repeater [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $loads \
        -buffer_name ${prefix}_repeater_${index}_$step -net_name ${prefix}_repeater_net_${index}_$step]
      place_on_row [get_full_name $repeater] [expr {$mux_x + $share * ($x - $mux_x)}] [expr {$mux_y + $share * ($y - $mux_y)}]
      lappend trunk_cells $repeater
      set loads [get_pins [get_full_name $repeater]/A]
    }
    utl::info FLW 22 [format "%s tap %d for %d gates about %.0f %.0f um, %.0f um from the root, %d repeaters" $prefix $index [llength $members] $x $y $reach $repeaters]
    incr index
  }
  set root_buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net [$root getName] \
    -buffer_name ${prefix}_root -net_name ${prefix}_root_net]
  place_on_row [get_full_name $root_buffer] [expr {$mux_x + 4.0}] [expr {$mux_y - 2.72}]
  lappend trunk_cells $root_buffer
  foreach cell $trunk_cells {
    set_dont_touch $cell
    keep_net_layers $::env(CTS_TRUNK_LAYERS) [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
  }
}

build_trunk u_core_test_mux/u_mux core_trunk
build_trunk u_bus_test_mux/u_mux bus_trunk
build_trunk u_smp_test_mux/u_mux sample_trunk
build_trunk u_afe_test_mux/u_mux strobe_trunk
legalize

# branches behind the gates
# The raw converter clock and the divider's output also get a tree, for the
# divider, its reset and the sample mux's select registers. Clock nets take no
# non-default rule, since repair behind such a tree can stop on it (ODB-0445).
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match *lclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach source $::env(CTS_RAW_CLOCKS) {
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    lappend tree_nets [[$port getNet] getName]
  } else {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $source]]]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# The PLL clocks reach the rate mux and its select registers from their pin
# buffers without a tree. The tree builder balances the select registers with the
# core tree, about 4 ns late, which leaves the mux enables too little of the
# low phase in shift, and in vdsl it strings half a nanosecond of cells ahead
# of the mux on clk_a, which the adsl core tree would carry.
foreach port {clk_v clk_a} {
  set pin_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set root [[$pin_buffer findITerm X] getNet]
  set tree_cells {}
  set sinks {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }

  # Every sink sees an even count of inverters in the tree, so the root
  # carries the same polarity. The select registers sit behind a buffer beside
  # the pin buffer, which then drives only the short wire to the mux, and a
  # second one among them, since the wire's own slew is above the limit at
  # register clock pins.
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_CELL)] ${port}_root_buffer]
  set root_net [odb::dbNet_create $block ${port}_root_net]
  [$root_buffer findITerm A] connect $root
  [$root_buffer findITerm X] connect $root_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [expr {[$iterm getInst] eq [$block findInst u_core_mux/u_out] ? $root : $root_net}]
  }
  lassign [location [$pin_buffer getName]] x y
  place_on_row ${port}_root_buffer $x [expr {$y - 2.72}]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $loads {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_location $iterm] 1}]
  set leaf [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] \
    -buffer_name ${port}_select_buffer -net_name ${port}_select_net]
  place_on_row [get_full_name $leaf] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach inst $tree_cells {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        odb::dbNet_destroy [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  utl::info FLW 21 "$port: [llength $sinks] pins on the pin buffer, [llength $tree_cells] tree cells removed"
}
legalize
estimate_parasitics -placement

# gate branches
# The branches behind the gates are built apart and not balanced against each
# other. Delay cells ahead of a gate bring its branch's mean arrival at ss to
# within a step of the latest branch of the same clock. The step leaves room
# for the delay cells, which come out slower on the routed wires.
proc branch_mean {gate} {
  set frontier [list [[$gate findITerm GCLK] getNet]]
  set total 0.0
  set sinks 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
        continue
      }
      set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
      incr sinks
    }
  }
  if {!$sinks} {
    error "no clock pin behind [$gate getName]"
  }
  return [expr {$total / $sinks}]
}

# Branches are balanced by the clock that reaches their gates, so that the
# converter strobe's own test mux joins the sample trunk.
set branches {}
foreach inst [$block getInsts] {
  if {[string match *lclkp* [[$inst getMaster] getName]]} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    dict lappend branches [lsort [lmap clock $clocks {get_name $clock}]] $inst
  }
}
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {trunk gates} $branches {
    set means [lmap gate $gates {branch_mean $gate}]
    set latest [tcl::mathfunc::max {*}$means]
    set last [lindex $gates [lsearch -exact $means $latest]]
    utl::info FLW 26 [format "%s, round %d: branch means %.3f to %.3f ns at ss, the latest behind %s" $trunk $round [tcl::mathfunc::min {*}$means] $latest [$last getName]]
    foreach gate $gates mean $means {
      if {$latest - $mean <= $::env(CTS_BALANCE_STEP)} continue
      set name [string map {/ _} [$gate getName]]
      set delay [insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name ${name}_balance_$round -net_name ${name}_balance_net_$round]
      lassign [$gate getLocation] x y
      place_on_row [get_full_name $delay] [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.72}]
      set_dont_touch $delay
      incr added
    }
  }
  utl::info FLW 23 "gate branches, round $round: $added delay cells"
  if {!$added} break
  estimate_parasitics -placement
}
dict for {trunk gates} $branches {
  foreach gate $gates {
    utl::info FLW 24 [format "%s %s: branch mean %.3f ns at ss" $trunk [$gate getName] [branch_mean $gate]]
  }
}

# The aclk tree is shorter than the core tree, which passes the rate mux and
# spans the die. Delay cells ahead of the bus test mux bring its mean arrival
# to the core's, on the functional side only, so shift keeps its own balance.
set ::clock_tree_built 1
set test_mux [$block findInst u_bus_test_mux/u_mux]
set bus_input u_bus_test_mux/u_mux/A0
lassign [$test_mux getLocation] mux_x mux_y
for {set added 0} {$added < 16} {incr added} {
  set core_mean [mean_clock_arrival clk_v ss]
  set bus_mean [mean_clock_arrival aclk ss]
  utl::info FLW 20 [format "aclk mean %.3f ns, clk_v mean %.3f ns at ss" $bus_mean $core_mean]
  if {$core_mean - $bus_mean < $::env(CTS_BALANCE_LIMIT) / 2} break
  set buffer [insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [list $bus_input] \
    -buffer_name aclk_balance_$added -net_name aclk_balance_net_$added]
  place_on_row [get_full_name $buffer] [expr {[ord::dbu_to_microns $mux_x] + 4.0}] [expr {[ord::dbu_to_microns $mux_y] + 2.72}]
  estimate_parasitics -placement
}
if {abs($core_mean - $bus_mean) > $::env(CTS_BALANCE_LIMIT)} {
  error [format "aclk mean arrival %.3f ns against the core's %.3f ns" $bus_mean $core_mean]
}

# port budgets from the built tree
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# repair at ss and ff
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize
check_placement -verbose
global_connect

save_stage 10_cts
