`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int unsigned SEED = 32'h5ca1_ab1e;

  // a wrong chain is reported with the length its data did show, if one within this many
  // registers of the stated length matches every bit
  localparam int LENGTH_SEARCH = 16;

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
  logic        test_mode = 1;
  logic        scan_en = 1;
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
  logic [15:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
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

  // shift protocol
  // The shift-mode hold exceptions on the FIFO synchronizers and words hold only
  // if no scan_clk edge meets scan_en low while test_mode is high.
  int protocol_edges = 0;
  int protocol_violations = 0;

  always @(posedge scan_clk)
    if (test_mode)
      protocol_edges++;

  assert property (@(posedge scan_clk) test_mode |-> scan_en)
    else begin
      protocol_violations++;
      $display("scan_en low at a rising edge of scan_clk with test_mode high (%0.3f ns)", $realtime);
    end

  // stimulus
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // a random stretch as long as the longest chain, then an alternating one, then random
  // bits that push the alternating stretch out
  int longest;

  function automatic logic stimulus(int chain, int cycle);
    if (cycle >= longest && cycle < 2 * longest)
      return logic'((cycle + chain) % 2);
    return logic'(mix(SEED ^ (32'(chain) * 32'h9e37_79b9) ^ (32'(cycle) * 32'h2545_f491)) >> 7);
  endfunction

  // chain lengths
  int chain_count;
  int length [CHAINS];
  bit length_given [CHAINS];

  function automatic void read_lengths();
    if (!$value$plusargs("chains=%d", chain_count))
      chain_count = -1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_given[chain] = $value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
                            && length[chain] > 0 && length[chain] <= MAX_LENGTH;
      if (length_given[chain] && length[chain] > longest)
        longest = length[chain];
    end
  endfunction

  // shift
  logic sent [CHAINS][3*MAX_LENGTH];
  logic seen [CHAINS][3*MAX_LENGTH+1];
  int cycles;

  task automatic shift_cycle(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle] = scan_out[chain];
      sent[chain][cycle] = stimulus(chain, cycle);
      scan_in[chain] = sent[chain][cycle];
    end
    #(PERIOD / 4);
    scan_clk = 1;
    #(PERIOD / 2);
    scan_clk = 0;
    #(PERIOD / 4);
  endtask

  function automatic int mismatches(int chain, int delay, output int first);
    int count = 0;
    first = -1;
    for (int cycle = delay; cycle <= cycles; cycle++)
      if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
        if (first < 0)
          first = cycle;
        count++;
      end
    return count;
  endfunction

  // results
  int passed = 0;
  int failed = 0;

  function automatic void verdict(string name, int count, string figures);
    if (count == 0)
      passed++;
    else
      failed++;
    $display("%s %s: %s", count == 0 ? "pass" : "FAIL", name, figures);
  endfunction

  function automatic void chain_verdict(int chain);
    int wrong;
    int first;
    int other_first;
    string figures;

    if (!length_given[chain]) begin
      verdict($sformatf("chain %0d", chain), 1, "no length given");
      return;
    end
    wrong = mismatches(chain, length[chain], first);
    figures = $sformatf("%0d registers, %0d bits compared, %0d wrong", length[chain], cycles - length[chain] + 1, wrong);
    if (wrong != 0) begin
      figures = {figures, $sformatf(", first at shift %0d (sent %b, seen %b)", first,
                                    sent[chain][first - length[chain]], seen[chain][first])};
      for (int delay = length[chain] - LENGTH_SEARCH; delay <= length[chain] + LENGTH_SEARCH; delay++)
        if (delay > 0 && delay != length[chain] && mismatches(chain, delay, other_first) == 0) begin
          figures = {figures, $sformatf(", data shows %0d registers", delay)};
          break;
        end
    end
    verdict($sformatf("chain %0d", chain), wrong, figures);
  endfunction

  initial begin : main
    read_lengths();

    // resets low with scan_en already high, then released before the shift
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      #(PERIOD / 4);
      scan_clk = 1;
      #(PERIOD / 2);
      scan_clk = 0;
      #(PERIOD / 4);
    end
    core_rst_n = 1;
    afe_rst_n = 1;
    aresetn = 1;
    #(PERIOD);

    // fill and flush, every chain at once
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++)
      shift_cycle(cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain][cycles] = scan_out[chain];

    // one capture pulse, which the shift protocol forbids
    if ($test$plusargs("capture_pulse")) begin
      scan_en = 0;
      #(PERIOD / 4);
      scan_clk = 1;
      #(PERIOD / 2);
      scan_clk = 0;
      #(PERIOD / 4);
      scan_en = 1;
    end
    #(PERIOD);

    if (chain_count < 0)
      verdict("chain count", 1, "no chain count given");
    else
      verdict("chain count", chain_count != CHAINS, $sformatf("%0d in the chain list, %0d scan ports", chain_count, CHAINS));
    for (int chain = 0; chain < CHAINS; chain++)
      chain_verdict(chain);
    verdict("shift protocol", protocol_violations + (protocol_edges == 0),
            $sformatf("scan_en high at %0d of %0d rising edges of scan_clk with test_mode high",
                      protocol_edges - protocol_violations, protocol_edges));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * (RESET_CYCLES + 4 + 3 * MAX_LENGTH));
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
