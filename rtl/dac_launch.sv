module dac_launch (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [15:0] sample_in,
  input  logic        load,
  output logic [15:0] dac_data
);

  logic [15:0] dac_data_q;

  // the converter samples this port, so it is cleared at an edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dac_data_q <= 16'd0;
    end else if (load) begin
      dac_data_q <= sample_in;
    end
  end

  assign dac_data = dac_data_q;

endmodule
