source flow/common.tcl
open_stage 7_global_place

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]

# The test mux that clocks a register in shift, across buffers and clock gates
proc clock_domain {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match $::env(SCAN_TEST_MUXES) [$driver getName]]} {
      return [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master]} {
      return ""
    }
    set net [[$driver findITerm [expr {[regexp {clkp_} $master] ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# position along a Hilbert curve over the core, so that neighbours on a chain
# are neighbours on the die
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc output_net {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "scan register [$inst getName] has no output net"
}

proc synchronizer_first_stage {name} {
  foreach pattern $::env(SCAN_NO_CHAIN_END) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan registers by domain
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set order 12
set grid [expr {(1 << $order) - 1}]
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set name [$inst getName]
  foreach pattern $::env(SCAN_EXEMPT) {
    if {[string match $pattern $name]} {
      error "scan register $name lies under the exempt pattern $pattern"
    }
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan register $name has no test mux on its clock"
  }
  lassign [$inst getLocation] x y
  set gx [expr {int(double($x - [$core xMin]) / $span * $grid)}]
  set gy [expr {int(double($y - [$core yMin]) / $span * $grid)}]
  dict lappend domains $domain [list [hilbert_index $order $gx $gy] $inst]
}

# Domains follow one another, largest first, and the sequence is cut into
# equal chains, so that a chain changes domain at most where a cut misses a
# domain's end.
set sequence {}
foreach domain [lsort -command {apply {{a b} {expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} [dict keys $domains]] {
  utl::info FLW 10 "scan: [llength [dict get $domains $domain]] registers behind $domain"
  foreach entry [lsort -integer -index 0 [dict get $domains $domain]] {
    lappend sequence [list $domain [lindex $entry 1]]
  }
}
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain that changes domain starts and ends in its first domain, so that
# both scan ports of every chain stay on the core clock.
set arranged {}
foreach elements $chains {
  set domain [lindex $elements 0 0]
  set run 0
  while {$run < [llength $elements] && [lindex $elements $run 0] eq $domain} {
    incr run
  }
  if {$run < [llength $elements]} {
    set half [expr {$run / 2}]
    set elements [concat [lrange $elements 0 [expr {$half - 1}]] [lrange $elements $run end] [lrange $elements $half [expr {$run - 1}]]]
  }
  lappend arranged $elements
}
set chains $arranged

# No chain ends on a synchronizer's first stage, whose input the last shift
# would otherwise meet as a crossing. The last such register trades places
# with the nearest one ahead of it in the same domain.
set fixed {}
foreach elements $chains {
  set last [expr {[llength $elements] - 1}]
  if {[synchronizer_first_stage [[lindex $elements $last 1] getName]]} {
    set domain [lindex $elements $last 0]
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      if {[lindex $elements $k 0] eq $domain && ![synchronizer_first_stage [[lindex $elements $k 1] getName]]} {
        set moved [lindex $elements $k]
        lset elements $k [lindex $elements $last]
        lset elements $last $moved
        break
      }
    }
  }
  lappend fixed $elements
}
set chains $fixed

# stitch
set report [open $flow_dir/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %-50s %s" chain length lockups first last]
set order_file [open $flow_dir/scan_order.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set chain_lockups 0
  foreach element $elements {
    lassign $element domain inst
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect

    # A lockup latch, open while the launching clock is low, holds the data
    # for half a cycle where the chain passes to another domain's tree.
    if {$previous ne "" && [lindex $previous 0] ne $domain} {
      set name scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[[lindex $previous 1] findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr chain_lockups
      puts $order_file "$chain $name"
    }
    $scan_input connect $net
    puts $order_file "$chain [string map {\\ {}} [$inst getName]]"
    set net [output_net $inst]
    set previous $element
  }
  incr lockups $chain_lockups

  # The scan output's buffer, tied low in the source, now reads the chain's end.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used && [string match *conb* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  puts $report [format "%-6d %7d %8d  %-50s %s" $chain [llength $elements] $chain_lockups \
    [string map {\\ {}} [[lindex $elements 0 1] getName]] [string map {\\ {}} [[lindex $elements end 1] getName]]]
}
close $order_file
close $report
utl::info FLW 11 "scan: $total registers on $chain_count chains, $lockups lockup latches"

# every scan register reads the enable, across the placer's buffers, and sits on a chain
proc reads_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq "scan_en"} {
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(?:clk)?(buf|inv)_\d} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} continue
  set source [$scan_input getNet]
  if {$source eq "NULL" || $source eq [output_net $inst]} {
    error "scan register [$inst getName] is not stitched"
  }
  if {![reads_scan_enable [[$inst findITerm SCE] getNet]]} {
    error "scan register [$inst getName] does not read scan_en"
  }
}

save_stage 8_scan_chains
