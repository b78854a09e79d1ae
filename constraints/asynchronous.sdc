# mode acknowledge
# mode_ack is sampled by the chip clock controller through its own
# synchronizer; its delay is bounded for a prompt answer.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports mode_ack]
# asynchronous receiver, no hold relation
set_false_path -hold -to [get_ports mode_ack]

# converter fifo synchronizers
# Gray pointers, the sample-edge toggle, the event handshake and the
# latency setting enter two-flop synchronizers. The bound keeps the skew
# between pointer bits below one core period.
set fifo_synchronizers [get_pins {u_rx_fifo/*/stage1_q*/D u_tx_fifo/*/stage1_q*/D u_rx_fifo/u_event_sync/*/stage1_q*/D u_tx_fifo/u_event_sync/*/stage1_q*/D}]
set_max_delay 10.0 -ignore_clock_latency -to $fifo_synchronizers
# synchronizer inputs, no hold relation
set_false_path -hold -to $fifo_synchronizers

# converter fifo words
# A word is read in the other domain only after the pointer that covers it
# has passed the synchronizer, two reader cycles after it was written.
set fifo_words [get_cells {u_rx_fifo/memory_q* u_tx_fifo/memory_q*}]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words
# words stay still for two reader cycles around the read
set_false_path -hold -from $fifo_words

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
# synchronizer inputs, no hold relation
set_false_path -hold -to $mux_synchronizers
