`timescale 1ns/1ps

module clock_switch_tb;
  import farrow_coefficients_pkg::*;

  // clocks
  localparam real CLK_V_PERIOD = 12.5805;
  localparam real TICK = CLK_V_PERIOD / 2.0;
  localparam real AFE_PERIOD = 56.6123;
  localparam real AFE_OFFSET = 3.417;
  localparam real DRIVE_DELAY = 1.0;

  // half the faster input period of each mux, rounded down to the time precision
  localparam real CORE_PULSE_LIMIT = 6.29;
  localparam real SAMPLE_PULSE_LIMIT = 28.306;
  localparam real TIME_STEP = 0.001;

  // clk_v stops this many whole cycles plus an offset after mode_ack rises; an offset
  // inside the high phase leaves a runt on the deselected input
  localparam int ROUNDS = 4;
  localparam int STOP_CYCLES [ROUNDS] = '{0, 1, 2, 4};
  localparam real STOP_OFFSET [ROUNDS] = '{2.1, 7.4, 0.0, 4.4};
  localparam real REQUEST_OFFSET [2*ROUNDS] = '{2.7, 5.1, 0.3, 9.9, 4.2, 1.6, 7.7, 3.3};

  // time from the stop to the first relock edge; the last round relocks just ahead of the
  // 64 clk_v cycles that the interface asks before mode_adsl falls
  localparam real RESTART_DELAY [ROUNDS] = '{300.0, 400.0, 500.0, 37000.0};

  localparam int TAPS = 4;
  localparam int START_CYCLES = 2500;
  localparam int MODE_CYCLES = 1500;
  localparam int LOCKED_CYCLES = 66;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERRORS = 16'h0008;
  localparam logic [15:0] REG_STATE = 16'h000C;
  localparam logic [15:0] REG_SLIP = 16'h0014;
  localparam logic [15:0] REG_SLIP_COUNT = 16'h0030;
  localparam logic [15:0] REG_DISPLACEMENT = 16'h0044;
  localparam int MIDPOINT_VDSL = 160;

  // ports
  logic        clk_v;
  logic        clk_a = 0;
  logic        aclk = 0;
  logic        afe_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        afe_rst_n = 0;
  logic        aresetn = 0;
  logic        mode_adsl = 0;
  logic        mode_ack;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        fft_valid = 0;
  logic [15:0] fft_re = 0;
  logic [15:0] fft_im = 0;
  logic [10:0] fft_tone = 0;
  logic [2:0]  fft_tag = 0;
  logic        fft_ready;
  logic        rxs_valid;
  logic [15:0] rxs_data;
  logic        rxs_first;
  logic [2:0]  rxs_tag;
  logic        rxs_ready = 0;
  logic        map_valid = 0;
  logic [31:0] map_data = 0;
  logic        map_last = 0;
  logic        map_ready;
  logic        ifft_valid = 0;
  logic [15:0] ifft_data = 0;
  logic        ifft_ready;
  logic        eq_valid;
  logic [31:0] eq_data;
  logic [10:0] eq_tone;
  logic        eq_ready = 0;
  logic [15:0] adc_data = 0;
  logic [15:0] dac_data;
  logic        dac_strobe;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  grenfell_cdr dut (.*);

  // the kit's memory model reports every access unless told otherwise
  defparam dut.u_feq0.VERBOSE = 0;
  defparam dut.u_feq1.VERBOSE = 0;
  defparam dut.u_feq2.VERBOSE = 0;
  defparam dut.u_feq3.VERBOSE = 0;
  defparam dut.u_echo.VERBOSE = 0;
  defparam dut.u_txref0.VERBOSE = 0;
  defparam dut.u_txref1.VERBOSE = 0;

  bus_driver u_bus (
    .aclk    (aclk),
    .aresetn (aresetn),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  // deterministic stimulus
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit chance(int percent, int unsigned stream, longint unsigned index);
    return (mix(stream * 32'h9e37_79b9 ^ 32'(index) ^ 32'(index >> 32)) % 100) < percent;
  endfunction

  function automatic logic [15:0] sample_value(int unsigned stream, int index);
    return 16'(int'(mix(stream ^ (32'(index) * 32'h2545_f491)) % 40001) - 20000);
  endfunction

  // failures by check
  typedef enum int {
    CHECK_START, CHECK_SWITCH, CHECK_CORE_PULSE, CHECK_SAMPLE_PULSE, CHECK_FFT, CHECK_EQ, CHECK_RXS,
    CHECK_MAP, CHECK_IFFT, CHECK_ADC, CHECK_DAC, CHECK_COUNT
  } check_t;

  int failures [CHECK_COUNT];
  string bench_fault = "";
  int phase = 0;
  int phase_failures [2*ROUNDS+1];
  string phase_name [2*ROUNDS+1];
  string phase_figure [2*ROUNDS+1];

  function automatic void fail(check_t check, string message);
    failures[check]++;
    phase_failures[phase]++;
    if (failures[check] <= 20)
      $display("FAIL %s: %s (%0.3f ns)", phase_name[phase], message, $realtime);
  endfunction

  // pll and pin clocks
  logic clk_v_grid = 0;
  logic clk_v_pll = 0;
  bit pll_locked = 1;
  realtime lock_time = 0;
  longint unsigned tick_count = 0;
  bit neighbour_adsl = 0;
  bit aclk_slow = 0;
  bit clocks_on = 0;

  assign clk_v = pll_locked ? clk_v_grid : clk_v_pll;

  function automatic bit neighbour_edge_at(longint unsigned k);
    return neighbour_adsl ? (k % 4 == 0) : (k % 2 == 0 && pll_locked);
  endfunction

  initial begin : pin_clocks
    bit neighbour_edge;
    wait (clocks_on);
    forever begin
      tick_count++;
      #(tick_count * TICK - $realtime);

      // the neighbours change clock at a rising edge of clk_a, where clk_v also rises when it
      // runs, once they see mode_ack
      if (tick_count % 4 == 0 && mode_ack !== neighbour_adsl)
        neighbour_adsl = mode_ack;
      neighbour_edge = neighbour_edge_at(tick_count);
      if (neighbour_edge)
        sample_neighbours();
      if (tick_count % 8 == 0)
        aclk_slow = neighbour_adsl;
      clk_v_grid = (tick_count % 2 == 0);
      if (tick_count % 4 == 0)
        clk_a = 1;
      else if (tick_count % 4 == 2)
        clk_a = 0;
      if (aclk_slow ? (tick_count % 8 == 0) : (tick_count % 4 == 0))
        aclk = 1;
      else if (aclk_slow ? (tick_count % 8 == 4) : (tick_count % 4 == 2))
        aclk = 0;
      if (neighbour_edge) begin
        neighbour_transfers();
        #(DRIVE_DELAY);
        drive_neighbours();
      end
    end
  end

  initial begin : converter_clock
    longint unsigned count;
    wait (clocks_on);
    count = 0;
    forever begin
      #(AFE_OFFSET + count * AFE_PERIOD / 2.0 - $realtime);
      afe_clk = !afe_clk;
      count++;
    end
  end

  // PLL relock: edges of random width on clk_v, then the grid again from a low phase
  task automatic pll_restart(int round);
    int edges;
    real width;
    edges = 21 + 2 * round;
    for (int i = 0; i < edges; i++) begin
      width = 0.6 + real'(mix(32'h0051_0000 + 64 * round + i) % 13400) / 1000.0;
      #(width);
      clk_v_pll = !clk_v_pll;
    end
    clk_v_pll = 0;
    @(negedge clk_v_grid);
    pll_locked = 1;
    lock_time = $realtime;
  endtask

  function automatic int core_cycles_since(realtime from);
    return int'(($realtime - from) / CLK_V_PERIOD);
  endfunction

  // neighbours: values sampled just before each of their rising edges
  logic sampled_fft_valid = 0;
  logic sampled_fft_ready = 0;
  logic sampled_eq_valid = 0;
  logic sampled_eq_ready = 0;
  logic [31:0] sampled_eq_data = 0;
  logic [10:0] sampled_eq_tone = 0;
  logic sampled_rxs_valid = 0;
  logic sampled_rxs_ready = 0;
  logic [15:0] sampled_rxs_data = 0;
  logic sampled_rxs_first = 0;
  logic sampled_map_valid = 0;
  logic sampled_map_ready = 0;
  logic sampled_ifft_valid = 0;
  logic sampled_ifft_ready = 0;

  function automatic void sample_neighbours();
    sampled_fft_valid = fft_valid;
    sampled_fft_ready = fft_ready;
    sampled_eq_valid = eq_valid;
    sampled_eq_ready = eq_ready;
    sampled_eq_data = eq_data;
    sampled_eq_tone = eq_tone;
    sampled_rxs_valid = rxs_valid;
    sampled_rxs_ready = rxs_ready;
    sampled_rxs_data = rxs_data;
    sampled_rxs_first = rxs_first;
    sampled_map_valid = map_valid;
    sampled_map_ready = map_ready;
    sampled_ifft_valid = ifft_valid;
    sampled_ifft_ready = ifft_ready;
  endfunction

  // transfers on the neighbour side (pin clocks) and on the core side (core clock)
  longint unsigned neighbour_cycle = 0;
  longint unsigned pin_count [5];
  longint unsigned core_count [5];
  localparam int FFT = 0;
  localparam int EQ = 1;
  localparam int RXS = 2;
  localparam int MAP = 3;
  localparam int IFFT = 4;
  localparam string STREAM_NAME [5] = '{"fft", "eq", "rxs", "map", "ifft"};

  realtime pin_times [5][$];
  realtime core_times [5][$];

  // each transfer is seen at the same instant on both sides; one without a partner is
  // lost or repeated
  function automatic void match_transfers(int stream);
    while (pin_times[stream].size() > 0 && core_times[stream].size() > 0) begin
      if (pin_times[stream][0] < core_times[stream][0] - TIME_STEP) begin
        fail(check_t'(CHECK_FFT + stream), $sformatf("%s transfer at the neighbour at %0.3f ns that the core does not take",
                                                    STREAM_NAME[stream], pin_times[stream][0]));
        void'(pin_times[stream].pop_front());
      end else if (core_times[stream][0] < pin_times[stream][0] - TIME_STEP) begin
        fail(check_t'(CHECK_FFT + stream), $sformatf("%s transfer at the core at %0.3f ns that the neighbour does not see",
                                                    STREAM_NAME[stream], core_times[stream][0]));
        void'(core_times[stream].pop_front());
      end else begin
        void'(pin_times[stream].pop_front());
        void'(core_times[stream].pop_front());
      end
    end
  endfunction

  function automatic void pin_transfer(int stream);
    pin_count[stream]++;
    pin_times[stream].push_back($realtime);
    match_transfers(stream);
  endfunction

  function automatic void core_transfer(int stream);
    core_count[stream]++;
    core_times[stream].push_back($realtime);
    match_transfers(stream);
  endfunction

  bit traffic = 0;
  int rxs_index = 0;
  bit drop_armed = 0;
  int drops_seen = 0;
  bit fft_taken = 0;
  bit map_taken = 0;
  bit ifft_taken = 0;
  int bin_index = 0;
  int map_index = 0;
  int ifft_index = 0;
  logic [42:0] eq_expected [$];
  logic [15:0] rxs_expected [$];
  logic [31:0] map_expected [$];

  function automatic logic [31:0] bin_word(int index);
    return {16'(index), 16'(mix(32'h00b1_0000 ^ 32'(index)))};
  endfunction

  function automatic logic [31:0] map_word(int index);
    return {16'(index), 16'(mix(32'h00aa_0000 ^ 32'(index)))};
  endfunction

  function automatic void neighbour_transfers();
    logic [42:0] expected;
    neighbour_cycle++;

    // FFT bins out
    if (sampled_fft_valid && sampled_fft_ready) begin
      pin_transfer(FFT);
      eq_expected.push_back({fft_tone, fft_re, fft_im});
      bin_index++;
      fft_taken = 1;
    end

    // equalized tones in
    if (sampled_eq_valid && sampled_eq_ready) begin
      pin_transfer(EQ);
      if (eq_expected.size() == 0) begin
        fail(CHECK_EQ, $sformatf("equalized tone %0d 0x%08h without a bin", sampled_eq_tone, sampled_eq_data));
      end else begin
        expected = eq_expected.pop_front();
        if ({sampled_eq_tone, sampled_eq_data} != expected)
          fail(CHECK_EQ, $sformatf("equalized tone %0d 0x%08h, expected tone %0d 0x%08h", sampled_eq_tone,
                                   sampled_eq_data, expected[42:32], expected[31:0]));
      end
    end

    // resampled receive samples in; the commanded step drops the midpoint sample of its symbol
    if (sampled_rxs_valid && sampled_rxs_ready) begin
      pin_transfer(RXS);
      rxs_index = sampled_rxs_first ? 0 : rxs_index + 1;
      if (drop_armed && rxs_index == MIDPOINT_VDSL && rxs_expected.size() > 0 && bench_fault != "no_drop") begin
        void'(rxs_expected.pop_front());
        drop_armed = 0;
        drops_seen++;
      end
      if (rxs_expected.size() == 0)
        fail(CHECK_RXS, $sformatf("receive sample 0x%04h not read from the FIFO", sampled_rxs_data));
      else if (rxs_expected.pop_front() != sampled_rxs_data)
        fail(CHECK_RXS, $sformatf("receive sample %0d is 0x%04h, not the resampled FIFO sample",
                                  pin_count[RXS], sampled_rxs_data));
    end

    // transmit tones out
    if (sampled_map_valid && sampled_map_ready) begin
      pin_transfer(MAP);
      map_expected.push_back(map_data);
      map_index++;
      map_taken = 1;
    end

    // transmit samples out
    if (sampled_ifft_valid && sampled_ifft_ready) begin
      pin_transfer(IFFT);
      ifft_index++;
      ifft_taken = 1;
    end
  endfunction

  // symbols of 512 bins and 512 transmit tones, so the two sides keep pace; inputs change
  // only after the edge
  function automatic void drive_neighbours();
    if (fft_taken)
      fft_valid = 0;
    if (map_taken)
      map_valid = 0;
    if (ifft_taken)
      ifft_valid = 0;
    fft_taken = 0;
    map_taken = 0;
    ifft_taken = 0;
    if (traffic && !fft_valid && chance(85, 1, neighbour_cycle)) begin
      fft_valid = 1;
      fft_tone = 11'(bin_index % 512);
      fft_tag = 3'(bin_index / 512);
      {fft_re, fft_im} = bin_word(bin_index);
    end
    if (traffic && !map_valid && chance(80, 2, neighbour_cycle)) begin
      map_valid = 1;
      map_data = map_word(map_index);
      map_last = (map_index % 512) == 511;
    end
    if (traffic && !ifft_valid && chance(90, 3, neighbour_cycle)) begin
      ifft_valid = 1;
      ifft_data = sample_value(32'h1ff7, ifft_index);
    end
    eq_ready = chance(85, 4, neighbour_cycle) || !traffic;
    rxs_ready = chance(90, 5, neighbour_cycle) || !traffic;
  endfunction

  // resampler reference
  function automatic logic [15:0] farrow_output(logic [15:0] history [TAPS], logic [15:0] mu);
    longint v [TAPS];
    longint total;
    longint accumulator;
    for (int m = 0; m < TAPS; m++) begin
      total = 0;
      for (int k = 0; k < TAPS; k++)
        total += longint'(FARROW_COEFFICIENT[TAPS][m][k]) * longint'($signed(history[k]));
      v[m] = (total + 64'sd8192) >>> 14;
    end
    accumulator = v[TAPS-1];
    for (int m = TAPS - 2; m >= 0; m--)
      accumulator = ((accumulator * longint'(mu) + 64'sd32768) >>> 16) + v[m];
    if (accumulator > 32767)
      return 16'h7fff;
    if (accumulator < -32768)
      return 16'h8000;
    return 16'(accumulator);
  endfunction

  // core side, at the core clock
  logic [15:0] rx_history [TAPS];
  logic [15:0] tx_history [TAPS];
  logic [15:0] tx_expected [$];
  logic [15:0] rx_fifo_expected [$];
  logic [15:0] dac_expected [$];
  bit core_checks = 0;

  always @(posedge dut.u_core_mux.clk_out) begin
    if (core_checks) begin
      if (fft_valid && fft_ready)
        core_transfer(FFT);
      if (eq_valid && eq_ready)
        core_transfer(EQ);
      if (rxs_valid && rxs_ready)
        core_transfer(RXS);
      if (map_valid && map_ready)
        core_transfer(MAP);
      if (ifft_valid && ifft_ready)
        core_transfer(IFFT);

      // samples the core reads from the receive FIFO, resampled by the reference
      if (dut.rx_accept) begin
        if (rx_fifo_expected.size() == 0)
          fail(CHECK_RXS, "receive FIFO read without a write");
        else if (rx_fifo_expected.pop_front() != dut.rx_fifo_data)
          fail(CHECK_RXS, $sformatf("receive FIFO gives 0x%04h, not the next captured sample", dut.rx_fifo_data));
        for (int k = TAPS - 1; k > 0; k--)
          rx_history[k] = rx_history[k-1];
        rx_history[0] = dut.rx_fifo_data;
        rxs_expected.push_back(farrow_output(rx_history, 16'h0000));
      end

      // transmit samples into the resampler and out to the FIFO
      if (dut.tx_in_valid && dut.tx_in_ready) begin
        for (int k = TAPS - 1; k > 0; k--)
          tx_history[k] = tx_history[k-1];
        tx_history[0] = dut.ifft_data;
        tx_expected.push_back(farrow_output(tx_history, 16'hFFFF));
      end
      if (dut.tx_fifo_valid) begin
        if (tx_expected.size() == 0) begin
          fail(CHECK_IFFT, "transmit resampler output without an input");
        end else if (tx_expected.pop_front() != dut.tx_fifo_data) begin
          fail(CHECK_IFFT, $sformatf("transmit resampler output 0x%04h differs from the accepted IFFT samples",
                                     dut.tx_fifo_data));
        end
        if (dut.u_tx_fifo.write_drop)
          fail(CHECK_DAC, "transmit FIFO full, sample dropped");
        else
          dac_expected.push_back(dut.tx_fifo_data);
      end

      // transmit tones written into the reference banks
      if (dut.reference_request != 0) begin
        if (map_expected.size() == 0)
          fail(CHECK_MAP, "reference bank write without a transmit tone");
        else if (map_expected.pop_front() != dut.reference_write_data)
          fail(CHECK_MAP, $sformatf("reference bank write 0x%08h is not the next transmit tone",
                                    dut.reference_write_data));
      end
    end
  end

  // sample side, at the sample clock, against the converter
  int adc_presented = 0;
  bit adc_pending = 0;
  logic [15:0] adc_pending_value = 0;
  longint unsigned adc_captured = 0;
  longint unsigned adc_lost = 0;
  longint unsigned converter_edges = 0;
  longint unsigned sample_edges = 0;
  longint unsigned dac_launches = 0;
  longint unsigned dac_last_taken = 0;
  longint unsigned dac_taken = 0;
  bit sample_checks = 0;

  always @(posedge dut.smp_clk_free) begin
    if (core_checks && dut.u_rx_fifo.write_accept)
      rx_fifo_expected.push_back(dut.adc_sample);
    if (sample_checks) begin
      sample_edges++;
      if (adc_pending) begin
        adc_pending = 0;
        adc_captured++;
      end else if (converter_edges > 0) begin
        fail(CHECK_ADC, $sformatf("sample clock edge where the converter presents no sample (0x%04h)", adc_data));
      end
      if (dut.u_rx_fifo.write_drop)
        fail(CHECK_ADC, "receive FIFO full, sample dropped");
      if (dut.u_tx_fifo.miss)
        fail(CHECK_DAC, "transmit FIFO empty at a converter turn, the DAC repeats its sample");
      if (dut.dac_load) begin
        dac_launches++;
        if (dac_expected.size() == 0)
          fail(CHECK_DAC, "DAC sample launched that the transmit FIFO never took");
        else if (dac_expected.pop_front() != dut.dac_sample)
          fail(CHECK_DAC, $sformatf("DAC sample 0x%04h is not the next transmit FIFO entry", dut.dac_sample));
      end
    end
  end

  // converter: an edge carries a sample when dac_strobe was high in the cycle it closes; other
  // cycles carry noise on adc_data
  always @(posedge afe_clk) begin
    #20;
    if (sample_checks) begin
      if (adc_pending) begin
        adc_lost++;
        fail(CHECK_ADC, "converter sample edge without a sample clock edge, ADC sample lost");
      end
      if (dac_strobe) begin
        converter_edges++;
        if (dac_launches > 0) begin
          dac_taken++;
          if (dac_launches == dac_last_taken)
            fail(CHECK_DAC, "converter takes the same DAC sample twice");
          else if (dac_launches > dac_last_taken + 1 && dac_last_taken != 0)
            fail(CHECK_DAC, $sformatf("%0d DAC samples never reach the converter",
                                      dac_launches - dac_last_taken - 1));
          dac_last_taken = dac_launches;
        end
        adc_data = sample_value(32'h0adc, adc_presented);
        adc_presented++;
        adc_pending = 1;
      end else begin
        adc_data = sample_value(32'h0dd1, int'(converter_edges));
        adc_pending = 0;
      end
    end
  end

  // mux outputs: every high and low phase at least half the faster input period
  realtime core_last_edge = -1;
  realtime sample_last_edge = -1;
  real core_shortest = 1.0e9;
  real sample_shortest = 1.0e9;
  bit pulse_checks = 0;

  always @(dut.u_core_mux.clk_out) begin
    if (pulse_checks && core_last_edge >= 0) begin
      if ($realtime - core_last_edge < core_shortest)
        core_shortest = $realtime - core_last_edge;
      if ($realtime - core_last_edge < CORE_PULSE_LIMIT - TIME_STEP / 2.0)
        fail(CHECK_CORE_PULSE, $sformatf("core clock %s phase of %0.3f ns", dut.u_core_mux.clk_out ? "low" : "high",
                                         $realtime - core_last_edge));
    end
    core_last_edge = $realtime;
  end

  always @(dut.u_smp_mux.clk_out) begin
    if (pulse_checks && sample_last_edge >= 0) begin
      if ($realtime - sample_last_edge < sample_shortest)
        sample_shortest = $realtime - sample_last_edge;
      if ($realtime - sample_last_edge < SAMPLE_PULSE_LIMIT - TIME_STEP / 2.0)
        fail(CHECK_SAMPLE_PULSE, $sformatf("sample clock %s phase of %0.3f ns",
                                           dut.u_smp_mux.clk_out ? "low" : "high", $realtime - sample_last_edge));
    end
    sample_last_edge = $realtime;
  end

  // shortest phase that the PLL model puts on clk_v, to show what the mux has to filter
  realtime clk_v_last_edge = -1;
  real clk_v_shortest = 1.0e9;

  always @(clk_v) begin
    if (pulse_checks && clk_v_last_edge >= 0 && $realtime - clk_v_last_edge < clk_v_shortest)
      clk_v_shortest = $realtime - clk_v_last_edge;
    clk_v_last_edge = $realtime;
  end

  // mode_ack changes
  realtime ack_time = 0;

  always @(mode_ack)
    ack_time = $realtime;

  // sequence
  task automatic wait_core(int cycles);
    #(cycles * CLK_V_PERIOD * (neighbour_adsl ? 2.0 : 1.0));
  endtask

  task automatic load_identity_coefficients();
    for (int a = 0; a < 512; a++) begin
      dut.u_feq0.mem[a] = 32'h2000_0000;
      dut.u_feq1.mem[a] = 32'h2000_0000;
      dut.u_feq2.mem[a] = 32'h2000_0000;
      dut.u_feq3.mem[a] = 32'h2000_0000;
    end
  endtask

  task automatic switch_mode(bit adsl, int round);
    realtime requested;
    realtime stop_delay;
    string target;
    int locked_cycles;
    target = adsl ? "ADSL2+" : "VDSL2";
    if (!adsl) begin
      while (!pll_locked || core_cycles_since(lock_time) < LOCKED_CYCLES)
        #(CLK_V_PERIOD);
    end
    phase++;
    phase_name[phase] = $sformatf("switch %0d to %s", phase, target);
    #(REQUEST_OFFSET[phase - 1]);
    locked_cycles = core_cycles_since(lock_time);
    mode_adsl = adsl;
    requested = $realtime;
    fork
      wait (mode_ack === adsl);
      #(ACK_TIMEOUT_CYCLES * 2.0 * CLK_V_PERIOD);
    join_any
    if (mode_ack !== adsl) begin
      fail(CHECK_SWITCH, "mode_ack does not follow mode_adsl");
      phase_figure[phase] = "no mode_ack";
      return;
    end
    phase_figure[phase] = $sformatf("mode_ack after %0.1f ns", ack_time - requested);

    // PLL output A stops after mode_ack rises and relocks later
    if (adsl) begin
      stop_delay = ack_time + STOP_CYCLES[round] * CLK_V_PERIOD + STOP_OFFSET[round] - $realtime;
      if (stop_delay < 0)
        fail(CHECK_SWITCH, "clk_v stop missed");
      else
        #(stop_delay);
      clk_v_pll = 0;
      pll_locked = 0;
      phase_figure[phase] = $sformatf("%s, clk_v stopped %0d cycles and %0.1f ns after it", phase_figure[phase],
                                      STOP_CYCLES[round], $realtime - ack_time - STOP_CYCLES[round] * CLK_V_PERIOD);
      fork
        begin
          #(RESTART_DELAY[round]);
          pll_restart(round);
        end
      join_none
    end else begin
      phase_figure[phase] = $sformatf("%s, clk_v relocked %0d cycles before the request", phase_figure[phase],
                                      locked_cycles);
    end
  endtask

  // run
  longint unsigned start_edges;
  logic [31:0] errors_value;
  logic [31:0] state_value;
  logic [1:0] response;
  int passed;
  int failed;

  function automatic void verdict(string name, int count, string figures);
    if (count == 0)
      passed++;
    else
      failed++;
    $display("%s %s: %s", count == 0 ? "pass" : "FAIL", name, figures);
  endfunction

  initial begin : main
    phase_name[0] = "start";
    void'($value$plusargs("fault=%s", bench_fault));
    for (int k = 0; k < TAPS; k++) begin
      rx_history[k] = 0;
      tx_history[k] = 0;
    end
    clocks_on = 1;

    // resets, one mode taken
    #200;
    aresetn = 1;
    afe_rst_n = 1;
    #100;
    core_rst_n = 1;
    core_checks = 1;
    if (dut.u_rx_farrow.TAPS != TAPS)
      fail(CHECK_START, $sformatf("the resamplers have %0d taps, the bench models %0d", dut.u_rx_farrow.TAPS, TAPS));
    pulse_checks = 1;
    wait_core(20);
    sample_checks = 1;

    // the memory model writes at the first falling edge of its clock from its own start
    // state, so the coefficients go in once the core runs
    load_identity_coefficients();

    // echo and loop off, elastic FIFOs
    u_bus.write(REG_CONTROL, 32'h0, response);
    if (response !== 2'b00)
      fail(CHECK_START, "CONTROL write not taken");
    traffic = 1;
    wait_core(START_CYCLES);
    if (pin_count[RXS] == 0 || dac_launches == 0)
      fail(CHECK_START, "receive or transmit samples not flowing before the first switch");
    u_bus.read(REG_ERRORS, errors_value, response);

    // A commanded step of +1 is taken at the next midpoint, which drops a sample and queues a
    // pass that 512-tone symbols never reach in VDSL2, and a step of -1 is pending when the mode
    // request comes. The change clears both, so no pass turns the identity coefficients in ADSL2+.
    while (rxs_index < 1000)
      #(CLK_V_PERIOD);
    u_bus.write(REG_SLIP, 32'h1, response);
    drop_armed = 1;
    while (drop_armed || rxs_index < 1000)
      #(CLK_V_PERIOD);
    u_bus.write(REG_SLIP, 32'h2, response);
    u_bus.read(REG_STATE, state_value, response);
    if (state_value[3:0] != 4'b0011)
      fail(CHECK_START, $sformatf("STATE 0x%02h before the mode request, expected one entry queued and busy", state_value));
    u_bus.read(REG_DISPLACEMENT, state_value, response);
    if (state_value[9:0] != 10'd1)
      fail(CHECK_START, $sformatf("DISPLACEMENT 0x%08h before the mode request, expected D of 1", state_value));

    // each round goes to ADSL2+ and back, clk_v stopped after a different count
    for (int round = 0; round < ROUNDS; round++) begin
      switch_mode(1, round);
      wait_core(MODE_CYCLES);
      if (round == 0) begin
        u_bus.read(REG_STATE, state_value, response);
        if (state_value[3:0] != ((bench_fault == "queue_kept") ? 4'b0011 : 4'b0000))
          fail(CHECK_SWITCH, $sformatf("STATE 0x%02h after the mode change, expected the queue and the step cleared", state_value));
        u_bus.read(REG_DISPLACEMENT, state_value, response);
        if (state_value != 0)
          fail(CHECK_SWITCH, $sformatf("DISPLACEMENT 0x%08h after the mode change, expected 0", state_value));
        u_bus.read(REG_SLIP_COUNT, state_value, response);
        if (state_value != 1)
          fail(CHECK_SWITCH, $sformatf("SLIP_COUNT %0d after the mode change, expected the one step taken", state_value));
      end
      switch_mode(0, round);
      wait_core(MODE_CYCLES);
    end

    // errors since the first switch, then drain the tones
    u_bus.read(REG_ERRORS, errors_value, response);
    if (response !== 2'b00)
      fail(CHECK_START, "ERRORS read not taken");
    if (errors_value[3:0] != 0)
      fail(CHECK_DAC, $sformatf("ERRORS reads 0x%02h after the switches", errors_value));
    traffic = 0;
    sample_checks = 0;
    wait_core(200);
    if (eq_expected.size() != 0)
      fail(CHECK_EQ, $sformatf("%0d bins accepted but never equalized", eq_expected.size()));
    if (map_expected.size() != 0)
      fail(CHECK_MAP, $sformatf("%0d transmit tones accepted but never written", map_expected.size()));

    // both sides of every stream
    for (int s = 0; s < 5; s++) begin
      if (pin_count[s] != core_count[s])
        fail(check_t'(CHECK_FFT + s), $sformatf("%s: %0d transfers at the neighbour, %0d at the core",
                                               STREAM_NAME[s], pin_count[s], core_count[s]));
      if (pin_count[s] < 1000)
        fail(check_t'(CHECK_FFT + s), $sformatf("%s: only %0d transfers", STREAM_NAME[s], pin_count[s]));
    end
    if (drops_seen != 1)
      fail(CHECK_RXS, $sformatf("%0d samples dropped by the commanded step, expected 1", drops_seen));
    if (adc_captured + adc_lost != adc_presented - (adc_pending ? 1 : 0))
      fail(CHECK_ADC, $sformatf("%0d ADC samples presented, %0d captured", adc_presented, adc_captured));

    // summary
    passed = 0;
    failed = 0;
    verdict("start", phase_failures[0], "traffic before the first switch");
    for (int p = 1; p <= 2 * ROUNDS; p++)
      verdict(phase_name[p], phase_failures[p], phase_figure[p]);
    verdict("core mux pulses", failures[CHECK_CORE_PULSE], $sformatf("shortest %0.3f ns, limit %0.2f ns, shortest on clk_v %0.3f ns",
            core_shortest, CORE_PULSE_LIMIT, clk_v_shortest));
    verdict("sample mux pulses", failures[CHECK_SAMPLE_PULSE], $sformatf("shortest %0.3f ns, limit %0.3f ns",
            sample_shortest, SAMPLE_PULSE_LIMIT));
    for (int s = 0; s < 5; s++)
      verdict($sformatf("%s stream", STREAM_NAME[s]), failures[CHECK_FFT + s],
              $sformatf("%0d transfers at the neighbour, %0d at the core", pin_count[s], core_count[s]));
    verdict("converter ADC", failures[CHECK_ADC], $sformatf("%0d converter sample edges, %0d sample clock edges, %0d lost",
            converter_edges, sample_edges, adc_lost));
    verdict("converter DAC", failures[CHECK_DAC], $sformatf("%0d launched, %0d taken by the converter, ERRORS 0x%02h",
            dac_launches, dac_taken, errors_value));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #5_000_000;
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
