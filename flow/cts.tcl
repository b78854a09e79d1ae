source flow/common.tcl
read_corner_views
read_db $flow_dir/9_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# clock gates at the centre of their registers
foreach inst [$block getInsts] {
  if {![string match *dlclkp_* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}
legalize

# Clock nets take no non-default rule, since repair behind such a tree can
# stop on it (ODB-0445).
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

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
  # carries the same polarity. The mux input takes the long wire itself. The
  # select registers sit behind one buffer placed among them, because the
  # wire's own slew is above the limit at register clock pins.
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_CELL)] ${port}_root_buffer]
  set root_net [odb::dbNet_create $block ${port}_root_net]
  [$root_buffer findITerm A] connect $root
  [$root_buffer findITerm X] connect $root_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [expr {[$iterm getInst] eq [$block findInst u_core_mux/u_out] ? $root : $root_net}]
  }
  set xs {}
  set ys {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  place_on_row ${port}_root_buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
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
  if {$core_mean - $bus_mean < $::env(CTS_BALANCE_STEP)} break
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
