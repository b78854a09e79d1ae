set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner first so that it sets the units
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF) $::env(SRAM_LEF)
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# sources
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# Registers keep their names and stored polarity, also constant and equal
# ones, so that the reference check pairs them with the source and the
# constraints find the mux enable registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept for their cell counts while logic is optimised across
# their borders, which times as a flat build does.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# always-enabled clock gates stay, so every register sits behind one
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_counts.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
