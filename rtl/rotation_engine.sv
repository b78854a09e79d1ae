module rotation_engine #(
  parameter int TWIDDLE_STAGE_ITERATIONS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_sync_n,

  // slips and mode
  input  logic              slip_plus,
  input  logic              slip_minus,
  input  logic              mode,

  // stream position from the tone path
  input  logic              bin_accept,
  input  logic [10:0]       bin_tone,
  input  logic              bin_first,
  input  logic              symbol_done,
  input  logic              bus_access_busy,

  // status
  output logic              pass_active,
  output logic              busy,
  output logic [1:0]        open_slips,
  output logic              slip_overflow,
  output logic              slip_accepted,
  output logic signed [1:0] slip_count_delta,

  // port 0 requests to u_feq0..3 and u_echo
  output logic [3:0]        feq_request,
  output logic [3:0]        feq_write,
  output logic [3:0][8:0]   feq_address,
  output logic              echo_request,
  output logic              echo_write,
  output logic [8:0]        echo_address,
  output logic [31:0]       write_data,

  // read data: port 0 of u_feq0 and u_echo, port 1 of u_feq1..3
  input  logic [31:0]       feq0_read0_data,
  input  logic [31:0]       echo_read0_data,
  input  logic [3:1][31:0]  feq_read1_data,

  // port 1 override for u_feq1..3
  output logic [3:1]        rot_read1_select,
  output logic              rot_read1_enable,
  output logic [8:0]        rot_read1_address
);

  // pass order: tones 0 to 511 as pairs (feq0, echo) at positions 2k and 2k+1,
  // then tones 512 to 2047 at positions 1024 to 2559
  localparam int POSITIONS = 2560;
  localparam int SLOTS = 3;

  // stage s holds the position issued s + 1 cycles ago. the twiddle reaches the
  // multiplier in stage TWIDDLE_LATENCY + 2, and the reads are timed to meet it
  localparam int TWIDDLE_LATENCY = 18 / TWIDDLE_STAGE_ITERATIONS + 1;
  localparam int READ_STAGE = TWIDDLE_LATENCY - 2;
  localparam int DATA_STAGE = TWIDDLE_LATENCY + 1;
  localparam int PRODUCT_STAGE = TWIDDLE_LATENCY + 4;

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    DRAIN
  } pass_state_t;

  typedef struct packed {
    logic       upper;
    logic       echo;
    logic [1:0] bank;
    logic [8:0] address;
  } target_t;

  function automatic target_t target(input logic [11:0] position);
    target.upper = position[11] || position[10];
    target.echo = !target.upper && position[0];
    target.bank = target.upper ? position[10:9] - 2'd1 : 2'd0;
    target.address = target.upper ? position[8:0] : position[9:1];
  endfunction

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

  pass_state_t              state_q;
  pass_state_t              state_next;
  logic                     settle_q;
  logic                     pass_active_q;
  logic                     pass_mode_q;
  logic                     phase_q;
  logic [11:0]              position_q;
  logic [10:0]              stream_tone_q;
  logic                     stream_idle_q;

  logic [SLOTS-1:0]         open_q;
  logic [SLOTS-1:0]         plus_q;
  logic [11:0]              remaining_q [SLOTS];
  logic [SLOTS-1:0]         open_next;
  logic [SLOTS-1:0]         allocate;
  logic [SLOTS-1:0]         allocate_plus;
  logic                     plus_taken;
  logic                     minus_taken;
  logic signed [2:0]        multiple;

  logic                     slip_overflow_q;
  logic                     slip_accepted_q;
  logic signed [1:0]        slip_count_delta_q;

  logic [11:0]              angle_position;
  logic [11:0]              read0_position;
  logic [11:0]              read1_position;
  logic [11:0]              data_position;
  logic [11:0]              write_position;
  logic [10:0]              needed_tone;
  logic                     stream_clear;
  logic                     parity_ok;
  logic                     issue;
  logic                     pipeline_empty;

  logic [PRODUCT_STAGE:0]   stage_valid_q;
  logic [11:0]              stage_position_q [PRODUCT_STAGE+1];
  logic signed [2:0]        issue_multiple_q;

  logic                     angle_valid_q;
  logic [11:0]              angle_q;
  logic                     twiddle_valid;
  logic signed [19:0]       twiddle_cos;
  logic signed [19:0]       twiddle_sin;
  logic signed [19:0]       twiddle_re_q;
  logic signed [19:0]       twiddle_im_q;
  logic [31:0]              coefficient_q;
  logic signed [36:0]       product_re;
  logic signed [36:0]       product_im;

  logic [3:0]               feq_request_q;
  logic [3:0]               feq_write_q;
  logic [3:0][8:0]          feq_address_q;
  logic                     echo_request_q;
  logic                     echo_write_q;
  logic [8:0]               echo_address_q;
  logic [31:0]              write_data_q;
  logic [3:1]               read1_select_q;
  logic                     read1_enable_q;
  logic [8:0]               read1_address_q;

  // stream position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_tone_q <= '0;
      stream_idle_q <= 1'b1;
    end else begin
      if (bin_accept) begin
        stream_tone_q <= bin_tone;
      end
      stream_idle_q <= symbol_done && !(bin_accept && bin_first);
    end
  end

  assign angle_position = stage_position_q[0];
  assign read0_position = stage_position_q[READ_STAGE-1];
  assign read1_position = stage_position_q[READ_STAGE];
  assign data_position = stage_position_q[DATA_STAGE];
  assign write_position = stage_position_q[PRODUCT_STAGE];

  // issue decision
  // a position may be turned once the symbol in progress has read its tone, and
  // a position in banks 1 to 3 once that symbol has left the whole bank, since
  // port 1 of the bank is then taken from the tone path
  assign needed_tone = target(position_q).upper ? {target(position_q).bank, 9'h1ff} : {2'd0, target(position_q).address};
  assign stream_clear = stream_idle_q || (stream_tone_q >= needed_tone);

  // u_feq0 is read in even cycles and u_echo in odd ones; writes follow
  // 7 cycles later, in the other parity, so port 0 never sees both at once.
  // the parity restarts with each pass, when nothing is in flight, so that
  // position p of an unstalled pass issues exactly p cycles after the first
  assign parity_ok = target(position_q).upper || (phase_q == position_q[0]);
  assign issue = (state_q == RUN) && stream_clear && parity_ok;

  always_comb begin
    multiple = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (open_q[i]) begin
        multiple = plus_q[i] ? multiple + 3'sd1 : multiple - 3'sd1;
      end
    end
  end

  // slip slots, +1 before -1
  always_comb begin
    allocate = '0;
    allocate_plus = '0;
    plus_taken = 1'b0;
    minus_taken = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!open_q[i]) begin
        if (slip_plus && !plus_taken) begin
          allocate[i] = 1'b1;
          allocate_plus[i] = 1'b1;
          plus_taken = 1'b1;
        end else if (slip_minus && !minus_taken) begin
          allocate[i] = 1'b1;
          minus_taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      open_next[i] = allocate[i] || (open_q[i] && !(issue && remaining_q[i] == 12'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '0;
      plus_q <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        remaining_q[i] <= '0;
      end
    end else begin
      open_q <= open_next;
      for (int i = 0; i < SLOTS; i++) begin
        if (allocate[i]) begin
          plus_q[i] <= allocate_plus[i];
          remaining_q[i] <= 12'(POSITIONS);
        end else if (issue && open_q[i]) begin
          remaining_q[i] <= remaining_q[i] - 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_overflow_q <= 1'b0;
      slip_accepted_q <= 1'b0;
      slip_count_delta_q <= '0;
    end else begin
      slip_overflow_q <= (slip_plus && !plus_taken) || (slip_minus && !minus_taken);
      slip_accepted_q <= plus_taken || minus_taken;
      slip_count_delta_q <= 2'(plus_taken) - 2'(minus_taken);
    end
  end

  // pass sequence
  // the first position waits two cycles after pass_active rises, so that no
  // first bin accepted before fft_ready fell is missed, and for a bus access in flight
  assign pipeline_empty = !(|stage_valid_q) && !(|feq_write_q) && !echo_write_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (|allocate) begin
          state_next = START;
        end
      end
      START: begin
        if (settle_q && !bus_access_busy) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!(|open_next)) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (pipeline_empty) begin
          state_next = |open_q ? START : IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      settle_q <= 1'b0;
      pass_active_q <= 1'b0;
      pass_mode_q <= 1'b0;
      phase_q <= 1'b0;
      position_q <= '0;
    end else begin
      state_q <= state_next;
      settle_q <= state_q == START;
      pass_active_q <= state_next != IDLE;
      phase_q <= (state_q == START) ? 1'b0 : !phase_q;
      if (state_q == START) begin
        pass_mode_q <= mode;
        position_q <= '0;
      end else if (issue) begin
        position_q <= (position_q == 12'(POSITIONS - 1)) ? '0 : position_q + 12'd1;
      end
    end
  end

  // position pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[PRODUCT_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_position_q[0] <= position_q;
      issue_multiple_q <= multiple;
    end
    for (int s = 1; s <= PRODUCT_STAGE; s++) begin
      stage_position_q[s] <= stage_position_q[s-1];
    end
  end

  // twiddle angle, m*k*4096/N mod 4096; echo words take angle 0, which is exactly 1.0
  // the angle holds between positions, so the free-running twiddle pipeline stops toggling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid_q <= 1'b0;
    end else begin
      angle_valid_q <= stage_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[0]) begin
      if (target(angle_position).echo) begin
        angle_q <= '0;
      end else if (pass_mode_q) begin
        angle_q <= {10'(15'(issue_multiple_q) * 15'({target(angle_position).bank, target(angle_position).address})), 2'b00};
      end else begin
        angle_q <= 12'(15'(issue_multiple_q) * 15'({target(angle_position).bank, target(angle_position).address}));
      end
    end
  end

  twiddle_cordic #(
    .STAGE_ITERATIONS(TWIDDLE_STAGE_ITERATIONS)
  ) u_twiddle (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(angle_valid_q),
    .angle(angle_q),
    .out_valid(twiddle_valid),
    .cos_q118(twiddle_cos),
    .sin_q118(twiddle_sin)
  );

  // multiplier operands, T = (c, -s)
  always_ff @(posedge clk) begin
    if (twiddle_valid) begin
      twiddle_re_q <= twiddle_cos;
      twiddle_im_q <= -twiddle_sin;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[DATA_STAGE]) begin
      if (target(data_position).upper) begin
        case (target(data_position).bank)
          2'd1: coefficient_q <= feq_read1_data[1];
          2'd2: coefficient_q <= feq_read1_data[2];
          default: coefficient_q <= feq_read1_data[3];
        endcase
      end else if (target(data_position).echo) begin
        coefficient_q <= echo_read0_data;
      end else begin
        coefficient_q <= feq0_read0_data;
      end
    end
  end

  complex_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(20),
    .C_WIDTH(19),
    .NEGATE(1'b0)
  ) u_multiplier (
    .clk(clk),
    .a_re(coefficient_q[31:16]),
    .a_im(coefficient_q[15:0]),
    .b_re(twiddle_re_q),
    .b_im(twiddle_im_q),
    .c_re(19'sd131072),
    .c_im(19'sd131072),
    .p_re(product_re),
    .p_im(product_im)
  );

  // port 0 requests: reads from READ_STAGE - 1, writes from PRODUCT_STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feq_request_q <= '0;
      feq_write_q <= '0;
      echo_request_q <= 1'b0;
      echo_write_q <= 1'b0;
    end else begin
      feq_request_q <= '0;
      feq_write_q <= '0;
      echo_request_q <= 1'b0;
      echo_write_q <= 1'b0;
      if (stage_valid_q[READ_STAGE-1] && !target(read0_position).upper) begin
        if (target(read0_position).echo) begin
          echo_request_q <= 1'b1;
        end else begin
          feq_request_q[0] <= 1'b1;
        end
      end
      if (stage_valid_q[PRODUCT_STAGE]) begin
        if (target(write_position).echo) begin
          echo_request_q <= 1'b1;
          echo_write_q <= 1'b1;
        end else begin
          feq_request_q[target(write_position).bank] <= 1'b1;
          feq_write_q[target(write_position).bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[READ_STAGE-1] && !target(read0_position).upper) begin
      if (target(read0_position).echo) begin
        echo_address_q <= target(read0_position).address;
      end else begin
        feq_address_q[0] <= target(read0_position).address;
      end
    end
    if (stage_valid_q[PRODUCT_STAGE]) begin
      if (target(write_position).echo) begin
        echo_address_q <= target(write_position).address;
      end else begin
        feq_address_q[target(write_position).bank] <= target(write_position).address;
      end
      write_data_q <= {saturate(product_re), saturate(product_im)};
    end
  end

  // port 1 override, one stage after the port 0 reads so both arrive in DATA_STAGE
  // these registers reach the macro pins through the read mux, so their reset is synchronous
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read1_select_q <= '0;
      read1_enable_q <= 1'b0;
      read1_address_q <= '0;
    end else begin
      read1_select_q <= '0;
      read1_enable_q <= 1'b0;
      if (stage_valid_q[READ_STAGE] && target(read1_position).upper) begin
        read1_select_q[target(read1_position).bank] <= 1'b1;
        read1_enable_q <= 1'b1;
        read1_address_q <= target(read1_position).address;
      end
    end
  end

  assign pass_active = pass_active_q;
  assign busy = pass_active_q;
  assign open_slips = 2'(open_q[0]) + 2'(open_q[1]) + 2'(open_q[2]);
  assign slip_overflow = slip_overflow_q;
  assign slip_accepted = slip_accepted_q;
  assign slip_count_delta = slip_count_delta_q;
  assign feq_request = feq_request_q;
  assign feq_write = feq_write_q;
  assign feq_address = feq_address_q;
  assign echo_request = echo_request_q;
  assign echo_write = echo_write_q;
  assign echo_address = echo_address_q;
  assign write_data = write_data_q;
  assign rot_read1_select = read1_select_q;
  assign rot_read1_enable = read1_enable_q;
  assign rot_read1_address = read1_address_q;

endmodule
