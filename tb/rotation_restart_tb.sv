`timescale 1ns/1ps

module rotation_restart_tb;
  import grenfell_cdr_tb_pkg::*;

  localparam int STAGE_GROUPS = 17;
  localparam int RESULT_STAGE = 17;
  localparam int TURN_EDGES = RESULT_STAGE - 1;
  localparam int TURN_LIMIT = 40;
  localparam int PASS_LIMIT = 3000;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic                    core_clk = 0;
  logic                    rst_n = 0;
  logic                    rst_sync_n = 0;
  logic                    restart = 0;
  logic                    mode = 0;
  logic                    entry_valid = 0;
  logic [2:0]              entry_tag = 0;
  logic [11:0]             entry_multiple = 0;
  logic                    queue_ready;
  logic [2:0]              head_tag;
  logic [2:0]              queued;
  logic                    slip_overflow;
  logic [11:0]             rotation_count;
  logic                    pass_go = 0;
  logic                    bus_access_busy = 0;
  logic                    pass_active;
  logic                    turn_request = 0;
  logic                    turn_inverse = 0;
  logic                    turn_echo = 0;
  logic [10:0]             turn_tone = 0;
  logic [31:0]             turn_data = 0;
  logic                    turn_valid;
  logic [31:0]             turn_result;
  logic [4:0]              write_request;
  logic [8:0]              write_address;
  logic [31:0]             write_data;
  logic [4:0]              read1_select;
  logic [8:0]              read1_address;
  logic [4:0][31:0]        read1_data;
  logic [STAGE_GROUPS-1:0] stage_clk;
  logic [STAGE_GROUPS-1:0] stage_enable;
  logic                    active;
  logic                    engine_clk;

  // the engine behind its unit gate and stage gates, as in the top
  clk_gate u_gate_rot (
    .clk         (core_clk),
    .enable      (active),
    .test_enable (1'b0),
    .gclk        (engine_clk)
  );

  for (genvar g = 0; g < STAGE_GROUPS; g++) begin : stage_gate
    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_enable[g]),
      .test_enable (1'b0),
      .gclk        (stage_clk[g])
    );
  end

  rotation_engine u_engine (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .rst_sync_n      (rst_sync_n),
    .restart         (restart),
    .mode            (mode),
    .entry_valid     (entry_valid),
    .entry_tag       (entry_tag),
    .entry_multiple  (entry_multiple),
    .queue_ready     (queue_ready),
    .head_tag        (head_tag),
    .queued          (queued),
    .slip_overflow   (slip_overflow),
    .rotation_count  (rotation_count),
    .pass_go         (pass_go),
    .bus_access_busy (bus_access_busy),
    .pass_active     (pass_active),
    .turn_request    (turn_request),
    .turn_inverse    (turn_inverse),
    .turn_echo       (turn_echo),
    .turn_tone       (turn_tone),
    .turn_data       (turn_data),
    .turn_valid      (turn_valid),
    .turn_result     (turn_result),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .read1_select    (read1_select),
    .read1_address   (read1_address),
    .read1_data      (read1_data),
    .stage_clk       (stage_clk),
    .stage_enable    (stage_enable),
    .active          (active)
  );

  // pass words are not checked, so every bank reads a fixed word
  assign read1_data = {32'h1357_2468, 32'h0f0f_3c3c, 32'h7654_0123, 32'h2222_5555, 32'h4000_c000};

  real period = 12.5805;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      core_clk = !core_clk;
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void verdict(bit good, string message);
    if (good)
      passed++;
    else
      failed++;
    $display("%s %s", good ? "pass" : "FAIL", message);
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      IDLE: return "IDLE";
      WAIT: return "WAIT";
      RUN: return "RUN";
      default: return "DRAIN";
    endcase
  endfunction

  // inputs change just after a core edge
  task automatic step(int count = 1);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reset_engine();
    rst_n = 0;
    rst_sync_n = 0;
    step(4);
    rst_n = 1;
    step(2);
    rst_sync_n = 1;
    step(4);
  endtask

  task automatic push_entry(logic [11:0] multiple);
    entry_valid = 1;
    entry_tag = 3'(multiple);
    entry_multiple = multiple;
    step();
    entry_valid = 0;
  endtask

  task automatic go();
    pass_go = 1;
    step();
    pass_go = 0;
  endtask

  // A restart comes with the mode change, as framing_restart does at the top:
  // high for the one core cycle in which the new mode is first seen.
  task automatic restart_now();
    restart = 1;
    mode = !mode;
    step();
    restart = 0;
  endtask

  // the state held since the last edge and how many edges have seen it, the one to come included
  logic [1:0] state_seen = IDLE;
  int         state_edges = 0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY / 2.0);
    state_edges = (u_engine.state_q == state_seen) ? state_edges + 1 : 1;
    state_seen = u_engine.state_q;
  end

  task automatic wait_state(logic [1:0] state, int edges, output bit reached);
    int waited;
    waited = 0;
    while (!(state_seen == state && state_edges == edges) && waited < PASS_LIMIT) begin
      step();
      waited++;
    end
    reached = state_seen == state && state_edges == edges;
  endtask

  task automatic wait_idle(output bit reached);
    int waited;
    waited = 0;
    while (u_engine.state_q != IDLE && waited < PASS_LIMIT) begin
      step();
      waited++;
    end
    reached = u_engine.state_q == IDLE;
  endtask

  // a pass stopped by a restart at the given edge of a state, then the engine left idle
  task automatic stop_pass(logic [1:0] state, int edges);
    bit reached;
    string name;
    name = $sformatf("restart in %s cycle %0d", state_name(state), edges);
    reset_engine();
    push_entry(12'd37);
    go();
    wait_state(state, edges, reached);
    if (!reached) begin
      verdict(0, $sformatf("%s: the pass never reached it", name));
      return;
    end
    restart_now();
    step(40);
    verdict(u_engine.state_q == IDLE && queued == 0 && !pass_active && rotation_count == 0,
            $sformatf("%s: pass stopped, state %s, %0d queued, M %0d, unit gate %s", name,
                      state_name(u_engine.state_q), queued, rotation_count, active ? "open" : "closed"));
  endtask

  // one bus turn and its expected word
  task automatic start_turn(bit inverse, bit echo, int tone, logic [31:0] data, output logic [31:0] expected);
    int multiple;
    multiple = inverse ? (4096 - int'(rotation_count)) % 4096 : int'(rotation_count);
    expected = rotate_word(echo, data, multiple, tone, mode);
    turn_request = 1;
    turn_inverse = inverse;
    turn_echo = echo;
    turn_tone = 11'(tone);
    turn_data = data;
    step();
    turn_request = 0;
  endtask

  task automatic finish_turn(logic [31:0] expected, string name);
    int waited;
    bit seen;
    logic [31:0] result;
    waited = 0;
    seen = 0;
    while (!seen && waited < TURN_LIMIT) begin
      @(negedge core_clk);
      seen = turn_valid;
      result = turn_result;
      @(posedge core_clk);
      #(DRIVE_DELAY);
      waited++;
    end
    bus_access_busy = 0;
    if (!seen)
      verdict(0, $sformatf("%s: no turned word within %0d cycles", name, TURN_LIMIT));
    else if (result !== expected)
      verdict(0, $sformatf("%s: turned word 0x%08h, expected 0x%08h", name, result, expected));
    else
      verdict(1, $sformatf("%s: turned word 0x%08h as expected", name, result));
  endtask

  // A bus turn with the restart at the given edge after the one that takes it, up to
  // the edge that registers the turned word. A whole pass sets M first, and a turn of
  // another tone leaves its twiddle in the CORDIC, so a turn that took a stale
  // twiddle or lost its multiple gives another word.
  task automatic restart_during_turn(bit in_wait, bit inverse, int edges);
    bit reached;
    logic [31:0] expected;
    logic [31:0] data;
    int tone;
    bit echo;
    string name;
    string place;
    string access;
    string bank;
    echo = edges % 3 == 0;
    place = in_wait ? "WAIT" : "IDLE";
    access = inverse ? "read" : "write";
    bank = echo ? "echo" : "FEQ";
    tone = echo ? (97 + 29 * edges) % 512 : (300 + 113 * edges) % 2048;
    data = {16'(1200 + 911 * edges), 16'(-2100 + 577 * edges)};
    name = $sformatf("%s %s turn of %s tone %0d, restart %0d edges after the request", place, access, bank, tone,
                     edges);
    reset_engine();
    push_entry(12'(1 + 211 * edges));
    go();
    wait_idle(reached);
    if (!reached || rotation_count == 0) begin
      verdict(0, $sformatf("%s: the pass before it did not finish (M %0d)", name, rotation_count));
      return;
    end
    bus_access_busy = 1;
    start_turn(!inverse, !echo, (tone + 700) % 512, 32'h2345_6789, expected);
    finish_turn(expected, $sformatf("%s, turn before it", name));
    if (in_wait)
      push_entry(12'd5);
    bus_access_busy = 1;
    start_turn(inverse, echo, tone, data, expected);
    if (in_wait) begin
      go();
      step(edges - 2);
    end else begin
      step(edges - 1);
    end
    if (u_engine.state_q != (in_wait ? WAIT : IDLE) || !u_engine.turning_q) begin
      verdict(0, $sformatf("%s: state %s, turning %0b at the restart", name, state_name(u_engine.state_q),
                           u_engine.turning_q));
      bus_access_busy = 0;
      return;
    end
    restart_now();
    finish_turn(expected, name);
    step(4);
  endtask

  initial begin : main
    string case_name;
    twiddle_setup();
    if (!$value$plusargs("case=%s", case_name))
      case_name = "run";
    case (case_name)
      "run": stop_pass(RUN, 1000);
      "drain1": stop_pass(DRAIN, 1);
      "drain2": stop_pass(DRAIN, 2);
      "wait_turn":
        for (int edges = 2; edges <= TURN_EDGES; edges++) begin
          restart_during_turn(1, 1, edges);
          restart_during_turn(1, 0, edges);
        end
      "idle_turn":
        for (int edges = 1; edges <= TURN_EDGES; edges++) begin
          restart_during_turn(0, 1, edges);
          restart_during_turn(0, 0, edges);
        end
      default: verdict(0, $sformatf("no case named %s", case_name));
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("watchdog: the run did not finish");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
