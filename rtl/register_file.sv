module register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,

  // request from the bus slave
  input  logic             bus_request,
  input  logic             bus_write,
  input  logic [13:0]      bus_address,
  input  logic [31:0]      bus_write_data,
  input  logic [3:0]       bus_write_strobe,

  // answer to the bus slave
  output logic             bus_ack,
  output logic [1:0]       bus_response,
  output logic [31:0]      bus_read_data,
  output logic             bus_ready,

  // coefficient banks: feq0 to feq3, echo, txref0, txref1
  output logic [6:0]       coef_request,
  output logic             coef_write,
  output logic [8:0]       coef_address,
  output logic [31:0]      coef_write_data,
  input  logic [6:0]       coef_grant,
  input  logic [6:0]       coef_read_valid,
  input  logic [6:0][31:0] coef_read_data,
  output logic             bus_access_busy,
  input  logic             pass_active,

  // configuration
  output logic             fifo_min_latency,
  output logic             loop_enable,
  output logic             echo_enable,
  output logic [10:0]      pilot_tone,
  output logic             ref_i_negative,
  output logic             ref_q_negative,
  output logic [3:0]       kp,
  output logic [3:0]       ki,
  output logic [31:0]      nco_nominal,
  output logic             phase_write,
  output logic [31:0]      phase_write_data,
  output logic [1:0]       reference_offset,

  // coefficient turning by the rotation count
  output logic             turn_request,
  output logic             turn_inverse,
  output logic             turn_echo,
  output logic [10:0]      turn_tone,
  output logic [31:0]      turn_data,
  input  logic             turn_valid,
  input  logic [31:0]      turn_result,

  // framing
  output logic [9:0]       extension_vdsl,
  output logic [9:0]       extension_adsl,
  output logic [7:0]       bound_vdsl,
  output logic [7:0]       bound_adsl,
  output logic [15:0]      step_margin,
  output logic             frame_shift,
  output logic [12:0]      frame_shift_value,
  output logic             step_plus,
  output logic             step_minus,
  input  logic signed [2:0] slip_count_delta,

  // status
  input  logic             busy,
  input  logic [2:0]       queued,
  input  logic [9:0]       displacement,
  input  logic [11:0]      rotation_count,
  input  logic             mode,
  input  logic             rx_started,
  input  logic             tx_started,
  input  logic [31:0]      nco_increment,
  input  logic [31:0]      nco_phase,
  input  logic [31:0]      loop_integral,

  // error events
  input  logic             rx_overflow,
  input  logic             rx_underflow,
  input  logic             tx_overflow,
  input  logic             tx_underflow,
  input  logic             ref_late,
  input  logic             ref_overwritten,
  input  logic             slip_overflow,
  input  logic             tag_error,

  output logic             irq_request,

  // configuration and slip count registers, each on a gate of its own
  input  logic             configuration_clk,
  output logic             configuration_enable,
  input  logic             slip_count_clk,
  output logic             slip_count_enable,

  output logic             active
);

  localparam logic [31:0] ID_VALUE = 32'h4743_4452;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [4:0] ADDRESS_ID = 5'd0;
  localparam logic [4:0] ADDRESS_CONTROL = 5'd1;
  localparam logic [4:0] ADDRESS_ERRORS = 5'd2;
  localparam logic [4:0] ADDRESS_STATE = 5'd3;
  localparam logic [4:0] ADDRESS_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] ADDRESS_SLIP = 5'd5;
  localparam logic [4:0] ADDRESS_PILOT = 5'd6;
  localparam logic [4:0] ADDRESS_LOOP_GAIN = 5'd7;
  localparam logic [4:0] ADDRESS_NCO_NOMINAL = 5'd8;
  localparam logic [4:0] ADDRESS_NCO_INCREMENT = 5'd9;
  localparam logic [4:0] ADDRESS_NCO_PHASE = 5'd10;
  localparam logic [4:0] ADDRESS_LOOP_INTEGRAL = 5'd11;
  localparam logic [4:0] ADDRESS_SLIP_COUNT = 5'd12;
  localparam logic [4:0] ADDRESS_REFERENCE = 5'd13;
  localparam logic [4:0] ADDRESS_EXTENSION = 5'd14;
  localparam logic [4:0] ADDRESS_SLIP_BOUND = 5'd15;
  localparam logic [4:0] ADDRESS_FRAME_SHIFT = 5'd16;
  localparam logic [4:0] ADDRESS_DISPLACEMENT = 5'd17;
  localparam logic [4:0] ADDRESS_STEP_MARGIN = 5'd18;

  localparam int ERROR_BITS = 8;

  typedef enum logic [2:0] {
    IDLE,
    CLAIM,
    REQUEST,
    READ_WAIT,
    TURN
  } access_state_t;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  access_state_t state_q;
  logic [1:0]    ready_q;
  logic          ack_q;
  logic [1:0]    response_q;
  logic [31:0]   read_data_q;
  logic          access_busy_q;
  logic          dropped_q;
  logic [6:0]    bank_q;
  logic [6:0]    coef_request_q;
  logic          coef_write_q;
  logic [8:0]    coef_address_q;
  logic [31:0]   coef_write_data_q;
  logic          modify_q;
  logic          write_pending_q;
  logic          turned_q;
  logic          turn_request_q;
  logic          turn_inverse_q;
  logic [31:0]   turn_data_q;

  logic [2:0]    control_q;
  logic [ERROR_BITS-1:0] errors_q;
  logic [ERROR_BITS-1:0] irq_enable_q;
  logic [10:0]   pilot_tone_q;
  logic          ref_i_negative_q;
  logic          ref_q_negative_q;
  logic [3:0]    kp_q;
  logic [3:0]    ki_q;
  logic [31:0]   nco_nominal_q;
  logic          phase_write_q;
  logic [31:0]   phase_write_data_q;
  logic [1:0]    reference_offset_q;
  logic [9:0]    extension_vdsl_q;
  logic [9:0]    extension_adsl_q;
  logic [7:0]    bound_vdsl_q;
  logic [7:0]    bound_adsl_q;
  logic [15:0]   step_margin_q;
  logic          frame_shift_q;
  logic [12:0]   frame_shift_value_q;
  logic          step_plus_q;
  logic          step_minus_q;
  logic [31:0]   slip_count_q;
  logic          irq_request_q;

  logic          take;
  logic          lost;
  logic          register_space;
  logic          register_valid;
  logic [4:0]    register_index;
  logic          feq_space;
  logic          echo_space;
  logic          reference0_space;
  logic          reference1_space;
  logic          reference_space;
  logic [6:0]    bank_select;
  logic          take_register;
  logic          take_error;
  logic [1:0]    error_response;
  logic          take_window;
  logic          window_request;
  logic          waiting_for_pass;
  logic          granted;
  logic          read_arrived;
  logic [31:0]   window_data;
  logic [31:0]   register_data;
  logic          write_taken;
  logic          errors_read;
  logic [ERROR_BITS-1:0] events;

  // address decode on word addresses
  assign register_space = bus_address[13:5] == 9'd0;
  assign register_index = bus_address[4:0];
  assign register_valid = register_space && (register_index <= ADDRESS_STEP_MARGIN);
  assign feq_space = bus_address[13:11] == 3'b010;
  assign echo_space = bus_address[13:9] == 5'b01100;
  assign reference0_space = bus_address[13:9] == 5'b01101;
  assign reference1_space = bus_address[13:9] == 5'b01110;
  assign reference_space = reference0_space || reference1_space;

  always_comb begin
    bank_select = '0;
    if (feq_space) begin
      bank_select[{1'b0, bus_address[10:9]}] = 1'b1;
    end
    bank_select[4] = echo_space;
    bank_select[5] = reference0_space;
    bank_select[6] = reference1_space;
  end

  // a request is taken once, and only with the acknowledge of the previous one low
  // the core reset stops the clock before rst_sync_n reaches these registers, so
  // the first edge after the restart must not take a request on stale state
  assign take = (state_q == IDLE) && bus_request && !ack_q && ready_q[1] && rst_n;
  assign take_register = take && register_valid;
  assign take_error = take && !register_valid && ((bank_select == '0) || (reference_space && bus_write));
  assign error_response = (bank_select == '0) ? RESPONSE_DECERR : RESPONSE_SLVERR;
  assign window_request = (bank_select != '0) && !(reference_space && bus_write);
  assign take_window = take && window_request && !pass_active;
  assign waiting_for_pass = (state_q == IDLE) && bus_request && !ack_q && window_request && pass_active;
  assign write_taken = take_register && bus_write;
  assign errors_read = take_register && !bus_write && (register_index == ADDRESS_ERRORS);

  // the slave's request fell: the access ends without an acknowledge
  assign lost = dropped_q || !bus_request;

  assign granted = |(coef_grant & coef_request_q);
  assign read_arrived = |(coef_read_valid & bank_q);

  always_comb begin
    window_data = '0;
    for (int b = 0; b < 7; b++) begin
      if (bank_q[b]) begin
        window_data = coef_read_data[b];
      end
    end
  end

  // register read data
  always_comb begin
    register_data = '0;
    case (register_index)
      ADDRESS_ID: register_data = ID_VALUE;
      ADDRESS_CONTROL: register_data[2:0] = control_q;
      ADDRESS_ERRORS: register_data[ERROR_BITS-1:0] = errors_q;
      ADDRESS_STATE: begin
        register_data[0] = busy || step_plus_q || step_minus_q;
        register_data[3:1] = queued;
        register_data[4] = mode;
        register_data[5] = rx_started;
        register_data[6] = tx_started;
      end
      ADDRESS_IRQ_ENABLE: register_data[ERROR_BITS-1:0] = irq_enable_q;
      ADDRESS_PILOT: begin
        register_data[10:0] = pilot_tone_q;
        register_data[16] = ref_i_negative_q;
        register_data[17] = ref_q_negative_q;
      end
      ADDRESS_LOOP_GAIN: begin
        register_data[3:0] = kp_q;
        register_data[11:8] = ki_q;
      end
      ADDRESS_NCO_NOMINAL: register_data = nco_nominal_q;
      ADDRESS_NCO_INCREMENT: register_data = nco_increment;
      ADDRESS_NCO_PHASE: register_data = nco_phase;
      ADDRESS_LOOP_INTEGRAL: register_data = loop_integral;
      ADDRESS_SLIP_COUNT: register_data = slip_count_q;
      ADDRESS_REFERENCE: register_data[1:0] = reference_offset_q;
      ADDRESS_EXTENSION: begin
        register_data[9:0] = extension_vdsl_q;
        register_data[25:16] = extension_adsl_q;
      end
      ADDRESS_SLIP_BOUND: begin
        register_data[7:0] = bound_vdsl_q;
        register_data[23:16] = bound_adsl_q;
      end
      ADDRESS_DISPLACEMENT: begin
        register_data[9:0] = displacement;
        register_data[27:16] = rotation_count;
      end
      ADDRESS_STEP_MARGIN: register_data[15:0] = step_margin_q;
      default: register_data = '0;
    endcase
  end

  // service handshake
  // ready stays low for two cycles after a reset, so the slave sees it low at
  // one of its own edges and gives up a request that the reset dropped
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {ready_q[0], 1'b1};
    end
  end

  // coefficient access
  // a claim made at the edge where pass_active rose is given back, so the pass
  // that the rotation engine has begun to start goes first and waits for nothing.
  // FEQ and echo words pass the rotation engine on their way in and out; a turn
  // that the slave gave up is still waited for, so that its result cannot meet
  // the next access
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      response_q <= RESPONSE_OKAY;
      read_data_q <= '0;
      access_busy_q <= 1'b0;
      dropped_q <= 1'b0;
      bank_q <= '0;
      coef_request_q <= '0;
      coef_write_q <= 1'b0;
      coef_address_q <= '0;
      coef_write_data_q <= '0;
      modify_q <= 1'b0;
      write_pending_q <= 1'b0;
      turned_q <= 1'b0;
      turn_request_q <= 1'b0;
      turn_inverse_q <= 1'b0;
      turn_data_q <= '0;
    end else begin
      turn_request_q <= 1'b0;
      if (ack_q && !bus_request) begin
        ack_q <= 1'b0;
      end
      if (state_q != IDLE && !bus_request) begin
        dropped_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          dropped_q <= 1'b0;
          if (take_register) begin
            ack_q <= 1'b1;
            response_q <= RESPONSE_OKAY;
            read_data_q <= bus_write ? '0 : register_data;
          end else if (take_error) begin
            ack_q <= 1'b1;
            response_q <= error_response;
            read_data_q <= '0;
          end else if (take_window) begin
            state_q <= CLAIM;
            access_busy_q <= 1'b1;
            bank_q <= bank_select;
            coef_address_q <= bus_address[8:0];
            coef_write_data_q <= bus_write_data;
            write_pending_q <= bus_write;
            modify_q <= bus_write && (bus_write_strobe != 4'b1111);
            turned_q <= bank_select[4:0] != '0;
          end
        end

        CLAIM: begin
          if (!bus_request || pass_active) begin
            state_q <= IDLE;
            access_busy_q <= 1'b0;
          end else if (write_pending_q && !modify_q && turned_q) begin
            state_q <= TURN;
            turn_request_q <= 1'b1;
            turn_inverse_q <= 1'b0;
            turn_data_q <= coef_write_data_q;
          end else begin
            state_q <= REQUEST;
            coef_request_q <= bank_q;
            coef_write_q <= write_pending_q && !modify_q;
          end
        end

        REQUEST: begin
          if (granted) begin
            coef_request_q <= '0;
            if (coef_write_q) begin
              state_q <= IDLE;
              access_busy_q <= 1'b0;
              if (!lost) begin
                ack_q <= 1'b1;
                response_q <= RESPONSE_OKAY;
                read_data_q <= '0;
              end
            end else begin
              state_q <= READ_WAIT;
            end
          end else if (!bus_request) begin
            coef_request_q <= '0;
            state_q <= IDLE;
            access_busy_q <= 1'b0;
          end
        end

        READ_WAIT: begin
          if (read_arrived) begin
            if (turned_q) begin
              state_q <= TURN;
              turn_request_q <= 1'b1;
              turn_inverse_q <= 1'b1;
              turn_data_q <= window_data;
            end else if (modify_q && !lost) begin
              state_q <= REQUEST;
              modify_q <= 1'b0;
              coef_request_q <= bank_q;
              coef_write_q <= 1'b1;
              coef_write_data_q <= merge(window_data, coef_write_data_q, bus_write_strobe);
            end else begin
              state_q <= IDLE;
              access_busy_q <= 1'b0;
              if (!lost) begin
                ack_q <= 1'b1;
                response_q <= RESPONSE_OKAY;
                read_data_q <= write_pending_q ? '0 : window_data;
              end
            end
          end
        end

        TURN: begin
          if (turn_valid) begin
            if (lost) begin
              state_q <= IDLE;
              access_busy_q <= 1'b0;
            end else if (!turn_inverse_q) begin
              state_q <= REQUEST;
              coef_request_q <= bank_q;
              coef_write_q <= 1'b1;
              coef_write_data_q <= turn_result;
            end else if (modify_q) begin
              modify_q <= 1'b0;
              turn_request_q <= 1'b1;
              turn_inverse_q <= 1'b0;
              turn_data_q <= merge(turn_result, coef_write_data_q, bus_write_strobe);
            end else begin
              state_q <= IDLE;
              access_busy_q <= 1'b0;
              ack_q <= 1'b1;
              response_q <= RESPONSE_OKAY;
              read_data_q <= write_pending_q ? '0 : turn_result;
            end
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign bus_ack = ack_q;
  assign bus_response = response_q;
  assign bus_read_data = read_data_q;
  assign bus_ready = ready_q[1];

  assign coef_request = coef_request_q;
  assign coef_write = coef_write_q;
  assign coef_address = coef_address_q;
  assign coef_write_data = coef_write_data_q;
  assign bus_access_busy = access_busy_q;

  // the echo window holds tones 0 to 511, each FEQ bank 512 tones
  assign turn_request = turn_request_q;
  assign turn_inverse = turn_inverse_q;
  assign turn_echo = bank_q[4];
  assign turn_tone = {bank_q[3] | bank_q[2], bank_q[3] | bank_q[1], coef_address_q};
  assign turn_data = turn_data_q;

  // configuration registers
  always_ff @(posedge configuration_clk) begin
    if (!rst_sync_n) begin
      control_q <= 3'b100;
      irq_enable_q <= '0;
      pilot_tone_q <= '0;
      ref_i_negative_q <= 1'b0;
      ref_q_negative_q <= 1'b0;
      kp_q <= '0;
      ki_q <= '0;
      nco_nominal_q <= '0;
      reference_offset_q <= 2'd1;
      extension_vdsl_q <= 10'd320;
      extension_adsl_q <= 10'd80;
      bound_vdsl_q <= 8'd32;
      bound_adsl_q <= 8'd8;
      step_margin_q <= 16'h199a;
    end else if (write_taken) begin
      case (register_index)
        ADDRESS_CONTROL: begin
          if (bus_write_strobe[0]) begin
            control_q <= bus_write_data[2:0];
          end
        end
        ADDRESS_IRQ_ENABLE: begin
          if (bus_write_strobe[0]) begin
            irq_enable_q <= bus_write_data[ERROR_BITS-1:0];
          end
        end
        ADDRESS_PILOT: begin
          if (bus_write_strobe[0]) begin
            pilot_tone_q[7:0] <= bus_write_data[7:0];
          end
          if (bus_write_strobe[1]) begin
            pilot_tone_q[10:8] <= bus_write_data[10:8];
          end
          if (bus_write_strobe[2]) begin
            ref_i_negative_q <= bus_write_data[16];
            ref_q_negative_q <= bus_write_data[17];
          end
        end
        ADDRESS_LOOP_GAIN: begin
          if (bus_write_strobe[0]) begin
            kp_q <= bus_write_data[3:0];
          end
          if (bus_write_strobe[1]) begin
            ki_q <= bus_write_data[11:8];
          end
        end
        ADDRESS_NCO_NOMINAL: nco_nominal_q <= merge(nco_nominal_q, bus_write_data, bus_write_strobe);
        ADDRESS_REFERENCE: begin
          if (bus_write_strobe[0]) begin
            reference_offset_q <= bus_write_data[1:0];
          end
        end
        ADDRESS_EXTENSION: begin
          if (bus_write_strobe[0]) begin
            extension_vdsl_q[7:0] <= bus_write_data[7:0];
          end
          if (bus_write_strobe[1]) begin
            extension_vdsl_q[9:8] <= bus_write_data[9:8];
          end
          if (bus_write_strobe[2]) begin
            extension_adsl_q[7:0] <= bus_write_data[23:16];
          end
          if (bus_write_strobe[3]) begin
            extension_adsl_q[9:8] <= bus_write_data[25:24];
          end
        end
        ADDRESS_SLIP_BOUND: begin
          if (bus_write_strobe[0]) begin
            bound_vdsl_q <= bus_write_data[7:0];
          end
          if (bus_write_strobe[2]) begin
            bound_adsl_q <= bus_write_data[23:16];
          end
        end
        ADDRESS_STEP_MARGIN: begin
          if (bus_write_strobe[0]) begin
            step_margin_q[7:0] <= bus_write_data[7:0];
          end
          if (bus_write_strobe[1]) begin
            step_margin_q[15:8] <= bus_write_data[15:8];
          end
        end
        default: ;
      endcase
    end
  end

  assign fifo_min_latency = control_q[0];
  assign loop_enable = control_q[1];
  assign echo_enable = control_q[2];
  assign pilot_tone = pilot_tone_q;
  assign ref_i_negative = ref_i_negative_q;
  assign ref_q_negative = ref_q_negative_q;
  assign kp = kp_q;
  assign ki = ki_q;
  assign nco_nominal = nco_nominal_q;
  assign reference_offset = reference_offset_q;
  assign extension_vdsl = extension_vdsl_q;
  assign extension_adsl = extension_adsl_q;
  assign bound_vdsl = bound_vdsl_q;
  assign bound_adsl = bound_adsl_q;
  assign step_margin = step_margin_q;

  // phase write
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase_write_q <= 1'b0;
    end else begin
      phase_write_q <= write_taken && (register_index == ADDRESS_NCO_PHASE) && (bus_write_strobe != 4'b0000);
    end
  end

  always_ff @(posedge configuration_clk) begin
    if (!rst_sync_n) begin
      phase_write_data_q <= '0;
    end else if (write_taken && (register_index == ADDRESS_NCO_PHASE)) begin
      phase_write_data_q <= merge(nco_phase, bus_write_data, bus_write_strobe);
    end
  end

  assign phase_write = phase_write_q;
  assign phase_write_data = phase_write_data_q;

  // commanded steps and frame shifts, one-cycle pulses to the framer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_plus_q <= 1'b0;
      step_minus_q <= 1'b0;
      frame_shift_q <= 1'b0;
    end else begin
      step_plus_q <= write_taken && (register_index == ADDRESS_SLIP) && bus_write_strobe[0] && bus_write_data[0];
      step_minus_q <= write_taken && (register_index == ADDRESS_SLIP) && bus_write_strobe[0] && bus_write_data[1];
      frame_shift_q <= write_taken && (register_index == ADDRESS_FRAME_SHIFT) && (bus_write_strobe[1:0] != 2'b00);
    end
  end

  always_ff @(posedge configuration_clk) begin
    if (!rst_sync_n) begin
      frame_shift_value_q <= '0;
    end else if (write_taken && (register_index == ADDRESS_FRAME_SHIFT)) begin
      frame_shift_value_q <= 13'(merge('0, bus_write_data, bus_write_strobe));
    end
  end

  assign step_plus = step_plus_q;
  assign step_minus = step_minus_q;
  assign frame_shift = frame_shift_q;
  assign frame_shift_value = frame_shift_value_q;

  always_ff @(posedge slip_count_clk) begin
    if (!rst_sync_n) begin
      slip_count_q <= '0;
    end else begin
      slip_count_q <= slip_count_q + 32'(slip_count_delta);
    end
  end

  // error bits
  // an event in the cycle of the clearing read sets its bit again
  assign events = {tag_error, slip_overflow, ref_overwritten, ref_late, tx_underflow, tx_overflow, rx_underflow,
                   rx_overflow};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      errors_q <= '0;
      irq_request_q <= 1'b0;
    end else begin
      errors_q <= (errors_read ? '0 : errors_q) | events;
      irq_request_q <= |(errors_q & irq_enable_q);
    end
  end

  assign irq_request = irq_request_q;

  // gates of the configuration and slip count registers
  // Register writes are the only bus writes below word address 4096, so the
  // configuration gate opens for those and for the reset, and is closed while
  // the coefficient windows are loaded.
  assign configuration_enable = !rst_sync_n || (bus_request && bus_write && !bus_address[12]);
  assign slip_count_enable = !rst_sync_n || (slip_count_delta != 3'sd0);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rst_sync_n || configuration_enable)
        else $error("configuration registers closed in a reset");
      assert (!write_taken || configuration_enable)
        else $error("configuration registers closed at a register write");
      assert (rst_sync_n || slip_count_enable)
        else $error("slip count closed in a reset");
      assert ((slip_count_delta == 3'sd0) || slip_count_enable)
        else $error("slip count closed at a step");
    end
  end
`endif

  // clock request for the register gate; nothing changes while an access waits for a pass
  assign active = !rst_sync_n || !ready_q[1] || (bus_request && !waiting_for_pass) || ack_q || (state_q != IDLE) ||
                  turn_request_q || step_plus_q || step_minus_q || frame_shift_q || phase_write_q ||
                  (events != '0) || (slip_count_delta != 3'sd0) || (irq_request_q != |(errors_q & irq_enable_q));

endmodule
