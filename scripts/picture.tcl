read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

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
