source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# register bus clock
create_clock -name aclk -period 50.3220 [get_ports aclk]
set_clock_uncertainty -setup 1.510 [get_clocks aclk]
set_clock_uncertainty -hold 0.050 [get_clocks aclk]

# mode and test pins
# ADSL2+ is timed with mode_adsl high, which the mode handshake keeps quasi-static.
set_case_analysis 1 [get_ports mode_adsl]
# functional mode: test muxes pass the functional clocks and reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: clock gates follow their enables and scan flops load functional data
set_case_analysis 0 [get_ports scan_en]

# glitch-free muxes
# The select synchronizers stop case analysis, so the enable registers are held
# instead. The core mux then passes clk_a alone.
set_case_analysis 0 [get_pins u_core_mux/enable0_q*/Q]
# core mux: clk_a side open in ADSL2+
set_case_analysis 1 [get_pins u_core_mux/enable1_q*/Q]
# sample mux: afe_clk side closed in ADSL2+
set_case_analysis 0 [get_pins u_smp_mux/enable0_q*/Q]
# sample mux: afe_div4 side open in ADSL2+
set_case_analysis 1 [get_pins u_smp_mux/enable1_q*/Q]

source constraints/ports.sdc

# core streams on clk_a, budgets scaled with the period
set core [at_mean_arrival clk_a]
set_input_delay {*}$core -min 0.0 $stream_inputs
set_input_delay {*}$core -max 11.4 $stream_inputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set_output_delay {*}$core -max 10.0 $stream_outputs

# converter, against the afe_clk pin and the divided clock that the
# converter registers run on
set_input_delay -clock afe_clk -min 0.0 $converter_inputs
set_input_delay -clock afe_clk -max 25.0 $converter_inputs
set_output_delay -clock afe_clk -min 0.0 $converter_outputs
set_output_delay -clock afe_clk -max 22.0 $converter_outputs
set_input_delay -clock afe_div4 -min 0.0 -add_delay $converter_inputs
set_input_delay -clock afe_div4 -max 25.0 -add_delay $converter_inputs
set_output_delay -clock afe_div4 -min 0.0 -add_delay $converter_outputs
set_output_delay -clock afe_div4 -max 22.0 -add_delay $converter_outputs

# register bus, 45% of the aclk period each way
set bus [at_mean_arrival aclk]
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_input_delay {*}$bus -max 22.645 $bus_inputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
set_output_delay {*}$bus -max 22.645 $bus_outputs

source constraints/resets.sdc
source constraints/asynchronous.sdc
source constraints/scan.sdc
