module pilot_detector #(
  parameter int Z_WIDTH = 22,
  parameter int ERROR_WIDTH = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pilot_valid,
  input  logic [Z_WIDTH-1:0]     pilot_z_re,
  input  logic [Z_WIDTH-1:0]     pilot_z_im,
  input  logic                   ref_i_negative,
  input  logic                   ref_q_negative,
  output logic                   error_valid,
  output logic [ERROR_WIDTH-1:0] error
);

  localparam int FULL_WIDTH = (Z_WIDTH + 2 > ERROR_WIDTH) ? Z_WIDTH + 2 : ERROR_WIDTH + 1;

  logic signed [FULL_WIDTH-1:0]  real_part;
  logic signed [FULL_WIDTH-1:0]  imaginary_part;
  logic signed [FULL_WIDTH-1:0]  difference;
  logic signed [ERROR_WIDTH-1:0] saturated;
  logic                          error_valid_q;
  logic        [ERROR_WIDTH-1:0] error_q;

  assign real_part = FULL_WIDTH'(signed'(pilot_z_re));
  assign imaginary_part = FULL_WIDTH'(signed'(pilot_z_im));

  // im(z * conj(r)) for r = (+-1, +-1)
  always_comb begin
    difference = (ref_i_negative ? -imaginary_part : imaginary_part)
               - (ref_q_negative ? -real_part : real_part);
    if (difference > FULL_WIDTH'(2 ** (ERROR_WIDTH - 1) - 1)) begin
      saturated = {1'b0, {(ERROR_WIDTH - 1){1'b1}}};
    end else if (difference < -FULL_WIDTH'(2 ** (ERROR_WIDTH - 1))) begin
      saturated = {1'b1, {(ERROR_WIDTH - 1){1'b0}}};
    end else begin
      saturated = ERROR_WIDTH'(difference);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      error_q <= '0;
    end else begin
      error_valid_q <= pilot_valid;
      if (pilot_valid) begin
        error_q <= saturated;
      end
    end
  end

  assign error_valid = error_valid_q;
  assign error = error_q;

endmodule
