module event_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_event
);

  logic pending_q;
  logic request_q;
  logic acknowledge_seen;
  logic dst_running;
  logic launch;
  logic request_seen;
  logic acknowledge_q;
  logic dst_alive_q;

  // source side
  sync_bit #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_dst_alive_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_alive_q),
    .q     (dst_running)
  );

  assign launch = !request_q && !acknowledge_seen && (pending_q || src_event);

  // A reset of the destination drops what is waiting here, so that no event from
  // before that reset is delivered after it.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else if (!dst_running) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending_q <= (pending_q || src_event) && !launch;
      if (launch) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
    end
  end

  // destination side
  // Both stages leave reset high, as if a request were already acknowledged, so a
  // request still high from before a reset of this side makes no event.
  sync_bit #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge_q <= 1'b1;
      dst_alive_q   <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
      dst_alive_q   <= 1'b1;
    end
  end

  assign dst_event = request_seen && !acknowledge_q;

endmodule
