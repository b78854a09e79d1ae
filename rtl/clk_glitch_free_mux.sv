module clk_glitch_free_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic select,
  output logic clk_out,
  output logic active0,
  output logic active1
);

  logic sync0_q;
  logic enable0_q;
  logic sync1_q;
  logic enable1_q;

  // Each side asks for its clock only once the other side's enable is low, and both
  // enables change on their own falling edge, so the output stops low and every
  // pulse is a whole half period of one input clock. The reset clears only the first
  // stage, so a reset asserted in a high phase still ends that pulse on its edge.
  always_ff @(negedge clk0 or negedge rst0_n) begin
    if (!rst0_n) begin
      sync0_q <= 1'b0;
    end else begin
      sync0_q <= !select && !enable1_q;
    end
  end

  always_ff @(negedge clk0) begin
    enable0_q <= sync0_q;
  end

  always_ff @(negedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      sync1_q <= 1'b0;
    end else begin
      sync1_q <= select && !enable0_q;
    end
  end

  always_ff @(negedge clk1) begin
    enable1_q <= sync1_q;
  end

  sky130_fd_sc_hd__a22o_2 u_out (
    .A1 (clk0),
    .A2 (enable0_q),
    .B1 (clk1),
    .B2 (enable1_q),
    .X  (clk_out)
  );

  assign active0 = enable0_q;
  assign active1 = enable1_q;

endmodule
