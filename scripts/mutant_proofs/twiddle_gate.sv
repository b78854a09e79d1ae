// survivor 18: the gate of the rotation engine's CORDIC stage 7 with its test enable inverted, so
// that it is open at every edge in functional mode and follows the stage's valid bit in scan
// mode. The engine carries the mutant's CORDIC beside its own, on the same angle and behind gates
// of its own, and the runs check that the two give the same twiddle wherever the multiplier
// operand stage takes one for a valid operation. Every input is free, scan_en included
module miter_twiddle_gate #(
  parameter bit CLOSED = 1'b0,
  parameter bit ANY_EDGE = 1'b0
) (
  input logic              clk,
  input logic              rst_n,
  input logic              rst_sync_n,
  input logic              restart,
  input logic              mode,
  input logic              entry_valid,
  input logic [2:0]        entry_tag,
  input logic [11:0]       entry_multiple,
  input logic              pass_go,
  input logic              bus_access_busy,
  input logic              turn_request,
  input logic              turn_inverse,
  input logic              turn_echo,
  input logic [10:0]       turn_tone,
  input logic [31:0]       turn_data,
  input logic [4:0][31:0]  read1_data,
  input logic              scan_en
);

  // stage groups and the valid bit of each twiddle stage, as the engine counts them (rtl/rotation_engine.sv)
  //| parameter int TWIDDLE_STAGE_ITERATIONS = 2,
  //
  //| localparam int OPERAND_GROUP = 0;
  //| localparam int PRODUCT_GROUP = 1;
  //| localparam int ANGLE_GROUP = 2;
  //| localparam int TWIDDLE_GROUP = 3;
  //
  //| localparam int TWIDDLE_LATENCY = 18 / TWIDDLE_STAGE_ITERATIONS + 1;
  //| localparam int DATA_STAGE = TWIDDLE_LATENCY + 4;
  //
  //| localparam int DATA_GROUP = TWIDDLE_GROUP + TWIDDLE_GROUPS;
  //
  //| angle_valid_q <= stage_valid_q[2];
  localparam int GROUPS = 17;
  localparam int TWIDDLE_GROUP = 3;
  localparam int TWIDDLE_GROUPS = 10;
  localparam int STAGE = 7;
  localparam int DATA_STAGE = TWIDDLE_GROUPS + 4;
  localparam int DATA_GROUP = TWIDDLE_GROUP + TWIDDLE_GROUPS;

  clock_rule u_clock_rule (.clk);

  logic                      rotation_clk;
  logic                      active;
  logic [GROUPS-1:0]         stage_enable;
  logic [GROUPS-1:0]         stage_clk;
  logic [TWIDDLE_GROUPS-1:0] mutant_enable;
  logic [TWIDDLE_GROUPS-1:0] mutant_clk;

  // the engine's clock and stage gates on the core clock (rtl/grenfell_cdr.sv)
  //| localparam int ROTATION_GROUPS = 17;
  //
  //| clk_gate u_gate_rot (
  //|   .clk         (core_clk),
  //|   .enable      (rotation_enable),
  //|   .test_enable (scan_en),
  //|   .gclk        (rotation_clk)
  //| );
  //
  //| clk_gate u_gate_rot_twiddle7 (
  //|   .clk         (core_clk),
  //|   .enable      (rotation_stage_enable[10]),
  //|   .test_enable (scan_en),
  //|   .gclk        (rotation_stage_clk[10])
  //| );
  //
  //| assign rotation_enable = rotation_active;
  clk_gate u_gate_rot (.clk, .enable (active), .test_enable (scan_en), .gclk (rotation_clk));

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    clk_gate u_gate (.clk, .enable (stage_enable[group]), .test_enable (scan_en), .gclk (stage_clk[group]));
  end

  // the mutant's CORDIC gates, stage 7 with its test enable inverted, or held closed
  for (genvar group = 0; group < TWIDDLE_GROUPS; group++) begin : g_mutant_gate
    if (group == STAGE) begin : g_inverted
      clk_gate u_gate (
        .clk, .enable (CLOSED ? 1'b0 : mutant_enable[group]), .test_enable (CLOSED ? 1'b0 : !scan_en),
        .gclk (mutant_clk[group])
      );
    end else begin : g_same
      clk_gate u_gate (.clk, .enable (mutant_enable[group]), .test_enable (scan_en), .gclk (mutant_clk[group]));
    end
  end

  // hooked up as the top's engine (rtl/grenfell_cdr.sv)
  //| rotation_engine u_rotation_engine (
  //|   .clk             (rotation_clk),
  //|   .rst_n           (core_rst_n_int),
  //
  //|   .stage_clk       (rotation_stage_clk),
  //|   .stage_enable    (rotation_stage_enable),
  //|   .active          (rotation_active)
  //| );
  rotation_engine_shadow u_engine (
    .clk (rotation_clk), .rst_n, .rst_sync_n, .restart, .mode, .entry_valid, .entry_tag, .entry_multiple,
    .queue_ready (), .head_tag (), .queued (), .slip_overflow (), .rotation_count (), .pass_go,
    .bus_access_busy, .pass_active (), .turn_request, .turn_inverse, .turn_echo, .turn_tone, .turn_data,
    .turn_valid (), .turn_result (), .write_request (), .write_address (), .write_data (),
    .read1_select (), .read1_address (), .read1_data, .stage_clk, .stage_enable, .active,
    .mutant_twiddle_clk (mutant_clk), .mutant_twiddle_enable (mutant_enable)
  );

  // the twiddle that the multiplier operand stage takes for a valid operation, or with ANY_EDGE
  // at every edge where its gate is open
  always_comb begin
    if (u_engine.stage_valid_q[DATA_STAGE-1] || (ANY_EDGE && (stage_enable[DATA_GROUP] || scan_en))) begin
      assert (u_engine.twiddle_cos_mutant == u_engine.twiddle_cos);
      assert (u_engine.twiddle_sin_mutant == u_engine.twiddle_sin);
    end
  end

  // relations that make the check inductive, each of them asserted
  always_comb begin
    assert (mutant_enable == stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]);
    assert (u_engine.u_twiddle_mutant.valid_q == u_engine.u_twiddle.valid_q);
    if (u_engine.stage_valid_q[3]) begin
      assert (u_engine.angle_valid_q);
    end
    if (u_engine.stage_valid_q[DATA_STAGE-1]) begin
      assert (u_engine.u_twiddle.valid_q);
    end
  end

  for (genvar group = 0; group < TWIDDLE_GROUPS - 1; group++) begin : g_stage
    always_comb begin
      assert (u_engine.u_twiddle_mutant.iteration[2 * group + 2].stage.valid_q
              == u_engine.u_twiddle.iteration[2 * group + 2].stage.valid_q);
      if (u_engine.stage_valid_q[4 + group]) begin
        assert (u_engine.u_twiddle.iteration[2 * group + 2].stage.valid_q);
      end
      if ((group < STAGE) || u_engine.stage_valid_q[4 + group]) begin
        assert (u_engine.u_twiddle_mutant.iteration[2 * group + 2].stage.x_q
                == u_engine.u_twiddle.iteration[2 * group + 2].stage.x_q);
        assert (u_engine.u_twiddle_mutant.iteration[2 * group + 2].stage.y_q
                == u_engine.u_twiddle.iteration[2 * group + 2].stage.y_q);
        assert (u_engine.u_twiddle_mutant.iteration[2 * group + 2].stage.z_q
                == u_engine.u_twiddle.iteration[2 * group + 2].stage.z_q);
        assert (u_engine.u_twiddle_mutant.iteration[2 * group + 2].stage.quadrant_q
                == u_engine.u_twiddle.iteration[2 * group + 2].stage.quadrant_q);
      end
    end
  end

endmodule
