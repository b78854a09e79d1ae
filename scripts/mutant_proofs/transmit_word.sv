// survivor 98: the word of a transmit sample against the state it was taken in. Two copies of
// the resampler, both clocked at every edge and fed the same inputs, take a sample at the first
// edge and push it before the ninth. The run joins the second copy's history to the first's, and
// every other register of both starts free, so a word that read a register loaded before the take
// would differ. The products are kept in both copies. Each step is one edge of the one clock, so
// every datapath group takes it, which the top's gates give only where a valid sample enters
module miter_transmit_word #(
  parameter int TAPS = 4
) (
  input logic        clk,
  input logic        rst_n,
  input logic        stream_hold,
  input logic        in_valid,
  input logic [15:0] in_data,
  input logic [15:0] in_mu,
  input logic        in_shift,
  input logic        in_emit,
  input logic        out_ready
);

  logic       in_ready [2];
  logic [3:0] edges_q = '0;

  farrow #(
    .TAPS        (TAPS),
    .HOLD_OUTPUT (1'b0)
  ) u_first (
    .clk, .rst_n, .history_clk (clk), .stage_clk ({(2 * TAPS){clk}}), .storage_clk (clk), .history_enable (),
    .stage_enable (), .storage_enable (), .stream_hold, .in_valid, .in_ready (in_ready[0]), .in_data, .in_mu,
    .in_shift, .in_emit,
    .in_first (1'b0), .in_tag (3'd0), .in_drop (1'b0), .in_repeat (1'b0), .repeat_count (9'd0), .restart (1'b0),
    .occupancy (), .out_valid (), .out_ready, .out_data (), .out_first (), .out_tag ()
  );

  farrow #(
    .TAPS        (TAPS),
    .HOLD_OUTPUT (1'b0)
  ) u_second (
    .clk, .rst_n, .history_clk (clk), .stage_clk ({(2 * TAPS){clk}}), .storage_clk (clk), .history_enable (),
    .stage_enable (), .storage_enable (), .stream_hold, .in_valid, .in_ready (in_ready[1]), .in_data, .in_mu,
    .in_shift, .in_emit,
    .in_first (1'b0), .in_tag (3'd0), .in_drop (1'b0), .in_repeat (1'b0), .repeat_count (9'd0), .restart (1'b0),
    .occupancy (), .out_valid (), .out_ready, .out_data (), .out_first (), .out_tag ()
  );

  always_ff @(posedge clk) begin
    if (edges_q != '1) begin
      edges_q <= edges_q + 4'd1;
    end
  end

  // the take at the first edge
  always_comb begin
    if (edges_q == '0) begin
      assume (rst_n && in_valid && in_ready[0] && in_ready[1] && in_emit);
    end
  end

  // its push, after the eighth edge
  always_comb begin
    if (edges_q == 4'(2 * TAPS)) begin
      assert (u_first.push == u_second.push);
      if (u_first.push) begin
        assert (u_first.push_data == u_second.push_data);
      end
    end
  end

endmodule
