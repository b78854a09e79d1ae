include = "signoff/grenfell_cdr.toml"

# The workload run streams from the release of afe_rst_n at 904,571.8 ns to its end.
[power]
from_ns = 904571.8
