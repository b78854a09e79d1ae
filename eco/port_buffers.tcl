source eco/steps.tcl
open_step $eco_dir/1_cones.odb

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1]) / double([$::block getDbUnitsPerMicron])}]
}

# An input pin whose nearest load lies farther than the reach has lost its
# buffer beside the pin. A new buffer takes that net's loads onto a net of
# its own, and is to be placed at the core edge level with the pin.
set reach $::env(ECO_PORT_REACH)
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]] {
  lassign $bterm name bterm
  if {![string match $::env(ECO_PORTS) $name] || [$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set pin [center [$bterm getBBox]]
  set nearest ""
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
    if {[$iterm isInputSignal]} {
      set length [distance $pin [center [[$iterm getInst] getBBox]]]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
        set load [$iterm getInst]
      }
    }
  }
  if {$nearest eq ""} {
    error "port $name drives no cell"
  }
  puts [format "eco: %-14s nearest load %-28s %7.1f um" $name [$load getName] $nearest]
  if {$nearest <= $reach} continue

  set tag [string map {[ _ ] {}} $name]
  set target [list [expr {[$core xMin] / double($microns)}] [expr {[lindex $pin 1] / double($microns)}]]
  set buffer [new_cell eco_${tag}_buffer $::env(ECO_PORT_BUFFER) \
    [format "port buffer of %s, at the core edge near (%.2f, %.2f) um" $name {*}$target]]
  set buffered_net [new_net eco_$tag]
  foreach iterm $loads {
    connect $iterm $buffered_net
  }
  connect [find_iterm $buffer A] $net
  connect [find_iterm $buffer X] $buffered_net
  incr buffered
}

puts "eco: 2_port_buffers: $buffered port buffers, reach $reach um"
save_step 2_port_buffers
