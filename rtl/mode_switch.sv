module mode_switch (
  input  logic clk,
  input  logic rst_n,
  input  logic mode_adsl,
  input  logic smp_rst_n,
  input  logic core_active0,
  input  logic core_active1,
  input  logic smp_active0,
  input  logic smp_active1,
  input  logic topped_up,
  output logic top_up,
  output logic core_select,
  output logic stream_hold,
  output logic mode,
  output logic mode_ack
);

  localparam int PREPARE_CYCLES = 16;
  localparam int HOLD_CYCLES    = 4;
  localparam int RELEASE_CYCLES = 8;

  typedef enum logic [2:0] {
    START,
    RUN,
    PREPARE,
    HOLD,
    SWITCH,
    RELEASE
  } state_t;

  state_t     state_q;
  logic       follow_q;
  logic       select_q;
  logic       target_q;
  logic       mode_q;
  logic       hold_q;
  logic       top_up_q;
  logic [4:0] count_q;

  logic       mode_seen;
  logic       core_active0_seen;
  logic       core_active1_seen;
  logic       smp_active0_seen;
  logic       smp_active1_seen;
  logic       smp_running;
  logic       start_ready;
  logic       switch_done;

  // synchronizers
  sync_bit u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mode_adsl),
    .q     (mode_seen)
  );

  sync_bit u_core_active0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active0),
    .q     (core_active0_seen)
  );

  sync_bit u_core_active1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active1),
    .q     (core_active1_seen)
  );

  sync_bit u_smp_active0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_active0),
    .q     (smp_active0_seen)
  );

  sync_bit u_smp_active1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_active1),
    .q     (smp_active1_seen)
  );

  sync_bit u_smp_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_rst_n),
    .q     (smp_running)
  );

  // mux taken checks
  function automatic logic mux_on(input logic side, input logic active0, input logic active1);
    return side ? active1 && !active0 : active0 && !active1;
  endfunction

  // A sample mux held in reset runs on neither clock and is not waited for.
  assign start_ready = mux_on(mode_seen, core_active0_seen, core_active1_seen)
                    && (!smp_running || mux_on(mode_seen, smp_active0_seen, smp_active1_seen));
  assign switch_done = mux_on(target_q, core_active0_seen, core_active1_seen)
                    && (!smp_running || mux_on(target_q, smp_active0_seen, smp_active1_seen));

  // protocol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= START;
      follow_q <= 1'b1;
      select_q <= 1'b0;
      target_q <= 1'b0;
      mode_q   <= 1'b0;
      hold_q   <= 1'b1;
      top_up_q <= 1'b0;
      count_q  <= 5'd0;
    end else begin
      unique case (state_q)
        START: begin
          if (start_ready) begin
            state_q  <= RUN;
            follow_q <= 1'b0;
            select_q <= mode_seen;
            target_q <= mode_seen;
            mode_q   <= mode_seen;
            hold_q   <= 1'b0;
          end
        end
        RUN: begin
          if (mode_seen != mode_q) begin
            state_q  <= PREPARE;
            top_up_q <= 1'b1;
            count_q  <= 5'd0;
          end
        end
        PREPARE: begin
          count_q <= count_q + 5'd1;
          if (topped_up || count_q == 5'(PREPARE_CYCLES - 1)) begin
            state_q  <= HOLD;
            target_q <= !mode_q;
            hold_q   <= 1'b1;
            top_up_q <= 1'b0;
            count_q  <= 5'd0;
          end
        end
        HOLD: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'(HOLD_CYCLES - 1)) begin
            if (mode_seen == target_q) begin
              state_q  <= SWITCH;
              select_q <= target_q;
            end else begin
              state_q <= RUN;
              hold_q  <= 1'b0;
            end
          end
        end
        SWITCH: begin
          if (switch_done) begin
            state_q <= RELEASE;
            mode_q  <= target_q;
            count_q <= 5'd0;
          end
        end
        RELEASE: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'(RELEASE_CYCLES - 1)) begin
            state_q <= RUN;
            hold_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Until the first mode is taken after reset the muxes follow the port, so the
  // core clock starts on the clock that is running. The muxes synchronize it.
  assign core_select = follow_q ? mode_adsl : select_q;

  assign top_up      = top_up_q;
  assign stream_hold = hold_q;
  assign mode        = mode_q;
  assign mode_ack    = mode_q;

endmodule
