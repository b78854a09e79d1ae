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
  // Takes with fewer entries behind than the rule and entries faster than its floor are also
  // counted, because an NCO carry may make one of each.
  task automatic measure(input int skip, input int count, input real sample_period, input real reader_period,
                         input int behind, input real latency_floor, output real latency_low,
                         output real latency_high, output int behind_low, output int behind_high,
                         output real crossing_low, output real crossing_high, output real seen_low,
                         output real seen_high, output int fewer, output int faster);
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
    fewer = 0;
    faster = 0;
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
      if (newest - k < behind) fewer++;
      if (latency < latency_floor) faster++;
    end
  endtask

endmodule

module fifo_latency_tb;
  import grenfell_cdr_tb_pkg::*;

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

  // tracking runs: the office's pilot on the converter, offset by a few tens of ppm, and a
  // transform of each framed symbol's window that feeds the pilot bin back to the loop
  localparam real TWO_PI = 6.283185307179586;

  // A continuous tone keeps its phase from one framed symbol to the next only where tone * S / N
  // is whole, which 64 is in both modes.
  localparam int PILOT_TONE = 64;
  localparam real PILOT_AMPLITUDE = 8000.0;
  localparam real PILOT_PHASE = 0.7;
  localparam int LOOP_KP = 8;
  localparam int LOOP_KI = 5;
  localparam int FFT_LATENCY = 200;
  localparam int TRAIN_SYMBOL = 1;
  localparam int LOCK_UPDATES = 4;
  localparam real LOCK_PPM = 1.0;
  localparam int LOCK_SYMBOLS = 80;
  localparam logic [31:0] FEQ_UNITY = 32'h2000_0000;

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

  // converter samples: a count, or the office's pilot at office time n(1 + epsilon) for sample n,
  // held from the sample edge before until the one that takes it
  bit office = 0;
  real epsilon = 0.0;
  longint office_count = 0;

  function automatic logic [15:0] office_sample(longint n);
    real turns;
    turns = real'(PILOT_TONE) * real'(n) * (1.0 + epsilon) / real'(adsl ? 1024 : 4096);
    turns = turns - $floor(turns);
    return 16'(int'($floor(PILOT_AMPLITUDE * $cos(TWO_PI * turns + PILOT_PHASE) + 0.5)));
  endfunction

  always @(posedge afe_clk) begin
    if (strobe_seen)
      office_count++;
    #(DRIVE_DELAY);
    adc_data = office ? office_sample(office_count) : adc_data + 16'd1;
  end

  always @(posedge core_clock) begin
    if (ifft_ready) begin
      #(DRIVE_DELAY);
      ifft_data = ifft_data + 16'd1;
    end
  end

  // FFT model: the pilot bin of each framed symbol from the last N samples on rxs, then the
  // symbol's last tone, which lets the passes run between symbols
  typedef struct {
    logic [31:0] y;
    int tag;
    realtime ready;
  } pilot_bin_t;

  bit framing = 0;
  int frame_index = 0;
  longint window_re = 0;
  longint window_im = 0;
  logic [31:0] window_bins [$];
  pilot_bin_t fft_queue [$];

  always @(negedge core_clock) begin
    int start;
    int shift;
    logic [31:0] turned;
    pilot_bin_t bin;
    if (office && rxs_valid && rxs_ready) begin
      if (rxs_first) begin
        framing = 1;
        frame_index = 0;
        window_re = 0;
        window_im = 0;
      end else
        frame_index++;
      start = adsl ? ADSL_SYMBOL - 1024 : VDSL_SYMBOL - 4096;
      if (framing && frame_index >= start) begin
        turned = rotate(pack(longint'($signed(rxs_data)), 0), frame_index - start, PILOT_TONE, adsl);
        window_re += word_re(turned);
        window_im += word_im(turned);
      end
      if (framing && frame_index == (adsl ? ADSL_SYMBOL : VDSL_SYMBOL) - 1) begin
        shift = adsl ? 9 : 11;
        bin.y = pack(sat((window_re + (64'sd1 <<< (shift - 1))) >>> shift, 16),
                     sat((window_im + (64'sd1 <<< (shift - 1))) >>> shift, 16));
        bin.tag = int'(rxs_tag);
        bin.ready = $realtime + FFT_LATENCY * (adsl ? 2.0 : 1.0) * CLK_V_PERIOD;
        window_bins.push_back(bin.y);
        fft_queue.push_back(bin);
      end
    end
  end

  initial begin : fft_model
    pilot_bin_t bin;
    logic taken;
    forever begin
      @(posedge core_clock);
      if (fft_queue.size() > 0 && $realtime >= fft_queue[0].ready) begin
        bin = fft_queue.pop_front();
        for (int part = 0; part < 2; part++) begin
          #(DRIVE_DELAY);
          fft_valid = 1;
          fft_tone = part == 0 ? 11'(PILOT_TONE) : (adsl ? 11'd511 : 11'd2047);
          fft_re = part == 0 ? bin.y[31:16] : 16'd0;
          fft_im = part == 0 ? bin.y[15:0] : 16'd0;
          fft_tag = 3'(bin.tag);
          do begin
            @(negedge core_clock);
            taken = fft_ready;
            @(posedge core_clock);
          end while (!taken);
        end
        #(DRIVE_DELAY);
        fft_valid = 0;
      end
    end
  end

  // timing loop seen in the core: NCO wraps, steps taken at midpoints and increments
  realtime wrap_times [$];
  realtime carry_times [$];
  realtime step_times [$];
  realtime increment_times [$];
  logic [31:0] increment_values [$];
  logic [31:0] phase_previous = 0;

  always @(dut.u_nco.phase_q) begin
    logic [31:0] advanced;
    advanced = dut.u_nco.phase_q - phase_previous;
    if (office && $signed(advanced) > 0 && dut.u_nco.phase_q < phase_previous) begin
      wrap_times.push_back($realtime);
      carry_times.push_back($realtime);
    end
    if (office && $signed(advanced) < 0 && dut.u_nco.phase_q > phase_previous)
      wrap_times.push_back($realtime);
    phase_previous = dut.u_nco.phase_q;
  end

  always @(dut.slip_count_delta) begin
    if (office && dut.slip_count_delta != 0)
      step_times.push_back($realtime);
  end

  realtime error_times [$];
  int error_values [$];

  always @(negedge core_clock) begin
    if (office && dut.pilot_error_valid) begin
      error_times.push_back($realtime);
      error_values.push_back(int'($signed(dut.pilot_error)));
    end
  end

  always @(dut.nco_increment) begin
    if (office) begin
      increment_times.push_back($realtime);
      increment_values.push_back(dut.nco_increment);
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

  // One FIFO over a stretch of entries: each take with exactly that many entries written behind
  // it, and a latency of that many sample periods and a crossing of two to three reader cycles.
  // Each NCO carry in the stretch may give one take with one entry fewer behind it and one entry
  // up to one core cycle faster.
  task automatic check_fifo(string name, bit receive, int behind, real sample_period, real reader_period,
                            string reader_unit, bit configured, logic [31:0] errors, int skip, int count,
                            int carries = 0, real core_period = 0.0, string plan_fault = "",
                            string notes = "");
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
    int fewer;
    int faster;
    string carried;
    failures = configured ? 0 : 1;
    if (!configured)
      $display("FAIL %s: configuration or mode not taken", name);
    if (plan_fault != "") begin
      $display("FAIL %s: %s", name, plan_fault);
      failures++;
    end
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
    if (skip < 0 || count <= 0 || taken < skip + count || written < skip + count) begin
      judge(name, failures + 1, $sformatf("%0d entries written and %0d taken, entries %0d to %0d needed", written,
                                          taken, skip, skip + count - 1));
      return;
    end

    // writes of the receive FIFO and takes of the transmit FIFO fall on sample-clock edges
    off_edge = 0;
    for (int k = skip; k < skip + count; k++) begin
      if (receive ? !on_sample_edge(u_receive.write_times[k]) : !on_sample_edge(u_transmit.read_times[k]))
        off_edge++;
    end
    if (off_edge != 0) begin
      $display("FAIL %s: %0d of the %s off a sample-clock edge", name, off_edge, receive ? "writes" : "takes");
      failures++;
    end

    rule_low = real'(behind) + 2.0 * reader_period / sample_period;
    rule_high = real'(behind) + 3.0 * reader_period / sample_period;
    if (receive)
      u_receive.measure(skip, count, sample_period, reader_period, behind, rule_low - TIME_STEP / sample_period,
                        latency_low, latency_high, behind_low, behind_high, crossing_low, crossing_high, seen_low,
                        seen_high, fewer, faster);
    else
      u_transmit.measure(skip, count, sample_period, reader_period, behind, rule_low - TIME_STEP / sample_period,
                         latency_low, latency_high, behind_low, behind_high, crossing_low, crossing_high, seen_low,
                         seen_high, fewer, faster);
    if (behind_low < behind - (carries > 0 ? 1 : 0) || behind_high != behind || fewer > carries)
      failures++;
    if (latency_low < rule_low - (carries > 0 ? core_period / sample_period : 0.0) - TIME_STEP / sample_period
        || latency_high > rule_high + TIME_STEP / sample_period || faster > carries)
      failures++;
    carried = "";
    if (carries > 0 || fewer > 0 || faster > 0)
      carried = $sformatf("; NCO carries %0d, takes with an entry fewer behind %0d, entries faster than the rule %0d",
                          carries, fewer, faster);
    judge(name, failures, $sformatf({"%0d entries, latency %0.3f to %0.3f sample periods, rule %0.3f to %0.3f ",
                                     "(%0d and 2 to 3 %s cycles); %0d to %0d entries written behind, rule %0d; ",
                                     "crossing %0.3f to %0.3f %s cycles, synchronizer %0.3f to %0.3f%s%s"},
                                    count, latency_low, latency_high, rule_low, rule_high, behind, reader_unit,
                                    behind_low, behind_high, behind, crossing_low, crossing_high, reader_unit,
                                    seen_low, seen_high, carried, notes));
  endtask

  // a core reset in the mode, the setting written, then a sample reset, which restarts both
  // FIFOs at the new start level and keeps the registers; recording starts with the FIFOs
  task automatic start_fifos(bit mode, logic [31:0] control, output bit configured);
    logic [1:0] response;
    logic [31:0] errors;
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
    u_bus.write(REG_CONTROL, control, response);
    configured = response === 2'b00;

    afe_rst_n = 0;
    sample_edges.delete();
    #(1000);
    u_bus.read(REG_ERRORS, errors, response);
    configured = configured && response === 2'b00;
    recording = 1;
    #(DRIVE_DELAY);
    afe_rst_n = 1;
  endtask

  function automatic real mean_sample_period();
    if (sample_edges.size() < 2)
      return 1.0;
    return (sample_edges[sample_edges.size() - 1] - sample_edges[0]) / real'(sample_edges.size() - 1);
  endfunction

  function automatic string setting_name(bit mode, bit minimum);
    return {mode ? "ADSL2+ " : "VDSL2 ", minimum ? "minimum latency" : "elastic"};
  endfunction

  // entries behind a take at a steady rate
  function automatic int receive_behind(bit minimum);
    return (minimum ? MINIMUM_LEVEL : ELASTIC_LEVEL) - 1;
  endfunction

  function automatic int transmit_behind(bit mode, bit minimum);
    return (minimum ? MINIMUM_LEVEL : ELASTIC_LEVEL) + (mode ? 1 : 0);
  endfunction

  // steady rate: constant NCO increment, loop off, entries SKIP to SKIP + COUNT - 1
  task automatic run(bit mode, bit minimum);
    logic [1:0] response;
    logic [31:0] errors;
    bit configured;
    int waited;
    real sample_period;
    real core_period;
    string setting;
    setting = setting_name(mode, minimum);
    start_fifos(mode, 32'h4 | 32'(minimum), configured);

    waited = 0;
    while ((u_receive.read_times.size() < SKIP + COUNT || u_transmit.read_times.size() < SKIP + COUNT)
           && waited < WAIT_SAMPLES * (mode ? 4 : 1)) begin
      @(posedge afe_clk);
      waited++;
    end
    u_bus.read(REG_ERRORS, errors, response);
    configured = configured && response === 2'b00 && mode_ack === mode;
    recording = 0;

    sample_period = mean_sample_period();
    core_period = mode ? 2.0 * CLK_V_PERIOD : CLK_V_PERIOD;
    check_fifo({"receive ", setting}, 1, receive_behind(minimum), sample_period, core_period, "core-clock",
               configured, errors, SKIP, COUNT);
    check_fifo({"transmit ", setting}, 0, transmit_behind(mode, minimum), sample_period, sample_period,
               "sample-clock", configured, errors, SKIP, COUNT);
  endtask

  // first entry written at or after a moment, or the number written
  function automatic int entry_at(bit receive, realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = receive ? u_receive.write_times.size() : u_transmit.write_times.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if ((receive ? u_receive.write_times[middle] : u_transmit.write_times[middle]) < moment)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int count_between(realtime times [$], realtime first, realtime last);
    int found;
    found = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] <= last)
        found++;
    return found;
  endfunction

  function automatic real increment_ppm(logic [31:0] increment);
    real ratio;
    ratio = real'($signed(increment)) / 4294967296.0;
    return 1.0e6 * ratio / (1.0 - ratio);
  endfunction

  // Tracking: the loop closed through the pilot tone with the converter offset by ppm from the
  // office. The FEQ word of the pilot is trained on one symbol with the loop off, then the loop
  // takes up the whole offset from a nominal increment of 0. Once the increment has stayed near
  // the offset for LOCK_UPDATES pilot bins, the run waits for the next NCO wrap and the step that
  // follows it, and measures every entry written from a symbol before the wrap to a symbol after
  // the step.
  task automatic track(bit mode, bit minimum, real ppm);
    logic [1:0] response;
    logic [31:0] errors;
    logic [31:0] word;
    bit configured;
    int waited;
    int limit;
    int steady;
    int changes;
    int pilots;
    int errors_low;
    int errors_high;
    int skip [2];
    int count [2];
    real symbol_time;
    real target;
    real angle;
    real low_ppm;
    real high_ppm;
    real sample_period;
    real core_period;
    realtime locked;
    realtime wrapped;
    realtime stepped;
    realtime first;
    realtime last;
    string setting;
    string fault;
    string notes;
    setting = {setting_name(mode, minimum), ppm > 0 ? $sformatf(" at +%0.0f ppm", ppm) : $sformatf(" at %0.0f ppm", ppm)};
    symbol_time = real'(mode ? ADSL_SYMBOL : VDSL_SYMBOL) * AFE_PERIOD * (mode ? 4.0 : 1.0);
    target = ppm / (1.0e6 + ppm) * 4294967296.0;
    fault = "";

    office = 0;
    framing = 0;
    fft_queue.delete();
    window_bins.delete();
    wrap_times.delete();
    carry_times.delete();
    step_times.delete();
    increment_times.delete();
    increment_values.delete();
    error_times.delete();
    error_values.delete();
    start_fifos(mode, 32'(minimum), configured);
    u_bus.write(REG_PILOT, 32'(PILOT_TONE), response);
    configured = configured && response === 2'b00;
    u_bus.write(REG_LOOP_GAIN, 32'(LOOP_KP | (LOOP_KI << 8)), response);
    configured = configured && response === 2'b00;
    u_bus.write(FEQ_BASE + 16'(4 * PILOT_TONE), FEQ_UNITY, response);
    configured = configured && response === 2'b00;
    epsilon = ppm * 1.0e-6;
    office = 1;

    // the FEQ word that puts the pilot on the reference point (+1, +1), then the loop on
    waited = 0;
    while (window_bins.size() <= TRAIN_SYMBOL && waited < 4 * (TRAIN_SYMBOL + 3)) begin
      #(symbol_time / 4.0);
      waited++;
    end
    if (window_bins.size() <= TRAIN_SYMBOL) begin
      fault = "no framed symbol to train on";
    end else begin
      angle = TWO_PI / 8.0 - $atan2(real'(word_im(window_bins[TRAIN_SYMBOL])),
                                   real'(word_re(window_bins[TRAIN_SYMBOL])));
      word = pack(longint'($floor(8192.0 * $cos(angle) + 0.5)), longint'($floor(8192.0 * $sin(angle) + 0.5)));
      u_bus.write(FEQ_BASE + 16'(4 * PILOT_TONE), word, response);
      configured = configured && response === 2'b00;
      u_bus.write(REG_CONTROL, 32'h2 | 32'(minimum), response);
      configured = configured && response === 2'b00;
    end

    // tracking: the increment within LOCK_PPM of the offset at LOCK_UPDATES symbol ends in a row
    waited = 0;
    steady = 0;
    while (fault == "" && steady < LOCK_UPDATES && waited < LOCK_SYMBOLS) begin
      #(symbol_time);
      waited++;
      if (increment_ppm(dut.nco_increment) > ppm - LOCK_PPM && increment_ppm(dut.nco_increment) < ppm + LOCK_PPM)
        steady++;
      else
        steady = 0;
    end
    if (fault == "" && steady < LOCK_UPDATES)
      fault = $sformatf("the loop did not settle within %0.1f ppm of %0.0f ppm", LOCK_PPM, ppm);
    locked = $realtime;

    // the next wrap, the step after it, then one more symbol
    limit = 2 * int'(4294967296.0 / (target > 0 ? target : -target) / real'(mode ? ADSL_SYMBOL : VDSL_SYMBOL)) + 4;
    waited = 0;
    while (fault == "" && count_between(wrap_times, locked, $realtime) == 0 && waited < 4 * limit) begin
      #(symbol_time / 4.0);
      waited++;
    end
    wrapped = $realtime;
    foreach (wrap_times[i])
      if (wrap_times[i] >= locked && wrapped == $realtime)
        wrapped = wrap_times[i];
    while (fault == "" && count_between(step_times, wrapped, $realtime) == 0 && waited < 4 * limit) begin
      #(symbol_time / 4.0);
      waited++;
    end
    stepped = $realtime;
    foreach (step_times[i])
      if (step_times[i] >= wrapped && stepped == $realtime)
        stepped = step_times[i];
    if (fault == "" && waited >= 4 * limit)
      fault = "no NCO wrap and step after the loop settled";
    #(2.0 * symbol_time);
    u_bus.read(REG_ERRORS, errors, response);
    configured = configured && response === 2'b00 && mode_ack === mode;
    recording = 0;
    office = 0;
    fft_queue.delete();
    while (fft_valid)
      @(posedge core_clock);

    // the window and what fell inside it
    first = wrapped - symbol_time;
    last = stepped + symbol_time;
    skip[1] = entry_at(1, first);
    count[1] = entry_at(1, last) - skip[1];
    skip[0] = entry_at(0, first);
    count[0] = entry_at(0, last) - skip[0];
    errors_low = 1 << 30;
    errors_high = -(1 << 30);
    pilots = 0;
    foreach (error_times[i]) begin
      if (error_times[i] >= first && error_times[i] <= last) begin
        pilots++;
        if (error_values[i] < errors_low) errors_low = error_values[i];
        if (error_values[i] > errors_high) errors_high = error_values[i];
      end
    end
    changes = 0;
    low_ppm = 1.0e9;
    high_ppm = -1.0e9;
    foreach (increment_times[i]) begin
      if (increment_times[i] >= first && increment_times[i] <= last) begin
        changes++;
        if (increment_ppm(increment_values[i]) < low_ppm) low_ppm = increment_ppm(increment_values[i]);
        if (increment_ppm(increment_values[i]) > high_ppm) high_ppm = increment_ppm(increment_values[i]);
      end
    end
    if (fault == "" && (count_between(wrap_times, first, last) == 0 || count_between(step_times, first, last) == 0
                        || changes < 2))
      fault = $sformatf("the window holds %0d wraps, %0d steps and %0d increment changes",
                        count_between(wrap_times, first, last), count_between(step_times, first, last), changes);
    notes = $sformatf({"; window of %0.2f ms around the wrap at %0.3f ms and the step at %0.3f ms: NCO wraps %0d, ",
                       "steps %0d, increments %0d (%0.2f to %0.2f ppm), pilot errors %0d (%0d to %0d)"},
                      (last - first) * 1.0e-6, wrapped * 1.0e-6, stepped * 1.0e-6,
                      count_between(wrap_times, first, last), count_between(step_times, first, last), changes,
                      low_ppm, high_ppm, pilots, errors_low, errors_high);

    sample_period = mean_sample_period();
    core_period = mode ? 2.0 * CLK_V_PERIOD : CLK_V_PERIOD;
    check_fifo({"receive ", setting}, 1, receive_behind(minimum), sample_period, core_period, "core-clock",
               configured, errors, skip[1], count[1], 0, core_period, fault, notes);
    check_fifo({"transmit ", setting}, 0, transmit_behind(mode, minimum), sample_period, sample_period,
               "sample-clock", configured, errors, skip[0], count[0], count_between(carry_times, first, last),
               core_period, fault, notes);
  endtask

  // by hand, +tracking_ppm=P and +tracking_minimum run the tracking at another offset or setting
  initial begin : main
    real ppm;
    bit minimum;
    twiddle_setup();
    ppm = 50.0;
    void'($value$plusargs("tracking_ppm=%f", ppm));
    minimum = $test$plusargs("tracking_minimum");
    run(0, 0);
    run(0, 1);
    run(1, 0);
    run(1, 1);
    track(0, minimum, ppm);
    track(1, minimum, ppm);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100_000_000;
    $display("watchdog: the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
