// Release 1.1's rotation engine (u_released) beside the patched engine (u_patched), on the same
// free inputs. Each copy runs behind a unit gate and stage gates of its own, opened by its own
// active and stage_enable as in the top, so that a difference in the enables reaches the state
module miter_rotation_equal #(
  parameter bit INVARIANTS = 1'b1
) (
  input logic              clk,
  input logic              rst_n,
  input logic              rst_sync_n,
  input logic              scan_en,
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
  input logic [4:0][31:0]  read1_data
);

  localparam int GROUPS = 17;
  localparam int TWIDDLE_GROUPS = 10;
  localparam int DATA_STAGE = TWIDDLE_GROUPS + 4;
  localparam int READ_STAGE = DATA_STAGE - 3;
  localparam int RELEASED = 0;
  localparam int PATCHED = 1;

  clock_rule u_clock_rule (.clk);

  always_comb begin
    assume (!scan_en);
  end

  logic              active [2];
  logic              unit_clk [2];
  logic [GROUPS-1:0] stage_enable [2];
  logic [GROUPS-1:0] stage_clk [2];
  logic              queue_ready [2];
  logic [2:0]        head_tag [2];
  logic [2:0]        queued [2];
  logic              slip_overflow [2];
  logic [11:0]       rotation_count [2];
  logic              pass_active [2];
  logic              turn_valid [2];
  logic [31:0]       turn_result [2];
  logic [4:0]        write_request [2];
  logic [8:0]        write_address [2];
  logic [31:0]       write_data [2];
  logic [4:0]        read1_select [2];
  logic [8:0]        read1_address [2];

  // each copy's gates on the core clock, as u_gate_rot and u_gate_rot_* of rtl/grenfell_cdr.sv
  for (genvar copy = 0; copy < 2; copy++) begin : g_gates
    clk_gate u_gate_unit (.clk, .enable (active[copy]), .test_enable (scan_en), .gclk (unit_clk[copy]));

    for (genvar group = 0; group < GROUPS; group++) begin : g_stage
      clk_gate u_gate (
        .clk, .enable (stage_enable[copy][group]), .test_enable (scan_en), .gclk (stage_clk[copy][group])
      );
    end
  end

  rotation_engine u_released (
    .clk (unit_clk[RELEASED]), .rst_n, .rst_sync_n, .restart, .mode, .entry_valid, .entry_tag,
    .entry_multiple, .queue_ready (queue_ready[RELEASED]), .head_tag (head_tag[RELEASED]),
    .queued (queued[RELEASED]), .slip_overflow (slip_overflow[RELEASED]),
    .rotation_count (rotation_count[RELEASED]), .pass_go, .bus_access_busy,
    .pass_active (pass_active[RELEASED]), .turn_request, .turn_inverse, .turn_echo, .turn_tone, .turn_data,
    .turn_valid (turn_valid[RELEASED]), .turn_result (turn_result[RELEASED]),
    .write_request (write_request[RELEASED]), .write_address (write_address[RELEASED]),
    .write_data (write_data[RELEASED]), .read1_select (read1_select[RELEASED]),
    .read1_address (read1_address[RELEASED]), .read1_data, .stage_clk (stage_clk[RELEASED]),
    .stage_enable (stage_enable[RELEASED]), .active (active[RELEASED])
  );

  rotation_engine_patched u_patched (
    .clk (unit_clk[PATCHED]), .rst_n, .rst_sync_n, .restart, .mode, .entry_valid, .entry_tag,
    .entry_multiple, .queue_ready (queue_ready[PATCHED]), .head_tag (head_tag[PATCHED]),
    .queued (queued[PATCHED]), .slip_overflow (slip_overflow[PATCHED]),
    .rotation_count (rotation_count[PATCHED]), .pass_go, .bus_access_busy,
    .pass_active (pass_active[PATCHED]), .turn_request, .turn_inverse, .turn_echo, .turn_tone, .turn_data,
    .turn_valid (turn_valid[PATCHED]), .turn_result (turn_result[PATCHED]),
    .write_request (write_request[PATCHED]), .write_address (write_address[PATCHED]),
    .write_data (write_data[PATCHED]), .read1_select (read1_select[PATCHED]),
    .read1_address (read1_address[PATCHED]), .read1_data, .stage_clk (stage_clk[PATCHED]),
    .stage_enable (stage_enable[PATCHED]), .active (active[PATCHED])
  );

  // shared next values
  // Where both copies' inputs to a twiddle stage or to the carry-save rows agree, share.tcl makes
  // the patched copy's register take release 1.1's next value, which is then the same value. The
  // model does not change, and the solver meets one copy of those adders and multipliers, not two.
  logic [TWIDDLE_GROUPS-2:0]                  twiddle_inputs_equal;
  (* keep *) logic [TWIDDLE_GROUPS-2:0][23:0] shared_x;
  (* keep *) logic [TWIDDLE_GROUPS-2:0][23:0] shared_y;
  (* keep *) logic [TWIDDLE_GROUPS-2:0][22:0] shared_z;
  logic                                       multiplier_inputs_equal;
  (* keep *) logic [3:0][36:0]                shared_rows;

  for (genvar group = 0; group < TWIDDLE_GROUPS - 1; group++) begin : g_share
    localparam int ITERATION = 2 * group + 2;

    if (group == 0) begin : g_angle
      assign twiddle_inputs_equal[group] = u_patched.angle_q == u_released.angle_q;
    end else begin : g_stage
      assign twiddle_inputs_equal[group] =
        (u_patched.u_twiddle.iteration[ITERATION-2].stage.x_q
         == u_released.u_twiddle.iteration[ITERATION-2].stage.x_q)
        && (u_patched.u_twiddle.iteration[ITERATION-2].stage.y_q
            == u_released.u_twiddle.iteration[ITERATION-2].stage.y_q)
        && (u_patched.u_twiddle.iteration[ITERATION-2].stage.z_q
            == u_released.u_twiddle.iteration[ITERATION-2].stage.z_q);
    end

    assign shared_x[group] = twiddle_inputs_equal[group] ? u_released.u_twiddle.iteration[ITERATION].x_next
                                                         : u_patched.u_twiddle.iteration[ITERATION].x_next;
    assign shared_y[group] = twiddle_inputs_equal[group] ? u_released.u_twiddle.iteration[ITERATION].y_next
                                                         : u_patched.u_twiddle.iteration[ITERATION].y_next;
    assign shared_z[group] = 23'(twiddle_inputs_equal[group] ? u_released.u_twiddle.iteration[ITERATION].z_next
                                                             : u_patched.u_twiddle.iteration[ITERATION].z_next);
  end

  assign multiplier_inputs_equal = (u_patched.coefficient_q == u_released.coefficient_q)
                                   && (u_patched.twiddle_re_q == u_released.twiddle_re_q)
                                   && (u_patched.twiddle_im_q == u_released.twiddle_im_q);

  assign shared_rows[0] = multiplier_inputs_equal ? u_released.u_multiplier.sum_re
                                                  : u_patched.u_multiplier.sum_re;
  assign shared_rows[1] = multiplier_inputs_equal ? u_released.u_multiplier.carry_re
                                                  : u_patched.u_multiplier.carry_re;
  assign shared_rows[2] = multiplier_inputs_equal ? u_released.u_multiplier.sum_im
                                                  : u_patched.u_multiplier.sum_im;
  assign shared_rows[3] = multiplier_inputs_equal ? u_released.u_multiplier.carry_im
                                                  : u_patched.u_multiplier.carry_im;

  // ports
  // The write address and data are compared with a write request and the turned word with
  // turn_valid, where the top takes them. The invariants hold the registers behind them equal at
  // every step.
  always_comb begin
    assert (queue_ready[PATCHED] == queue_ready[RELEASED]);
    assert (head_tag[PATCHED] == head_tag[RELEASED]);
    assert (queued[PATCHED] == queued[RELEASED]);
    assert (slip_overflow[PATCHED] == slip_overflow[RELEASED]);
    assert (rotation_count[PATCHED] == rotation_count[RELEASED]);
    assert (pass_active[PATCHED] == pass_active[RELEASED]);
    assert (turn_valid[PATCHED] == turn_valid[RELEASED]);
    assert (write_request[PATCHED] == write_request[RELEASED]);
    assert (read1_select[PATCHED] == read1_select[RELEASED]);
    assert (read1_address[PATCHED] == read1_address[RELEASED]);
    if (write_request[RELEASED] != '0) begin
      assert (write_address[PATCHED] == write_address[RELEASED]);
      assert (write_data[PATCHED] == write_data[RELEASED]);
    end
    if (turn_valid[RELEASED]) begin
      turn_word: assert (turn_result[PATCHED] == turn_result[RELEASED]);
    end
  end

  if (INVARIANTS) begin : g_invariants
    // pass queue, sequence and positions
    always_comb begin
      for (int entry = 0; entry < 4; entry++) begin
        assert (u_patched.tag_q[entry] == u_released.tag_q[entry]);
        assert (u_patched.multiple_q[entry] == u_released.multiple_q[entry]);
      end
      assert (u_patched.count_q == u_released.count_q);
      assert (u_patched.slip_overflow_q == u_released.slip_overflow_q);
      assert (u_patched.rotation_count_q == u_released.rotation_count_q);
      assert (u_patched.rotation_negative_q == u_released.rotation_negative_q);
      assert (u_patched.state_q == u_released.state_q);
      assert (u_patched.pass_active_q == u_released.pass_active_q);
      assert (u_patched.pass_mode_q == u_released.pass_mode_q);
      assert (u_patched.pass_multiple_q == u_released.pass_multiple_q);
      assert (u_patched.position_q == u_released.position_q);
      assert (u_patched.read_position_q == u_released.read_position_q);
      assert (u_patched.write_position_q == u_released.write_position_q);
      assert (u_patched.read1_select_q == u_released.read1_select_q);
      assert (u_patched.read1_address_q == u_released.read1_address_q);
    end

    // operation pipeline and the stages on equal enables
    always_comb begin
      assert (u_patched.stage_valid_q == u_released.stage_valid_q);
      assert (u_patched.turning_q == u_released.turning_q);
      assert (u_patched.operand_tone_q == u_released.operand_tone_q);
      assert (u_patched.operand_multiple_q == u_released.operand_multiple_q);
      assert (u_patched.operand_mode_q == u_released.operand_mode_q);
      assert (u_patched.product_low_q == u_released.product_low_q);
      assert (u_patched.product_high_q == u_released.product_high_q);
      assert (u_patched.product_mode_q == u_released.product_mode_q);
      assert (u_patched.angle_q == u_released.angle_q);
      assert (u_patched.twiddle_re_q == u_released.twiddle_re_q);
      assert (u_patched.twiddle_im_q == u_released.twiddle_im_q);
      assert (u_patched.coefficient_q == u_released.coefficient_q);
      assert (u_patched.u_multiplier.sum_re_q == u_released.u_multiplier.sum_re_q);
      assert (u_patched.u_multiplier.carry_re_q == u_released.u_multiplier.carry_re_q);
      assert (u_patched.u_multiplier.sum_im_q == u_released.u_multiplier.sum_im_q);
      assert (u_patched.u_multiplier.carry_im_q == u_released.u_multiplier.carry_im_q);
      assert (u_patched.u_multiplier.c_re_q == u_released.u_multiplier.c_re_q);
      assert (u_patched.u_multiplier.c_im_q == u_released.u_multiplier.c_im_q);
      assert (u_patched.u_multiplier.p_re == u_released.u_multiplier.p_re);
      assert (u_patched.u_multiplier.p_im == u_released.u_multiplier.p_im);
      assert (u_patched.write_request_q == u_released.write_request_q);
      assert (u_patched.turn_valid_q == u_released.turn_valid_q);
      assert (u_patched.write_address_q == u_released.write_address_q);
      assert (u_patched.write_data_q == u_released.write_data_q);
    end

    // The bank pipeline runs on the unit clock, which release 1.1 holds open for one more edge
    // after a stop, so it agrees only where an operation will read it.
    always_comb begin
      for (int stage = 0; stage < 3; stage++) begin
        if (u_released.stage_valid_q[READ_STAGE + stage]) begin
          assert (u_patched.read_bank_q[stage] == u_released.read_bank_q[stage]);
        end
      end
    end

    // angle and twiddle valid bits
    // The patched bits follow the stage valid bits exactly. Release 1.1's are set wherever the
    // stage valid bits are, and may also hold a stopped operation.
    always_comb begin
      assert (u_patched.angle_valid_q == u_patched.stage_valid_q[3]);
      assert (u_patched.u_twiddle.valid_q == u_patched.stage_valid_q[DATA_STAGE-1]);
      if (u_released.stage_valid_q[3]) begin
        assert (u_released.angle_valid_q);
      end
      if (u_released.stage_valid_q[DATA_STAGE-1]) begin
        assert (u_released.u_twiddle.valid_q);
        assert (u_patched.u_twiddle.cos_q == u_released.u_twiddle.cos_q);
        assert (u_patched.u_twiddle.sin_q == u_released.u_twiddle.sin_q);
      end
    end

    // twiddle stages, equal wherever they hold a valid operation
    for (genvar group = 0; group < TWIDDLE_GROUPS - 1; group++) begin : g_twiddle
      always_comb begin
        assert (u_patched.u_twiddle.iteration[2 * group + 2].stage.valid_q
                == u_patched.stage_valid_q[4 + group]);
        if (u_released.stage_valid_q[4 + group]) begin
          assert (u_released.u_twiddle.iteration[2 * group + 2].stage.valid_q);
          assert (u_patched.u_twiddle.iteration[2 * group + 2].stage.x_q
                  == u_released.u_twiddle.iteration[2 * group + 2].stage.x_q);
          assert (u_patched.u_twiddle.iteration[2 * group + 2].stage.y_q
                  == u_released.u_twiddle.iteration[2 * group + 2].stage.y_q);
          assert (u_patched.u_twiddle.iteration[2 * group + 2].stage.z_q
                  == u_released.u_twiddle.iteration[2 * group + 2].stage.z_q);
          assert (u_patched.u_twiddle.iteration[2 * group + 2].stage.quadrant_q
                  == u_released.u_twiddle.iteration[2 * group + 2].stage.quadrant_q);
        end
      end
    end
  end

endmodule
