module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc_data,
  output logic [15:0] sample,
  output logic        sample_valid
);

  logic [15:0] sample_q;
  logic        sample_valid_q;

  always_ff @(posedge clk) begin
    sample_q <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= 1'b1;
    end
  end

  assign sample       = sample_q;
  assign sample_valid = sample_valid_q;

endmodule
