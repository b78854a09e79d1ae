source eco/steps.tcl
open_step $::env(ECO_BASE)

# An instance found by name must be the same kind of cell as in the patched
# netlist: a scan flop stands for its plain flop and a larger size for a
# smaller one. Its pins are taken by name, so a register keeps its polarity.
proc same_kind {inst master} {
  set pattern {^sky130_fd_sc_hd__s?([a-z0-9]+?)_[0-9]+$}
  set placed [[$inst getMaster] getName]
  if {$placed eq $master} {
    return
  }
  if {![regexp $pattern $placed -> placed_kind] || ![regexp $pattern $master -> kind] || $placed_kind ne $kind} {
    error "[$inst getName] is $placed in the database and $master in the patched netlist"
  }
}

set state_masters [read_lines $::env(ECO_STATE_MASTERS)]
set old_data {}
set roots 0
set leaves 0
foreach line [read_lines $::env(ECO_PLAN)] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    leaf {
      lassign $fields - key kind
      if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $fields 3]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "no port [lindex $fields 3] with a net"
        }
        set net [$bterm getNet]
      } else {
        lassign $fields - - - name pin master
        set inst [find_inst $name]
        same_kind $inst $master
        set net [[find_iterm $inst $pin] getNet]
        if {$net eq "NULL"} {
          error "$name/$pin has no net in the database"
        }
      }
      set nets($key) $net
      incr leaves
    }
    net {
      lassign $fields - key name
      set nets($key) [new_net $name]
    }
    cell {
      lassign $fields - name master source
      set inst [new_cell $name $master "cone cell for $source"]
      foreach connection [lrange $fields 4 end] {
        lassign [split $connection =] pin key
        connect [find_iterm $inst $pin] $nets($key)
      }
    }
    root {
      lassign $fields - name pin key master
      set inst [find_inst $name]
      if {$master ni $state_masters} {
        error "$name ($master) holds no state"
      }
      same_kind $inst $master
      set iterm [find_iterm $inst $pin]
      set old [$iterm getNet]
      lappend old_data [join [list [expr {$old eq "NULL" ? "-" : [$old getName]}] $name $pin] \t]
      connect $iterm $nets($key)
      incr roots
    }
  }
}

write_lines $eco_dir/1_cones.old_data $old_data
puts "eco: 1_cones: $roots register pins on new cones, $leaves leaves in the base"
save_step 1_cones
