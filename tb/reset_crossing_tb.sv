`timescale 1ns/1ps

module reset_crossing_tb;
  import grenfell_cdr_tb_pkg::*;

  localparam real CLK_V_PERIOD = 12.5805;

  // afe_clk runs 500 ppm slow of 17.664 MHz, so that its edges pass through every phase of the
  // core clock
  localparam real AFE_PERIOD = 56.6406;
  localparam real AFE_OFFSET = 3.417;
  localparam real DRIVE_DELAY = 1.0;
  localparam real TIME_STEP = 0.001;

  // echo and loop on, nominal increment of +100 ppm
  localparam logic [31:0] CONTROL_TRAFFIC = 32'h6;
  localparam logic [31:0] NOMINAL_INCREMENT = 32'h0006_8DB9;

  localparam int RESET_CYCLES = 8;
  localparam int HOLD_SAMPLES = 5;
  localparam int RESUME_SAMPLES = 80;
  localparam int RESUME_TRANSFERS = 40;
  localparam int START_POLLS = 200;
  localparam int IRQ_WAIT_SAMPLES = 400;
  localparam int IRQ_WATCH_CYCLES = 30;

  // power-up releases, each in ns after the one before
  localparam real POWER_UP_BUS_RELEASE = 151.0;
  localparam real POWER_UP_CORE_RELEASE = 77.0;
  localparam real POWER_UP_WATCH = 3000.0;

  // ports
  logic        clk_v = 0;
  logic        clk_a = 0;
  logic        aclk = 0;
  logic        afe_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 1;
  logic        afe_rst_n = 1;
  logic        aresetn = 1;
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
  logic [15:0] adc_data;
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

  converter_model u_converter (
    .afe_clk    (afe_clk),
    .dac_data   (dac_data),
    .dac_strobe (dac_strobe),
    .adc_data   (adc_data)
  );

  // clocks: clk_v, clk_a at half its rate and aclk at half the core clock rise together
  bit adsl = 0;
  longint unsigned tick_count = 0;

  // The power-up case starts the clocks in their high phase, so that no rising edge reaches
  // the core through clock mux enables that start high, and the core's registers keep their
  // start values until the core reset ends, as with enables that start low.
  initial begin : pin_clocks
    string case_name;
    if ($value$plusargs("case=%s", case_name) && case_name == "power_up") begin
      clk_v = 1;
      clk_a = 1;
      aclk = 1;
    end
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
    longint unsigned count;
    count = 0;
    forever begin
      #(AFE_OFFSET + count * AFE_PERIOD / 2.0 - $realtime);
      afe_clk = !afe_clk;
      count++;
    end
  end

  function automatic real core_period();
    return adsl ? 2.0 * CLK_V_PERIOD : CLK_V_PERIOD;
  endfunction

  function automatic real bus_period();
    return 2.0 * core_period();
  endfunction

  function automatic real sample_period();
    return adsl ? 4.0 * AFE_PERIOD : AFE_PERIOD;
  endfunction

  // IFFT: a new sample after each transfer, valid while offering
  bit offering = 0;

  always @(posedge dut.core_clk_free) begin
    bit taken;
    taken = ifft_valid && ifft_ready;
    #(DRIVE_DELAY);
    if (taken)
      ifft_data = 16'(ifft_value(7, int'(ifft_data)));
    ifft_valid = offering;
  end

  // receive stream and its framing: S samples a symbol and the tag one up at each rxs_first, and
  // i = 0 with tag 0 after a core reset
  bit framing = 0;
  int transfers = 0;
  int frame_index = -1;
  int frame_tag = 0;
  int framing_faults = 0;
  string step = "power-up";

  function automatic void framing_fault(string message);
    framing_faults++;
    if (framing_faults <= 10)
      $display("violation %s: %s (%0.3f ns)", step, message, $realtime);
  endfunction

  always @(negedge dut.core_clk_free) begin
    int symbol;
    if (framing && rxs_valid && rxs_ready) begin
      transfers++;
      symbol = adsl ? ADSL_SYMBOL : VDSL_SYMBOL;
      if (frame_index < 0) begin
        if (!rxs_first || rxs_tag != 3'd0)
          framing_fault($sformatf("first sample after the core reset with rxs_first %b and tag %0d", rxs_first,
                                  rxs_tag));
        frame_index = 0;
        frame_tag = int'(rxs_tag);
      end else if (rxs_first) begin
        if (frame_index != symbol - 1 || rxs_tag != 3'(frame_tag + 1))
          framing_fault($sformatf("rxs_first with tag %0d after %0d samples of tag %0d", rxs_tag, frame_index + 1,
                                  frame_tag));
        frame_index = 0;
        frame_tag = int'(rxs_tag);
      end else begin
        frame_index++;
        if (frame_index >= symbol || int'(rxs_tag) != frame_tag)
          framing_fault($sformatf("sample %0d of a symbol with tag %0d carries tag %0d", frame_index, frame_tag,
                                  rxs_tag));
      end
    end
  end

  // FIFO ends and ifft_ready change only at a rising edge of their own clock, except that each
  // domain's own reset clears them at once
  localparam int RX_FIFO_VALID = 0;
  localparam int TX_PULL = 1;
  localparam int IFFT_READY = 2;
  localparam int DAC_LOAD = 3;
  localparam int ANY = -1;
  localparam string NET_NAME [4] = '{"rx_fifo_valid", "tx_pull", "ifft_ready", "dac_load"};

  realtime core_edge = -1.0;
  realtime sample_edge = -1.0;
  bit watching = 0;
  int changes [4] = '{0, 0, 0, 0};
  int crossings [4] = '{0, 0, 0, 0};

  always @(posedge dut.core_clk_free)
    core_edge = $realtime;

  always @(posedge dut.smp_clk_free)
    sample_edge = $realtime;

  function automatic void check_edge(int net, logic value);
    bit sample_side;
    realtime last_edge;
    if (!watching)
      return;
    changes[net]++;
    sample_side = net == DAC_LOAD;
    if (sample_side ? !afe_rst_n : !core_rst_n)
      return;
    last_edge = sample_side ? sample_edge : core_edge;
    if ($realtime - last_edge > TIME_STEP / 2.0) begin
      crossings[net]++;
      if (crossings[net] <= 5)
        $display("violation %s: %s went to %b at %0.3f ns, %0.3f ns after the last %s clock edge", step,
                 NET_NAME[net], value, $realtime, $realtime - last_edge, choose(sample_side, "sample", "core"));
    end
  endfunction

  always @(dut.rx_fifo_valid)
    check_edge(RX_FIFO_VALID, dut.rx_fifo_valid);

  always @(dut.tx_pull)
    check_edge(TX_PULL, dut.tx_pull);

  always @(ifft_ready)
    check_edge(IFFT_READY, ifft_ready);

  always @(dut.dac_load)
    check_edge(DAC_LOAD, dut.dac_load);

  function automatic logic net_value(int net);
    case (net)
      RX_FIFO_VALID: return dut.rx_fifo_valid;
      TX_PULL: return dut.tx_pull;
      IFFT_READY: return ifft_ready;
      DAC_LOAD: return dut.dac_load;
      default: return 1'b1;
    endcase
  endfunction

  // irq, while watched, stays low
  bit irq_watch = 0;
  realtime bus_released = 0.0;
  realtime core_released = 0.0;
  int irq_faults = 0;

  always @(irq or irq_watch) begin
    if (irq_watch && irq !== 1'b0) begin
      irq_faults++;
      if (irq_faults <= 20) begin
        if (!core_rst_n)
          $display("violation %s: irq %b at %0.3f ns with core_rst_n asserted, %0.3f ns after the release of aresetn",
                   step, irq, $realtime, $realtime - bus_released);
        else
          $display("violation %s: irq %b at %0.3f ns, %0.3f ns (%0.2f aclk cycles) after the release of core_rst_n",
                   step, irq, $realtime, $realtime - core_released, ($realtime - core_released) / bus_period());
      end
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void judge(string name, int failures, string figures);
    if (failures == 0)
      passed++;
    else
      failed++;
    $display("%s %s: %s", failures == 0 ? "pass" : "FAIL", name, figures);
  endfunction

  // sequence steps
  logic [1:0] response;
  logic [31:0] value;
  int setup_faults = 0;

  function automatic void setup_fault(string message);
    setup_faults++;
    $display("setup %s: %s (%0.3f ns)", step, message, $realtime);
  endfunction

  task automatic power_up();
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    frame_index = -1;
    #(400.0);
    aresetn = 1;
    afe_rst_n = 1;
    core_rst_n = 1;
  endtask

  // the mode taken and the traffic registers written
  task automatic configure();
    int waited;
    waited = 0;
    while (mode_ack !== adsl && waited < 100) begin
      @(posedge aclk);
      waited++;
    end
    repeat (16) @(posedge aclk);
    u_bus.write(REG_CONTROL, CONTROL_TRAFFIC, response);
    if (response !== OKAY || mode_ack !== adsl)
      setup_fault("CONTROL not written or mode not taken");
    u_bus.write(REG_NCO_NOMINAL, NOMINAL_INCREMENT, response);
    if (response !== OKAY)
      setup_fault("NCO_NOMINAL not written");
  endtask

  // until STATE shows the FIFOs started
  task automatic wait_started(logic [31:0] mask);
    int polls;
    polls = 0;
    value = 0;
    while ((value & mask) != mask && polls < START_POLLS) begin
      u_bus.read(REG_STATE, value, response);
      polls++;
    end
    if ((value & mask) != mask)
      setup_fault($sformatf("STATE 0x%02h, FIFOs not started", value));
  endtask

  // a moment after a rising edge of one domain's clock at which the net is high
  task automatic find_moment(bit sample_side, int net, real after_ns);
    bit found;
    found = 0;
    for (int tries = 0; tries < 1000 && !found; tries++) begin
      if (sample_side)
        @(posedge dut.smp_clk_free);
      else
        @(posedge dut.core_clk_free);
      #(after_ns);
      found = net_value(net) === 1'b1;
    end
    if (!found)
      setup_fault($sformatf("%s never high", NET_NAME[net]));
  endtask

  function automatic string placement();
    return $sformatf("%0.3f ns after a core clock edge and %0.3f ns after a sample clock edge",
                     $realtime - core_edge, $realtime - sample_edge);
  endfunction

  // the stream comes back and no reset alone makes an error event
  int fewest_resumed = 1 << 30;
  int error_faults = 0;

  task automatic resume(string reset_name);
    int earlier;
    earlier = transfers;
    #(RESUME_SAMPLES * sample_period());
    if (transfers - earlier < fewest_resumed)
      fewest_resumed = transfers - earlier;
    u_bus.read(REG_ERRORS, value, response);
    if (response !== OKAY || value != 0) begin
      error_faults++;
      $display("violation %s: ERRORS reads 0x%02h (response %0d) after %s alone", step, value, response, reset_name);
    end
    $display("%s: %0d receive samples in the %0d sample periods after the release", step, transfers - earlier,
             RESUME_SAMPLES);
  endtask

  task automatic afe_reset(int number, int net, real after_ns);
    step = $sformatf("afe reset %0d", number);
    find_moment(0, net, after_ns);
    afe_rst_n = 0;
    $display("%s: asserted at %0.3f ns, %s%s", step, $realtime, placement(),
             net == ANY ? "" : $sformatf(", %s high", NET_NAME[net]));
    #(HOLD_SAMPLES * sample_period() + 7.3);
    afe_rst_n = 1;
    resume("afe_rst_n");
  endtask

  task automatic core_reset(int number, bit sample_side, int net, real after_ns);
    step = $sformatf("core reset %0d", number);
    find_moment(sample_side, net, after_ns);
    core_rst_n = 0;
    frame_index = -1;
    $display("%s: asserted at %0.3f ns, %s%s", step, $realtime, placement(),
             net == ANY ? "" : $sformatf(", %s high", NET_NAME[net]));
    #(RESET_CYCLES * bus_period() + 3.1);
    core_rst_n = 1;
    configure();
    resume("core_rst_n");
  endtask

  // Resets of one domain in mid-traffic, each asserted between two edges of the other domain's
  // clock: while the FIFO end that the other reset clears is high, near an edge, and at SWEEP
  // phases of the other clock's period.
  localparam int SWEEP = 6;

  task automatic crossing();
    real core;
    real sample;
    core = core_period();
    sample = sample_period();
    framing = 1;
    power_up();
    configure();
    offering = 1;
    wait_started(32'h60);
    #(20 * sample);
    u_bus.read(REG_ERRORS, value, response);
    watching = 1;

    afe_reset(1, RX_FIFO_VALID, core / 3.0);
    afe_reset(2, TX_PULL, core / 3.0);
    afe_reset(3, RX_FIFO_VALID, 0.05);
    afe_reset(4, TX_PULL, core - 0.05);
    for (int k = 0; k < SWEEP; k++)
      afe_reset(5 + k, ANY, (real'(k) + 0.5) * core / real'(SWEEP));

    core_reset(1, 1, DAC_LOAD, sample / 3.0);
    core_reset(2, 0, ANY, core / 3.0);
    core_reset(3, 1, DAC_LOAD, 0.05);
    core_reset(4, 1, DAC_LOAD, sample - 0.05);
    core_reset(5, 0, ANY, core - 0.05);
    for (int k = 0; k < SWEEP; k++)
      core_reset(6 + k, 1, ANY, (real'(k) + 0.5) * sample / real'(SWEEP));
    watching = 0;

    for (int net = 0; net < 4; net++)
      judge($sformatf("%s at %s clock edges", NET_NAME[net], choose(net == DAC_LOAD, "sample", "core")),
            crossings[net] + (changes[net] == 0 ? 1 : 0),
            $sformatf("%0d changes, %0d off an edge outside the own domain's reset", changes[net], crossings[net]));
    judge("receive stream after each reset", fewest_resumed < RESUME_TRANSFERS ? 1 : 0,
          $sformatf("at least %0d samples in %0d sample periods, %0d needed", fewest_resumed, RESUME_SAMPLES,
                    RESUME_TRANSFERS));
    judge("framing kept by the afe resets and restarted by the core resets", framing_faults,
          $sformatf("%0d receive samples, %0d faults", transfers, framing_faults));
    judge("no error event from a reset alone", error_faults, $sformatf("%0d reads of ERRORS not 0", error_faults));
  endtask

  // IRQ_ENABLE all ones, then the IFFT stops once the transmit FIFO has started, so the converter
  // reads it empty and tx_underflow sets irq
  task automatic raise_irq();
    int waited;
    u_bus.write(REG_IRQ_ENABLE, 32'hff, response);
    if (response !== OKAY)
      setup_fault("IRQ_ENABLE not written");
    offering = 1;
    wait_started(32'h40);
    offering = 0;
    waited = 0;
    while (irq !== 1'b1 && waited < IRQ_WAIT_SAMPLES) begin
      #(sample_period());
      waited++;
    end
    if (irq !== 1'b1)
      setup_fault("irq not raised by the transmit underflow");
  endtask

  // core and bus resets together with irq high, the bus reset released first and the core reset
  // 0 to 3 aclk cycles later, and once 6 cycles later, each at three phases of aclk
  localparam int RELEASE_DELAYS [5] = '{0, 1, 2, 3, 6};
  localparam real RELEASE_PHASES [3] = '{0.1, 0.45, 0.8};

  int register_faults = 0;

  task automatic irq_after_core_reset();
    int number;
    power_up();
    configure();
    number = 0;
    foreach (RELEASE_DELAYS[delay]) begin
      foreach (RELEASE_PHASES[phase]) begin
        number++;
        step = $sformatf("irq reset %0d", number);
        raise_irq();

        @(posedge aclk);
        #(0.37 * bus_period());
        core_rst_n = 0;
        aresetn = 0;
        #(10 * TIME_STEP);
        irq_watch = 1;
        repeat (RESET_CYCLES) @(posedge aclk);
        #(RELEASE_PHASES[phase] * bus_period());
        aresetn = 1;
        bus_released = $realtime;
        #(RELEASE_DELAYS[delay] * bus_period());
        core_rst_n = 1;
        core_released = $realtime;
        irq_watch = 0;
        $display("%s: aresetn released at %0.3f ns, core_rst_n %0d aclk cycles later", step, bus_released,
                 RELEASE_DELAYS[delay]);

        @(posedge aclk);
        @(posedge aclk);
        #(10 * TIME_STEP);
        irq_watch = 1;
        repeat (IRQ_WATCH_CYCLES) @(posedge aclk);
        u_bus.read(REG_ERRORS, value, response);
        if (response !== OKAY || value != 0) begin
          register_faults++;
          $display("violation %s: ERRORS reads 0x%02h (response %0d) after the core reset", step, value, response);
        end
        u_bus.read(REG_IRQ_ENABLE, value, response);
        if (response !== OKAY || value != 0) begin
          register_faults++;
          $display("violation %s: IRQ_ENABLE reads 0x%02h (response %0d) after the core reset", step, value,
                   response);
        end
        irq_watch = 0;
      end
    end

    judge("irq low while core_rst_n is asserted and from the second aclk edge after its release", irq_faults,
          $sformatf("%0d resets, %0d times irq high", number, irq_faults));
    judge("ERRORS and IRQ_ENABLE read 0 after each core reset", register_faults,
          $sformatf("%0d reads not 0", register_faults));
  endtask

  // power-up with no error event and no register write: irq never rises
  task automatic power_up_order();
    step = "power-up";
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    #(10 * TIME_STEP);
    irq_watch = 1;
    #(400.0);
    afe_rst_n = 1;
    #(POWER_UP_BUS_RELEASE);
    aresetn = 1;
    bus_released = $realtime;
    #(POWER_UP_CORE_RELEASE);
    core_rst_n = 1;
    core_released = $realtime;
    #(POWER_UP_WATCH);
    irq_watch = 0;
    u_bus.read(REG_ERRORS, value, response);
    if (response !== OKAY || value != 0)
      register_faults++;
    $display("ERRORS reads 0x%02h (response %0d)", value, response);
    u_bus.read(REG_IRQ_ENABLE, value, response);
    if (response !== OKAY || value != 0)
      register_faults++;
    $display("IRQ_ENABLE reads 0x%02h (response %0d)", value, response);
    judge("irq low from the reset to the end of the run", irq_faults,
          $sformatf("afe_rst_n, aresetn %0.0f ns and core_rst_n %0.0f ns later released, %0d times irq high",
                    POWER_UP_BUS_RELEASE, POWER_UP_CORE_RELEASE, irq_faults));
    judge("ERRORS and IRQ_ENABLE read 0", register_faults, $sformatf("%0d reads not 0", register_faults));
  endtask

  // +case=crossing, irq or power_up; +mode=adsl for ADSL2+
  initial begin : main
    string case_name;
    string mode_name;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "crossing";
    if (!$value$plusargs("mode=%s", mode_name))
      mode_name = "vdsl";
    adsl = mode_name == "adsl";
    mode_adsl = adsl;
    $display("case %s, %s", case_name, choose(adsl, "ADSL2+", "VDSL2"));

    // the resets fall after time zero, so that the asynchronous clears see an edge
    #(DRIVE_DELAY);
    case (case_name)
      "crossing": crossing();
      "irq": irq_after_core_reset();
      "power_up": power_up_order();
      default: setup_fault({"no case ", case_name});
    endcase
    judge("setup", setup_faults, $sformatf("%0d faults", setup_faults));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("watchdog: the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
