module dac_strobe (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic [1:0] phase,
  input  logic       full_rate,
  input  logic       divided_active,
  output logic       strobe
);

  logic strobe_q;

  // High in the afe_clk cycle that ends on a rising edge of the divided clock, which
  // rises as the divider steps from 1 to 2. In VDSL2 every edge is a sample edge.
  // full_rate is the full-rate side's enable as it will stand at that edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= full_rate || (divided_active && phase == 2'd0);
    end
  end

  assign strobe = strobe_q;

endmodule
