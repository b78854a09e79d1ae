module grenfell_cdr #(
  parameter int FARROW_TAPS = 4
) (
  // clocks, resets and mode
  input  logic        clk_v,
  input  logic        clk_a,
  input  logic        aclk,
  input  logic        afe_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        afe_rst_n,
  input  logic        aresetn,
  input  logic        mode_adsl,
  output logic        mode_ack,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // received bins from the FFT
  input  logic        fft_valid,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic [10:0] fft_tone,
  input  logic [2:0]  fft_tag,
  output logic        fft_ready,

  // resampled receive samples to the FFT
  output logic        rxs_valid,
  output logic [15:0] rxs_data,
  output logic        rxs_first,
  output logic [2:0]  rxs_tag,
  input  logic        rxs_ready,

  // transmit tones from the mapper
  input  logic        map_valid,
  input  logic [31:0] map_data,
  input  logic        map_last,
  output logic        map_ready,

  // transmit samples from the IFFT
  input  logic        ifft_valid,
  input  logic [15:0] ifft_data,
  output logic        ifft_ready,

  // equalized tones to the demapper
  output logic        eq_valid,
  output logic [31:0] eq_data,
  output logic [10:0] eq_tone,
  input  logic        eq_ready,

  // converter
  input  logic [15:0] adc_data,
  output logic [15:0] dac_data,
  output logic        dac_strobe,

  // register bus
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  localparam int BANKS = 7;

  // a unit's pipeline empties into its output buffer this many edges after the
  // edge that accepts an input
  localparam int TONE_HOLD = 7;
  localparam int FARROW_HOLD = 2 * FARROW_TAPS;

  // stage groups of the rotation engine, at two CORDIC iterations a stage
  localparam int ROTATION_GROUPS = 17;

  // clocks
  logic core_clk_mux;
  logic core_clk;
  logic core_clk_free;
  logic tone_clk;
  logic reference_clk;
  logic rotation_clk;
  logic rx_clk;
  logic tx_clk;
  logic loop_clk;
  logic regs_clk;
  logic [BANKS-1:0] bank_clk;
  logic [BANKS-1:0] macro_clk;
  logic [ROTATION_GROUPS-1:0] rotation_stage_clk;
  logic tx_memory_clk;
  logic configuration_clk;
  logic slip_count_clk;
  logic afe_div4;
  logic [1:0] afe_phase;
  logic smp_clk_mux;
  logic smp_clk;
  logic smp_clk_free;
  logic afe_clk_test;
  logic afe_clk_free;
  logic bus_clk;
  logic bus_clk_free;
  logic bus_gclk;
  logic core_select;
  logic core_active0;
  logic core_active1;
  logic smp_active0;
  logic smp_active1;

  // resets
  logic core_rst_n_int;
  logic core_rst_sync_n;
  logic fifo_rst_in_n;
  logic unused_fifo_core_rst_n;
  logic fifo_core_rst_sync_n;
  logic fifo_core_clear;
  logic unused_fifo_smp_rst_n;
  logic fifo_smp_rst_sync_n;
  logic fifo_smp_clear;
  logic smp_rst_n;
  logic smp_rst_sync_n;
  logic afe_div_rst_n;
  logic afe_div_rst_sync_n;
  logic bus_rst_n;
  logic bus_rst_sync_n;
  logic core_running_bus;
  logic unused_core_running_n;
  logic core_released_bus;
  logic unused_core_released_n;

  // clock enables
  logic tone_enable;
  logic reference_enable;
  logic rotation_enable;
  logic rx_enable;
  logic tx_enable;
  logic loop_enable_clock;
  logic regs_enable;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] macro_enable;
  logic [ROTATION_GROUPS-1:0] rotation_stage_enable;
  logic tx_memory_enable;
  logic configuration_enable;
  logic slip_count_enable;
  logic bus_enable;

  // mode and hold
  logic stream_hold;
  logic mode;
  logic tx_top_up;
  logic tx_topped_up;

  // core clock: rate mux, test mux
  logic unused_core_next0;
  logic smp_next0;

  clk_glitch_free_mux u_core_mux (
    .clk0    (clk_v),
    .clk1    (clk_a),
    .rst0_n  (core_rst_n),
    .rst1_n  (core_rst_n),
    .select  (core_select),
    .clk_out (core_clk_mux),
    .active0 (core_active0),
    .active1 (core_active1),
    .next0   (unused_core_next0)
  );

  clk_test_mux u_core_test_mux (
    .clk_func  (core_clk_mux),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  // sample clock: divider, rate mux, test mux
  // the divider and its reset synchronizer run on the raw converter clock, like the mux select flops
  reset_sync u_afe_div_reset (
    .clk        (afe_clk),
    .rst_in_n   (afe_rst_n),
    .test_mode  (test_mode),
    .rst_n      (afe_div_rst_n),
    .rst_sync_n (afe_div_rst_sync_n)
  );

  clk_div4 u_afe_div4 (
    .clk     (afe_clk),
    .rst_n   (afe_div_rst_n),
    .clk_out (afe_div4),
    .phase   (afe_phase)
  );

  clk_glitch_free_mux #(
    .CLEAR_ENABLES (1'b1),
    .LOOK_AHEAD0   (1'b1)
  ) u_smp_mux (
    .clk0    (afe_clk),
    .clk1    (afe_div4),
    .rst0_n  (afe_rst_n),
    .rst1_n  (afe_rst_n),
    .select  (core_select),
    .clk_out (smp_clk_mux),
    .active0 (smp_active0),
    .active1 (smp_active1),
    .next0   (smp_next0)
  );

  clk_test_mux u_smp_test_mux (
    .clk_func  (smp_clk_mux),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  // converter clock for the strobe register
  clk_test_mux u_afe_test_mux (
    .clk_func  (afe_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (afe_clk_test)
  );

  // register-bus clock
  clk_test_mux u_bus_test_mux (
    .clk_func  (aclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  // clock gates
  // the free-running gates keep the reset synchronizers, the mode switch and the
  // FIFO ends at the same insertion delay as the gated logic
  clk_gate u_gate_core (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (core_clk_free)
  );

  clk_gate u_gate_tone (
    .clk         (core_clk),
    .enable      (tone_enable),
    .test_enable (scan_en),
    .gclk        (tone_clk)
  );

  clk_gate u_gate_ref (
    .clk         (core_clk),
    .enable      (reference_enable),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  clk_gate u_gate_rot (
    .clk         (core_clk),
    .enable      (rotation_enable),
    .test_enable (scan_en),
    .gclk        (rotation_clk)
  );

  clk_gate u_gate_rx (
    .clk         (core_clk),
    .enable      (rx_enable),
    .test_enable (scan_en),
    .gclk        (rx_clk)
  );

  clk_gate u_gate_tx (
    .clk         (core_clk),
    .enable      (tx_enable),
    .test_enable (scan_en),
    .gclk        (tx_clk)
  );

  // resampler datapath gates: the history, each edge of the pipeline and the
  // output storage, each enabled by the valid bit of the sample that enters it
  logic                     rx_history_enable;
  logic [2*FARROW_TAPS-1:0] rx_stage_enable;
  logic                     rx_storage_enable;
  logic                     rx_history_clk;
  logic [2*FARROW_TAPS-1:0] rx_stage_clk;
  logic                     rx_storage_clk;
  logic                     tx_history_enable;
  logic [2*FARROW_TAPS-1:0] tx_stage_enable;
  logic                     tx_storage_enable;
  logic                     tx_history_clk;
  logic [2*FARROW_TAPS-1:0] tx_stage_clk;
  logic                     tx_storage_clk;

  clk_gate u_gate_rx_history (
    .clk         (core_clk),
    .enable      (rx_history_enable),
    .test_enable (scan_en),
    .gclk        (rx_history_clk)
  );

  for (genvar stage = 0; stage < 2 * FARROW_TAPS; stage++) begin : g_gate_rx_stage
    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (rx_stage_enable[stage]),
      .test_enable (scan_en),
      .gclk        (rx_stage_clk[stage])
    );
  end

  clk_gate u_gate_rx_storage (
    .clk         (core_clk),
    .enable      (rx_storage_enable),
    .test_enable (scan_en),
    .gclk        (rx_storage_clk)
  );

  clk_gate u_gate_tx_history (
    .clk         (core_clk),
    .enable      (tx_history_enable),
    .test_enable (scan_en),
    .gclk        (tx_history_clk)
  );

  for (genvar stage = 0; stage < 2 * FARROW_TAPS; stage++) begin : g_gate_tx_stage
    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (tx_stage_enable[stage]),
      .test_enable (scan_en),
      .gclk        (tx_stage_clk[stage])
    );
  end

  clk_gate u_gate_tx_storage (
    .clk         (core_clk),
    .enable      (tx_storage_enable),
    .test_enable (scan_en),
    .gclk        (tx_storage_clk)
  );

  clk_gate u_gate_loop (
    .clk         (core_clk),
    .enable      (loop_enable_clock),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  clk_gate u_gate_regs (
    .clk         (core_clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gclk        (regs_clk)
  );

  // register file configuration and slip count
  clk_gate u_gate_regs_configuration (
    .clk         (core_clk),
    .enable      (configuration_enable),
    .test_enable (scan_en),
    .gclk        (configuration_clk)
  );

  clk_gate u_gate_regs_slip_count (
    .clk         (core_clk),
    .enable      (slip_count_enable),
    .test_enable (scan_en),
    .gclk        (slip_count_clk)
  );

  // transmit FIFO entries, open in cycles with a sample offered
  clk_gate u_gate_tx_memory (
    .clk         (core_clk),
    .enable      (tx_memory_enable),
    .test_enable (scan_en),
    .gclk        (tx_memory_clk)
  );

  // rotation engine stages, each gate opened by its stage valid bit
  clk_gate u_gate_rot_operand (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[0]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[0])
  );

  clk_gate u_gate_rot_product (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[1]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[1])
  );

  clk_gate u_gate_rot_angle (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[2]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[2])
  );

  clk_gate u_gate_rot_twiddle0 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[3]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[3])
  );

  clk_gate u_gate_rot_twiddle1 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[4]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[4])
  );

  clk_gate u_gate_rot_twiddle2 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[5]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[5])
  );

  clk_gate u_gate_rot_twiddle3 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[6]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[6])
  );

  clk_gate u_gate_rot_twiddle4 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[7]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[7])
  );

  clk_gate u_gate_rot_twiddle5 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[8]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[8])
  );

  clk_gate u_gate_rot_twiddle6 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[9]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[9])
  );

  clk_gate u_gate_rot_twiddle7 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[10]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[10])
  );

  clk_gate u_gate_rot_twiddle8 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[11]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[11])
  );

  clk_gate u_gate_rot_twiddle9 (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[12]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[12])
  );

  clk_gate u_gate_rot_data (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[13]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[13])
  );

  clk_gate u_gate_rot_carry (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[14]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[14])
  );

  clk_gate u_gate_rot_sum (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[15]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[15])
  );

  clk_gate u_gate_rot_result (
    .clk         (core_clk),
    .enable      (rotation_stage_enable[16]),
    .test_enable (scan_en),
    .gclk        (rotation_stage_clk[16])
  );

  clk_gate u_gate_feq0 (
    .clk         (core_clk),
    .enable      (macro_enable[0]),
    .test_enable (scan_en),
    .gclk        (macro_clk[0])
  );

  clk_gate u_gate_feq0_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gclk        (bank_clk[0])
  );

  clk_gate u_gate_feq1 (
    .clk         (core_clk),
    .enable      (macro_enable[1]),
    .test_enable (scan_en),
    .gclk        (macro_clk[1])
  );

  clk_gate u_gate_feq1_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gclk        (bank_clk[1])
  );

  clk_gate u_gate_feq2 (
    .clk         (core_clk),
    .enable      (macro_enable[2]),
    .test_enable (scan_en),
    .gclk        (macro_clk[2])
  );

  clk_gate u_gate_feq2_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[2]),
    .test_enable (scan_en),
    .gclk        (bank_clk[2])
  );

  clk_gate u_gate_feq3 (
    .clk         (core_clk),
    .enable      (macro_enable[3]),
    .test_enable (scan_en),
    .gclk        (macro_clk[3])
  );

  clk_gate u_gate_feq3_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[3]),
    .test_enable (scan_en),
    .gclk        (bank_clk[3])
  );

  clk_gate u_gate_echo (
    .clk         (core_clk),
    .enable      (macro_enable[4]),
    .test_enable (scan_en),
    .gclk        (macro_clk[4])
  );

  clk_gate u_gate_echo_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[4]),
    .test_enable (scan_en),
    .gclk        (bank_clk[4])
  );

  clk_gate u_gate_txref0 (
    .clk         (core_clk),
    .enable      (macro_enable[5]),
    .test_enable (scan_en),
    .gclk        (macro_clk[5])
  );

  clk_gate u_gate_txref0_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[5]),
    .test_enable (scan_en),
    .gclk        (bank_clk[5])
  );

  clk_gate u_gate_txref1 (
    .clk         (core_clk),
    .enable      (macro_enable[6]),
    .test_enable (scan_en),
    .gclk        (macro_clk[6])
  );

  clk_gate u_gate_txref1_ctrl (
    .clk         (core_clk),
    .enable      (bank_enable[6]),
    .test_enable (scan_en),
    .gclk        (bank_clk[6])
  );

  // the sample domain has work at every sample-clock edge
  clk_gate u_gate_smp (
    .clk         (smp_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (smp_clk_free)
  );

  clk_gate u_gate_afe (
    .clk         (afe_clk_test),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (afe_clk_free)
  );

  clk_gate u_gate_bus_reset (
    .clk         (bus_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (bus_clk_free)
  );

  clk_gate u_gate_bus (
    .clk         (bus_clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gclk        (bus_gclk)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk        (core_clk_free),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n_int),
    .rst_sync_n (core_rst_sync_n)
  );

  // A reset of either domain empties both FIFOs. Each end takes its own domain's
  // reset asynchronously and the other domain's at its own clock edges, from the
  // edge-cleared output of these synchronizers, so that no register that the
  // other reset leaves running sees a clear between its edges.
  assign fifo_rst_in_n = core_rst_n && afe_rst_n;

  reset_sync u_fifo_core_reset (
    .clk        (core_clk_free),
    .rst_in_n   (fifo_rst_in_n),
    .test_mode  (test_mode),
    .rst_n      (unused_fifo_core_rst_n),
    .rst_sync_n (fifo_core_rst_sync_n)
  );

  reset_sync u_fifo_smp_reset (
    .clk        (smp_clk_free),
    .rst_in_n   (fifo_rst_in_n),
    .test_mode  (test_mode),
    .rst_n      (unused_fifo_smp_rst_n),
    .rst_sync_n (fifo_smp_rst_sync_n)
  );

  assign fifo_core_clear = !fifo_core_rst_sync_n;
  assign fifo_smp_clear  = !fifo_smp_rst_sync_n;

  reset_sync u_smp_reset (
    .clk        (smp_clk_free),
    .rst_in_n   (afe_rst_n),
    .test_mode  (test_mode),
    .rst_n      (smp_rst_n),
    .rst_sync_n (smp_rst_sync_n)
  );

  reset_sync u_bus_reset (
    .clk        (bus_clk_free),
    .rst_in_n   (aresetn),
    .test_mode  (test_mode),
    .rst_n      (bus_rst_n),
    .rst_sync_n (bus_rst_sync_n)
  );

  // the core reset stops the core clock, so the bus watches the port itself
  reset_sync u_core_running_sync (
    .clk        (bus_clk_free),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (unused_core_running_n),
    .rst_sync_n (core_running_bus)
  );

  // The core's registers take their reset values at its first edges after the
  // release, so the interrupt follows the core's internal reset, not the port.
  reset_sync u_core_released_sync (
    .clk        (bus_clk_free),
    .rst_in_n   (core_rst_n_int),
    .test_mode  (test_mode),
    .rst_n      (unused_core_released_n),
    .rst_sync_n (core_released_bus)
  );

  // mode change
  mode_switch u_mode_switch (
    .clk          (core_clk_free),
    .rst_n        (core_rst_n_int),
    .mode_adsl    (mode_adsl),
    .smp_rst_n    (afe_div_rst_sync_n),
    .core_active0 (core_active0),
    .core_active1 (core_active1),
    .smp_active0  (smp_active0),
    .smp_active1  (smp_active1),
    .topped_up    (tx_topped_up),
    .top_up       (tx_top_up),
    .core_select  (core_select),
    .stream_hold  (stream_hold),
    .mode         (mode),
    .mode_ack     (mode_ack)
  );

  // a mode change restarts the framing, the steps and the pass queue
  logic mode_previous_q;
  logic framing_restart;

  always_ff @(posedge core_clk_free or negedge core_rst_n_int) begin
    if (!core_rst_n_int) begin
      mode_previous_q <= 1'b0;
    end else begin
      mode_previous_q <= mode;
    end
  end

  assign framing_restart = mode != mode_previous_q;

  // converter registers
  logic [15:0] adc_sample;
  logic        adc_sample_valid;
  logic        dac_load;
  logic [15:0] dac_sample;

  adc_capture u_adc_capture (
    .clk          (smp_clk_free),
    .rst_n        (smp_rst_n),
    .adc_data     (adc_data),
    .sample       (adc_sample),
    .sample_valid (adc_sample_valid)
  );

  dac_launch u_dac_launch (
    .clk        (smp_clk_free),
    .rst_sync_n (smp_rst_sync_n),
    .sample_in  (dac_sample),
    .load       (dac_load),
    .dac_data   (dac_data)
  );

  // the strobe looks ahead to the mux enables of the next sample edge, so no
  // strobe falls in the gap while the sample mux changes clocks
  dac_strobe u_dac_strobe (
    .clk            (afe_clk_free),
    .rst_sync_n     (afe_div_rst_sync_n),
    .phase          (afe_phase),
    .full_rate      (smp_next0),
    .divided_active (smp_active1),
    .strobe         (dac_strobe)
  );

  // converter FIFOs
  logic        configuration_min_latency;
  logic        rx_fifo_valid;
  logic        rx_fifo_ready;
  logic [15:0] rx_fifo_data;
  logic        rx_fifo_pull;
  logic        rx_started;
  logic        rx_overflow;
  logic        rx_underflow;
  logic        tx_fifo_valid;
  logic [15:0] tx_fifo_data;
  logic        tx_pull;
  logic        tx_pull_taken;
  logic        tx_started;
  logic        tx_overflow;
  logic        tx_underflow;
  logic        unused_rx_memory_enable;
  logic        unused_rx_topped_up;

  converter_fifo #(
    .DIRECTION (1'b0)
  ) u_rx_fifo (
    .clk           (core_clk_free),
    .rst_n         (core_rst_n_int),
    .smp_clk       (smp_clk_free),
    .smp_rst_n     (smp_rst_n),
    .clear         (fifo_core_clear),
    .smp_clear     (fifo_smp_clear),
    .min_latency   (configuration_min_latency),
    .wr_valid      (adc_sample_valid),
    .wr_data       (adc_sample),
    .memory_clk    (1'b0),
    .memory_enable (unused_rx_memory_enable),
    .rd_valid      (rx_fifo_valid),
    .rd_ready      (rx_fifo_ready),
    .rd_data       (rx_fifo_data),
    .pull          (rx_fifo_pull),
    .pull_taken    (1'b0),
    .top_up        (1'b0),
    .topped_up     (unused_rx_topped_up),
    .started       (rx_started),
    .overflow      (rx_overflow),
    .underflow     (rx_underflow)
  );

  converter_fifo #(
    .DIRECTION (1'b1)
  ) u_tx_fifo (
    .clk           (core_clk_free),
    .rst_n         (core_rst_n_int),
    .smp_clk       (smp_clk_free),
    .smp_rst_n     (smp_rst_n),
    .clear         (fifo_core_clear),
    .smp_clear     (fifo_smp_clear),
    .min_latency   (configuration_min_latency),
    .wr_valid      (tx_fifo_valid),
    .wr_data       (tx_fifo_data),
    .memory_clk    (tx_memory_clk),
    .memory_enable (tx_memory_enable),
    .rd_valid      (dac_load),
    .rd_ready      (1'b1),
    .rd_data       (dac_sample),
    .pull          (tx_pull),
    .pull_taken    (tx_pull_taken),
    .top_up        (tx_top_up),
    .topped_up     (tx_topped_up),
    .started       (tx_started),
    .overflow      (tx_overflow),
    .underflow     (tx_underflow)
  );

  // resamplers
  // a sample reset empties them with the FIFOs, so no sample from before it leaves
  logic        rx_accept;
  logic [17:0] nco_mu;
  logic [15:0] nco_mu_tx;
  logic        tx_in_ready;
  logic        tx_in_valid;
  logic        tx_accept;
  logic        tx_extra;
  logic        tx_skip;
  logic        tx_owed_taken;
  logic [3:0]  rx_in_flight;
  logic        sample_first;
  logic [2:0]  sample_tag;
  logic        sample_drop;
  logic        sample_repeat;
  logic [8:0]  sample_repeat_count;

  assign rx_accept = rx_fifo_valid && rx_fifo_ready;

  farrow #(
    .TAPS      (FARROW_TAPS),
    .SIGNED_MU (1'b1),
    .FRAMED    (1'b1)
  ) u_rx_farrow (
    .clk            (rx_clk),
    .rst_n          (core_rst_n_int),
    .history_clk    (rx_history_clk),
    .stage_clk      (rx_stage_clk),
    .storage_clk    (rx_storage_clk),
    .history_enable (rx_history_enable),
    .stage_enable   (rx_stage_enable),
    .storage_enable (rx_storage_enable),
    .stream_hold    (stream_hold),
    .in_valid       (rx_fifo_valid),
    .in_ready       (rx_fifo_ready),
    .in_data        (rx_fifo_data),
    .in_mu          (nco_mu),
    .in_shift       (1'b1),
    .in_emit        (1'b1),
    .in_first       (sample_first),
    .in_tag         (sample_tag),
    .in_drop        (sample_drop),
    .in_repeat      (sample_repeat),
    .repeat_count   (sample_repeat_count),
    .restart        (framing_restart),
    .occupancy      (rx_in_flight),
    .out_valid      (rxs_valid),
    .out_ready      (rxs_ready),
    .out_data       (rxs_data),
    .out_first      (rxs_first),
    .out_tag        (rxs_tag)
  );

  // the IFFT is pulled at the FIFO's pace and only when the resampler has room.
  // After an NCO carry the next output takes one more IFFT sample, which enters
  // the history alone; after a borrow it takes none and is made again from the
  // same history, so the transmit delay never steps
  logic [3:0] unused_tx_in_flight;
  logic       unused_tx_first;
  logic [2:0] unused_tx_tag;

  assign tx_in_valid = tx_pull && (ifft_valid || tx_skip);
  assign ifft_ready = tx_pull && tx_in_ready && !tx_skip;
  assign tx_accept = tx_in_valid && tx_in_ready;
  assign tx_pull_taken = tx_accept && !tx_extra;
  assign tx_owed_taken = tx_accept && (tx_extra || tx_skip);

  // Its output feeds the transmit FIFO, not a port, so samples in flight keep
  // moving into the FIFO while the streams are held for a mode change.
  farrow #(
    .TAPS        (FARROW_TAPS),
    .HOLD_OUTPUT (1'b0)
  ) u_tx_farrow (
    .clk            (tx_clk),
    .rst_n          (core_rst_n_int),
    .history_clk    (tx_history_clk),
    .stage_clk      (tx_stage_clk),
    .storage_clk    (tx_storage_clk),
    .history_enable (tx_history_enable),
    .stage_enable   (tx_stage_enable),
    .storage_enable (tx_storage_enable),
    .stream_hold    (stream_hold),
    .in_valid       (tx_in_valid),
    .in_ready       (tx_in_ready),
    .in_data        (ifft_data),
    .in_mu          (nco_mu_tx),
    .in_shift       (!tx_skip),
    .in_emit        (!tx_extra),
    .in_first       (1'b0),
    .in_tag         (3'd0),
    .in_drop        (1'b0),
    .in_repeat      (1'b0),
    .repeat_count   (9'd0),
    .restart        (1'b0),
    .occupancy      (unused_tx_in_flight),
    .out_valid      (tx_fifo_valid),
    .out_ready      (1'b1),
    .out_data       (tx_fifo_data),
    .out_first      (unused_tx_first),
    .out_tag        (unused_tx_tag)
  );

  // framing of the receive stream, counted as samples enter the resampler
  logic [9:0]        configuration_extension_vdsl;
  logic [9:0]        configuration_extension_adsl;
  logic [7:0]        configuration_bound_vdsl;
  logic [7:0]        configuration_bound_adsl;
  logic [15:0]       configuration_step_margin;
  logic              step_command_plus;
  logic              step_command_minus;
  logic              frame_shift;
  logic [12:0]       frame_shift_value;
  logic              nco_step_plus;
  logic              nco_step_minus;
  logic              framer_midpoint;
  logic              entry_valid;
  logic [2:0]        entry_tag;
  logic [11:0]       entry_multiple;
  logic signed [2:0] slip_count_delta;
  logic [9:0]        displacement;
  logic              framer_pending;
  logic              framer_active;

  receive_framer u_receive_framer (
    .clk               (rx_clk),
    .rst_n             (core_rst_n_int),
    .mode              (mode),
    .restart           (framing_restart),
    .in_flight         (rx_in_flight),
    .extension_vdsl    (configuration_extension_vdsl),
    .extension_adsl    (configuration_extension_adsl),
    .bound_vdsl        (configuration_bound_vdsl),
    .bound_adsl        (configuration_bound_adsl),
    .command_plus      (step_command_plus),
    .command_minus     (step_command_minus),
    .frame_shift       (frame_shift),
    .frame_shift_value (frame_shift_value),
    .accept            (rx_accept),
    .step_plus         (nco_step_plus),
    .step_minus        (nco_step_minus),
    .midpoint          (framer_midpoint),
    .sample_first      (sample_first),
    .sample_tag        (sample_tag),
    .sample_drop       (sample_drop),
    .sample_repeat     (sample_repeat),
    .repeat_count      (sample_repeat_count),
    .entry_valid       (entry_valid),
    .entry_tag         (entry_tag),
    .entry_multiple    (entry_multiple),
    .slip_count_delta  (slip_count_delta),
    .displacement      (displacement),
    .pending           (framer_pending),
    .active            (framer_active)
  );

  // timing loop
  logic [31:0] nco_increment;
  logic [31:0] nco_phase;
  logic [31:0] loop_integral;
  logic        phase_write;
  logic [31:0] phase_write_data;
  logic        pilot_valid;
  logic [21:0] pilot_z_re;
  logic [21:0] pilot_z_im;
  logic        pilot_error_valid;
  logic [23:0] pilot_error;
  logic        configuration_loop_enable;
  logic        configuration_echo_enable;
  logic [10:0] configuration_pilot_tone;
  logic        configuration_ref_i_negative;
  logic        configuration_ref_q_negative;
  logic [3:0]  configuration_kp;
  logic [3:0]  configuration_ki;
  logic [31:0] configuration_nominal;
  logic [1:0]  configuration_offset;

  nco u_nco (
    .clk              (loop_clk),
    .rst_n            (core_rst_n_int),
    .restart          (framing_restart),
    .advance          (rx_accept),
    .increment        (nco_increment),
    .phase_write      (phase_write),
    .phase_write_data (phase_write_data),
    .step_margin      (configuration_step_margin),
    .midpoint         (framer_midpoint),
    .tx_owed_taken    (tx_owed_taken),
    .phase            (nco_phase),
    .mu               (nco_mu),
    .mu_tx            (nco_mu_tx),
    .step_plus        (nco_step_plus),
    .step_minus       (nco_step_minus),
    .tx_extra         (tx_extra),
    .tx_skip          (tx_skip)
  );

  pilot_detector u_pilot_detector (
    .clk            (loop_clk),
    .rst_n          (core_rst_n_int),
    .pilot_valid    (pilot_valid),
    .pilot_z_re     (pilot_z_re),
    .pilot_z_im     (pilot_z_im),
    .ref_i_negative (configuration_ref_i_negative),
    .ref_q_negative (configuration_ref_q_negative),
    .error_valid    (pilot_error_valid),
    .error          (pilot_error)
  );

  loop_filter u_loop_filter (
    .clk         (loop_clk),
    .rst_n       (core_rst_n_int),
    .error_valid (pilot_error_valid),
    .error       (pilot_error),
    .enable      (configuration_loop_enable),
    .kp          (configuration_kp),
    .ki          (configuration_ki),
    .nominal     (configuration_nominal),
    .increment   (nco_increment),
    .integral    (loop_integral)
  );

  // tone path
  logic              symbol_done;
  logic              rx_symbol_start;
  logic              rx_symbol_end;
  logic [2:0]        rx_symbol_tag;
  logic              queue_ready;
  logic [2:0]        head_tag;
  logic              pass_go;
  logic              tag_error;
  logic              ref_read_enable;
  logic [8:0]        ref_address;
  logic              ref_bank;
  logic              ref_valid;
  logic [3:0]        tone_feq_read_enable;
  logic [3:0][8:0]   tone_feq_read_address;
  logic              tone_echo_read_enable;
  logic [8:0]        tone_echo_read_address;
  logic              pass_active;

  logic [BANKS-1:0]       bank_read1_enable;
  logic [BANKS-1:0][8:0]  bank_read1_address;
  logic [BANKS-1:0][31:0] bank_read1_data;
  logic [BANKS-1:0]       bank_primary_request;
  logic [BANKS-1:0]       bank_primary_write;
  logic [BANKS-1:0][8:0]  bank_primary_address;
  logic [BANKS-1:0][31:0] bank_primary_write_data;
  logic [BANKS-1:0][31:0] bank_read0_data;
  logic [BANKS-1:0]       bank_read0_valid_primary;
  logic [BANKS-1:0]       sram_csb0;
  logic [BANKS-1:0]       sram_web0;
  logic [BANKS-1:0][3:0]  sram_wmask0;
  logic [BANKS-1:0][8:0]  sram_addr0;
  logic [BANKS-1:0][31:0] sram_din0;
  logic [BANKS-1:0][31:0] sram_dout0;
  logic [BANKS-1:0]       sram_csb1;
  logic [BANKS-1:0][8:0]  sram_addr1;
  logic [BANKS-1:0][31:0] sram_dout1;

  tone_path u_tone_path (
    .clk               (tone_clk),
    .rst_n             (core_rst_n_int),
    .rst_sync_n        (core_rst_sync_n),
    .mode              (mode),
    .restart           (framing_restart),
    .stream_hold       (stream_hold),
    .echo_enable       (configuration_echo_enable),
    .pilot_tone        (configuration_pilot_tone),
    .fft_valid         (fft_valid),
    .fft_re            (fft_re),
    .fft_im            (fft_im),
    .fft_tone          (fft_tone),
    .fft_tag           (fft_tag),
    .fft_ready         (fft_ready),
    .eq_valid          (eq_valid),
    .eq_data           (eq_data),
    .eq_tone           (eq_tone),
    .eq_ready          (eq_ready),
    .queue_ready       (queue_ready),
    .head_tag          (head_tag),
    .pass_active       (pass_active),
    .pass_go           (pass_go),
    .tag_error         (tag_error),
    .symbol_done       (symbol_done),
    .rx_symbol_start   (rx_symbol_start),
    .rx_symbol_end     (rx_symbol_end),
    .rx_symbol_tag     (rx_symbol_tag),
    .ref_read_enable   (ref_read_enable),
    .ref_address       (ref_address),
    .ref_bank          (ref_bank),
    .ref_valid         (ref_valid),
    .ref_read_data0    (bank_read1_data[5]),
    .ref_read_data1    (bank_read1_data[6]),
    .feq_read_enable   (tone_feq_read_enable),
    .feq_read_address  (tone_feq_read_address),
    .feq_read_data     (bank_read1_data[3:0]),
    .echo_read_enable  (tone_echo_read_enable),
    .echo_read_address (tone_echo_read_address),
    .echo_read_data    (bank_read1_data[4]),
    .pilot_valid       (pilot_valid),
    .pilot_z_re        (pilot_z_re),
    .pilot_z_im        (pilot_z_im)
  );

  // transmit reference
  logic [1:0]  reference_request;
  logic [1:0]  reference_write;
  logic [8:0]  reference_address;
  logic [31:0] reference_write_data;
  logic        ref_late;
  logic        ref_overwritten;

  tx_reference u_tx_reference (
    .clk                (reference_clk),
    .rst_n              (core_rst_n_int),
    .restart            (framing_restart),
    .stream_hold        (stream_hold),
    .offset             (configuration_offset),
    .map_valid          (map_valid),
    .map_data           (map_data),
    .map_last           (map_last),
    .map_ready          (map_ready),
    .rx_symbol_start    (rx_symbol_start),
    .rx_symbol_end      (rx_symbol_end),
    .rx_symbol_tag      (rx_symbol_tag),
    .ref_bank           (ref_bank),
    .ref_valid          (ref_valid),
    .primary_request    (reference_request),
    .primary_write      (reference_write),
    .primary_address    (reference_address),
    .primary_write_data (reference_write_data),
    .ref_late           (ref_late),
    .ref_overwritten    (ref_overwritten)
  );

  // rotation engine
  logic              bus_access_busy;
  logic [2:0]        queued;
  logic              slip_overflow;
  logic [11:0]       rotation_count;
  logic              turn_request;
  logic              turn_inverse;
  logic              turn_echo;
  logic [10:0]       turn_tone;
  logic [31:0]       turn_data;
  logic              turn_valid;
  logic [31:0]       turn_result;
  logic [4:0]        rotation_write_request;
  logic [8:0]        rotation_write_address;
  logic [31:0]       rotation_write_data;
  logic [4:0]        rotation_read1_select;
  logic [8:0]        rotation_read1_address;
  logic              rotation_active;

  rotation_engine u_rotation_engine (
    .clk             (rotation_clk),
    .rst_n           (core_rst_n_int),
    .rst_sync_n      (core_rst_sync_n),
    .restart         (framing_restart),
    .mode            (mode),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_multiple  (entry_multiple),
    .queue_ready     (queue_ready),
    .head_tag        (head_tag),
    .queued          (queued),
    .slip_overflow   (slip_overflow),
    .rotation_count  (rotation_count),
    .pass_go         (pass_go),
    .bus_access_busy (bus_access_busy),
    .pass_active     (pass_active),
    .turn_request    (turn_request),
    .turn_inverse    (turn_inverse),
    .turn_echo       (turn_echo),
    .turn_tone       (turn_tone),
    .turn_data       (turn_data),
    .turn_valid      (turn_valid),
    .turn_result     (turn_result),
    .write_request   (rotation_write_request),
    .write_address   (rotation_write_address),
    .write_data      (rotation_write_data),
    .read1_select    (rotation_read1_select),
    .read1_address   (rotation_read1_address),
    .read1_data      (bank_read1_data[4:0]),
    .stage_clk       (rotation_stage_clk),
    .stage_enable    (rotation_stage_enable),
    .active          (rotation_active)
  );

  // coefficient and reference banks
  // port 1 of u_feq0..3 and u_echo goes to the rotation engine only in cycles it
  // reads there, which are between symbols
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read1_enable[b] = rotation_read1_select[b] || tone_feq_read_enable[b];
      bank_read1_address[b] = rotation_read1_select[b] ? rotation_read1_address : tone_feq_read_address[b];
    end
    bank_read1_enable[4] = rotation_read1_select[4] || tone_echo_read_enable;
    bank_read1_address[4] = rotation_read1_select[4] ? rotation_read1_address : tone_echo_read_address;
    bank_read1_enable[5] = ref_read_enable;
    bank_read1_address[5] = ref_address;
    bank_read1_enable[6] = ref_read_enable;
    bank_read1_address[6] = ref_address;
  end

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      bank_primary_request[b] = rotation_write_request[b];
      bank_primary_write[b] = 1'b1;
      bank_primary_address[b] = rotation_write_address;
      bank_primary_write_data[b] = rotation_write_data;
    end
    for (int b = 5; b < 7; b++) begin
      bank_primary_request[b] = reference_request[b-5];
      bank_primary_write[b] = reference_write[b-5];
      bank_primary_address[b] = reference_address;
      bank_primary_write_data[b] = reference_write_data;
    end
  end

  // register file
  logic                   bus_request;
  logic                   bus_write;
  logic [13:0]            bus_address;
  logic [31:0]            bus_write_data;
  logic [3:0]             bus_write_strobe;
  logic                   bus_ack;
  logic [1:0]             bus_response;
  logic [31:0]            bus_read_data;
  logic                   bus_ready;
  logic [BANKS-1:0]       coef_request;
  logic                   coef_write;
  logic [8:0]             coef_address;
  logic [31:0]            coef_write_data;
  logic [BANKS-1:0]       coef_grant;
  logic [BANKS-1:0]       coef_read_valid;
  logic                   irq_request;
  logic                   regs_active;
  logic                   state_busy;

  assign state_busy = nco_step_plus || nco_step_minus || framer_pending || queue_ready || pass_active;

  register_file u_register_file (
    .clk                  (regs_clk),
    .rst_n                (core_rst_n_int),
    .rst_sync_n           (core_rst_sync_n),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_write_strobe     (bus_write_strobe),
    .bus_ack              (bus_ack),
    .bus_response         (bus_response),
    .bus_read_data        (bus_read_data),
    .bus_ready            (bus_ready),
    .coef_request         (coef_request),
    .coef_write           (coef_write),
    .coef_address         (coef_address),
    .coef_write_data      (coef_write_data),
    .coef_grant           (coef_grant),
    .coef_read_valid      (coef_read_valid),
    .coef_read_data       (bank_read0_data),
    .bus_access_busy      (bus_access_busy),
    .pass_active          (pass_active),
    .fifo_min_latency     (configuration_min_latency),
    .loop_enable          (configuration_loop_enable),
    .echo_enable          (configuration_echo_enable),
    .pilot_tone           (configuration_pilot_tone),
    .ref_i_negative       (configuration_ref_i_negative),
    .ref_q_negative       (configuration_ref_q_negative),
    .kp                   (configuration_kp),
    .ki                   (configuration_ki),
    .nco_nominal          (configuration_nominal),
    .phase_write          (phase_write),
    .phase_write_data     (phase_write_data),
    .reference_offset     (configuration_offset),
    .turn_request         (turn_request),
    .turn_inverse         (turn_inverse),
    .turn_echo            (turn_echo),
    .turn_tone            (turn_tone),
    .turn_data            (turn_data),
    .turn_valid           (turn_valid),
    .turn_result          (turn_result),
    .extension_vdsl       (configuration_extension_vdsl),
    .extension_adsl       (configuration_extension_adsl),
    .bound_vdsl           (configuration_bound_vdsl),
    .bound_adsl           (configuration_bound_adsl),
    .step_margin          (configuration_step_margin),
    .frame_shift          (frame_shift),
    .frame_shift_value    (frame_shift_value),
    .step_plus            (step_command_plus),
    .step_minus           (step_command_minus),
    .slip_count_delta     (slip_count_delta),
    .busy                 (state_busy),
    .queued               (queued),
    .displacement         (displacement),
    .rotation_count       (rotation_count),
    .mode                 (mode_ack),
    .rx_started           (rx_started),
    .tx_started           (tx_started),
    .nco_increment        (nco_increment),
    .nco_phase            (nco_phase),
    .loop_integral        (loop_integral),
    .rx_overflow          (rx_overflow),
    .rx_underflow         (rx_underflow),
    .tx_overflow          (tx_overflow),
    .tx_underflow         (tx_underflow),
    .ref_late             (ref_late),
    .ref_overwritten      (ref_overwritten),
    .slip_overflow        (slip_overflow),
    .tag_error            (tag_error),
    .irq_request          (irq_request),
    .configuration_clk    (configuration_clk),
    .configuration_enable (configuration_enable),
    .slip_count_clk       (slip_count_clk),
    .slip_count_enable    (slip_count_enable),
    .active               (regs_active)
  );

  // register bus
  logic slave_active;
  logic irq_active;

  axi_lite_slave u_axi_lite_slave (
    .clk              (bus_gclk),
    .rst_n            (bus_rst_n),
    .rst_sync_n       (bus_rst_sync_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_write_data   (bus_write_data),
    .bus_write_strobe (bus_write_strobe),
    .bus_ack          (bus_ack),
    .bus_response     (bus_response),
    .bus_read_data    (bus_read_data),
    .core_ready       (bus_ready),
    .core_running     (core_running_bus),
    .active           (slave_active)
  );

  irq u_irq (
    .clk           (bus_gclk),
    .rst_n         (bus_rst_n),
    .request       (irq_request),
    .core_released (core_released_bus),
    .irq_out       (irq),
    .active        (irq_active)
  );

  coef_bank u_feq0_ctrl (
    .clk                   (bank_clk[0]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[0]),
    .read1_address         (bank_read1_address[0]),
    .read1_data            (bank_read1_data[0]),
    .primary_request       (bank_primary_request[0]),
    .primary_write         (bank_primary_write[0]),
    .primary_address       (bank_primary_address[0]),
    .primary_write_data    (bank_primary_write_data[0]),
    .secondary_request     (coef_request[0]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[0]),
    .read0_data            (bank_read0_data[0]),
    .read0_valid_primary   (bank_read0_valid_primary[0]),
    .read0_valid_secondary (coef_read_valid[0]),
    .sram_csb0             (sram_csb0[0]),
    .sram_web0             (sram_web0[0]),
    .sram_wmask0           (sram_wmask0[0]),
    .sram_addr0            (sram_addr0[0]),
    .sram_din0             (sram_din0[0]),
    .sram_dout0            (sram_dout0[0]),
    .sram_csb1             (sram_csb1[0]),
    .sram_addr1            (sram_addr1[0]),
    .sram_dout1            (sram_dout1[0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_feq0 (
    .clk0   (macro_clk[0]),
    .csb0   (sram_csb0[0]),
    .web0   (sram_web0[0]),
    .wmask0 (sram_wmask0[0]),
    .addr0  (sram_addr0[0]),
    .din0   (sram_din0[0]),
    .dout0  (sram_dout0[0]),
    .clk1   (macro_clk[0]),
    .csb1   (sram_csb1[0]),
    .addr1  (sram_addr1[0]),
    .dout1  (sram_dout1[0])
  );

  coef_bank u_feq1_ctrl (
    .clk                   (bank_clk[1]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[1]),
    .read1_address         (bank_read1_address[1]),
    .read1_data            (bank_read1_data[1]),
    .primary_request       (bank_primary_request[1]),
    .primary_write         (bank_primary_write[1]),
    .primary_address       (bank_primary_address[1]),
    .primary_write_data    (bank_primary_write_data[1]),
    .secondary_request     (coef_request[1]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[1]),
    .read0_data            (bank_read0_data[1]),
    .read0_valid_primary   (bank_read0_valid_primary[1]),
    .read0_valid_secondary (coef_read_valid[1]),
    .sram_csb0             (sram_csb0[1]),
    .sram_web0             (sram_web0[1]),
    .sram_wmask0           (sram_wmask0[1]),
    .sram_addr0            (sram_addr0[1]),
    .sram_din0             (sram_din0[1]),
    .sram_dout0            (sram_dout0[1]),
    .sram_csb1             (sram_csb1[1]),
    .sram_addr1            (sram_addr1[1]),
    .sram_dout1            (sram_dout1[1])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_feq1 (
    .clk0   (macro_clk[1]),
    .csb0   (sram_csb0[1]),
    .web0   (sram_web0[1]),
    .wmask0 (sram_wmask0[1]),
    .addr0  (sram_addr0[1]),
    .din0   (sram_din0[1]),
    .dout0  (sram_dout0[1]),
    .clk1   (macro_clk[1]),
    .csb1   (sram_csb1[1]),
    .addr1  (sram_addr1[1]),
    .dout1  (sram_dout1[1])
  );

  coef_bank u_feq2_ctrl (
    .clk                   (bank_clk[2]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[2]),
    .read1_address         (bank_read1_address[2]),
    .read1_data            (bank_read1_data[2]),
    .primary_request       (bank_primary_request[2]),
    .primary_write         (bank_primary_write[2]),
    .primary_address       (bank_primary_address[2]),
    .primary_write_data    (bank_primary_write_data[2]),
    .secondary_request     (coef_request[2]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[2]),
    .read0_data            (bank_read0_data[2]),
    .read0_valid_primary   (bank_read0_valid_primary[2]),
    .read0_valid_secondary (coef_read_valid[2]),
    .sram_csb0             (sram_csb0[2]),
    .sram_web0             (sram_web0[2]),
    .sram_wmask0           (sram_wmask0[2]),
    .sram_addr0            (sram_addr0[2]),
    .sram_din0             (sram_din0[2]),
    .sram_dout0            (sram_dout0[2]),
    .sram_csb1             (sram_csb1[2]),
    .sram_addr1            (sram_addr1[2]),
    .sram_dout1            (sram_dout1[2])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_feq2 (
    .clk0   (macro_clk[2]),
    .csb0   (sram_csb0[2]),
    .web0   (sram_web0[2]),
    .wmask0 (sram_wmask0[2]),
    .addr0  (sram_addr0[2]),
    .din0   (sram_din0[2]),
    .dout0  (sram_dout0[2]),
    .clk1   (macro_clk[2]),
    .csb1   (sram_csb1[2]),
    .addr1  (sram_addr1[2]),
    .dout1  (sram_dout1[2])
  );

  coef_bank u_feq3_ctrl (
    .clk                   (bank_clk[3]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[3]),
    .read1_address         (bank_read1_address[3]),
    .read1_data            (bank_read1_data[3]),
    .primary_request       (bank_primary_request[3]),
    .primary_write         (bank_primary_write[3]),
    .primary_address       (bank_primary_address[3]),
    .primary_write_data    (bank_primary_write_data[3]),
    .secondary_request     (coef_request[3]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[3]),
    .read0_data            (bank_read0_data[3]),
    .read0_valid_primary   (bank_read0_valid_primary[3]),
    .read0_valid_secondary (coef_read_valid[3]),
    .sram_csb0             (sram_csb0[3]),
    .sram_web0             (sram_web0[3]),
    .sram_wmask0           (sram_wmask0[3]),
    .sram_addr0            (sram_addr0[3]),
    .sram_din0             (sram_din0[3]),
    .sram_dout0            (sram_dout0[3]),
    .sram_csb1             (sram_csb1[3]),
    .sram_addr1            (sram_addr1[3]),
    .sram_dout1            (sram_dout1[3])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_feq3 (
    .clk0   (macro_clk[3]),
    .csb0   (sram_csb0[3]),
    .web0   (sram_web0[3]),
    .wmask0 (sram_wmask0[3]),
    .addr0  (sram_addr0[3]),
    .din0   (sram_din0[3]),
    .dout0  (sram_dout0[3]),
    .clk1   (macro_clk[3]),
    .csb1   (sram_csb1[3]),
    .addr1  (sram_addr1[3]),
    .dout1  (sram_dout1[3])
  );

  coef_bank u_echo_ctrl (
    .clk                   (bank_clk[4]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[4]),
    .read1_address         (bank_read1_address[4]),
    .read1_data            (bank_read1_data[4]),
    .primary_request       (bank_primary_request[4]),
    .primary_write         (bank_primary_write[4]),
    .primary_address       (bank_primary_address[4]),
    .primary_write_data    (bank_primary_write_data[4]),
    .secondary_request     (coef_request[4]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[4]),
    .read0_data            (bank_read0_data[4]),
    .read0_valid_primary   (bank_read0_valid_primary[4]),
    .read0_valid_secondary (coef_read_valid[4]),
    .sram_csb0             (sram_csb0[4]),
    .sram_web0             (sram_web0[4]),
    .sram_wmask0           (sram_wmask0[4]),
    .sram_addr0            (sram_addr0[4]),
    .sram_din0             (sram_din0[4]),
    .sram_dout0            (sram_dout0[4]),
    .sram_csb1             (sram_csb1[4]),
    .sram_addr1            (sram_addr1[4]),
    .sram_dout1            (sram_dout1[4])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_echo (
    .clk0   (macro_clk[4]),
    .csb0   (sram_csb0[4]),
    .web0   (sram_web0[4]),
    .wmask0 (sram_wmask0[4]),
    .addr0  (sram_addr0[4]),
    .din0   (sram_din0[4]),
    .dout0  (sram_dout0[4]),
    .clk1   (macro_clk[4]),
    .csb1   (sram_csb1[4]),
    .addr1  (sram_addr1[4]),
    .dout1  (sram_dout1[4])
  );

  coef_bank u_txref0_ctrl (
    .clk                   (bank_clk[5]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[5]),
    .read1_address         (bank_read1_address[5]),
    .read1_data            (bank_read1_data[5]),
    .primary_request       (bank_primary_request[5]),
    .primary_write         (bank_primary_write[5]),
    .primary_address       (bank_primary_address[5]),
    .primary_write_data    (bank_primary_write_data[5]),
    .secondary_request     (coef_request[5]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[5]),
    .read0_data            (bank_read0_data[5]),
    .read0_valid_primary   (bank_read0_valid_primary[5]),
    .read0_valid_secondary (coef_read_valid[5]),
    .sram_csb0             (sram_csb0[5]),
    .sram_web0             (sram_web0[5]),
    .sram_wmask0           (sram_wmask0[5]),
    .sram_addr0            (sram_addr0[5]),
    .sram_din0             (sram_din0[5]),
    .sram_dout0            (sram_dout0[5]),
    .sram_csb1             (sram_csb1[5]),
    .sram_addr1            (sram_addr1[5]),
    .sram_dout1            (sram_dout1[5])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_txref0 (
    .clk0   (macro_clk[5]),
    .csb0   (sram_csb0[5]),
    .web0   (sram_web0[5]),
    .wmask0 (sram_wmask0[5]),
    .addr0  (sram_addr0[5]),
    .din0   (sram_din0[5]),
    .dout0  (sram_dout0[5]),
    .clk1   (macro_clk[5]),
    .csb1   (sram_csb1[5]),
    .addr1  (sram_addr1[5]),
    .dout1  (sram_dout1[5])
  );

  coef_bank u_txref1_ctrl (
    .clk                   (bank_clk[6]),
    .rst_n                 (core_rst_n_int),
    .rst_sync_n            (core_rst_sync_n),
    .read1_enable          (bank_read1_enable[6]),
    .read1_address         (bank_read1_address[6]),
    .read1_data            (bank_read1_data[6]),
    .primary_request       (bank_primary_request[6]),
    .primary_write         (bank_primary_write[6]),
    .primary_address       (bank_primary_address[6]),
    .primary_write_data    (bank_primary_write_data[6]),
    .secondary_request     (coef_request[6]),
    .secondary_write       (coef_write),
    .secondary_address     (coef_address),
    .secondary_write_data  (coef_write_data),
    .secondary_grant       (coef_grant[6]),
    .read0_data            (bank_read0_data[6]),
    .read0_valid_primary   (bank_read0_valid_primary[6]),
    .read0_valid_secondary (coef_read_valid[6]),
    .sram_csb0             (sram_csb0[6]),
    .sram_web0             (sram_web0[6]),
    .sram_wmask0           (sram_wmask0[6]),
    .sram_addr0            (sram_addr0[6]),
    .sram_din0             (sram_din0[6]),
    .sram_dout0            (sram_dout0[6]),
    .sram_csb1             (sram_csb1[6]),
    .sram_addr1            (sram_addr1[6]),
    .sram_dout1            (sram_dout1[6])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_txref1 (
    .clk0   (macro_clk[6]),
    .csb0   (sram_csb0[6]),
    .web0   (sram_web0[6]),
    .wmask0 (sram_wmask0[6]),
    .addr0  (sram_addr0[6]),
    .din0   (sram_din0[6]),
    .dout0  (sram_dout0[6]),
    .clk1   (macro_clk[6]),
    .csb1   (sram_csb1[6]),
    .addr1  (sram_addr1[6]),
    .dout1  (sram_dout1[6])
  );

  // clock enables
  // each enable covers every edge at which a register of its group can change:
  // the unit's own inputs in the cycle, its visible pending outputs, and a hold
  // count over its pipeline depth after the last transfer in
  logic                   core_live_q;
  logic                   stream_live_q;
  logic                   stream_hold_q;
  logic                   pass_active_q;
  logic                   queue_ready_q;
  logic                   stream_hold_changed;
  logic                   pass_active_changed;
  logic                   queue_ready_changed;
  logic                   tone_accept;
  logic                   map_accept;
  logic [3:0]             tone_hold_q;
  logic [4:0]             rx_hold_q;
  logic [4:0]             tx_hold_q;
  logic [1:0]             loop_hold_q;
  logic [BANKS-1:0]       port0_busy_q;
  logic [BANKS-1:0]       port1_busy_q;

  assign tone_accept = fft_valid && fft_ready;
  assign map_accept = map_valid && map_ready;

  always_ff @(posedge core_clk_free or negedge core_rst_n_int) begin
    if (!core_rst_n_int) begin
      core_live_q <= 1'b0;
      stream_hold_q <= 1'b1;
      pass_active_q <= 1'b0;
      queue_ready_q <= 1'b0;
      tone_hold_q <= '0;
      rx_hold_q <= '0;
      tx_hold_q <= '0;
      loop_hold_q <= '0;
    end else begin
      core_live_q <= 1'b1;
      stream_hold_q <= stream_hold;
      pass_active_q <= pass_active;
      queue_ready_q <= queue_ready;
      if (tone_accept) begin
        tone_hold_q <= 4'(TONE_HOLD);
      end else if (tone_hold_q != '0) begin
        tone_hold_q <= tone_hold_q - 4'd1;
      end
      if (rx_accept) begin
        rx_hold_q <= 5'(FARROW_HOLD);
      end else if (rx_hold_q != '0) begin
        rx_hold_q <= rx_hold_q - 5'd1;
      end
      if (tx_accept) begin
        tx_hold_q <= 5'(FARROW_HOLD);
      end else if (tx_hold_q != '0) begin
        tx_hold_q <= tx_hold_q - 5'd1;
      end
      if (pilot_error_valid) begin
        loop_hold_q <= 2'd2;
      end else if (loop_hold_q != '0) begin
        loop_hold_q <= loop_hold_q - 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk_free or negedge core_rst_n_int) begin
    if (!core_rst_n_int) begin
      stream_live_q <= 1'b0;
    end else if (fifo_core_clear) begin
      stream_live_q <= 1'b0;
    end else begin
      stream_live_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk_free) begin
    if (!core_rst_sync_n) begin
      port0_busy_q <= '0;
      port1_busy_q <= '0;
    end else begin
      port0_busy_q <= ~sram_csb0;
      port1_busy_q <= bank_read1_enable;
    end
  end

  assign stream_hold_changed = stream_hold != stream_hold_q;
  assign pass_active_changed = pass_active != pass_active_q;
  assign queue_ready_changed = queue_ready != queue_ready_q;

  // between symbols with a pass queued the tone path watches the bin presented
  assign tone_enable = !core_live_q || !core_rst_sync_n || tone_accept || (tone_hold_q != '0) || eq_valid ||
                       stream_hold_changed || pass_active_changed || queue_ready_changed ||
                       (queue_ready && symbol_done) || pass_go || tag_error || framing_restart;

  assign reference_enable = !core_live_q || map_accept || rx_symbol_start || rx_symbol_end || stream_hold_changed ||
                            ref_late || ref_overwritten || (reference_request != '0) || framing_restart;

  assign rotation_enable = rotation_active;

  // the framer also takes register writes and the restart of a mode change
  assign rx_enable = !stream_live_q || rx_accept || (rx_hold_q != '0) || rxs_valid || stream_hold_changed ||
                     framing_restart || framer_active || step_command_plus || step_command_minus || frame_shift;
  assign tx_enable = !stream_live_q || tx_accept || (tx_hold_q != '0) || tx_fifo_valid || stream_hold_changed;

  // the loop filter also follows register writes to its nominal increment and enable
  assign loop_enable_clock = !core_live_q || rx_accept || phase_write || tx_owed_taken || framing_restart ||
                             pilot_valid || pilot_error_valid || (loop_hold_q != '0) || bus_ack;

  assign regs_enable = regs_active;

  // a macro is clocked only at edges where one of its ports is selected
  assign macro_enable = ~sram_csb0 | ~sram_csb1;

  // capture and valid registers of a bank settle two edges after its pins go idle
  assign bank_enable = bank_primary_request | coef_request | ~sram_csb0 | port0_busy_q | bank_read0_valid_primary |
                       coef_read_valid | bank_read1_enable | port1_busy_q | {BANKS{!core_rst_sync_n}};

  assign bus_enable = slave_active || irq_active || !bus_rst_sync_n;

  // scan chains are stitched in the layout
  logic unused_scan_in;
  logic unused_rx_pull;

  assign unused_scan_in = ^scan_in;
  assign unused_rx_pull = rx_fifo_pull;
  assign scan_out = '0;

endmodule
