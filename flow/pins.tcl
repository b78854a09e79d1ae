source flow/common.tcl
open_stage 2_scan

# edges and ranges from the pin script
source $flow_dir/pins_data.tcl
foreach group $pin_groups {
  lassign $group edge low high names
  set_io_pin_constraint -group -order -region $edge:$low-$high -pin_names $names
}
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks

save_stage 3_pins
