// survivor 94: the transmit FIFO's edge synchronizer with its first stage inverted, against
// the source, with every input free and both copies starting from zero
module miter_fifo_edge_sync (
  input logic        clk,
  input logic        smp_clk,
  input logic        rst_n,
  input logic        smp_rst_n,
  input logic        clear,
  input logic        smp_clear,
  input logic        min_latency,
  input logic        wr_valid,
  input logic [15:0] wr_data,
  input logic        rd_ready,
  input logic        pull_taken
);

  logic        rd_valid [2];
  logic [15:0] rd_data [2];
  logic        pull [2];
  logic        started [2];
  logic        overflow [2];
  logic        underflow [2];
  logic        memory_enable [2];
  logic        memory_enable_q;
  logic        memory_clk;

  // the entries' gate, opened by the source's enable
  always_latch begin
    if (!clk) begin
      memory_enable_q = memory_enable[0];
    end
  end

  assign memory_clk = clk && memory_enable_q;

  converter_fifo #(.DIRECTION(1'b1)) source (
    .clk, .rst_n, .smp_clk, .smp_rst_n, .clear, .smp_clear, .min_latency, .wr_valid, .wr_data, .memory_clk,
    .memory_enable (memory_enable[0]), .rd_valid (rd_valid[0]), .rd_ready, .rd_data (rd_data[0]), .pull (pull[0]), .pull_taken,
    .started (started[0]), .overflow (overflow[0]), .underflow (underflow[0])
  );

  converter_fifo_mutant #(.DIRECTION(1'b1)) mutant (
    .clk, .rst_n, .smp_clk, .smp_rst_n, .clear, .smp_clear, .min_latency, .wr_valid, .wr_data, .memory_clk,
    .memory_enable (memory_enable[1]), .rd_valid (rd_valid[1]), .rd_ready, .rd_data (rd_data[1]), .pull (pull[1]), .pull_taken,
    .started (started[1]), .overflow (overflow[1]), .underflow (underflow[1])
  );

  always_comb begin
    assert (rd_valid[0] == rd_valid[1]);
    assert (rd_data[0] == rd_data[1]);
    assert (pull[0] == pull[1]);
    assert (started[0] == started[1]);
    assert (overflow[0] == overflow[1]);
    assert (underflow[0] == underflow[1]);
  end

endmodule
