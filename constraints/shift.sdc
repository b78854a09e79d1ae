source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# tester clock
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# test pins
# Scan shift: the test muxes pass scan_clk to every register behind them and
# the reset synchronizers are bypassed. The raw clocks still reach the clock
# muxes' own select registers and the divider.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

# Every other port is timed against the tester, which drives inputs 2 to 4 ns
# after the scan_clk edge at the registers and strobes outputs 8 ns before
# the next one. The resets are among them, since test_mode bypasses their
# synchronizers.
set tester_inputs [get_ports -filter "direction == input" {scan_en scan_in* fft_* rxs_* map_* ifft_* eq_* adc_* s_axi_* core_rst_n afe_rst_n aresetn}]
set tester_outputs [get_ports -filter "direction == output" {scan_out* fft_* rxs_* map_* ifft_* eq_* dac_* s_axi_* irq}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -min 2.0 $tester_inputs
set_input_delay {*}$tester -max 4.0 $tester_inputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
set_output_delay {*}$tester -max 8.0 $tester_outputs

source constraints/asynchronous.sdc

# mode request
# mode_adsl is asynchronous and enters a two-flop synchronizer; only its
# arrival spread is bounded.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports mode_adsl]
# synchronizer input, no hold relation
set_false_path -hold -from [get_ports mode_adsl]

# converter strobe
# In shift the strobe register runs on scan_clk while the divider that sets
# its phase keeps the raw afe_clk, so its input is bounded as a crossing.
set strobe_input [get_pins u_dac_strobe/strobe_q*/D]
set_max_delay 10.0 -ignore_clock_latency -to $strobe_input
# crossing into the strobe register, no hold relation
set_false_path -hold -to $strobe_input

# raw-clock registers
# The clock muxes' select registers and the divider keep their raw clocks in
# shift, so the tester's resets reach them asynchronously.
# The bound counts from the scan_clk edge at its source, ahead of the tester's
# 4 ns and the tree's mean arrival (under 6 ns at ss), which leaves about
# 10 ns inside the block, as in the functional modes.
set raw_resets [get_pins {u_core_mux/*/RESET_B u_smp_mux/*/RESET_B u_afe_div_reset/*/RESET_B u_afe_div4/*/RESET_B}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs -to $raw_resets
# asynchronous to the raw clocks, no hold relation
set_false_path -hold -from $reset_inputs -to $raw_resets

# tester inputs into synchronizers
# The tester, the synchronizers' first stages and the strobe register all run
# on scan_clk in shift, so these are ordinary scan_clk paths. The crossing
# bounds above count from the source edge and leave the tester's input delay,
# which counts from the tree's mean arrival, no room. These paths get the
# scan_clk period less its setup uncertainty, clock latency included.
set synchronizer_inputs [get_pins {u_dac_strobe/strobe_q*/D u_mode_switch/*/stage1_q*/D u_rx_fifo/*/stage1_q*/D u_tx_fifo/*/stage1_q*/D u_rx_fifo/u_event_sync/*/stage1_q*/D u_tx_fifo/u_event_sync/*/stage1_q*/D}]
set_max_delay 38.8 -from $tester_inputs -to $synchronizer_inputs
