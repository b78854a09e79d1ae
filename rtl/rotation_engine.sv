module rotation_engine #(
  parameter int TWIDDLE_STAGE_ITERATIONS = 2,
  localparam int TWIDDLE_GROUPS = 18 / TWIDDLE_STAGE_ITERATIONS + 1,
  localparam int STAGE_GROUPS = TWIDDLE_GROUPS + 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_sync_n,
  input  logic              restart,
  input  logic              mode,

  // pass queue
  input  logic              entry_valid,
  input  logic [2:0]        entry_tag,
  input  logic [11:0]       entry_multiple,
  output logic              queue_ready,
  output logic [2:0]        head_tag,
  output logic [2:0]        queued,
  output logic              slip_overflow,
  output logic [11:0]       rotation_count,

  // pass start, from the tone path between symbols
  input  logic              pass_go,
  input  logic              bus_access_busy,
  output logic              pass_active,

  // register-bus words turned by the rotation count
  input  logic              turn_request,
  input  logic              turn_inverse,
  input  logic              turn_echo,
  input  logic [10:0]       turn_tone,
  input  logic [31:0]       turn_data,
  output logic              turn_valid,
  output logic [31:0]       turn_result,

  // port 0 writes to u_feq0..3 and u_echo
  output logic [4:0]        write_request,
  output logic [8:0]        write_address,
  output logic [31:0]       write_data,

  // port 1 reads of u_feq0..3 and u_echo
  output logic [4:0]        read1_select,
  output logic [8:0]        read1_address,
  input  logic [4:0][31:0]  read1_data,

  // operation stages, each clocked only at the edge that takes a valid operation
  input  logic [STAGE_GROUPS-1:0] stage_clk,
  output logic [STAGE_GROUPS-1:0] stage_enable,

  output logic              active
);

  // pass order: FEQ tones 0 to 2047 at positions 0 to 2047, then echo tones 0
  // to 511 at positions 2048 to 2559
  localparam int POSITIONS = 2560;
  localparam int QUEUE_DEPTH = 4;

  // an operation's tone and multiple are registered at edge 1 and their angle at
  // edge 3; the twiddle and the word read on port 1 reach the multiplier operands
  // at edge DATA_STAGE, and the result is registered at edge RESULT_STAGE
  localparam int TWIDDLE_LATENCY = 18 / TWIDDLE_STAGE_ITERATIONS + 1;
  localparam int DATA_STAGE = TWIDDLE_LATENCY + 4;
  localparam int READ_STAGE = DATA_STAGE - 3;
  localparam int RESULT_STAGE = DATA_STAGE + 3;

  // stage groups: operands, angle products, angle, one a twiddle stage, then the
  // multiplier operands, carry-save rows, products and the result
  localparam int OPERAND_GROUP = 0;
  localparam int PRODUCT_GROUP = 1;
  localparam int ANGLE_GROUP = 2;
  localparam int TWIDDLE_GROUP = 3;
  localparam int DATA_GROUP = TWIDDLE_GROUP + TWIDDLE_GROUPS;
  localparam int CARRY_GROUP = DATA_GROUP + 1;
  localparam int SUM_GROUP = DATA_GROUP + 2;
  localparam int RESULT_GROUP = DATA_GROUP + 3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } pass_state_t;

  function automatic logic [15:0] saturate(input logic signed [36:0] product);
    logic signed [18:0] scaled;
    scaled = 19'(product >>> 18);
    if (scaled > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = scaled[15:0];
    end
  endfunction

  function automatic logic [2:0] bank_of(input logic [2:0] high);
    return high[2] ? 3'd4 : {1'b0, high[1:0]};
  endfunction

  // pass queue
  logic [2:0]   tag_q [QUEUE_DEPTH];
  logic [11:0]  multiple_q [QUEUE_DEPTH];
  logic [2:0]   count_q;
  logic         push;
  logic         pop;
  logic         slip_overflow_q;
  logic [11:0]  rotation_count_q;
  logic [11:0]  rotation_negative_q;

  pass_state_t  state_q;
  logic         pass_active_q;
  logic         pass_mode_q;
  logic [11:0]  pass_multiple_q;
  logic [11:0]  position_q;
  logic         issue;
  logic         last_issue;
  logic         stop;
  logic         pipeline_empty;

  assign push = entry_valid && (count_q != 3'(QUEUE_DEPTH));
  assign pop = (state_q == DRAIN) && pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      slip_overflow_q <= 1'b0;
      rotation_count_q <= '0;
      rotation_negative_q <= '0;
    end else if (restart) begin
      count_q <= '0;
      slip_overflow_q <= 1'b0;
      rotation_count_q <= '0;
      rotation_negative_q <= '0;
    end else begin
      count_q <= count_q + 3'(push) - 3'(pop);
      slip_overflow_q <= entry_valid && !push;
      if (pop) begin
        rotation_count_q <= rotation_count_q + pass_multiple_q;
        rotation_negative_q <= rotation_negative_q - pass_multiple_q;
      end
    end
  end

  // entries shift toward the head as it leaves
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop) begin
        if (push && (3'(i) == count_q - 3'd1)) begin
          tag_q[i] <= entry_tag;
          multiple_q[i] <= entry_multiple;
        end else if (i < QUEUE_DEPTH - 1) begin
          tag_q[i] <= tag_q[i+1];
          multiple_q[i] <= multiple_q[i+1];
        end
      end else if (push && (3'(i) == count_q)) begin
        tag_q[i] <= entry_tag;
        multiple_q[i] <= entry_multiple;
      end
    end
  end

  // pass sequence; the multiple is taken while the pass waits for a bus access
  // in flight. A restart of a running pass also cancels its operations in flight,
  // since a bus word turned after the restart would take one of their results.
  // A bus turn never runs beside a pass, so one in flight at a restart finishes
  assign issue = state_q == RUN;
  assign last_issue = position_q == 12'(POSITIONS - 1);
  assign stop = restart && ((state_q == RUN) || (state_q == DRAIN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_active_q <= 1'b0;
      pass_mode_q <= 1'b0;
      pass_multiple_q <= '0;
      position_q <= '0;
    end else if (restart) begin
      state_q <= IDLE;
      pass_active_q <= 1'b0;
      position_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (pass_go && (count_q != '0)) begin
            state_q <= WAIT;
            pass_active_q <= 1'b1;
          end
        end
        WAIT: begin
          pass_mode_q <= mode;
          pass_multiple_q <= multiple_q[0];
          position_q <= '0;
          if (!bus_access_busy) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          position_q <= position_q + 12'd1;
          if (last_issue) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          if (pipeline_empty) begin
            state_q <= IDLE;
            pass_active_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // operation pipeline: pass positions one a cycle, or one turned bus word
  logic [RESULT_STAGE:1]  stage_valid_q;
  logic                   turning_q;
  logic                   start_operation;
  logic [10:0]            tone;
  logic [11:0]            multiple;

  assign start_operation = issue || turn_request;

  always_comb begin
    if (issue) begin
      tone = position_q[11] ? {2'd0, position_q[8:0]} : position_q[10:0];
      multiple = pass_multiple_q;
    end else begin
      tone = turn_tone;
      multiple = turn_inverse ? rotation_negative_q : rotation_count_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      turning_q <= 1'b0;
    end else if (stop) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[RESULT_STAGE-1:1], start_operation};
      if (turn_request) begin
        turning_q <= 1'b1;
      end else if (stage_valid_q[RESULT_STAGE]) begin
        turning_q <= 1'b0;
      end
    end
  end

  // twiddle angle m*k*4096/N mod 4096, as two partial products and their sum
  logic [10:0] operand_tone_q;
  logic [11:0] operand_multiple_q;
  logic        operand_mode_q;
  logic [11:0] product_low_q;
  logic [5:0]  product_high_q;
  logic        product_mode_q;
  logic        angle_valid_q;
  logic [11:0] angle_sum;
  logic [11:0] angle_q;

  always_ff @(posedge stage_clk[OPERAND_GROUP]) begin
    operand_tone_q <= tone;
    operand_multiple_q <= multiple;
    operand_mode_q <= issue ? pass_mode_q : mode;
  end

  always_ff @(posedge stage_clk[PRODUCT_GROUP]) begin
    product_low_q <= 12'(operand_multiple_q * 12'(operand_tone_q[5:0]));
    product_high_q <= 6'(operand_multiple_q[5:0] * 6'(operand_tone_q[10:6]));
    product_mode_q <= operand_mode_q;
  end

  assign angle_sum = product_low_q + {product_high_q, 6'd0};

  // A stopped pass clears the angle and twiddle valid bits with the stage valid
  // bits, since the unit gate closes behind them and would leave each twiddle
  // stage gate open on a stale bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid_q <= 1'b0;
    end else if (stop) begin
      angle_valid_q <= 1'b0;
    end else begin
      angle_valid_q <= stage_valid_q[2];
    end
  end

  always_ff @(posedge stage_clk[ANGLE_GROUP]) begin
    angle_q <= product_mode_q ? {angle_sum[9:0], 2'b00} : angle_sum;
  end

  logic               twiddle_valid;
  logic signed [19:0] twiddle_cos;
  logic signed [19:0] twiddle_sin;
  logic signed [19:0] twiddle_re_q;
  logic signed [19:0] twiddle_im_q;

  twiddle_cordic #(
    .STAGE_ITERATIONS(TWIDDLE_STAGE_ITERATIONS)
  ) u_twiddle (
    .clk(clk),
    .rst_n(rst_n),
    .stage_clk(stage_clk[TWIDDLE_GROUP +: TWIDDLE_GROUPS]),
    .stage_enable(stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]),
    .flush(stop),
    .in_valid(angle_valid_q),
    .angle(angle_q),
    .out_valid(twiddle_valid),
    .cos_q118(twiddle_cos),
    .sin_q118(twiddle_sin)
  );

  // port 1 reads and writes follow the issue order, so each keeps its own position
  logic [11:0] read_position_q;
  logic [11:0] write_position_q;
  logic [2:0]  read_bank_q [3];
  logic [31:0] coefficient_q;
  logic        pass_read;
  logic        pass_write;

  assign pass_read = stage_valid_q[READ_STAGE-1] && !turning_q;
  assign pass_write = stage_valid_q[RESULT_STAGE-1] && !turning_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position_q <= '0;
      write_position_q <= '0;
    end else if (state_q == WAIT) begin
      read_position_q <= '0;
      write_position_q <= '0;
    end else begin
      if (pass_read) begin
        read_position_q <= read_position_q + 12'd1;
      end
      if (pass_write) begin
        write_position_q <= write_position_q + 12'd1;
      end
    end
  end

  // these registers reach the macro pins through the read mux, so their reset is synchronous
  logic [4:0] read1_select_q;
  logic [8:0] read1_address_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read1_select_q <= '0;
      read1_address_q <= '0;
    end else if (stop) begin
      read1_select_q <= '0;
    end else begin
      read1_select_q <= '0;
      if (pass_read) begin
        read1_select_q[bank_of(read_position_q[11:9])] <= 1'b1;
        read1_address_q <= read_position_q[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q[0] <= bank_of(read_position_q[11:9]);
    read_bank_q[1] <= read_bank_q[0];
    read_bank_q[2] <= read_bank_q[1];
  end

  // multiplier operands, T = (c, -s) for FEQ words and its conjugate for echo
  // words; the conjugate keeps the angle, since the CORDIC is not exactly odd
  logic echo_word;

  assign echo_word = turning_q ? turn_echo : (read_bank_q[2] == 3'd4);

  // a valid operation at the multiplier operands always meets a valid twiddle
  always_ff @(posedge stage_clk[DATA_GROUP]) begin
    twiddle_re_q <= twiddle_cos;
    twiddle_im_q <= echo_word ? twiddle_sin : -twiddle_sin;
  end

  logic [31:0] read_word;

  always_comb begin
    case (read_bank_q[2])
      3'd0: read_word = read1_data[0];
      3'd1: read_word = read1_data[1];
      3'd2: read_word = read1_data[2];
      3'd3: read_word = read1_data[3];
      default: read_word = read1_data[4];
    endcase
  end

  always_ff @(posedge stage_clk[DATA_GROUP]) begin
    coefficient_q <= turning_q ? turn_data : read_word;
  end

  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  complex_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(20),
    .C_WIDTH(19),
    .NEGATE(1'b0)
  ) u_multiplier (
    .clk(stage_clk[CARRY_GROUP]),
    .sum_clk(stage_clk[SUM_GROUP]),
    .a_re(coefficient_q[31:16]),
    .a_im(coefficient_q[15:0]),
    .b_re(twiddle_re_q),
    .b_im(twiddle_im_q),
    .c_re(19'sd131072),
    .c_im(19'sd131072),
    .p_re(product_re),
    .p_im(product_im)
  );

  // results: a port 0 write of the pass, or the turned bus word
  logic [4:0]  write_request_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        turn_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request_q <= '0;
      turn_valid_q <= 1'b0;
    end else begin
      write_request_q <= '0;
      turn_valid_q <= 1'b0;
      if (pass_write && !stop) begin
        write_request_q[bank_of(write_position_q[11:9])] <= 1'b1;
      end
      if (stage_valid_q[RESULT_STAGE-1] && turning_q) begin
        turn_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clk[RESULT_GROUP]) begin
    write_address_q <= write_position_q[8:0];
    write_data_q <= {saturate(product_re), saturate(product_im)};
  end

  // stage gates
  // Each group is clocked at the edge after its stage valid bit is set, so a
  // group that holds no valid operation keeps an old one, read by no valid
  // stage. The twiddle stages take the valid bits of the CORDIC.
  assign stage_enable[OPERAND_GROUP] = start_operation;
  assign stage_enable[PRODUCT_GROUP] = stage_valid_q[1];
  assign stage_enable[ANGLE_GROUP] = stage_valid_q[2];
  assign stage_enable[DATA_GROUP] = stage_valid_q[DATA_STAGE-1];
  assign stage_enable[CARRY_GROUP] = stage_valid_q[DATA_STAGE];
  assign stage_enable[SUM_GROUP] = stage_valid_q[DATA_STAGE+1];
  assign stage_enable[RESULT_GROUP] = stage_valid_q[RESULT_STAGE-1];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue || turn_request) || stage_enable[OPERAND_GROUP])
        else $error("operand stage closed as an operation starts");
      assert (!stage_valid_q[1] || stage_enable[PRODUCT_GROUP])
        else $error("angle product stage closed as a valid operation enters");
      assert (!stage_valid_q[2] || stage_enable[ANGLE_GROUP])
        else $error("angle stage closed as a valid operation enters");
      assert (!stage_valid_q[DATA_STAGE-1] || stage_enable[DATA_GROUP])
        else $error("multiplier operand stage closed as a valid operation enters");
      assert (!stage_valid_q[DATA_STAGE] || stage_enable[CARRY_GROUP])
        else $error("carry-save stage closed as a valid operation enters");
      assert (!stage_valid_q[DATA_STAGE+1] || stage_enable[SUM_GROUP])
        else $error("product stage closed as a valid operation enters");
      assert (!stage_valid_q[RESULT_STAGE-1] || stage_enable[RESULT_GROUP])
        else $error("result stage closed as a valid operation enters");
      assert (!stage_valid_q[DATA_STAGE-1] || twiddle_valid)
        else $error("valid operation at the multiplier without a valid twiddle");
    end
  end
`endif

  // The unit gate stops clk once active falls, so an assertion on clk never
  // sees a bit left behind the closed gate. This one has no clock: it is taken
  // at the end of every time step in which a valid bit or active changes.
`ifndef SYNTHESIS
  always_comb begin
    if (rst_n) begin
      assert final (active || !(angle_valid_q || (|stage_enable[TWIDDLE_GROUP +: TWIDDLE_GROUPS]) || twiddle_valid))
        else $error("angle or twiddle valid bit set while the unit gate is closed");
    end
  end
`endif

  assign pipeline_empty = !(|stage_valid_q) && (write_request_q == '0);

  assign queue_ready = count_q != '0;
  assign head_tag = tag_q[0];
  assign queued = count_q;
  assign slip_overflow = slip_overflow_q;
  assign rotation_count = rotation_count_q;
  assign pass_active = pass_active_q;
  assign turn_valid = turn_valid_q;
  assign turn_result = write_data_q;
  assign write_request = write_request_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign read1_select = read1_select_q;
  assign read1_address = read1_address_q;

  assign active = !rst_sync_n || restart || entry_valid || slip_overflow_q || pass_go || (state_q != IDLE) ||
                  turn_request || turn_valid_q || (|stage_valid_q) || angle_valid_q || (write_request_q != '0) ||
                  (read1_select_q != '0);

endmodule
