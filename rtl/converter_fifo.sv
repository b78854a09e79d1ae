module converter_fifo #(
  parameter bit DIRECTION = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        clear,
  input  logic        smp_clear,
  input  logic        min_latency,

  input  logic        wr_valid,
  input  logic [15:0] wr_data,

  // storage clock of a core-side write end, gated by memory_enable
  input  logic        memory_clk,
  output logic        memory_enable,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [15:0] rd_data,

  output logic        pull,
  input  logic        pull_taken,

  // transmit fill raised ahead of a mode change
  input  logic        top_up,
  output logic        topped_up,

  output logic        started,
  output logic        overflow,
  output logic        underflow
);

  localparam bit RECEIVE       = 1'b0;
  localparam int ELASTIC_LEVEL = 8;
  localparam int MINIMUM_LEVEL = 2;
  localparam int SYNC_SLACK    = 2;
  localparam int TOP_UP_LEVEL  = 14;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // ends of the queue
  logic write_clk;
  logic write_rst_n;
  logic write_clear;
  logic read_clk;
  logic read_rst_n;
  logic read_clear;

  assign write_clk   = (DIRECTION == RECEIVE) ? smp_clk : clk;
  assign write_rst_n = (DIRECTION == RECEIVE) ? smp_rst_n : rst_n;
  assign write_clear = (DIRECTION == RECEIVE) ? smp_clear : clear;
  assign read_clk    = (DIRECTION == RECEIVE) ? clk : smp_clk;
  assign read_rst_n  = (DIRECTION == RECEIVE) ? rst_n : smp_rst_n;
  assign read_clear  = (DIRECTION == RECEIVE) ? clear : smp_clear;

  // sample-clock edges seen in the core
  // The edges are counted in a two-bit Gray code rather than by a toggle. While
  // the core mux changes clocks the core clock can stop for more than an afe_clk
  // period, and a toggle would hide the two edges that fall in that gap.
  logic [1:0] edge_gray_q;
  logic [1:0] edge_gray_seen;
  logic [1:0] edge_count_seen;
  logic [1:0] edge_count_q;
  logic [1:0] core_turns;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      edge_gray_q <= 2'b00;
    end else begin
      edge_gray_q <= {edge_gray_q[0], !edge_gray_q[1]};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_edge_sync
    sync_bit u_edge_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (edge_gray_q[i]),
      .q     (edge_gray_seen[i])
    );
  end

  assign edge_count_seen = {edge_gray_seen[1], edge_gray_seen[1] ^ edge_gray_seen[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count_q <= 2'd0;
    end else begin
      edge_count_q <= edge_count_seen;
    end
  end

  assign core_turns = edge_count_seen - edge_count_q;

  // storage
  // A core-side write end clocks the entries only in cycles with a sample offered.
  // The receive end writes on the sample clock, which has a write at most edges.
  logic [15:0] memory_q [16];
  logic [4:0]  write_ptr_q;
  logic        write_accept;
  logic        storage_clk;

  assign storage_clk   = (DIRECTION == RECEIVE) ? write_clk : memory_clk;
  assign memory_enable = wr_valid;

  always_ff @(posedge storage_clk) begin
    if (write_accept) begin
      memory_q[write_ptr_q[3:0]] <= wr_data;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge write_clk) begin
    if (DIRECTION != RECEIVE && write_rst_n) begin
      assert (!write_accept || memory_enable)
        else $error("FIFO storage closed as a sample is written");
    end
  end
`endif

  // pointers across
  // Each end is cleared asynchronously by its own domain's reset, which also stops
  // its clock, and at its own clock edges by clear for a reset of the other
  // domain. An asynchronous clear from the other domain would reach this end's
  // consumers between their edges.
  logic [4:0] write_gray_q;
  logic [4:0] write_gray_seen;
  logic [4:0] read_ptr_q;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_seen;

  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_bit u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_seen[i])
    );

    sync_bit u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_seen[i])
    );
  end

  // write end
  // The read pointer is decoded into a register, which only makes the write end
  // see the queue one cycle fuller.
  logic [4:0] read_ptr_seen_q;
  logic [4:0] write_ptr_next;
  logic [4:0] write_fill;
  logic       full;
  logic       write_drop;

  assign write_fill     = write_ptr_q - read_ptr_seen_q;
  assign full           = write_fill == 5'd16;
  assign write_accept   = wr_valid && !full;
  assign write_drop     = wr_valid && full;
  assign write_ptr_next = write_ptr_q + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr_q     <= 5'd0;
      write_gray_q    <= 5'd0;
      read_ptr_seen_q <= 5'd0;
    end else if (write_clear) begin
      write_ptr_q     <= 5'd0;
      write_gray_q    <= 5'd0;
      read_ptr_seen_q <= 5'd0;
    end else begin
      read_ptr_seen_q <= gray_to_binary(read_gray_seen);
      if (write_accept) begin
        write_ptr_q  <= write_ptr_next;
        write_gray_q <= binary_to_gray(write_ptr_next);
      end
    end
  end

  // read end
  logic       read_min_latency;
  logic [4:0] read_level;
  logic [4:0] write_ptr_seen;
  logic [4:0] read_fill;
  logic [4:0] read_ptr_next;
  logic [1:0] read_turns;
  logic [4:0] turns_due;
  logic [3:0] pending_q;
  logic       read_started_q;
  logic       read_valid_q;
  logic [15:0] read_data_q;
  logic       serve;
  logic       take;
  logic       miss;

  if (DIRECTION == RECEIVE) begin : g_core_level
    assign read_min_latency = min_latency;
  end else begin : g_sample_level
    sync_bit u_min_latency_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (min_latency),
      .q     (read_min_latency)
    );
  end

  assign read_level     = read_min_latency ? 5'(MINIMUM_LEVEL) : 5'(ELASTIC_LEVEL);
  assign write_ptr_seen = gray_to_binary(write_gray_seen);
  assign read_fill      = write_ptr_seen - read_ptr_q;
  assign read_ptr_next  = read_ptr_q + 5'd1;
  assign read_turns     = (DIRECTION == RECEIVE) ? core_turns : 2'd1;
  assign turns_due      = 5'(pending_q) + 5'(read_turns);

  // Turns that meet a full output register, or arrive together, wait in
  // pending_q and are served one a cycle.
  assign serve = (turns_due != 5'd0) && (!read_valid_q || rd_ready);
  assign take  = serve && (read_started_q ? read_fill != 5'd0 : read_fill >= read_level);
  assign miss  = serve && read_started_q && read_fill == 5'd0;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr_q     <= 5'd0;
      read_gray_q    <= 5'd0;
      pending_q      <= 4'd0;
      read_started_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else if (read_clear) begin
      read_ptr_q     <= 5'd0;
      read_gray_q    <= 5'd0;
      pending_q      <= 4'd0;
      read_started_q <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      if (take) begin
        read_ptr_q  <= read_ptr_next;
        read_gray_q <= binary_to_gray(read_ptr_next);
      end

      if (miss) begin
        pending_q <= 4'd0;
      end else if (5'(read_turns) > 5'(serve)) begin
        pending_q <= (turns_due - 5'(serve) > 5'd15) ? 4'd15 : 4'(turns_due - 5'(serve));
      end else if (5'(read_turns) < 5'(serve)) begin
        pending_q <= pending_q - 4'd1;
      end

      if (take) begin
        read_started_q <= 1'b1;
      end else if (miss) begin
        read_started_q <= 1'b0;
      end

      if (take) begin
        read_valid_q <= 1'b1;
      end else if (rd_ready) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (take) begin
      read_data_q <= memory_q[read_ptr_q[3:0]];
    end
  end

  assign rd_valid = read_valid_q;
  assign rd_data  = read_data_q;

  // events
  logic sample_event;
  logic core_event;
  logic core_event_q;
  logic crossed_event;

  assign sample_event = (DIRECTION == RECEIVE) ? write_drop : miss;
  assign core_event   = (DIRECTION == RECEIVE) ? miss : write_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_event_q <= 1'b0;
    end else begin
      core_event_q <= core_event;
    end
  end

  event_sync u_event_sync (
    .src_clk   (smp_clk),
    .src_rst_n (smp_rst_n),
    .src_event (sample_event),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_event (crossed_event)
  );

  assign overflow  = (DIRECTION == RECEIVE) ? crossed_event : core_event_q;
  assign underflow = (DIRECTION == RECEIVE) ? core_event_q : crossed_event;

  // pull pacing and start state of the core end
  if (DIRECTION == RECEIVE) begin : g_receive_status
    logic unused_top_up;

    assign unused_top_up = top_up;
    assign started       = read_started_q;
    assign pull          = 1'b0;
    assign topped_up     = 1'b1;
  end else begin : g_transmit_pull
    logic       core_started_q;
    logic       short_q;
    logic [4:0] outstanding_q;
    logic [3:0] credit_q;
    logic [3:0] debt_q;
    logic       pull_q;
    logic [4:0] core_level;
    logic [6:0] promised;
    logic       top_up_pull;
    logic [1:0] turns_paid;
    logic [1:0] credit_add;
    logic [5:0] credit_sum;
    logic [3:0] credit_next;

    // Until the queue holds the level, pulls go out while the promised fill (entries,
    // pulls in the resampler, pulls not yet taken) is short, and then one with each
    // sample-clock edge. The promise runs two entries past the level because the
    // reader sees a write two of its edges late, and at level 2 it would otherwise
    // underflow on one late sample.
    assign core_level = min_latency ? 5'(MINIMUM_LEVEL) : 5'(ELASTIC_LEVEL);
    assign promised   = 7'(write_fill) + 7'(outstanding_q) + 7'(credit_q);

    // A mode change holds the IFFT while the reader may already take entries four
    // times faster, which empties a queue kept at the minimum-latency level. Before
    // the hold the core therefore pulls extra samples until the promised fill
    // reaches TOP_UP_LEVEL, counts them in debt_q and gives them back out of later
    // turns, so the queue then returns to its steady fill.
    assign top_up_pull = top_up && core_started_q && promised < 7'(TOP_UP_LEVEL);
    assign topped_up   = !core_started_q || 7'(write_fill) + 7'(outstanding_q) >= 7'(TOP_UP_LEVEL - 1);

    always_comb begin
      turns_paid = 2'd0;
      if (!core_started_q) begin
        turns_paid = 2'd0;
      end else if (4'(core_turns) <= debt_q) begin
        turns_paid = core_turns;
      end else begin
        turns_paid = 2'(debt_q);
      end
    end

    assign credit_add = (core_started_q ? core_turns - turns_paid : 2'(short_q)) + 2'(top_up_pull);
    assign credit_sum = 6'(credit_q) + 6'(credit_add) - 6'(pull_taken);

    always_comb begin
      credit_next = credit_q;
      if (crossed_event) begin
        credit_next = 4'd0;
      end else if (credit_add > 2'(pull_taken)) begin
        credit_next = (credit_sum > 6'd15) ? 4'd15 : 4'(credit_sum);
      end else if (credit_add < 2'(pull_taken) && credit_q != 4'd0) begin
        credit_next = credit_q - 4'd1;
      end
    end

    // a reported underflow stops the reader, so pulls owed to it are dropped and the
    // queue is filled again from the level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_started_q <= 1'b0;
        short_q        <= 1'b1;
        outstanding_q  <= 5'd0;
        credit_q       <= 4'd0;
        debt_q         <= 4'd0;
        pull_q         <= 1'b0;
      end else if (clear) begin
        core_started_q <= 1'b0;
        short_q        <= 1'b1;
        outstanding_q  <= 5'd0;
        credit_q       <= 4'd0;
        debt_q         <= 4'd0;
        pull_q         <= 1'b0;
      end else begin
        if (crossed_event) begin
          core_started_q <= 1'b0;
        end else if (write_fill >= core_level) begin
          core_started_q <= 1'b1;
        end

        if (crossed_event) begin
          short_q <= 1'b1;
        end else begin
          short_q <= promised < 7'(core_level) + 7'(SYNC_SLACK);
        end

        if (pull_taken && !wr_valid && outstanding_q != 5'd31) begin
          outstanding_q <= outstanding_q + 5'd1;
        end else if (!pull_taken && wr_valid && outstanding_q != 5'd0) begin
          outstanding_q <= outstanding_q - 5'd1;
        end

        if (crossed_event || !core_started_q) begin
          debt_q <= 4'd0;
        end else if (top_up_pull || turns_paid != 2'd0) begin
          debt_q <= debt_q - 4'(turns_paid) + 4'(top_up_pull);
        end

        credit_q <= credit_next;
        pull_q   <= credit_next != 4'd0;
      end
    end

    assign started = core_started_q;
    assign pull    = pull_q;
  end

endmodule
