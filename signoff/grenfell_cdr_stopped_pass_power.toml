include = "signoff/grenfell_cdr.toml"

# The bench's mode_change_write run stops a pass in RUN: the restart reaches
# the rotation engine at the core edge of 141,455.1 ns, in cycle 328 of RUN,
# and the core runs on clk_a from then on. The window opens after the gated
# pulses of that edge have fallen and closes after the edge that takes the
# first bus turn (141,580.9 ns), before that turn can open a twiddle stage
# gate, so any twiddle gate that toggles in it does so on a stale valid bit.
[power]
workload = "test=mode_change_write"
mode = "vdsl"
from_ns = 141470.0
to_ns = 141590.0
