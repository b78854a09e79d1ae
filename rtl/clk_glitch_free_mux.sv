module clk_glitch_free_mux #(
  parameter bit CLEAR_ENABLES = 1'b0,
  parameter bit LOOK_AHEAD0 = 1'b0
) (
  input  logic clk0,
  input  logic clk1,
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic select,
  output logic clk_out,
  output logic active0,
  output logic active1,
  output logic next0
);

  logic sync0_q;
  logic settle0;
  logic enable0_q;
  logic sync1_q;
  logic enable1_q;

  // Each side asks for its clock only once the other side's enable is low, and both
  // enables change on their own falling edge, so the output stops low and every
  // pulse is a whole half period of one input clock. The reset clears only the first
  // stage, so a reset asserted in a high phase still ends that pulse on its edge.
  // CLEAR_ENABLES clears the enables too, for a mux whose second clock stops in
  // reset and would otherwise leave its enable unknown until the clock returns.
  always_ff @(negedge clk0 or negedge rst0_n) begin
    if (!rst0_n) begin
      sync0_q <= 1'b0;
    end else begin
      sync0_q <= !select && !enable1_q;
    end
  end

  always_ff @(negedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      sync1_q <= 1'b0;
    end else begin
      sync1_q <= select && !enable0_q;
    end
  end

  // LOOK_AHEAD0 adds a stage on side 0, whose output tells one falling edge ahead
  // what the enable will be, for logic that must know the next edge of clk0
  if (LOOK_AHEAD0) begin : g_look_ahead
    logic settle0_q;

    if (CLEAR_ENABLES) begin : g_clear
      always_ff @(negedge clk0 or negedge rst0_n) begin
        if (!rst0_n) begin
          settle0_q <= 1'b0;
        end else begin
          settle0_q <= sync0_q;
        end
      end
    end else begin : g_keep
      always_ff @(negedge clk0) begin
        settle0_q <= sync0_q;
      end
    end

    assign settle0 = settle0_q;
  end else begin : g_direct
    assign settle0 = sync0_q;
  end

  if (CLEAR_ENABLES) begin : g_clear
    always_ff @(negedge clk0 or negedge rst0_n) begin
      if (!rst0_n) begin
        enable0_q <= 1'b0;
      end else begin
        enable0_q <= settle0;
      end
    end

    always_ff @(negedge clk1 or negedge rst1_n) begin
      if (!rst1_n) begin
        enable1_q <= 1'b0;
      end else begin
        enable1_q <= sync1_q;
      end
    end
  end else begin : g_keep
    always_ff @(negedge clk0) begin
      enable0_q <= settle0;
    end

    always_ff @(negedge clk1) begin
      enable1_q <= sync1_q;
    end
  end

  sky130_fd_sc_hd__a22o_2 u_out (
    .A1 (clk0),
    .A2 (enable0_q),
    .B1 (clk1),
    .B2 (enable1_q),
    .X  (clk_out)
  );

  assign active0 = enable0_q;
  assign active1 = enable1_q;
  assign next0 = LOOK_AHEAD0 ? settle0 : enable0_q;

endmodule
