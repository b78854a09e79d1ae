source flow/common.tcl
open_stage 5_taps

# supply nets
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# core grid: met1 rails, met4 straps upright, met5 straps across, ring in the die margin
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_ring -grid core -layers {met4 met5} -widths 5.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_STRAP_WIDTH) -spacing 2.0 -pitch $::env(PDN_MET4_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_STRAP_WIDTH) -spacing 2.0 -pitch $::env(PDN_MET5_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Over the memories only met5 runs. It is joined to their met4 supply pins,
# which run north to south, hence the R0 and MX orientations.
define_pdn_grid -name memories -voltage_domains Core -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -orient {R0 MX} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# every supply net joined
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -floorplanning -error_file $flow_dir/reports/grid_$net.rpt
}

save_stage 6_pdn
