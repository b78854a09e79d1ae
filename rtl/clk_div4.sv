module clk_div4 (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clk_out,
  output logic [1:0] phase
);

  logic [1:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + 2'd1;
    end
  end

  // divided clock rises when the count steps from 1 to 2
  sky130_fd_sc_hd__clkbuf_2 u_out (
    .A (count_q[1]),
    .X (clk_out)
  );

  assign phase = count_q;

endmodule
