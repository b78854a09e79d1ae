source flow/common.tcl
open_stage 4_clock_roots

# Taps every 14 um in alternate rows keep each well within the kit's 15 um.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage 5_taps
