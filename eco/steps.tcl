set eco_dir $::env(ECO_DIR)

proc open_step {database} {
  read_db $database
  set ::block [ord::get_db_block]
  array unset ::changed_nets
  set ::new_cells {}
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines {}]
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  set ::changed_nets($name) 1
  return $net
}

proc new_cell {name master note} {
  if {[$::block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "no master $master"
  }
  lappend ::new_cells [join [list $name $master $note] \t]
  return [odb::dbInst_create $::block $library_cell $name]
}

# Placement repair left some cells and nets dont_touch. The mark is lifted
# for the edit alone and set again, so that later repair still keeps off them.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
      puts "eco: dont_touch lifted for the edit: [$object getName]"
    }
  }
  if {$old ne "NULL"} {
    set ::changed_nets([$old getName]) 1
    $iterm disconnect
  }
  $iterm connect $net
  set ::changed_nets([$net getName]) 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# The wires of every net whose pins changed are destroyed, so that the
# router takes each of them whole.
proc save_step {name} {
  set nets {}
  foreach net_name [lsort [array names ::changed_nets]] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net_name
  }
  global_connect
  write_lines $::eco_dir/$name.nets $nets
  write_lines $::eco_dir/$name.cells $::new_cells
  write_db $::eco_dir/$name.odb
  write_def $::eco_dir/$name.def
  puts "eco: $name: [llength $::new_cells] cells added, [llength $nets] nets changed"
}
