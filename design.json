{
  "top": "grenfell_cdr",
  "files": [
    "rtl/farrow_coefficients_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/event_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_test_mux.sv",
    "rtl/clk_glitch_free_mux.sv",
    "rtl/clk_div4.sv",
    "rtl/mode_switch.sv",
    "rtl/adc_capture.sv",
    "rtl/dac_launch.sv",
    "rtl/dac_strobe.sv",
    "rtl/converter_fifo.sv",
    "rtl/farrow.sv",
    "rtl/nco.sv",
    "rtl/receive_framer.sv",
    "rtl/loop_filter.sv",
    "rtl/pilot_detector.sv",
    "rtl/complex_multiplier.sv",
    "rtl/tone_path.sv",
    "rtl/tx_reference.sv",
    "rtl/twiddle_cordic.sv",
    "rtl/rotation_engine.sv",
    "rtl/coef_bank.sv",
    "rtl/register_file.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/irq.sv",
    "rtl/grenfell_cdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_v",
      "period_ns": 12.5805,
      "target_ns": 12.5805
    },
    {
      "port": "clk_a",
      "period_ns": 25.161,
      "target_ns": 25.161
    },
    {
      "port": "aclk",
      "period_ns": 25.161,
      "target_ns": 25.161
    },
    {
      "port": "afe_clk",
      "period_ns": 56.6123,
      "target_ns": 56.6123
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grenfell_cdr_tb",
    "files": [
      "tb/grenfell_cdr_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/converter_model.sv",
      "tb/grenfell_cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adsl_reference",
      "+test=slip_vdsl",
      "+test=slip_adsl",
      "+test=slip_stream",
      "+test=resets",
      "+test=errors",
      "+test=access",
      "+test=converter_adsl",
      "+test=mode_change",
      "+test=mode_change_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/__main__.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vdsl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
