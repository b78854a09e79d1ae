source flow/common.tcl

# The spliced DEF read into a new database, with what the DEF leaves out
# taken from the placed database's list.
set eco_dir $::env(ECO_STEP_DIR)
set name $::env(ECO_STEP_NAME)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $eco_dir/$name.spliced.def
set block [ord::get_db_block]

set handle [open $eco_dir/4_place.attributes]
foreach line [split [read $handle] \n] {
  lassign $line kind object status kept
  if {$kind eq "cell"} {
    set inst [$block findInst $object]
    if {$inst eq "NULL"} {
      error "cell $object of the placed database is missing"
    }
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
  } elseif {$kind eq "net"} {
    [$block findNet $object] setDoNotTouch 1
  }
}
close $handle
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground

# Fill comes out under the diodes of antenna repair, and the gaps left
# beside them are filled again.
if {$::env(ECO_FILL)} {
  set removed_fill {}
  set handle [open $eco_dir/$name.diodes]
  foreach line [split [read $handle] \n] {
    if {![llength $line]} continue
    set diode [$block findInst [lindex $line 0]]
    set box [$diode getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
      set fill [$inst getBBox]
      if {[$fill xMin] < [$box xMax] && [$box xMin] < [$fill xMax] && [$fill yMin] < [$box yMax] && [$box yMin] < [$fill yMax]} {
        lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
      }
    }
  }
  close $handle
  filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
  global_connect
  pad_cells
  check_placement -verbose

  # fill taken out by the ECO and not put back, the placement step's and these
  set handle [open $eco_dir/4_place.removed_fill.txt]
  set listed [split [string trim [read $handle]] \n]
  close $handle
  set handle [open $eco_dir/removed_fill.txt w]
  foreach fill [lsort -index 0 [concat $listed $removed_fill]] {
    puts $handle [join $fill " "]
  }
  close $handle
  utl::info FLW 110 "[llength $removed_fill] fill cells taken out under diodes"
}

write_db $eco_dir/$name.odb
write_def $eco_dir/$name.def
