`timescale 1ns/1ps
`include "probe_points.svh"

module clock_switch_gate_tb;

  // clocks
  localparam real CLK_V_PERIOD = 12.5805;
  localparam real TICK = CLK_V_PERIOD / 2.0;
  localparam real AFE_PERIOD = 56.6123;
  localparam real AFE_OFFSET = 3.417;

  // The neighbours' clock trees end with the block's mean insertion delay, so they
  // act that long after the pin edge: outputs are sampled a little before, inputs
  // change a little after.
  localparam real SAMPLE_AHEAD = 1.0;
  localparam real DRIVE_DELAY = 1.0;

  // half the faster input period of each mux, rounded down to the time precision
  localparam real CORE_PULSE_LIMIT = 6.29;
  localparam real SAMPLE_PULSE_LIMIT = 28.306;

  // clk_v stops this many whole cycles plus an offset after mode_ack rises; an offset
  // inside the high phase leaves a runt on the deselected input
  localparam int ROUNDS = 4;
  localparam int STOP_CYCLES [ROUNDS] = '{0, 1, 2, 4};
  localparam real STOP_OFFSET [ROUNDS] = '{2.1, 7.4, 0.0, 4.4};
  localparam real REQUEST_OFFSET [2*ROUNDS] = '{2.7, 5.1, 0.3, 9.9, 4.2, 1.6, 7.7, 3.3};
  localparam real RESTART_DELAY [ROUNDS-1] = '{300.0, 400.0, 500.0};

  // a pass is queued and a step pending when this request is made; a step waits
  // for the midpoint of a framed symbol (4,416 samples in VDSL2)
  localparam int SLIP_PHASE = 3;
  localparam real SLIP_WAIT = 2 * 4416 * AFE_PERIOD;

  // the muxes run on the new clocks once mode_ack follows, and their phases are
  // measured from this long after it
  localparam real SETTLE_TIME = 32 * CLK_V_PERIOD;

  localparam int LOCKED_CYCLES = 66;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  localparam int LATENCY_EDGES = 8;
  localparam int MIN_TRANSFERS = 1000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERRORS = 16'h0008;
  localparam logic [15:0] REG_STATE = 16'h000c;
  localparam logic [15:0] REG_SLIP = 16'h0014;

  // run length in core cycles
  int start_cycles = 2500;
  int mode_cycles = 1500;

  // high time of clk_v at the pin; 0 keeps half the period
  real clk_v_high = 0.0;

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
  logic [2:0]  fft_tag = 3'd7;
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

  // the netlist connects the ports it has
  grenfell_cdr dut (.*);

  defparam dut.u_feq0.VERBOSE = 0;
  defparam dut.u_feq1.VERBOSE = 0;
  defparam dut.u_feq2.VERBOSE = 0;
  defparam dut.u_feq3.VERBOSE = 0;
  defparam dut.u_echo.VERBOSE = 0;
  defparam dut.u_txref0.VERBOSE = 0;
  defparam dut.u_txref1.VERBOSE = 0;

  // register bus on the neighbours' delayed clock
  realtime latency = 0;
  logic aclk_neighbour = 0;

  always @(aclk)
    aclk_neighbour <= #(latency) aclk;

  bus_driver u_bus (
    .aclk    (aclk_neighbour),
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

  // pulse probes; the running clock before the first switch sets how much the cells
  // and the tree shorten a phase
  bit pulse_checks = 0;
  bit pulse_reference = 0;

  clock_pulse_probe_gate #(.NAME(`CORE_MUX_NAME), .LIMIT(CORE_PULSE_LIMIT)) u_core_mux_probe (
    .clock     (`CORE_MUX_OUT),
    .enable    (pulse_checks),
    .reference (pulse_reference)
  );

  clock_pulse_probe_gate #(.NAME(`CORE_REGISTER_NAME), .LIMIT(CORE_PULSE_LIMIT)) u_core_register_probe (
    .clock     (`CORE_REGISTER_CLOCK),
    .enable    (pulse_checks),
    .reference (pulse_reference)
  );

  clock_pulse_probe_gate #(.NAME(`SAMPLE_MUX_NAME), .LIMIT(SAMPLE_PULSE_LIMIT)) u_sample_mux_probe (
    .clock     (`SAMPLE_MUX_OUT),
    .enable    (pulse_checks),
    .reference (pulse_reference)
  );

  clock_pulse_probe_gate #(.NAME(`SAMPLE_REGISTER_NAME), .LIMIT(SAMPLE_PULSE_LIMIT)) u_sample_register_probe (
    .clock     (`SAMPLE_REGISTER_CLOCK),
    .enable    (pulse_checks),
    .reference (pulse_reference)
  );

  // what the PLL model puts on clk_v, for comparison
  clock_pulse_probe_gate #(.NAME("clk_v"), .LIMIT(0.0)) u_clk_v_probe (
    .clock     (clk_v),
    .enable    (pulse_checks),
    .reference (1'b1)
  );

  // Duty cycle from each running clock's pin to the mux output, in steady windows
  // before the first switch and in each mode after it. Both sample mux windows
  // measure afe_clk, through the divider in ADSL2+.
  bit steady = 0;
  bit steady_adsl = 0;
  int phase = 0;

  clock_duty_probe_gate #(.WINDOW("start"), .PIN("clk_v"), .POINT(`CORE_MUX_NAME)) u_clk_v_duty_start (
    .pin    (clk_v),
    .point  (`CORE_MUX_OUT),
    .enable (steady && phase == 0)
  );

  clock_duty_probe_gate #(.WINDOW("VDSL2"), .PIN("clk_v"), .POINT(`CORE_MUX_NAME)) u_clk_v_duty (
    .pin    (clk_v),
    .point  (`CORE_MUX_OUT),
    .enable (steady && !steady_adsl && phase > 0)
  );

  clock_duty_probe_gate #(.WINDOW("ADSL2+"), .PIN("clk_a"), .POINT(`CORE_MUX_NAME)) u_clk_a_duty (
    .pin    (clk_a),
    .point  (`CORE_MUX_OUT),
    .enable (steady && steady_adsl)
  );

  clock_duty_probe_gate #(.WINDOW("start"), .PIN("afe_clk"), .POINT(`SAMPLE_MUX_NAME)) u_afe_duty_start (
    .pin    (afe_clk),
    .point  (`SAMPLE_MUX_OUT),
    .enable (steady && phase == 0)
  );

  clock_duty_probe_gate #(.WINDOW("VDSL2"), .PIN("afe_clk"), .POINT(`SAMPLE_MUX_NAME)) u_afe_duty (
    .pin    (afe_clk),
    .point  (`SAMPLE_MUX_OUT),
    .enable (steady && !steady_adsl && phase > 0)
  );

  clock_duty_probe_gate #(.WINDOW("ADSL2+"), .PIN("afe_clk"), .POINT(`SAMPLE_MUX_NAME), .DIVIDED(1)) u_afe_divided_duty (
    .pin    (afe_clk),
    .point  (`SAMPLE_MUX_OUT),
    .enable (steady && steady_adsl)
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
    CHECK_START, CHECK_SWITCH, CHECK_FFT, CHECK_EQ, CHECK_RXS, CHECK_MAP, CHECK_IFFT, CHECK_ADC, CHECK_ERRORS,
    CHECK_COUNT
  } check_t;

  int failures [CHECK_COUNT];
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
    wait (clocks_on);
    forever begin
      tick_count++;
      #(tick_count * TICK - $realtime);

      // the neighbours change clock at a rising edge of clk_a once they see mode_ack
      if (tick_count % 4 == 0 && mode_ack !== neighbour_adsl)
        neighbour_adsl = mode_ack;
      if (neighbour_edge_at(tick_count))
        fork
          neighbour_edge($realtime);
        join_none
      if (tick_count % 8 == 0)
        aclk_slow = neighbour_adsl;
      if (clk_v_high > 0.0) begin
        if (tick_count % 2 == 0) begin
          clk_v_grid = 1;
          clk_v_grid <= #(clk_v_high) 1'b0;
        end
      end else begin
        clk_v_grid = (tick_count % 2 == 0);
      end
      if (tick_count % 4 == 0)
        clk_a = 1;
      else if (tick_count % 4 == 2)
        clk_a = 0;
      if (aclk_slow ? (tick_count % 8 == 0) : (tick_count % 4 == 0))
        aclk = 1;
      else if (aclk_slow ? (tick_count % 8 == 4) : (tick_count % 4 == 2))
        aclk = 0;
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

  // pin edge to the register clock pin behind the core mux, which stands for the
  // mean insertion delay of the neighbours' trees
  realtime core_mux_delay = 0;

  task automatic measure_latency();
    realtime pin_edge;
    realtime to_mux = 0;
    realtime to_register = 0;
    repeat (4)
      @(posedge `CORE_REGISTER_CLOCK);
    for (int i = 0; i < LATENCY_EDGES; i++) begin
      @(posedge clk_v);
      pin_edge = $realtime;
      @(posedge `CORE_MUX_OUT);
      to_mux += $realtime - pin_edge;
      @(posedge `CORE_REGISTER_CLOCK);
      to_register += $realtime - pin_edge;
    end
    core_mux_delay = to_mux / LATENCY_EDGES;
    latency = to_register / LATENCY_EDGES;
  endtask

  // streams
  localparam int FFT = 0;
  localparam int EQ = 1;
  localparam int RXS = 2;
  localparam int MAP = 3;
  localparam int IFFT = 4;
  localparam string STREAM_NAME [5] = '{"fft", "eq", "rxs", "map", "ifft"};

  longint unsigned neighbour_cycle = 0;
  longint unsigned pin_count [5];
  longint unsigned core_count [5];
  realtime pin_times [5][$];
  realtime core_times [5][$];

  // a transfer is seen at the neighbour's pin edge and at the core mux edge that
  // follows it; one without a partner within half a phase is lost or repeated
  function automatic void match_transfers(int stream);
    while (pin_times[stream].size() > 0 && core_times[stream].size() > 0) begin
      if (pin_times[stream][0] < core_times[stream][0] - TICK / 2.0) begin
        fail(check_t'(CHECK_FFT + stream), $sformatf("%s transfer at the neighbour at %0.3f ns that the core does not take",
                                                    STREAM_NAME[stream], pin_times[stream][0]));
        void'(pin_times[stream].pop_front());
      end else if (core_times[stream][0] < pin_times[stream][0] - TICK / 2.0) begin
        fail(check_t'(CHECK_FFT + stream), $sformatf("%s transfer at the core at %0.3f ns that the neighbour does not see",
                                                    STREAM_NAME[stream], core_times[stream][0]));
        void'(core_times[stream].pop_front());
      end else begin
        void'(pin_times[stream].pop_front());
        void'(core_times[stream].pop_front());
      end
    end
  endfunction

  bit transfer_checks = 0;

  function automatic void pin_transfer(int stream, realtime edge_time);
    if (!transfer_checks)
      return;
    pin_count[stream]++;
    pin_times[stream].push_back(edge_time);
    match_transfers(stream);
  endfunction

  function automatic void core_transfer(int stream);
    if (!transfer_checks)
      return;
    core_count[stream]++;
    core_times[stream].push_back($realtime);
    match_transfers(stream);
  endfunction

  // neighbours
  bit traffic = 0;
  bit eq_data_checks = 1;
  int bin_index = 0;
  int tone_index = 2047;
  bit tone_mode = 0;
  int map_index = 0;
  int ifft_index = 0;
  logic [42:0] eq_expected [$];

  function automatic logic [31:0] bin_word(int index);
    return {16'(index), 16'(mix(32'h00b1_0000 ^ 32'(index)))};
  endfunction

  function automatic logic [31:0] map_word(int index);
    return {16'(index), 16'(mix(32'h00aa_0000 ^ 32'(index)))};
  endfunction

  // symbols of every tone of the mode, tagged in order; a mode change starts a symbol
  function automatic void next_tone();
    if (tone_mode != neighbour_adsl || tone_index == (neighbour_adsl ? 511 : 2047)) begin
      tone_index = 0;
      fft_tag = fft_tag + 3'd1;
    end else begin
      tone_index++;
    end
    tone_mode = neighbour_adsl;
  endfunction

  task automatic neighbour_edge(realtime edge_time);
    logic sampled_fft;
    logic sampled_eq;
    logic sampled_rxs;
    logic sampled_map;
    logic sampled_ifft;
    logic [42:0] sampled_eq_word;
    logic [42:0] expected;
    bit fft_taken;
    bit map_taken;
    bit ifft_taken;

    #(latency > SAMPLE_AHEAD ? latency - SAMPLE_AHEAD : 0.0);
    sampled_fft = fft_valid && fft_ready;
    sampled_eq = eq_valid && eq_ready;
    sampled_eq_word = {eq_tone, eq_data};
    sampled_rxs = rxs_valid && rxs_ready;
    sampled_map = map_valid && map_ready;
    sampled_ifft = ifft_valid && ifft_ready;
    neighbour_cycle++;

    fft_taken = sampled_fft === 1'b1;
    if (fft_taken) begin
      pin_transfer(FFT, edge_time);
      eq_expected.push_back({fft_tone, fft_re, fft_im});
      bin_index++;
    end
    if (sampled_eq === 1'b1) begin
      pin_transfer(EQ, edge_time);
      if (eq_expected.size() == 0) begin
        fail(CHECK_EQ, $sformatf("equalized tone %0d without a bin", sampled_eq_word[42:32]));
      end else begin
        expected = eq_expected.pop_front();
        if (eq_data_checks ? sampled_eq_word !== expected : sampled_eq_word[42:32] !== expected[42:32])
          fail(CHECK_EQ, $sformatf("equalized tone %0d 0x%08h, expected tone %0d 0x%08h", sampled_eq_word[42:32],
                                   sampled_eq_word[31:0], expected[42:32], expected[31:0]));
      end
    end
    if (sampled_rxs === 1'b1)
      pin_transfer(RXS, edge_time);
    map_taken = sampled_map === 1'b1;
    if (map_taken) begin
      pin_transfer(MAP, edge_time);
      map_index++;
    end
    ifft_taken = sampled_ifft === 1'b1;
    if (ifft_taken) begin
      pin_transfer(IFFT, edge_time);
      ifft_index++;
    end

    #(SAMPLE_AHEAD + DRIVE_DELAY);
    if (fft_taken)
      fft_valid = 0;
    if (map_taken)
      map_valid = 0;
    if (ifft_taken)
      ifft_valid = 0;
    if (traffic && !fft_valid && chance(85, 1, neighbour_cycle)) begin
      next_tone();
      fft_valid = 1;
      fft_tone = 11'(tone_index);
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
  endtask

  // core side: the handshakes at each edge out of the core mux, ahead of the tree
  always @(posedge `CORE_MUX_OUT) begin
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
  end

  // converter against the register clock behind the sample mux
  int adc_presented = 0;
  bit adc_pending = 0;
  longint unsigned adc_captured = 0;
  longint unsigned adc_lost = 0;
  longint unsigned converter_edges = 0;
  longint unsigned sample_edges = 0;
  bit sample_checks = 0;

  always @(posedge `SAMPLE_REGISTER_CLOCK) begin
    if (sample_checks) begin
      sample_edges++;
      if (adc_pending) begin
        adc_pending = 0;
        adc_captured++;
      end else if (converter_edges > 0) begin
        fail(CHECK_ADC, $sformatf("sample clock edge where the converter presents no sample (0x%04h)", adc_data));
      end
    end
  end

  always @(posedge afe_clk) begin
    #20;
    if (sample_checks) begin
      if (adc_pending) begin
        adc_lost++;
        fail(CHECK_ADC, "converter sample edge without a sample clock edge, ADC sample lost");
      end
      if (dac_strobe === 1'b1) begin
        converter_edges++;
        adc_data = sample_value(32'h0adc, adc_presented);
        adc_presented++;
        adc_pending = 1;
      end else begin
        if (dac_strobe !== 1'b0)
          fail(CHECK_ADC, "dac_strobe unknown at a converter edge");
        adc_data = sample_value(32'h0dd1, int'(converter_edges));
        adc_pending = 0;
      end
    end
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

  // A commanded step, then once STATE shows a queued pass a second one, which
  // stays pending while the request is made. The passes turn the coefficients,
  // so later bins are checked by tone alone.
  task automatic queue_pass_and_step();
    logic [1:0] response;
    logic [31:0] state;
    realtime started;
    eq_data_checks = 0;
    u_bus.write(REG_SLIP, 32'h1, response);
    if (response !== 2'b00)
      fail(CHECK_SWITCH, "SLIP write not taken");
    started = $realtime;
    state = 0;
    while ($realtime - started < SLIP_WAIT && !(state[0] === 1'b1 && state[3:1] != 0))
      u_bus.read(REG_STATE, state, response);
    u_bus.write(REG_SLIP, 32'h1, response);
    u_bus.read(REG_STATE, state, response);
    if (!(state[0] === 1'b1 && state[3:1] != 0))
      fail(CHECK_SWITCH, $sformatf("no pass queued at the request, STATE 0x%02h", state[7:0]));
    phase_figure[phase] = $sformatf("STATE 0x%02h %0.1f us after the first SLIP write, ", state[7:0],
                                    ($realtime - started) / 1000.0);
  endtask

  task automatic open_window(bit adsl, int opened);
    #(SETTLE_TIME);
    if (phase == opened) begin
      steady_adsl = adsl;
      steady = 1;
    end
  endtask

  task automatic switch_mode(bit adsl, int round);
    realtime requested;
    realtime stop_delay;
    int locked_cycles;
    if (!adsl) begin
      while (!pll_locked || core_cycles_since(lock_time) < LOCKED_CYCLES)
        #(CLK_V_PERIOD);
    end
    phase++;
    phase_name[phase] = $sformatf("switch %0d to %s", phase, adsl ? "ADSL2+" : "VDSL2");
    phase_figure[phase] = "";
    if (phase == SLIP_PHASE)
      queue_pass_and_step();
    #(REQUEST_OFFSET[phase - 1]);
    pulse_reference = 0;
    steady = 0;
    locked_cycles = core_cycles_since(lock_time);
    mode_adsl = adsl;
    requested = $realtime;
    fork
      wait (mode_ack === adsl);
      #(ACK_TIMEOUT_CYCLES * 2.0 * CLK_V_PERIOD);
    join_any
    if (mode_ack !== adsl) begin
      fail(CHECK_SWITCH, "mode_ack does not follow mode_adsl");
      phase_figure[phase] = {phase_figure[phase], "no mode_ack"};
      return;
    end
    phase_figure[phase] = $sformatf("%smode_ack after %0.1f ns", phase_figure[phase], ack_time - requested);
    fork
      open_window(adsl, phase);
    join_none

    // PLL output A stops after mode_ack rises and relocks later; the last round
    // relocks just ahead of the cycles that the interface asks before mode_adsl falls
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
          #(round < ROUNDS - 1 ? RESTART_DELAY[round] : (2.0 * mode_cycles - 2 * LOCKED_CYCLES) * CLK_V_PERIOD);
          pll_restart(round);
        end
      join_none
    end else begin
      phase_figure[phase] = $sformatf("%s, clk_v relocked %0d cycles before the request", phase_figure[phase],
                                      locked_cycles);
    end
  endtask

  // run
  logic [31:0] errors_value;
  logic [1:0] response;
  int passed;
  int failed;
  int empty_windows;
  real shortest_pin_high;
  real longest_pin_high;

  function automatic void verdict(string name, int count, string figures);
    if (count == 0)
      passed++;
    else
      failed++;
    $display("%s %s: %s", count == 0 ? "pass" : "FAIL", name, figures);
  endfunction

  initial begin : main
    void'($value$plusargs("start_cycles=%d", start_cycles));
    void'($value$plusargs("mode_cycles=%d", mode_cycles));
    void'($value$plusargs("clk_v_high=%f", clk_v_high));
    phase_name[0] = "start";
    clocks_on = 1;

    // resets, then the tree's delay before any neighbour acts
    #200;
    aresetn = 1;
    afe_rst_n = 1;
    #100;
    core_rst_n = 1;
    measure_latency();
    $display("clk_v pin to %s %0.3f ns, to %s %0.3f ns", `CORE_MUX_NAME, core_mux_delay, `CORE_REGISTER_NAME, latency);
    if (latency <= 0 || latency > TICK - SAMPLE_AHEAD)
      fail(CHECK_START, $sformatf("insertion delay of %0.3f ns outside the neighbours' range", latency));
    pulse_checks = 1;
    pulse_reference = 1;
    steady = 1;
    transfer_checks = 1;
    wait_core(20);
    sample_checks = 1;
    load_identity_coefficients();

    // echo and loop off, elastic FIFOs
    u_bus.write(REG_CONTROL, 32'h0, response);
    if (response !== 2'b00)
      fail(CHECK_START, "CONTROL write not taken");
    traffic = 1;
    wait_core(start_cycles);
    if (pin_count[RXS] == 0 || pin_count[IFFT] == 0)
      fail(CHECK_START, "receive or transmit samples not flowing before the first switch");
    u_bus.read(REG_ERRORS, errors_value, response);

    // each round goes to ADSL2+ and back, clk_v stopped after a different count
    for (int round = 0; round < ROUNDS; round++) begin
      switch_mode(1, round);
      wait_core(mode_cycles);
      switch_mode(0, round);
      wait_core(mode_cycles);
    end

    steady = 0;

    // FIFO errors since the first switch, then drain the tones
    u_bus.read(REG_ERRORS, errors_value, response);
    if (response !== 2'b00)
      fail(CHECK_ERRORS, "ERRORS read not taken");
    else if (errors_value[3:0] !== 4'h0)
      fail(CHECK_ERRORS, $sformatf("ERRORS reads 0x%02h after the switches", errors_value[7:0]));
    traffic = 0;
    sample_checks = 0;
    wait_core(200);
    if (eq_expected.size() != 0)
      fail(CHECK_EQ, $sformatf("%0d bins accepted but never equalized", eq_expected.size()));

    // both sides of every stream
    for (int s = 0; s < 5; s++) begin
      if (pin_count[s] != core_count[s])
        fail(check_t'(CHECK_FFT + s), $sformatf("%s: %0d transfers at the neighbour, %0d at the core",
                                               STREAM_NAME[s], pin_count[s], core_count[s]));
      if (pin_count[s] < MIN_TRANSFERS)
        fail(check_t'(CHECK_FFT + s), $sformatf("%s: only %0d transfers", STREAM_NAME[s], pin_count[s]));
    end
    if (adc_captured + adc_lost != adc_presented - (adc_pending ? 1 : 0))
      fail(CHECK_ADC, $sformatf("%0d ADC samples presented, %0d captured", adc_presented, adc_captured));

    // summary
    passed = 0;
    failed = 0;
    verdict("start", phase_failures[0], $sformatf("traffic before the first switch, insertion delay %0.3f ns", latency));
    for (int p = 1; p <= 2 * ROUNDS; p++)
      verdict(phase_name[p], phase_failures[p], phase_figure[p]);
    verdict("core mux pulses", u_core_mux_probe.failures(), u_core_mux_probe.figures());
    verdict("core register clock pulses", u_core_register_probe.failures(), u_core_register_probe.figures());
    verdict("sample mux pulses", u_sample_mux_probe.failures(), u_sample_mux_probe.figures());
    verdict("sample register clock pulses", u_sample_register_probe.failures(), u_sample_register_probe.figures());
    $display("clk_v from the PLL model: shortest high %0.3f ns, low %0.3f ns", u_clk_v_probe.shortest_high,
             u_clk_v_probe.shortest_low);
    $display("%s", u_clk_v_duty_start.figures());
    $display("%s", u_clk_v_duty.figures());
    $display("%s", u_clk_a_duty.figures());
    $display("%s", u_afe_duty_start.figures());
    $display("%s", u_afe_duty.figures());
    $display("%s", u_afe_divided_duty.figures());
    empty_windows = u_clk_v_duty_start.empty() + u_clk_v_duty.empty() + u_clk_a_duty.empty() + u_afe_duty_start.empty()
                    + u_afe_duty.empty() + u_afe_divided_duty.empty();
    verdict("duty-cycle windows", empty_windows, $sformatf("%0d of 6 without a whole cycle", empty_windows));

    // Both core mux phases reach the limit only for a clk_v high time at the pin
    // in this range, half a picosecond wide since the phases add up to the period.
    shortest_pin_high = CORE_PULSE_LIMIT - u_clk_v_duty_start.distortion();
    longest_pin_high = CLK_V_PERIOD - CORE_PULSE_LIMIT - u_clk_v_duty_start.distortion();
    $display("clk_v high at the pin for both %s phases at %0.3f ns or more: %0.4f to %0.4f ns, %0.4f to %0.4f%% of %0.4f ns",
             `CORE_MUX_NAME, CORE_PULSE_LIMIT, shortest_pin_high, longest_pin_high, 100.0 * shortest_pin_high / CLK_V_PERIOD,
             100.0 * longest_pin_high / CLK_V_PERIOD, CLK_V_PERIOD);
    for (int s = 0; s < 5; s++)
      verdict($sformatf("%s stream", STREAM_NAME[s]), failures[CHECK_FFT + s],
              $sformatf("%0d transfers at the neighbour, %0d at the core", pin_count[s], core_count[s]));
    verdict("converter ADC", failures[CHECK_ADC], $sformatf("%0d converter sample edges, %0d sample clock edges, %0d lost",
            converter_edges, sample_edges, adc_lost));
    verdict("FIFO errors", failures[CHECK_ERRORS], $sformatf("ERRORS 0x%02h", errors_value[7:0]));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
