`timescale 1ns/1ps

// times of one FIFO's writes, takes and the reader's view of the write pointer, each
// counted from the start of recording
module fifo_latency_probe (
  input logic       recording,
  input logic [4:0] write_ptr,
  input logic [4:0] read_ptr,
  input logic [4:0] write_gray_seen
);

  localparam real TIME_STEP = 0.001;

  realtime write_times [$];
  realtime read_times [$];
  realtime seen_times [$];
  int      seen_counts [$];
  int      pointer_faults = 0;

  logic [4:0] write_previous;
  logic [4:0] read_previous;
  logic [4:0] seen_previous;
  int         seen_count;

  function automatic logic [4:0] gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  always @(posedge recording) begin
    write_times.delete();
    read_times.delete();
    seen_times.delete();
    seen_counts.delete();
    pointer_faults = 0;
    write_previous = write_ptr;
    read_previous = read_ptr;
    seen_previous = gray_to_binary(write_gray_seen);
    seen_count = 0;
  end

  always @(write_ptr) begin
    if (recording && write_ptr != write_previous) begin
      if (write_ptr != write_previous + 5'd1)
        pointer_faults++;
      write_times.push_back($realtime);
      write_previous = write_ptr;
    end
  end

  always @(read_ptr) begin
    if (recording && read_ptr != read_previous) begin
      if (read_ptr != read_previous + 5'd1)
        pointer_faults++;
      read_times.push_back($realtime);
      read_previous = read_ptr;
    end
  end

  always @(write_gray_seen) begin
    if (recording && gray_to_binary(write_gray_seen) != seen_previous) begin
      seen_count += int'(5'(gray_to_binary(write_gray_seen) - seen_previous));
      seen_times.push_back($realtime);
      seen_counts.push_back(seen_count);
      seen_previous = gray_to_binary(write_gray_seen);
    end
  end

  // Entry k is written at write_times[k] and taken at read_times[k]. The take used the
  // view of the write pointer from before its own edge, whose newest entry sets how many
  // entries were written behind entry k, and whose write starts the crossing. The
  // synchronizer's share of the crossing ends where that view first held the entry.
  task automatic measure(input int skip, input int count, input real sample_period, input real reader_period,
                         output real latency_low, output real latency_high, output int behind_low,
                         output int behind_high, output real crossing_low, output real crossing_high,
                         output real seen_low, output real seen_high);
    int seen_index;
    int newest;
    real latency;
    real crossing;
    real seen;
    latency_low = 1.0e9;
    latency_high = -1.0e9;
    behind_low = 1 << 30;
    behind_high = -(1 << 30);
    crossing_low = 1.0e9;
    crossing_high = -1.0e9;
    seen_low = 1.0e9;
    seen_high = -1.0e9;
    seen_index = -1;
    for (int k = skip; k < skip + count; k++) begin
      while (seen_index + 1 < seen_times.size() && seen_times[seen_index + 1] < read_times[k] - TIME_STEP / 2.0)
        seen_index++;
      newest = seen_index < 0 ? 0 : seen_counts[seen_index] - 1;
      latency = (read_times[k] - write_times[k]) / sample_period;
      crossing = (read_times[k] - write_times[newest]) / reader_period;
      seen = seen_index < 0 ? 0.0 : (seen_times[seen_index] - write_times[newest]) / reader_period;
      if (latency < latency_low) latency_low = latency;
      if (latency > latency_high) latency_high = latency;
      if (newest - k < behind_low) behind_low = newest - k;
      if (newest - k > behind_high) behind_high = newest - k;
      if (crossing < crossing_low) crossing_low = crossing;
      if (crossing > crossing_high) crossing_high = crossing;
      if (seen < seen_low) seen_low = seen;
      if (seen > seen_high) seen_high = seen;
    end
  endtask

endmodule

module fifo_latency_tb;

  localparam real CLK_V_PERIOD = 12.5805;
  localparam real TIME_STEP = 0.001;

  // afe_clk runs 500 ppm slow of 17.664 MHz, so that over one stretch its edges pass through
  // every phase of the core clock; at the nominal rate they keep one or two phases
  localparam real AFE_PERIOD = 56.6406;
  localparam real AFE_OFFSET = 3.417;
  localparam real DRIVE_DELAY = 1.0;

  localparam int ELASTIC_LEVEL = 8;
  localparam int MINIMUM_LEVEL = 2;
  localparam int SKIP = 32;
  localparam int COUNT = 256;
  localparam int WAIT_SAMPLES = SKIP + COUNT + 200;

  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERRORS = 16'h0008;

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
  logic        ifft_valid = 1;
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

  // probes
  logic recording = 0;

  fifo_latency_probe u_receive (
    .recording       (recording),
    .write_ptr       (dut.u_rx_fifo.write_ptr_q),
    .read_ptr        (dut.u_rx_fifo.read_ptr_q),
    .write_gray_seen (dut.u_rx_fifo.write_gray_seen)
  );

  fifo_latency_probe u_transmit (
    .recording       (recording),
    .write_ptr       (dut.u_tx_fifo.write_ptr_q),
    .read_ptr        (dut.u_tx_fifo.read_ptr_q),
    .write_gray_seen (dut.u_tx_fifo.write_gray_seen)
  );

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
    longint unsigned count;
    count = 0;
    forever begin
      #(AFE_OFFSET + count * AFE_PERIOD / 2.0 - $realtime);
      afe_clk = !afe_clk;
      count++;
    end
  end

  logic core_clock;

  assign core_clock = dut.u_core_mux.clk_out;

  // sample-clock edges as the converter sees them: an afe_clk edge closing a cycle with
  // dac_strobe high
  realtime sample_edges [$];
  bit strobe_seen = 0;

  always @(negedge afe_clk)
    strobe_seen = dac_strobe;

  always @(posedge afe_clk) begin
    if (recording && strobe_seen)
      sample_edges.push_back($realtime);
  end

  always @(posedge afe_clk) begin
    #(DRIVE_DELAY);
    adc_data = adc_data + 16'd1;
  end

  always @(posedge core_clock) begin
    if (ifft_ready) begin
      #(DRIVE_DELAY);
      ifft_data = ifft_data + 16'd1;
    end
  end

  function automatic bit on_sample_edge(realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = sample_edges.size() - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (sample_edges[middle] < moment - TIME_STEP / 2.0)
        low = middle + 1;
      else if (sample_edges[middle] > moment + TIME_STEP / 2.0)
        high = middle - 1;
      else
        return 1;
    end
    return 0;
  endfunction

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

  // one FIFO over the stretch: each take with exactly that many entries written behind it, and
  // a latency of that many sample periods and a crossing of two to three reader cycles
  task automatic check_fifo(string name, bit receive, int behind, real sample_period, real reader_period,
                            string reader_unit, bit configured, logic [31:0] errors);
    real latency_low;
    real latency_high;
    int behind_low;
    int behind_high;
    real crossing_low;
    real crossing_high;
    real seen_low;
    real seen_high;
    real rule_low;
    real rule_high;
    int failures;
    int off_edge;
    int written;
    int taken;
    int faults;
    failures = configured ? 0 : 1;
    if (!configured)
      $display("FAIL %s: configuration or mode not taken", name);
    if (receive) begin
      written = u_receive.write_times.size();
      taken = u_receive.read_times.size();
      faults = u_receive.pointer_faults;
    end else begin
      written = u_transmit.write_times.size();
      taken = u_transmit.read_times.size();
      faults = u_transmit.pointer_faults;
    end
    if (faults != 0) begin
      $display("FAIL %s: %0d pointer steps other than one entry", name, faults);
      failures++;
    end
    if ((errors & (receive ? 32'h3 : 32'hc)) != 0) begin
      $display("FAIL %s: ERRORS reads 0x%02h, an overflow or underflow in the run", name, errors);
      failures++;
    end
    if (taken < SKIP + COUNT || written < SKIP + COUNT) begin
      judge(name, failures + 1, $sformatf("%0d entries written and %0d taken, %0d needed", written, taken,
                                          SKIP + COUNT));
      return;
    end

    // writes of the receive FIFO and takes of the transmit FIFO fall on sample-clock edges
    off_edge = 0;
    for (int k = SKIP; k < SKIP + COUNT; k++) begin
      if (receive ? !on_sample_edge(u_receive.write_times[k]) : !on_sample_edge(u_transmit.read_times[k]))
        off_edge++;
    end
    if (off_edge != 0) begin
      $display("FAIL %s: %0d of the %s off a sample-clock edge", name, off_edge, receive ? "writes" : "takes");
      failures++;
    end

    if (receive)
      u_receive.measure(SKIP, COUNT, sample_period, reader_period, latency_low, latency_high, behind_low,
                        behind_high, crossing_low, crossing_high, seen_low, seen_high);
    else
      u_transmit.measure(SKIP, COUNT, sample_period, reader_period, latency_low, latency_high, behind_low,
                         behind_high, crossing_low, crossing_high, seen_low, seen_high);
    if (behind_low != behind || behind_high != behind)
      failures++;
    rule_low = real'(behind) + 2.0 * reader_period / sample_period;
    rule_high = real'(behind) + 3.0 * reader_period / sample_period;
    if (latency_low < rule_low - TIME_STEP / sample_period || latency_high > rule_high + TIME_STEP / sample_period)
      failures++;
    judge(name, failures, $sformatf({"%0d entries, latency %0.3f to %0.3f sample periods, rule %0.3f to %0.3f ",
                                     "(%0d and 2 to 3 %s cycles); %0d to %0d entries written behind, rule %0d; ",
                                     "crossing %0.3f to %0.3f %s cycles, synchronizer %0.3f to %0.3f"},
                                    COUNT, latency_low, latency_high, rule_low, rule_high, behind, reader_unit,
                                    behind_low, behind_high, behind, crossing_low, crossing_high, reader_unit,
                                    seen_low, seen_high));
  endtask

  // a core reset in the mode, the setting written, then a sample reset, which restarts both
  // FIFOs at the new start level and keeps the registers
  task automatic run(bit mode, bit minimum);
    logic [1:0] response;
    logic [31:0] errors;
    bit configured;
    int waited;
    real sample_period;
    real core_period;
    int level;
    string setting;
    setting = {mode ? "ADSL2+ " : "VDSL2 ", minimum ? "minimum latency" : "elastic"};

    recording = 0;
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    mode_adsl = mode;
    adsl = mode;
    #(400);
    aresetn = 1;
    afe_rst_n = 1;
    core_rst_n = 1;
    wait (mode_ack === mode);
    repeat (20) @(posedge core_clock);
    u_bus.write(REG_CONTROL, 32'h4 | 32'(minimum), response);
    configured = response === 2'b00;

    afe_rst_n = 0;
    sample_edges.delete();
    #(1000);
    u_bus.read(REG_ERRORS, errors, response);
    configured = configured && response === 2'b00;
    recording = 1;
    #(DRIVE_DELAY);
    afe_rst_n = 1;

    waited = 0;
    while ((u_receive.read_times.size() < SKIP + COUNT || u_transmit.read_times.size() < SKIP + COUNT)
           && waited < WAIT_SAMPLES * (mode ? 4 : 1)) begin
      @(posedge afe_clk);
      waited++;
    end
    u_bus.read(REG_ERRORS, errors, response);
    configured = configured && response === 2'b00 && mode_ack === mode;
    recording = 0;

    sample_period = sample_edges.size() > 1
                    ? (sample_edges[sample_edges.size() - 1] - sample_edges[0]) / real'(sample_edges.size() - 1)
                    : 1.0;
    core_period = mode ? 2.0 * CLK_V_PERIOD : CLK_V_PERIOD;
    level = minimum ? MINIMUM_LEVEL : ELASTIC_LEVEL;

    // entries behind a take at a steady rate
    check_fifo({"receive ", setting}, 1, level - 1, sample_period, core_period, "core-clock", configured, errors);
    check_fifo({"transmit ", setting}, 0, mode ? level + 1 : level, sample_period, sample_period, "sample-clock",
               configured, errors);
  endtask

  initial begin : main
    run(0, 0);
    run(0, 1);
    run(1, 0);
    run(1, 1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("watchdog: the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
