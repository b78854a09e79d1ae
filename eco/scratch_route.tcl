source flow/common.tcl

# The scratch layout holds every net but the ECO's as special wiring, so
# global and detailed routing see only the ECO's nets. It is read from its
# DEF: a database in which nets were made special crashes the router.
set eco_dir $::env(ECO_STEP_DIR)
set scratch $::env(ECO_SCRATCH)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $scratch.def
set block [ord::get_db_block]

# no cell moves here, diodes apart
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYER_RANGE) -clock $::env(SIGNAL_LAYER_RANGE)
lassign [split $::env(SIGNAL_LAYER_RANGE) -] bottom top

# memory inputs stay below met4, as in the flow's global route
set memory_inputs {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm getIoType] eq "INPUT"} {
      lappend memory_inputs [$net getName]
    }
  }
}
if {[llength $memory_inputs]} {
  keep_net_layers $::env(MEMORY_INPUT_LAYERS) [get_nets [lsort -unique $memory_inputs]]
}

set nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]
utl::info FLW 100 "[llength $nets] nets to route, [llength [lsort -unique $memory_inputs]] of them memory inputs"

# The held wiring fills much of the global router's capacity, which it
# counts as overflow, so congestion is allowed and the detailed router
# decides.
global_route -allow_congestion -congestion_report_file $eco_dir/reports/[file tail $scratch].congestion.rpt

# Router markers and antenna violations of one round, from the reports.
proc route_round {round} {
  set drc $::eco_dir/reports/[file tail $::scratch].drc_$round.rpt
  detailed_route -bottom_routing_layer $::bottom -top_routing_layer $::top -output_drc $drc -verbose 1
  set markers 0
  if {[file exists $drc]} {
    set file [open $drc]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  set antennas [check_antennas -report_file $::eco_dir/reports/[file tail $::scratch].antenna_$round.rpt]
  utl::info FLW 101 "round $round: $markers router markers, $antennas antenna violations"
  lappend ::rounds [list $round $markers $antennas]
  return [list $markers $antennas]
}

file delete {*}[glob -nocomplain $eco_dir/reports/[file tail $scratch].drc_*.rpt $eco_dir/reports/[file tail $scratch].antenna_*.rpt]
set rounds {}
lassign [route_round 1] markers antennas
write_def $scratch.routed_1.def
file delete $scratch.routed.def

# Antenna repair and detailed route, until both are clean. Diodes need free
# sites, so the scratch layout gives up its fill, and the splice takes out
# the fill under every diode placed here.
set round 1
set limit $::env(ECO_ANTENNA_ROUNDS)
while {($markers || $antennas) && $round < $limit} {
  incr round
  if {$antennas} {
    remove_fillers
    pad_cells
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
  }
  lassign [route_round $round] markers antennas
}

set report [open $eco_dir/reports/[file tail $scratch].rounds.rpt w]
puts $report [format "%-6s %15s %20s" round "router markers" "antenna violations"]
foreach entry $rounds {
  puts $report [format "%-6s %15d %20d" {*}$entry]
}
close $report
if {$markers || $antennas} {
  error "after $round rounds: $markers router markers, $antennas antenna violations"
}
write_def $scratch.routed.def
