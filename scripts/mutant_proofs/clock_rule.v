// the clock toggles at every step of the solver, so that an induction of N steps spans N/2
// clock cycles; inputs and resets still change at every step
module clock_rule (
  input wire clk
);

  reg clk_past = 1'b0;

  always @($global_clock)
    clk_past <= clk;

  always @*
    assume (clk != clk_past);

endmodule
