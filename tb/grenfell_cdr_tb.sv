`timescale 1ns/1ps

module grenfell_cdr_tb;
  import grenfell_cdr_tb_pkg::*;

  localparam real AFE_PERIOD = 56.6123;
  localparam real DRIVE_DELAY = 1.0;
  localparam int EQ_LATENCY = 8;
  localparam int MAX_VERSIONS = 48;
  localparam int ERROR_SLACK_CYCLES = 10;
  localparam int REFERENCE_MARGIN_CYCLES = 8;
  localparam int MAP_READY_SLACK_CYCLES = 4;
  localparam int SETTLE_CYCLES = 32;
  localparam int RESYNC_SAMPLES = 100;
  localparam int SWEEP_TONES = 64;
  localparam int PASS_LIMIT_CYCLES = 2700;
  localparam int DECISION_CYCLES = 8;
  localparam logic [1:0] ANY_RESPONSE = 2'b01;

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

  axi_lite_master u_bus (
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

  // clock state
  real core_period = 12.5805;
  real tick;
  real afe_offset = 3.417;
  longint unsigned tick_count = 0;
  bit neighbour_adsl = 0;
  bit aclk_slow = 0;
  bit aclk_slow_request = 0;
  bit clocks_running = 0;
  bit follow_mode_ack = 0;
  bit clk_v_stopped = 0;
  longint unsigned cycle = 0;
  realtime mode_ack_change_time = 0;
  event cycle_event;

  // failures
  string test_name;
  string bench_fault;
  int failures = 0;
  bit finished = 0;
  real watchdog_ns = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
  endfunction

  function automatic void note(string message);
    $display("note %s: %s (core cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
  endfunction

  function automatic realtime core_cycles(int count);
    return count * (neighbour_adsl ? 2.0 * core_period : core_period);
  endfunction

  function automatic realtime sample_periods(int count);
    return count * (u_converter.adsl_pattern ? 4.0 * AFE_PERIOD : AFE_PERIOD);
  endfunction

  // bench copies of the core registers
  logic [31:0] control_value = 32'h4;
  int reference_offset = 1;
  int unsigned stimulus_seed = 1;

  function automatic bit echo_enabled();
    return control_value[2];
  endfunction

  // values sampled just before each neighbour rising edge
  logic sampled_fft_valid = 0;
  logic sampled_fft_ready = 0;
  logic sampled_eq_valid = 0;
  logic sampled_eq_ready = 0;
  logic [31:0] sampled_eq_data = 0;
  logic [10:0] sampled_eq_tone = 0;
  logic sampled_rxs_valid = 0;
  logic sampled_rxs_ready = 0;
  logic [15:0] sampled_rxs_data = 0;
  logic sampled_rxs_first = 0;
  logic [2:0] sampled_rxs_tag = 0;
  logic [2:0] sampled_fft_tag = 0;
  logic sampled_map_valid = 0;
  logic sampled_map_ready = 0;
  logic sampled_ifft_valid = 0;
  logic sampled_ifft_ready = 0;
  logic sampled_mode_ack = 0;
  logic sampled_core_rst_n = 0;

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
    sampled_rxs_first = rxs_first;
    sampled_rxs_tag = rxs_tag;
    sampled_fft_tag = fft_tag;
    sampled_map_valid = map_valid;
    sampled_map_ready = map_ready;
    sampled_ifft_valid = ifft_valid;
    sampled_ifft_ready = ifft_ready;
    sampled_mode_ack = mode_ack;
    sampled_core_rst_n = core_rst_n;
  endfunction

  // stored coefficients, with one copy per pass or watched write so that each symbol can be
  // matched to its own
  logic [31:0] feq_store [MAX_VERSIONS][FEQ_TONES];
  logic [31:0] echo_versions [MAX_VERSIONS][ECHO_TONES];
  realtime version_low_time [MAX_VERSIONS];
  realtime version_high_time [MAX_VERSIONS];
  int version_count = 1;
  bit feq_known [FEQ_TONES];
  bit echo_known [ECHO_TONES];
  bit feq_undefined [FEQ_TONES];
  bit echo_undefined [ECHO_TONES];

  function automatic int current_version();
    return version_count - 1;
  endfunction

  function automatic void reset_versions();
    int from;
    from = current_version();
    for (int k = 0; k < FEQ_TONES; k++)
      feq_store[0][k] = feq_store[from][k];
    for (int k = 0; k < ECHO_TONES; k++)
      echo_versions[0][k] = echo_versions[from][k];
    version_count = 1;
    version_low_time[0] = -1.0e30;
    version_high_time[0] = -1.0e30;
    newest_resolved_version = 0;
    for (int r = 0; r < rx_symbols.size(); r++) begin
      rx_symbols[r].version_low = 0;
      if (rx_symbols[r].version_resolved >= 0)
        rx_symbols[r].version_resolved = 0;
    end
  endfunction

  function automatic bit version_room();
    if (version_count < MAX_VERSIONS)
      return 1;
    if (pending.size() == 0) begin
      reset_versions();
      return 1;
    end
    fail("bench holds too many coefficient versions");
    return 0;
  endfunction

  // symbols whose first bin comes after high_time use the new copy, before low_time the old one
  function automatic int add_version(int multiple, bit adsl, realtime low_time, realtime high_time);
    int from;
    if (!version_room())
      return current_version();
    from = current_version();
    for (int k = 0; k < FEQ_TONES; k++)
      feq_store[version_count][k] = rotate(feq_store[from][k], multiple, k, adsl);
    for (int k = 0; k < ECHO_TONES; k++)
      echo_versions[version_count][k] = rotate_echo(echo_versions[from][k], multiple, k, adsl);
    version_low_time[version_count] = low_time;
    version_high_time[version_count] = high_time;
    version_count++;
    return version_count - 1;
  endfunction

  function automatic int add_word_version(int tone, logic [31:0] value, realtime low_time, realtime high_time);
    int from;
    if (!version_room())
      return current_version();
    from = current_version();
    for (int k = 0; k < FEQ_TONES; k++)
      feq_store[version_count][k] = feq_store[from][k];
    for (int k = 0; k < ECHO_TONES; k++)
      echo_versions[version_count][k] = echo_versions[from][k];
    feq_store[version_count][tone] = value;
    version_low_time[version_count] = low_time;
    version_high_time[version_count] = high_time;
    version_count++;
    return version_count - 1;
  endfunction


  // error events with their times, checked against each read of ERRORS
  typedef struct {
    realtime when;
    bit certain;
  } error_event_t;

  error_event_t error_events [ERROR_BITS][$];
  bit [ERROR_BITS-1:0] error_free = 0;

  function automatic void note_error(int bit_index, realtime when, bit certain);
    error_event_t entry;
    entry.when = when;
    entry.certain = certain;
    error_events[bit_index].push_back(entry);
  endfunction

  function automatic void clear_error_model();
    for (int b = 0; b < ERROR_BITS; b++)
      error_events[b].delete();
  endfunction

  function automatic string error_name(int bit_index);
    case (bit_index)
      RX_OVERFLOW: return "rx_overflow";
      RX_UNDERFLOW: return "rx_underflow";
      TX_OVERFLOW: return "tx_overflow";
      TX_UNDERFLOW: return "tx_underflow";
      REF_LATE: return "ref_late";
      REF_OVERWRITTEN: return "ref_overwritten";
      SLIP_OVERFLOW: return "slip_overflow";
      default: return "tag_error";
    endcase
  endfunction

  // an ERRORS read whose address was taken at accept_time and whose data came back at response_time
  function automatic void check_errors_read(logic [31:0] value, realtime accept_time, realtime response_time);
    realtime settle;
    error_event_t kept [$];
    error_event_t entry;
    int before_certain;
    int before_any;
    int between;
    settle = accept_time - core_cycles(ERROR_SLACK_CYCLES);
    if (value[31:ERROR_BITS] != 0)
      fail($sformatf("ERRORS reads 0x%08h, bits above %0d set", value, ERROR_BITS - 1));
    for (int b = 0; b < ERROR_BITS; b++) begin
      before_certain = 0;
      before_any = 0;
      between = 0;
      kept.delete();
      for (int i = 0; i < error_events[b].size(); i++) begin
        entry = error_events[b][i];
        if (entry.when > response_time)
          kept.push_back(entry);
        else if (entry.when < settle) begin
          before_any++;
          if (entry.certain)
            before_certain++;
        end else
          between++;
      end
      if (before_certain > 0 && !value[b])
        fail($sformatf("ERRORS.%s reads 0 after its event", error_name(b)));
      if (value[b] && before_any == 0 && between == 0 && !error_free[b])
        fail($sformatf("ERRORS.%s reads 1 with no event", error_name(b)));

      // an event near the clearing read shows in this read or in the next one
      if (between > 0) begin
        if (!value[b]) begin
          for (int i = 0; i < error_events[b].size(); i++) begin
            entry = error_events[b][i];
            if (entry.when >= settle && entry.when <= response_time) begin
              entry.when = -1.0e30;
              kept.push_back(entry);
            end
          end
        end else if (before_any > 0 || between > 1) begin
          entry.when = -1.0e30;
          entry.certain = 0;
          kept.push_back(entry);
        end
      end
      error_events[b] = kept;
    end
  endfunction

  // transmit symbols as the mapper wrote them
  typedef struct {
    realtime first_time;
    realtime tone511_time;
    realtime last_time;
    bit has511;
    bit done;
    int tones;
  } tx_symbol_t;

  tx_symbol_t tx_symbols [$];
  logic [31:0] tx_words [int];
  bit tx_stale [int];
  int map_tone = 0;
  realtime map_last_time = -1.0e30;

  // receive symbols
  typedef struct {
    realtime first_time;
    longint unsigned first_cycle;
    bit ended;
    realtime end_time;
    int paired;
    int echo_state;
    int echo_resolved;
    int version_low;
    int version_high;
    int version_resolved;
    bit echo_enable;
    int tag;
    int count;
    int virtual_count;
    longint framed;
  } rx_symbol_t;

  localparam int ECHO_SKIP = 0;
  localparam int ECHO_USE = 1;
  localparam int ECHO_EITHER = 2;

  rx_symbol_t rx_symbols [$];
  int previous_tone = -1;
  int newest_resolved_version = 0;
  int rx_restart_index = 0;
  int tx_base = 0;

  typedef struct {
    int tone;
    logic [31:0] y;
    int symbol;
    longint unsigned cycle;
    realtime accepted;
    int backlog;
  } pending_t;

  pending_t pending [$];
  int bins_accepted = 0;
  int echo_tones_checked = 0;
  int eq_outputs = 0;
  int unchecked_tones = 0;
  int max_latency = 0;
  int min_latency = 1 << 30;
  bit latency_check = 0;
  longint unsigned eq_low_cycle = 0;
  bit first_bin_watch = 0;
  realtime first_bin_time = 0;

  function automatic int last_tone();
    return neighbour_adsl ? 511 : 2047;
  endfunction

  function automatic realtime symbol_end_time(int r);
    if (r < 0 || r >= rx_symbols.size())
      return 1.0e30;
    return rx_symbols[r].ended ? rx_symbols[r].end_time : 1.0e30;
  endfunction

  // what receive symbol r finds in its reference bank at its first bin
  // a receive symbol with bins of virtual count r (its tag followed from the first bin after a
  // restart) pairs with transmit symbol r - offset; the first offset symbols report no lateness
  function automatic int echo_state_at(int r, int count, realtime when, output bit late_certain,
                                       output bit late_possible);
    int s;
    realtime margin;
    realtime complete_time;
    realtime overwrite_time;
    margin = core_cycles(REFERENCE_MARGIN_CYCLES);
    late_certain = 0;
    late_possible = 0;
    s = r - reference_offset;
    if (s < 0)
      return ECHO_SKIP;
    s += tx_base;
    if (s >= tx_symbols.size() || !tx_symbols[s].has511 || tx_symbols[s].tone511_time >= when || tx_stale.exists(s)) begin
      late_certain = 1;
      return ECHO_SKIP;
    end
    overwrite_time = (s + 2 < tx_symbols.size()) ? tx_symbols[s + 2].first_time : 1.0e30;
    if (overwrite_time < when - margin) begin
      late_certain = 1;
      return ECHO_SKIP;
    end
    complete_time = tx_symbols[s].done ? tx_symbols[s].last_time : 1.0e30;
    if (tx_symbols[s].tone511_time > complete_time)
      complete_time = tx_symbols[s].tone511_time;
    if (complete_time < when - margin && overwrite_time > when + margin)
      return ECHO_USE;
    late_possible = 1;
    return ECHO_EITHER;
  endfunction

  function automatic void start_rx_symbol(realtime when, int tag, longint framed);
    rx_symbol_t symbol;
    bit late_certain;
    bit late_possible;
    int newest;
    int r;
    int count;
    r = rx_symbols.size();
    count = r - rx_restart_index;
    if (r > 0 && !rx_symbols[r - 1].ended) begin
      rx_symbols[r - 1].ended = 1;
      rx_symbols[r - 1].end_time = when;
    end
    symbol.first_time = when;
    symbol.first_cycle = cycle;
    symbol.ended = 0;
    symbol.end_time = 0;
    symbol.tag = tag;
    symbol.count = count;
    symbol.framed = framed;

    // the tag of the first bin after a restart is taken as it comes; later ones must follow it
    if (count == 0)
      symbol.virtual_count = (framed >= 0) ? int'(framed) : tag;
    else begin
      symbol.virtual_count = rx_symbols[r - 1].virtual_count + ((tag - rx_symbols[r - 1].tag + 8) % 8);
      if (tag != (rx_symbols[r - 1].tag + 1) % 8) begin
        note_error(TAG_ERROR, when, 1);
      end
    end
    symbol.paired = symbol.virtual_count - reference_offset;
    symbol.echo_state = echo_state_at(symbol.virtual_count, count, when, late_certain, late_possible);
    if (count < reference_offset) begin
      late_certain = 0;
      late_possible = 0;
    end
    if (symbol.paired >= 0)
      symbol.paired += tx_base;
    symbol.echo_resolved = -1;
    symbol.echo_enable = echo_enabled();
    symbol.version_low = 0;
    symbol.version_high = 0;
    symbol.version_resolved = -1;
    symbol.version_low = newest_resolved_version;
    rx_symbols.push_back(symbol);
    if (late_certain || late_possible)
      note_error(REF_LATE, when, late_certain);

    // a bank whose symbol is older than the one paired here stays stale, even for a raised offset
    if (symbol.paired >= 0)
      for (int bank = 0; bank < 2; bank++) begin
        newest = -1;
        for (int i = tx_base + bank; i < tx_symbols.size(); i += 2)
          if (tx_symbols[i].first_time < when)
            newest = i;
        if (newest >= 0 && newest < symbol.paired)
          tx_stale[newest] = 1;
      end
  endfunction

  // coefficient copies that receive symbol r may use, from the copies known now
  function automatic void version_range(int r, output int low, output int high);
    realtime when;
    when = rx_symbols[r].first_time;
    low = 0;
    high = 0;
    for (int v = 1; v < version_count; v++) begin
      if (version_high_time[v] < when)
        low = v;
      if (version_low_time[v] <= when)
        high = v;
    end
    if (low < rx_symbols[r].version_low)
      low = rx_symbols[r].version_low;
    if (high < low)
      high = low;
  endfunction

  // pass queue as the tone path keeps it: entries from the framer's midpoints, taken by the first
  // bin of a symbol whose tag reaches them
  typedef struct {
    pass_entry_t entry;
    realtime when;
  } queued_entry_t;

  queued_entry_t pass_queue [$];
  int rotation_count = 0;
  int passes_run = 0;
  int entries_dropped = 0;
  int even_entries = 0;
  bit tone_path_between = 1;
  int gap_cycles = 0;
  int pass_worst = 0;
  int pass_spans = 0;
  int pass_limit_cycles = PASS_LIMIT_CYCLES;
  initial if ($test$plusargs("fault=pass_limit")) pass_limit_cycles = 2000;

  // the multiple of the entry that enters the queue's last place while the FFT is held
  int last_place_multiple = 0;

  function automatic void queue_entries();
    queued_entry_t queued;
    while (framer.entries.size() > 0) begin
      queued.entry = framer.entries.pop_front();
      queued.when = $realtime;
      if (queued.entry.multiple > 1 || queued.entry.multiple < -1)
        even_entries++;
      if (fft_hold && pass_queue.size() == QUEUE_DEPTH - 1) begin
        last_place_multiple = queued.entry.multiple;
        if (bench_fault == "last_place")
          queued.entry.multiple |= 1;
      end
      if (pass_queue.size() >= QUEUE_DEPTH) begin
        entries_dropped++;
        note_error(SLIP_OVERFLOW, $realtime, 1);
      end else
        pass_queue.push_back(queued);
    end
  endfunction

  // passes decided on a first bin with tag, each a new coefficient copy for this symbol on
  function automatic int run_passes(int tag);
    int passes;
    int multiple;
    int version;
    realtime when;
    passes = 0;
    when = $realtime - core_cycles(1);
    while (pass_queue.size() > 0 && pass_queue[0].when < $realtime
           && ((tag - pass_queue[0].entry.tag + 8) % 8) <= 3) begin
      multiple = pass_queue[0].entry.multiple;
      if (bench_fault == "pass_multiple")
        multiple = -multiple;
      version = add_version(multiple, neighbour_adsl, when, when);
      rotation_count = (rotation_count + multiple + 4096 * 16) % 4096;
      void'(pass_queue.pop_front());
      passes++;
      passes_run++;
    end
    return passes;
  endfunction

  // the span of fft_ready low with a bin waiting, from the pass's first cycle to its last write
  function automatic void close_gap(int passes);
    int span;
    span = gap_cycles - 1;
    if (passes == 1) begin
      pass_spans++;
      if (span > pass_worst)
        pass_worst = span;
      if (span > pass_limit_cycles)
        fail($sformatf("pass took %0d cycles from its first cycle to its last write, limit %0d", span,
                       pass_limit_cycles));
    end else if (passes > 1) begin
      note($sformatf("%0d passes back to back in %0d cycles", passes, span));
      if (span > passes * pass_limit_cycles)
        fail($sformatf("%0d passes took %0d cycles, limit %0d each", passes, span, pass_limit_cycles));
    end else if (gap_cycles > DECISION_CYCLES)
      fail($sformatf("fft_ready low for %0d cycles between symbols with no pass to run", gap_cycles));
    gap_cycles = 0;
  endfunction

  function automatic void accept_bin(int tone, logic [31:0] y, int tag, longint framed);
    pending_t entry;
    int passes;
    if (first_bin_watch) begin
      first_bin_watch = 0;
      first_bin_time = $realtime;
    end
    if (previous_tone < 0 || tone <= previous_tone) begin
      passes = tone_path_between ? run_passes(tag) : 0;
      if (tone_path_between)
        close_gap(passes);
      start_rx_symbol($realtime, tag, framed);

      // the next transmit symbol waits for the bank that this symbol now holds
      if (map_paced && framed >= 0)
        push_paced_map(framed + 1);
    end else if (tag != rx_symbols[rx_symbols.size() - 1].tag) begin
      note_error(TAG_ERROR, $realtime, 1);
      rx_symbols[rx_symbols.size() - 1].tag = tag;
    end
    tone_path_between = (tone == last_tone());
    entry.tone = tone;
    entry.y = y;
    entry.symbol = rx_symbols.size() - 1;
    entry.cycle = cycle;
    entry.accepted = $realtime;
    entry.backlog = pending.size();
    pending.push_back(entry);
    previous_tone = tone;
    if (tone == last_tone() && !rx_symbols[entry.symbol].ended) begin
      rx_symbols[entry.symbol].ended = 1;
      rx_symbols[entry.symbol].end_time = $realtime;
    end
    bins_accepted++;
  endfunction

  function automatic logic [31:0] expected_word(pending_t entry, int version, bit use_echo);
    logic [31:0] x;
    logic [31:0] h;
    int s;
    x = 0;
    h = 0;
    if (use_echo) begin
      s = rx_symbols[entry.symbol].paired;
      x = tx_words.exists(s * 512 + entry.tone) ? tx_words[s * 512 + entry.tone] : 32'h0;
      h = echo_versions[version][entry.tone];
    end
    return tone_output(entry.y, feq_store[version][entry.tone], h, x, use_echo);
  endfunction

  function automatic void check_output(logic [10:0] tone, logic [31:0] data);
    pending_t entry;
    rx_symbol_t symbol;
    int latency;
    int echo_low;
    int echo_high;
    int version_low;
    int version_high;
    int match_count;
    int match_echo;
    int match_version;
    bit echo_ambiguous;
    bit version_ambiguous;
    logic [31:0] first_expected;
    eq_outputs++;
    if (pending.size() == 0) begin
      fail($sformatf("eq_valid with no bin in flight (tone %0d)", tone));
      return;
    end
    entry = pending.pop_front();
    if (stall_framed >= 0 && rx_symbols[entry.symbol].framed == stall_framed && entry.tone == 100) begin
      stall_framed = -1;
      eq_ready_hold = 1500;
    end
    latency = int'(cycle - entry.cycle);
    if (latency > max_latency)
      max_latency = latency;
    if (latency < min_latency)
      min_latency = latency;
    if (latency_check && latency != EQ_LATENCY && entry.cycle > eq_low_cycle && entry.backlog < EQ_LATENCY)
      fail($sformatf("tone %0d accepted in cycle %0d left in cycle %0d, latency %0d, expected %0d",
                     entry.tone, entry.cycle, cycle, latency, EQ_LATENCY));
    if (int'(tone) != entry.tone) begin
      fail($sformatf("eq_tone %0d, expected %0d", tone, entry.tone));
      return;
    end
    symbol = rx_symbols[entry.symbol];

    // echo use and coefficient copies that the symbol may have used
    if (entry.tone >= ECHO_TONES || !symbol.echo_enable) begin
      echo_low = 0;
      echo_high = 0;
    end else if (symbol.echo_resolved >= 0) begin
      echo_low = symbol.echo_resolved;
      echo_high = symbol.echo_resolved;
    end else if (symbol.echo_state == ECHO_EITHER) begin
      echo_low = 0;
      echo_high = 1;
    end else begin
      echo_low = symbol.echo_state;
      echo_high = symbol.echo_state;
    end
    if (symbol.version_resolved >= 0) begin
      version_low = symbol.version_resolved;
      version_high = symbol.version_resolved;
    end else
      version_range(entry.symbol, version_low, version_high);
    if (!feq_known[entry.tone] || (echo_high == 1 && !echo_known[entry.tone])) begin
      fail($sformatf("bench sent tone %0d without loading its coefficients", entry.tone));
      return;
    end
    if (feq_undefined[entry.tone] || (echo_high == 1 && echo_undefined[entry.tone])) begin
      unchecked_tones++;
      return;
    end

    match_count = 0;
    match_echo = -1;
    match_version = -1;
    echo_ambiguous = 0;
    version_ambiguous = 0;
    first_expected = expected_word(entry, version_low, echo_low[0]);
    for (int e = echo_low; e <= echo_high; e++)
      for (int v = version_low; v <= version_high; v++)
        if (expected_word(entry, v, e[0]) == data) begin
          if (match_count > 0 && match_echo != e)
            echo_ambiguous = 1;
          if (match_count > 0 && match_version != v)
            version_ambiguous = 1;
          match_count++;
          match_echo = e;
          match_version = v;
        end
    if (match_count == 0) begin
      fail($sformatf("receive symbol %0d tone %0d: eq_data 0x%08h, expected 0x%08h%s%s", entry.symbol, entry.tone,
                     data, first_expected,
                     choose(echo_high != echo_low, " or the other echo choice", ""),
                     choose(version_high != version_low, $sformatf(" or coefficient copies %0d to %0d", version_low, version_high), "")));
      return;
    end

    if (match_echo == 1 && !echo_ambiguous)
      echo_tones_checked++;

    // the first tone that tells the cases apart fixes them for the whole symbol
    if (echo_high != echo_low && !echo_ambiguous)
      rx_symbols[entry.symbol].echo_resolved = match_echo;
    if (version_high != version_low && !version_ambiguous) begin
      rx_symbols[entry.symbol].version_resolved = match_version;
      if (match_version < newest_resolved_version)
        fail($sformatf("receive symbol %0d uses coefficients older than an earlier symbol's", entry.symbol));
      else
        newest_resolved_version = match_version;
      for (int r = entry.symbol + 1; r < rx_symbols.size(); r++)
        if (rx_symbols[r].version_low < match_version)
          rx_symbols[r].version_low = match_version;
    end
  endfunction

  function automatic int symbol_version(int r);
    int low;
    int high;
    if (r < 0 || r >= rx_symbols.size())
      return -1;
    if (rx_symbols[r].version_resolved >= 0)
      return rx_symbols[r].version_resolved;
    version_range(r, low, high);
    return (low == high) ? low : -1;
  endfunction

  // transmit tones
  function automatic void accept_map(logic [31:0] data, logic last);
    tx_symbol_t symbol;
    int s;
    int r;
    realtime end_time;
    realtime now;
    now = $realtime;
    if (map_tone == 0) begin
      symbol.first_time = now;
      symbol.tone511_time = 0;
      symbol.last_time = 0;
      symbol.has511 = 0;
      symbol.done = 0;
      symbol.tones = 0;
      s = tx_symbols.size();
      tx_symbols.push_back(symbol);
      r = -1;
      for (int i = rx_symbols.size() - 1; i >= rx_restart_index && r < 0; i--)
        if (rx_symbols[i].paired == s - 2)
          r = i;
      // a bank is held only from its paired receive symbol's first bin to its end
      if (s >= tx_base + 2 && r >= 0) begin
        end_time = symbol_end_time(r);
        if (end_time > now + core_cycles(REFERENCE_MARGIN_CYCLES))
          note_error(REF_OVERWRITTEN, now, 1);
        else if (end_time > now - core_cycles(REFERENCE_MARGIN_CYCLES))
          note_error(REF_OVERWRITTEN, now, 0);
      end
    end
    s = tx_symbols.size() - 1;
    if (map_tone < 512) begin
      tx_words[s * 512 + map_tone] = data;
      tx_symbols[s].tones = map_tone + 1;
    end
    if (map_tone == 511) begin
      tx_symbols[s].has511 = 1;
      tx_symbols[s].tone511_time = now;
    end
    if (last) begin
      tx_symbols[s].done = 1;
      tx_symbols[s].last_time = now;
      map_tone = 0;
      map_last_time = now;
    end else
      map_tone++;
  endfunction

  // map_ready against the banks held by receive symbols in progress
  bit map_ready_check = 0;
  bit map_check_held = 0;
  realtime streams_free_time = 0;
  int map_ready_violations = 0;

  function automatic void check_map_ready();
    int next_symbol;
    int bank;
    bit held;
    bit unclear;
    realtime slack;
    realtime now;
    // after a mode change the interface leaves the symbol in progress without a number, so the
    // check waits for a numbered symbol and a receive symbol paired by its tag
    if (map_check_held && map_tone == 0 && tx_symbols.size() > tx_base && rx_symbols.size() > rx_restart_index + 1)
      map_check_held = 0;
    if (!map_ready_check || map_check_held || map_tone >= 512 || !sampled_core_rst_n)
      return;
    now = $realtime;
    slack = core_cycles(MAP_READY_SLACK_CYCLES);
    if (map_last_time > now - slack || streams_free_time > now - core_cycles(SETTLE_CYCLES))
      return;
    next_symbol = (map_tone == 0) ? tx_symbols.size() : tx_symbols.size() - 1;
    bank = next_symbol % 2;
    held = 0;
    unclear = 0;
    for (int r = 0; r < rx_symbols.size(); r++) begin
      if (rx_symbols[r].ended && rx_symbols[r].end_time < now - slack)
        continue;
      if (rx_symbols[r].paired < 0) begin
        unclear = 1;
        continue;
      end
      if (rx_symbols[r].paired % 2 != bank)
        continue;
      if (!rx_symbols[r].ended && rx_symbols[r].first_time < now - slack)
        held = 1;
      else
        unclear = 1;
    end
    if (held && sampled_map_ready) begin
      map_ready_violations++;
      if (map_ready_violations <= 5)
        fail($sformatf("map_ready high while bank %0d is held by a receive symbol in progress", bank));
    end else if (!held && !unclear && !sampled_map_ready) begin
      map_ready_violations++;
      if (map_ready_violations <= 5)
        fail($sformatf("map_ready low with bank %0d free", bank));
    end
  endfunction

  // receive stream: the framer gives every rxs sample its delay, index and tag and the number of
  // converter samples it consumed; the data is checked once the converter sample is known, and a
  // skip is accepted only inside a permit window
  bit rx_check = 0;
  bit frame_check = 0;
  bit rx_locked = 0;
  bit rx_history_clear = 1;
  realtime rx_permit_until = 0;
  int rx_next = 0;
  int rx_history [MAX_TAPS];
  int rx_pending_data [$];
  int rx_pending_mu [$];
  int rx_pending_consumed [$];
  int rx_lock_index = -1;
  realtime rx_lock_time = 0;
  int rx_outputs = 0;
  int rx_checked = 0;
  int latest_mu = 0;
  int frame_failures = 0;
  bit framer_restart_pending = 0;
  realtime framer_restart_after = 0;
  receive_framer framer = new(0);
  framed_sample_t last_framed;

  function automatic void shift_in(inout int history [MAX_TAPS], input int value);
    for (int k = MAX_TAPS - 1; k > 0; k--)
      history[k] = history[k - 1];
    history[0] = value;
  endfunction

  function automatic void rx_permit(realtime deadline);
    if (deadline > rx_permit_until)
      rx_permit_until = deadline;
  endfunction

  // the last outputs taken in lock, so that a skip found late (mu near 0 hides the newest
  // samples) can be placed inside them
  int rx_zero_restarts = 0;
  int tx_zero_restarts = 0;
  bit tx_startup = 1;
  int tx_held_value = 0;
  int rx_recent_data [$];
  int rx_recent_mu [$];
  int rx_recent_consumed [$];
  int rx_recent_next [$];
  int rx_recent_history [$];

  // history after output i consumed its converter samples from index next on
  function automatic bit rx_follows(inout int history [MAX_TAPS], inout int next, input int i);
    for (int c = 0; c < rx_pending_consumed[i]; c++) begin
      shift_in(history, adc_value(stimulus_seed, next));
      next++;
    end
    return farrow_output(history, rx_pending_mu[i]) == rx_pending_data[i];
  endfunction

  // pending outputs: the first split of them continue from rx_next, the rest from converter
  // sample j on, with the kept history or, without a core reset only as a failure, a zero one
  function automatic void rx_search();
    int base [MAX_TAPS];
    int trial [MAX_TAPS];
    int after [MAX_TAPS];
    int count;
    int next;
    int trial_next;
    bit good;
    count = rx_pending_data.size();
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (attempt == 1 && (rx_history_clear || count < 6))
        break;
      if (rx_history_clear) begin
        for (int k = 0; k < MAX_TAPS; k++)
          base[k] = 0;
      end else
        base = rx_history;
      for (int split = 0; split + 3 <= count; split++) begin
        trial = base;
        trial_next = rx_next;
        good = 1;
        for (int i = 0; i < split && good; i++)
          good = rx_follows(trial, trial_next, i);
        if (!good)
          break;
        for (int j = trial_next; j + count - split <= u_converter.presented; j++) begin
          if (attempt == 1) begin
            for (int k = 0; k < MAX_TAPS; k++)
              after[k] = 0;
          end else
            after = trial;
          next = j;
          good = 1;
          for (int i = split; i < count && good; i++) begin
            if (i == split && rx_pending_consumed[i] == 0)
              good = 0;
            else
              good = rx_follows(after, next, i);
          end
          if (good) begin
            if (attempt == 1) begin
              rx_zero_restarts++;
              if (rx_zero_restarts == 1)
                fail($sformatf("receive resampler restarted from a zero history at converter sample %0d without a core reset", j));
            end
            rx_history = after;
            rx_lock_index = j;
            rx_lock_time = $realtime;
            rx_next = next;
            rx_history_clear = 0;
            rx_locked = 1;
            rx_pending_data.delete();
            rx_pending_mu.delete();
            rx_pending_consumed.delete();
            return;
          end
        end
      end
    end
    if (count >= 12) begin
      fail("rxs_data matches no run of converter samples through the Farrow interpolator");
      rx_check = 0;
    end
  endfunction

  // framing of each rxs sample against the framer
  function automatic void check_framing(framed_sample_t sample, logic first, logic [2:0] tag);
    if (!frame_check)
      return;
    if (bench_fault == "framing")
      sample.tag++;
    if (first !== sample.first || tag !== 3'(sample.tag)) begin
      frame_failures++;
      if (frame_failures <= 5)
        fail($sformatf("rxs_first %0b rxs_tag %0d, expected %0b and %0d (framed symbol %0d, index %0d)", first, tag,
                       sample.first, sample.tag, sample.symbol, sample.index));
    end
  endfunction

  function automatic void accept_rxs(logic [15:0] data, logic first, logic [2:0] tag);
    framed_sample_t sample;
    int trial [MAX_TAPS];
    int next;
    int expected;
    rx_outputs++;
    if (framer_restart_pending && $realtime > framer_restart_after) begin
      framer_restart_pending = 0;
      framer.restart(neighbour_adsl);
    end
    sample = framer.next_output();
    last_framed = sample;
    latest_mu = int'(framer.phase >> 16);
    note_framed(sample);
    check_framing(sample, first, tag);
    if (!rx_check)
      return;
    if (rx_locked) begin
      trial = rx_history;
      next = rx_next;
      for (int c = 0; c < sample.consumed; c++) begin
        shift_in(trial, adc_value(stimulus_seed, next));
        next++;
      end
      expected = farrow_output(trial, sample.mu);
      if (expected == int'($signed(data))) begin
        rx_recent_data.push_back(int'($signed(data)));
        rx_recent_mu.push_back(sample.mu);
        rx_recent_consumed.push_back(sample.consumed);
        rx_recent_next.push_back(rx_next);
        for (int k = 0; k < MAX_TAPS; k++)
          rx_recent_history.push_back(rx_history[k]);
        if (rx_recent_data.size() > MAX_TAPS) begin
          void'(rx_recent_data.pop_front());
          void'(rx_recent_mu.pop_front());
          void'(rx_recent_consumed.pop_front());
          void'(rx_recent_next.pop_front());
          for (int k = 0; k < MAX_TAPS; k++)
            void'(rx_recent_history.pop_front());
        end
        rx_history = trial;
        rx_next = next;
        rx_checked++;
        return;
      end
      if ($realtime > rx_permit_until) begin
        fail($sformatf("rxs_data %0d, expected %0d (converter sample %0d, mu %0d, framed symbol %0d index %0d)",
                       $signed(data), expected, next - 1, sample.mu, sample.symbol, sample.index));
      end
      rx_locked = 0;
      rx_pending_data.delete();
      rx_pending_mu.delete();
      rx_pending_consumed.delete();
      if (rx_recent_data.size() > 0) begin
        for (int k = 0; k < MAX_TAPS; k++)
          rx_history[k] = rx_recent_history[k];
        rx_next = rx_recent_next[0];
        rx_pending_data = rx_recent_data;
        rx_pending_mu = rx_recent_mu;
        rx_pending_consumed = rx_recent_consumed;
      end
    end
    rx_recent_data.delete();
    rx_recent_mu.delete();
    rx_recent_consumed.delete();
    rx_recent_next.delete();
    rx_recent_history.delete();
    rx_pending_data.push_back(int'($signed(data)));
    rx_pending_mu.push_back(sample.mu);
    rx_pending_consumed.push_back(sample.consumed);
    if (rx_pending_data.size() >= 3)
      rx_search();
  endfunction

  // transmit resampler: dac_data at each strobed edge is the Farrow output of the next IFFT
  // sample, with holds and skips accepted only inside a permit window
  bit tx_check = 0;
  bit tx_locked = 0;
  realtime tx_permit_until = 0;
  realtime tx_hold_until = 0;
  int tx_history [MAX_TAPS];
  int tx_expected [$];
  int tx_inputs [$];
  int tx_mus [$];
  int tx_scratch [$];
  int tx_next = 0;
  int tx_last_dac = 0;
  int tx_pending [$];
  int tx_checked = 0;
  int tx_holds = 0;
  int ifft_index = 0;
  int ifft_accepted = 0;
  int tx_clips_low = 0;
  int tx_clips_high = 0;

  function automatic void tx_permit(realtime deadline);
    if (deadline > tx_permit_until)
      tx_permit_until = deadline;
    if (deadline > tx_hold_until)
      tx_hold_until = deadline;
  endfunction

  function automatic void accept_ifft(logic [15:0] data);
    longint total;
    shift_in(tx_history, int'($signed(data)));
    total = farrow_sum(tx_history, mu_transmit(latest_mu));
    tx_clips_low += (total < -32768);
    tx_clips_high += (total > 32767);
    tx_expected.push_back(farrow_output(tx_history, mu_transmit(latest_mu)));
    tx_inputs.push_back(int'($signed(data)));
    tx_mus.push_back(mu_transmit(latest_mu));
    ifft_accepted++;
  endfunction

  // pending dac values from position first against expected outputs from index start, with
  // repeats collapsed on both sides since a hold repeats a value; returns the index after the run
  function automatic int tx_run_end(bit scratch, int start, int first);
    int i;
    int value;
    int previous;
    bit have_previous;
    i = start;
    have_previous = 0;
    previous = 0;
    for (int q = first; q < tx_pending.size(); q++) begin
      forever begin
        if (i >= (scratch ? tx_scratch.size() : tx_expected.size()))
          return -1;
        value = scratch ? tx_scratch[i] : tx_expected[i];
        if (!have_previous || value != previous)
          break;
        i++;
      end
      if (value != tx_pending[q])
        return -1;
      previous = value;
      have_previous = 1;
      i++;
    end
    return i;
  endfunction

  // leading pending values that may come before the run: the dac reset value and the value
  // held before the restart, or anything while the stream first starts after a core reset
  function automatic int tx_droppable();
    int count;
    count = 0;
    while (count < tx_pending.size() && (tx_startup || tx_pending[count] == 0 || tx_pending[count] == tx_held_value))
      count++;
    return count;
  endfunction

  function automatic bit tx_search();
    int last;
    int droppable;
    int history [MAX_TAPS];
    droppable = tx_droppable();
    for (int first = 0; first <= droppable && first + 4 <= tx_pending.size(); first++)
      for (int j = tx_next; j < tx_expected.size(); j++) begin
        last = tx_run_end(0, j, first);
        if (last >= 0) begin
          tx_next = last;
          tx_locked = 1;
          tx_startup = 0;
          tx_pending.delete();
          return 1;
        end
      end

    // a restart from zero history at IFFT sample restart
    if (tx_pending.size() < 6)
      return 0;
    for (int restart = (tx_next > 16 ? tx_next - 16 : 0); restart < tx_expected.size(); restart++) begin
      for (int k = 0; k < MAX_TAPS; k++)
        history[k] = 0;
      tx_scratch.delete();
      for (int i = 0; i < tx_expected.size(); i++) begin
        if (i >= restart)
          shift_in(history, tx_inputs[i]);
        tx_scratch.push_back((i >= restart) ? farrow_output(history, tx_mus[i]) : tx_expected[i]);
      end
      for (int first = 0; first <= droppable && first + 4 <= tx_pending.size(); first++)
        for (int j = restart; j < restart + 24 && j < tx_expected.size(); j++) begin
          last = tx_run_end(1, j, first);
          if (last >= 0) begin
            tx_zero_restarts++;
            if (tx_zero_restarts == 1)
              fail($sformatf("transmit resampler restarted from a zero history at IFFT sample %0d without a core reset",
                             restart));
            tx_expected = tx_scratch;
            tx_history = history;
              tx_next = last;
            tx_locked = 1;
            tx_pending.delete();
            return 1;
          end
        end
    end
    return 0;
  endfunction

  function automatic void take_dac_value(int value);
    if (!tx_check)
      return;
    if (tx_locked) begin
      if (tx_next < tx_expected.size() && value == tx_expected[tx_next]) begin
        tx_next++;
        tx_last_dac = value;
        tx_checked++;
        return;
      end
      if (value == tx_last_dac && $realtime <= tx_hold_until) begin
        tx_holds++;
        return;
      end
      if ($realtime > tx_permit_until) begin
        if (tx_next < tx_expected.size())
          fail($sformatf("dac_data %0d, expected %0d (IFFT sample %0d)", value, tx_expected[tx_next], tx_next));
        else
          fail($sformatf("dac_data %0d before IFFT sample %0d was taken", value, tx_next));
      end
      tx_locked = 0;
      tx_held_value = tx_last_dac;
      tx_pending.delete();
    end
    if (tx_pending.size() > 0 && value == tx_last_dac)
      return;
    tx_last_dac = value;
    tx_pending.push_back(value);
    if (tx_pending.size() < 4)
      return;
    if (tx_search())
      return;
    if (tx_pending.size() >= 12) begin
      fail("dac_data matches no run of transmit Farrow outputs");
      tx_check = 0;
    end
  endfunction

  // stream drivers
  // a bin's tag is the framed symbol's for the FFT model, else given when it is first presented
  typedef struct {
    int tone;
    logic [31:0] y;
    realtime not_before;
    int tag;
    longint framed;
    int spacing;
  } bin_t;

  typedef struct {
    logic [31:0] data;
    bit last;
    realtime not_before;
  } map_entry_t;

  bin_t bin_queue [$];
  map_entry_t map_queue [$];
  bit fft_auto = 0;
  int fft_auto_first = 0;
  int fft_auto_last = 2047;
  int fft_auto_next = 0;
  int fft_auto_count = 0;
  int fft_gap_percent = 0;
  bit map_auto = 0;
  int map_auto_tones = 512;
  int map_auto_count = 0;
  int map_auto_tone = 0;
  int map_gap_percent = 0;
  int eq_ready_percent = 100;
  int eq_ready_hold = 0;
  int rxs_ready_percent = 100;
  bit rxs_enable = 0;
  bit ifft_enable = 0;
  int ifft_gap_percent = 0;
  bit ifft_full_scale = 0;
  int unsigned drive_count = 0;
  bit streams_low_check = 0;
  int streams_low_violations = 0;
  int core_reset_edges = 0;
  bit afe_low_check = 0;
  bit afe_pull_check = 0;
  int afe_low_violations = 0;
  bit inside_symbol_check = 0;
  int inside_symbol_violations = 0;
  bit throughput_window = 0;
  int throughput_cycles = 0;
  int throughput_bins = 0;
  int fft_ready_low_cycles = 0;
  int drive_tag = 0;
  int drive_previous_tone = 4096;
  bit drive_restart = 1;
  longint unsigned last_present_cycle = 0;

  // FFT model: the bins of each framed symbol, from the framing seen on rxs, after a latency
  typedef struct {
    longint symbol;
    int tag;
    realtime ready;
    int spacing;
  } fft_symbol_t;

  bit fft_model = 0;
  bit fft_hold = 0;
  longint fft_model_last = -1;
  int fft_model_latency = 200;
  int fft_model_spacing = 1;
  int fft_model_tones [$];
  fft_symbol_t fft_model_symbols [$];
  int fft_model_sent = 0;

  function automatic logic [31:0] model_bin(longint symbol, int tone);
    return random_word(stimulus_seed ^ 32'h0000_0ff7, int'(symbol) * 4096 + tone, 30000);
  endfunction

  function automatic void note_framed(framed_sample_t sample);
    fft_symbol_t record;
    queue_entries();
    if (fft_model && sample.last && (fft_model_last < 0 || sample.symbol <= fft_model_last)) begin
      record.symbol = sample.symbol;
      record.tag = sample.tag;
      record.ready = $realtime + core_cycles(symbol_latency(sample.symbol));
      record.spacing = (sample.symbol == slow_framed) ? 4 : fft_model_spacing;
      fft_model_symbols.push_back(record);
    end

  endfunction

  function automatic void push_model_symbol(fft_symbol_t record);
    bin_t bin;
    for (int i = 0; i < fft_model_tones.size(); i++) begin
      bin.tone = fft_model_tones[i];
      bin.y = model_bin(record.symbol, bin.tone);
      bin.not_before = 0;
      bin.tag = record.tag;
      bin.framed = record.symbol;
      bin.spacing = record.spacing;
      bin_queue.push_back(bin);
    end
    fft_model_sent++;
  endfunction

  function automatic bit chance(int percent, int unsigned salt);
    if (percent <= 0)
      return 0;
    if (percent >= 100)
      return 1;
    drive_count++;
    return random_in(stimulus_key(salt, drive_count), 0, 99) < percent;
  endfunction

  function automatic void refill_queues();
    bin_t bin;
    map_entry_t word;
    if (fft_model && fft_model_symbols.size() > 0 && $realtime >= fft_model_symbols[0].ready
        && bin_queue.size() < 8) begin
      push_model_symbol(fft_model_symbols[0]);
      void'(fft_model_symbols.pop_front());
    end
    if (fft_auto && bin_queue.size() < 4) begin
      bin.tone = fft_auto_next;
      bin.y = random_word(stimulus_seed ^ 32'h0000_0f70, fft_auto_count, 30000);
      bin.not_before = 0;
      bin.tag = -1;
      bin.framed = -1;
      bin.spacing = 0;
      bin_queue.push_back(bin);
      fft_auto_count++;
      fft_auto_next = (fft_auto_next >= fft_auto_last) ? fft_auto_first : fft_auto_next + 1;
    end
    if (map_auto && map_queue.size() < 4) begin
      word.data = random_word(stimulus_seed ^ 32'h0000_0a70, map_auto_count, 30000);
      word.last = (map_auto_tone == map_auto_tones - 1);
      word.not_before = 0;
      map_queue.push_back(word);
      map_auto_count++;
      map_auto_tone = word.last ? 0 : map_auto_tone + 1;
    end
  endfunction

  function automatic void process_edge();
    bin_t bin;
    map_entry_t word;
    int dac_value;

    // transfers at this edge; none while the core is in reset
    if (sampled_core_rst_n) begin
      if (sampled_fft_valid && sampled_fft_ready) begin
        bin = bin_queue.pop_front();
        accept_bin(bin.tone, bin.y, bin.tag, bin.framed);
      end
      if (sampled_eq_valid && sampled_eq_ready)
        check_output(sampled_eq_tone, sampled_eq_data);
      if (sampled_map_valid && sampled_map_ready) begin
        word = map_queue.pop_front();
        accept_map(word.data, word.last);
      end
      if (sampled_ifft_valid && sampled_ifft_ready)
        accept_ifft(ifft_data);
      if (sampled_rxs_valid && sampled_rxs_ready)
        accept_rxs(sampled_rxs_data, sampled_rxs_first, sampled_rxs_tag);
    end
    while (u_converter.dac_values.size() > 0) begin
      dac_value = u_converter.dac_values.pop_front();
      take_dac_value(dac_value);
    end

    // throughput while fft_valid and eq_ready are both high
    if (throughput_window && sampled_fft_valid && sampled_eq_ready) begin
      throughput_cycles++;
      if (sampled_fft_ready)
        throughput_bins++;
    end
    if (sampled_fft_valid && !sampled_fft_ready && sampled_core_rst_n)
      fft_ready_low_cycles++;
    if (sampled_fft_valid && !sampled_fft_ready && sampled_core_rst_n && tone_path_between && pass_queue.size() > 0)
      gap_cycles++;
    if (!sampled_eq_ready)
      eq_low_cycle = cycle;

    // outputs held low in reset and across a mode change
    if ((!sampled_core_rst_n && core_reset_edges > 0) || streams_low_check || release_low_check) begin
      if (sampled_fft_ready || sampled_rxs_valid || sampled_map_ready || sampled_ifft_ready || sampled_eq_valid) begin
        streams_low_violations++;
        if (streams_low_violations <= 5)
          fail($sformatf("stream outputs not low during the %s: fft_ready %0b rxs_valid %0b map_ready %0b ifft_ready %0b eq_valid %0b",
                         choose(streams_low_check, "mode change", "core reset"), sampled_fft_ready,
                         sampled_rxs_valid, sampled_map_ready, sampled_ifft_ready, sampled_eq_valid));
      end
    end
    core_reset_edges = sampled_core_rst_n ? 0 : core_reset_edges + 1;
    if ((afe_low_check && (sampled_rxs_valid || sampled_ifft_ready)) || (afe_pull_check && sampled_ifft_ready)) begin
      afe_low_violations++;
      if (afe_low_violations <= 5)
        fail($sformatf("rxs_valid %0b ifft_ready %0b during the sample reset", sampled_rxs_valid, sampled_ifft_ready));
    end

    // no stall inside a symbol while eq_ready stays high
    if (inside_symbol_check && sampled_core_rst_n && rx_symbols.size() > 0 && previous_tone >= 0 && cycle > eq_low_cycle + 20
        && !rx_symbols[rx_symbols.size() - 1].ended && sampled_fft_valid && !sampled_fft_ready) begin
      inside_symbol_violations++;
      if (inside_symbol_violations <= 5)
        fail($sformatf("fft_ready low inside receive symbol %0d after tone %0d", rx_symbols.size() - 1, previous_tone));
    end
    check_map_ready();
  endfunction

  function automatic void drive_neighbours();
    refill_queues();

    // received bins: valid and data stay until taken
    if (!(fft_valid && !(sampled_fft_valid && sampled_fft_ready && sampled_core_rst_n))) begin
      fft_valid = 0;
      if (bin_queue.size() > 0 && $realtime >= bin_queue[0].not_before && !chance(fft_gap_percent, 32'h0000_f0f0)
          && cycle >= last_present_cycle + longint'(bin_queue[0].spacing) && !(fft_hold && bin_queue[0].framed >= 0)) begin
        if (bin_queue[0].tag < 0) begin
          if (drive_restart)
            drive_tag = 0;
          else if (bin_queue[0].tone <= drive_previous_tone)
            drive_tag = (drive_tag + 1) % 8;
          bin_queue[0].tag = drive_tag;
        end
        drive_restart = 0;
        drive_tag = bin_queue[0].tag;
        drive_previous_tone = bin_queue[0].tone;
        last_present_cycle = cycle;
        fft_valid = 1;
        fft_tone = 11'(bin_queue[0].tone);
        fft_re = bin_queue[0].y[31:16];
        fft_im = bin_queue[0].y[15:0];
        fft_tag = 3'(bin_queue[0].tag);
      end
    end

    // transmit tones
    if (!(map_valid && !(sampled_map_valid && sampled_map_ready && sampled_core_rst_n))) begin
      map_valid = 0;
      if (map_queue.size() > 0 && $realtime >= map_queue[0].not_before && !chance(map_gap_percent, 32'h0000_a0a0)) begin
        map_valid = 1;
        map_data = map_queue[0].data;
        map_last = map_queue[0].last;
      end
    end

    // IFFT samples
    if (sampled_ifft_valid && sampled_ifft_ready && sampled_core_rst_n)
      ifft_index++;
    if (!(ifft_valid && !(sampled_ifft_valid && sampled_ifft_ready && sampled_core_rst_n))) begin
      ifft_valid = ifft_enable && !chance(ifft_gap_percent, 32'h0000_1ff7);
      ifft_data = 16'(ifft_value(stimulus_seed, ifft_index));
      if (ifft_full_scale)
        ifft_data = ifft_data[15] ? 16'h8000 : 16'h7FFF;
    end

    // ready inputs
    if (eq_ready_hold > 0) begin
      eq_ready = 0;
      eq_ready_hold--;
    end else
      eq_ready = chance(eq_ready_percent, 32'h0000_e0e0);
    rxs_ready = rxs_enable && chance(rxs_ready_percent, 32'h0000_5e5e);
  endfunction

  // clocks: clk_v from +period_ns, clk_a at twice its period, aclk at half the core clock, all
  // rising together; afe_clk free running at an unrelated phase
  function automatic bit neighbour_fall(longint unsigned k);
    return neighbour_adsl ? (k % 4 == 2) : (k % 2 == 1);
  endfunction

  function automatic bit neighbour_rise(longint unsigned k);
    return neighbour_adsl ? (k % 4 == 0) : (k % 2 == 0);
  endfunction

  initial begin : core_clocks
    realtime next_time;
    wait (clocks_running);
    tick = core_period / 2.0;
    forever begin
      tick_count++;
      next_time = tick_count * tick;
      #(next_time - $realtime);
      if (tick_count % 8 == 0)
        aclk_slow = aclk_slow_request;
      if (neighbour_fall(tick_count))
        sample_neighbours();
      clk_v = (tick_count % 2 == 0) && !clk_v_stopped;
      if (tick_count % 4 == 0)
        clk_a = 1;
      else if (tick_count % 4 == 2)
        clk_a = 0;
      if (aclk_slow) begin
        if (tick_count % 8 == 0)
          aclk = 1;
        else if (tick_count % 8 == 4)
          aclk = 0;
      end else begin
        if (tick_count % 4 == 0)
          aclk = 1;
        else if (tick_count % 4 == 2)
          aclk = 0;
      end
      if (neighbour_rise(tick_count)) begin
        cycle++;
        process_edge();

        // the neighbours and aclk follow mode_ack at an edge common to both core clocks
        if (tick_count % 4 == 0 && neighbour_adsl != sampled_mode_ack && follow_mode_ack) begin
          neighbour_adsl = sampled_mode_ack;
          aclk_slow_request = sampled_mode_ack;
        end
        #(DRIVE_DELAY);
        drive_neighbours();
        ->cycle_event;
      end
    end
  end

  initial begin : sample_clock
    longint unsigned count;
    realtime next_time;
    wait (clocks_running);
    count = 0;
    forever begin
      next_time = afe_offset + count * (AFE_PERIOD / 2.0);
      #(next_time - $realtime);
      afe_clk = ~afe_clk;
      count++;
    end
  end

  // mode_ack is low in core reset and follows mode_adsl within 12 cycles of the release, with
  // the stream outputs low until it does
  bit release_low_check = 0;

  initial begin : mode_ack_after_reset
    int waited;
    forever begin
      @(posedge core_rst_n);
      if (mode_ack !== 0)
        fail("mode_ack high during the core reset");
      release_low_check = 1;
      waited = 0;
      while (mode_ack !== mode_adsl && waited < 12) begin
        wait_cycles(1);
        waited++;
      end
      if (mode_ack !== mode_adsl)
        fail($sformatf("mode_ack %0b 12 cycles after the core reset with mode_adsl %0b", mode_ack, mode_adsl));
      release_low_check = 0;
    end
  end

  always @(posedge mode_ack or negedge mode_ack)
    mode_ack_change_time = $realtime;

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_event);
  endtask

  task automatic wait_time(realtime duration);
    realtime deadline;
    deadline = $realtime + duration;
    while ($realtime < deadline)
      @(cycle_event);
  endtask

  // register bus: one process per channel calls the master and checks the answer, so that each
  // access in a run is only a request and a wait
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strobe;
    logic [1:0] expected;
    bit errors;
  } bus_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    realtime accept_time;
    realtime response_time;
    bit dropped;
  } bus_result_t;

  bus_request_t write_requests [$];
  bus_request_t read_requests [$];
  string read_labels [$];
  bus_result_t write_results [int];
  bus_result_t read_results [int];
  int writes_issued = 0;
  int writes_done = 0;
  int reads_issued = 0;
  int reads_done = 0;
  event write_answered;
  event read_answered;
  realtime last_accept_time;
  realtime last_response_time;

  function automatic int issue_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     logic [1:0] expected = OKAY);
    bus_request_t request;
    request.address = address;
    request.data = data;
    request.mask = 0;
    request.strobe = strobe;
    request.expected = expected;
    request.errors = 0;
    write_requests.push_back(request);
    writes_issued++;
    return writes_issued - 1;
  endfunction

  // mask selects the bits compared with value; errors checks an ERRORS read against the events
  function automatic int issue_read(logic [15:0] address, logic [1:0] expected = OKAY, logic [31:0] value = 0,
                                    logic [31:0] mask = 0, bit errors = 0, string label = "");
    bus_request_t request;
    request.address = address;
    request.data = value;
    request.mask = mask;
    request.strobe = 0;
    request.expected = expected;
    request.errors = errors;
    read_requests.push_back(request);
    read_labels.push_back(label);
    reads_issued++;
    return reads_issued - 1;
  endfunction

  initial begin : write_server
    bus_request_t request;
    bus_result_t result;
    forever begin
      wait (writes_issued > writes_done);
      request = write_requests.pop_front();
      result.data = request.data;
      u_bus.write(request.address, request.data, request.strobe, result.response, result.accept_time,
                  result.response_time, result.dropped);
      if (result.dropped) begin
        if (request.expected != ANY_RESPONSE)
          fail($sformatf("write to 0x%04h dropped", request.address));
      end else if (result.response != request.expected && request.expected != ANY_RESPONSE)
        fail($sformatf("write of 0x%08h to 0x%04h answered %0d, expected %0d", request.data, request.address,
                       result.response, request.expected));
      write_results[writes_done] = result;
      writes_done++;
      ->write_answered;
    end
  end

  initial begin : read_server
    bus_request_t request;
    bus_result_t result;
    string label;
    forever begin
      wait (reads_issued > reads_done);
      request = read_requests.pop_front();
      label = read_labels.pop_front();
      u_bus.read(request.address, result.data, result.response, result.accept_time, result.response_time,
                 result.dropped);
      if (result.dropped) begin
        if (request.expected != ANY_RESPONSE)
          fail($sformatf("read of 0x%04h dropped", request.address));
      end else if (request.expected == ANY_RESPONSE) begin
        if (result.response != OKAY && result.data != 0)
          fail($sformatf("read of 0x%04h answered %0d with data 0x%08h", request.address, result.response,
                         result.data));
      end else if (result.response != request.expected) begin
        fail($sformatf("read of 0x%04h answered %0d, expected %0d", request.address, result.response,
                       request.expected));
      end else if (result.response != OKAY && result.data != 0) begin
        fail($sformatf("read of 0x%04h answered %0d with data 0x%08h, expected 0", request.address,
                       result.response, result.data));
      end else begin
        if ((result.data & request.mask) != (request.data & request.mask))
          fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", label, request.address,
                         result.data & request.mask, request.data & request.mask));
        if (request.errors)
          check_errors_read(result.data, result.accept_time, result.response_time);
      end
      read_results[reads_done] = result;
      reads_done++;
      ->read_answered;
    end
  end

  // each wait goes through the server's event, because Verilator gives every inlined wait on an
  // expression a trigger of its own, and some 370 of them made the runs three times as slow
  task automatic await_write(int ticket, output bus_result_t result);
    while (writes_done <= ticket)
      @(write_answered);
    result = write_results[ticket];
    write_results.delete(ticket);
    last_accept_time = result.accept_time;
    last_response_time = result.response_time;
  endtask

  task automatic await_read(int ticket, output bus_result_t result);
    while (reads_done <= ticket)
      @(read_answered);
    result = read_results[ticket];
    read_results.delete(ticket);
    last_accept_time = result.accept_time;
    last_response_time = result.response_time;
  endtask

  // the next request starts on this aclk edge
  task automatic align_bus();
    @(posedge aclk);
    #(DRIVE_DELAY);
    u_bus.drive_point = $realtime;
  endtask

  // responses while a register-bus reset is watched: from its assertion until an address is
  // taken after the release
  bit reset_watch = 0;
  bit address_offered = 0;
  int valid_in_reset = 0;
  int valid_after_reset = 0;
  realtime first_stray_time = 0;
  realtime response_rise_time = 0;

  always @(posedge s_axi_bvalid or posedge s_axi_rvalid)
    response_rise_time = $realtime;

  function automatic void count_stray_valid();
    if (reset_watch && (s_axi_bvalid || s_axi_rvalid)) begin
      if (valid_in_reset + valid_after_reset == 0)
        first_stray_time = $realtime;
      if (aresetn)
        valid_after_reset++;
      else
        valid_in_reset++;
    end
  endfunction

  // the handshake is judged at the falling edge, as the master samples it
  always @(posedge aclk or negedge aclk) begin
    count_stray_valid();
    if (!aclk)
      address_offered = aresetn && ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready));
    else if (address_offered)
      reset_watch = 0;
  end

  task automatic bus_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    bus_result_t result;
    await_write(issue_write(address, data, strobe, expected), result);
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    bus_result_t result;
    await_read(issue_read(address, expected), result);
    data = result.data;
  endtask

  task automatic bus_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    bus_result_t result;
    await_read(issue_read(address, OKAY, expected, mask, 0, what), result);
  endtask

  task automatic read_errors(output logic [31:0] value);
    bus_result_t result;
    await_read(issue_read(REG_ERRORS, OKAY, 0, 0, 1), result);
    value = result.data;
  endtask

  task automatic check_errors(string where);
    logic [31:0] value;
    read_errors(value);
    if ((value & ~32'(error_free)) != 0)
      note($sformatf("ERRORS 0x%02h %s", value, where));
  endtask

  // reads ERRORS until the bit shows; the bit is allowed without a modelled event meanwhile
  task automatic wait_error_bit(int bit_index, int reads, string cause);
    logic [31:0] value;
    bit seen;
    seen = 0;
    for (int i = 0; i < reads && !seen; i++) begin
      read_errors(value);
      seen = value[bit_index];
      if (!seen)
        wait_time(sample_periods(4));
    end
    if (!seen)
      fail($sformatf("ERRORS.%s never set after %s", error_name(bit_index), cause));
  endtask

  task automatic write_control(logic [31:0] value);
    bus_write(REG_CONTROL, value);
    control_value = value & 32'h7;
  endtask

  task automatic write_reference(int offset);
    bus_write(REG_REFERENCE, offset);
    reference_offset = offset;
  endtask

  // only with the converter stopped, so that the bench NCO starts where the design's does
  task automatic write_nco(int nominal, logic [31:0] phase);
    bus_write(REG_NCO_NOMINAL, nominal);
    bus_write(REG_NCO_PHASE, phase);
    framer.increment = nominal;
    framer.write_phase(longint'({32'h0, phase}));
    latest_mu = int'(phase[31:16]);
  endtask

  // a coefficient word as software writes it, stored turned by M
  task automatic write_coefficient(bit echo, int tone, logic [31:0] value, logic [3:0] strobe = 4'hF);
    int now_version;
    now_version = current_version();
    bus_write((echo ? ECHO_BASE : FEQ_BASE) + 16'(4 * tone), value, OKAY, strobe);
    if (echo) begin
      echo_versions[now_version][tone] = stored_from_write(1, echo_versions[now_version][tone], value, strobe,
                                                           rotation_count, tone, neighbour_adsl);
      echo_known[tone] = 1;
      if (strobe == 4'hF)
        echo_undefined[tone] = 0;
    end else begin
      feq_store[now_version][tone] = stored_from_write(0, feq_store[now_version][tone], value, strobe,
                                                       rotation_count, tone, neighbour_adsl);
      feq_known[tone] = 1;
      if (strobe == 4'hF)
        feq_undefined[tone] = 0;
    end
  endtask

  function automatic logic [31:0] coefficient_read_value(bit echo, int tone);
    return read_from_stored(echo, echo ? echo_versions[current_version()][tone] : feq_store[current_version()][tone],
                            rotation_count, tone, neighbour_adsl);
  endfunction

  // the bench's words are loaded as they stand, which with M of 0 is what the memory then holds
  task automatic load_feq(int first, int last);
    for (int k = first; k <= last; k++)
      write_coefficient(0, k, feq_store[current_version()][k]);
  endtask

  task automatic load_echo(int first, int last);
    for (int k = first; k <= last; k++)
      write_coefficient(1, k, echo_versions[current_version()][k]);
  endtask

  task automatic fill_random_coefficients(int unsigned stream);
    for (int k = 0; k < FEQ_TONES; k++)
      feq_store[current_version()][k] = random_word(stream, k, 20000);
    for (int k = 0; k < ECHO_TONES; k++)
      echo_versions[current_version()][k] = random_word(stream ^ 32'h0000_ec40, k, 16000);
  endtask

  // STATE back to back until busy reads 0, with the most queued entries seen
  task automatic poll_idle(output realtime idle_time, output int most_queued, input int limit = 3000);
    logic [31:0] state;
    int polls;
    polls = 0;
    most_queued = 0;
    forever begin
      bus_read(REG_STATE, state);
      polls++;
      if (int'(state[3:1]) > most_queued)
        most_queued = int'(state[3:1]);
      if (state[3:1] > QUEUE_DEPTH)
        fail($sformatf("STATE 0x%02h: %0d entries queued, at most %0d", state, state[3:1], QUEUE_DEPTH));
      if (state[3:1] != 0 && !state[0])
        fail($sformatf("STATE 0x%02h: entries queued with busy low", state));
      if (!state[0])
        break;
      if (polls > limit) begin
        fail("STATE.busy stays high");
        break;
      end
    end
    idle_time = last_response_time;
  endtask

  // resets
  task automatic reset_core_model();
    pending.delete();
    rx_symbols.delete();
    previous_tone = -1;
    newest_resolved_version = 0;
    tx_symbols.delete();
    tx_words.delete();
    tx_stale.delete();
    map_tone = 0;
    map_last_time = -1.0e30;
    control_value = 32'h4;
    reference_offset = 1;
    latest_mu = 0;
    framer = new(neighbour_adsl);
    framer_restart_pending = 0;
    frame_check = 1;
    last_framed.symbol = -1;
    last_framed.index = 0;
    controller_on = 0;
    step_codes.delete();
    deferred_codes.delete();
    pass_queue.delete();
    rotation_count = 0;
    tone_path_between = 1;
    gap_cycles = 0;
    rx_restart_index = 0;
    tx_base = 0;
    drive_restart = 1;
    fft_model_symbols.delete();
    if (fft_valid && bin_queue.size() > 0 && bin_queue[0].framed < 0) begin
      bin_queue[0].tag = 0;
      fft_tag = 0;
      drive_restart = 0;
      drive_tag = 0;
    end
    clear_error_model();
    for (int k = 0; k < MAX_TAPS; k++)
      tx_history[k] = 0;
    rx_locked = 0;
    rx_history_clear = 1;
    rx_pending_data.delete();
    rx_pending_mu.delete();
    rx_pending_consumed.delete();
    rx_recent_data.delete();
    rx_recent_mu.delete();
    rx_recent_consumed.delete();
    rx_recent_next.delete();
    rx_recent_history.delete();
    tx_locked = 0;
    tx_startup = 1;
    tx_pending.delete();
    map_queue.delete();
    map_auto_tone = 0;
    map_valid = 0;
    reset_versions();
  endtask

  task automatic power_on(bit adsl);
    mode_adsl = adsl;
    neighbour_adsl = adsl;
    aclk_slow = adsl;
    aclk_slow_request = adsl;
    u_converter.adsl_pattern = adsl;
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    clocks_running = 1;
    reset_core_model();
    wait_cycles(24);
    #(3.3);
    core_rst_n = 1;
    wait_cycles(12);
    #(5.1);
    aresetn = 1;
    wait_cycles(8);
    streams_free_time = $realtime;

    // PLL output A may stop once mode_ack has risen; runs that stay in ADSL2+ stop it
    if (adsl && !mode_changes) begin
      wait_cycles(1);
      clk_v_stopped = 1;
    end
  endtask

  int afe_release_index = 0;
  bit mode_changes = 0;

  // A sample reset stops the sample clock as it asserts, so dac_strobe announces no sample edge
  // in an afe_clk cycle that starts after afe_rst_n fell. Resets that begin in test mode or
  // before the converter first ran are left out.
  realtime afe_fall_time = -1.0;
  int strobe_in_reset = 0;
  int strobe_resets_checked = 0;

  always @(negedge afe_rst_n)
    afe_fall_time = test_mode ? -1.0 : $realtime;

  always @(posedge afe_clk) begin
    if (!afe_rst_n && !test_mode && afe_fall_time >= 0 && $realtime > afe_fall_time) begin
      #(1.0);
      if (!afe_rst_n && !test_mode) begin
        if (dac_strobe !== (bench_fault == "strobe_in_reset")) begin
          strobe_in_reset++;
          if (strobe_in_reset <= 5)
            fail($sformatf("dac_strobe %b in an afe_clk cycle that starts %0.1f ns after afe_rst_n fell", dac_strobe,
                           $realtime - 1.0 - afe_fall_time));
        end
        if ($realtime - 1.0 - afe_fall_time < AFE_PERIOD / 2.0)
          strobe_resets_checked++;
      end
    end
  end

  task automatic release_converter();
    #(7.7);
    afe_rst_n = 1;
    afe_release_index = u_converter.presented;
    rx_permit($realtime + sample_periods(RESYNC_SAMPLES));
    tx_permit($realtime + sample_periods(RESYNC_SAMPLES));
  endtask

  // sample-domain reset alone, in the middle of traffic
  task automatic sample_reset(int afe_cycles, real extra_ns, int first_sample_limit, bit low_phase = 0);
    logic [31:0] state;
    realtime released;
    u_converter.check_pattern = 0;
    if (low_phase)
      @(negedge afe_clk);
    #(extra_ns);
    afe_rst_n = 0;
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    // the IFFT pull stops at once; receive samples in flight leave within 12 cycles
    wait_cycles(2);
    afe_pull_check = 1;
    wait_cycles(10);
    afe_low_check = 1;
    wait_time(afe_cycles * AFE_PERIOD);
    bus_read(REG_STATE, state);
    if (state[5])
      fail("STATE.rx_started high during the sample reset");
    wait_cycles(2);
    #(3.9);
    afe_low_check = 0;
    afe_pull_check = 0;
    afe_rst_n = 1;
    released = $realtime;
    afe_release_index = u_converter.presented;
    rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
    tx_permit_until = rx_permit_until;
    tx_hold_until = rx_permit_until;
    wait_time(sample_periods(RESYNC_SAMPLES) + core_cycles(4));
    if (rx_check) begin
      if (!rx_locked || rx_lock_time < released)
        fail("receive stream did not restart after the sample reset");
      else if (rx_lock_index - afe_release_index > first_sample_limit)
        fail($sformatf("first sample after the sample reset is converter sample %0d, %0d after the release (at most %0d)",
                       rx_lock_index, rx_lock_index - afe_release_index, first_sample_limit));
    end
    if (tx_check && !tx_locked)
      fail("dac_data did not follow the transmit stream again after the sample reset");
    u_converter.check_pattern = 1;
  endtask

  // the register map at reset values
  task automatic check_reset_values(bit adsl, bit converter_stopped);
    logic [31:0] value;
    bus_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    bus_expect(REG_CONTROL, 32'h4, 32'hFFFF_FFFF, "CONTROL");
    read_errors(value);
    bus_expect(REG_STATE, {27'h0, adsl, 4'h0}, converter_stopped ? 32'hFFFF_FFFF : 32'hFFFF_FF9F, "STATE");
    bus_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    bus_expect(REG_SLIP, 0, 32'hFFFF_FFFF, "SLIP");
    bus_expect(REG_PILOT, 0, 32'hFFFF_FFFF, "PILOT");
    bus_expect(REG_LOOP_GAIN, 0, 32'hFFFF_FFFF, "LOOP_GAIN");
    bus_expect(REG_NCO_NOMINAL, 0, 32'hFFFF_FFFF, "NCO_NOMINAL");
    bus_expect(REG_NCO_INCREMENT, 0, 32'hFFFF_FFFF, "NCO_INCREMENT");
    bus_expect(REG_NCO_PHASE, 0, 32'hFFFF_FFFF, "NCO_PHASE");
    bus_expect(REG_LOOP_INTEGRAL, 0, 32'hFFFF_FFFF, "LOOP_INTEGRAL");
    bus_expect(REG_SLIP_COUNT, 0, 32'hFFFF_FFFF, "SLIP_COUNT");
    bus_expect(REG_REFERENCE, 1, 32'hFFFF_FFFF, "REFERENCE");
    bus_expect(REG_EXTENSION, EXTENSION_RESET, 32'hFFFF_FFFF, "EXTENSION");
    bus_expect(REG_SLIP_BOUND, SLIP_BOUND_RESET, 32'hFFFF_FFFF, "SLIP_BOUND");
    bus_expect(REG_FRAME_SHIFT, 0, 32'hFFFF_FFFF, "FRAME_SHIFT");
    bus_expect(REG_DISPLACEMENT, 0, 32'hFFFF_FFFF, "DISPLACEMENT");
    bus_expect(REG_STEP_MARGIN, STEP_MARGIN_RESET, 32'hFFFF_FFFF, "STEP_MARGIN");
    if (irq !== 0)
      fail("irq high after reset");
  endtask

  task automatic start_streams();
    rxs_enable = 1;
    ifft_enable = 1;
  endtask

  task automatic drain_outputs(int limit = 6000);
    int waited;
    waited = 0;
    while ((bin_queue.size() > 0 || pending.size() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (bin_queue.size() > 0 || pending.size() > 0)
      fail($sformatf("%0d bins not taken and %0d tones not delivered", bin_queue.size(), pending.size()));
  endtask

  task automatic wait_bins_taken(int limit = 20000);
    int waited;
    waited = 0;
    while (bin_queue.size() > 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (bin_queue.size() > 0)
      fail($sformatf("%0d bins not taken", bin_queue.size()));
  endtask

  task automatic wait_map_drained(int limit = 20000);
    int waited;
    waited = 0;
    while (map_queue.size() > 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (map_queue.size() > 0)
      fail($sformatf("%0d transmit tones not taken", map_queue.size()));
  endtask

  task automatic wait_bins_accepted(int count, int limit = 40000);
    int waited;
    waited = 0;
    while (bins_accepted < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (bins_accepted < count)
      fail($sformatf("only %0d of %0d bins taken", bins_accepted, count));
  endtask

  task automatic push_symbol(int first, int last, int unsigned stream, realtime not_before = 0);
    bin_t bin;
    for (int k = first; k <= last; k++) begin
      bin.tone = k;
      bin.y = random_word(stream, k, 30000);
      bin.not_before = (k == first) ? not_before : 0;
      bin.tag = -1;
      bin.framed = -1;
      bin.spacing = 0;
      bin_queue.push_back(bin);
    end
  endtask

  task automatic push_vector_symbol(bit adsl, int s, realtime not_before = 0);
    bin_t bin;
    int tones;
    tones = adsl ? 512 : 2048;
    for (int k = 0; k < tones; k++) begin
      bin.tone = k;
      bin.y = vector_y[adsl][s * tones + k];
      bin.not_before = (k == 0) ? not_before : 0;
      bin.tag = -1;
      bin.framed = -1;
      bin.spacing = 0;
      bin_queue.push_back(bin);
    end
  endtask

  // a transmit symbol of count tones; tones 0..511 from the model's x vector when from_vector
  task automatic push_map_symbol(int count, int unsigned stream, bit from_vector, bit adsl, int s,
                                 realtime not_before = 0);
    map_entry_t word;
    for (int k = 0; k < count; k++) begin
      if (from_vector && k < 512)
        word.data = vector_x[adsl][s * 512 + k];
      else
        word.data = random_word(stream, k, 30000);
      word.last = (k == count - 1);
      word.not_before = (k == 0) ? not_before : 0;
      map_queue.push_back(word);
    end
  endtask

  task automatic wait_locked(bit need_rx, bit need_tx, int limit = 8000);
    int waited;
    waited = 0;
    while (((need_rx && !rx_locked) || (need_tx && !tx_locked)) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (need_rx && !rx_locked)
      fail("receive stream never followed the converter samples");
    if (need_tx && !tx_locked)
      fail("dac_data never followed the transmit Farrow outputs");
  endtask

  task automatic check_streams_locked(string where);
    if (rx_check && !rx_locked)
      fail($sformatf("receive stream not following the converter %s", where));
    if (tx_check && !tx_locked)
      fail($sformatf("dac_data not following the transmit stream %s", where));
  endtask

  // reference windows against the last transmit symbol written into each bank
  task automatic check_reference_windows();
    logic [31:0] value;
    int tones [6];
    int s;
    tones = '{0, 1, 255, 256, 510, 511};
    for (int bank = 0; bank < 2; bank++) begin
      s = -1;
      for (int i = 0; i < tx_symbols.size(); i++)
        if (i % 2 == bank)
          s = i;
      if (s < 0)
        continue;
      for (int i = 0; i < 6; i++) begin
        if (tones[i] >= tx_symbols[s].tones)
          continue;
        bus_read((bank == 0 ? REFERENCE0_BASE : REFERENCE1_BASE) + 16'(4 * tones[i]), value);
        if (value != tx_words[s * 512 + tones[i]])
          fail($sformatf("reference bank %0d tone %0d reads 0x%08h, transmit symbol %0d wrote 0x%08h", bank,
                         tones[i], value, s, tx_words[s * 512 + tones[i]]));
      end
    end
  endtask

  task automatic check_slip_count();
    bus_expect(REG_SLIP_COUNT, framer.slip_count, 32'hFFFF_FFFF, "SLIP_COUNT");
  endtask

  // D and M as the framer and the passes left them
  task automatic check_displacement(string where);
    logic [31:0] expected;
    expected = {4'h0, 12'(rotation_count), 6'h0, 10'(framer.displacement + (bench_fault == "displacement"))};
    bus_expect(REG_DISPLACEMENT, expected, 32'h0FFF_03FF, $sformatf("DISPLACEMENT %s", where));
  endtask

  task automatic stop_traffic();
    fft_auto = 0;
    map_auto = 0;
    drain_outputs();
  endtask

  // model vectors; the bench arithmetic must reproduce every one
  logic [31:0] vector_w [2][FEQ_TONES];
  logic [31:0] vector_h [2][ECHO_TONES];
  logic [31:0] vector_x [2][1024];
  logic [31:0] vector_y [2][4096];
  logic [31:0] vector_pilot [2][20];

  function automatic string case_file(string name);
    return {"tests/cases/", name};
  endfunction

  function automatic bit case_exists(string name);
    int handle;
    handle = $fopen(case_file(name), "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic check_vectors();
    logic [19:0] cordic_cos [4096];
    logic [19:0] cordic_sin [4096];
    logic [31:0] rotation_start [POSITIONS];
    logic [31:0] rotation_expected [POSITIONS];
    logic [31:0] rotation_work [POSITIONS];
    logic [31:0] eq_vector [4096];
    logic [31:0] file_w [FEQ_TONES];
    logic [31:0] file_h [ECHO_TONES];
    logic [31:0] file_x [1024];
    logic [31:0] file_y [4096];
    logic [31:0] file_pilot [20];
    logic [15:0] farrow_in [256];
    logic [15:0] farrow_out [256];
    logic [15:0] farrow_mu [256];
    logic [31:0] loop_settings [16];
    logic [31:0] loop_error [512];
    logic [31:0] loop_integral_vector [512];
    logic [31:0] loop_increment_vector [512];
    logic [31:0] nco_settings [12];
    logic [31:0] nco_phase_vector [192];
    logic [1:0] nco_slip_vector [192];
    logic [31:0] nco_mu_vector [192];
    int errors;
    int taps;
    int tones;
    int tone;
    int history [MAX_TAPS];
    int first_multiple;
    int second_multiple;
    int integral;
    int increment;
    int slip;
    int mu;
    longint phase;
    longint z_re;
    longint z_im;
    string mode_name;
    string outcome;

    // twiddles
    $readmemh(case_file("cordic_cos.hex"), cordic_cos);
    $readmemh(case_file("cordic_sin.hex"), cordic_sin);
    twiddle_setup();
    errors = 0;
    for (int a = 0; a < 4096; a++)
      if (twiddle_cos[a] != int'($signed(cordic_cos[a])) || twiddle_sin[a] != int'($signed(cordic_sin[a])))
        errors++;
    if (errors > 0)
      fail($sformatf("bench CORDIC differs from cordic_cos/sin.hex at %0d angles", errors));

    // rotation outcomes
    for (int adsl = 0; adsl < 2; adsl++) begin
      if (adsl)
        mode_name = "adsl";
      else
        mode_name = "vdsl";
      $readmemh(case_file($sformatf("rot_%s_initial.hex", mode_name)), rotation_start);
      for (int n = 0; n < 10; n++) begin
        case (n)
          0: begin outcome = "p1"; first_multiple = 1; second_multiple = 0; end
          1: begin outcome = "m1"; first_multiple = -1; second_multiple = 0; end
          2: begin outcome = "p2"; first_multiple = 2; second_multiple = 0; end
          3: begin outcome = "m2"; first_multiple = -2; second_multiple = 0; end
          4: begin outcome = "p3"; first_multiple = 3; second_multiple = 0; end
          5: begin outcome = "m3"; first_multiple = -3; second_multiple = 0; end
          6: begin outcome = "p1p1"; first_multiple = 1; second_multiple = 1; end
          7: begin outcome = "m1m1"; first_multiple = -1; second_multiple = -1; end
          8: begin outcome = "p1m1"; first_multiple = 1; second_multiple = -1; end
          default: begin outcome = "m1p1"; first_multiple = -1; second_multiple = 1; end
        endcase
        $readmemh(case_file($sformatf("rot_%s_%s.hex", mode_name, outcome)), rotation_expected);
        rotation_work = rotation_start;
        for (int k = 0; k < FEQ_TONES; k++) begin
          rotation_work[k] = rotate(rotation_work[k], first_multiple, k, adsl[0]);
          if (second_multiple != 0)
            rotation_work[k] = rotate(rotation_work[k], second_multiple, k, adsl[0]);
        end
        for (int k = 0; k < ECHO_TONES; k++) begin
          rotation_work[FEQ_TONES + k] = rotate_echo(rotation_work[FEQ_TONES + k], first_multiple, k, adsl[0]);
          if (second_multiple != 0)
            rotation_work[FEQ_TONES + k] = rotate_echo(rotation_work[FEQ_TONES + k], second_multiple, k, adsl[0]);
        end
        errors = 0;
        for (int i = 0; i < POSITIONS; i++)
          if (rotation_work[i] != rotation_expected[i])
            errors++;
        if (errors > 0)
          fail($sformatf("bench rotation differs from rot_%s_%s.hex in %0d words", mode_name, outcome, errors));
      end
    end

    // tone path and pilot error
    for (int adsl = 0; adsl < 2; adsl++) begin
      if (adsl)
        mode_name = "adsl";
      else
        mode_name = "vdsl";
      tones = adsl ? 512 : 2048;
      $readmemh(case_file($sformatf("tone_%s_w.hex", mode_name)), file_w, 0, tones - 1);
      $readmemh(case_file($sformatf("tone_%s_h.hex", mode_name)), file_h);
      $readmemh(case_file($sformatf("tone_%s_x.hex", mode_name)), file_x);
      $readmemh(case_file($sformatf("tone_%s_y.hex", mode_name)), file_y, 0, 2 * tones - 1);
      $readmemh(case_file($sformatf("tone_%s_pilot.hex", mode_name)), file_pilot);
      vector_w[adsl] = file_w;
      vector_h[adsl] = file_h;
      vector_x[adsl] = file_x;
      vector_y[adsl] = file_y;
      vector_pilot[adsl] = file_pilot;
      for (int echo = 0; echo < 2; echo++) begin
        if (echo)
          outcome = "echo";
        else
          outcome = "plain";
        $readmemh(case_file($sformatf("tone_%s_eq_%s.hex", mode_name, outcome)), eq_vector, 0, 2 * tones - 1);
        errors = 0;
        for (int s = 0; s < 2; s++)
          for (int k = 0; k < tones; k++)
            if (tone_output(vector_y[adsl][s * tones + k], vector_w[adsl][k], vector_h[adsl][k % 512],
                            vector_x[adsl][s * 512 + k % 512], echo[0] && k < 512) != eq_vector[s * tones + k])
              errors++;
        if (errors > 0)
          fail($sformatf("bench tone arithmetic differs from tone_%s_eq_%s.hex in %0d words", mode_name,
                         outcome, errors));
      end
      errors = 0;
      for (int p = 0; p < 4; p++) begin
        tone = int'(vector_pilot[adsl][5 * p][10:0]);
        for (int echo = 0; echo < 2; echo++)
          for (int s = 0; s < 2; s++) begin
            tone_product(vector_y[adsl][s * tones + tone], vector_w[adsl][tone], vector_h[adsl][tone % 512],
                         vector_x[adsl][s * 512 + tone % 512], echo == 0 && tone < 512, z_re, z_im);
            if (pilot_error(z_re, z_im, vector_pilot[adsl][5 * p][16], vector_pilot[adsl][5 * p][17])
                != int'(vector_pilot[adsl][5 * p + 1 + 2 * echo + s]))
              errors++;
          end
      end
      if (errors > 0)
        fail($sformatf("bench pilot error differs from tone_%s_pilot.hex in %0d values", mode_name, errors));
    end

    // resampler constants, with the tap count of the vectors
    taps = 0;
    for (int t = 4; t <= MAX_TAPS; t++)
      if (case_exists($sformatf("farrow_t%0d_input.hex", t))) begin
        if (taps != 0)
          fail("Farrow vectors for more than one tap count");
        taps = t;
      end
    if (taps == 0) begin
      fail("no Farrow vectors in tests/cases");
      taps = 6;
    end
    farrow_setup(taps);
    $readmemh(case_file($sformatf("farrow_t%0d_input.hex", taps)), farrow_in);
    $readmemh(case_file($sformatf("farrow_t%0d_nco_mu.hex", taps)), farrow_mu);
    for (int n = 0; n < 8; n++) begin
      case (n)
        0: outcome = "rx_0000";
        1: outcome = "rx_4000";
        2: outcome = "rx_c123";
        3: outcome = "tx_0000";
        4: outcome = "tx_4000";
        5: outcome = "tx_c123";
        6: outcome = "nco_rx";
        default: outcome = "nco_tx";
      endcase
      $readmemh(case_file($sformatf("farrow_t%0d_%s.hex", taps, outcome)), farrow_out);
      for (int k = 0; k < MAX_TAPS; k++)
        history[k] = 0;
      errors = 0;
      for (int i = 0; i < 256; i++) begin
        case (n)
          0: mu = 0;
          1: mu = 32'h4000;
          2: mu = 32'hC123;
          3: mu = mu_transmit(0);
          4: mu = mu_transmit(32'h4000);
          5: mu = mu_transmit(32'hC123);
          6: mu = int'(farrow_mu[i]);
          default: mu = mu_transmit(int'(farrow_mu[i]));
        endcase
        shift_in(history, int'($signed(farrow_in[i])));
        if (farrow_output(history, mu) != int'($signed(farrow_out[i])))
          errors++;
      end
      if (errors > 0)
        fail($sformatf("bench Farrow differs from farrow_t%0d_%s.hex in %0d samples", taps, outcome, errors));
    end

    // loop filter and NCO
    $readmemh(case_file("loop_settings.hex"), loop_settings);
    $readmemh(case_file("loop_error.hex"), loop_error);
    $readmemh(case_file("loop_integral.hex"), loop_integral_vector);
    $readmemh(case_file("loop_increment.hex"), loop_increment_vector);
    errors = 0;
    for (int c = 0; c < 8; c++) begin
      integral = 0;
      for (int i = 0; i < 64; i++) begin
        loop_update(int'(loop_error[64 * c + i]), int'(loop_settings[2 * c][3:0]), int'(loop_settings[2 * c][11:8]),
                    int'(loop_settings[2 * c + 1]), integral, increment);
        if (integral != int'(loop_integral_vector[64 * c + i]) || increment != int'(loop_increment_vector[64 * c + i]))
          errors++;
      end
    end
    if (errors > 0)
      fail($sformatf("bench loop filter differs from loop_*.hex in %0d steps", errors));
    $readmemh(case_file("nco_settings.hex"), nco_settings);
    $readmemh(case_file("nco_phase.hex"), nco_phase_vector);
    $readmemh(case_file("nco_slip.hex"), nco_slip_vector);
    $readmemh(case_file("nco_mu.hex"), nco_mu_vector);
    errors = 0;
    for (int c = 0; c < 6; c++) begin
      phase = longint'({32'h0, nco_settings[2 * c]});
      for (int i = 0; i < 32; i++) begin
        nco_advance(phase, int'(nco_settings[2 * c + 1]), slip, mu);
        if (phase != longint'({32'h0, nco_phase_vector[32 * c + i]})
            || slip != int'($signed(nco_slip_vector[32 * c + i]))
            || nco_mu_vector[32 * c + i] != {16'(mu), 16'(mu_transmit(mu))})
          errors++;
      end
    end
    if (errors > 0)
      fail($sformatf("bench NCO differs from nco_*.hex in %0d steps", errors));
  endtask

  // the framer against the model's framing vectors: SLIP written at the first sample of its
  // symbol, FRAME_SHIFT when the index reaches 100
  localparam int FRAME_LINES = 60000;

  task automatic check_frame_vectors(bit adsl);
    logic [31:0] settings [6];
    logic [31:0] commands [8];
    logic [31:0] shifts [4];
    logic [15:0] input_samples [FRAME_LINES];
    logic [17:0] mu_lines [FRAME_LINES];
    logic [19:0] rxs_lines [FRAME_LINES];
    receive_framer reference;
    framed_sample_t sample;
    int history [MAX_TAPS];
    int next;
    int out;
    int errors;
    int mu_errors;
    longint symbol;
    int data;
    string mode_name;
    mode_name = adsl ? "adsl" : "vdsl";
    for (int i = 0; i < 8; i++)
      commands[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++)
      shifts[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < FRAME_LINES; i++)
      rxs_lines[i] = 20'hFFFFF;
    $readmemh(case_file($sformatf("frame_%s_settings.hex", mode_name)), settings);
    $readmemh(case_file($sformatf("frame_%s_commands.hex", mode_name)), commands);
    $readmemh(case_file($sformatf("frame_%s_shifts.hex", mode_name)), shifts);
    $readmemh(case_file($sformatf("frame_%s_input.hex", mode_name)), input_samples);
    $readmemh(case_file($sformatf("frame_%s_mu.hex", mode_name)), mu_lines);
    $readmemh(case_file($sformatf("frame_%s_rxs.hex", mode_name)), rxs_lines);
    reference = new(adsl);
    reference.extension_value = settings[2];
    reference.bound_value = settings[3] + ((bench_fault == "vectors") ? 32'h0001_0001 : 0);
    reference.margin = int'(settings[4][15:0]);
    reference.increment = int'(settings[1]);
    reference.restart(adsl);
    reference.write_phase(longint'({32'h0, settings[0]}));
    for (int k = 0; k < MAX_TAPS; k++)
      history[k] = 0;
    symbol = 0;
    next = 0;
    out = 0;
    errors = 0;
    mu_errors = 0;
    for (int i = 0; i < 8; i++)
      if (commands[i] != 32'hFFFF_FFFF && commands[i][31:8] == 0)
        reference.command(commands[i][1:0]);
    for (int n = 0; n < int'(settings[5]) && n < FRAME_LINES; n++) begin
      reference.take_sample();
      if (reference.current_mu() != int'($signed(mu_lines[n])))
        mu_errors++;
      while (reference.outputs.size() > 0) begin
        sample = reference.outputs.pop_front();
        for (int c = 0; c < sample.consumed; c++) begin
          shift_in(history, int'($signed(input_samples[next])));
          next++;
        end
        data = farrow_output(history, sample.mu);
        if (out >= FRAME_LINES || rxs_lines[out] != {3'(sample.tag), sample.first, 16'(data)})
          errors++;
        out++;
      end
      if (reference.symbol != symbol) begin
        symbol = reference.symbol;
        for (int i = 0; i < 8; i++)
          if (commands[i] != 32'hFFFF_FFFF && longint'(commands[i][31:8]) == symbol)
            reference.command(commands[i][1:0]);
      end
      for (int i = 0; i < 4; i++)
        if (shifts[i] != 32'hFFFF_FFFF && longint'(shifts[i][31:16]) == symbol && reference.index == 100) begin
          reference.frame_shift(int'($signed(shifts[i][12:0])));
          shifts[i] = 32'hFFFF_FFFF;
        end
    end
    if (out == 0 || out >= FRAME_LINES || rxs_lines[out] != 20'hFFFFF)
      errors++;
    if (errors > 0 || mu_errors > 0)
      fail($sformatf("bench framer differs from frame_%s_*.hex: %0d rxs samples and %0d delays", mode_name, errors,
                     mu_errors));
    else
      note($sformatf("bench framer follows frame_%s_*.hex: %0d receive samples, %0d rxs samples", mode_name,
                     settings[5], out));
  endtask

  // register-bus access with M against the model's bus vectors
  task automatic check_bus_vectors(bit adsl);
    logic [31:0] initial_words [POSITIONS];
    logic [31:0] stored [POSITIONS];
    logic [31:0] read_back [POSITIONS];
    int counts [6];
    int errors;
    bit echo;
    int tone;
    string mode_name;
    mode_name = adsl ? "adsl" : "vdsl";
    counts = '{1, 4095, 2, 33, 4063, 1234};
    $readmemh(case_file($sformatf("rot_%s_initial.hex", mode_name)), initial_words);
    errors = 0;
    for (int c = 0; c < 6; c++) begin
      $readmemh(case_file($sformatf("bus_%s_m%0d_stored.hex", mode_name, counts[c])), stored);
      $readmemh(case_file($sformatf("bus_%s_m%0d_read.hex", mode_name, counts[c])), read_back);
      for (int i = 0; i < POSITIONS; i++) begin
        echo = i >= FEQ_TONES;
        tone = echo ? i - FEQ_TONES : i;
        if (stored_from_write(echo, 32'h0, initial_words[i], 4'hF, counts[c] + (bench_fault == "vectors"), tone, adsl)
            != stored[i]
            || read_from_stored(echo, stored[i], counts[c], tone, adsl) != read_back[i])
          errors++;
      end
    end
    if (errors > 0)
      fail($sformatf("bench bus turning differs from bus_%s_m*.hex in %0d words", mode_name, errors));
  endtask

  // workload: VDSL2 stream with echo, converter and IFFT running
  task automatic run_workload();
    realtime start;
    int rate;
    logic [31:0] state;
    power_on(0);
    check_reset_values(0, 1);
    for (int k = 0; k < FEQ_TONES; k++)
      feq_store[0][k] = vector_w[0][k];
    for (int k = 0; k < ECHO_TONES; k++)
      echo_versions[current_version()][k] = vector_h[0][k];
    load_feq(0, FEQ_TONES - 1);
    load_echo(0, ECHO_TONES - 1);
    bus_write(REG_PILOT, vector_pilot[0][0]);

    // no carry within the run, so no slip turns the coefficients
    write_nco(32'h0010_0000, 32'h1000_0000);
    rx_check = 1;
    release_converter();
    start_streams();
    wait_locked(1, 0);

    // transmit symbols of the model vectors; receive symbol r reads transmit symbol r - 1
    map_ready_check = 1;
    latency_check = 1;
    start = $realtime + core_cycles(2);
    push_map_symbol(2048, 32'h0000_1001, 1, 0, 0, start);
    push_map_symbol(2048, 32'h0000_1002, 1, 0, 1);
    push_vector_symbol(0, 0, start + core_cycles(100));
    push_vector_symbol(0, 0);
    push_vector_symbol(0, 1);
    throughput_window = 1;
    wait_bins_taken();
    throughput_window = 0;
    drain_outputs();
    wait_map_drained();

    if (eq_outputs != 3 * FEQ_TONES)
      fail($sformatf("%0d equalized tones, expected %0d", eq_outputs, 3 * FEQ_TONES));
    if (throughput_cycles < 4096)
      fail($sformatf("throughput measured over %0d cycles only", throughput_cycles));
    rate = (throughput_cycles > 0) ? (throughput_bins * 1000) / throughput_cycles : 0;
    $display("FIGURE tones_per_kcycle %0d", rate);
    $display("FIGURE eq_latency_cycles %0d", max_latency);
    note($sformatf("%0d tones in %0d cycles, latency %0d to %0d, %0d receive samples checked, %0d IFFT samples taken",
                   throughput_bins, throughput_cycles, min_latency, max_latency, rx_checked, ifft_accepted));

    check_streams_locked("at the end");
    check_errors("after the workload");
    bus_read(REG_STATE, state);
    if (state[6:5] != 2'b11 || state[2:0] != 0)
      fail($sformatf("STATE 0x%02h with both FIFOs running and no slip", state));
    bus_expect(REG_NCO_INCREMENT, 32'h0010_0000, 32'hFFFF_FFFF, "NCO_INCREMENT");
    check_slip_count();
    check_reference_windows();
  endtask

  // ADSL2+ workload with the reference ping-pong in line order, early, late and stopped mappers
  task automatic run_adsl_reference();
    realtime start;
    realtime period;
    power_on(1);
    check_reset_values(1, 1);
    for (int k = 0; k < 512; k++) begin
      feq_store[0][k] = vector_w[1][k];
      echo_versions[current_version()][k] = vector_h[1][k];
    end
    load_feq(0, 511);
    load_echo(0, 511);
    write_nco(32'h0030_0000, 32'h1000_0000);
    rx_check = 1;
    release_converter();
    start_streams();
    wait_locked(1, 0);
    map_ready_check = 1;
    latency_check = 1;

    // line order: the mapper runs ahead and waits on map_ready for each bank
    period = core_cycles(512 + 150);
    start = $realtime + core_cycles(2);
    push_map_symbol(512, 0, 1, 1, 0, start);
    push_map_symbol(512, 0, 1, 1, 1);
    push_map_symbol(512, 32'h0000_2002, 0, 1, 2);
    push_map_symbol(512, 32'h0000_2003, 0, 1, 3);
    push_vector_symbol(1, 0, start + core_cycles(50));
    push_vector_symbol(1, 0, start + core_cycles(50) + period);
    push_vector_symbol(1, 1, start + core_cycles(50) + 2 * period);
    push_symbol(0, 511, 32'h0000_3003, start + core_cycles(50) + 3 * period);
    push_symbol(0, 511, 32'h0000_3004, start + core_cycles(50) + 4 * period);
    wait_bins_taken();
    wait_map_drained();

    // late mapper: transmit symbol 4 starts 100 cycles before receive symbol 5, which pairs with it
    start = start + core_cycles(50) + 5 * period;
    push_map_symbol(512, 32'h0000_2004, 0, 1, 4, start - core_cycles(100));
    push_map_symbol(512, 32'h0000_2005, 0, 1, 5);
    push_map_symbol(512, 32'h0000_2006, 0, 1, 6);
    push_symbol(0, 511, 32'h0000_3005, start);
    push_symbol(0, 511, 32'h0000_3006, start + period);
    push_symbol(0, 511, 32'h0000_3007, start + 2 * period + core_cycles(1300));
    wait_bins_taken();
    wait_map_drained();

    // stopped mapper
    start = $realtime + core_cycles(200);
    push_symbol(0, 511, 32'h0000_3008, start);
    push_symbol(0, 511, 32'h0000_3009, start + period);
    drain_outputs();
    check_errors("after the line-order, late and stopped mapper cases");
    check_reference_windows();
    if (rx_symbols.size() != 10)
      fail($sformatf("%0d receive symbols, expected 10", rx_symbols.size()));
    else
      for (int r = 0; r < 10; r++)
        if ((r == 1 || r == 2 || r == 3 || r == 4 || r == 7) != (rx_symbols[r].echo_state == ECHO_USE))
          fail($sformatf("bench plan: receive symbol %0d finds its reference %s", r,
                         choose(rx_symbols[r].echo_state == ECHO_USE, "valid", "not valid")));

    // after a core reset the mapper is never stopped, so it overwrites the bank of transmit symbol 0
    // before its receive symbol starts, which that symbol reports as late
    wait_cycles(1);
    #(2.3);
    core_rst_n = 0;
    reset_core_model();
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    wait_cycles(12);
    #(5.7);
    core_rst_n = 1;
    streams_free_time = $realtime;
    wait_cycles(8);
    rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
    start = $realtime + core_cycles(4);
    push_map_symbol(512, 0, 1, 1, 0, start);
    push_map_symbol(512, 0, 1, 1, 1);
    push_map_symbol(512, 32'h0000_2102, 0, 1, 2);
    wait_map_drained();
    start = $realtime + core_cycles(20);
    push_symbol(0, 511, 32'h0000_3100, start);
    push_vector_symbol(1, 0, start + period);
    push_vector_symbol(1, 1, start + 2 * period);
    push_symbol(0, 511, 32'h0000_3103, start + 3 * period);
    drain_outputs();
    for (int r = 0; r < 4; r++)
      if ((r >= 2) != (rx_symbols[r].echo_state == ECHO_USE))
        fail($sformatf("bench plan: after the reset receive symbol %0d finds its reference %s", r,
                       choose(rx_symbols[r].echo_state == ECHO_USE, "valid", "not valid")));
    check_errors("after the overwritten bank");
    check_streams_locked("at the end");
    check_reference_windows();
    note($sformatf("%0d equalized tones, latency %0d to %0d, %0d receive samples checked", eq_outputs,
                   min_latency, max_latency, rx_checked));
  endtask

  // slip runs: framed symbols on rxs, an FFT model returning each symbol's bins with its tag, a
  // paced mapper, commanded and natural steps, realignments and passes checked tone by tone
  bit map_paced = 0;
  longint stall_framed = -1;
  longint slow_framed = -1;
  longint late_first = -1;
  longint late_last = -1;
  int late_cycles = 8000;
  int shorten_to = 0;

  function automatic void push_paced_map(longint number);
    map_entry_t word;
    for (int k = 0; k < 512; k++) begin
      word.data = random_word(stimulus_seed ^ 32'h0000_3a9e ^ 32'(number), k, 30000);
      word.last = (k == 511);
      word.not_before = 0;
      map_queue.push_back(word);
    end
  endfunction

  function automatic int symbol_latency(longint symbol);
    if (symbol >= late_first && symbol <= late_last)
      return late_cycles;
    return fft_model_latency;
  endfunction

  function automatic void choose_model_tones(bit adsl);
    fft_model_tones.delete();
    for (int k = 0; k < 8; k++)
      fft_model_tones.push_back(k);
    fft_model_tones.push_back(100);
    fft_model_tones.push_back(101);
    fft_model_tones.push_back(255);
    fft_model_tones.push_back(256);
    if (adsl) begin
      fft_model_tones.push_back(300);
      for (int k = 500; k < 512; k++)
        fft_model_tones.push_back(k);
    end else begin
      fft_model_tones.push_back(511);
      fft_model_tones.push_back(512);
      fft_model_tones.push_back(1000);
      fft_model_tones.push_back(1023);
      fft_model_tones.push_back(1024);
      fft_model_tones.push_back(1500);
      for (int k = 2040; k < 2048; k++)
        fft_model_tones.push_back(k);
    end
  endfunction

  task automatic wait_framed(longint symbol, int index, int limit = 400000);
    int waited;
    waited = 0;
    while ((last_framed.symbol < symbol || (last_framed.symbol == symbol && last_framed.index < index)) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("rxs never reached index %0d of framed symbol %0d", index, symbol));
  endtask

  // writes that the framer takes against its midpoint, each placed well clear of it
  task automatic command_steps(logic [1:0] bits);
    bus_write(REG_SLIP, 32'(bits));
    if (bench_fault != "no_step")
      framer.command(bits);
  endtask

  task automatic shift_frame(int shift);
    bus_write(REG_FRAME_SHIFT, 32'(shift) & 32'h1FFF);
    framer.frame_shift(shift);
  endtask

  // one framed symbol: the frame shift that keeps it short goes before the midpoint, or after it
  // when a realignment is pending, and a commanded step goes before the midpoint
  task automatic framed_symbol_actions(longint symbol, logic [1:0] bits, byte code = ".");
    int early;
    int late;
    int mid;
    bit after;
    mid = framer.midpoint();
    early = neighbour_adsl ? 6 : 30;
    late = mid + (neighbour_adsl ? 40 : 90);
    wait_framed(symbol, early);
    if (last_framed.symbol != symbol || last_framed.index > mid - (neighbour_adsl ? 20 : 60))
      fail($sformatf("bench plan: framed symbol %0d passed its midpoint before its writes", symbol));
    after = framer.realign;
    if (shorten_to > 0 && !after)
      shift_frame(shorten_to - framer.symbol_samples());
    if (code != ".")
      bits = plan_bits(code);
    if (bits != 0)
      command_steps(bits);
    if (code == "T")
      command_steps(bits);
    if (last_framed.symbol != symbol || last_framed.index >= mid - 4)
      fail($sformatf("bench plan: the writes of framed symbol %0d reached its midpoint", symbol));
    if (shorten_to > 0 && after) begin
      wait_framed(symbol, late);
      shift_frame(shorten_to - framer.symbol_samples());
    end
  endtask

  // the commands of a plan: P +1, M -1, B both bits, S the sign of the pending natural step,
  // O its opposite, T +1 twice, . nothing
  function automatic logic [1:0] plan_bits(byte code);
    case (code)
      "P": return 2'b01;
      "M": return 2'b10;
      "B": return 2'b11;
      "T": return 2'b01;
      "S": return (framer.pending > 0) ? 2'b01 : ((framer.pending < 0) ? 2'b10 : 2'b00);
      "O": return (framer.pending > 0) ? 2'b10 : ((framer.pending < 0) ? 2'b01 : 2'b00);
      default: return 2'b00;
    endcase
  endfunction

  // every framed symbol while the controller runs: its frame shift and the step planned for it
  bit controller_on = 0;
  byte step_codes [longint];
  int code_matches = 0;
  byte deferred_codes [$];

  initial begin : framing_controller
    longint symbol;
    byte code;
    forever begin
      wait (controller_on);
      symbol = last_framed.symbol + 1;
      code = step_codes.exists(symbol) ? step_codes[symbol] : ".";
      wait_framed(symbol, 0);

      // a step against a natural one waits for a symbol with one pending and no realignment, so
      // that the entry's multiple is 2 or 0 and the realignment after it moves by 2
      if ((code == "S" || code == "O") && (framer.pending == 0 || framer.realign)) begin
        deferred_codes.push_back(code);
        code = ".";
      end else if (deferred_codes.size() > 0 && framer.pending != 0 && !framer.realign)
        code = deferred_codes.pop_front();
      if (code == "S" || code == "O")
        code_matches++;
      framed_symbol_actions(symbol, 2'b00, code);
    end
  end

  // a coefficient read issued while a pass runs waits for it and sees the words it left
  task automatic read_during_pass(int tone, int limit = 60000);
    int waited;
    int passes_before;
    bus_result_t result;
    waited = 0;
    while (!(tone_path_between && gap_cycles >= 40 && pass_queue.size() == 1
             && last_framed.index < (neighbour_adsl ? 60 : 120)) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("bench plan: no pass to read against");
      return;
    end
    passes_before = passes_run;
    await_read(issue_read(FEQ_BASE + 16'(4 * tone)), result);
    waited = 0;
    while (passes_run == passes_before && waited < 20) begin
      wait_cycles(1);
      waited++;
    end
    if (passes_run == passes_before)
      fail("FEQ read during a pass answered before the pass ended");
    else if (result.data != coefficient_read_value(0, tone))
      fail($sformatf("FEQ tone %0d read during a pass returns 0x%08h, expected 0x%08h after the pass (M %0d)", tone,
                     result.data, coefficient_read_value(0, tone), rotation_count));
    if ((result.response_time - result.accept_time) / core_cycles(1) < 200)
      fail("FEQ read during a pass did not wait for it");
    $display("bench: FEQ tone %0d read during a pass, answered %0d core cycles after its address, 0x%08h", tone,
             int'((result.response_time - result.accept_time) / core_cycles(1)), result.data);
  endtask

  task automatic start_slip_traffic(bit adsl, int increment, logic [31:0] phase, int short_length,
                                    logic [31:0] control = 32'h4);
    choose_model_tones(adsl);
    fill_random_coefficients(adsl ? 32'h0000_51a0 : 32'h0000_51f0);
    for (int i = 0; i < fft_model_tones.size(); i++) begin
      write_coefficient(0, fft_model_tones[i], feq_store[current_version()][fft_model_tones[i]]);
      if (fft_model_tones[i] < ECHO_TONES)
        write_coefficient(1, fft_model_tones[i], echo_versions[current_version()][fft_model_tones[i]]);
    end
    write_control(control);
    write_nco(increment, phase);
    rx_check = 1;
    frame_check = 1;
    latency_check = 1;
    map_ready_check = 1;
    inside_symbol_check = 1;

    // the framing is kept short from its first symbol; the mapper starts level with it and writes
    // transmit symbol t + 1 once receive symbol t holds its bank, so that t + 1 pairs with t
    shorten_to = short_length;
    controller_on = short_length > 0;
    push_paced_map(0);
    map_paced = 1;
    fft_model = 1;
    release_converter();
    start_streams();
    wait_locked(1, 0);
  endtask

  // STATE against the framer and the queue: busy while a step, a realignment or an entry waits
  task automatic check_state_model(string where);
    logic [31:0] state;
    bit busy;
    busy = framer.pending != 0 || framer.commanded != 0 || framer.realign || pass_queue.size() > 0;
    bus_read(REG_STATE, state);
    if (state[0] != busy || int'(state[3:1]) != pass_queue.size())
      fail($sformatf("STATE 0x%02h %s, expected busy %0b and %0d queued", state, where, busy, pass_queue.size()));
  endtask

  // the converter stops as the symbol after the last planned one starts, so that no midpoint
  // follows, and every symbol framed before it is equalized
  task automatic finish_slip_traffic(string name);
    longint last_symbol;
    last_symbol = last_framed.symbol + 1;
    wait_framed(last_symbol, 0);
    controller_on = 0;
    fft_model_last = last_symbol;
    wait_framed(last_symbol + 1, 0);
    afe_rst_n = 0;
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    map_paced = 0;
    shorten_to = 0;
    while (fft_model_symbols.size() > 0)
      wait_cycles(1);
    drain_outputs(40000);
    fft_model = 0;
    fft_model_last = -1;
    if (fft_model_sent < 8)
      fail($sformatf("%s: the FFT model sent only %0d symbols", name, fft_model_sent));
    check_state_model("at the end");
    check_slip_count();
    check_displacement("at the end");
    check_errors($sformatf("after %s", name));
    if (echo_enabled() && echo_tones_checked < 100)
      fail($sformatf("%s: only %0d tones checked with the echo subtracted", name, echo_tones_checked));
    note($sformatf("%s: %0d framed symbols, %0d passes, %0d tones checked (%0d with echo), %0d receive samples checked, SLIP_COUNT %0d, D %0d, M %0d",
                   name, last_symbol + 1, passes_run, eq_outputs, echo_tones_checked, rx_checked, framer.slip_count,
                   framer.displacement, rotation_count));
  endtask

  task automatic run_slips(bit adsl);
    string plan;
    logic [31:0] state;
    longint symbol;
    int waited;
    int dropped;
    power_on(adsl);

    // a delay that grows (VDSL2) or shrinks (ADSL2+) by about a third of a sample each short
    // symbol; B of 1 realigns after every move
    bus_write(REG_SLIP_BOUND, adsl ? 32'h0001_0020 : 32'h0008_0001);
    framer.bound_value = adsl ? 32'h0001_0020 : 32'h0008_0001;
    if (adsl)
      start_slip_traffic(1, -32'sd3_900_000, 32'h2000_0000, 320);
    else
      start_slip_traffic(0, 32'sd2_000_000, 32'h2000_0000, 620);

    // the third symbol's bins wait behind an eq_ready stall, the fifth's come one every four
    // cycles, the seventh to ninth reach the tone path after later symbols' midpoints
    symbol = last_framed.symbol + 2;
    stall_framed = symbol + 2;
    slow_framed = symbol + 4;
    late_first = symbol + 6;
    late_last = symbol + 8;
    // ADSL2+ takes a natural step at almost every symbol, so its plan is shorter
    plan = adsl ? "P.MSB.O.TPM.S..." : "P.MSB.O.TPM.S.P..P.M...";
    for (int i = 0; i < plan.len(); i++)
      step_codes[symbol + i] = plan[i];
    controller_on = 1;

    // the read is placed in the pass of the second planned symbol, which does not realign, because
    // a read held by a pass also holds the bus and with it a realigning symbol's frame shift
    if (adsl) begin
      wait_framed(symbol + 1, 0);
      read_during_pass(300);
    end
    wait_framed(symbol + plan.len(), 0);
    if (code_matches < 2)
      fail($sformatf("bench plan: %0d commanded steps met a pending natural step, expected 2", code_matches));
    if (even_entries == 0)
      fail("bench plan: no entry of a multiple beyond 1");

    // Entries with the FFT held: steps with the natural one and the realignments after them move
    // by 2 or -2, and with at most two entries queued before them and one realignment pending, the
    // entry that takes the queue's last place is one of them; a later one finds the queue full.
    if (adsl) begin
      waited = 0;
      while (pass_queue.size() > 2 && waited < 40000) begin
        wait_cycles(1);
        waited++;
      end
      symbol = last_framed.symbol + 2;
      dropped = entries_dropped;
      last_place_multiple = 0;
      fft_hold = 1;
      for (int i = 0; i < 3; i++)
        step_codes[symbol + 2 * i] = "S";
      while (entries_dropped == dropped && last_framed.symbol < symbol + 12)
        wait_cycles(1);
      bus_read(REG_STATE, state);
      if (state[3:1] != QUEUE_DEPTH || !state[0])
        fail($sformatf("STATE 0x%02h with the pass queue full, expected %0d queued and busy", state, QUEUE_DEPTH));
      if (entries_dropped == dropped)
        fail("bench plan: no entry found the queue full");
      if (last_place_multiple != 2 && last_place_multiple != -2)
        fail($sformatf("bench plan: the entry in the queue's last place moves by %0d, not by 2 or -2", last_place_multiple));
      fft_hold = 0;
    end
    finish_slip_traffic(adsl ? "ADSL2+ slips" : "VDSL2 slips");
    if (pass_spans < 4)
      fail($sformatf("only %0d single passes measured", pass_spans));
    $display("FIGURE slip_cycles_%s %0d", adsl ? "adsl" : "vdsl", pass_worst);
  endtask

  // the entry of a commanded step, with the FFT held so that its pass waits for a bin
  task automatic held_entry(byte code);
    longint symbol;
    symbol = last_framed.symbol + 2;
    step_codes[symbol] = code;
    wait_framed(symbol - 1, 0);
    fft_hold = 1;
    wait_framed(symbol, framer.midpoint() + 8);
    if (pass_queue.size() == 0)
      fail("bench plan: no entry queued for the held pass");
  endtask

  // coefficient accesses against passes and M, with the stream running
  task automatic run_slip_stream();
    longint symbol;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] word;
    bus_result_t result;
    int ticket;
    int passes_before;
    realtime released;
    int tones [4];
    power_on(0);
    start_slip_traffic(0, 0, 32'h2000_0000, 700);
    symbol = last_framed.symbol + 2;
    step_codes[symbol] = "P";
    step_codes[symbol + 2] = "P";
    controller_on = 1;
    wait_framed(symbol + 4, 0);
    while (pass_queue.size() > 0)
      wait_cycles(1);
    wait_cycles(16);

    // with M of 2 a full write, byte writes on both windows, and reads of each, all turned by M
    if (rotation_count != 2)
      fail($sformatf("bench plan: M is %0d, expected 2", rotation_count));
    check_displacement("with M of 2");
    tones = '{5, 101, 256, 1024};
    for (int i = 0; i < 4; i++) begin
      word = random_word(32'h0000_5a5a, i, 20000);
      write_coefficient(0, tones[i], word, (i == 2) ? 4'b0110 : 4'hF);
      bus_expect(FEQ_BASE + 16'(4 * tones[i]), coefficient_read_value(0, tones[i]), 32'hFFFF_FFFF,
                 $sformatf("FEQ tone %0d written with M of 2", tones[i]));
      if (tones[i] < ECHO_TONES) begin
        write_coefficient(1, tones[i], ~word, (i == 1) ? 4'b1001 : 4'hF);
        bus_expect(ECHO_BASE + 16'(4 * tones[i]), coefficient_read_value(1, tones[i]), 32'hFFFF_FFFF,
                   $sformatf("echo tone %0d written with M of 2", tones[i]));
      end
    end
    value = random_word(32'h0000_5a5b, 0, 20000);
    write_coefficient(0, 7, value);
    bus_read(FEQ_BASE + 16'(4 * 7), word);
    if (word[31:16] - value[31:16] + 16'd1 > 16'd2 || word[15:0] - value[15:0] + 16'd1 > 16'd2)
      fail($sformatf("FEQ tone 7 reads 0x%08h after a write of 0x%08h, more than one unit apart", word, value));

    // a read during a pass waits for it, and a write during a pass lands after it
    held_entry("M");
    fft_hold = 0;
    read_during_pass(1000);
    held_entry("P");
    fft_hold = 0;
    while (!(tone_path_between && gap_cycles >= 40))
      wait_cycles(1);
    passes_before = passes_run;
    word = random_word(32'h0000_5a5c, 0, 20000);
    ticket = issue_write(FEQ_BASE + 16'(4 * 1600), word);
    await_write(ticket, result);
    if (passes_run == passes_before)
      wait_cycles(20);
    if (passes_run == passes_before)
      fail("FEQ write during a pass answered before the pass ended");
    feq_store[current_version()][1600] = stored_from_write(0, feq_store[current_version()][1600], word, 4'hF,
                                                           rotation_count, 1600, 0);
    bus_expect(FEQ_BASE + 16'(4 * 1600), coefficient_read_value(0, 1600), 32'hFFFF_FFFF,
               "FEQ tone 1600 written during a pass");

    // a read in flight as the held bin arrives goes ahead of the pass
    held_entry("P");
    wait_cycles(200);
    align_bus();
    expected = coefficient_read_value(0, 1024);
    ticket = issue_read(FEQ_BASE + 16'(4 * 1024));
    wait_cycles(2);
    released = $realtime;
    fft_hold = 0;
    await_read(ticket, result);
    if (result.accept_time < released && result.data != expected)
      fail($sformatf("FEQ tone 1024 read ahead of a pass returns 0x%08h, expected 0x%08h from before it",
                     result.data, expected));

    // a register-bus reset drops a read that waits for a pass, which is never answered after it
    held_entry("M");
    fft_hold = 0;
    while (!(tone_path_between && gap_cycles >= 40))
      wait_cycles(1);
    ticket = issue_read(FEQ_BASE + 16'(4 * 6), ANY_RESPONSE);
    repeat (20) @(posedge aclk);
    #(3.3);
    aresetn = 0;
    await_read(ticket, result);
    if (!result.dropped)
      fail("FEQ read waiting for a pass was answered before the register-bus reset");
    repeat (5) @(posedge aclk);
    #(7.2);
    aresetn = 1;
    wait_cycles(PASS_LIMIT_CYCLES);
    bus_expect(FEQ_BASE + 16'(4 * 6), coefficient_read_value(0, 6), 32'hFFFF_FFFF, "FEQ tone 6 after the dropped read");
    finish_slip_traffic("passes against the bus");
  endtask

  // test_mode bypasses the reset synchronizers, so with scan_clk still the register-bus ready
  // outputs follow aresetn without a clock edge
  task automatic test_mode_resets();
    logic [15:0] held;
    logic [15:0] next;
    map_ready_check = 0;
    rx_check = 0;
    rxs_enable = 0;
    ifft_enable = 0;
    wait_cycles(1);

    // Test mode with afe_rst_n high leaves the sample domain out of reset, so the one scan_clk
    // edge of the run launches the next transmit sample or holds the last. test_mode rises in a
    // low phase of afe_clk, once the converter has taken the sample on dac_data.
    @(posedge afe_clk);
    #(40.0);
    held = dac_data;
    next = (tx_next < tx_expected.size()) ? 16'(tx_expected[tx_next]) : 16'h0;
    if (!tx_locked || held != 16'(tx_last_dac) || tx_next >= tx_expected.size() || held == 0 || next == 0)
      fail("bench plan: no transmit sample on dac_data and in the FIFO before test mode");
    if (bench_fault == "test_mode_launch") begin
      held = ~held;
      next = ~next;
    end
    tx_check = 0;
    u_converter.check_pattern = 0;
    test_mode = 1;
    #(10.0);
    scan_clk = 1;
    #(20.0);
    scan_clk = 0;
    #(5.0);
    if (dac_data != held && dac_data != next)
      fail($sformatf("dac_data 0x%04h after a scan_clk edge in test mode with afe_rst_n high, expected 0x%04h held or 0x%04h next",
                     dac_data, held, next));

    wait_cycles(1);
    #(2.1);
    core_rst_n = 0;
    afe_rst_n = 0;
    aresetn = 0;
    reset_core_model();
    wait_cycles(12);
    #(3.0 * core_period);
    if (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0)
      fail("register-bus ready outputs high in test mode with aresetn low");
    aresetn = 1;
    #(1.0);
    if (s_axi_awready !== 1 || s_axi_wready !== 1 || s_axi_arready !== 1)
      fail($sformatf("register-bus ready outputs %b%b%b in test mode right after aresetn rose, expected 111",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    aresetn = 0;
    #(1.0);
    if (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0)
      fail("register-bus ready outputs high in test mode right after aresetn fell");
    #(2.0 * core_period);
    test_mode = 0;

    // back to functional mode through the ordinary release
    wait_cycles(12);
    #(3.3);
    core_rst_n = 1;
    streams_free_time = $realtime;
    wait_cycles(12);
    #(5.1);
    aresetn = 1;
    wait_cycles(8);
    check_reset_values(0, 1);
  endtask

  // each reset alone in the middle of traffic, with an access in the first cycle after it
  task automatic run_resets();
    logic [31:0] value;
    bus_result_t result;
    realtime released;
    int tries;
    int ticket;
    int edges;
    int clips_low;
    int clips_high;
    power_on(0);
    fill_random_coefficients(32'h0000_7e57);
    load_feq(0, 255);
    load_echo(0, 255);
    write_control(5);
    write_nco(0, 32'h4000_0000);
    rx_check = 1;
    tx_check = 1;
    release_converter();
    start_streams();
    map_ready_check = 1;
    fft_auto_first = 0;
    fft_auto_last = 255;
    fft_auto_next = 0;
    fft_auto = 1;
    map_auto_tones = 512;
    map_auto = 1;
    wait_locked(1, 1);
    wait_cycles(600);

    // IFFT samples at full scale, with mu_tx near 3/4, take the transmit resampler past both limits
    clips_low = tx_clips_low;
    clips_high = tx_clips_high;
    ifft_full_scale = 1;
    wait_time(sample_periods(150));
    ifft_full_scale = 0;
    clips_low = tx_clips_low - clips_low;
    clips_high = tx_clips_high - clips_high;
    if (clips_low == 0 || clips_high == 0)
      fail($sformatf("bench plan: full-scale IFFT samples clipped %0d outputs at -32768 and %0d at 32767", clips_low,
                     clips_high));
    wait_cycles(300);
    check_streams_locked("after full-scale IFFT samples");

    // core reset alone: bus accesses answer SLVERR, registers and pipelines restart, memories stay
    wait_cycles(1);
    #(2.9);
    core_rst_n = 0;
    reset_core_model();
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    bus_read(REG_ID, value, SLVERR);
    bus_write(REG_CONTROL, 32'h3, SLVERR);
    wait_cycles(6);
    #(4.4);
    first_bin_watch = 1;
    core_rst_n = 1;
    released = $realtime;
    streams_free_time = released;
    tries = 0;
    do begin
      await_read(issue_read(REG_ID, ANY_RESPONSE), result);
      tries++;
      if (result.response == OKAY && result.data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h after the core reset", result.data));
      if (result.response != OKAY && result.response != SLVERR)
        fail($sformatf("ID read answered %0d after the core reset", result.response));
    end while (result.response != OKAY && tries < 12);
    if (result.response != OKAY)
      fail("register bus still answers SLVERR after the core reset ended");
    wait_cycles(8);
    if (first_bin_watch)
      fail("no bin taken after the core reset");
    else if (first_bin_time - released > core_cycles(SETTLE_CYCLES))
      fail($sformatf("first bin after the core reset taken %0.0f cycles after the release",
                     (first_bin_time - released) / core_cycles(1)));
    check_reset_values(0, 0);
    rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
    tx_permit_until = rx_permit_until;
    tx_hold_until = rx_permit_until;
    wait_time(sample_periods(RESYNC_SAMPLES) + core_cycles(4));
    check_streams_locked("after the core reset");

    // sample reset alone: FIFOs empty and restart, no error, the core untouched; it asserts in a
    // low phase of afe_clk, so that the next edge is a rising one
    sample_reset(9, 13.1, 6, 1);
    if (strobe_resets_checked == 0)
      fail("bench plan: no sample reset asserted in a low phase of afe_clk");
    check_errors("after the sample reset");
    wait_cycles(200);

    // register-bus reset alone, with a write in flight; the core keeps its registers
    bus_write(REG_IRQ_ENABLE, 32'h40);
    ticket = issue_write(REG_PILOT, 32'h0003_0123, 4'hF, ANY_RESPONSE);
    @(posedge aclk);
    #(3.3);
    aresetn = 0;
    await_write(ticket, result);
    repeat (5) @(posedge aclk);
    #(7.2);
    aresetn = 1;
    released = $realtime;
    await_read(issue_read(REG_IRQ_ENABLE), result);
    edges = int'((result.accept_time - released) / (aclk_slow ? 4.0 * core_period : 2.0 * core_period) + 0.5);
    if (result.dropped || result.response != OKAY || result.data != 32'h40)
      fail($sformatf("IRQ_ENABLE reads 0x%08h (response %0d) after the register-bus reset, expected 0x40",
                     result.data, result.response));
    if (edges > 4)
      fail($sformatf("first read after the register-bus reset taken %0d aclk cycles after the release", edges));
    bus_expect(REG_CONTROL, 32'h4, 32'hFFFF_FFFF, "CONTROL after the register-bus reset");
    bus_write(REG_IRQ_ENABLE, 0);
    wait_cycles(300);
    stop_traffic();
    check_streams_locked("at the end");
    check_errors("at the end");
    test_mode_resets();
    resets_with_slips();
  endtask

  // STATE and DISPLACEMENT as a reset of another domain must leave them
  task automatic expect_slip_state(string where);
    logic [31:0] state;
    bus_read(REG_STATE, state);
    if (state[0] != 1 || int'(state[3:1]) != pass_queue.size() || pass_queue.size() == 0)
      fail($sformatf("STATE 0x%02h %s, expected busy with %0d entries queued", state, where, pass_queue.size()));
    if (framer.commanded == 0)
      fail($sformatf("bench plan: no step pending %s", where));
    check_displacement(where);
    check_slip_count();
  endtask

  // each domain's reset alone with a step pending and a pass queued, and an access in the first
  // cycle after it: the bus and sample resets keep the framer, the queue, D and M, the core reset
  // clears them, and bins held from before it are equalized with the words as stored
  task automatic resets_with_slips();
    longint symbol;
    realtime released;
    bus_result_t result;
    int edges;
    // the bins held across the core reset carry tags of the old framing, so echo pairing and the
    // banks it holds are left out here
    start_slip_traffic(0, 0, 32'h3000_0000, 700, 32'h0);
    map_ready_check = 0;
    error_free[REF_LATE] = 1;
    error_free[REF_OVERWRITTEN] = 1;
    u_converter.check_pattern = 1;
    symbol = last_framed.symbol + 2;
    step_codes[symbol] = "P";
    wait_framed(symbol - 1, 0);
    fft_hold = 1;
    wait_framed(symbol, framer.midpoint() + 120);
    controller_on = 0;
    command_steps(2'b10);

    // register-bus reset alone, the first read in the first aclk cycle after it
    @(posedge aclk);
    #(4.1);
    aresetn = 0;
    repeat (4) @(posedge aclk);
    #(6.3);
    aresetn = 1;
    released = $realtime;
    await_read(issue_read(REG_STATE), result);
    edges = int'((result.accept_time - released) / (2.0 * core_period) + 0.5);
    if (edges > 4)
      fail($sformatf("first read after the register-bus reset taken %0d aclk cycles after the release", edges));
    expect_slip_state("after the register-bus reset alone");

    // sample reset alone: the framing slips by the samples lost and nothing else changes
    sample_reset(8, 17.9, 6);
    expect_slip_state("after the sample reset alone");

    // core reset alone: the held bins are taken in the first cycle fft_ready rises
    wait_cycles(1);
    #(3.7);
    core_rst_n = 0;
    reset_core_model();
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    wait_cycles(8);
    #(2.6);
    first_bin_watch = 1;
    fft_hold = 0;
    core_rst_n = 1;
    released = $realtime;
    streams_free_time = released;
    wait_cycles(SETTLE_CYCLES);
    if (first_bin_watch)
      fail("no held bin taken after the core reset");
    else if (first_bin_time - released > core_cycles(SETTLE_CYCLES))
      fail($sformatf("first held bin taken %0.0f cycles after the core reset", (first_bin_time - released) / core_cycles(1)));
    wait_cycles(16);
    check_state_model("after the core reset");
    check_displacement("after the core reset");
    rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
    wait_time(sample_periods(RESYNC_SAMPLES) + core_cycles(4));
    check_streams_locked("after the core reset with slips");
    drain_outputs(20000);
    fft_model = 0;
    map_paced = 0;
  endtask

  // an overload of one converter FIFO; its bits may show until it has settled, then never again
  task automatic fifo_episode(bit receive, int samples);
    logic [31:0] value;
    int bit_index;
    bit_index = receive ? RX_OVERFLOW : TX_UNDERFLOW;
    error_free[bit_index] = 1;

    // the counted turns that follow an overflow can drain the FIFO at a turn
    if (receive)
      error_free[RX_UNDERFLOW] = 1;
    rx_permit($realtime + sample_periods(samples + RESYNC_SAMPLES));
    tx_permit($realtime + sample_periods(samples + RESYNC_SAMPLES));
    if (receive)
      rxs_enable = 0;
    else
      ifft_enable = 0;
    wait_time(sample_periods(samples));
    rxs_enable = 1;
    ifft_enable = 1;
    wait_error_bit(bit_index, 12, receive ? "receive back-pressure" : "the IFFT stopping");
    wait_time(sample_periods(60));
    read_errors(value);
    error_free[bit_index] = 0;
    error_free[RX_UNDERFLOW] = 0;
    wait_time(sample_periods(40));
    read_errors(value);
    if (value[3:0] != 0)
      fail($sformatf("ERRORS 0x%02h 100 samples after the %s overload ended", value, receive ? "receive" : "transmit"));
    check_streams_locked("after the FIFO overload");
  endtask

  // FIFO events, an event meeting its clearing read, and one-domain resets after odd events
  task automatic run_errors();
    int in_clearing_read;
    int in_next_read;
    logic [31:0] value;
    realtime base;
    map_entry_t word;
    longint phase;
    int ticket;
    int outputs;
    int transfers;
    int borrows;
    int slip;
    int mu;
    int most_open;
    realtime idle_time;
    bus_result_t result;
    power_on(0);
    fill_random_coefficients(32'h0000_e770);
    load_feq(0, 3);
    write_nco(0, 32'h2000_0000);
    rx_check = 1;
    tx_check = 1;
    release_converter();
    start_streams();
    wait_locked(1, 1);

    // receive symbol 0 pairs with no transmit symbol; every later one finds the mapper stopped
    push_symbol(0, 0, 32'h0000_e000);
    drain_outputs();
    read_errors(value);
    if (value[REF_LATE])
      fail("ref_late set by receive symbol 0, which has no transmit symbol to pair with");

    // ref_late at every offset around the clearing read; each event must show exactly once
    in_clearing_read = 0;
    in_next_read = 0;
    for (int offset = 0; offset <= 30; offset++) begin
      align_bus();
      base = $realtime;
      push_symbol(0, 0, 32'h0000_e100 + offset, base + core_cycles(offset));
      read_errors(value);
      in_clearing_read += value[REF_LATE];
      wait_cycles(40);
      read_errors(value);
      in_next_read += value[REF_LATE];
    end
    drain_outputs();
    note($sformatf("ref_late swept across the clearing read: %0d shown by that read, %0d by the next", in_clearing_read,
                   in_next_read));
    if (in_clearing_read == 0 || in_next_read == 0)
      fail("the sweep never put ref_late on both sides of the clearing read");

    // irq follows the enabled bits
    bus_write(REG_IRQ_ENABLE, 1 << REF_LATE);
    push_symbol(0, 0, 32'h0000_e200);
    drain_outputs();
    wait_cycles(12);
    if (irq !== 1)
      fail("irq low with ref_late set and enabled");
    read_errors(value);
    repeat (3) @(posedge aclk);
    #1;
    if (irq !== 0)
      fail("irq high after the clearing read");
    bus_write(REG_IRQ_ENABLE, 1 << SLIP_OVERFLOW);
    push_symbol(0, 0, 32'h0000_e201);
    drain_outputs();
    wait_cycles(12);
    if (irq !== 0)
      fail("irq high for a disabled bit");
    read_errors(value);
    bus_write(REG_IRQ_ENABLE, 0);

    // receive overflow and transmit underflow
    fifo_episode(1, 40);
    fifo_episode(0, 40);

    // one transmit underflow, then the core reset alone, which drops irq with the bus idle
    fifo_episode(0, 30);
    bus_write(REG_IRQ_ENABLE, 1 << REF_LATE);
    push_symbol(0, 0, 32'h0000_e202);
    drain_outputs();
    wait_cycles(12);
    if (irq !== 1)
      fail("irq low with ref_late set and enabled");
    wait_cycles(1);
    #(4.1);
    core_rst_n = 0;
    reset_core_model();
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    wait_cycles(16);
    #(2.2);
    core_rst_n = 1;
    streams_free_time = $realtime;
    wait_cycles(6);
    rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
    tx_permit_until = rx_permit_until;
    tx_hold_until = rx_permit_until;
    wait_time(sample_periods(RESYNC_SAMPLES + 20));
    if (irq !== 0)
      fail("irq still high after the core reset, with the register bus idle");
    read_errors(value);
    if (value != 0)
      fail($sformatf("ERRORS 0x%02h after the core reset alone", value));
    check_streams_locked("after the core reset");

    // one-bin receive symbols against a mapper that stops at tone 99 of transmit symbol 1;
    // symbol 2 finds that bank incomplete and symbol 3 passes it, and once the offset is raised
    // to 3 symbol 4 pairs with it again and must still find it incomplete
    load_echo(0, 0);
    push_map_symbol(512, 32'h0000_e300, 0, 0, 0);
    for (int k = 0; k < 100; k++) begin
      word.data = random_word(32'h0000_e301, k, 30000);
      word.last = 0;
      word.not_before = 0;
      map_queue.push_back(word);
    end
    wait_map_drained();
    for (int r = 0; r < 4; r++) begin
      push_symbol(0, 0, 32'h0000_e310 + r);
      drain_outputs();
    end
    read_errors(value);
    write_reference(3);
    push_symbol(0, 0, 32'h0000_e314);
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    if (!value[REF_LATE])
      fail("receive symbol 4 found the incomplete bank of transmit symbol 1 valid");
    for (int r = 1; r < 5; r++)
      if ((r == 1) != (rx_symbols[r].echo_state == ECHO_USE))
        fail($sformatf("bench plan: receive symbol %0d finds its reference %s", r,
                       choose(rx_symbols[r].echo_state == ECHO_USE, "valid", "not valid")));

    // A complete bank also goes stale once a receive symbol pairs with a newer transmit symbol.
    // Transmit symbols 1 to 3 are completed, symbol 5 at offset 1 pairs with the missing 4, and
    // symbol 6 at offset 3 pairs with 3 in bank 1 again and must skip echo and report it late.
    load_feq(2047, 2047);
    push_symbol(2047, 2047, 32'h0000_e315);
    drain_outputs();
    for (int k = 100; k < 512; k++) begin
      word.data = random_word(32'h0000_e301, k, 30000);
      word.last = (k == 511);
      word.not_before = 0;
      map_queue.push_back(word);
    end
    push_map_symbol(512, 32'h0000_e302, 0, 0, 2);
    push_map_symbol(512, 32'h0000_e303, 0, 0, 3);
    wait_map_drained();
    write_reference(1);
    push_symbol(0, 0, 32'h0000_e316);
    push_symbol(2047, 2047, 32'h0000_e317);
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    write_reference(3);
    push_symbol(0, 0, 32'h0000_e318);
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    if (!value[REF_LATE])
      fail("receive symbol 6 found the complete but stale bank of transmit symbol 3 valid");
    if (rx_symbols.size() != 7 || rx_symbols[6].paired != 3 || rx_symbols[6].echo_state == ECHO_USE)
      fail("bench plan: receive symbol 6 does not pair with the stale transmit symbol 3");

    // the same in bank 0, where symbol 7 at offset 1 uses transmit symbol 6, symbol 8 pairs with
    // the missing 7, and symbol 9 at offset 3 pairs with 6 again
    push_symbol(2047, 2047, 32'h0000_e319);
    drain_outputs();
    for (int t = 4; t < 7; t++)
      push_map_symbol(512, 32'h0000_e300 + t, 0, 0, t);
    wait_map_drained();
    write_reference(1);
    for (int r = 7; r < 9; r++) begin
      push_symbol(0, 0, 32'h0000_e320 + 2 * r);
      push_symbol(2047, 2047, 32'h0000_e321 + 2 * r);
    end
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    write_reference(3);
    push_symbol(0, 0, 32'h0000_e332);
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    if (!value[REF_LATE])
      fail("receive symbol 9 found the complete but stale bank of transmit symbol 6 valid");
    if (rx_symbols.size() != 10 || rx_symbols[7].echo_state != ECHO_USE || rx_symbols[9].paired != 6
        || rx_symbols[9].echo_state == ECHO_USE)
      fail("bench plan: receive symbols 7 and 9 do not both pair with transmit symbol 6");

    // receive overflows of two lengths, each followed by the sample reset alone
    for (int trial = 0; trial < 2; trial++) begin
      fifo_episode(1, 19 + trial);
      sample_reset(7 + trial, 9.4 + 11.0 * trial, 6);
      wait_time(sample_periods(20));
      read_errors(value);
      if (value != 0)
        fail($sformatf("ERRORS 0x%02h after the sample reset alone", value));
    end

    // one transmit underflow, then the register-bus reset alone
    fifo_episode(0, 30);
    @(posedge aclk);
    #(6.6);
    aresetn = 0;
    repeat (4) @(posedge aclk);
    #(3.1);
    aresetn = 1;
    wait_time(sample_periods(30));
    read_errors(value);
    if (value != 0)
      fail($sformatf("ERRORS 0x%02h after the register-bus reset alone", value));
    check_streams_locked("at the end");

    // a first bin two tags ahead and a bin with another tag inside a symbol are equalized all the
    // same and set tag_error, which irq follows; the bins after them follow the new tags
    load_feq(2047, 2047);
    load_feq(1, 1);
    bus_write(REG_IRQ_ENABLE, 1 << TAG_ERROR);
    push_symbol(2047, 2047, 32'h0000_e400);
    if (bench_fault != "tags_follow")
      bin_queue[bin_queue.size() - 1].tag = (drive_tag + 3) % 8;
    drain_outputs();
    wait_cycles(12);
    if (irq !== 1)
      fail("irq low with tag_error set and enabled");
    read_errors(value);
    if (!value[TAG_ERROR])
      fail("a first bin two tags ahead left tag_error clear");
    push_symbol(0, 1, 32'h0000_e401);
    bin_queue[bin_queue.size() - 1].tag = (drive_tag + 5) % 8;
    push_symbol(0, 0, 32'h0000_e402);
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    if (!value[TAG_ERROR])
      fail("a bin with another tag inside a symbol left tag_error clear");
    bus_write(REG_IRQ_ENABLE, 0);
    push_symbol(2047, 2047, 32'h0000_e403);
    drain_outputs();
    wait_cycles(12);
    read_errors(value);
    if (value[TAG_ERROR])
      fail("tag_error set by a bin that follows the tags");
  endtask

  // register map, coefficient access against a pass and a stream read, back-pressure, loop
  task automatic check_register_map();
    logic [31:0] value;
    bus_result_t write_result;
    bus_result_t read_result;
    int write_ticket;
    int read_ticket;
    logic [15:0] unmapped [8];

    // decoding
    bus_expect(16'h0003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    unmapped = '{16'h004C, 16'h0100, 16'h3FFC, 16'h7800, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC};
    for (int i = 0; i < 8; i++) begin
      bus_read(unmapped[i], value, DECERR);
      bus_write(unmapped[i], 32'hFFFF_FFFF, DECERR);
    end
    bus_write(REFERENCE0_BASE + 16'h10, 32'h1234_5678, SLVERR);
    bus_write(REFERENCE1_BASE + 16'h7FC, 32'h1234_5678, SLVERR);

    // fields, byte strobes and read-only registers
    bus_write(REG_CONTROL, 32'hFFFF_FFFF);
    bus_expect(REG_CONTROL, 32'h7, 32'hFFFF_FFFF, "CONTROL");
    bus_write(REG_CONTROL, 32'h0, OKAY, 4'b1110);
    bus_expect(REG_CONTROL, 32'h7, 32'hFFFF_FFFF, "CONTROL after a write without byte 0");
    bus_write(REG_CONTROL, 32'h4);
    bus_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_expect(REG_IRQ_ENABLE, 32'hFF, 32'hFFFF_FFFF, "IRQ_ENABLE");
    bus_write(REG_IRQ_ENABLE, 0, OKAY, 4'b1110);
    bus_expect(REG_IRQ_ENABLE, 32'hFF, 32'hFFFF_FFFF, "IRQ_ENABLE after a write without byte 0");
    bus_write(REG_IRQ_ENABLE, 0);
    bus_write(REG_PILOT, 32'hFFFF_FFFF);
    bus_expect(REG_PILOT, 32'h0003_07FF, 32'hFFFF_FFFF, "PILOT");
    bus_write(REG_PILOT, 32'h0, OKAY, 4'b0010);
    bus_expect(REG_PILOT, 32'h0003_00FF, 32'hFFFF_FFFF, "PILOT after a write of byte 1");
    bus_write(REG_PILOT, 32'h0001_0500, OKAY, 4'b1101);
    bus_expect(REG_PILOT, 32'h0001_0000, 32'hFFFF_FFFF, "PILOT after a write without byte 1");
    bus_write(REG_PILOT, 0);
    bus_write(REG_LOOP_GAIN, 32'hFFFF_FFFF);
    bus_expect(REG_LOOP_GAIN, 32'h0000_0F0F, 32'hFFFF_FFFF, "LOOP_GAIN");
    bus_write(REG_LOOP_GAIN, 32'h0000_0305, OKAY, 4'b1110);
    bus_expect(REG_LOOP_GAIN, 32'h0000_030F, 32'hFFFF_FFFF, "LOOP_GAIN after a write of byte 1");
    bus_write(REG_LOOP_GAIN, 32'h0000_0A06, OKAY, 4'b0001);
    bus_expect(REG_LOOP_GAIN, 32'h0000_0306, 32'hFFFF_FFFF, "LOOP_GAIN after a write of byte 0");
    bus_write(REG_LOOP_GAIN, 0);
    bus_write(REG_NCO_NOMINAL, 32'hA5C3_1E0F);
    bus_write(REG_NCO_NOMINAL, 32'h1122_3344, OKAY, 4'b0101);
    bus_expect(REG_NCO_NOMINAL, 32'hA522_1E44, 32'hFFFF_FFFF, "NCO_NOMINAL after a write of bytes 0 and 2");
    bus_expect(REG_NCO_INCREMENT, 32'hA522_1E44, 32'hFFFF_FFFF, "NCO_INCREMENT with the loop off");
    bus_write(REG_NCO_NOMINAL, 0);
    bus_write(REG_NCO_PHASE, 32'h8765_4321);
    bus_expect(REG_NCO_PHASE, 32'h8765_4321, 32'hFFFF_FFFF, "NCO_PHASE");
    bus_write(REG_NCO_PHASE, 0);
    bus_write(REG_REFERENCE, 32'hFFFF_FFFF);
    bus_expect(REG_REFERENCE, 32'h3, 32'hFFFF_FFFF, "REFERENCE");
    bus_write(REG_REFERENCE, 32'h0000_0002, OKAY, 4'b1110);
    bus_expect(REG_REFERENCE, 32'h3, 32'hFFFF_FFFF, "REFERENCE after a write without byte 0");
    bus_write(REG_REFERENCE, 1);
    bus_write(REG_EXTENSION, 32'hFFFF_FFFF);
    bus_expect(REG_EXTENSION, 32'h03FF_03FF, 32'hFFFF_FFFF, "EXTENSION");
    bus_write(REG_EXTENSION, 32'h0012_0034, OKAY, 4'b0011);
    bus_expect(REG_EXTENSION, 32'h03FF_0034, 32'hFFFF_FFFF, "EXTENSION after a write of bytes 0 and 1");
    bus_write(REG_EXTENSION, EXTENSION_RESET);
    bus_write(REG_SLIP_BOUND, 32'hFFFF_FFFF);
    bus_expect(REG_SLIP_BOUND, 32'h00FF_00FF, 32'hFFFF_FFFF, "SLIP_BOUND");
    bus_write(REG_SLIP_BOUND, 32'h0005_0003, OKAY, 4'b0100);
    bus_expect(REG_SLIP_BOUND, 32'h0005_00FF, 32'hFFFF_FFFF, "SLIP_BOUND after a write of byte 2");
    bus_write(REG_SLIP_BOUND, SLIP_BOUND_RESET);
    bus_write(REG_STEP_MARGIN, 32'hFFFF_FFFF);
    bus_expect(REG_STEP_MARGIN, 32'h0000_FFFF, 32'hFFFF_FFFF, "STEP_MARGIN");
    bus_write(REG_STEP_MARGIN, 32'h0000_1234, OKAY, 4'b0001);
    bus_expect(REG_STEP_MARGIN, 32'h0000_FF34, 32'hFFFF_FFFF, "STEP_MARGIN after a write of byte 0");
    bus_write(REG_STEP_MARGIN, STEP_MARGIN_RESET);
    bus_write(REG_DISPLACEMENT, 32'hFFFF_FFFF);
    bus_expect(REG_DISPLACEMENT, 0, 32'hFFFF_FFFF, "DISPLACEMENT after a write");
    bus_write(REG_ID, 0);
    bus_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    bus_write(REG_SLIP_COUNT, 32'h55);
    bus_write(REG_NCO_INCREMENT, 32'h55);
    bus_write(REG_LOOP_INTEGRAL, 32'h55);
    bus_write(REG_STATE, 32'h7F);
    bus_expect(REG_SLIP_COUNT, 0, 32'hFFFF_FFFF, "SLIP_COUNT after a write");
    bus_expect(REG_NCO_INCREMENT, 0, 32'hFFFF_FFFF, "NCO_INCREMENT after a write");
    bus_expect(REG_LOOP_INTEGRAL, 0, 32'hFFFF_FFFF, "LOOP_INTEGRAL after a write");
    bus_expect(REG_STATE, 0, 32'hFFFF_FFFF, "STATE after a write");

    // coefficient byte strobes
    bus_write(FEQ_BASE + 16'h0C, 32'hAAAA_5555);
    bus_write(FEQ_BASE + 16'h0C, 32'h1122_3344, OKAY, 4'b0101);
    bus_expect(FEQ_BASE + 16'h0C, 32'hAA22_5544, 32'hFFFF_FFFF, "FEQ tone 3 after a write of bytes 0 and 2");
    bus_write(ECHO_BASE + 16'h7FC, 32'h0F0F_F0F0);
    bus_write(ECHO_BASE + 16'h7FC, 32'h1234_5678, OKAY, 4'b1010);
    bus_expect(ECHO_BASE + 16'h7FC, 32'h120F_56F0, 32'hFFFF_FFFF, "echo tone 511 after a write of bytes 1 and 3");

    // a read and a write arriving together: the read goes first
    bus_write(REG_PILOT, 32'h0000_0111);
    write_ticket = issue_write(REG_PILOT, 32'h0000_0222);
    read_ticket = issue_read(REG_PILOT);
    await_write(write_ticket, write_result);
    await_read(read_ticket, read_result);
    if (read_result.data != 32'h111)
      fail($sformatf("PILOT read beside a write returns 0x%08h, expected the old 0x111", read_result.data));
    bus_expect(REG_PILOT, 32'h222, 32'hFFFF_FFFF, "PILOT after the write");
    bus_write(REG_PILOT, 0);
  endtask

  // a reference read while the mapper fills the same bank, and one dropped by a register-bus reset
  task automatic check_reference_reads();
    bus_result_t result;
    logic [31:0] value;
    int ticket;
    for (int bank = 0; bank < 2; bank++) begin
      push_map_symbol(512, 32'h0000_ac00 + bank, 0, 0, bank);
      while (tx_symbols.size() <= bank || map_tone < 64)
        wait_cycles(1);
      ticket = issue_read((bank == 0 ? REFERENCE0_BASE : REFERENCE1_BASE) + 16'(4 * (3 + bank)), ANY_RESPONSE);
      if (bank == 1) begin
        repeat (20) @(posedge aclk);
        #(3.3);
        aresetn = 0;
      end
      await_read(ticket, result);
      if (bank == 0 && result.dropped)
        fail("reference bank 0 read beside the mapper dropped");
      else if (!result.dropped && result.response != OKAY)
        fail($sformatf("reference bank %0d read beside the mapper answered %0d", bank, result.response));
      else if (!result.dropped && result.data != tx_words[bank * 512 + 3 + bank])
        fail($sformatf("reference bank %0d tone %0d read beside the mapper returns 0x%08h, written 0x%08h", bank,
                       3 + bank, result.data, tx_words[bank * 512 + 3 + bank]));
      if (bank == 1) begin
        if (!result.dropped)
          note("reference read was answered before the register-bus reset");
        repeat (5) @(posedge aclk);
        #(7.2);
        aresetn = 1;
      end
      wait_map_drained();
    end
    check_reference_windows();
  endtask

  // coefficient windows: FEQ, echo and reference
  function automatic logic [15:0] window_address(int window, int bank, int tone);
    case (window)
      0: return FEQ_BASE + 16'(4 * tone);
      1: return ECHO_BASE + 16'(4 * tone);
      default: return (bank == 0 ? REFERENCE0_BASE : REFERENCE1_BASE) + 16'(4 * tone);
    endcase
  endfunction

  function automatic logic [31:0] window_word(int window, int bank, int tone);
    case (window)
      0: return feq_store[current_version()][tone];
      1: return echo_versions[current_version()][tone];
      default: return tx_words[bank * 512 + tone];
    endcase
  endfunction

  function automatic void store_window_word(int window, int tone, logic [31:0] value);
    if (window == 0) begin
      feq_store[current_version()][tone] = value;
      feq_known[tone] = 1;
    end else if (window == 1) begin
      echo_versions[current_version()][tone] = value;
      echo_known[tone] = 1;
    end
  endfunction

  // A register-bus reset in each aclk cycle of FEQ, echo and reference reads and writes, early
  // and late in the cycle, from the address phase to the cycle a held response is taken. No
  // response may show while aresetn is low or after it until the next address is taken. The
  // access offered as the reset ends is taken at the first edge the synchronizer allows and
  // answered correctly, and a write cut by the reset lands whole or not at all.
  task automatic check_bus_reset_sweep();
    string window_names [3];
    string phase_names [5];
    int first_tones [3];
    int phase_counts [5];
    bus_result_t result;
    bus_result_t after;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] merged;
    logic [31:0] value;
    logic [3:0] strobe;
    logic [15:0] address;
    logic [1:0] write_response;
    realtime period;
    realtime start;
    realtime released;
    string name;
    string where;
    bit writing;
    int window;
    int bank;
    int tone;
    int due;
    int phase;
    int edges;
    int trial;
    int ticket;
    window_names = '{"FEQ", "echo", "reference"};
    phase_names = '{"address phase", "core access pending", "response completing", "response waiting for ready",
                    "response taken"};
    first_tones = '{1500, 300, 100};
    period = aclk_slow ? 4.0 * core_period : 2.0 * core_period;
    load_feq(first_tones[0] - 1, first_tones[0] + SWEEP_TONES);
    load_echo(first_tones[1] - 1, first_tones[1] + SWEEP_TONES);
    for (int kind = 0; kind < 6; kind++) begin
      window = kind / 2;
      writing = kind % 2;
      write_response = (window == 2) ? SLVERR : OKAY;
      strobe = (window == 1) ? 4'b0110 : 4'hF;
      name = $sformatf("%s %s", window_names[window], choose(writing, "write", "read"));

      // aclk edge at which the response of an undisturbed access rises
      tone = first_tones[window] - 1;
      address = window_address(window, 0, tone);
      align_bus();
      start = $realtime - DRIVE_DELAY;
      if (writing)
        await_write(issue_write(address, window_word(window, 0, tone), strobe, write_response), result);
      else
        await_read(issue_read(address, OKAY, window_word(window, 0, tone), 32'hFFFF_FFFF, 0, name), result);
      due = int'((response_rise_time - start) / period);
      if (due < 3 || 2 * (due + 3) > SWEEP_TONES)
        fail($sformatf("bench plan: %s response rises at aclk edge %0d, outside 3 to %0d", name, due,
                       SWEEP_TONES / 2 - 3));

      // the sweep
      trial = 0;
      phase_counts = '{0, 0, 0, 0, 0};
      for (int cycle_index = 0; cycle_index <= due + 2; cycle_index++)
        for (int late = 0; late < 2; late++) begin
          bank = trial % 2;
          tone = first_tones[window] + trial;
          address = window_address(window, bank, tone);
          old_word = window_word(window, bank, tone);
          new_word = random_word(32'h0000_5e00 + kind, trial, 20000);
          merged = merge_bytes(old_word, new_word, strobe);
          trial++;
          u_bus.ready_delay = 2;
          align_bus();
          start = $realtime - DRIVE_DELAY;
          if (writing)
            ticket = issue_write(address, new_word, strobe, ANY_RESPONSE);
          else
            ticket = issue_read(address, ANY_RESPONSE);
          #((cycle_index + (late ? 0.7 : 0.2)) * period - DRIVE_DELAY);
          if (s_axi_arvalid || s_axi_awvalid || s_axi_wvalid)
            phase = 0;
          else if ((s_axi_bvalid && !s_axi_bready) || (s_axi_rvalid && !s_axi_rready))
            phase = 3;
          else if (s_axi_bvalid || s_axi_rvalid)
            phase = 4;
          else if (cycle_index == due - 1)
            phase = 2;
          else
            phase = 1;
          phase_counts[phase]++;
          where = $sformatf("%s at 0x%04h with aresetn asserted %s in aclk cycle %0d (%s)", name, address,
                            choose(late, "late", "early"), cycle_index, phase_names[phase]);
          valid_in_reset = 0;
          valid_after_reset = 0;
          address_offered = 0;
          reset_watch = 1;
          aresetn = 0;

          // the valid outputs fall with the asserting reset, not at an edge
          #(0.5);
          count_stray_valid();
          if (writing)
            await_write(ticket, result);
          else
            await_read(ticket, result);
          u_bus.ready_delay = 0;
          repeat (4) @(posedge aclk);
          #(7.2);

          // the access offered as the reset ends
          aresetn = 1;
          released = $realtime;
          if (writing || window == 2) begin
            if (!writing)
              tone++;
            await_read(issue_read(window_address(window, bank, tone)), after);
            value = after.data;
          end else
            await_write(issue_write(address, new_word), after);
          reset_watch = 0;
          edges = int'($ceil((after.accept_time - released) / period));
          if (after.dropped || after.response != OKAY)
            fail($sformatf("first access after a reset of the %s answered %0d%s", where, after.response,
                           choose(after.dropped, " (dropped)", "")));
          if (edges > 4)
            fail($sformatf("first access after a reset of the %s taken at aclk edge %0d after the release", where,
                           edges));
          if (valid_in_reset > 0)
            fail($sformatf("%s: BVALID or RVALID high with aresetn low, %0d times from %0.3f ns", where,
                           valid_in_reset, first_stray_time));
          if (valid_after_reset > 0)
            fail($sformatf("%s: stray BVALID or RVALID after the release, %0d times from %0.3f ns", where,
                           valid_after_reset, first_stray_time));

          // every swept access is still in flight when aresetn falls
          if (!result.dropped)
            fail($sformatf("%s answered %0d with 0x%08h instead of being dropped", where, result.response,
                           result.data));

          // the word afterwards
          if (writing && window == 2) begin
            if (value != old_word)
              fail($sformatf("reference bank %0d tone %0d reads 0x%08h after the dropped write, expected 0x%08h", bank,
                             tone, value, old_word));
          end else if (writing) begin
            if (value != merged && value != old_word)
              fail($sformatf("%s tone %0d reads 0x%08h after the dropped write, expected 0x%08h or 0x%08h",
                             window_names[window], tone, value, merged, old_word));
            store_window_word(window, tone, value);
          end else if (window == 2) begin
            if (value != window_word(window, bank, tone))
              fail($sformatf("reference bank %0d tone %0d reads 0x%08h after the release, expected 0x%08h", bank, tone,
                             value, window_word(window, bank, tone)));
          end else begin
            store_window_word(window, tone, new_word);
            bus_expect(address, new_word, 32'hFFFF_FFFF,
                       $sformatf("%s tone %0d written after a cut read", window_names[window], tone));
          end
        end
      for (int p = 0; p < 5; p++)
        if (phase_counts[p] == 0)
          fail($sformatf("bench plan: no register-bus reset of a %s met the %s", name, phase_names[p]));
      note($sformatf("%s: response due at aclk edge %0d, %0d resets swept", name, due, trial));
    end
  endtask

  task automatic run_access();
    int version;
    logic [31:0] value;
    logic [31:0] word;
    bus_result_t write_result;
    bus_result_t read_result;
    int write_ticket;
    int read_ticket;
    realtime idle_time;
    int most_open;
    int loop_tones [3];
    int kps [3];
    int kis [3];
    int nominals [3];
    int error;
    int integral;
    int increment;
    longint z_re;
    longint z_im;
    logic [31:0] y;
    power_on(0);
    check_register_map();
    fill_random_coefficients(32'h0000_acce);
    load_feq(0, 127);
    load_feq(1000, 1000);
    write_control(0);

    check_reference_reads();
    check_bus_reset_sweep();

    // bus writes to the FEQ word that single-bin symbols of tone 1000 read every cycle
    reset_versions();
    latency_check = 1;
    fft_auto_first = 1000;
    fft_auto_last = 1000;
    fft_auto_next = 1000;
    fft_auto = 1;
    wait_cycles(20);
    for (int i = 0; i < 16; i++) begin
      word = random_word(32'h0000_f0e0, i, 20000);
      version = add_word_version(1000, word, $realtime, 1.0e30);
      bus_write(FEQ_BASE + 16'(4 * 1000), word);
      version_low_time[version] = last_accept_time - core_cycles(3);
      version_high_time[version] = last_response_time;
      wait_cycles(i % 5);
    end
    wait_cycles(20);
    fft_auto = 0;
    drain_outputs();
    note($sformatf("tone 1000 read %0d coefficient copies", newest_resolved_version));
    reset_versions();

    // back-pressure on every stream, with the converter running
    write_nco(0, 32'h6000_0000);
    rx_check = 1;
    tx_check = 1;
    release_converter();
    start_streams();
    wait_locked(1, 1);
    latency_check = 0;
    fft_auto_first = 0;
    fft_auto_last = 127;
    fft_auto_next = 0;
    fft_auto = 1;
    map_auto = 1;
    map_gap_percent = 30;
    fft_gap_percent = 15;
    eq_ready_percent = 55;
    rxs_ready_percent = 70;
    ifft_gap_percent = 20;
    fft_ready_low_cycles = 0;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(250);
      eq_ready_hold = 20 + 3 * i;
    end
    eq_ready_percent = 100;
    fft_gap_percent = 0;
    stop_traffic();
    if (fft_ready_low_cycles == 0)
      fail("fft_ready never fell under eq_ready back-pressure");
    rxs_ready_percent = 100;
    ifft_gap_percent = 0;
    map_gap_percent = 0;
    wait_cycles(100);
    check_streams_locked("after back-pressure");
    check_errors("after back-pressure");
    note($sformatf("%0d tones delivered, %0d receive and %0d transmit samples checked", eq_outputs, rx_checked,
                   tx_checked));

    // timing loop with the converter stopped, so that no sample moves the NCO
    afe_rst_n = 0;
    rx_check = 0;
    tx_check = 0;
    rxs_enable = 0;
    ifft_enable = 0;
    wait_cycles(20);
    loop_tones = '{64, 127, 1000};
    kps = '{0, 7, 15};
    kis = '{0, 3, 15};
    nominals = '{32'h0001_0000, -32'h0000_0400, 32'h7FFF_FF00};
    integral = 0;
    for (int setting = 0; setting < 3; setting++) begin
      bus_write(REG_PILOT, loop_tones[setting] | (int'(setting[0]) << 16) | (int'(setting[1]) << 17));
      bus_write(REG_LOOP_GAIN, kps[setting] | (kis[setting] << 8));
      bus_write(REG_NCO_NOMINAL, nominals[setting]);
      write_control(2);
      for (int bin = 0; bin < 3; bin++) begin
        y = random_word(32'h0000_100b + setting, bin, 30000);
        push_symbol(loop_tones[setting], loop_tones[setting], 32'h0000_100b + setting, 0);
        bin_queue[bin_queue.size() - 1].y = y;
        drain_outputs();
        wait_cycles(16);
        tone_product(y, feq_store[current_version()][loop_tones[setting]], 0, 0, 0, z_re, z_im);
        error = pilot_error(z_re, z_im, setting[0], setting[1]);
        loop_update(error, kps[setting], kis[setting], nominals[setting], integral, increment);
        bus_expect(REG_LOOP_INTEGRAL, integral, 32'hFFFF_FFFF,
                   $sformatf("LOOP_INTEGRAL after pilot bin %0d of setting %0d (error %0d)", bin, setting, error));
        bus_expect(REG_NCO_INCREMENT, increment, 32'hFFFF_FFFF,
                   $sformatf("NCO_INCREMENT after pilot bin %0d of setting %0d", bin, setting));
      end
    end

    // with the loop off the integral holds and the increment is the nominal one
    write_control(0);
    push_symbol(loop_tones[2], loop_tones[2], 32'h0000_100f, 0);
    drain_outputs();
    wait_cycles(16);
    bus_expect(REG_LOOP_INTEGRAL, integral, 32'hFFFF_FFFF, "LOOP_INTEGRAL with the loop off");
    bus_expect(REG_NCO_INCREMENT, nominals[2], 32'hFFFF_FFFF, "NCO_INCREMENT with the loop off");
    bus_write(REG_NCO_NOMINAL, 0);
    check_errors("at the end");
  endtask

  // ADSL2+ converter alignment to dac_strobe across sample resets, FIFO events, moving mu
  task automatic run_converter_adsl();
    int slips_before;
    power_on(1);
    write_control(1);
    write_nco(0, 32'hC123_0000);
    rx_check = 1;
    tx_check = 1;
    release_converter();
    start_streams();
    wait_locked(1, 1);
    u_converter.check_pattern = 1;
    wait_cycles(300);

    // the divider restarts at a different phase after each sample reset
    sample_reset(9, 13.0, 6);
    wait_cycles(100);
    sample_reset(10, 41.5, 6);
    wait_cycles(100);
    sample_reset(11, 27.3, 6);
    wait_cycles(100);
    if (u_converter.phase_changes == 0)
      fail("dac_strobe kept one phase across three sample resets of different lengths");

    // FIFO events in ADSL2+
    fifo_episode(1, 30);
    fifo_episode(0, 30);

    // a delay that moves by about four samples a symbol, with carries and then borrows, holds its
    // integer part at +1 and -2 and steps at the midpoints it meets
    tx_check = 0;
    frame_check = 1;
    for (int direction = 0; direction < 2; direction++) begin
      u_converter.check_pattern = 0;
      afe_rst_n = 0;
      rx_permit($realtime + 1.0e9);
      wait_cycles(30);
      slips_before = framer.wraps;
      if (direction == 0)
        write_nco(32'h0100_0000, 32'hF000_0000);
      else
        write_nco(-32'h0100_0000, 32'h0800_0000);
      release_converter();
      rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
      wait_time(sample_periods(400));
      if (framer.wraps == slips_before)
        fail("bench plan: no NCO wrap");
      check_streams_locked("with a moving mu");
      u_converter.check_pattern = 1;
    end
    note($sformatf("%0d receive samples checked", rx_checked));

    // the entries of the steps wait for bins that never come
    u_converter.check_pattern = 0;
    afe_rst_n = 0;
    rx_check = 0;
    wait_cycles(100);
    check_state_model("with the converter stopped");
    check_slip_count();
    check_displacement("with the converter stopped");
    check_errors("at the end");
  endtask

  // a mode change restarts the framer, the tags, the queue, D and M and the transmit numbering
  function automatic void mode_restart(bit adsl, realtime acknowledged);
    // A first bin held with an entry queued means a pass may have run part way. The words it
    // leaves are undefined until the bench writes each one again, so their tones go unchecked.
    if (tone_path_between && gap_cycles > 0 && pass_queue.size() > 0) begin
      for (int k = 0; k < FEQ_TONES; k++)
        feq_undefined[k] = 1;
      for (int k = 0; k < ECHO_TONES; k++)
        echo_undefined[k] = 1;
      note("the mode change stopped a pass");
    end

    framer_restart_pending = 1;
    framer_restart_after = acknowledged;
    framer.adsl = adsl;
    rx_restart_index = rx_symbols.size();
    tx_base = tx_symbols.size() + ((map_tone != 0) ? 1 : 0);
    if (rx_symbols.size() > 0 && !rx_symbols[rx_symbols.size() - 1].ended) begin
      rx_symbols[rx_symbols.size() - 1].ended = 1;
      rx_symbols[rx_symbols.size() - 1].end_time = acknowledged;
    end
    previous_tone = -1;
    tone_path_between = 1;
    gap_cycles = 0;
    pass_queue.delete();
    rotation_count = 0;
    drive_restart = !fft_valid;
    map_check_held = 1;
  endfunction

  // mode change under traffic with the mode_ack protocol
  task automatic switch_mode(bit adsl);
    realtime requested;
    realtime all_low;
    realtime acknowledged;
    realtime release_time;
    real old_period;
    real new_period;
    int waited;
    u_converter.check_pattern = 0;
    rx_permit($realtime + 1.0e9);
    tx_permit($realtime + 1.0e9);
    old_period = adsl ? core_period : 2.0 * core_period;
    new_period = adsl ? 2.0 * core_period : core_period;
    streams_free_time = 1.0e30;
    follow_mode_ack = 1;
    #(4.7);
    mode_adsl = adsl;
    requested = $realtime;

    // every stream output low within a few old-clock cycles
    waited = 0;
    while ((fft_ready || rxs_valid || map_ready || ifft_ready || eq_valid) && waited < 12) begin
      wait_cycles(1);
      waited++;
    end
    if (fft_ready || rxs_valid || map_ready || ifft_ready || eq_valid)
      fail("stream outputs still high 12 cycles after mode_adsl changed");
    all_low = $realtime;
    streams_low_check = 1;
    waited = 0;
    while (mode_ack !== adsl && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (mode_ack !== adsl) begin
      fail("mode_ack never followed mode_adsl");
      streams_low_check = 0;
      return;
    end
    acknowledged = mode_ack_change_time;
    mode_restart(adsl, acknowledged);
    if (acknowledged - all_low < 4 * old_period - 0.5)
      fail($sformatf("stream outputs low only %0.1f old-clock cycles before mode_ack changed",
                     (acknowledged - all_low) / old_period));

    // released 8 new-clock cycles after mode_ack
    release_time = acknowledged + 8 * new_period;
    while ($realtime < release_time - 0.6 * new_period)
      @(cycle_event);
    streams_low_check = 0;
    wait_time(2.2 * new_period);
    if (!fft_ready)
      fail("fft_ready still low 10 new-clock cycles after mode_ack changed");
    streams_free_time = $realtime;
    note($sformatf("mode_ack %0b after %0.0f ns", adsl, acknowledged - requested));
    u_converter.adsl_pattern = adsl;
    rx_permit_until = $realtime + sample_periods(RESYNC_SAMPLES);
    tx_permit_until = rx_permit_until;
    tx_hold_until = rx_permit_until;
    wait_time(sample_periods(RESYNC_SAMPLES) + core_cycles(4));
    check_streams_locked("after the mode change");
    u_converter.check_pattern = 1;
  endtask

  // a mode request withdrawn within the hold leaves mode_ack alone, and the streams resume with no
  // transfer lost or repeated, so the stream checks run on without a permit
  task automatic withdrawn_mode_request();
    int low_cycles;
    bit old_mode;
    old_mode = mode_adsl;
    streams_free_time = 1.0e30;
    #(4.7);
    mode_adsl = !old_mode;
    wait_cycles(2);
    mode_adsl = old_mode;
    low_cycles = 0;
    for (int i = 0; i < 40; i++) begin
      wait_cycles(1);
      if (mode_ack !== old_mode)
        fail($sformatf("mode_ack %b after a request withdrawn within the hold", mode_ack));
      low_cycles += !fft_ready;
    end
    if (low_cycles == 0)
      fail("bench plan: fft_ready never fell for the withdrawn mode request");
    if (!fft_ready)
      fail("fft_ready still low 40 cycles after a withdrawn mode request");
    streams_free_time = $realtime;
    wait_time(sample_periods(RESYNC_SAMPLES));
    check_streams_locked("after a withdrawn mode request");
    note($sformatf("withdrawn mode request held fft_ready low for %0d cycles", low_cycles));
  endtask

  task automatic run_mode_change();
    logic [31:0] state;
    mode_changes = 1;
    power_on(0);
    fill_random_coefficients(32'h0000_30de);
    load_feq(0, 255);
    load_feq(2047, 2047);
    write_control(0);
    write_nco(0, 32'h4000_0000);
    rx_check = 1;
    tx_check = 1;
    release_converter();
    start_streams();
    map_ready_check = 1;
    fft_auto_first = 0;
    fft_auto_last = 255;
    fft_auto_next = 0;
    fft_auto = 1;
    map_auto_tones = 512;
    map_auto = 1;
    wait_locked(1, 1);
    u_converter.check_pattern = 1;
    wait_cycles(500);
    switch_mode(1);
    wait_cycles(800);
    bus_read(REG_STATE, state);
    if (state[4] != 1)
      fail($sformatf("STATE 0x%02h in ADSL2+", state));
    switch_mode(0);
    wait_cycles(500);
    bus_read(REG_STATE, state);
    if (state[4] != 0)
      fail($sformatf("STATE 0x%02h back in VDSL2", state));
    withdrawn_mode_request();
    bus_read(REG_STATE, state);
    if (state[4] != 0)
      fail($sformatf("STATE 0x%02h after a withdrawn mode request", state));
    stop_traffic();

    // the last tone ends the receive symbol in progress, which releases the bank it holds
    push_symbol(2047, 2047, 32'h0000_30df);
    drain_outputs();
    wait_map_drained();
    check_reference_windows();
    check_streams_locked("at the end");
    check_errors("at the end");
    note($sformatf("%0d bins taken, %0d tones delivered, %0d receive and %0d transmit samples checked",
                   bins_accepted, eq_outputs, rx_checked, tx_checked));
  endtask

  // run selection
  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", stimulus_seed))
      stimulus_seed = 1;
    if (!$value$plusargs("fault=%s", bench_fault))
      bench_fault = "";
    u_converter.seed = stimulus_seed;
    for (int k = 0; k < FEQ_TONES; k++)
      feq_known[k] = 0;
    for (int k = 0; k < ECHO_TONES; k++)
      echo_known[k] = 0;
    reset_versions();
    check_vectors();
    case (test_name)
      "slip_vdsl": watchdog_ns = 5.0e6;
      "slip_adsl": watchdog_ns = 8.0e6;
      "slip_stream": watchdog_ns = 4.0e6;
      default: watchdog_ns = 2.5e6;
    endcase
    if (test_name == "slip_vdsl" || test_name == "slip_adsl")
      check_frame_vectors(test_name == "slip_adsl");
    if (test_name == "slip_stream") begin
      check_bus_vectors(0);
      check_bus_vectors(1);
    end
    case (test_name)
      "workload": run_workload();
      "adsl_reference": run_adsl_reference();
      "slip_vdsl": run_slips(0);
      "slip_adsl": run_slips(1);
      "slip_stream": run_slip_stream();
      "resets": run_resets();
      "errors": run_errors();
      "access": run_access();
      "converter_adsl": run_converter_adsl();
      "mode_change": run_mode_change();
      "mode_change_write": run_mode_change_write();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // A mode change that stops a running pass, with coefficient writes from the first clk_a cycles
  // after mode_ack, each read back. M is 0 after the change, so every read must return the word
  // written. The held symbol is equalized with whatever words the stopped pass left, so its tones
  // go unchecked, but each of its bins must still come out once. The run then loads the ADSL2+
  // tones again and checks the next symbol on them. The writes come as early as the bus allows,
  // because operations of the pass left in the rotation engine's pipeline would turn the first
  // access with a stale result.
  task automatic run_mode_change_write();
    longint symbol;
    bus_result_t result;
    logic [31:0] word;
    logic [31:0] echo_word;
    logic [31:0] feq_word;
    int ticket;
    int echo_ticket;
    int feq_ticket;
    int held_tones;
    int taken;
    int symbols;
    int outputs;
    int unchecked;
    bit accesses_done;
    realtime last_response;
    mode_changes = 1;
    power_on(0);
    start_slip_traffic(0, 0, 32'h2000_0000, 700);
    symbol = last_framed.symbol + 2;
    step_codes[symbol] = "P";
    controller_on = 1;
    wait_framed(symbol, framer.midpoint() + 8);
    while (!(tone_path_between && gap_cycles >= 300))
      wait_cycles(1);
    held_tones = fft_model_tones.size();
    accesses_done = 0;
    fork
      begin
        wait (mode_ack === 1);
        word = 32'h1234_5678;
        echo_word = 32'h0f1e_2d3c;
        feq_word = 32'h6b5a_4978;
        ticket = issue_write(FEQ_BASE + 16'(4 * 1600), word);
        echo_ticket = issue_write(ECHO_BASE + 16'(4 * 40), echo_word);
        feq_ticket = issue_write(FEQ_BASE + 16'(4 * 200), feq_word);
        await_write(echo_ticket, result);
        await_read(issue_read(ECHO_BASE + 16'(4 * 40), ANY_RESPONSE), result);
        if (result.data !== echo_word)
          fail($sformatf("echo word of tone 40 written after the mode change read back 0x%08h, written 0x%08h",
                         result.data, echo_word));
        await_write(feq_ticket, result);
        await_read(issue_read(FEQ_BASE + 16'(4 * 200), ANY_RESPONSE), result);
        if (result.data !== feq_word)
          fail($sformatf("FEQ word of tone 200 written after the mode change read back 0x%08h, written 0x%08h",
                         result.data, feq_word));
        last_response = result.response_time;
        wait_cycles(300);
        await_read(issue_read(FEQ_BASE + 16'(4 * 1600), ANY_RESPONSE), result);
        if (result.data !== word)
          fail($sformatf("FEQ word of tone 1600 written after the mode change read back 0x%08h, written 0x%08h",
                         result.data, word));
        note($sformatf("tones 40 and 200 written and read back %0.0f ns after mode_ack",
                       last_response - mode_ack_change_time));
        accesses_done = 1;
      end
    join_none
    switch_mode(1);
    wait (accesses_done);

    // the held symbol, every bin once
    drain_outputs();
    if (unchecked_tones != held_tones)
      fail($sformatf("%0d tones of the held symbol left unchecked, expected %0d", unchecked_tones, held_tones));
    unchecked = unchecked_tones;
    taken = bins_accepted;

    // the next symbol on reloaded ADSL2+ words
    symbols = rx_symbols.size();
    choose_model_tones(1);
    fill_random_coefficients(32'h0000_51a0);
    for (int i = 0; i < fft_model_tones.size(); i++) begin
      write_coefficient(0, fft_model_tones[i], feq_store[current_version()][fft_model_tones[i]]);
      write_coefficient(1, fft_model_tones[i], echo_versions[current_version()][fft_model_tones[i]]);
    end
    if (rx_symbols.size() != symbols || bins_accepted != taken)
      fail("bench plan: a bin was taken before the tones were loaded again");
    outputs = eq_outputs;
    wait_bins_accepted(taken + fft_model_tones.size());
    drain_outputs();
    if (rx_symbols.size() != symbols + 1 || eq_outputs - outputs != fft_model_tones.size())
      fail($sformatf("%0d symbols and %0d tones after the reload, expected 1 and %0d", rx_symbols.size() - symbols,
                     eq_outputs - outputs, fft_model_tones.size()));
    if (unchecked_tones != unchecked)
      fail($sformatf("%0d tones left unchecked after the reload", unchecked_tones - unchecked));
    note($sformatf("%0d tones of the held symbol unchecked, %0d of the next one checked", unchecked,
                   eq_outputs - outputs - (unchecked_tones - unchecked)));
  endtask

  task automatic finish_run();
    int total;
    total = failures + u_bus.failures + u_converter.failures;
    finished = 1;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, total);
      $error("grenfell_cdr_tb %s failed", test_name);
    end
    $finish;
  endtask

  // simulated-time watchdog, about three times each run's length
  initial begin : watchdog
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    if (!finished) begin
      $display("BENCH FAIL %s: watchdog at %0.0f ns, core cycle %0d", test_name, $realtime, cycle);
      $error("grenfell_cdr_tb watchdog");
      $finish;
    end
  end

endmodule
