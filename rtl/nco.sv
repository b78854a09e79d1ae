module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic [31:0] increment,
  input  logic        phase_write,
  input  logic [31:0] phase_write_data,
  input  logic [15:0] step_margin,
  input  logic        midpoint,
  input  logic        tx_owed_taken,
  output logic [31:0] phase,
  output logic [17:0] mu,
  output logic [15:0] mu_tx,
  output logic        step_plus,
  output logic        step_minus,
  output logic        tx_extra,
  output logic        tx_skip
);

  logic [32:0]       sum;
  logic              carry;
  logic              wrap_up;
  logic              wrap_down;
  logic              take;
  logic signed [1:0] step;
  logic signed [1:0] whole_wrapped;
  logic signed [1:0] whole_next;
  logic [33:0]       below;
  logic [33:0]       above;
  logic              unused_sum_bits;
  logic              margin_reached;
  logic              margin_clear;
  logic              cross_plus;
  logic              cross_minus;
  logic [31:0]       phase_q;
  logic signed [1:0] whole_q;
  logic              step_plus_q;
  logic              step_minus_q;
  logic signed [1:0] owed_q;

  // unsigned add of the two's complement increment, so one carry flags both wraps
  assign sum = {1'b0, phase_q} + {1'b0, increment};
  assign carry = sum[32];
  assign wrap_up = !increment[31] && carry;
  assign wrap_down = increment[31] && !carry;

  // the delay is unwrapped: a wrap moves the integer part, which holds at its
  // ends, and a pending step taken at the framer's midpoint moves it back
  assign take = midpoint && (step_plus_q || step_minus_q);
  assign step = step_plus_q ? 2'sd1 : -2'sd1;

  always_comb begin
    whole_wrapped = whole_q;
    if (wrap_up && (whole_q != 2'sd1)) begin
      whole_wrapped = whole_q + 2'sd1;
    end else if (wrap_down && (whole_q != -2'sd2)) begin
      whole_wrapped = whole_q - 2'sd1;
    end
  end

  assign whole_next = whole_wrapped - (take ? step : 2'sd0);

  // step pending at tau >= 1 + h or tau < -h. The margin enters the sums beside
  // the increment, so the two tests come from their top bits and do not wait
  // for the phase: the new fraction is at least h when phase + increment - h
  // stays at or above the wrap it made, and below 1 - h when phase + increment + h
  // stays below the next one
  assign below = {2'b00, phase_q} + {2'b00, increment} - {2'b00, step_margin, 16'd0};
  assign above = {2'b00, phase_q} + {2'b00, increment} + {2'b00, step_margin, 16'd0};
  assign unused_sum_bits = ^{below[31:0], above[31:0]};
  assign margin_reached = !below[33] && (!carry || below[32]);
  assign margin_clear = !above[33] && (carry || !above[32]);
  assign cross_plus = (whole_next == 2'sd1) && margin_reached;
  assign cross_minus = (whole_next == -2'sd2) || ((whole_next == -2'sd1) && margin_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      whole_q <= '0;
      step_plus_q <= 1'b0;
      step_minus_q <= 1'b0;
    end else if (restart) begin
      whole_q <= '0;
      step_plus_q <= 1'b0;
      step_minus_q <= 1'b0;
    end else if (phase_write) begin
      phase_q <= phase_write_data;
      whole_q <= '0;
    end else if (advance) begin
      phase_q <= sum[31:0];
      whole_q <= whole_next;
      if (take || !(step_plus_q || step_minus_q)) begin
        step_plus_q <= cross_plus;
        step_minus_q <= cross_minus;
      end
    end
  end

  // wraps owed to the transmit resampler, taken with its next output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q + ((advance && !phase_write && wrap_up) ? 2'sd1 : 2'sd0)
                       - ((advance && !phase_write && wrap_down) ? 2'sd1 : 2'sd0)
                       - (tx_owed_taken ? (owed_q[1] ? -2'sd1 : 2'sd1) : 2'sd0);
    end
  end

  // mu belongs to the sample that advances in this cycle
  assign mu = {whole_next, sum[31:16]};
  assign mu_tx = ~phase_q[31:16];
  assign phase = phase_q;
  assign step_plus = step_plus_q;
  assign step_minus = step_minus_q;
  assign tx_extra = !owed_q[1] && (owed_q != 2'sd0);
  assign tx_skip = owed_q[1];

endmodule
