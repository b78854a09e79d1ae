source flow/common.tcl

# one corner a session: with several loaded, a view takes the slow corner's
# clock-to-output at the fast one and hides hold misses at the top
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

read_constraints $::env(HANDOFF_SDC_MODEL)
if {[llength [get_clocks *]] == 0} {
  error "$::env(HANDOFF_SDC_MODEL) defines no clock"
}

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(MODEL_OUT)
