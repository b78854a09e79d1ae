module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [31:0] increment,
  input  logic        phase_write,
  input  logic [31:0] phase_write_data,
  input  logic        tx_owed_taken,
  output logic [31:0] phase,
  output logic [15:0] mu,
  output logic [15:0] mu_tx,
  output logic        slip_plus,
  output logic        slip_minus,
  output logic        tx_extra,
  output logic        tx_skip
);

  logic [32:0] sum;
  logic        carry;
  logic [31:0] phase_q;
  logic        slip_plus_q;
  logic        slip_minus_q;
  logic signed [1:0] owed_q;

  // unsigned add of the two's complement increment, so one carry flags both wraps
  assign sum = {1'b0, phase_q} + {1'b0, increment};
  assign carry = sum[32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      slip_plus_q <= 1'b0;
      slip_minus_q <= 1'b0;
    end else begin
      slip_plus_q <= 1'b0;
      slip_minus_q <= 1'b0;
      if (phase_write) begin
        phase_q <= phase_write_data;
      end else if (advance) begin
        phase_q <= sum[31:0];
        slip_plus_q <= !increment[31] && carry;
        slip_minus_q <= increment[31] && !carry;
      end
    end
  end

  // wraps owed to the transmit resampler, taken with its next output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q + ((advance && !phase_write && !increment[31] && carry) ? 2'sd1 : 2'sd0)
                       - ((advance && !phase_write && increment[31] && !carry) ? 2'sd1 : 2'sd0)
                       - (tx_owed_taken ? (owed_q[1] ? -2'sd1 : 2'sd1) : 2'sd0);
    end
  end

  // mu belongs to the sample that advances in this cycle
  assign mu = sum[31:16];
  assign mu_tx = ~phase_q[31:16];
  assign phase = phase_q;
  assign slip_plus = slip_plus_q;
  assign slip_minus = slip_minus_q;
  assign tx_extra = !owed_q[1] && (owed_q != 2'sd0);
  assign tx_skip = owed_q[1];

endmodule
