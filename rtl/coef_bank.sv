module coef_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,

  // port 1 read
  input  logic        read1_enable,
  input  logic [8:0]  read1_address,
  output logic [31:0] read1_data,

  // port 0 primary requester
  input  logic        primary_request,
  input  logic        primary_write,
  input  logic [8:0]  primary_address,
  input  logic [31:0] primary_write_data,

  // port 0 secondary requester
  input  logic        secondary_request,
  input  logic        secondary_write,
  input  logic [8:0]  secondary_address,
  input  logic [31:0] secondary_write_data,
  output logic        secondary_grant,

  // port 0 read data
  output logic [31:0] read0_data,
  output logic        read0_valid_primary,
  output logic        read0_valid_secondary,

  // macro pins
  output logic        sram_csb0,
  output logic        sram_web0,
  output logic [3:0]  sram_wmask0,
  output logic [8:0]  sram_addr0,
  output logic [31:0] sram_din0,
  input  logic [31:0] sram_dout0,
  output logic        sram_csb1,
  output logic [8:0]  sram_addr1,
  input  logic [31:0] sram_dout1
);

  logic        csb0_q;
  logic        web0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        owner_primary_q;
  logic        latched_read_primary_q;
  logic        latched_read_secondary_q;
  logic        read0_valid_primary_q;
  logic        read0_valid_secondary_q;
  logic [31:0] read0_data_q;
  logic        latched_read1_q;
  logic        forward_q;
  logic [31:0] forward_data_q;
  logic [31:0] read1_data_q;
  logic        port0_request;
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [31:0] port0_write_data;
  logic        pin_write;

  // port 0 arbitration
  assign secondary_grant = secondary_request && !primary_request;
  assign port0_request = primary_request || secondary_request;
  assign port0_write = primary_request ? primary_write : secondary_write;
  assign port0_address = primary_request ? primary_address : secondary_address;
  assign port0_write_data = primary_request ? primary_write_data : secondary_write_data;

  // port 0 pin registers
  // The chip select is set as the reset asserts, and the other pins keep the
  // last request, so an assertion between edges can cancel a macro access but
  // never mix its address, write enable and data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_q <= 1'b1;
    end else if (!rst_sync_n) begin
      csb0_q <= 1'b1;
    end else begin
      csb0_q <= !port0_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owner_primary_q <= 1'b0;
    end else begin
      owner_primary_q <= primary_request;
    end
  end

  always_ff @(posedge clk) begin
    if (port0_request) begin
      web0_q <= !port0_write;
      addr0_q <= port0_address;
    end
    if (port0_request && port0_write) begin
      din0_q <= port0_write_data;
    end
  end

  assign sram_csb0 = csb0_q;
  assign sram_web0 = web0_q;
  assign sram_wmask0 = 4'b1111;
  assign sram_addr0 = addr0_q;
  assign sram_din0 = din0_q;

  // port 0 read owner
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      latched_read_primary_q <= 1'b0;
      latched_read_secondary_q <= 1'b0;
      read0_valid_primary_q <= 1'b0;
      read0_valid_secondary_q <= 1'b0;
    end else begin
      latched_read_primary_q <= !csb0_q && web0_q && owner_primary_q;
      latched_read_secondary_q <= !csb0_q && web0_q && !owner_primary_q;
      read0_valid_primary_q <= latched_read_primary_q;
      read0_valid_secondary_q <= latched_read_secondary_q;
    end
  end

  // port 0 capture
  always_ff @(posedge clk) begin
    if (latched_read_primary_q || latched_read_secondary_q) begin
      read0_data_q <= sram_dout0;
    end
  end

  assign read0_data = read0_data_q;
  assign read0_valid_primary = read0_valid_primary_q;
  assign read0_valid_secondary = read0_valid_secondary_q;

  // port 1 pins
  assign sram_csb1 = !read1_enable;
  assign sram_addr1 = read1_address;
  assign pin_write = !csb0_q && !web0_q;

  // port 1 capture with write forwarding
  // the macro's port 1 result is undefined when port 0 writes the same word at the same edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      latched_read1_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      latched_read1_q <= read1_enable;
      forward_q <= read1_enable && pin_write && (addr0_q == read1_address);
    end
  end

  always_ff @(posedge clk) begin
    if (pin_write) begin
      forward_data_q <= din0_q;
    end
  end

  always_ff @(posedge clk) begin
    if (latched_read1_q) begin
      read1_data_q <= forward_q ? forward_data_q : sram_dout1;
    end
  end

  assign read1_data = read1_data_q;

endmodule
