module irq (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic irq_out,
  output logic active
);

  logic irq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= request;
    end
  end

  assign irq_out = irq_q;
  assign active = request != irq_q;

endmodule
