`timescale 1ns/1ps

module pilot_latency_tb;

  localparam real CLK_V_PERIOD = 12.5805;
  localparam real AFE_PERIOD = 56.6123;
  localparam real DRIVE_DELAY = 1.0;

  // core cycles from the edge that accepts the pilot bin to the edge that changes the increment
`ifdef PILOT_LIMIT
  localparam int LIMIT = `PILOT_LIMIT;
`else
  localparam int LIMIT = 14;
`endif
  localparam int PILOTS = 16;
  localparam int SYMBOL_TONES = 64;
  localparam int PILOT_TONE = 37;
  localparam int KP = 2;
  localparam int KI = 1;
  localparam logic [31:0] NOMINAL = 32'h0000_1000;
  localparam int WAIT_LIMIT = 64;

  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_PILOT = 16'h0018;
  localparam logic [15:0] REG_LOOP_GAIN = 16'h001C;
  localparam logic [15:0] REG_NCO_NOMINAL = 16'h0020;
  localparam logic [15:0] REG_NCO_INCREMENT = 16'h0024;
  localparam logic [15:0] REG_LOOP_INTEGRAL = 16'h002C;
  localparam logic [15:0] FEQ_BASE = 16'h4000;

  // ports
  logic        clk_v = 0;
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

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // clocks: clk_v, clk_a at half its rate and aclk at half the core clock rise together
  bit adsl = 0;
  longint unsigned tick_count = 0;

  initial begin : pin_clocks
    forever begin
      tick_count++;
      #(tick_count * CLK_V_PERIOD / 2.0 - $realtime);
      clk_v = (tick_count % 2 == 0);
      if (tick_count % 4 == 0)
        clk_a = 1;
      else if (tick_count % 4 == 2)
        clk_a = 0;
      if (adsl ? (tick_count % 8 == 0) : (tick_count % 4 == 0))
        aclk = 1;
      else if (adsl ? (tick_count % 8 == 4) : (tick_count % 4 == 2))
        aclk = 0;
    end
  end

  initial begin : converter_clock
    forever begin
      #(AFE_PERIOD / 2.0);
      afe_clk = !afe_clk;
    end
  end

  // core cycles and the increment after each edge
  logic core_clock;
  longint unsigned core_edge = 0;
  logic [31:0] increment_after [longint unsigned];
  longint unsigned accepted_edges [$];
  logic [31:0] expected_increments [$];

  assign core_clock = dut.u_core_mux.clk_out;

  // inputs change just after a rising edge and registered outputs at it, so the falling edge
  // sees what the next rising edge takes
  bit pilot_accept_next = 0;

  always @(posedge core_clock) begin
    core_edge++;
    if (pilot_accept_next)
      accepted_edges.push_back(core_edge);
  end

  always @(negedge core_clock) begin
    increment_after[core_edge] = dut.nco_increment;
    pilot_accept_next = fft_valid && fft_ready && fft_tone == 11'(PILOT_TONE);
  end

  // loop reference
  int integral = 0;

  function automatic int sat32(longint value);
    if (value > 64'sd2147483647)
      return 32'sh7fff_ffff;
    if (value < -64'sd2147483648)
      return 32'sh8000_0000;
    return int'(value);
  endfunction

  // bins: symbols of SYMBOL_TONES tones with gaps, the pilot carrying error 100 + n, so the
  // loop output moves at every pilot
  int bins_sent = 0;
  int pilots_sent = 0;

  int symbols_sent = 0;

  task automatic send_symbol();
    int error;
    logic taken;
    for (int tone = 0; tone < SYMBOL_TONES; tone++) begin
      @(posedge core_clock);
      #(DRIVE_DELAY);
      repeat (mix(32'h9a9 + bins_sent) % 4 == 0 ? mix(32'h9aa + bins_sent) % 3 + 1 : 0) begin
        @(posedge core_clock);
        #(DRIVE_DELAY);
      end
      fft_valid = 1;
      fft_tone = 11'(tone);
      fft_tag = 3'(symbols_sent);
      fft_re = 16'(1000 + tone);
      fft_im = 16'(1000 + tone);
      if (tone == PILOT_TONE) begin
        error = 100 + pilots_sent;
        fft_im = 16'(1000 + tone + error);
        integral = sat32(longint'(integral) + (longint'(error) <<< KI));
        expected_increments.push_back(NOMINAL + 32'(sat32((longint'(error) <<< KP) + longint'(integral))));
        pilots_sent++;
      end
      eq_ready = (mix(32'h7e7 + bins_sent) % 5 != 0);
      bins_sent++;
      do begin
        @(negedge core_clock);
        taken = fft_ready;
        @(posedge core_clock);
      end while (!taken);
      #(DRIVE_DELAY);
      fft_valid = 0;
    end
    symbols_sent++;
  endtask

  // results
  int passed = 0;
  int failed = 0;
  int worst [2];
  int best [2];
  int measured [2];

  task automatic measure(bit mode);
    longint unsigned accepted;
    logic [31:0] previous;
    logic [31:0] expected;
    int latency;
    int failures;
    string name;
    name = mode ? "ADSL2+" : "VDSL2";
    failures = 0;
    worst[mode] = 0;
    best[mode] = WAIT_LIMIT;
    measured[mode] = 0;
    if (accepted_edges.size() != PILOTS) begin
      $display("FAIL %s: %0d pilot bins accepted, %0d sent", name, accepted_edges.size(), PILOTS);
      failures++;
    end
    while (accepted_edges.size() > 0) begin
      accepted = accepted_edges.pop_front();
      expected = expected_increments.size() > 0 ? expected_increments.pop_front() : 'x;
      previous = increment_after[accepted];
      latency = 0;
      for (int k = 1; k <= WAIT_LIMIT; k++) begin
        if (latency == 0 && increment_after.exists(accepted + k) && increment_after[accepted + k] !== previous)
          latency = k;
      end
      if (latency == 0) begin
        $display("FAIL %s: increment unchanged %0d cycles after the pilot bin of core cycle %0d", name, WAIT_LIMIT,
                 accepted);
        failures++;
      end else begin
        measured[mode]++;
        if (latency > worst[mode])
          worst[mode] = latency;
        if (latency < best[mode])
          best[mode] = latency;
        if (increment_after[accepted + latency] !== expected) begin
          $display("FAIL %s: increment 0x%08h after the pilot bin of core cycle %0d, expected 0x%08h", name,
                   increment_after[accepted + latency], accepted, expected);
          failures++;
        end
        if (latency > LIMIT) begin
          $display("FAIL %s: pilot bin of core cycle %0d changes the increment after %0d cycles, limit %0d", name,
                   accepted, latency, LIMIT);
          failures++;
        end
      end
    end
    if (failures == 0)
      passed++;
    else
      failed++;
    $display("%s %s: %0d pilot bins, latency %0d to %0d core cycles, limit %0d", failures == 0 ? "pass" : "FAIL",
             name, measured[mode], best[mode], worst[mode], LIMIT);
  endtask

  task automatic run_mode(bit mode);
    logic [1:0] response;
    logic [31:0] value;
    int failures;
    string name;
    name = mode ? "ADSL2+" : "VDSL2";
    failures = 0;

    // core reset with the mode taken as it ends
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    mode_adsl = mode;
    adsl = mode;
    fft_valid = 0;
    #(400);
    aresetn = 1;
    afe_rst_n = 1;
    core_rst_n = 1;
    wait (mode_ack === mode);
    repeat (20) @(posedge core_clock);
    increment_after.delete();
    accepted_edges.delete();
    expected_increments.delete();
    integral = 0;
    pilots_sent = 0;

    // identity coefficient on the pilot tone, loop on, echo off
    u_bus.write(FEQ_BASE + 16'(4 * PILOT_TONE), 32'h2000_0000, response);
    if (response !== 2'b00)
      failures++;
    u_bus.write(REG_PILOT, 32'(PILOT_TONE), response);
    if (response !== 2'b00)
      failures++;
    u_bus.write(REG_LOOP_GAIN, 32'(KP | (KI << 8)), response);
    if (response !== 2'b00)
      failures++;
    u_bus.write(REG_NCO_NOMINAL, NOMINAL, response);
    if (response !== 2'b00)
      failures++;
    u_bus.write(REG_CONTROL, 32'h2, response);
    if (response !== 2'b00)
      failures++;
    if (failures != 0)
      $display("FAIL %s: %0d configuration writes not taken", name, failures);

    for (int s = 0; s < PILOTS; s++)
      send_symbol();
    repeat (WAIT_LIMIT + 4) @(posedge core_clock);

    // the register shows the increment that was measured
    u_bus.read(REG_NCO_INCREMENT, value, response);
    if (response !== 2'b00 || value !== dut.nco_increment) begin
      $display("FAIL %s: NCO_INCREMENT reads 0x%08h (response %0d), increment 0x%08h", name, value, response,
               dut.nco_increment);
      failures++;
    end
    u_bus.read(REG_LOOP_INTEGRAL, value, response);
    if (response !== 2'b00 || value !== 32'(integral)) begin
      $display("FAIL %s: LOOP_INTEGRAL reads 0x%08h, expected 0x%08h", name, value, integral);
      failures++;
    end
    if (failures != 0)
      failed++;
    measure(mode);
  endtask

  initial begin : main
    run_mode(0);
    run_mode(1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
