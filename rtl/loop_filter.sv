module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error_valid,
  input  logic [23:0] error,
  input  logic        enable,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [31:0] nominal,
  output logic [31:0] increment,
  output logic [31:0] integral
);

  localparam int SHIFTED_WIDTH = 24 + 15;
  localparam int SUM_WIDTH = SHIFTED_WIDTH + 1;

  localparam logic signed [SUM_WIDTH-1:0] MAXIMUM = SUM_WIDTH'(64'sd2147483647);
  localparam logic signed [SUM_WIDTH-1:0] MINIMUM = SUM_WIDTH'(-64'sd2147483648);

  function automatic logic signed [31:0] saturate(logic signed [SUM_WIDTH-1:0] value);
    if (value > MAXIMUM) begin
      return 32'sh7fffffff;
    end else if (value < MINIMUM) begin
      return 32'sh80000000;
    end
    return 32'(value);
  endfunction

  logic signed [SHIFTED_WIDTH-1:0] error_wide;
  logic signed [SUM_WIDTH-1:0]     integral_sum;
  logic signed [SUM_WIDTH-1:0]     loop_sum;
  logic signed [31:0]              integral_q;
  logic signed [SHIFTED_WIDTH-1:0] proportional_q;
  logic                            update_q;
  logic signed [31:0]              loop_q;
  logic        [31:0]              increment_q;

  assign error_wide = SHIFTED_WIDTH'(signed'(error));
  assign integral_sum = SUM_WIDTH'(integral_q) + SUM_WIDTH'(error_wide <<< ki);
  assign loop_sum = SUM_WIDTH'(proportional_q) + SUM_WIDTH'(integral_q);

  // integral and proportional terms, edge n+9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_q <= '0;
      proportional_q <= '0;
      update_q <= 1'b0;
    end else begin
      update_q <= error_valid && enable;
      if (error_valid && enable) begin
        integral_q <= saturate(integral_sum);
        proportional_q <= error_wide <<< kp;
      end
    end
  end

  // loop output, edge n+10, and increment, edge n+11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_q <= '0;
      increment_q <= '0;
    end else begin
      if (!enable) begin
        loop_q <= '0;
      end else if (update_q) begin
        loop_q <= saturate(loop_sum);
      end
      increment_q <= nominal + loop_q;
    end
  end

  assign increment = increment_q;
  assign integral = integral_q;

endmodule
