module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // register bus
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // request to the core
  output logic        bus_request,
  output logic        bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_write_data,
  output logic [3:0]  bus_write_strobe,

  // answer from the core
  input  logic        bus_ack,
  input  logic [1:0]  bus_response,
  input  logic [31:0] bus_read_data,
  input  logic        core_ready,
  input  logic        core_running,

  output logic        active
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        ar_ready_q;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [13:0] aw_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        busy_q;
  logic        request_q;
  logic        write_q;
  logic [13:0] address_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        ar_take;
  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        start_read;
  logic        start_write;
  logic        finish;
  logic [1:0]  finish_response;
  logic        aw_held_next;
  logic        w_held_next;
  logic        busy_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        idle_next;
  logic        core_available;
  logic        unused_address_bits;

  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // address and data channels
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign aw_have = aw_held_q || aw_take;
  assign w_have = w_held_q || w_take;

  // a read wins over a write completed in the same cycle
  assign start_read = ar_take;
  assign start_write = !ar_take && !busy_q && !bvalid_q && !rvalid_q && aw_have && w_have;

  // the core reset stops the core clock, so its synchronized port is watched as well
  assign core_available = core_ready && core_running;

  // end of the core access
  // a request is given up once the core is seen in reset; bus_ready stays low for
  // two core cycles after a core reset, so one aclk edge always sees it
  always_comb begin
    finish = 1'b0;
    finish_response = RESPONSE_SLVERR;
    if (busy_q) begin
      if (request_q && bus_ack) begin
        finish = 1'b1;
        finish_response = bus_response;
      end else if (!core_available) begin
        finish = 1'b1;
      end
    end
  end

  assign aw_held_next = start_write ? 1'b0 : aw_have;
  assign w_held_next = start_write ? 1'b0 : w_have;
  assign busy_next = start_read || start_write || (busy_q && !finish);
  assign bvalid_next = (finish && write_q) || (bvalid_q && !s_axi_bready);
  assign rvalid_next = (finish && !write_q) || (rvalid_q && !s_axi_rready);
  assign idle_next = !busy_next && !bvalid_next && !rvalid_next;

  // channel acceptance
  // The ready outputs are cut by the reset as it asserts, so no address or data
  // is taken and then dropped, and rise with its release at the first edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_ready_q <= 1'b1;
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      ar_ready_q <= idle_next && !(aw_held_next && w_held_next);
      aw_ready_q <= idle_next && !aw_held_next;
      w_ready_q <= idle_next && !w_held_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      aw_address_q <= '0;
      write_data_q <= '0;
      write_strobe_q <= '0;
    end else begin
      if (aw_take) begin
        aw_address_q <= s_axi_awaddr[15:2];
      end
      if (w_take) begin
        write_data_q <= s_axi_wdata;
        write_strobe_q <= s_axi_wstrb;
      end
    end
  end

  // request to the core
  // a new request waits for the previous acknowledge to fall, so a request
  // dropped by a reset is never answered twice
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
    end else begin
      busy_q <= busy_next;
      if (start_read) begin
        write_q <= 1'b0;
        address_q <= s_axi_araddr[15:2];
      end else if (start_write) begin
        write_q <= 1'b1;
        address_q <= aw_take ? s_axi_awaddr[15:2] : aw_address_q;
      end
      if (finish) begin
        request_q <= 1'b0;
      end else if (busy_q && !request_q && !bus_ack && core_available) begin
        request_q <= 1'b1;
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= '0;
      rvalid_q <= 1'b0;
      rresp_q <= '0;
      rdata_q <= '0;
    end else begin
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      if (finish && write_q) begin
        bresp_q <= finish_response;
      end
      if (finish && !write_q) begin
        rresp_q <= finish_response;
        rdata_q <= (request_q && bus_ack) ? bus_read_data : '0;
      end
    end
  end

  // A response that completes at the first edge of a reset would show for one
  // cycle, since the response registers clear at the edge after, so the valid
  // outputs are cut by the asserting reset as the ready outputs are.
  assign s_axi_awready = aw_ready_q && rst_n;
  assign s_axi_wready = w_ready_q && rst_n;
  assign s_axi_arready = ar_ready_q && rst_n;
  assign s_axi_bvalid = bvalid_q && rst_n;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q && rst_n;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  assign bus_request = request_q;
  assign bus_write = write_q;
  assign bus_address = address_q;
  assign bus_write_data = write_data_q;
  assign bus_write_strobe = write_strobe_q;

  // clock request for the bus gate: nothing changes while idle without valid
  // inputs, nor while a request waits for the core's acknowledge
  assign active = (busy_q && !(request_q && !bus_ack && core_available)) || bvalid_q || rvalid_q ||
                  (aw_held_q && w_held_q) || s_axi_arvalid || s_axi_awvalid || s_axi_wvalid;

endmodule
