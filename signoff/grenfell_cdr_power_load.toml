include = "signoff/grenfell_cdr.toml"

# The workload run loads the coefficients with afe_rst_n low until 904,571.8 ns.
[power]
to_ns = 904571.8
