# pll outputs
create_clock -name clk_v -period 12.5805 [get_ports clk_v]
set_clock_uncertainty -setup 0.378 [get_clocks clk_v]
set_clock_uncertainty -hold 0.050 [get_clocks clk_v]

create_clock -name clk_a -period 25.1610 [get_ports clk_a]
set_clock_uncertainty -setup 0.755 [get_clocks clk_a]
set_clock_uncertainty -hold 0.050 [get_clocks clk_a]

# converter clock
create_clock -name afe_clk -period 56.6123 [get_ports afe_clk]
set_clock_uncertainty -setup 1.699 [get_clocks afe_clk]
set_clock_uncertainty -hold 0.050 [get_clocks afe_clk]

# The divided clock sits on the buffer after the counter, since a generated
# clock on the counter's own output stops the tree builder.
create_generated_clock -name afe_div4 -source [get_ports afe_clk] -divide_by 4 [get_pins u_afe_div4/u_out/X]
set_clock_uncertainty -setup 6.794 [get_clocks afe_div4]
set_clock_uncertainty -hold 0.050 [get_clocks afe_div4]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry twice the
# derate of the kit cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
