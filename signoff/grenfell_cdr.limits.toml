kind = "block"
kit = "sky130hd"

# twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# setup at ss, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = ["clk_v"]
modes = ["vdsl", "adsl", "shift"]
period_ns = 12.5805
uncertainty_ns = [0.05, 0.378]

[[timing.clock]]
name = ["clk_a"]
modes = ["vdsl", "adsl", "shift"]
period_ns = 25.161
uncertainty_ns = [0.05, 0.755]

[[timing.clock]]
name = ["aclk"]
modes = ["vdsl"]
period_ns = 25.161
uncertainty_ns = [0.05, 0.755]

[[timing.clock]]
name = ["aclk"]
modes = ["adsl"]
period_ns = 50.3221
uncertainty_ns = [0.05, 1.510]

[[timing.clock]]
name = ["afe_clk"]
modes = ["vdsl", "adsl", "shift"]
period_ns = 56.6123
uncertainty_ns = [0.05, 1.699]

[[timing.clock]]
name = ["afe_div4"]
modes = ["vdsl", "adsl", "shift"]
period_ns = 226.4493
uncertainty_ns = [0.05, 6.794]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core-clock streams, scaled with the period in adsl
[[timing.port]]
name = ["fft_*", "rxs_*", "map_*", "ifft_*", "eq_*"]
modes = ["vdsl"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["fft_*", "rxs_*", "map_*", "ifft_*", "eq_*"]
modes = ["adsl"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 10.0]

# converter, against the clock pin
[[timing.port]]
name = ["adc_*", "dac_*"]
modes = ["vdsl", "adsl"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 22.0]
against = "pin"

# register bus
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["vdsl", "adsl"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_tones_per_kcycle"
min = 1000

[[goal]]
figure = "bench_eq_latency_cycles"
max = 10

[[goal]]
figure = "bench_slip_cycles_vdsl"
max = 3000

[[goal]]
figure = "bench_slip_cycles_adsl"
max = 3000

# the 3:2 outline at 48% starting utilization of the RTL frozen at 121a261,
# the slip revision (400,051 um2 of cells and 1,991,769 um2 of macros: core
# 2730.56 x 1825.12 um, die 2771.04 x 1868.64 um with the 20 um margin)
[[goal]]
figure = "die_area_um2"
max = 5178100
