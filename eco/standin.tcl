source flow/common.tcl

# A small edit of the base in the form that the logical steps leave theirs,
# so that the later steps can be tried without them. It is no part of the ECO.
set out $::env(STANDIN_DIR)
read_views
read_db $::env(STANDIN_BASE)
set block [ord::get_db_block]
set database [ord::get_db]
set changed {}
set added {}
set removed {}

proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lappend ::added "$name $master"
  return $cell
}

proc new_net {name} {
  lappend ::changed $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# buffers before data pins
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_rotation_engine/*valid* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend registers [$inst getName]
  }
}
set registers [lrange [lsort $registers] 0 7]
set count 0
foreach name $registers {
  set pin [[$block findInst $name] findITerm D]
  set net [$pin getNet]
  lappend changed [$net getName]
  set master [expr {$count == 3 ? "sky130_fd_sc_hd__and2_0" : "sky130_fd_sc_hd__buf_2"}]
  set cell [new_cell $master eco_standin_cell_$count]
  set output [new_net eco_standin_net_$count]
  if {$master eq "sky130_fd_sc_hd__and2_0"} {
    [$cell findITerm A] connect $net
    [$cell findITerm B] connect $net
  } else {
    [$cell findITerm A] connect $net
  }
  # the last register takes a second buffer, which only new cells reach
  if {$count == [llength $registers] - 1} {
    [$cell findITerm X] connect $output
    set second [new_cell sky130_fd_sc_hd__buf_2 eco_standin_cell_chain]
    set output [new_net eco_standin_net_chain]
    [$second findITerm A] connect [$block findNet eco_standin_net_$count]
    [$second findITerm X] connect $output
  } else {
    [$cell findITerm X] connect $output
  }
  $pin disconnect
  $pin connect $output
  incr count
}

# port buffer at adc_data[10]
set port [$block findNet {adc_data[10]}]
$port setDoNotTouch 0
lappend changed [$port getName]
set buffer [new_cell sky130_fd_sc_hd__buf_2 eco_standin_adc_buffer_10]
set buffered [new_net eco_standin_adc_data_10]
# the base keeps its port nets and their loads dont_touch
foreach iterm [$port getITerms] {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $buffered
  $load setDoNotTouch $kept
}
[$buffer findITerm A] connect $port
[$buffer findITerm X] connect $buffered

# one buffer of the rotation engine taken out, its load moved to its input
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match u_rotation_engine* [$inst getName]] && ![string match rebuffer* [$inst getName]]} continue
  if {[cell_kind $inst] ne "buffer"} continue
  set output [output_net $inst]
  if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [$output getSigType] ne "SIGNAL"} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  lappend changed [$input getName]
  lappend removed "[$inst getName] [[$inst getMaster] getName] dead after its load moved"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  break
}

# a gate between two registers at the far ends of the core, whose long
# input wires break the antenna rule
set ends {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[$inst findITerm Q] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  lassign [$inst getLocation] x y
  if {$y < 600000 || $y > 1300000} continue
  if {$x < 500000 && ![dict exists $ends west]} {
    dict set ends west $net
  } elseif {$x > 2300000 && ![dict exists $ends east]} {
    dict set ends east $net
  }
}
set far [new_cell sky130_fd_sc_hd__and2_0 eco_standin_far]
[$far findITerm A] connect [dict get $ends west]
[$far findITerm B] connect [dict get $ends east]
[$far findITerm X] connect [new_net eco_standin_far_out]
lappend changed [[dict get $ends west] getName] [[dict get $ends east] getName]

foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach {file lines} [list eco_nets.txt [lsort -unique $changed] new_cells.txt $added removed_cells.txt $removed] {
  set handle [open $out/$file w]
  puts $handle [join $lines \n]
  close $handle
}
write_db $out/3_sweep.odb
write_def $out/3_sweep.def
utl::info FLW 90 "stand-in: [llength $added] new cells, [llength $removed] removed, [llength [lsort -unique $changed]] nets changed"
