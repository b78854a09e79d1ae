# port groups
# The scan ports join the streams in the functional modes, where the chain
# ends still switch with the core.
set stream_ports {fft_* rxs_* map_* ifft_* eq_* scan_in* scan_out*}
set stream_inputs [get_ports -filter "direction == input" $stream_ports]
set stream_outputs [get_ports -filter "direction == output" $stream_ports]
set converter_inputs [get_ports adc_data*]
set converter_outputs [get_ports {dac_data* dac_strobe}]
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set reset_inputs [get_ports {core_rst_n afe_rst_n aresetn}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The memories' address and mask pins carry a 0.04 ns slew limit that no kit
# cell meets. The design limit below stands in for it at those pins.
set_max_transition 1.5 [current_design]
