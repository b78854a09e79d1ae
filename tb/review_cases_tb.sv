`timescale 1ns/1ps

module review_cases_tb;

  // register map
  localparam logic [15:0] REGISTER_ID = 16'h0000;
  localparam logic [15:0] REGISTER_CONTROL = 16'h0004;
  localparam logic [15:0] REGISTER_ERRORS = 16'h0008;
  localparam logic [15:0] REGISTER_STATE = 16'h000C;
  localparam logic [15:0] REGISTER_SLIP = 16'h0014;
  localparam logic [15:0] REGISTER_NCO_NOMINAL = 16'h0020;
  localparam logic [15:0] REGISTER_SLIP_COUNT = 16'h0030;
  localparam logic [15:0] FEQ_WINDOW = 16'h4000;
  localparam logic [15:0] ECHO_WINDOW = 16'h6000;

  localparam logic [31:0] ID_VALUE = 32'h4743_4452;
  localparam logic [31:0] CONTROL_ECHO = 32'h0000_0004;
  localparam int VDSL_TONES = 2048;
  localparam int SYMBOL_SAMPLES = 4416;
  localparam int SLIP_LIMIT_CYCLES = 3000;
  localparam int ERROR_REF_LATE = 4;
  localparam int ERROR_REF_OVERWRITTEN = 5;
  localparam longint WATCHDOG_CYCLES = 200000;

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
  logic        fft_ready;
  logic        rxs_valid;
  logic [15:0] rxs_data;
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
  int     failures = 0;
  string  first_failure = "";
  longint cycle = 0;

  function automatic void fail(input string message);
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
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: watchdog at core cycle %0d", case_name, cycle);
      $error("review_cases_tb watchdog");
      $finish;
    end
  end

  // converter
  longint converter_edges = 0;

  always @(posedge afe_clk) begin
    converter_edges++;
  end

  always @(negedge afe_clk) begin
    adc_data <= adc_data + 16'd97;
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

  // register bus
  longint bus_response_cycle;
  longint bus_address_cycle;

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    logic address_hit;
    logic data_hit;
    logic response_hit;
    logic [1:0] response;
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
    if (response != 2'b00) begin
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, address, response));
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    logic address_hit;
    logic response_hit;
    logic [1:0] response;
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

  // busy falls at the latest in the cycle whose read returns it low
  task automatic wait_not_busy(output longint done_cycle);
    logic [31:0] state;
    do begin
      bus_read(REGISTER_STATE, state);
    end while (state[0]);
    done_cycle = bus_address_cycle;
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
    longint d_re;
    longint d_im;
    longint z_re;
    longint z_im;
    d_re = upper(bin);
    d_im = lower(bin);
    if (subtract) begin
      longint p_re;
      longint p_im;
      p_re = upper(echo) * upper(reference) - lower(echo) * lower(reference);
      p_im = upper(echo) * lower(reference) + lower(echo) * upper(reference);
      d_re = ((d_re <<< 15) - p_re + 16384) >>> 15;
      d_im = ((d_im <<< 15) - p_im + 16384) >>> 15;
    end
    z_re = upper(feq) * d_re - lower(feq) * d_im;
    z_im = upper(feq) * d_im + lower(feq) * d_re;
    return {saturate16((z_re + 4096) >>> 13), saturate16((z_im + 4096) >>> 13)};
  endfunction

  function automatic real phase_degrees(input logic [31:0] word);
    return $atan2(real'(lower(word)), real'(upper(word))) * 180.0 / 3.14159265358979;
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

  // received bins: one symbol of tones 0 to 2047, a bin every gap cycles
  logic [31:0] bin_word [VDSL_TONES];
  longint      bins_accepted = 0;
  int          tone_accepted = -1;

  task automatic send_symbol(input int gap);
    for (int tone = 0; tone < VDSL_TONES; tone++) begin
      logic ready_seen;
      fft_valid = 1'b1;
      fft_tone = 11'(tone);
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

  task automatic start();
    logic [31:0] value;
    for (int tone = 0; tone < VDSL_TONES; tone++) begin
      bin_word[tone] = '0;
    end
    wait_cycles(20);
    core_rst_n = 1'b1;
    afe_rst_n = 1'b1;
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
    restart_monitors();
    wait_stream_ready();
  endtask

  task automatic wait_receive_started();
    logic [31:0] state;
    do begin
      bus_read(REGISTER_STATE, state);
    end while (!state[5]);
  endtask

  // S1: the resampled streams should carry the office's sample count, that is one
  // sample fewer per borrow; the count is taken over 4096 converter samples with
  // the NCO set to borrow every 256 samples
  task automatic case_s1();
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint converter_start;
    longint receive_start;
    longint transmit_start;
    longint converter_count;
    longint receive_count;
    longint transmit_count;
    longint slips;
    longint office_count;
    bus_write(REGISTER_CONTROL, 32'h0);
    wait_receive_started();
    bus_write(REGISTER_NCO_NOMINAL, 32'hFF00_0000);
    wait_cycles(2000);
    bus_read(REGISTER_SLIP_COUNT, count_before);
    converter_start = converter_edges;
    receive_start = receive_samples;
    transmit_start = transmit_samples;
    wait (converter_edges >= converter_start + 4096);
    converter_count = converter_edges - converter_start;
    receive_count = receive_samples - receive_start;
    transmit_count = transmit_samples - transmit_start;
    bus_read(REGISTER_SLIP_COUNT, count_after);
    slips = longint'($signed(count_before - count_after));
    office_count = converter_count - slips;
    $display("CASE s1 converter_samples %0d slips %0d office_samples %0d rxs_samples %0d ifft_samples %0d",
             converter_count, slips, office_count, receive_count, transmit_count);
    if (slips < 12) begin
      fail($sformatf("only %0d slips counted, the test needs at least 12", slips));
    end
    if (receive_count > office_count + slips / 2 || receive_count < office_count - slips / 2) begin
      fail($sformatf("rxs carried %0d samples for %0d converter samples across %0d borrows, the office's count is %0d",
                     receive_count, converter_count, slips, office_count));
    end
    if (transmit_count > office_count + slips / 2 || transmit_count < office_count - slips / 2) begin
      fail($sformatf("ifft gave %0d samples for %0d converter samples across %0d borrows, the office's count is %0d",
                     transmit_count, converter_count, slips, office_count));
    end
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

  // S3: a symbol whose samples all left the resampler before the NCO wrapped is
  // equalized with the coefficients of before the wrap, even when its bins come
  // back 8000 cycles later
  task automatic case_s3();
    logic [31:0] state;
    logic [31:0] count;
    longint symbol_first;
    longint symbol_end;
    longint wrap_cycle;
    real baseline;
    real captured;
    real error;

    bus_write(REGISTER_CONTROL, 32'h0);
    write_feq(1024, {16'sd8192, 16'sd0});
    bin_word[1024] = {16'sd1000, 16'sd0};
    wait_receive_started();

    send_symbol(1);
    if (!eq_seen.exists(1024)) begin
      fail("tone 1024 of the first symbol never left");
      return;
    end
    baseline = phase_degrees(eq_seen[1024]);

    // symbol A: the next 4416 resampled samples
    symbol_first = receive_samples;
    wait (receive_samples >= symbol_first + SYMBOL_SAMPLES);
    symbol_end = cycle;

    // a borrow 1000 cycles after A's last sample
    wait (cycle >= symbol_end + 990);
    bus_write(REGISTER_NCO_NOMINAL, 32'hFFFF_FFFF);
    wrap_cycle = bus_response_cycle;
    wait_cycles(20);
    bus_read(REGISTER_SLIP_COUNT, count);
    if (count != 32'hFFFF_FFFF) begin
      fail($sformatf("slip count 0x%08h after the borrow, expected -1", count));
    end

    // A's bins leave the FFT 8000 cycles after its last sample
    wait (cycle >= symbol_end + 8000);
    bus_read(REGISTER_STATE, state);
    if (state[0]) begin
      fail("pass still busy when A's bins arrive");
    end
    send_symbol(1);
    if (!eq_seen.exists(4096 + 1024)) begin
      fail("tone 1024 of symbol A never left");
      return;
    end
    captured = phase_degrees(eq_seen[4096 + 1024]);
    error = wrap_degrees(captured - baseline);
    $display("CASE s3 wrap_after_capture_cycles %0d bins_after_capture_cycles %0d", wrap_cycle - symbol_end,
             eq_cycle[4096] - symbol_end);
    $display("CASE s3 tone1024_before 0x%08h tone1024_A 0x%08h error_degrees %0.2f", eq_seen[1024],
             eq_seen[4096 + 1024], error);
    if (error > 1.0 || error < -1.0) begin
      fail($sformatf("tone 1024 of a symbol captured before the step is turned by %0.2f degrees", error));
    end
  endtask

  // S4: a slip completes within 3000 cycles whatever the bin stream does
  localparam int PASS_TONES [3] = '{100, 1024, 2000};

  task automatic check_unturned(input int symbol, input logic [31:0] feq [3], input string what);
    for (int index = 0; index < 3; index++) begin
      int tone;
      logic [31:0] expected;
      tone = PASS_TONES[index];
      expected = equalized(bin_word[tone], 32'h0, 32'h0, feq[index], 1'b0);
      if (!eq_seen.exists(symbol * 4096 + tone)) begin
        fail($sformatf("%s: tone %0d never left", what, tone));
      end else if (eq_seen[symbol * 4096 + tone] != expected) begin
        fail($sformatf("%s: tone %0d 0x%08h, expected 0x%08h with the coefficient before the slip", what, tone,
                       eq_seen[symbol * 4096 + tone], expected));
      end
    end
  endtask

  task automatic slip_during_symbol(input int gap, input int stall_cycles, output longint slip_cycles);
    logic [31:0] feq [3];
    longint first_bin;
    longint accepted;
    longint done;
    for (int index = 0; index < 3; index++) begin
      read_feq(PASS_TONES[index], feq[index]);
    end
    first_bin = bins_accepted;
    fork
      send_symbol(gap);
      begin
        wait (bins_accepted > first_bin);
        bus_write(REGISTER_SLIP, 32'h1);
        accepted = bus_response_cycle;
        wait_not_busy(done);
        slip_cycles = done - accepted;
      end
      if (stall_cycles > 0) begin
        wait (eq_valid && eq_tone == 11'd100 && eq_symbol == 0);
        @(posedge clk_v);
        #1;
        eq_ready = 1'b0;
        wait_cycles(stall_cycles);
        eq_ready = 1'b1;
      end
    join
    check_unturned(eq_symbol, feq, $sformatf("symbol with the slip (gap %0d, stall %0d)", gap, stall_cycles));
  endtask

  task automatic case_s4();
    longint accepted;
    longint done;
    longint idle_cycles;
    longint stall_cycles;
    longint slow_cycles;

    bus_write(REGISTER_CONTROL, 32'h0);
    for (int index = 0; index < 3; index++) begin
      write_feq(PASS_TONES[index], {16'sd6000, -16'sd3000});
      bin_word[PASS_TONES[index]] = {16'sd1200, 16'sd700};
    end

    bus_write(REGISTER_SLIP, 32'h1);
    accepted = bus_response_cycle;
    wait_not_busy(done);
    idle_cycles = done - accepted;

    restart_monitors();
    slip_during_symbol(1, 1500, stall_cycles);
    restart_monitors();
    slip_during_symbol(4, 0, slow_cycles);

    $display("CASE s4 slip_cycles_idle %0d slip_cycles_eq_stall_1500 %0d slip_cycles_bin_every_4 %0d limit %0d",
             idle_cycles, stall_cycles, slow_cycles, SLIP_LIMIT_CYCLES);
    if (idle_cycles > SLIP_LIMIT_CYCLES) begin
      fail($sformatf("slip with no symbol took %0d cycles", idle_cycles));
    end
    if (stall_cycles > SLIP_LIMIT_CYCLES) begin
      fail($sformatf("slip with eq_ready low 1500 cycles at tone 100 took %0d cycles", stall_cycles));
    end
    if (slow_cycles > SLIP_LIMIT_CYCLES) begin
      fail($sformatf("slip with a bin every 4 cycles took %0d cycles", slow_cycles));
    end
  endtask

  // S5: echo words come back unchanged from every pass, while the FEQ words turn
  localparam int ECHO_TONES [5] = '{0, 1, 100, 300, 511};

  task automatic case_s5();
    logic [31:0] echo_before [5];
    logic [31:0] echo_after;
    logic [31:0] feq_after;
    logic [31:0] feq_before;
    longint done;
    real turned;
    real deviation;
    int changed;

    feq_before = {16'sd8000, 16'sd2000};
    write_feq(511, feq_before);
    for (int index = 0; index < 5; index++) begin
      echo_before[index] = {16'(3001 * index - 7000), 16'(12000 - 2999 * index)};
      write_echo(ECHO_TONES[index], echo_before[index]);
    end

    // +1, +1, -1, then +1 and -1 in one write
    bus_write(REGISTER_SLIP, 32'h1);
    wait_not_busy(done);
    bus_write(REGISTER_SLIP, 32'h1);
    wait_not_busy(done);
    bus_write(REGISTER_SLIP, 32'h2);
    wait_not_busy(done);
    bus_write(REGISTER_SLIP, 32'h3);
    wait_not_busy(done);

    changed = 0;
    for (int index = 0; index < 5; index++) begin
      read_echo(ECHO_TONES[index], echo_after);
      if (echo_after != echo_before[index]) begin
        changed++;
        fail($sformatf("echo word of tone %0d 0x%08h after the passes, loaded 0x%08h", ECHO_TONES[index],
                       echo_after, echo_before[index]));
      end
    end

    // net multiple +1 turns tone 511 by -360*511/4096 degrees
    read_feq(511, feq_after);
    turned = wrap_degrees(phase_degrees(feq_after) - phase_degrees(feq_before));
    deviation = wrap_degrees(turned + 360.0 * 511.0 / 4096.0);
    $display("CASE s5 echo_words_changed %0d of 5 feq511_turn_degrees %0.2f expected %0.2f", changed, turned,
             wrap_degrees(-360.0 * 511.0 / 4096.0));
    if (deviation > 0.5 || deviation < -0.5) begin
      fail($sformatf("FEQ word of tone 511 turned by %0.2f degrees, the passes did not run as commanded", turned));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "s1";
    end
    start();
    case (case_name)
      "s1": case_s1();
      "s2": case_s2();
      "s3": case_s3();
      "s4": case_s4();
      "s5": case_s5();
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
