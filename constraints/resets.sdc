# resets
# Each reset port reaches, through timed paths, only the stages of its
# two-flop synchronizers and the clock muxes' registers below. Registers
# beyond take the synchronizers' outputs and are timed from them.

# reset synchronizers
# The reset is asserted asynchronously and its release is sampled by the
# synchronizer's first stage, so only the spread of its arrival is bounded.
set reset_synchronizers [get_pins {u_*_reset/stage*_q*/RESET_B u_core_running_sync/stage*_q*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs -to $reset_synchronizers
# release sampled by the first stage, no hold relation
set_false_path -hold -from $reset_inputs -to $reset_synchronizers

# clock mux registers
# The muxes' select stages take core_rst_n and afe_rst_n from the port, since
# the clocks that they select stop in reset. Each is either the first stage of
# the select synchronizer, whose next stage takes a late release, or samples a
# stage that still holds its reset value, so a release near its edge changes
# nothing.
set mux_resets [get_pins {u_core_mux/*_q*/RESET_B u_smp_mux/*_q*/RESET_B}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs -to $mux_resets
# asynchronous release as above, no hold relation
set_false_path -hold -from $reset_inputs -to $mux_resets
