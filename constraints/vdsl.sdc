source /opt/signoff/sdc.tcl
source constraints/clocks.sdc

# register bus clock
create_clock -name aclk -period 25.1610 [get_ports aclk]
set_clock_uncertainty -setup 0.755 [get_clocks aclk]
set_clock_uncertainty -hold 0.050 [get_clocks aclk]

# mode and test pins
# VDSL2 is timed with mode_adsl low, which the mode handshake keeps quasi-static.
set_case_analysis 0 [get_ports mode_adsl]
# functional mode: test muxes pass the functional clocks and reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]
# functional mode: clock gates follow their enables and scan flops load functional data
set_case_analysis 0 [get_ports scan_en]

# glitch-free muxes
# The select synchronizers stop case analysis, so the enable registers are held
# instead. The core mux then passes clk_v alone.
set_case_analysis 1 [get_pins u_core_mux/enable0_q*/Q]
# core mux: clk_a side closed in VDSL2
set_case_analysis 0 [get_pins u_core_mux/enable1_q*/Q]
# sample mux: afe_clk side open in VDSL2
set_case_analysis 1 [get_pins u_smp_mux/enable0_q*/Q]
# sample mux: afe_div4 side closed in VDSL2
set_case_analysis 0 [get_pins u_smp_mux/enable1_q*/Q]

source constraints/ports.sdc

# core streams on clk_v
set core [at_mean_arrival clk_v]
set_input_delay {*}$core -min 0.0 $stream_inputs
set_input_delay {*}$core -max 5.7 $stream_inputs
set_output_delay {*}$core -min 0.0 $stream_outputs
set_output_delay {*}$core -max 5.0 $stream_outputs

# converter, against the afe_clk pin
set_input_delay -clock afe_clk -min 0.0 $converter_inputs
set_input_delay -clock afe_clk -max 25.0 $converter_inputs
set_output_delay -clock afe_clk -min 0.0 $converter_outputs
set_output_delay -clock afe_clk -max 22.0 $converter_outputs

# register bus, 45% of the aclk period each way
set bus [at_mean_arrival aclk]
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_input_delay {*}$bus -max 11.3225 $bus_inputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
set_output_delay {*}$bus -max 11.3225 $bus_outputs

source constraints/resets.sdc
source constraints/asynchronous.sdc
source constraints/scan.sdc
