module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The edge-cleared copy samples the end of the chain, not the port, so that it
  // still asserts when this clock was stopped for the whole of the reset.
  always_ff @(posedge clk) begin
    sync_q <= stage2_q;
  end

  // both outputs release on the same edge
  assign rst_n      = test_mode ? rst_in_n : stage2_q && sync_q;
  assign rst_sync_n = test_mode ? rst_in_n : sync_q;

endmodule
