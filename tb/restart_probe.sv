module restart_probe #(
  parameter int STAGE_GROUPS = 17,
  parameter int TWIDDLE_GROUP = 3,
  parameter int TWIDDLE_GROUPS = 10
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    restart,
  input logic [1:0]              state_q,
  input logic                    start_operation,
  input logic                    turn_request,
  input logic                    angle_valid_q,
  input logic                    twiddle_valid,
  input logic [STAGE_GROUPS-1:0] stage_enable,
  input logic                    active
);

  function automatic string state_name(input logic [1:0] state);
    case (state)
      2'd0: return "IDLE";
      2'd1: return "WAIT";
      2'd2: return "RUN";
      default: return "DRAIN";
    endcase
  endfunction

  logic [1:0] state_seen = 2'd0;
  int         state_cycle = 0;
  bit         after_restart = 0;
  int         restarts = 0;

  // cycle k of a state is the k-th edge at which the engine holds it
  always @(posedge clk) begin
    if (!rst_n) begin
      state_seen <= 2'd0;
      state_cycle <= 0;
    end else begin
      state_cycle <= (state_q == state_seen) ? state_cycle + 1 : 1;
      state_seen <= state_q;
      if (restart) begin
        restarts <= restarts + 1;
        after_restart <= 1;
        $display("PROBE restart %0d at %0.3f ns in %s cycle %0d, operations in flight %0d", restarts + 1, $realtime,
                 state_name(state_q), (state_q == state_seen) ? state_cycle + 1 : 1,
                 |stage_enable[TWIDDLE_GROUP-1:0] || |stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]);
      end else if (after_restart && start_operation) begin
        after_restart <= 0;
        $display("PROBE first operation after restart %0d at %0.3f ns (%s)", restarts, $realtime,
                 turn_request ? "bus turn" : "pass");
      end
    end
  end

  // the engine's clock stops with active, so the enables left set are taken as active falls
  always @(negedge active) begin
    if (rst_n && after_restart)
      $display("PROBE unit gate closes at %0.3f ns with angle valid %0b, twiddle gate enables %b, twiddle valid %0b",
               $realtime, angle_valid_q, stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS], twiddle_valid);
  end

endmodule

// pass state at every restart, the twiddle gate enables left behind it and the first operation after it
bind rotation_engine restart_probe #(
  .STAGE_GROUPS(STAGE_GROUPS),
  .TWIDDLE_GROUP(TWIDDLE_GROUP),
  .TWIDDLE_GROUPS(TWIDDLE_GROUPS)
) u_restart_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .restart         (restart),
  .state_q         (state_q),
  .start_operation (start_operation),
  .turn_request    (turn_request),
  .angle_valid_q   (angle_valid_q),
  .twiddle_valid   (twiddle_valid),
  .stage_enable    (stage_enable),
  .active          (active)
);
