source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(FLOW_SDC)

# outline from the floorplan script
source $flow_dir/floorplan_data.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# memories
foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# placement halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps between macros of a row keep general logic out, so that routes
# can leave the macro edges; buffers may still go there.
foreach box $soft_blockages {
  create_blockage -region $box -soft
}

# every macro fixed, inside the core, on the grid, apart and upright or mirrored
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro $name is placed [$inst getOrient]; the floorplan allows R0 and MX only"
  }
  foreach other $macros {
    set there [$other getBBox]
    if {[$box xMin] < [$there xMax] && [$there xMin] < [$box xMax] && [$box yMin] < [$there yMax] && [$there yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != [llength $macro_places]} {
  error "[llength $macros] macros placed, the floorplan has [llength $macro_places]"
}

save_stage 1_floorplan
