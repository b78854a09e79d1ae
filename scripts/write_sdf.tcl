# delays of the routed netlist at one corner, from the sign-off's extraction
foreach lib [concat $env(CORNER_LIB) $env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $env(NETLIST)
link_design $env(TOP)
read_spef $env(SPEF)

# port drivers and loads as in the constraints
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tie cells and unused outputs have no wires. More than one net in a hundred
# without parasitics means the extraction is of another layout.
sta::with_output_to_variable report { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $report match unannotated
set nets [llength [get_nets *]]
puts "unannotated drivers: $unannotated of $nets nets"
if {$unannotated * 100 > $nets} {
    puts "Error: the extraction does not match the netlist"
    exit 1
}

# '.' between levels, so that the flat names with '/' stay whole in the file
write_sdf -divider . -digits 4 $env(SDF)
puts "sdf written: $env(SDF)"
