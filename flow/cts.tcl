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

proc pin_coordinates {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

proc centre {iterms} {
  lassign [pin_coordinates $iterms] xs ys
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# half perimeter of the pins' box
proc span {iterms} {
  lassign [pin_coordinates $iterms] xs ys
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Points {x y z item} in groups of nearby ones, by Manhattan distance:
# {{centre members} ...}, the centre in the plane.
proc point_groups {points count} {
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lrange [lindex $points [expr {$group * [llength $points] / $count}]] 0 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach point $points {
      lassign $point x y z
      set best 0
      set best_distance 1e12
      set group 0
      foreach centre $centres {
        lassign $centre cx cy cz
        set distance [expr {abs($x - $cx) + abs($y - $cy) + abs($z - $cz)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set groups [lmap members $groups {if {![llength $members]} continue; set members}]
    set centres [lmap members $groups {
      lmap axis {0 1 2} {expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point $axis}]] / [llength $members]}}
    }]
  }
  return [lmap members $groups centre $centres {list [lrange $centre 0 1] [lmap point $members {lindex $point 3}]}]
}

proc pin_groups {iterms count} {
  return [point_groups [lmap iterm $iterms {list {*}[pin_location $iterm] 0 $iterm}] $count]
}

proc clock_gates {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]
}

proc gate_sinks {gate} {
  return [lmap iterm [[output_net $gate] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_pin {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "no clock pin on [$gate getName]"
}

proc drives_memory {gate} {
  foreach iterm [gate_sinks $gate] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# gate copies
# A gate whose registers spread wider than the gate span, or that clocks more
# registers than a branch should carry, gets a copy for each group of them.
# No branch then crosses the die, and the branches behind the gates keep to
# few levels. The copies share the gate's inputs.
foreach gate [clock_gates] {
  set sinks [gate_sinks $gate]
  if {[span $sinks] <= $::env(CTS_GATE_SPAN) && [llength $sinks] <= $::env(CTS_GATE_SINKS)} continue
  for {set count 2} {$count <= $::env(CTS_GATE_COPIES) + 1} {incr count} {
    set groups [pin_groups $sinks $count]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {span [lindex $group 1]}]]
    set largest [tcl::mathfunc::max {*}[lmap group $groups {llength [lindex $group 1]}]]
    if {$widest <= $::env(CTS_GATE_SPAN) && $largest <= $::env(CTS_GATE_SINKS)} break
  }
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[string map {/ _} [$gate getName]]_copy${index}_clock"]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lindex $groups $index 1] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  utl::info FLW 25 [format "%s: %d sinks over %.0f um, %d copies" [$gate getName] [llength $sinks] [span $sinks] [expr {[llength $groups] - 1}]]
}

# Every gate sits at the centre of its registers and takes the larger cell,
# because it drives the root of its branch.
foreach gate [clock_gates] {
  lassign [centre [gate_sinks $gate]] x y
  $gate setLocation [microns $x] [microns $y]
  $gate setPlacementStatus PLACED
  replace_cell $gate $::env(CTS_GATE_CELL)
}
global_connect
legalize

# trunk
# Each test mux drives a few root buffers beside it, and each root buffer
# drives a few taps, also beside the mux. A tap drives the wire towards its
# group of gates, and a repeater on the way drives the gates. Inverters serve
# as tap and repeater where a branch must come early, since an inverter stage
# costs half a buffer stage on a millimetre of met3 or met4. Every register
# sits behind a gate, so the tree builder then builds only behind the gates.
proc add_driver {cell name loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_on_row $name $x $y
  keep_net_layers $::env(CTS_TRUNK_LAYERS) [get_nets ${name}_net]
  return $inst
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# The tap sits beside the mux. The repeaters sit on the way to the group's
# centre, or past it by the path's detour, which lengthens the path of a
# branch that must come later.
proc repeater_places {path} {
  lassign [dict get $path root] root_x root_y
  lassign [dict get $path centre] x y
  set count [llength [dict get $path repeaters]]
  set detour [dict get $path detour]
  if {$detour > 0} {
    set core [[ord::get_db_block] getCoreArea]
    set bounds [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
    set dx [expr {$x - $root_x}]
    set dy [expr {$y - $root_y}]
    set step_x [expr {$dx >= 0 ? 1 : -1}]
    set step_y [expr {$dy > 0 ? 1 : -1}]
    if {abs($dx) > abs($dy)} {
      set x [expr {max([lindex $bounds 0] + 10, min([lindex $bounds 2] - 20, $x + $step_x * $detour))}]
    } else {
      set y [expr {max([lindex $bounds 1] + 10, min([lindex $bounds 3] - 20, $y + $step_y * $detour))}]
    }
    set count [expr {$count - 1}]
    set places [list [list $x $y]]
  } else {
    set places {}
  }
  for {set stage $count} {$stage > 0} {incr stage -1} {
    set share [expr {double($stage) / ($count + 1)}]
    set places [linsert $places 0 [list [expr {$root_x + $share * ($x - $root_x)}] [expr {$root_y + $share * ($y - $root_y)}]]]
  }
  return $places
}

proc swap_cell {name cell} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $cell} {
    return
  }
  set input [[input_pin $inst] getNet]
  set output [output_net $inst]
  lassign [location $inst] x y
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [input_pin $inst] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  place_on_row $name $x $y
  set_dont_touch [get_cells $name]
}

# cells and repeater places of a path from its balance notch: first the
# ladder of ever slower tap and repeater pairs, then the detour
proc shape_path {name} {
  set path [dict get $::paths $name]
  set steps [llength $::env(CTS_TRUNK_TAPS)]
  set notch [dict get $path notch]
  set rung [expr {min($notch, $steps - 1)}]
  dict set path detour [expr {max(0, $notch - $steps + 1) * $::env(CTS_DETOUR_STEP)}]
  dict set ::paths $name $path
  swap_cell [dict get $path tap] [lindex $::env(CTS_TRUNK_TAPS) $rung]
  foreach repeater [dict get $path repeaters] place [repeater_places $path] {
    swap_cell $repeater [lindex $::env(CTS_TRUNK_REPEATERS) $rung]
    set inst [[ord::get_db_block] findInst $repeater]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    place_on_row $repeater {*}$place
    $inst setDoNotTouch 1
  }
}

proc build_trunk {mux_name prefix groups} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  lassign [location $mux] mux_x mux_y
  set tap_inputs {}
  set index 0
  foreach group $groups {
    lassign $group centre loads
    lassign $centre x y
    set reach [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    set pairs [expr {max(1, int(ceil($reach / (2.0 * $::env(CTS_TRUNK_REACH)))))}]
    set path [dict create root [list $mux_x $mux_y] centre $centre detour 0 notch 0 \
      gates [lmap iterm $loads {$iterm getInst}] tap ${prefix}_tap_$index repeaters {}]
    for {set stage [expr {2 * $pairs - 1}]} {$stage > 0} {incr stage -1} {
      dict lappend path repeaters ${prefix}_repeater_${index}_$stage
    }
    dict set path repeaters [lreverse [dict get $path repeaters]]
    foreach repeater [lreverse [dict get $path repeaters]] place [lreverse [repeater_places $path]] {
      set loads [list [input_pin [add_driver [lindex $::env(CTS_TRUNK_REPEATERS) 0] $repeater $loads {*}$place]]]
    }
    lappend tap_inputs [input_pin [add_driver [lindex $::env(CTS_TRUNK_TAPS) 0] ${prefix}_tap_$index $loads $mux_x $mux_y]]
    dict set ::paths ${prefix}_tap_$index $path
    utl::info FLW 22 [format "%s tap %d for %d gates about %.0f %.0f um, %.0f um from the root, %d repeaters" \
      $prefix $index [llength [lindex $group 1]] $x $y $reach [llength [dict get $path repeaters]]]
    incr index
  }

  # root buffers, each for a share of the taps
  set count [expr {int(ceil([llength $tap_inputs] / double($::env(CTS_ROOT_FANOUT))))}]
  for {set root 0} {$root < $count} {incr root} {
    set loads [lrange $tap_inputs [expr {$root * [llength $tap_inputs] / $count}] [expr {($root + 1) * [llength $tap_inputs] / $count - 1}]]
    set buffer [add_driver $::env(CTS_TRUNK_ROOT_CELL) ${prefix}_root_$root $loads [expr {$mux_x + 4.0}] [expr {$mux_y - 2.72}]]
    [input_pin $buffer] connect [output_net $mux]
  }
  foreach inst [lindex [clock_fanout [output_net $mux] {buffer inverter} ${prefix}_*] 0] {
    set_dont_touch [get_cells [$inst getName]]
  }
  utl::info FLW 27 "$prefix: $count root buffers, $index taps"
}

# The gates go back onto the mux, and the trunk's cells and nets are removed.
proc remove_trunk {mux_name prefix} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  lassign [clock_fanout [output_net $mux] {buffer inverter} ${prefix}_*] cells pins
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach inst $cells {
    odb::dbNet_destroy [output_net $inst]
    odb::dbInst_destroy $inst
  }
  foreach iterm $pins {
    $iterm connect [output_net $mux]
  }
  foreach name [dict keys $::paths ${prefix}_*] {
    dict unset ::paths $name
  }
}

proc mux_gates {mux_name} {
  set gates {}
  foreach iterm [[output_net [[ord::get_db_block] findInst $mux_name]] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_clock_gate [$iterm getInst]]} {
      error "$mux_name drives [pin_name $iterm], which is no clock gate"
    }
    lappend gates $iterm
  }
  return $gates
}

# Memory gates and register gates take taps of their own. Within each kind,
# gates are grouped by position and by the delay of their branches, which
# weighs as a distance: a tap's gates then lie close together, and their
# branches take about as long, so that the tap's path can be balanced as a
# whole.
proc trunk_groups {iterms delays} {
  set groups {}
  foreach memory {1 0} {
    set members [lmap iterm $iterms {expr {[drives_memory [$iterm getInst]] == $memory ? $iterm : [continue]}}]
    if {![llength $members]} continue
    set points [lmap iterm $members {list {*}[pin_location $iterm] [expr {[dict get $delays $iterm] * $::env(CTS_BRANCH_WEIGHT)}] $iterm}]
    lappend groups {*}[point_groups $points [expr {int(ceil([llength $members] / double($::env(CTS_TRUNK_GROUP))))}]]
  }
  return $groups
}

proc check_polarity {} {
  foreach gate [clock_gates] {
    set iterm [clock_pin $gate]
    set inverters 0
    while {1} {
      set driver [[$iterm getNet] getFirstDriverInst]
      if {$driver eq "NULL" || [cell_kind $driver] ni {buffer inverter}} break
      incr inverters [expr {[cell_kind $driver] eq "inverter"}]
      set iterm [input_pin $driver]
    }
    if {$inverters % 2} {
      error "[$gate getName] sees the clock through $inverters inverters"
    }
  }
}

set trunks {
  u_core_test_mux/u_mux core_trunk
  u_bus_test_mux/u_mux bus_trunk
  u_smp_test_mux/u_mux sample_trunk
  u_afe_test_mux/u_mux strobe_trunk
}
set paths {}
foreach {mux_name prefix} $trunks {
  set mux [$block findInst $mux_name]
  lassign [location $mux] x y
  replace_cell $mux $::env(CTS_MUX_CELL)
  $mux setPlacementStatus PLACED
  place_on_row $mux_name $x $y
  set gates [mux_gates $mux_name]
  build_trunk $mux_name $prefix [trunk_groups $gates [dict create {*}[concat {*}[lmap iterm $gates {list $iterm 0.0}]]]]
}
global_connect
legalize
check_polarity

# branches behind the gates
# The raw converter clock and the divider's output also get a tree, for the
# divider, its reset and the sample mux's select registers. Clock nets take no
# non-default rule, since repair behind such a tree can stop on it (ODB-0445).
set tree_nets [lmap gate [clock_gates] {[output_net $gate] getName}]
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
  set root [output_net $pin_buffer]
  lassign [clock_fanout $root {buffer inverter} clkbuf_*] tree_cells sinks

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
  lassign [location $pin_buffer] x y
  place_on_row ${port}_root_buffer $x [expr {$y - 2.72}]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaf [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] \
    -buffer_name ${port}_select_buffer -net_name ${port}_select_net]
  place_on_row [get_full_name $leaf] {*}[centre $loads]
  foreach inst $tree_cells {
    odb::dbNet_destroy [output_net $inst]
    odb::dbInst_destroy $inst
  }
  utl::info FLW 21 "$port: [llength $sinks] pins on the pin buffer, [llength $tree_cells] tree cells removed"
}
legalize
estimate_parasitics -placement

# gate branches
proc branch_arrivals {gate} {
  return [lmap iterm [lindex [clock_fanout [output_net $gate]] 1] {
    get_property [get_pins [pin_name $iterm]] arrival_max_rise
  }]
}

proc clock_arrival {gate} {
  return [get_property [get_pins [pin_name [clock_pin $gate]]] arrival_max_rise]
}

# The trunk is built again once the branches stand, now with the delay of
# each gate's branch.
set delays {}
foreach gate [clock_gates] {
  set arrivals [branch_arrivals $gate]
  dict set delays [clock_pin $gate] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival $gate]}]
}
foreach {mux_name prefix} $trunks {
  remove_trunk $mux_name $prefix
  build_trunk $mux_name $prefix [trunk_groups [mux_gates $mux_name] $delays]
}
global_connect
legalize
check_polarity
estimate_parasitics -placement

# balance
# Each tap path is balanced to the mean arrival at its clock's registers. A
# path whose registers come earlier than the mean by more than the balance
# step takes the next notch, a slower pair of tap and repeater and then a
# longer way past its gates, and a notch that takes it later than the mean by
# more than the step is taken back. Delay cells are left out: their chains
# came out slower on the routed wires than on the estimate, and set the
# latest arrival.
proc path_arrivals {name} {
  return [concat {*}[lmap gate [dict get $::paths $name gates] {branch_arrivals $gate}]]
}

proc path_clock {name} {
  set gate [lindex [dict get $::paths $name gates] 0]
  return [lsort [lmap clock [get_property [get_pins [pin_name [clock_pin $gate]]] clocks] {get_name $clock}]]
}

proc clock_means {} {
  set sums {}
  dict for {name path} $::paths {
    set arrivals [path_arrivals $name]
    dict update sums [path_clock $name] entry {
      lassign [expr {[info exists entry] ? $entry : {0.0 0}}] total count
      set entry [list [expr {$total + [tcl::mathop::+ {*}$arrivals]}] [expr {$count + [llength $arrivals]}]]
    }
  }
  return [dict map {clock entry} $sums {expr {[lindex $entry 0] / [lindex $entry 1]}}]
}

proc path_mean {name} {
  set arrivals [path_arrivals $name]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set step $::env(CTS_BALANCE_STEP)
set last_notch [expr {[llength $::env(CTS_TRUNK_TAPS)] - 1 + int($::env(CTS_DETOUR_LIMIT) / $::env(CTS_DETOUR_STEP))}]
set settled {}
for {set round 0} {$round < 24} {incr round} {
  set means [clock_means]
  set moved {}
  dict for {name path} $paths {
    if {$name in $settled || [dict get $path notch] >= $last_notch} continue
    if {[path_mean $name] < [dict get $means [path_clock $name]] - $step} {
      dict set paths $name notch [expr {[dict get $path notch] + 1}]
      shape_path $name
      lappend moved $name
    }
  }
  if {![llength $moved]} break
  estimate_parasitics -placement
  set undone 0
  foreach name $moved {
    if {[path_mean $name] > [dict get $means [path_clock $name]] + $step} {
      dict set paths $name notch [expr {[dict get $paths $name notch] - 1}]
      shape_path $name
      lappend settled $name
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  utl::info FLW 23 "balance round $round: [llength $moved] paths a notch later, $undone taken back"
}
legalize
estimate_parasitics -placement
dict for {clock mean} [clock_means] {
  utl::info FLW 26 [format "%s: mean register arrival %.3f ns at ss" $clock $mean]
}
dict for {name path} $paths {
  set arrivals [path_arrivals $name]
  utl::info FLW 24 [format "%s: %d gates, notch %d (%s), detour %.0f um, registers %.3f to %.3f ns, mean %.3f ns at ss" \
    $name [llength [dict get $path gates]] [dict get $path notch] [[[$block findInst $name] getMaster] getName] [dict get $path detour] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [path_mean $name]]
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
