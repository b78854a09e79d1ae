`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_V_PERIOD = 12.5805;
  localparam real AFE_PERIOD = 56.6123;
  localparam real DRIVE_DELAY = 1.0;

  // cycles of each domain's clock after the power-on reset asserts before its outputs must be
  // known; a reset of one domain later gets none
  localparam int ALLOWED = 4;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERRORS = 16'h0008;
  localparam logic [15:0] REG_STATE = 16'h000C;
  localparam logic [15:0] FEQ_BASE = 16'h4000;
  localparam logic [15:0] REFERENCE0_BASE = 16'h6800;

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

  // clocks: clk_v, clk_a and aclk rise together, aclk at half the core clock
  bit adsl = 0;
  bit traffic = 0;
  longint unsigned tick_count = 0;
  int unsigned cycle = 0;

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
      if (adsl ? (tick_count % 4 == 0) : (tick_count % 2 == 0)) begin
        #(DRIVE_DELAY);
        drive_streams();
      end
    end
  end

  initial begin : converter_clock
    forever begin
      #(AFE_PERIOD / 2.0);
      afe_clk = !afe_clk;
      if (afe_clk)
        adc_data = 16'(mix(32'h0adc + tick_count));
    end
  end

  // stream neighbours with random valid and ready, data known
  function automatic void drive_streams();
    cycle++;
    fft_valid = traffic && (mix(32'h0001_0000 + cycle) % 4 != 0);
    fft_tone = 11'(cycle % 512);
    fft_tag = 3'(cycle / 512);
    fft_re = 16'(mix(32'h0002_0000 + cycle));
    fft_im = 16'(mix(32'h0003_0000 + cycle));
    map_valid = traffic && (mix(32'h0004_0000 + cycle) % 3 != 0);
    map_data = mix(32'h0005_0000 + cycle);
    map_last = (cycle % 512) == 511;
    ifft_valid = traffic && (mix(32'h0006_0000 + cycle) % 5 != 0);
    ifft_data = 16'(mix(32'h0007_0000 + cycle));
    eq_ready = traffic && (mix(32'h0008_0000 + cycle) % 6 != 0);
    rxs_ready = traffic && (mix(32'h0009_0000 + cycle) % 7 != 0);
  endfunction

  // control outputs by domain
  localparam int CORE = 0;
  localparam int SAMPLE = 1;
  localparam int BUS = 2;
  localparam int TEST = 3;
  localparam string DOMAIN_NAME [4] = '{"core", "sample", "register bus", "test"};

  logic [5:0]  core_outputs;
  logic [0:0]  sample_outputs;
  logic [10:0] bus_outputs;
  logic [7:0]  test_outputs;

  assign core_outputs = {mode_ack, fft_ready, rxs_valid, map_ready, ifft_ready, eq_valid};
  assign sample_outputs = dac_strobe;
  assign bus_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                        s_axi_rresp, irq};
  assign test_outputs = scan_out;

  function automatic string unknown_names(int domain);
    string names;
    names = "";
    case (domain)
      CORE: begin
        if ($isunknown(mode_ack)) names = {names, " mode_ack"};
        if ($isunknown(fft_ready)) names = {names, " fft_ready"};
        if ($isunknown(rxs_valid)) names = {names, " rxs_valid"};
        if ($isunknown(map_ready)) names = {names, " map_ready"};
        if ($isunknown(ifft_ready)) names = {names, " ifft_ready"};
        if ($isunknown(eq_valid)) names = {names, " eq_valid"};
      end
      SAMPLE: begin
        if ($isunknown(dac_strobe)) names = {names, " dac_strobe"};
      end
      BUS: begin
        if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
        if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
        if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
        if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
        if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
        if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
        if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
        if ($isunknown(irq)) names = {names, " irq"};
      end
      default: begin
        if ($isunknown(scan_out)) names = {names, " scan_out"};
      end
    endcase
    return names;
  endfunction

  function automatic bit unknown(int domain);
    case (domain)
      CORE: return $isunknown(core_outputs);
      SAMPLE: return $isunknown(sample_outputs);
      BUS: return $isunknown(bus_outputs);
      default: return $isunknown(test_outputs);
    endcase
  endfunction

  // every phase of every clock is looked at; the window after the power-on assertion is
  // only recorded
  real allowed_until [4];
  real known_from [4];
  int failures [4];
  int checks = 0;
  string step = "power-on";

  initial begin
    allowed_until[CORE] = ALLOWED * CLK_V_PERIOD;
    allowed_until[SAMPLE] = ALLOWED * AFE_PERIOD;
    allowed_until[BUS] = ALLOWED * 2.0 * CLK_V_PERIOD;
    allowed_until[TEST] = 0.0;
    for (int d = 0; d < 4; d++) begin
      known_from[d] = 0.0;
      failures[d] = 0;
    end
  end

  always @(clk_v or clk_a or aclk or afe_clk) begin
    checks++;
    for (int d = 0; d < 4; d++) begin
      if (unknown(d)) begin
        if ($realtime <= allowed_until[d]) begin
          known_from[d] = $realtime;
        end else begin
          failures[d]++;
          if (failures[d] <= 10)
            $display("FAIL %s: unknown%s (%0.3f ns)", step, unknown_names(d), $realtime);
        end
      end
    end
  end

  // sequence
  logic [1:0] response;
  logic [31:0] value;
  int passed = 0;
  int failed = 0;

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic accesses();
    u_bus.read(REG_ID, value, response);
    u_bus.write(FEQ_BASE + 16'h0014, 32'h2000_0000, response);
    u_bus.read(FEQ_BASE + 16'h0014, value, response);
    u_bus.read(FEQ_BASE + 16'h0018, value, response);
    u_bus.read(REFERENCE0_BASE, value, response);
    u_bus.read(REG_STATE, value, response);
    u_bus.read(REG_ERRORS, value, response);
  endtask

  initial begin : main
    // power-on: every reset asserted from the start, then released one by one
    wait_ns(400);
    aresetn = 1;
    wait_ns(60);
    afe_rst_n = 1;
    wait_ns(130);
    core_rst_n = 1;
    step = "after power-on";
    wait_ns(300);
    u_bus.write(REG_CONTROL, 32'h4, response);
    traffic = 1;
    accesses();
    wait_ns(3000);

    // core reset alone in traffic, a bin and a bus access in the first cycles after it
    step = "core reset";
    core_rst_n = 0;
    wait_ns(307);
    core_rst_n = 1;
    accesses();
    wait_ns(2000);

    // sample reset alone
    step = "sample reset";
    afe_rst_n = 0;
    wait_ns(413);
    afe_rst_n = 1;
    accesses();
    wait_ns(2000);

    // register-bus reset in the middle of a write
    step = "register-bus reset";
    fork
      u_bus.write(REG_CONTROL, 32'h5, response);
      begin
        @(posedge aclk);
        @(posedge aclk);
        #3;
        aresetn = 0;
        wait_ns(211);
        aresetn = 1;
      end
    join
    accesses();
    wait_ns(2000);

    // core reset into ADSL2+
    step = "core reset into ADSL2+";
    core_rst_n = 0;
    mode_adsl = 1;
    adsl = 1;
    wait_ns(500);
    core_rst_n = 1;
    wait_ns(600);
    accesses();
    wait_ns(2000);

    // all three together
    step = "all resets";
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    wait_ns(400);
    aresetn = 1;
    afe_rst_n = 1;
    core_rst_n = 1;
    accesses();
    wait_ns(2000);

    for (int d = 0; d < 4; d++) begin
      if (failures[d] == 0)
        passed++;
      else
        failed++;
      $display("%s %s outputs: %0d unknown after reset, last unknown at %0.1f ns, allowed to %0.1f ns (%0d cycles)",
               failures[d] == 0 ? "pass" : "FAIL", DOMAIN_NAME[d], failures[d], known_from[d], allowed_until[d],
               ALLOWED);
    end
    $display("%0d clock phases looked at", checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000;
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
