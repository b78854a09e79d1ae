`timescale 1ns/1ps

module review_cases_tb;
  import grenfell_cdr_tb_pkg::*;

  // register map
  localparam logic [15:0] REGISTER_ID = 16'h0000;
  localparam logic [15:0] REGISTER_CONTROL = 16'h0004;
  localparam logic [15:0] REGISTER_ERRORS = 16'h0008;
  localparam logic [15:0] REGISTER_STATE = 16'h000C;
  localparam logic [15:0] REGISTER_SLIP = 16'h0014;
  localparam logic [15:0] REGISTER_NCO_NOMINAL = 16'h0020;
  localparam logic [15:0] REGISTER_NCO_PHASE = 16'h0028;
  localparam logic [15:0] REGISTER_SLIP_COUNT = 16'h0030;
  localparam logic [15:0] REGISTER_SLIP_BOUND = 16'h003C;
  localparam logic [15:0] REGISTER_DISPLACEMENT = 16'h0044;
  localparam logic [15:0] FEQ_WINDOW = 16'h4000;
  localparam logic [15:0] ECHO_WINDOW = 16'h6000;

  localparam logic [31:0] ID_VALUE = 32'h4743_4452;
  localparam logic [31:0] CONTROL_ECHO = 32'h0000_0004;
  localparam int VDSL_TONES = 2048;
  localparam int FFT_SIZE = 4096;
  localparam int SYMBOL_SAMPLES = 4416;
  localparam int PASS_LIMIT_CYCLES = 2700;
  localparam int ERROR_REF_LATE = 4;
  localparam int ERROR_REF_OVERWRITTEN = 5;
  localparam int ERROR_TAG = 7;
  localparam real PI = 3.14159265358979;

  // ports
  logic        clk_v = 1'b0;
  logic        clk_a = 1'b0;
  logic        aclk = 1'b0;
  logic        afe_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        afe_rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        mode_adsl = 1'b0;
  logic        mode_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        fft_valid = 1'b0;
  logic [15:0] fft_re = '0;
  logic [15:0] fft_im = '0;
  logic [10:0] fft_tone = '0;
  logic [2:0]  fft_tag = '0;
  logic        fft_ready;
  logic        rxs_valid;
  logic [15:0] rxs_data;
  logic        rxs_first;
  logic [2:0]  rxs_tag;
  logic        rxs_ready = 1'b1;
  logic        map_valid = 1'b0;
  logic [31:0] map_data = '0;
  logic        map_last = 1'b0;
  logic        map_ready;
  logic        ifft_valid = 1'b1;
  logic [15:0] ifft_data = '0;
  logic        ifft_ready;
  logic        eq_valid;
  logic [31:0] eq_data;
  logic [10:0] eq_tone;
  logic        eq_ready = 1'b1;
  logic [15:0] adc_data = '0;
  logic [15:0] dac_data;
  logic        dac_strobe;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;

  grenfell_cdr dut (.*);

  // results
  string  case_name;
  string  bench_fault;
  int     failures = 0;
  string  first_failure = "";
  longint cycle = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(input string message);
    if (failures < 40)
      $display("CHECK FAILED %s: %s (core cycle %0d)", case_name, message, cycle);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endfunction

  function automatic real period_from_plusargs();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 12.5805;
    end
    return value;
  endfunction

  // clocks
  // aclk and clk_a are half the core clock with rising edges on core rising edges
  initial begin
    real half;
    half = period_from_plusargs() / 2.0;
    forever begin
      #(half);
      clk_v = 1'b1;
      aclk = !aclk;
      clk_a = aclk;
      #(half);
      clk_v = 1'b0;
    end
  end

  initial begin
    real half;
    half = period_from_plusargs() * 4.5 / 2.0;
    #(3.7);
    forever begin
      #(half);
      afe_clk = !afe_clk;
    end
  end

  always @(posedge clk_v) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at core cycle %0d", case_name, cycle);
      $error("review_cases_tb watchdog");
      $finish;
    end
  end

  // converter: sample n (the n-th rising edge of afe_clk) is a ramp, or the office's signal of
  // two tones taken at office time origin + n(1 + epsilon)
  longint converter_edges = 0;
  bit     office_signal = 0;
  real    epsilon = 0.0;
  real    office_origin = 0.3;
  int     office_tones [3] = '{64, 1024, 704};
  real    office_amplitude [3] = '{6000.0, 5000.0, 4000.0};
  real    office_phase [3] = '{0.4, 1.1, -2.0};

  function automatic real office_time(longint n);
    return office_origin + real'(n) * (1.0 + epsilon);
  endfunction

  // with the echo on, sample n is a short echo of the DAC samples before it, kept as driven
  bit     echo_path = 0;
  real    echo_taps [3] = '{0.45, 0.25, -0.15};
  int     dac_values [longint];
  int     adc_values [longint];

  function automatic int echo_at(longint n);
    real value;
    value = 0.0;
    for (int j = 0; j < 3; j++)
      if (dac_values.exists(n - 1 - j))
        value += echo_taps[j] * real'(dac_values[n - 1 - j]);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int adc_at(longint n);
    real t;
    real value;
    if (echo_path)
      return adc_values.exists(n) ? adc_values[n] : 0;
    if (!office_signal)
      return int'($signed(16'(97 * (n + 1))));
    t = office_time(n);
    value = 0.0;
    for (int i = 0; i < 3; i++)
      value += office_amplitude[i] * $cos(2.0 * PI * real'(office_tones[i]) * t / real'(FFT_SIZE) + office_phase[i]);
    return int'($floor(value + 0.5));
  endfunction

  always @(posedge afe_clk) begin
    dac_values[converter_edges] = int'($signed(dac_data));
    converter_edges++;
  end

  always @(negedge afe_clk) begin
    if (echo_path)
      adc_values[converter_edges] = echo_at(converter_edges);
    adc_data <= 16'(adc_at(converter_edges));
  end

  // IFFT samples: tones that repeat every symbol, one sample for each pull
  int     echo_tones [3] = '{128, 256, 448};
  longint ifft_pulls = 0;
  bit     ifft_taken = 0;

  function automatic logic [15:0] transmit_sample(longint k);
    real value;
    value = 0.0;
    if (echo_path)
      for (int i = 0; i < 3; i++)
        value += 4000.0 * $cos(2.0 * PI * real'((longint'(echo_tones[i]) * k) % FFT_SIZE) / real'(FFT_SIZE) + 0.7 * i);
    return 16'(int'($floor(value + 0.5)));
  endfunction

  always @(negedge clk_v)
    ifft_taken = ifft_valid && ifft_ready;

  always @(posedge clk_v) begin
    #1;
    if (ifft_taken) begin
      ifft_pulls++;
      ifft_data = transmit_sample(ifft_pulls);
    end
  end

  // stream counters, sampled mid-cycle where every input and output is settled
  longint receive_samples = 0;
  longint transmit_samples = 0;
  longint map_stall_cycles = 0;

  always @(negedge clk_v) begin
    if (rxs_valid && rxs_ready) begin
      receive_samples++;
    end
    if (ifft_valid && ifft_ready) begin
      transmit_samples++;
    end
    if (map_valid && !map_ready) begin
      map_stall_cycles++;
    end
  end

  // equalized tones by receive symbol
  int          eq_symbol = -1;
  int          eq_last_tone = 4095;
  logic [31:0] eq_seen [int];
  longint      eq_cycle [int];

  always @(negedge clk_v) begin
    if (eq_valid && eq_ready) begin
      if (int'(eq_tone) <= eq_last_tone) begin
        eq_symbol++;
      end
      eq_last_tone = int'(eq_tone);
      eq_seen[eq_symbol * 4096 + int'(eq_tone)] = eq_data;
      eq_cycle[eq_symbol * 4096 + int'(eq_tone)] = cycle;
    end
  end

  function automatic void restart_monitors();
    eq_symbol = -1;
    eq_last_tone = 4095;
    eq_seen.delete();
    eq_cycle.delete();
  endfunction

  // register bus, one transaction at a time for every process that uses it
  longint bus_response_cycle;
  longint bus_address_cycle;
  semaphore bus_lock = new(1);

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    logic address_hit;
    logic data_hit;
    logic response_hit;
    logic [1:0] response;
    bus_lock.get(1);
    @(posedge aclk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(negedge aclk);
      address_hit = s_axi_awvalid && s_axi_awready;
      data_hit = s_axi_wvalid && s_axi_wready;
      @(posedge aclk);
      #1;
      if (address_hit) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_hit) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    bus_address_cycle = cycle;
    s_axi_bready = 1'b1;
    do begin
      @(negedge aclk);
      response_hit = s_axi_bvalid;
      response = s_axi_bresp;
      @(posedge aclk);
      #1;
    end while (!response_hit);
    s_axi_bready = 1'b0;
    bus_response_cycle = cycle;
    bus_lock.put(1);
    if (response != 2'b00) begin
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, address, response));
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    logic address_hit;
    logic response_hit;
    logic [1:0] response;
    bus_lock.get(1);
    @(posedge aclk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(negedge aclk);
      address_hit = s_axi_arready;
      @(posedge aclk);
      #1;
    end while (!address_hit);
    bus_address_cycle = cycle;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(negedge aclk);
      response_hit = s_axi_rvalid;
      response = s_axi_rresp;
      data = s_axi_rdata;
      @(posedge aclk);
      #1;
    end while (!response_hit);
    s_axi_rready = 1'b0;
    bus_response_cycle = cycle;
    bus_lock.put(1);
    if (response != 2'b00) begin
      fail($sformatf("read of 0x%04h answered %0d", address, response));
    end
  endtask

  task automatic write_feq(input int tone, input logic [31:0] word);
    bus_write(FEQ_WINDOW + 16'(4 * tone), word);
  endtask

  task automatic write_echo(input int tone, input logic [31:0] word);
    bus_write(ECHO_WINDOW + 16'(4 * tone), word);
  endtask

  task automatic read_feq(input int tone, output logic [31:0] word);
    bus_read(FEQ_WINDOW + 16'(4 * tone), word);
  endtask

  task automatic read_echo(input int tone, output logic [31:0] word);
    bus_read(ECHO_WINDOW + 16'(4 * tone), word);
  endtask

  task automatic read_errors(output logic [31:0] errors);
    bus_read(REGISTER_ERRORS, errors);
  endtask

  // arithmetic of the interface document
  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic longint upper(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint lower(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] equalized(input logic [31:0] bin, input logic [31:0] echo,
                                            input logic [31:0] reference, input logic [31:0] feq,
                                            input bit subtract);
    return tone_output(bin, feq, echo, reference, subtract);
  endfunction

  function automatic real phase_degrees(input logic [31:0] word);
    return $atan2(real'(lower(word)), real'(upper(word))) * 180.0 / PI;
  endfunction

  function automatic real wrap_degrees(input real value);
    real result;
    result = value;
    while (result > 180.0) begin
      result -= 360.0;
    end
    while (result <= -180.0) begin
      result += 360.0;
    end
    return result;
  endfunction

  // received bins: one symbol of tones 0 to 2047, a bin every gap cycles, tagged in order from the
  // last core reset
  logic [31:0] bin_word [VDSL_TONES];
  longint      bins_accepted = 0;
  int          tone_accepted = -1;
  int          send_tag = 0;

  task automatic send_symbol(input int gap);
    for (int tone = 0; tone < VDSL_TONES; tone++) begin
      logic ready_seen;
      fft_valid = 1'b1;
      fft_tone = 11'(tone);
      fft_tag = 3'(send_tag);
      fft_re = bin_word[tone][31:16];
      fft_im = bin_word[tone][15:0];
      do begin
        @(negedge clk_v);
        ready_seen = fft_ready;
        @(posedge clk_v);
        #1;
      end while (!ready_seen);
      fft_valid = 1'b0;
      bins_accepted++;
      tone_accepted = tone;
      repeat (gap - 1) begin
        @(posedge clk_v);
        #1;
      end
    end
    send_tag = (send_tag + 1) % 8;
    repeat (40) begin
      @(posedge clk_v);
    end
    #1;
  endtask

  // transmit tones of one symbol from first to last
  function automatic logic [31:0] transmit_word(input int symbol, input int tone);
    return {16'(1000 + 40 * symbol + tone), 16'(-300 - 25 * symbol)};
  endfunction

  task automatic send_transmit(input int symbol, input int first, input int last);
    for (int tone = first; tone <= last; tone++) begin
      logic ready_seen;
      map_valid = 1'b1;
      map_data = transmit_word(symbol, tone);
      map_last = tone == 511;
      do begin
        @(negedge clk_v);
        ready_seen = map_ready;
        @(posedge clk_v);
        #1;
      end while (!ready_seen);
      map_valid = 1'b0;
      map_last = 1'b0;
    end
  endtask

  // start and resets
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_v);
    end
    #1;
  endtask

  task automatic wait_stream_ready();
    do begin
      @(negedge clk_v);
    end while (!fft_ready);
    @(posedge clk_v);
    #1;
  endtask

  // the converter stays in reset until the NCO is set, so that the framer reference starts with it
  task automatic start(input bit converter);
    logic [31:0] value;
    for (int tone = 0; tone < VDSL_TONES; tone++) begin
      bin_word[tone] = '0;
    end
    wait_cycles(20);
    core_rst_n = 1'b1;
    afe_rst_n = converter;
    aresetn = 1'b1;
    wait_cycles(20);
    wait_stream_ready();
    bus_read(REGISTER_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID read 0x%08h", value));
    end
  endtask

  task automatic core_reset();
    wait_cycles(2);
    core_rst_n = 1'b0;
    wait_cycles(10);
    core_rst_n = 1'b1;
    send_tag = 0;
    restart_monitors();
    wait_stream_ready();
  endtask

  // receive stream against the framer reference: data, framing and, with the office's signal, the
  // office sample that each window sample carries
  receive_framer framer = new(0);
  bit     stream_check = 0;
  bit     stream_locked = 0;
  longint stream_next = 0;
  longint stream_base = 0;
  int     stream_history [MAX_TAPS];
  int     pending_data [$];
  int     pending_mu [$];
  int     pending_consumed [$];
  longint stream_checked = 0;
  int     stream_failures = 0;
  bit     office_check = 0;
  bit     office_based = 0;
  longint office_base = 0;
  longint office_checked = 0;
  int     worst_displacement = 0;
  int     displacement_limit = 0;
  framed_sample_t last_framed;
  longint window_samples [longint];
  longint symbols_framed = 0;

  function automatic void shift_history(inout int history [MAX_TAPS], input int value);
    for (int k = MAX_TAPS - 1; k > 0; k--)
      history[k] = history[k - 1];
    history[0] = value;
  endfunction

  function automatic void stream_fail(string message);
    stream_failures++;
    if (stream_failures <= 10)
      fail(message);
  endfunction

  // the first outputs after the converter starts, against zero history from converter sample j on
  function automatic void stream_search();
    int trial [MAX_TAPS];
    longint next;
    bit good;
    for (longint j = stream_base; j + pending_data.size() <= converter_edges; j++) begin
      for (int k = 0; k < MAX_TAPS; k++)
        trial[k] = 0;
      next = j;
      good = 1;
      for (int i = 0; i < pending_data.size() && good; i++) begin
        for (int c = 0; c < pending_consumed[i]; c++) begin
          shift_history(trial, adc_at(next));
          next++;
        end
        good = farrow_output(trial, pending_mu[i]) == pending_data[i];
      end
      if (good) begin
        stream_history = trial;
        stream_next = next;
        stream_locked = 1;
        return;
      end
    end
    if (pending_data.size() >= 16) begin
      stream_fail("rxs_data matches no run of converter samples");
      stream_check = 0;
    end
  endfunction

  // office sample of an output whose newest input is converter sample n
  function automatic longint office_index(longint n, int mu);
    real position;
    position = real'(n) - 1.0 - real'(mu) / 65536.0;
    return longint'($floor(office_origin + position * (1.0 + epsilon) + 0.5));
  endfunction

  function automatic void check_office(framed_sample_t sample);
    longint expected;
    longint seen;
    int offset;
    if (!office_check || sample.index < sample_length(sample) - FFT_SIZE)
      return;
    seen = office_index(stream_next - 1, sample.mu) + ((bench_fault == "office" && sample.symbol == 12) ? 1 : 0);
    if (!office_based) begin
      office_based = 1;
      office_base = seen - (sample.symbol * SYMBOL_SAMPLES + sample.index) - sample.displacement;
    end
    expected = office_base + sample.symbol * SYMBOL_SAMPLES + sample.index;
    offset = int'(seen - expected);
    office_checked++;
    if (offset != sample.displacement)
      stream_fail($sformatf("framed symbol %0d index %0d carries office sample %0d, %0d from its trained place, D is %0d",
                            sample.symbol, sample.index, seen, offset, sample.displacement));
    if (offset > worst_displacement || -offset > worst_displacement)
      worst_displacement = (offset < 0) ? -offset : offset;
    if (offset > displacement_limit || -offset > displacement_limit)
      stream_fail($sformatf("window of framed symbol %0d is %0d samples from its trained place, bound %0d",
                            sample.symbol, offset, displacement_limit));
  endfunction

  // the framer reference sets every symbol's length before its first sample
  int symbol_lengths [longint];

  function automatic int sample_length(framed_sample_t sample);
    return symbol_lengths.exists(sample.symbol) ? symbol_lengths[sample.symbol] : SYMBOL_SAMPLES;
  endfunction

  function automatic void take_stream(logic [15:0] data, logic first, logic [2:0] tag);
    framed_sample_t sample;
    int trial [MAX_TAPS];
    longint next;
    int expected;
    sample = framer.next_output();
    if (sample.first)
      symbol_lengths[sample.symbol] = framer.length;
    last_framed = sample;
    if (first !== sample.first || tag !== 3'(sample.tag))
      stream_fail($sformatf("rxs_first %0b rxs_tag %0d, expected %0b and %0d (framed symbol %0d index %0d)", first, tag,
                            sample.first, sample.tag, sample.symbol, sample.index));
    if (stream_check && stream_locked) begin
      trial = stream_history;
      next = stream_next;
      for (int c = 0; c < sample.consumed; c++) begin
        shift_history(trial, adc_at(next));
        next++;
      end
      expected = farrow_output(trial, sample.mu);
      if (expected != int'($signed(data)))
        stream_fail($sformatf("rxs_data %0d, expected %0d (framed symbol %0d index %0d, mu %0d)", $signed(data), expected,
                              sample.symbol, sample.index, sample.mu));
      stream_history = trial;
      stream_next = next;
      stream_checked++;
      check_office(sample);
    end else if (stream_check) begin
      pending_data.push_back(int'($signed(data)));
      pending_mu.push_back(sample.mu);
      pending_consumed.push_back(sample.consumed);
      if (pending_data.size() >= 8)
        stream_search();
    end
    take_window(sample, data);
    queue_entries();
  endfunction

  always @(negedge clk_v) begin
    if (rxs_valid && rxs_ready && core_rst_n)
      take_stream(rxs_data, rxs_first, rxs_tag);
  end

  // a core reset restarts the framer with the NCO at its reset values, and the tone path
  always @(negedge core_rst_n) begin
    framer = new(0);
    last_framed.symbol = -1;
    stream_base = converter_edges > 24 ? converter_edges - 24 : 0;
    stream_locked = 0;
    pending_data.delete();
    pending_mu.delete();
    pending_consumed.delete();
    expected_tones.delete();
    pass_queue.delete();
    tone_path_fresh = 1;
    between = 1;
    rotation_count = 0;
    symbol_end_time.delete();
    present_time.delete();
    symbol_lengths.delete();
  end

  // FFT model: the window is the last N samples of each framed symbol; the tones of the office's
  // signal are transformed, the others made up, and the bins leave after a latency
  typedef struct {
    int tone;
    logic [31:0] y;
    int tag;
    longint symbol;
    int spacing;
    realtime ready;
  } model_bin_t;

  bit     fft_model = 0;
  bit     fft_hold = 0;
  int     fft_latency = 200;
  int     fft_spacing = 1;
  longint fft_drop = -1;
  longint fft_repeat = -1;
  longint slow_first = -1;
  longint slow_last = -1;
  model_bin_t model_bins [$];
  int     window_values [$];
  real    window_scale = 2.0 / 4096.0;
  longint windows_taken = 0;
  realtime symbol_end_time [longint];

  function automatic logic [31:0] transform(int tone);
    real re;
    real im;
    real angle;
    re = 0.0;
    im = 0.0;
    for (int t = 0; t < window_values.size(); t++) begin
      angle = -2.0 * PI * real'((longint'(tone) * t) % FFT_SIZE) / real'(FFT_SIZE);
      re += real'(window_values[t]) * $cos(angle);
      im += real'(window_values[t]) * $sin(angle);
    end
    return pack(longint'($floor(re * window_scale + 0.5)), longint'($floor(im * window_scale + 0.5)));
  endfunction

  function automatic logic [31:0] made_up_bin(longint symbol, int tone);
    return random_word(32'h0000_0ff7, int'(symbol) * 4096 + tone, 20000);
  endfunction

  function automatic void push_bins(framed_sample_t sample, int copies);
    model_bin_t bin;
    bit office;
    for (int copy = 0; copy < copies; copy++)
      for (int tone = 0; tone < VDSL_TONES; tone++) begin
        office = 0;
        for (int i = 0; i < 3; i++)
          office |= (office_signal && tone == office_tones[i]) || (echo_path && tone == echo_tones[i]);
        bin.tone = tone;
        bin.y = office ? transform(tone) : made_up_bin(sample.symbol, tone);
        bin.tag = sample.tag;
        bin.symbol = sample.symbol;
        bin.spacing = (sample.symbol >= slow_first && sample.symbol <= slow_last) ? 4 : fft_spacing;
        bin.ready = $realtime + fft_latency * period_from_plusargs();
        model_bins.push_back(bin);
      end
  endfunction

  function automatic void take_window(framed_sample_t sample, logic [15:0] data);
    if (sample.first)
      window_values.delete();
    if (sample.index >= sample_length(sample) - FFT_SIZE)
      window_values.push_back(int'($signed(data)));
    if (sample.last) begin
      symbols_framed++;
      symbol_end_time[sample.symbol] = $realtime;
      if (window_values.size() != FFT_SIZE && sample_length(sample) >= FFT_SIZE)
        fail($sformatf("framed symbol %0d delivered %0d window samples", sample.symbol, window_values.size()));
      if (fft_model && window_values.size() == FFT_SIZE) begin
        windows_taken++;
        if (sample.symbol != fft_drop)
          push_bins(sample, (sample.symbol == fft_repeat) ? 2 : 1);
      end
    end
  endfunction

  // bins on the port: held until taken, with the symbol's spacing
  logic        fft_ready_seen = 0;
  model_bin_t  presented;
  longint      last_present = 0;
  realtime     present_time [longint];

  always @(negedge clk_v)
    fft_ready_seen = fft_ready;

  always @(posedge clk_v) begin
    #1;
    if (fft_model) begin
      if (fft_valid && fft_ready_seen && core_rst_n) begin
        accept_model_bin(presented);
        fft_valid = 1'b0;
      end
      if (!fft_valid && !fft_hold && model_bins.size() > 0 && $realtime >= model_bins[0].ready
          && cycle >= last_present + model_bins[0].spacing) begin
        presented = model_bins.pop_front();
        fft_valid = 1'b1;
        fft_tone = 11'(presented.tone);
        fft_re = presented.y[31:16];
        fft_im = presented.y[15:0];
        fft_tag = 3'(presented.tag);
        last_present = cycle;
        if (presented.tone == 0 && !present_time.exists(presented.symbol))
          present_time[presented.symbol] = $realtime;
      end
    end
  end

  // tone path: the stored words, the pass queue and the tag rule of the interface document
  logic [31:0] feq_words [VDSL_TONES];
  logic [31:0] echo_words [512];
  bit          feq_loaded [VDSL_TONES];
  int          rotation_count = 0;
  bit          echo_on = 0;
  localparam logic [31:0] TRANSMIT_TONE = {16'sd8000, 16'sd0};

  // the mapper, paced by the tone path: transmit symbol q + 1 at the first bin of receive symbol
  // q, so that it waits for the bank q holds and receive symbol q + 1 finds transmit symbol q
  // complete; echo tones carry TRANSMIT_TONE
  bit          map_paced = 0;
  logic [32:0] map_words [$];
  bit          map_taken = 0;
  real         echo_power [longint];
  real         residual_power [longint];
  logic [31:0] echo_bins [longint][int];
  logic [31:0] echo_trained [3];

  function automatic void push_transmit_symbol();
    bit tone_on;
    for (int tone = 0; tone < 512; tone++) begin
      tone_on = 0;
      for (int i = 0; i < 3; i++)
        tone_on |= (tone == echo_tones[i]);
      map_words.push_back({tone == 511, tone_on ? TRANSMIT_TONE : 32'h0});
    end
  endfunction

  always @(negedge clk_v)
    map_taken = map_valid && map_ready;

  always @(posedge clk_v) begin
    logic [32:0] word;
    #1;
    if (map_paced) begin
      if (map_taken) begin
        map_valid = 1'b0;
        map_last = 1'b0;
      end
      if (!map_valid && map_words.size() > 0) begin
        word = map_words.pop_front();
        map_valid = 1'b1;
        map_data = word[31:0];
        map_last = word[32];
      end
    end
  end

  typedef struct {
    pass_entry_t entry;
    realtime when;
    longint cycle;
  } queued_t;

  queued_t pass_queue [$];
  int      passes_run = 0;
  int      realignments = 0;
  int      entries_dropped = 0;
  int      tag_events = 0;
  bit      between = 1;
  bit      tone_path_fresh = 1;
  int      previous_tone = -1;
  int      previous_tag = 0;
  longint  current_symbol = -1;
  int      gap_cycles = 0;
  int      pass_worst = 0;
  int      pass_count = 0;
  longint  step_delay_worst = 0;
  longint  step_delay_excess = -1000000;
  int      delay_checked = 0;

  function automatic void queue_entries();
    queued_t queued;
    while (framer.entries.size() > 0) begin
      queued.entry = framer.entries.pop_front();
      queued.when = $realtime;
      queued.cycle = cycle;
      realignments += queued.entry.realigned;
      if (pass_queue.size() >= QUEUE_DEPTH)
        entries_dropped++;
      else
        pass_queue.push_back(queued);
    end
  endfunction

  // the step-to-pass delay bound of the specification: the midpoint to the symbol's last sample,
  // then the FFT's latency to the first bin, then the pass
  function automatic void check_pass_delay(queued_t queued);
    longint delay;
    longint bound;
    longint latency;
    if (!symbol_end_time.exists(queued.entry.symbol) || !present_time.exists(queued.entry.symbol))
      return;
    delay = cycle - queued.cycle;
    latency = longint'((present_time[queued.entry.symbol] - symbol_end_time[queued.entry.symbol]) / period_from_plusargs());
    bound = 19148 + latency + 2710 - ((bench_fault == "bound") ? 3000 : 0);
    delay_checked++;
    if (delay > step_delay_worst)
      step_delay_worst = delay;
    if (delay - bound > step_delay_excess)
      step_delay_excess = delay - bound;
    if (delay > bound)
      fail($sformatf("pass of framed symbol %0d ended %0d cycles after its midpoint, bound %0d with the FFT's latency of %0d",
                     queued.entry.symbol, delay, bound, latency));
  endfunction

  function automatic void run_passes(int tag);
    int multiple;
    int passes;
    int span;
    passes = 0;
    while (pass_queue.size() > 0 && ((tag - pass_queue[0].entry.tag + 8) % 8) <= 3) begin
      multiple = pass_queue[0].entry.multiple;
      if (bench_fault == "pass_multiple")
        multiple = -multiple;
      for (int k = 0; k < VDSL_TONES; k++)
        feq_words[k] = rotate(feq_words[k], multiple, k, 0);
      for (int k = 0; k < 512; k++)
        echo_words[k] = rotate_echo(echo_words[k], multiple, k, 0);
      rotation_count = (rotation_count + multiple + 4096 * 16) % 4096;
      check_pass_delay(pass_queue[0]);
      void'(pass_queue.pop_front());
      passes++;
      passes_run++;
    end
    span = gap_cycles - 1;
    if (passes == 1) begin
      pass_count++;
      if (span > pass_worst)
        pass_worst = span;
      if (span > PASS_LIMIT_CYCLES)
        fail($sformatf("pass took %0d cycles from its first cycle to its last write, limit %0d", span, PASS_LIMIT_CYCLES));
    end else if (passes > 1 && span > passes * PASS_LIMIT_CYCLES)
      fail($sformatf("%0d passes took %0d cycles", passes, span));
    gap_cycles = 0;
  endfunction

  always @(negedge clk_v) begin
    if (fft_valid && !fft_ready && core_rst_n && between && pass_queue.size() > 0)
      gap_cycles++;
  end

  // expected tones in order of acceptance
  typedef struct {
    int tone;
    logic [31:0] value;
    bit known;
    longint symbol;
  } expected_t;

  expected_t expected_tones [$];
  longint    tones_checked = 0;
  longint    tones_seen = 0;
  int        tone_failures = 0;
  logic [31:0] probe_values [longint][int];

  function automatic void accept_model_bin(model_bin_t bin);
    expected_t expected;
    logic [31:0] x;
    if (tone_path_fresh || bin.tone <= previous_tone) begin
      if (between)
        run_passes(bin.tag);
      if (!tone_path_fresh && bin.tag != (previous_tag + 1) % 8)
        tag_events++;
      tone_path_fresh = 0;
      current_symbol = bin.symbol;

      // the next transmit symbol waits for the bank that this symbol now holds
      if (map_paced)
        push_transmit_symbol();
    end else if (bin.tag != previous_tag)
      tag_events++;
    previous_tag = bin.tag;
    previous_tone = bin.tone;
    between = (bin.tone == VDSL_TONES - 1);
    x = 32'h0;
    for (int i = 0; i < 3; i++)
      if (echo_on && bin.symbol >= 1 && bin.tone == echo_tones[i]) begin
        x = TRANSMIT_TONE;
        echo_power[bin.symbol] += real'(upper(bin.y) * upper(bin.y) + lower(bin.y) * lower(bin.y));
        echo_bins[bin.symbol][i] = bin.y;
      end
    expected.tone = bin.tone;
    expected.known = feq_loaded[bin.tone];
    expected.value = tone_output(bin.y, feq_words[bin.tone], echo_words[bin.tone % 512], x, echo_on && bin.tone < 512);
    expected.symbol = bin.symbol;
    expected_tones.push_back(expected);
  endfunction

  always @(negedge clk_v) begin
    expected_t expected;
    if (eq_valid && eq_ready && fft_model) begin
      tones_seen++;
      if (expected_tones.size() == 0) begin
        tone_failures++;
        if (tone_failures <= 10)
          fail($sformatf("equalized tone %0d with no bin in flight", eq_tone));
      end else begin
        expected = expected_tones.pop_front();
        if (int'(eq_tone) != expected.tone) begin
          tone_failures++;
          if (tone_failures <= 10)
            fail($sformatf("equalized tone %0d, expected tone %0d: a tone lost or repeated", eq_tone, expected.tone));
        end else if (expected.known) begin
          tones_checked++;
          for (int i = 0; i < 3; i++) begin
            if (expected.tone == office_tones[i])
              probe_values[expected.symbol][expected.tone] = eq_data;
            if (echo_on && expected.tone == echo_tones[i])
              residual_power[expected.symbol] += real'(upper(eq_data) * upper(eq_data) + lower(eq_data) * lower(eq_data));
          end
          if (eq_data != expected.value) begin
            tone_failures++;
            if (tone_failures <= 10)
              fail($sformatf("framed symbol %0d tone %0d: eq_data 0x%08h, expected 0x%08h", expected.symbol,
                             expected.tone, eq_data, expected.value));
          end
        end
      end
    end
  end

  // coefficients: trained words, stored turned by M
  task automatic load_tone(int tone, logic [31:0] word);
    bus_write(FEQ_WINDOW + 16'(4 * tone), word);
    feq_words[tone] = rotate(word, rotation_count, tone, 0);
    feq_loaded[tone] = 1;
  endtask

  task automatic load_coefficients(int every);
    for (int k = 0; k < VDSL_TONES; k++)
      feq_loaded[k] = 0;
    for (int k = 0; k < VDSL_TONES; k += every)
      load_tone(k, random_word(32'h0000_feed, k, 12000));
    for (int i = 0; i < 3; i++)
      load_tone(office_tones[i], {16'sd8192, 16'sd0});
    load_tone(100, random_word(32'h0000_feed, 100, 12000));
    load_tone(2047, random_word(32'h0000_feed, 2047, 12000));
  endtask

  // the framed stream from its first sample; SLIP writes land well after a midpoint, so that each
  // is taken at the next one
  task automatic start_framing(int increment, logic [31:0] phase, logic [31:0] bound);
    bus_write(REGISTER_NCO_NOMINAL, increment);
    bus_write(REGISTER_NCO_PHASE, phase);
    bus_write(REGISTER_SLIP_BOUND, bound);
    framer = new(0);
    framer.increment = increment;
    framer.write_phase(longint'({32'h0, phase}));
    framer.bound_value = bound;
    last_framed.symbol = -1;
    stream_base = converter_edges;
    stream_locked = 0;
    stream_check = 1;
    pending_data.delete();
    pending_mu.delete();
    pending_consumed.delete();
    pass_queue.delete();
    tone_path_fresh = 1;
    between = 1;
    fft_model = 1;
    #(5.3);
    afe_rst_n = 1'b1;
  endtask

  task automatic wait_framed(longint symbol, int index);
    while (last_framed.symbol < symbol || (last_framed.symbol == symbol && last_framed.index < index))
      wait_cycles(1);
  endtask

  task automatic command_step(longint symbol, logic [1:0] bits);
    wait_framed(symbol, 2000);
    bus_write(REGISTER_SLIP, 32'(bits));
    framer.command(bits);
    if (last_framed.symbol != symbol || last_framed.index > 4000)
      fail($sformatf("bench plan: SLIP write for framed symbol %0d landed at index %0d", symbol, last_framed.index));
  endtask

  // P +1, M -1, . nothing, for the symbols that follow the one given
  task automatic run_plan(longint first, string plan);
    for (int i = 0; i < plan.len(); i++) begin
      if (plan[i] == "P")
        command_step(first + i, 2'b01);
      else if (plan[i] == "M")
        command_step(first + i, 2'b10);
      else
        wait_framed(first + i, 2000);
    end
  endtask

  task automatic drain_model(int limit = 200000);
    int waited;
    waited = 0;
    while ((model_bins.size() > 0 || fft_valid || expected_tones.size() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d bins and %0d tones still in flight", model_bins.size(), expected_tones.size()));
  endtask

  // stop the converter where no midpoint follows, and let every framed symbol through
  task automatic stop_framing();
    longint last;
    last = last_framed.symbol + 1;
    wait_framed(last, 10);
    afe_rst_n = 1'b0;
    wait_cycles(40);
    drain_model();
    wait_cycles(PASS_LIMIT_CYCLES);
    fft_model = 0;
  endtask

  task automatic check_counts(string where);
    logic [31:0] value;
    bus_read(REGISTER_SLIP_COUNT, value);
    if (value != 32'(framer.slip_count))
      fail($sformatf("SLIP_COUNT 0x%08h %s, expected %0d", value, where, framer.slip_count));
    bus_read(REGISTER_DISPLACEMENT, value);
    if (value[9:0] != 10'(framer.displacement) || value[27:16] != 12'(rotation_count))
      fail($sformatf("DISPLACEMENT 0x%08h %s, expected D %0d and M %0d", value, where, framer.displacement,
                     rotation_count));
  endtask

  // S2: a transmit symbol that is late for its receive symbol costs that symbol's
  // echo estimate and nothing more, and the mapper is not held before reception
  localparam int REFERENCE_TONES [3] = '{3, 200, 511};

  function automatic logic [31:0] reference_echo(input int index);
    case (index)
      0: return {16'sd16384, 16'sd0};
      1: return {16'sd8192, 16'sd8192};
      default: return {-16'sd12000, 16'sd4000};
    endcase
  endfunction

  task automatic receive_and_check_errors(input int symbol, input bit late_expected);
    logic [31:0] errors;
    send_symbol(1);
    read_errors(errors);
    if (errors[ERROR_REF_LATE] != late_expected) begin
      fail($sformatf("receive symbol %0d: ref_late %0d, expected %0d", symbol, errors[ERROR_REF_LATE], late_expected));
    end
    if (errors[ERROR_REF_OVERWRITTEN]) begin
      fail($sformatf("receive symbol %0d: ref_overwritten set", symbol));
    end
  endtask

  task automatic case_s2();
    logic [31:0] errors;
    longint stall_before;
    longint late_stall;
    longint later_stall;
    longint first_bin;

    for (int index = 0; index < 3; index++) begin
      write_feq(REFERENCE_TONES[index], {16'sd8192, 16'sd0});
      write_echo(REFERENCE_TONES[index], reference_echo(index));
      bin_word[REFERENCE_TONES[index]] = {16'sd3000, -16'sd2000};
    end
    bus_write(REGISTER_CONTROL, CONTROL_ECHO);

    // bring-up: three transmit symbols and no bins
    stall_before = map_stall_cycles;
    for (int symbol = 0; symbol < 3; symbol++) begin
      send_transmit(symbol, 0, 511);
    end
    $display("CASE s2 bring_up_stall_cycles %0d", map_stall_cycles - stall_before);
    if (map_stall_cycles != stall_before) begin
      fail($sformatf("mapper held for %0d cycles before any bin", map_stall_cycles - stall_before));
    end
    read_errors(errors);
    if (errors[ERROR_REF_OVERWRITTEN] || errors[ERROR_REF_LATE]) begin
      fail($sformatf("bring-up set error bits 0x%02h", errors[6:0]));
    end

    // receive symbol r pairs with transmit symbol r - 1 from here
    core_reset();
    bus_write(REGISTER_CONTROL, CONTROL_ECHO);
    read_errors(errors);

    for (int symbol = 0; symbol < 4; symbol++) begin
      send_transmit(symbol, 0, 511);
      receive_and_check_errors(symbol, 1'b0);
    end
    receive_and_check_errors(4, 1'b0);

    // transmit symbol 4 is half written when receive symbol 5 starts
    stall_before = map_stall_cycles;
    first_bin = bins_accepted;
    fork
      begin
        send_transmit(4, 0, 255);
        wait (bins_accepted > first_bin);
        send_transmit(4, 256, 511);
      end
      begin
        wait (map_valid && map_data == transmit_word(4, 200));
        receive_and_check_errors(5, 1'b1);
      end
    join
    late_stall = map_stall_cycles - stall_before;

    stall_before = map_stall_cycles;
    for (int symbol = 5; symbol < 8; symbol++) begin
      send_transmit(symbol, 0, 511);
      receive_and_check_errors(symbol + 1, 1'b0);
    end
    later_stall = map_stall_cycles - stall_before;
    $display("CASE s2 late_symbol_stall_cycles %0d later_stall_cycles %0d", late_stall, later_stall);
    if (late_stall > VDSL_TONES + 64) begin
      fail($sformatf("mapper held %0d cycles on the late symbol, longer than one receive symbol", late_stall));
    end
    if (later_stall != 0) begin
      fail($sformatf("mapper held %0d cycles on the symbols after the late one", later_stall));
    end

    // echo subtracted on every paired symbol except the late one
    for (int symbol = 0; symbol < 9; symbol++) begin
      bit subtract;
      subtract = symbol >= 1 && symbol != 5;
      for (int index = 0; index < 3; index++) begin
        int tone;
        logic [31:0] expected;
        tone = REFERENCE_TONES[index];
        expected = equalized(bin_word[tone], reference_echo(index), transmit_word(symbol - 1, tone),
                             {16'sd8192, 16'sd0}, subtract);
        if (!eq_seen.exists(symbol * 4096 + tone)) begin
          fail($sformatf("receive symbol %0d tone %0d never left", symbol, tone));
        end else if (eq_seen[symbol * 4096 + tone] != expected) begin
          fail($sformatf("receive symbol %0d tone %0d: 0x%08h, expected 0x%08h (echo %s)", symbol, tone,
                         eq_seen[symbol * 4096 + tone], expected, subtract ? "subtracted" : "skipped"));
        end
      end
    end
  endtask

  // S1: with B of 4 and commanded steps on top of the natural ones at +50 and -50 ppm, every
  // window holds the office's symbol within B samples (B+1 for a symbol whose midpoint took a
  // commanded step), every framed symbol is delivered whole and equal to the reference, and every
  // symbol is equalized with the coefficients of its own window
  task automatic framed_run(real ppm, string plan, int symbols);
    longint first;
    epsilon = ppm * 1.0e-6;
    office_signal = 1;
    start_framing(int'($floor(epsilon / (1.0 + epsilon) * 4294967296.0 + 0.5)), 32'h2000_0000, 32'h0008_0004);
    first = 1;
    run_plan(first, plan);
    wait_framed(symbols, 0);
    stop_framing();
  endtask

  task automatic case_s1();
    bus_write(REGISTER_CONTROL, 32'h0);
    displacement_limit = 5;
    office_check = 1;
    for (int part = 0; part < 2; part++) begin
      office_based = 0;
      load_coefficients(64);
      framed_run(part ? -50.0 : 50.0, part ? "MM.M...M.PPP.P...P.." : "PP.P...P.MMM.M...M..", 22);
      check_counts(part ? "at -50 ppm" : "at +50 ppm");
      $display("CASE s1 %s ppm: %0d symbols framed, %0d windows, %0d window samples on the office's grid, worst displacement %0d, %0d passes, SLIP_COUNT %0d",
               part ? "-50" : "+50", symbols_framed, windows_taken, office_checked, worst_displacement, passes_run,
               framer.slip_count);
      if (part == 0) begin
        core_reset();
        rotation_count = 0;
        symbols_framed = 0;
        windows_taken = 0;
      end
    end
    if (office_checked < 40 * FFT_SIZE)
      fail($sformatf("only %0d window samples checked against the office's grid", office_checked));
    if (worst_displacement < 4)
      fail($sformatf("bench plan: the window moved at most %0d samples", worst_displacement));
    if (framer.slip_count == 0)
      fail("bench plan: no step");
    if (realignments < 2)
      fail($sformatf("bench plan: %0d realignments", realignments));
  endtask

  // S3: with 8000 cycles of FFT latency, entries of later symbols wait while earlier symbols are
  // equalized, each symbol uses the coefficients of its own window, and the equalized phases of
  // the office's tones stay where they were trained
  task automatic case_s3();
    real phase0 [3];
    real error;
    real worst [3];
    longint counted;
    bus_write(REGISTER_CONTROL, 32'h0);
    load_coefficients(128);
    fft_latency = 8000;
    framed_run(50.0, "P.PM.M.P..MP", 16);
    counted = 0;
    for (int i = 0; i < 3; i++)
      worst[i] = 0.0;
    foreach (probe_values[symbol]) begin
      for (int i = 0; i < 3; i++) begin
        if (!probe_values[symbol].exists(office_tones[i]))
          continue;
        if (counted == 0)
          phase0[i] = phase_degrees(probe_values[symbol][office_tones[i]]);
        error = wrap_degrees(phase_degrees(probe_values[symbol][office_tones[i]]) - phase0[i]);
        if (error > worst[i] || -error > worst[i])
          worst[i] = (error < 0) ? -error : error;
      end
      counted++;
    end
    $display("CASE s3 latency %0d cycles, %0d symbols, %0d passes, equalized phase spread tone 64 %0.2f, tone 1024 %0.2f, tone 704 %0.2f degrees",
             fft_latency, counted, passes_run, worst[0], worst[1], worst[2]);
    if (counted < 10)
      fail($sformatf("only %0d symbols equalized", counted));
    if (passes_run < 6)
      fail($sformatf("bench plan: only %0d passes", passes_run));
    // the office's tones pass the interpolator with a phase that follows mu, most at tone 1024
    if (bench_fault == "phase")
      for (int i = 0; i < 3; i++)
        worst[i] *= 10.0;
    if (worst[0] > 1.0 || worst[1] > 6.0 || worst[2] > 3.0)
      fail($sformatf("equalized phases spread by %0.2f, %0.2f and %0.2f degrees", worst[0], worst[1], worst[2]));
  endtask

  // S4: a pass behind eq_ready held low 1500 cycles at tone 100 and behind a stream of one bin
  // every four cycles still takes at most 2700 cycles, no tone is lost or repeated, and every pass
  // ends within the specification's bound after its midpoint
  longint stall_symbols [$];

  always @(negedge clk_v) begin
    if (fft_model && eq_valid && eq_ready && eq_tone == 11'd100 && stall_symbols.size() > 0
        && current_symbol == stall_symbols[0]) begin
      void'(stall_symbols.pop_front());
      fork
        begin
          @(posedge clk_v);
          #1;
          eq_ready = 1'b0;
          wait_cycles(1500);
          eq_ready = 1'b1;
        end
      join_none
    end
  end

  task automatic case_s4();
    bus_write(REGISTER_CONTROL, 32'h0);
    load_coefficients(32);
    office_signal = 1;
    epsilon = 0.0;
    stall_symbols = '{2, 3, 6};
    slow_first = 4;
    slow_last = 7;
    start_framing(0, 32'h4000_0000, 32'h0008_0020);
    run_plan(1, "PMPMPMPMP");
    wait_framed(11, 0);
    stop_framing();
    check_counts("after the stalled and slow passes");
    $display("CASE s4 %0d passes, worst %0d cycles from first cycle to last write (limit %0d), %0d tones in order, worst midpoint to pass end %0d cycles (%0d against the bound), %0d checked",
             pass_count, pass_worst, PASS_LIMIT_CYCLES, tones_seen, step_delay_worst, step_delay_excess, delay_checked);
    if (pass_count < 6)
      fail($sformatf("bench plan: only %0d passes measured", pass_count));
    if (delay_checked < 6)
      fail($sformatf("bench plan: only %0d midpoint-to-pass delays checked", delay_checked));
    if (tones_seen < 10 * VDSL_TONES)
      fail($sformatf("only %0d tones delivered", tones_seen));
  endtask

  // S5: echo words follow the window by the conjugate turn while FEQ words undo it, across steps
  // of both signs and one realignment; software reads the trained words back within one unit
  localparam int ECHO_TONES [5] = '{0, 1, 100, 300, 511};

  // residual echo on the echo tones of one framed symbol, in dB below the echo
  function automatic real echo_return_loss(longint symbol);
    if (!echo_power.exists(symbol) || !residual_power.exists(symbol))
      return -1.0;
    return 10.0 * $log10(echo_power[symbol] / (residual_power[symbol] + 1.0));
  endfunction

  task automatic case_s5();
    logic [31:0] trained [5];
    logic [31:0] value;
    logic [31:0] estimate;
    real trained_level;
    real level;
    real worst;
    int counted;
    echo_path = 1;
    office_signal = 0;
    ifft_data = transmit_sample(0);
    echo_on = 1;
    bus_write(REGISTER_CONTROL, CONTROL_ECHO);
    load_coefficients(64);
    for (int i = 0; i < 3; i++)
      load_tone(echo_tones[i], {16'sd8192, 16'sd0});
    for (int index = 0; index < 5; index++) begin
      trained[index] = {16'(3001 * index - 7000), 16'(12000 - 2999 * index)};
      write_echo(ECHO_TONES[index], trained[index]);
      echo_words[ECHO_TONES[index]] = trained[index];
    end
    map_paced = 1;
    push_transmit_symbol();
    start_framing(0, 32'h4000_0000, 32'h0008_0003);

    // training: the estimate is the echo bin over the transmitted tone, written with M of 0
    wait_framed(4, 0);
    while (!echo_bins.exists(3) || echo_bins[3].size() < 3)
      wait_cycles(1);
    for (int i = 0; i < 3; i++) begin
      estimate = pack(longint'($floor(real'(upper(echo_bins[3][i])) * 32768.0 / 8000.0 + 0.5)),
                      longint'($floor(real'(lower(echo_bins[3][i])) * 32768.0 / 8000.0 + 0.5)));
      write_echo(echo_tones[i], estimate);
      echo_words[echo_tones[i]] = estimate;
      echo_trained[i] = estimate;
    end
    // with the fault the bench holds the memory at the trained words, as a design that wrote echo
    // words back unturned would
    if (bench_fault == "echo_held")
      fork
        begin
          int seen;
          logic [31:0] held;
          seen = passes_run;
          forever begin
            wait (passes_run != seen);
            seen = passes_run;
            for (int i = 0; i < 3; i++) begin
              held = read_from_stored(1, echo_bins[3][i] == 0 ? 32'h0 : echo_trained[i], rotation_count,
                                      echo_tones[i], 0);
              write_echo(echo_tones[i], held);
              echo_words[echo_tones[i]] = rotate_echo(held, rotation_count, echo_tones[i], 0);
            end
          end
        end
      join_none
    run_plan(7, "PP.P.MM.M.");
    wait_framed(19, 0);
    stop_framing();
    check_counts("after the passes");

    // the residual after training, then across steps of both signs and the realignment
    trained_level = 0.0;
    worst = 1000.0;
    counted = 0;
    for (longint symbol = 5; symbol <= 6; symbol++)
      trained_level += echo_return_loss(symbol) / 2.0;
    for (longint symbol = 7; symbol < 19; symbol++) begin
      level = echo_return_loss(symbol);
      if (level < 0.0)
        continue;
      counted++;
      if (level < worst)
        worst = level;
    end
    $display("CASE s5 echo %0.1f dB below the echo before steps (untrained %0.1f dB), worst %0.1f dB over %0d symbols across %0d passes",
             trained_level, echo_return_loss(2), worst, counted, passes_run);
    if (trained_level < 20.0)
      fail($sformatf("bench plan: the trained canceller takes the echo only %0.1f dB down", trained_level));
    // the trained residual sits at the rounding floor, so a rise is judged against 40 dB at most
    if (worst < trained_level - 3.0 && worst < 40.0)
      fail($sformatf("residual echo rose to %0.1f dB below the echo across the steps, trained %0.1f dB", worst,
                     trained_level));
    if (counted < 10)
      fail($sformatf("only %0d symbols measured after the steps", counted));
    for (int index = 0; index < 5; index++) begin
      read_echo(ECHO_TONES[index], value);
      if (value != read_from_stored(1, echo_words[ECHO_TONES[index]], rotation_count, ECHO_TONES[index], 0))
        fail($sformatf("echo word of tone %0d reads 0x%08h, expected 0x%08h from the stored 0x%08h and M %0d",
                       ECHO_TONES[index], value,
                       read_from_stored(1, echo_words[ECHO_TONES[index]], rotation_count, ECHO_TONES[index], 0),
                       echo_words[ECHO_TONES[index]], rotation_count));
    end
    $display("CASE s5 %0d passes, %0d realignments, M %0d, SLIP_COUNT %0d", passes_run, realignments, rotation_count,
             framer.slip_count);
    if (passes_run < 8)
      fail($sformatf("bench plan: only %0d passes", passes_run));
    if (realignments == 0)
      fail("bench plan: no realignment");
  endtask

  // V2: a core reset alone in the middle of a symbol, with the FFT holding bins of the symbol
  // before it; then retrained, 50 symbols of a +50 ppm line with commanded steps against the
  // reference, and the same with an FFT that drops one symbol and with one that repeats one
  task automatic case_v2();
    logic [31:0] errors;
    fft_latency = 8000;
    bus_write(REGISTER_CONTROL, 32'h0);
    load_coefficients(128);
    office_signal = 1;
    epsilon = 50.0e-6;
    start_framing(int'($floor(epsilon / (1.0 + epsilon) * 4294967296.0 + 0.5)), 32'h2000_0000, 32'h0008_0004);
    run_plan(1, "P.M");
    wait_framed(3, 1000);
    fft_hold = 1;
    wait_framed(4, 2500);

    // the reset: framer, queue, D, M and the NCO restart; the held bins pass with the words as
    // stored and the first symbol framed after it breaks their tags
    core_rst_n = 1'b0;
    wait_cycles(10);
    core_rst_n = 1'b1;
    wait_cycles(8);
    fft_hold = 0;
    drain_model();
    wait_framed(0, 1000);
    bus_write(REGISTER_SLIP_BOUND, 32'h0008_0004);
    framer.bound_value = 32'h0008_0004;
    load_coefficients(128);

    // the tag_error of the first symbol framed after the reset is cleared once its bins are in
    wait_framed(1, 2000);
    read_errors(errors);
    if (!errors[ERROR_TAG])
      fail("tag_error clear after the first symbol framed after the reset broke the held symbol's tags");
    run_plan(2, "..P..M.P.MM....P..P.MM..P....M.PP..M.M");
    wait_framed(50, 0);

    // an FFT that drops symbol 52 and repeats symbol 56: tag_error once each, the passes follow
    if (bench_fault != "fft_whole") begin
      fft_drop = 52;
      fft_repeat = 56;
    end
    run_plan(51, "P..P.M");
    wait_framed(60, 0);
    stop_framing();
    read_errors(errors);
    check_counts("after the dropped and repeated symbols");
    $display("CASE v2 %0d symbols framed, %0d passes, %0d tones checked, %0d tag events, ERRORS 0x%02h", symbols_framed,
             passes_run, tones_checked, tag_events, errors);
    if (!errors[ERROR_TAG])
      fail("tag_error clear after a dropped and a repeated symbol");
    if (tag_events != 3)
      fail($sformatf("bench plan: %0d tag events, expected 3 (after the reset, the drop and the repeat)", tag_events));
    if (symbols_framed < 60)
      fail($sformatf("only %0d symbols framed", symbols_framed));
  endtask

  // V4: the whole table reloaded over the register bus while steps and one realignment fall in
  // the middle of it, then 20 symbols checked tone by tone
  task automatic case_v4();
    logic [31:0] word;
    longint landed;
    int passes_at_issue;
    int ambiguous [$];
    bus_write(REGISTER_CONTROL, 32'h0);
    load_coefficients(256);
    office_signal = 1;
    epsilon = 0.0;
    start_framing(0, 32'h4000_0000, 32'h0008_0002);
    fork
      run_plan(1, "PP.M.P");
      begin
        wait_framed(1, 3000);

        // a word whose write meets a pass is taken as the pass left it only if the write came
        // after; the few that met a pass start are written again afterwards
        for (int k = 0; k < VDSL_TONES + 512; k++) begin
          @(posedge aclk);
          passes_at_issue = passes_run;
          word = random_word(32'h0000_4e10, k, 12000);
          if (k < VDSL_TONES) begin
            feq_loaded[k] = 0;
            bus_write(FEQ_WINDOW + 16'(4 * k), word);
            if (passes_run != passes_at_issue || gap_cycles > 0)
              ambiguous.push_back(k);
            feq_words[k] = rotate(word, rotation_count, k, 0);
            feq_loaded[k] = ambiguous.size() == 0 || ambiguous[ambiguous.size() - 1] != k;
          end else begin
            bus_write(ECHO_WINDOW + 16'(4 * (k - VDSL_TONES)), word);
            echo_words[k - VDSL_TONES] = rotate_echo(word, rotation_count, k - VDSL_TONES, 0);
          end
        end
        for (int i = 0; i < ambiguous.size(); i++) begin
          while (gap_cycles > 0)
            wait_cycles(1);
          passes_at_issue = passes_run;
          word = random_word(32'h0000_4e11, ambiguous[i], 12000);
          bus_write(FEQ_WINDOW + 16'(4 * ambiguous[i]), word);
          feq_words[ambiguous[i]] = rotate(word, rotation_count, ambiguous[i], 0);
          feq_loaded[ambiguous[i]] = 1;
          if (passes_run != passes_at_issue)
            fail("bench plan: a second write met a pass too");
        end
        landed = last_framed.symbol;
        $display("CASE v4 reload landed in framed symbol %0d, %0d passes during it, %0d words written again", landed,
                 passes_run, ambiguous.size());
      end
    join
    wait_framed(landed + 21, 0);
    stop_framing();
    check_counts("after the reload");
    if (passes_run < 4)
      fail($sformatf("bench plan: only %0d passes", passes_run));
    if (framer.slip_count == 0)
      fail("bench plan: no step during the reload");
    if (realignments == 0)
      fail("bench plan: no realignment during the reload");
  endtask


  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "s1";
    end
    if (!$value$plusargs("fault=%s", bench_fault)) begin
      bench_fault = "";
    end
    farrow_setup(4);
    twiddle_setup();
    case (case_name)
      "s1": watchdog_cycles = 1400000;
      "s3": watchdog_cycles = 700000;
      "s4": watchdog_cycles = 500000;
      "s5": watchdog_cycles = 500000;
      "v2": watchdog_cycles = 1800000;
      "v4": watchdog_cycles = 900000;
      default: watchdog_cycles = 200000;
    endcase
    start(case_name == "s2");
    case (case_name)
      "s1": case_s1();
      "s2": case_s2();
      "s3": case_s3();
      "s4": case_s4();
      "s5": case_s5();
      "v2": case_v2();
      "v4": case_v4();
      default: fail($sformatf("no case named %s", case_name));
    endcase
    wait_cycles(10);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s (%0d checks failed)", case_name, first_failure, failures);
      $error("review_cases_tb %s failed", case_name);
    end
    $finish;
  end

endmodule
