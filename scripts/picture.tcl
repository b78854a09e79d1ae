read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# The routed view shows the signal and clock wires over the cells, without
# the supply grid, which would hide them.
if {$::env(PICTURE_VIEW) eq "routed"} {
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
} else {
  # Cell density in 20 um bins. Taps are left out, or their columns would
  # cover the logic with a uniform stripe.
  gui::set_heatmap Placement Taps 0
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement Alpha 150
  gui::set_heatmap Placement ShowLegend 0

  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE)
}
