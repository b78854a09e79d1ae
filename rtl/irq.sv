module irq (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic core_released,
  output logic irq_out,
  output logic active
);

  logic irq_q;
  logic irq_next;

  // The request keeps its value from before a core reset until the core's first
  // edges after it, so irq is held low until the core has left its reset.
  assign irq_next = request && core_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_next;
    end
  end

  assign irq_out = irq_q;
  assign active = irq_next != irq_q;

endmodule
