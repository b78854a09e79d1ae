`timescale 1ns/1ps

module axi_lite_master (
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
  import grenfell_cdr_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 4000;

  int failures = 0;
  int response_delay_limit = 0;
  int ready_delay = 0;
  int unsigned random_count = 0;
  int writes_open = 0;
  int reads_open = 0;
  realtime drive_point = -1.0;

  logic monitor_bvalid = 0;
  logic monitor_rvalid = 0;
  logic monitor_aresetn = 0;
  logic monitor_aresetn_previous = 0;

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

  function automatic void report(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL register bus: %s (%0.3f ns)", message, $realtime);
  endfunction

  // a set ready_delay holds BREADY or RREADY low for that many cycles of VALID
  function automatic int response_delay();
    if (ready_delay > 0)
      return ready_delay;
    if (response_delay_limit <= 0)
      return 0;
    random_count++;
    return random_in(32'h00b0_5000 + random_count, 0, response_delay_limit);
  endfunction

  // every request starts just after a rising edge
  task automatic align();
    if ($realtime != drive_point) begin
      @(posedge aclk);
      #1;
      drive_point = $realtime;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output realtime accept_time,
                       output realtime response_time, output bit dropped);
    bit address_done;
    bit data_done;
    bit seen_valid;
    bit finished;
    int waited;
    int delay;
    logic sampled_awready;
    logic sampled_wready;
    logic sampled_bvalid;
    logic sampled_aresetn;
    logic [1:0] sampled_bresp;
    logic [1:0] first_bresp;
    dropped = 0;
    response = 2'b01;
    accept_time = 0;
    response_time = 0;
    align();
    writes_open++;
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    finished = 0;

    // address and data
    while (!finished) begin
      @(negedge aclk);
      sampled_awready = awready;
      sampled_wready = wready;
      sampled_aresetn = aresetn;
      @(posedge aclk);
      if (!sampled_aresetn) begin
        dropped = 1;
        finished = 1;
      end else begin
        if (awvalid && sampled_awready)
          address_done = 1;
        if (wvalid && sampled_wready)
          data_done = 1;
        if (address_done && data_done) begin
          accept_time = $realtime;
          finished = 1;
        end
      end
      #1;
      if (address_done || dropped)
        awvalid = 0;
      if (data_done || dropped)
        wvalid = 0;
      waited++;
      if (!finished && waited > TIMEOUT_CYCLES) begin
        report($sformatf("write to 0x%04h not accepted", address));
        awvalid = 0;
        wvalid = 0;
        dropped = 1;
        finished = 1;
      end
    end

    // response
    if (!dropped) begin
      delay = response_delay();
      bready = (delay == 0);
      seen_valid = 0;
      finished = 0;
      waited = 0;
      first_bresp = 0;
      while (!finished) begin
        @(negedge aclk);
        sampled_bvalid = bvalid;
        sampled_bresp = bresp;
        sampled_aresetn = aresetn;
        @(posedge aclk);
        if (!sampled_aresetn) begin
          dropped = 1;
          finished = 1;
        end else if (sampled_bvalid) begin
          if (seen_valid && sampled_bresp != first_bresp)
            report("BRESP changed while BVALID waited");
          if (!seen_valid)
            first_bresp = sampled_bresp;
          seen_valid = 1;
          if (bready) begin
            response = sampled_bresp;
            response_time = $realtime;
            finished = 1;
          end
          delay--;
        end else if (seen_valid) begin
          report("BVALID fell before BREADY");
        end
        #1;
        if (finished)
          bready = 0;
        else if (seen_valid && delay <= 0)
          bready = 1;
        waited++;
        if (!finished && waited > TIMEOUT_CYCLES) begin
          report($sformatf("no write response for 0x%04h", address));
          bready = 0;
          dropped = 1;
          finished = 1;
        end
      end
    end
    writes_open--;
    drive_point = $realtime;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output realtime accept_time, output realtime response_time, output bit dropped);
    bit seen_valid;
    bit finished;
    int waited;
    int delay;
    logic sampled_arready;
    logic sampled_rvalid;
    logic sampled_aresetn;
    logic [1:0] sampled_rresp;
    logic [31:0] sampled_rdata;
    logic [1:0] first_rresp;
    logic [31:0] first_rdata;
    dropped = 0;
    data = 0;
    response = 2'b01;
    accept_time = 0;
    response_time = 0;
    align();
    reads_open++;
    araddr = address;
    arvalid = 1;
    waited = 0;
    finished = 0;

    // address
    while (!finished) begin
      @(negedge aclk);
      sampled_arready = arready;
      sampled_aresetn = aresetn;
      @(posedge aclk);
      if (!sampled_aresetn) begin
        dropped = 1;
        finished = 1;
      end else if (sampled_arready) begin
        accept_time = $realtime;
        finished = 1;
      end
      #1;
      if (finished)
        arvalid = 0;
      waited++;
      if (!finished && waited > TIMEOUT_CYCLES) begin
        report($sformatf("read of 0x%04h not accepted", address));
        arvalid = 0;
        dropped = 1;
        finished = 1;
      end
    end

    // data
    if (!dropped) begin
      delay = response_delay();
      rready = (delay == 0);
      seen_valid = 0;
      finished = 0;
      waited = 0;
      first_rresp = 0;
      first_rdata = 0;
      while (!finished) begin
        @(negedge aclk);
        sampled_rvalid = rvalid;
        sampled_rresp = rresp;
        sampled_rdata = rdata;
        sampled_aresetn = aresetn;
        @(posedge aclk);
        if (!sampled_aresetn) begin
          dropped = 1;
          finished = 1;
        end else if (sampled_rvalid) begin
          if (seen_valid && (sampled_rresp != first_rresp || sampled_rdata != first_rdata))
            report("RDATA or RRESP changed while RVALID waited");
          if (!seen_valid) begin
            first_rresp = sampled_rresp;
            first_rdata = sampled_rdata;
          end
          seen_valid = 1;
          if (rready) begin
            data = sampled_rdata;
            response = sampled_rresp;
            response_time = $realtime;
            finished = 1;
          end
          delay--;
        end else if (seen_valid) begin
          report("RVALID fell before RREADY");
        end
        #1;
        if (finished)
          rready = 0;
        else if (seen_valid && delay <= 0)
          rready = 1;
        waited++;
        if (!finished && waited > TIMEOUT_CYCLES) begin
          report($sformatf("no read data for 0x%04h", address));
          rready = 0;
          dropped = 1;
          finished = 1;
        end
      end
    end
    reads_open--;
    drive_point = $realtime;
  endtask

  // reset drops every request at once
  always @(negedge aresetn) begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  end

  // responses without a request, and responses during reset
  always @(negedge aclk) begin
    monitor_bvalid <= bvalid;
    monitor_rvalid <= rvalid;
    monitor_aresetn <= aresetn;
    monitor_aresetn_previous <= monitor_aresetn;
  end

  always @(posedge aclk) begin
    if (!monitor_aresetn && !monitor_aresetn_previous && (monitor_bvalid || monitor_rvalid))
      report("BVALID or RVALID high during reset");
    if (monitor_aresetn && monitor_aresetn_previous) begin
      if (monitor_bvalid && writes_open == 0)
        report("BVALID without a write");
      if (monitor_rvalid && reads_open == 0)
        report("RVALID without a read");
    end
  end

endmodule
