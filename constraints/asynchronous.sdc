# mode acknowledge
# mode_ack is sampled by the chip clock controller through its own
# synchronizer; its delay is bounded for a prompt answer.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports mode_ack]
# asynchronous receiver, no hold relation
set_false_path -hold -to [get_ports mode_ack]

# converter fifo synchronizers
# Gray pointers, the sample-edge count, the event handshake and the
# latency setting enter two-flop synchronizers. The bound keeps the skew
# between pointer bits below one core period.
set fifo_synchronizers [get_pins {u_rx_fifo/*/stage1_q*/D u_tx_fifo/*/stage1_q*/D u_rx_fifo/u_event_sync/*/stage1_q*/D u_tx_fifo/u_event_sync/*/stage1_q*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $fifo_synchronizers
# Synchronizer inputs, no hold relation. In vdsl and adsl the two sides run
# on unrelated clocks. In shift both sides run on scan_clk, and scan_en, high
# at every scan_clk edge of the shift protocol, holds each first stage on its
# scan input, so that the D pin captures nothing.
set_false_path -hold -to $fifo_synchronizers

# converter fifo words
# A word is read in the other domain only after the pointer that covers it
# has passed the synchronizer, two reader cycles after it was written.
set fifo_words [get_cells {u_rx_fifo/memory_q* u_tx_fifo/memory_q*}]
set fifo_read [get_pins {u_rx_fifo/read_data_q*/D u_tx_fifo/read_data_q*/D}]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to $fifo_read
# Words stay still for two reader cycles around the read. In vdsl and adsl
# the read register is on the other clock. In shift both ends run on scan_clk,
# and scan_en keeps the read registers on their scan inputs, so the functional
# D pin captures nothing. The words' own chain paths keep their hold check.
set_false_path -hold -from $fifo_words -to $fifo_read

# mode switch synchronizers
# The mode request, the muxes' enables and the sample reset enter the core
# through two-flop synchronizers.
set mode_synchronizers [get_pins u_mode_switch/*/stage1_q*/D]
set_max_delay 10.0 -ignore_clock_latency -to $mode_synchronizers
# synchronizer inputs, no hold relation
set_false_path -hold -to $mode_synchronizers

# clock mux select
# The select leaves the core and enters each side's two-flop synchronizer on
# that side's own falling edge, beside the other side's enable.
set mux_synchronizers [get_pins {u_core_mux/sync*_q*/D u_smp_mux/sync*_q*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $mux_synchronizers
# Synchronizer inputs, no hold relation. In vdsl and adsl the mode switch's
# select and follow registers reach the core mux's first stage of the same
# clock, launched on its rising edge behind the rate mux and the tree and
# captured on the falling edge of the raw clock, so that hold is met by half
# a period. In shift the sample mux's enables pass between afe_clk and
# afe_div4, whose falling edges lie half an afe_clk period apart.
set_false_path -hold -to $mux_synchronizers
