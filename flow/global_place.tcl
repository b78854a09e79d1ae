source flow/common.tcl
open_stage 6_pdn

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_stage 7_global_place
