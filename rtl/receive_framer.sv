module receive_framer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mode,
  input  logic               restart,
  input  logic [3:0]         in_flight,

  // configuration
  input  logic [9:0]         extension_vdsl,
  input  logic [9:0]         extension_adsl,
  input  logic [7:0]         bound_vdsl,
  input  logic [7:0]         bound_adsl,
  input  logic               command_plus,
  input  logic               command_minus,
  input  logic               frame_shift,
  input  logic [12:0]        frame_shift_value,

  // receive sample entering the resampler, and the pending natural step
  input  logic               accept,
  input  logic               step_plus,
  input  logic               step_minus,
  output logic               midpoint,
  output logic               sample_first,
  output logic [2:0]         sample_tag,
  output logic               sample_drop,
  output logic               sample_repeat,
  output logic [8:0]         repeat_count,

  // pass queue entry of a midpoint that moved the stream
  output logic               entry_valid,
  output logic [2:0]         entry_tag,
  output logic [11:0]        entry_multiple,

  output logic signed [2:0]  slip_count_delta,
  output logic [9:0]         displacement,
  output logic               pending,
  output logic               active
);

  localparam logic [14:0] SYMBOL_VDSL = 15'd4416;
  localparam logic [14:0] SYMBOL_ADSL = 15'd1104;

  logic [14:0]        left_q;
  logic               first_next_q;
  logic [9:0]         middle_left_q;
  logic               middle_done_q;
  logic [2:0]         tag_q;
  logic               deferred_q;
  logic [12:0]        deferred_shift_q;
  logic [8:0]         drop_left_q;
  logic [8:0]         repeat_count_q;
  logic [8:0]         repeat_debt_q;
  logic signed [9:0]  displacement_q;
  logic               realign_q;
  logic signed [1:0]  command_q;
  logic               shift_pending_q;
  logic [12:0]        shift_value_q;
  logic               entry_valid_q;
  logic [2:0]         entry_tag_q;
  logic [11:0]        entry_multiple_q;
  logic signed [2:0]  slip_count_delta_q;

  logic [9:0]         extension;
  logic               unused_extension_bit;
  logic [7:0]         bound;
  logic [14:0]        symbol;
  logic [14:0]        start_length;
  logic [9:0]         current_middle_left;
  logic               at_middle;
  logic               dropping;
  logic signed [1:0]  natural;
  logic signed [10:0] stepped;
  logic               below_zero;
  logic               at_zero;
  logic               at_one;
  logic               at_minus_one;
  logic               realign_forward;
  logic               realign_back;
  logic               move_forward;
  logic               move_back;
  logic signed [10:0] multiple;
  logic signed [2:0]  steps;
  logic signed [10:0] moved;
  logic signed [9:0]  displacement_next;
  logic signed [10:0] bound_high;
  logic signed [10:0] bound_low;
  logic               beyond;
  logic [8:0]         repeat_amount;
  logic               drop_now;
  logic               repeat_now;
  logic               wrap_now;
  logic signed [15:0] shift;
  logic signed [15:0] shifted_left;
  logic               shift_valid;
  logic signed [1:0]  command_written;
  logic signed [2:0]  command_sum;

  assign extension = mode ? extension_adsl : extension_vdsl;
  assign unused_extension_bit = extension[0];
  assign bound = mode ? bound_adsl : bound_vdsl;
  assign symbol = mode ? SYMBOL_ADSL : SYMBOL_VDSL;
  assign start_length = deferred_q ? symbol + 15'(signed'(deferred_shift_q)) : symbol;

  // the first sample of a symbol takes L of the mode as it stands then
  assign dropping = drop_left_q != '0;
  assign current_middle_left = first_next_q ? {1'b0, extension[9:1]} : middle_left_q;
  assign at_middle = !dropping && (current_middle_left == '0) && !middle_done_q;

  // midpoint: natural step s, commanded step c, then with a realignment pending
  // the framer moves -(D + s), else c; the net move m is s plus the framer's
  assign natural = step_plus ? 2'sd1 : (step_minus ? -2'sd1 : 2'sd0);
  assign stepped = 11'(displacement_q) + 11'(natural);

  // the sign of -(D + s) without the sum, so that the drop or repeat decision
  // does not wait for an adder
  assign below_zero = displacement_q[9];
  assign at_zero = displacement_q == 10'sd0;
  assign at_one = displacement_q == 10'sd1;
  assign at_minus_one = displacement_q == -10'sd1;
  assign realign_forward = step_plus ? (below_zero && !at_minus_one) : (step_minus ? (below_zero || at_zero) : below_zero);
  assign realign_back = step_plus ? !below_zero : (step_minus ? !(below_zero || at_zero || at_one) : !(below_zero || at_zero));
  assign move_forward = realign_q ? realign_forward : (command_q == 2'sd1);
  assign move_back = realign_q ? realign_back : (command_q == -2'sd1);
  assign steps = 3'(natural) + 3'(command_q);
  assign moved = 11'(displacement_q) + 11'(steps);
  assign multiple = realign_q ? -11'(displacement_q) : 11'(steps);
  assign displacement_next = realign_q ? '0 : 10'(moved);

  // a realignment becomes pending when D reaches B or -B, with B of 0 taken as 1
  assign bound_high = (bound == '0) ? 11'sd1 : signed'(11'(bound));
  assign bound_low = -bound_high;
  assign beyond = !realign_q && ((moved >= bound_high) || (moved <= bound_low));
  assign repeat_amount = realign_q ? 9'(stepped) : 9'd1;

  assign drop_now = dropping || (at_middle && move_forward);
  assign repeat_now = at_middle && move_back;

  // the count wraps with the last sample, so a frame shift between symbols
  // applies to the next one; repeats never end a symbol, since B is kept
  // below the extension's half
  assign wrap_now = !drop_now && !repeat_now && (left_q == 15'd1) && (repeat_debt_q == '0);

  assign shift = 16'(signed'(shift_value_q));
  assign shifted_left = signed'({1'b0, left_q}) + shift;
  assign shift_valid = (shift < signed'({1'b0, symbol})) && (shift > -signed'({1'b0, symbol}));

  // SLIP writes add to the commanded step, clipped to one sample either way
  assign command_written = (command_plus ? 2'sd1 : 2'sd0) - (command_minus ? 2'sd1 : 2'sd0);
  assign command_sum = 3'((accept && at_middle) ? 2'sd0 : command_q) + 3'(command_written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= SYMBOL_VDSL;
      first_next_q <= 1'b1;
      middle_left_q <= '0;
      middle_done_q <= 1'b0;
      tag_q <= '0;
      deferred_q <= 1'b0;
      deferred_shift_q <= '0;
      drop_left_q <= '0;
      repeat_count_q <= '0;
      repeat_debt_q <= '0;
      displacement_q <= '0;
      realign_q <= 1'b0;
      command_q <= '0;
      shift_pending_q <= 1'b0;
      shift_value_q <= '0;
      entry_valid_q <= 1'b0;
      entry_tag_q <= '0;
      entry_multiple_q <= '0;
      slip_count_delta_q <= '0;
    end else if (restart) begin
      // the samples in flight in the resampler become the first of symbol 0
      left_q <= symbol - 15'(in_flight);
      first_next_q <= in_flight == '0;
      middle_left_q <= {1'b0, extension[9:1]} - 10'(in_flight);
      middle_done_q <= 1'b0;
      tag_q <= '0;
      deferred_q <= 1'b0;
      drop_left_q <= '0;
      repeat_debt_q <= '0;
      displacement_q <= '0;
      realign_q <= 1'b0;
      command_q <= '0;
      shift_pending_q <= 1'b0;
      entry_valid_q <= 1'b0;
      slip_count_delta_q <= '0;
    end else begin
      entry_valid_q <= 1'b0;
      slip_count_delta_q <= '0;

      if (accept && dropping) begin
        drop_left_q <= drop_left_q - 9'd1;
      end else if (accept) begin
        middle_left_q <= current_middle_left - 10'd1;
        if (!drop_now) begin
          first_next_q <= 1'b0;
        end
        if (at_middle) begin
          middle_done_q <= 1'b1;
          displacement_q <= displacement_next;
          realign_q <= beyond;
          drop_left_q <= move_forward ? (realign_q ? 9'(~stepped) : 9'd0) : 9'd0;
          repeat_count_q <= repeat_amount;
          repeat_debt_q <= repeat_now ? repeat_amount : 9'd0;
          entry_valid_q <= multiple != '0;
          entry_tag_q <= tag_q;
          entry_multiple_q <= 12'(multiple);
          slip_count_delta_q <= steps;
        end
        if (wrap_now) begin
          left_q <= start_length;
          first_next_q <= 1'b1;
          middle_done_q <= 1'b0;
          tag_q <= tag_q + 3'd1;
          deferred_q <= 1'b0;
        end else if (!drop_now) begin
          left_q <= left_q - 15'd1;
        end
      end

      // the repeats of a midpoint leave the count in the next cycle without a
      // sample, which keeps the sum of the repeats out of the sample's path
      if (!accept && (repeat_debt_q != '0)) begin
        left_q <= left_q - 15'(repeat_debt_q);
        repeat_debt_q <= '0;
      end

      // a frame shift waits for a cycle without a sample; one that would end the
      // symbol before its samples already framed sets the next symbol's length
      if (frame_shift) begin
        shift_pending_q <= 1'b1;
        shift_value_q <= frame_shift_value;
      end else if (shift_pending_q && !accept && (repeat_debt_q == '0)) begin
        shift_pending_q <= 1'b0;
        if (shift_valid) begin
          displacement_q <= '0;
          realign_q <= 1'b0;
          if (shifted_left > 16'sd0) begin
            left_q <= 15'(shifted_left);
          end else begin
            deferred_q <= 1'b1;
            deferred_shift_q <= shift_value_q;
          end
        end
      end

      if (command_sum > 3'sd1) begin
        command_q <= 2'sd1;
      end else if (command_sum < -3'sd1) begin
        command_q <= -2'sd1;
      end else begin
        command_q <= 2'(command_sum);
      end
    end
  end

  assign midpoint = accept && at_middle;
  assign sample_first = first_next_q && !drop_now;
  assign sample_tag = tag_q;
  assign sample_drop = drop_now;
  assign sample_repeat = repeat_now;
  assign repeat_count = repeat_count_q;
  assign entry_valid = entry_valid_q;
  assign entry_tag = entry_tag_q;
  assign entry_multiple = entry_multiple_q;
  assign slip_count_delta = slip_count_delta_q;
  assign displacement = displacement_q;
  assign pending = (command_q != '0) || realign_q;
  assign active = shift_pending_q || entry_valid_q || (slip_count_delta_q != '0) || (repeat_debt_q != '0);

endmodule
