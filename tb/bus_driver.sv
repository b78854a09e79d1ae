`timescale 1ns/1ps

module bus_driver (
  input  logic        aclk,
  input  logic        aresetn,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT_CYCLES = 2000;

  int timeouts = 0;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  // requests change just after a rising edge, handshakes are sampled at the falling edge before
  // it; a bus reset ends the transaction without a response
  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    logic sampled_awready;
    logic sampled_wready;
    logic sampled_bvalid;
    int waited;
    response = 2'bxx;
    @(posedge aclk);
    #1;
    awaddr = address;
    wdata = data;
    wstrb = 4'hf;
    awvalid = 1;
    wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && waited < TIMEOUT_CYCLES && aresetn) begin
      @(negedge aclk);
      sampled_awready = awready;
      sampled_wready = wready;
      @(posedge aclk);
      address_done = address_done || sampled_awready;
      data_done = data_done || sampled_wready;
      #1;
      awvalid = !address_done;
      wvalid = !data_done;
      waited++;
    end
    awvalid = 0;
    wvalid = 0;
    bready = 1;
    sampled_bvalid = 0;
    while (!sampled_bvalid && waited < TIMEOUT_CYCLES && aresetn) begin
      @(negedge aclk);
      sampled_bvalid = bvalid;
      response = bresp;
      @(posedge aclk);
      waited++;
    end
    #1;
    bready = 0;
    if (!sampled_bvalid) begin
      timeouts += aresetn ? 1 : 0;
      response = 2'bxx;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic sampled_arready;
    logic sampled_rvalid;
    int waited;
    data = 'x;
    response = 2'bxx;
    @(posedge aclk);
    #1;
    araddr = address;
    arvalid = 1;
    sampled_arready = 0;
    waited = 0;
    while (!sampled_arready && waited < TIMEOUT_CYCLES && aresetn) begin
      @(negedge aclk);
      sampled_arready = arready;
      @(posedge aclk);
      waited++;
    end
    #1;
    arvalid = 0;
    rready = 1;
    sampled_rvalid = 0;
    while (!sampled_rvalid && waited < TIMEOUT_CYCLES && aresetn) begin
      @(negedge aclk);
      sampled_rvalid = rvalid;
      data = rdata;
      response = rresp;
      @(posedge aclk);
      waited++;
    end
    #1;
    rready = 0;
    if (!sampled_rvalid) begin
      timeouts += aresetn ? 1 : 0;
      data = 'x;
      response = 2'bxx;
    end
  endtask

endmodule
