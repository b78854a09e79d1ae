// survivor 98: the transmit resampler clocked at every core edge against a copy clocked only
// where the mutant's gate may be open. The gate is forced open at a take and the OPEN_EDGES
// edges after it, at a valid output and at a change of stream_hold, and is free elsewhere. The
// runs check the ports, the valid pipeline, the history and the datapath gates' enables, and that
// the gate is open from every take to its push; the datapath is not compared here
module miter_transmit_gate #(
  parameter int TAPS = 4,
  parameter int OPEN_EDGES = 2 * TAPS
) (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        stream_hold,
  input logic        in_valid,
  input logic [15:0] in_data,
  input logic [15:0] in_mu,
  input logic        in_shift,
  input logic        in_emit,
  input logic        out_ready,
  input logic        scan_en
);

  localparam int CAPACITY = 2 * TAPS + 2;
  localparam int DEPTH = 2 * TAPS + 1;

  clock_rule u_clock_rule (.clk);

  logic        gated_clk;
  logic        enable_q;
  logic        in_ready [2];
  logic        out_valid [2];
  logic        accept;
  logic        stream_hold_q;
  logic [4:0]  hold_q;

  // each copy's datapath clocks, from its own enables
  logic              history_enable [2];
  logic [2*TAPS-1:0] stage_enable [2];
  logic              storage_enable [2];
  logic              history_clk [2];
  logic [2*TAPS-1:0] stage_clk [2];
  logic              storage_clk [2];

  // the gate as the top's cell, a latch open while the clock is low (rtl/clk_gate.sv)
  //| sky130_fd_sc_hd__sdlclkp_2 u_icg (
  //|   .CLK  (clk),
  //|   .GATE (enable),
  // on the core clock, as the top's transmit gate (rtl/grenfell_cdr.sv)
  //| clk_gate u_gate_tx (
  //|   .clk         (core_clk),
  //|   .enable      (tx_enable),
  always_latch begin
    if (!clk) begin
      enable_q = enable;
    end
  end

  assign gated_clk = clk && enable_q;

  // datapath gates on the core clock, as the top's (rtl/grenfell_cdr.sv)
  //| clk_gate u_gate_tx_history (
  //|   .clk         (core_clk),
  //|   .enable      (tx_history_enable),
  //|   .test_enable (scan_en),
  //|   .gclk        (tx_history_clk)
  //| );
  //
  //| for (genvar stage = 0; stage < 2 * FARROW_TAPS; stage++) begin : g_gate_tx_stage
  //|   clk_gate u_gate (
  //|     .clk         (core_clk),
  //|     .enable      (tx_stage_enable[stage]),
  //|     .test_enable (scan_en),
  //|     .gclk        (tx_stage_clk[stage])
  //|   );
  //| end
  //
  //| clk_gate u_gate_tx_storage (
  //|   .clk         (core_clk),
  //|   .enable      (tx_storage_enable),
  //|   .test_enable (scan_en),
  //|   .gclk        (tx_storage_clk)
  //| );
  for (genvar copy = 0; copy < 2; copy++) begin : g_datapath_gates
    clk_gate u_history (
      .clk, .enable (history_enable[copy]), .test_enable (scan_en), .gclk (history_clk[copy])
    );

    for (genvar stage = 0; stage < 2 * TAPS; stage++) begin : g_stage
      clk_gate u_gate (
        .clk, .enable (stage_enable[copy][stage]), .test_enable (scan_en), .gclk (stage_clk[copy][stage])
      );
    end

    clk_gate u_storage (
      .clk, .enable (storage_enable[copy]), .test_enable (scan_en), .gclk (storage_clk[copy])
    );
  end

  farrow #(
    .TAPS        (TAPS),
    .HOLD_OUTPUT (1'b0)
  ) u_clocked (
    .clk, .rst_n, .history_clk (history_clk[0]), .stage_clk (stage_clk[0]), .storage_clk (storage_clk[0]),
    .history_enable (history_enable[0]), .stage_enable (stage_enable[0]), .storage_enable (storage_enable[0]),
    .stream_hold, .in_valid, .in_ready (in_ready[0]), .in_data, .in_mu, .in_shift,
    .in_emit, .in_first (1'b0), .in_tag (3'd0), .in_drop (1'b0), .in_repeat (1'b0), .repeat_count (9'd0),
    .restart (1'b0), .occupancy (), .out_valid (out_valid[0]), .out_ready, .out_data (),
    .out_first (), .out_tag ()
  );

  // connected as the top's transmit resampler (rtl/grenfell_cdr.sv)
  //|   .HOLD_OUTPUT (1'b0)
  //| ) u_tx_farrow (
  //|   .clk            (tx_clk),
  //|   .rst_n          (core_rst_n_int),
  //|   .history_clk    (tx_history_clk),
  //|   .stage_clk      (tx_stage_clk),
  //|   .storage_clk    (tx_storage_clk),
  //|   .history_enable (tx_history_enable),
  //|   .stage_enable   (tx_stage_enable),
  //|   .storage_enable (tx_storage_enable),
  //|   .stream_hold    (stream_hold),
  //|   .in_valid       (tx_in_valid),
  //|   .in_ready       (tx_in_ready),
  //
  //|   .in_first     (1'b0),
  //|   .in_tag       (3'd0),
  //|   .in_drop      (1'b0),
  //|   .in_repeat    (1'b0),
  //|   .repeat_count (9'd0),
  //|   .restart      (1'b0),
  //
  //|   .out_valid    (tx_fifo_valid),
  farrow #(
    .TAPS        (TAPS),
    .HOLD_OUTPUT (1'b0)
  ) u_gated (
    .clk (gated_clk), .rst_n, .history_clk (history_clk[1]), .stage_clk (stage_clk[1]),
    .storage_clk (storage_clk[1]), .history_enable (history_enable[1]), .stage_enable (stage_enable[1]),
    .storage_enable (storage_enable[1]), .stream_hold, .in_valid, .in_ready (in_ready[1]), .in_data, .in_mu, .in_shift,
    .in_emit, .in_first (1'b0), .in_tag (3'd0), .in_drop (1'b0), .in_repeat (1'b0), .repeat_count (9'd0),
    .restart (1'b0), .occupancy (), .out_valid (out_valid[1]), .out_ready, .out_data (),
    .out_first (), .out_tag ()
  );

  // the gated copy's own take, hold count and stream_hold edge, as the top counts them (rtl/grenfell_cdr.sv)
  //| assign tx_accept = tx_in_valid && tx_in_ready;
  //
  //| localparam int FARROW_HOLD = 2 * FARROW_TAPS;
  //
  //| always_ff @(posedge core_clk_free or negedge core_rst_n_int) begin
  //|   if (!core_rst_n_int) begin
  //|     core_live_q <= 1'b0;
  //|     stream_hold_q <= 1'b1;
  //
  //|     tx_hold_q <= '0;
  //
  //|     stream_hold_q <= stream_hold;
  //
  //|     if (tx_accept) begin
  //|       tx_hold_q <= 5'(FARROW_HOLD);
  //|     end else if (tx_hold_q != '0) begin
  //|       tx_hold_q <= tx_hold_q - 5'd1;
  //|     end
  assign accept = in_valid && in_ready[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_hold_q <= 1'b1;
      hold_q <= '0;
    end else begin
      stream_hold_q <= stream_hold;
      if (accept) begin
        hold_q <= 5'(OPEN_EDGES);
      end else if (hold_q != '0) begin
        hold_q <= hold_q - 5'd1;
      end
    end
  end

  // the top's enable without !stream_live_q (rtl/grenfell_cdr.sv)
  //| assign stream_hold_changed = stream_hold != stream_hold_q;
  //
  //| assign tx_enable = !stream_live_q || tx_accept || (tx_hold_q != '0) || tx_fifo_valid || stream_hold_changed;
  always_comb begin
    if (accept || (hold_q != '0) || out_valid[1] || (stream_hold != stream_hold_q)) begin
      assume (enable);
    end
  end

  // a core reset before the first clock edge
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // ports, pipeline, history, datapath enables, and the gate open from every take to its push
  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (history_enable[0] == history_enable[1]);
    assert (stage_enable[0] == stage_enable[1]);
    assert (storage_enable[0] == storage_enable[1]);
    assert (u_gated.valid_q == u_clocked.valid_q);
    for (int k = 0; k < TAPS; k++) begin
      assert (u_gated.history_q[k] == u_clocked.history_q[k]);
    end
    if (accept || (u_clocked.valid_q != '0)) begin
      assert (accept || (hold_q != '0));
    end
  end

  // relations that make the checks inductive, each of them asserted
  always_comb begin
    assert (u_gated.write_pointer_q == u_clocked.write_pointer_q);
    assert (u_gated.read_pointer_q == u_clocked.read_pointer_q);
    assert (u_gated.stored_q == u_clocked.stored_q);
    assert (u_gated.head_full_q == u_clocked.head_full_q);
    assert (u_gated.occupancy_q == u_clocked.occupancy_q);
    assert (u_gated.in_ready_q == u_clocked.in_ready_q);
    assert (u_gated.out_valid_q == u_clocked.out_valid_q);

    assert (u_clocked.in_ready_q == (!stream_hold_q && (u_clocked.occupancy_q < CAPACITY)));
    assert (u_clocked.out_valid_q == u_clocked.head_full_q);
    assert (u_clocked.occupancy_q == $countones(u_clocked.valid_q) + u_clocked.stored_q + u_clocked.head_full_q);
    assert (u_clocked.stored_q == '0 || u_clocked.head_full_q);
    assert (u_clocked.write_pointer_q < DEPTH && u_clocked.read_pointer_q < DEPTH);
    assert (32'(u_clocked.stored_q) % DEPTH
            == (32'(u_clocked.write_pointer_q) + DEPTH - 32'(u_clocked.read_pointer_q)) % DEPTH);
    assert (hold_q <= 5'(OPEN_EDGES));
    for (int stage = 0; stage < 2 * TAPS; stage++) begin
      if (u_clocked.valid_q[stage]) begin
        assert (hold_q >= 5'(OPEN_EDGES - stage));
      end
    end
  end

endmodule
