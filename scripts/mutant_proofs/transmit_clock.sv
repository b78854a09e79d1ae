// survivor 101: the transmit clock enable without its !stream_live_q term, against the source.
// Two copies of the transmit resampler run on the core clock through a clock gate each, the
// source's enable with the term and the mutant's without it; the enable logic of the top drives
// both from the source copy's outputs, so the copies see the same inputs as long as their outputs
// agree. Every other input, the core and FIFO resets among them, is free at every step. With
// RESET_FIRST set both resets are asserted before the first clock edge, and INVARIANTS adds the
// registers that must agree for an induction and a clock that toggles at every step.
module miter_transmit_clock #(
  parameter bit RESET_FIRST = 1'b1,
  parameter bit INVARIANTS = 1'b0
) (
  input logic        clk,
  input logic        core_rst_n_int,
  input logic        fifo_core_rst_n,
  input logic        scan_en,
  input logic        stream_hold,
  input logic        tx_pull,
  input logic        tx_skip,
  input logic        tx_extra,
  input logic        ifft_valid,
  input logic [15:0] ifft_data,
  input logic [15:0] nco_mu_tx
);

  localparam int FARROW_TAPS = 4;
  localparam int FARROW_HOLD = 2 * FARROW_TAPS;

  logic        in_ready [2];
  logic        out_valid [2];
  logic [15:0] out_data [2];

  // enable terms of the top, from the source copy
  logic       tx_in_valid;
  logic       tx_accept;
  logic       stream_live_q;
  logic       stream_hold_q;
  logic [4:0] tx_hold_q;
  logic       stream_hold_changed;
  logic       enable [2];
  logic       enable_q [2];
  logic       gclk [2];

  logic clocked_q = 1'b0;

  always_ff @(posedge clk) begin
    clocked_q <= 1'b1;
  end

  always_comb begin
    if (RESET_FIRST && !clocked_q) begin
      assume (!core_rst_n_int && !fifo_core_rst_n);
    end
  end

  if (INVARIANTS) begin : g_toggle
    clock_rule u_clock_rule (.clk);
  end

  assign tx_in_valid = tx_pull && (ifft_valid || tx_skip);
  assign tx_accept = tx_in_valid && in_ready[0];
  assign stream_hold_changed = stream_hold != stream_hold_q;

  always_ff @(posedge clk or negedge fifo_core_rst_n) begin
    if (!fifo_core_rst_n) begin
      stream_live_q <= 1'b0;
    end else begin
      stream_live_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n_int) begin
    if (!core_rst_n_int) begin
      stream_hold_q <= 1'b1;
      tx_hold_q <= '0;
    end else begin
      stream_hold_q <= stream_hold;
      if (tx_accept) begin
        tx_hold_q <= 5'(FARROW_HOLD);
      end else if (tx_hold_q != '0) begin
        tx_hold_q <= tx_hold_q - 5'd1;
      end
    end
  end

  assign enable[0] = !stream_live_q || tx_accept || (tx_hold_q != '0) || out_valid[0] || stream_hold_changed;
  assign enable[1] = tx_accept || (tx_hold_q != '0) || out_valid[0] || stream_hold_changed;

  always_latch begin
    if (!clk) begin
      enable_q[0] = enable[0] || scan_en;
      enable_q[1] = enable[1] || scan_en;
    end
  end

  assign gclk[0] = clk && enable_q[0];
  assign gclk[1] = clk && enable_q[1];

  farrow #(
    .TAPS (FARROW_TAPS)
  ) source (
    .clk (gclk[0]), .rst_n (core_rst_n_int), .stream_hold, .in_valid (tx_in_valid), .in_ready (in_ready[0]),
    .in_data (ifft_data), .in_mu (nco_mu_tx), .in_shift (!tx_skip), .in_emit (!tx_extra), .in_first (1'b0),
    .in_tag (3'd0), .in_drop (1'b0), .in_repeat (1'b0), .repeat_count (9'd0), .restart (1'b0), .occupancy (),
    .out_valid (out_valid[0]), .out_ready (1'b1), .out_data (out_data[0]), .out_first (), .out_tag ()
  );

  farrow #(
    .TAPS (FARROW_TAPS)
  ) mutant (
    .clk (gclk[1]), .rst_n (core_rst_n_int), .stream_hold, .in_valid (tx_in_valid), .in_ready (in_ready[1]),
    .in_data (ifft_data), .in_mu (nco_mu_tx), .in_shift (!tx_skip), .in_emit (!tx_extra), .in_first (1'b0),
    .in_tag (3'd0), .in_drop (1'b0), .in_repeat (1'b0), .repeat_count (9'd0), .restart (1'b0), .occupancy (),
    .out_valid (out_valid[1]), .out_ready (1'b1), .out_data (out_data[1]), .out_first (), .out_tag ()
  );

  // Registers with a reset or an enable agree in the two copies; an induction of more steps
  // than the pipeline holds needs these and no others, since every sample that leaves the
  // pipeline within it entered within it.
  always_comb begin
    if (INVARIANTS) begin
      for (int k = 0; k < FARROW_TAPS; k++) begin
        assert (source.history_q[k] == mutant.history_q[k]);
      end
      for (int entry = 0; entry < 2 * FARROW_TAPS + 1; entry++) begin
        assert (source.storage_q[entry] == mutant.storage_q[entry]);
      end
      assert (source.valid_q == mutant.valid_q);
      assert (source.write_pointer_q == mutant.write_pointer_q);
      assert (source.read_pointer_q == mutant.read_pointer_q);
      assert (source.stored_q == mutant.stored_q);
      assert (source.head_full_q == mutant.head_full_q);
      assert (source.head_q == mutant.head_q);
      assert (source.occupancy_q == mutant.occupancy_q);
      assert (source.out_valid_q == mutant.out_valid_q);
      assert (source.in_ready_q == (!stream_hold_q && (source.occupancy_q < 2 * FARROW_TAPS + 2)));
      assert (source.out_valid_q == (!stream_hold_q && source.head_full_q));
      assert (source.occupancy_q == $countones(source.valid_q) + source.stored_q + source.head_full_q);
      assert (source.stored_q == '0 || source.head_full_q);
      assert (source.write_pointer_q < 2 * FARROW_TAPS + 1 && source.read_pointer_q < 2 * FARROW_TAPS + 1);
      assert (32'(source.stored_q) % (2 * FARROW_TAPS + 1)
              == (32'(source.write_pointer_q) + 2 * FARROW_TAPS + 1 - 32'(source.read_pointer_q)) % (2 * FARROW_TAPS + 1));
      assert (tx_hold_q <= 5'(FARROW_HOLD));
      for (int stage = 0; stage < 2 * FARROW_TAPS; stage++) begin
        if (source.valid_q[stage]) begin
          assert (tx_hold_q >= 5'(FARROW_HOLD - stage));
        end
      end
    end
  end

  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (out_valid[0] == out_valid[1]);
    if (out_valid[0]) begin
      assert (out_data[0] == out_data[1]);
    end
  end

endmodule
