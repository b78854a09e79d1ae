# resets
# The resets are asserted asynchronously and released through synchronizers,
# so only the spread of their arrival is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# reset release is sampled by synchronizers, so hold has no meaning
set_false_path -hold -from $reset_inputs
