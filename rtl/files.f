rtl/farrow_coefficients_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/event_sync.sv
rtl/clk_gate.sv
rtl/clk_test_mux.sv
rtl/clk_glitch_free_mux.sv
rtl/clk_div4.sv
rtl/mode_switch.sv
rtl/adc_capture.sv
rtl/dac_launch.sv
rtl/dac_strobe.sv
rtl/converter_fifo.sv
rtl/farrow.sv
rtl/nco.sv
rtl/receive_framer.sv
rtl/loop_filter.sv
rtl/pilot_detector.sv
rtl/complex_multiplier.sv
rtl/tone_path.sv
rtl/tx_reference.sv
rtl/twiddle_cordic.sv
rtl/rotation_engine.sv
rtl/coef_bank.sv
rtl/register_file.sv
rtl/axi_lite_slave.sv
rtl/irq.sv
rtl/grenfell_cdr.sv
