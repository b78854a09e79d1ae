`timescale 1ns/1ps

module mode_change_tb;
  import farrow_coefficients_pkg::*;

  // clocks
  localparam real CLK_V_PERIOD = 12.5805;
  localparam real TICK = CLK_V_PERIOD / 2.0;

  // afe_clk runs 500 ppm slow of 17.664 MHz, so that its edges pass through every phase of the
  // core clock from one change to the next
  localparam real AFE_PERIOD = 56.6406;
  localparam real AFE_OFFSET = 3.417;
  localparam real DRIVE_DELAY = 1.0;
  localparam real TIME_STEP = 0.001;

  localparam int TAPS = 4;
  localparam int START_CYCLES = 2000;
  localparam int MARGIN_CYCLES = 2000;
  localparam int SETTLE_MIN_CYCLES = 500;
  localparam int SETTLE_MAX_CYCLES = 2000;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  localparam int DRAIN_CYCLES = 200;
  localparam int FIFO_ENTRIES = 16;
  localparam int FEQ_TONES = 512;
  localparam logic [31:0] FEQ_IDENTITY = 32'h2000_0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERRORS = 16'h0008;
  localparam logic [15:0] REG_FEQ = 16'h4000;

  // ports
  logic        clk_v = 0;
  logic        clk_a = 0;
  logic        aclk = 0;
  logic        afe_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        afe_rst_n = 0;
  logic        aresetn = 0;
  logic        mode_adsl = 1;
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
  logic        rxs_ready = 1;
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
  logic        eq_ready = 1;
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

  // run settings
  string setting = "";
  bit minimum_latency = 0;
  int unsigned seed = 1;
  int changes_each_way = 30;

  // stimulus and draws from the seed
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

  function automatic int unsigned draw(int unsigned stream, int unsigned index);
    return mix(mix(seed * 32'h2545_f491 ^ stream) ^ (index * 32'h9e37_79b9));
  endfunction

  function automatic logic [15:0] sample_value(int unsigned stream, int index);
    return 16'(int'(mix(stream ^ (32'(index) * 32'h2545_f491)) % 40001) - 20000);
  endfunction

  function automatic logic [31:0] bin_word(int index);
    return {16'(index), 16'(mix(32'h00b1_0000 ^ 32'(index)))};
  endfunction

  function automatic logic [31:0] map_word(int index);
    return {16'(index), 16'(mix(32'h00aa_0000 ^ 32'(index)))};
  endfunction

  function automatic string mode_name(bit adsl);
    return adsl ? "ADSL2+" : "VDSL2";
  endfunction

  // failures by check, and by change
  typedef enum int {
    CHECK_START, CHECK_CHANGE, CHECK_ADC, CHECK_RX_FIFO, CHECK_RXS, CHECK_TX_FIFO, CHECK_DAC, CHECK_ERRORS,
    CHECK_FFT, CHECK_EQ, CHECK_MAP, CHECK_IFFT, CHECK_COUNT
  } check_t;

  localparam string CHECK_NAME [CHECK_COUNT] = '{"start", "mode changes", "converter ADC", "receive FIFO",
    "rxs stream", "transmit FIFO", "converter DAC", "ERRORS", "fft stream", "eq stream", "map stream", "ifft stream"};

  int failures [CHECK_COUNT];
  int change = 0;
  bit change_adsl = 1;
  int change_failures = 0;
  bit change_failed [CHECK_COUNT];

  function automatic string failed_checks();
    string names;
    names = "";
    for (int c = 0; c < CHECK_COUNT; c++)
      if (change_failed[c])
        names = names == "" ? CHECK_NAME[c] : {names, ", ", CHECK_NAME[c]};
    return names;
  endfunction

  bit run_ended = 0;

  function automatic string change_label();
    if (run_ended)
      return "end of run";
    return change == 0 ? "start" : $sformatf("change %0d to %s", change, mode_name(change_adsl));
  endfunction

  function automatic void fail(check_t check, string message);
    failures[check]++;
    change_failures++;
    change_failed[check] = 1;
    if (failures[check] <= 20)
      $display("FAIL %s: %s: %s (%0.3f ns)", change_label(), CHECK_NAME[check], message, $realtime);
  endfunction

  // pin clocks: clk_v runs throughout, clk_a at half its rate, aclk at half the core clock
  longint unsigned tick_count = 0;
  bit neighbour_adsl = 1;
  bit aclk_slow = 1;
  bit clocks_on = 0;

  function automatic bit neighbour_edge_at(longint unsigned k);
    return neighbour_adsl ? (k % 4 == 0) : (k % 2 == 0);
  endfunction

  initial begin : pin_clocks
    bit neighbour_edge;
    wait (clocks_on);
    forever begin
      tick_count++;
      #(tick_count * TICK - $realtime);

      // the neighbours change clock at a rising edge of clk_a, where clk_v also rises, once
      // they see mode_ack
      if (tick_count % 4 == 0 && mode_ack !== neighbour_adsl)
        neighbour_adsl = mode_ack;
      neighbour_edge = neighbour_edge_at(tick_count);
      if (neighbour_edge)
        sample_neighbours();
      if (tick_count % 8 == 0)
        aclk_slow = neighbour_adsl;
      clk_v = (tick_count % 2 == 0);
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

  longint unsigned afe_edges = 0;
  realtime afe_last_rise = 0;

  initial begin : converter_clock
    longint unsigned count;
    wait (clocks_on);
    count = 0;
    forever begin
      #(AFE_OFFSET + count * AFE_PERIOD / 2.0 - $realtime);
      afe_clk = !afe_clk;
      if (afe_clk) begin
        afe_edges++;
        afe_last_rise = $realtime;
      end
      count++;
    end
  end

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
    sampled_map_valid = map_valid;
    sampled_map_ready = map_ready;
    sampled_ifft_valid = ifft_valid;
    sampled_ifft_ready = ifft_ready;
  endfunction

  // transfers on the neighbour side (pin clocks) and on the core side (core clock)
  localparam int FFT = 0;
  localparam int EQ = 1;
  localparam int RXS = 2;
  localparam int MAP = 3;
  localparam int IFFT = 4;
  localparam string STREAM_NAME [5] = '{"fft", "eq", "rxs", "map", "ifft"};
  localparam check_t STREAM_CHECK [5] = '{CHECK_FFT, CHECK_EQ, CHECK_RXS, CHECK_MAP, CHECK_IFFT};

  longint unsigned pin_count [5];
  longint unsigned core_count [5];
  realtime pin_times [5][$];
  realtime core_times [5][$];

  // each transfer is seen at the same instant on both sides; one without a partner is
  // lost or repeated
  function automatic void match_transfers(int stream);
    while (pin_times[stream].size() > 0 && core_times[stream].size() > 0) begin
      if (pin_times[stream][0] < core_times[stream][0] - TIME_STEP) begin
        fail(STREAM_CHECK[stream], $sformatf("%s transfer at the neighbour at %0.3f ns that the core does not take",
                                             STREAM_NAME[stream], pin_times[stream][0]));
        void'(pin_times[stream].pop_front());
      end else if (core_times[stream][0] < pin_times[stream][0] - TIME_STEP) begin
        fail(STREAM_CHECK[stream], $sformatf("%s transfer at the core at %0.3f ns that the neighbour does not see",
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
  bit fft_taken = 0;
  bit map_taken = 0;
  int bin_index = 0;
  int map_index = 0;
  int ifft_index = 0;
  logic [42:0] eq_expected [$];
  logic [15:0] rxs_expected [$];

  function automatic void neighbour_transfers();
    logic [42:0] expected;
    logic [15:0] resampled;

    // FFT bins out
    if (sampled_fft_valid && sampled_fft_ready) begin
      pin_transfer(FFT);
      eq_expected.push_back({fft_tone, fft_re, fft_im});
      bin_index++;
      fft_taken = 1;
    end

    // equalized tones in, the identity FEQ and no echo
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

    // resampled receive samples in
    if (sampled_rxs_valid && sampled_rxs_ready) begin
      pin_transfer(RXS);
      if (rxs_expected.size() == 0) begin
        fail(CHECK_RXS, $sformatf("receive sample 0x%04h not read from the FIFO", sampled_rxs_data));
      end else begin
        resampled = rxs_expected.pop_front();
        if (resampled != sampled_rxs_data)
          fail(CHECK_RXS, $sformatf("receive sample %0d is 0x%04h, the resampled FIFO samples give 0x%04h",
                                    pin_count[RXS], sampled_rxs_data, resampled));
      end
    end

    // transmit tones out
    if (sampled_map_valid && sampled_map_ready) begin
      pin_transfer(MAP);
      map_index++;
      map_taken = 1;
    end

    // transmit samples out
    if (sampled_ifft_valid && sampled_ifft_ready) begin
      pin_transfer(IFFT);
      ifft_index++;
    end
  endfunction

  // symbols of 512 bins and 512 transmit tones, so the two sides keep pace; the IFFT offers a
  // sample in every cycle and the receivers never stall
  function automatic void drive_neighbours();
    if (fft_taken)
      fft_valid = 0;
    if (map_taken)
      map_valid = 0;
    fft_taken = 0;
    map_taken = 0;
    if (traffic && !fft_valid && chance(85, 1, tick_count)) begin
      fft_valid = 1;
      fft_tone = 11'(bin_index % 512);
      fft_tag = 3'(bin_index / 512);
      {fft_re, fft_im} = bin_word(bin_index);
    end
    if (traffic && !map_valid && chance(80, 2, tick_count)) begin
      map_valid = 1;
      map_data = map_word(map_index);
      map_last = (map_index % 512) == 511;
    end
    ifft_valid = traffic;
    ifft_data = sample_value(32'h1ff7, ifft_index);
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

  // margins of the change in progress and the worst per direction
  bit window_open = 0;
  int rx_fill_highest = 0;
  int tx_fill_lowest = FIFO_ENTRIES;
  int rx_fill_worst [2] = '{0, 0};
  int tx_fill_worst [2] = '{FIFO_ENTRIES, FIFO_ENTRIES};
  int rx_fill_worst_change [2] = '{0, 0};
  int tx_fill_worst_change [2] = '{0, 0};

  // core side, at the core clock
  logic [15:0] rx_history [TAPS];
  logic [15:0] tx_history [TAPS];
  logic [15:0] tx_expected [$];
  logic [15:0] rx_fifo_expected [$];
  int rx_fifo_index [$];
  int rx_read_index = -1;
  logic [15:0] dac_expected [$];
  longint unsigned core_edges = 0;
  longint unsigned rx_reads = 0;
  longint unsigned tx_writes = 0;
  bit core_checks = 0;

  always @(posedge dut.u_core_mux.clk_out) begin
    core_edges++;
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

      // samples the core reads from the receive FIFO, in the order written, resampled by the reference
      if (dut.rx_accept) begin
        rx_reads++;
        if (rx_fifo_expected.size() == 0) begin
          fail(CHECK_RX_FIFO, "receive FIFO read without a write");
        end else begin
          if (rx_fifo_expected.pop_front() != dut.rx_fifo_data)
            fail(CHECK_RX_FIFO, $sformatf("receive FIFO gives 0x%04h, not the next written sample", dut.rx_fifo_data));
          if (rx_fifo_index[0] >= 0) begin
            if (rx_fifo_index[0] != rx_read_index + 1)
              fail(CHECK_RX_FIFO, rx_read_index < 0 ? $sformatf("receive FIFO gives converter sample %0d first",
                                                               rx_fifo_index[0])
                                                    : $sformatf("receive FIFO gives converter sample %0d after sample %0d",
                                                                rx_fifo_index[0], rx_read_index));
            rx_read_index = rx_fifo_index[0];
          end
          void'(rx_fifo_index.pop_front());
        end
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
        if (tx_expected.size() == 0)
          fail(CHECK_TX_FIFO, "transmit resampler output without an input");
        else if (tx_expected.pop_front() != dut.tx_fifo_data)
          fail(CHECK_TX_FIFO, $sformatf("transmit resampler output 0x%04h differs from the accepted IFFT samples",
                                        dut.tx_fifo_data));
        if (dut.u_tx_fifo.write_drop) begin
          fail(CHECK_TX_FIFO, "transmit FIFO full, resampled sample dropped");
        end else begin
          dac_expected.push_back(dut.tx_fifo_data);
          tx_writes++;
        end
      end
    end
  end

  // sample side, at the sample clock
  bit adc_pending = 0;
  int adc_pending_index = 0;
  logic [15:0] adc_pending_value = 0;
  bit captured = 0;
  int captured_index = 0;
  logic [15:0] captured_value = 0;
  longint unsigned adc_presented = 0;
  longint unsigned adc_captured = 0;
  longint unsigned adc_lost = 0;
  longint unsigned rx_writes = 0;
  longint unsigned converter_edges = 0;
  longint unsigned sample_edges = 0;
  longint unsigned dac_launches = 0;
  longint unsigned dac_last_taken = 0;
  longint unsigned dac_taken = 0;
  bit sample_checks = 0;

  always @(posedge dut.smp_clk_free) begin
    // the FIFO writes the sample that the previous edge captured
    if (core_checks && dut.u_rx_fifo.write_accept) begin
      if (sample_checks && captured && dut.adc_sample != captured_value)
        fail(CHECK_ADC, $sformatf("receive FIFO written with 0x%04h, converter sample %0d is 0x%04h", dut.adc_sample,
                                  captured_index, captured_value));
      rx_fifo_expected.push_back(dut.adc_sample);
      rx_fifo_index.push_back(sample_checks && captured ? captured_index : -1);
      rx_writes++;
    end
    if (core_checks && dut.u_rx_fifo.write_drop)
      fail(CHECK_RX_FIFO, $sformatf("receive FIFO full, converter sample %0d dropped", captured_index));
    if (window_open) begin
      rx_fill_highest = int'(dut.u_rx_fifo.write_fill) > rx_fill_highest ? int'(dut.u_rx_fifo.write_fill) : rx_fill_highest;
      tx_fill_lowest = int'(dut.u_tx_fifo.read_fill) < tx_fill_lowest ? int'(dut.u_tx_fifo.read_fill) : tx_fill_lowest;
    end

    if (sample_checks) begin
      sample_edges++;
      if (adc_pending) begin
        adc_pending = 0;
        adc_captured++;
        captured = 1;
        captured_index = adc_pending_index;
        captured_value = adc_pending_value;
      end else if (converter_edges > 0) begin
        fail(CHECK_ADC, $sformatf("sample clock edge where the converter presents no sample (0x%04h)", adc_data));
        captured = 0;
      end
      if (dut.u_tx_fifo.miss)
        fail(CHECK_TX_FIFO, "transmit FIFO empty at a reader turn, the DAC repeats its sample");
      if (dut.dac_load) begin
        dac_launches++;
        if (dac_expected.size() == 0)
          fail(CHECK_TX_FIFO, "DAC sample launched that the transmit FIFO never took");
        else if (dac_expected.pop_front() != dut.dac_sample)
          fail(CHECK_TX_FIFO, $sformatf("DAC sample 0x%04h is not the next transmit FIFO entry", dut.dac_sample));
      end
    end
  end

  // converter: an edge carries a sample when dac_strobe was high in the cycle it closes; other
  // cycles carry noise on adc_data
  longint unsigned divided_edge_residue = 0;
  bit divided_edge_known = 0;

  always @(posedge afe_clk) begin
    #20;

    // in ADSL2+ the edge that closes a strobe cycle is a rising edge of the divided clock
    if (mode_ack === 1'b1 && mode_adsl && dac_strobe && neighbour_adsl) begin
      divided_edge_residue = (afe_edges + 1) % 4;
      divided_edge_known = 1;
    end
    if (sample_checks) begin
      if (adc_pending) begin
        adc_lost++;
        fail(CHECK_ADC, $sformatf("converter sample %0d not captured by a sample clock edge", adc_pending_index));
      end
      if (dac_strobe) begin
        converter_edges++;
        if (dac_launches > 0) begin
          dac_taken++;
          if (dac_launches == dac_last_taken)
            fail(CHECK_DAC, "converter takes the same DAC sample twice");
          else if (dac_launches > dac_last_taken + 1 && dac_last_taken != 0)
            fail(CHECK_DAC, $sformatf("%0d DAC samples never reach the converter", dac_launches - dac_last_taken - 1));
          dac_last_taken = dac_launches;
        end
        adc_pending_index = int'(adc_presented);
        adc_pending_value = sample_value(32'h0adc, int'(adc_presented));
        adc_data = adc_pending_value;
        adc_presented++;
        adc_pending = 1;
      end else begin
        adc_data = sample_value(32'h0dd1, int'(converter_edges));
        adc_pending = 0;
      end
    end
  end

  // sequence
  task automatic wait_core(int cycles);
    longint unsigned last_edge;
    last_edge = core_edges + longint'(cycles);
    wait (core_edges >= last_edge);
  endtask

  logic [1:0] response;
  logic [31:0] errors_value;
  int passed;
  int failed;
  realtime ack_fastest = 1.0e9;
  realtime ack_slowest = 0;
  int divider_phase_count [2][4];
  real afe_phase_lowest [2] = '{1.0, 1.0};
  real afe_phase_highest [2] = '{0.0, 0.0};
  int changes_done = 0;
  int changes_failed = 0;

  task automatic load_identity_coefficients();
    for (int k = 0; k < FEQ_TONES; k++) begin
      u_bus.write(REG_FEQ + 16'(4 * k), FEQ_IDENTITY, response);
      if (response !== 2'b00) begin
        fail(CHECK_START, $sformatf("FEQ write of tone %0d not taken", k));
        return;
      end
    end
  endtask

  // one change, requested after a drawn settling time and a drawn offset inside four afe_clk periods
  task automatic mode_change(bit adsl);
    realtime requested;
    realtime ack_delay;
    real afe_phase;
    int divider_phase;
    int settle;
    real offset;
    longint unsigned window_end;

    settle = SETTLE_MIN_CYCLES + int'(draw(1, change + 1) % (SETTLE_MAX_CYCLES - SETTLE_MIN_CYCLES + 1));
    offset = real'(draw(2, change + 1) % 1_000_000) / 1.0e6 * 4.0 * AFE_PERIOD;
    wait_core(settle);
    #(offset);

    change++;
    change_adsl = adsl;
    change_failures = 0;
    for (int c = 0; c < CHECK_COUNT; c++)
      change_failed[c] = 0;
    // phase of the request: the part of an afe_clk period since its last rising edge, and the
    // afe_clk rising edges since the divided clock last rose
    afe_phase = ($realtime - afe_last_rise) / AFE_PERIOD;
    divider_phase = int'((afe_edges + 4 - divided_edge_residue) % 4);
    rx_fill_highest = 0;
    tx_fill_lowest = FIFO_ENTRIES;
    window_end = core_edges + MARGIN_CYCLES;
    window_open = 1;
    mode_adsl = adsl;
    requested = $realtime;

    fork
      wait (mode_ack === adsl);
      #(ACK_TIMEOUT_CYCLES * 2.0 * CLK_V_PERIOD);
    join_any
    ack_delay = $realtime - requested;
    if (mode_ack !== adsl) begin
      fail(CHECK_CHANGE, "mode_ack does not follow mode_adsl");
    end else begin
      ack_fastest = ack_delay < ack_fastest ? ack_delay : ack_fastest;
      ack_slowest = ack_delay > ack_slowest ? ack_delay : ack_slowest;
    end

    // margins until the window closes, then the error bits with the streams released
    wait (core_edges >= window_end);
    window_open = 0;
    u_bus.read(REG_ERRORS, errors_value, response);
    if (response !== 2'b00)
      fail(CHECK_ERRORS, "ERRORS read not taken");
    else if (errors_value[3:0] != 0)
      fail(CHECK_ERRORS, $sformatf("ERRORS reads 0x%02h after the change", errors_value[7:0]));

    if (rx_fill_highest >= rx_fill_worst[adsl]) begin
      rx_fill_worst[adsl] = rx_fill_highest;
      rx_fill_worst_change[adsl] = change;
    end
    if (tx_fill_lowest <= tx_fill_worst[adsl]) begin
      tx_fill_worst[adsl] = tx_fill_lowest;
      tx_fill_worst_change[adsl] = change;
    end
    divider_phase_count[adsl][divider_phase]++;
    afe_phase_lowest[adsl] = afe_phase < afe_phase_lowest[adsl] ? afe_phase : afe_phase_lowest[adsl];
    afe_phase_highest[adsl] = afe_phase > afe_phase_highest[adsl] ? afe_phase : afe_phase_highest[adsl];
    changes_done++;
    if (change_failures > 0)
      changes_failed++;
    $display("change %0d to %s at %0.3f ns: afe_clk phase %0.3f (%0.2f ns), divider phase %0d, mode_ack after %0.1f ns, receive fill up to %0d of %0d, transmit fill down to %0d, ERRORS 0x%02h, %s",
             change, mode_name(adsl), requested, afe_phase, afe_phase * AFE_PERIOD, divider_phase, ack_delay,
             rx_fill_highest, FIFO_ENTRIES, tx_fill_lowest, errors_value[7:0],
             change_failures == 0 ? "no failure" : $sformatf("%0d failure%s (%s)", change_failures,
             change_failures == 1 ? "" : "s", failed_checks()));
  endtask

  function automatic void verdict(string name, int count, string figures);
    if (count == 0)
      passed++;
    else
      failed++;
    $display("%s %s: %s", count == 0 ? "pass" : "FAIL", name, figures);
  endfunction

  function automatic string phase_spread(bit adsl);
    return $sformatf("afe_clk phase %0.3f to %0.3f and divider phases %0d/%0d/%0d/%0d to %s", afe_phase_lowest[adsl],
                     afe_phase_highest[adsl], divider_phase_count[adsl][0], divider_phase_count[adsl][1],
                     divider_phase_count[adsl][2], divider_phase_count[adsl][3], mode_name(adsl));
  endfunction

  function automatic string margins(bit receive);
    if (receive)
      return $sformatf("writer fill up to %0d of %0d to VDSL2 (change %0d), %0d to ADSL2+ (change %0d)", rx_fill_worst[0],
                       FIFO_ENTRIES, rx_fill_worst_change[0], rx_fill_worst[1], rx_fill_worst_change[1]);
    return $sformatf("reader fill down to %0d to VDSL2 (change %0d), %0d to ADSL2+ (change %0d)", tx_fill_worst[0],
                     tx_fill_worst_change[0], tx_fill_worst[1], tx_fill_worst_change[1]);
  endfunction

  initial begin : main
    void'($value$plusargs("setting=%s", setting));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("changes=%d", changes_each_way));
    if (setting == "minimum")
      minimum_latency = 1;
    else if (!(setting == "elastic"))
      fail(CHECK_START, $sformatf("FIFO setting '%s', expected +setting=elastic or +setting=minimum", setting));
    if (changes_each_way < 1)
      fail(CHECK_START, $sformatf("%0d changes each way", changes_each_way));
    $display("setting %s, seed %0d, %0d changes each way", setting, seed, changes_each_way);
    for (int k = 0; k < TAPS; k++) begin
      rx_history[k] = 0;
      tx_history[k] = 0;
    end
    clocks_on = 1;

    // core and bus out of reset in ADSL2+, so that the divider's phase is known before the first
    // change
    #200;
    aresetn = 1;
    #100;
    core_rst_n = 1;
    core_checks = 1;
    if (dut.u_rx_farrow.TAPS != TAPS)
      fail(CHECK_START, $sformatf("the resamplers have %0d taps, the bench models %0d", dut.u_rx_farrow.TAPS, TAPS));
    fork
      wait (mode_ack === 1'b1 && neighbour_adsl);
      #(ACK_TIMEOUT_CYCLES * 2.0 * CLK_V_PERIOD);
    join_any
    if (mode_ack !== 1'b1)
      fail(CHECK_START, "mode_ack does not take ADSL2+ after the reset");

    // identity FEQ on the tones in use, echo and loop off
    load_identity_coefficients();
    u_bus.write(REG_CONTROL, 32'(minimum_latency), response);
    if (response !== 2'b00)
      fail(CHECK_START, "CONTROL write not taken");

    // the start level applies only when a FIFO starts, so the sample domain leaves its reset
    // after the setting is written
    afe_rst_n = 1;
    wait_core(100);
    sample_checks = 1;
    traffic = 1;
    wait_core(START_CYCLES);
    if (pin_count[RXS] == 0 || dac_launches == 0)
      fail(CHECK_START, "receive or transmit samples not flowing before the first change");
    if (!divided_edge_known)
      fail(CHECK_START, "no divided-clock edge seen in ADSL2+");
    u_bus.read(REG_ERRORS, errors_value, response);
    if (response !== 2'b00)
      fail(CHECK_START, "ERRORS read not taken");

    // alternate changes, VDSL2 first
    for (int k = 0; k < 2 * changes_each_way; k++)
      mode_change(k % 2 == 1);

    // drain the tones
    wait_core(SETTLE_MIN_CYCLES);
    run_ended = 1;
    traffic = 0;
    sample_checks = 0;
    wait_core(DRAIN_CYCLES);
    if (eq_expected.size() != 0)
      fail(CHECK_EQ, $sformatf("%0d bins accepted but never equalized", eq_expected.size()));

    // both sides of every stream
    for (int s = 0; s < 5; s++) begin
      if (pin_count[s] != core_count[s])
        fail(STREAM_CHECK[s], $sformatf("%s: %0d transfers at the neighbour, %0d at the core", STREAM_NAME[s],
                                        pin_count[s], core_count[s]));
      if (pin_count[s] < 1000)
        fail(STREAM_CHECK[s], $sformatf("%s: only %0d transfers", STREAM_NAME[s], pin_count[s]));
    end
    if (adc_captured + adc_lost != adc_presented - (adc_pending ? 1 : 0))
      fail(CHECK_ADC, $sformatf("%0d ADC samples presented, %0d captured", adc_presented, adc_captured));

    // summary
    passed = 0;
    failed = 0;
    verdict(CHECK_NAME[CHECK_START], failures[CHECK_START], $sformatf("%s FIFOs, seed %0d, traffic before the first change",
            setting, seed));
    verdict(CHECK_NAME[CHECK_CHANGE], failures[CHECK_CHANGE], $sformatf("%0d of %0d done, %0d with a failure, mode_ack after %0.1f to %0.1f ns, %s, %s",
            changes_done, 2 * changes_each_way, changes_failed, ack_fastest, ack_slowest, phase_spread(0), phase_spread(1)));
    verdict(CHECK_NAME[CHECK_ADC], failures[CHECK_ADC], $sformatf("%0d presented, %0d captured, %0d lost, %0d sample clock edges",
            adc_presented, adc_captured, adc_lost, sample_edges));
    verdict(CHECK_NAME[CHECK_RX_FIFO], failures[CHECK_RX_FIFO], $sformatf("%0d written, %0d read, %s", rx_writes, rx_reads,
            margins(1)));
    verdict(CHECK_NAME[CHECK_TX_FIFO], failures[CHECK_TX_FIFO], $sformatf("%0d written, %0d launched, %s", tx_writes,
            dac_launches, margins(0)));
    verdict(CHECK_NAME[CHECK_DAC], failures[CHECK_DAC], $sformatf("%0d taken by the converter of %0d sample edges",
            dac_taken, converter_edges));
    verdict(CHECK_NAME[CHECK_ERRORS], failures[CHECK_ERRORS], "bits 3:0 clear after every change");
    for (int s = 0; s < 5; s++)
      verdict(CHECK_NAME[STREAM_CHECK[s]], failures[STREAM_CHECK[s]], $sformatf("%0d transfers at the neighbour, %0d at the core",
              pin_count[s], core_count[s]));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(1.0e6 + real'(2 * changes_each_way) * real'(SETTLE_MAX_CYCLES + MARGIN_CYCLES + 1000) * 2.0 * CLK_V_PERIOD);
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
