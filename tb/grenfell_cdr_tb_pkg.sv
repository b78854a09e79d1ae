`timescale 1ns/1ps

package grenfell_cdr_tb_pkg;

  localparam int FEQ_TONES = 2048;
  localparam int ECHO_TONES = 512;
  localparam int POSITIONS = 2560;
  localparam int MAX_TAPS = 8;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_ERRORS = 16'h0008;
  localparam logic [15:0] REG_STATE = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_SLIP = 16'h0014;
  localparam logic [15:0] REG_PILOT = 16'h0018;
  localparam logic [15:0] REG_LOOP_GAIN = 16'h001C;
  localparam logic [15:0] REG_NCO_NOMINAL = 16'h0020;
  localparam logic [15:0] REG_NCO_INCREMENT = 16'h0024;
  localparam logic [15:0] REG_NCO_PHASE = 16'h0028;
  localparam logic [15:0] REG_LOOP_INTEGRAL = 16'h002C;
  localparam logic [15:0] REG_SLIP_COUNT = 16'h0030;
  localparam logic [15:0] REG_REFERENCE = 16'h0034;
  localparam logic [15:0] REG_EXTENSION = 16'h0038;
  localparam logic [15:0] REG_SLIP_BOUND = 16'h003C;
  localparam logic [15:0] REG_FRAME_SHIFT = 16'h0040;
  localparam logic [15:0] REG_DISPLACEMENT = 16'h0044;
  localparam logic [15:0] REG_STEP_MARGIN = 16'h0048;
  localparam logic [15:0] FEQ_BASE = 16'h4000;
  localparam logic [15:0] ECHO_BASE = 16'h6000;
  localparam logic [15:0] REFERENCE0_BASE = 16'h6800;
  localparam logic [15:0] REFERENCE1_BASE = 16'h7000;
  localparam logic [31:0] ID_VALUE = 32'h4743_4452;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // error bits
  localparam int RX_OVERFLOW = 0;
  localparam int RX_UNDERFLOW = 1;
  localparam int TX_OVERFLOW = 2;
  localparam int TX_UNDERFLOW = 3;
  localparam int REF_LATE = 4;
  localparam int REF_OVERWRITTEN = 5;
  localparam int SLIP_OVERFLOW = 6;
  localparam int TAG_ERROR = 7;
  localparam int ERROR_BITS = 8;

  // framing
  localparam int VDSL_SYMBOL = 4416;
  localparam int ADSL_SYMBOL = 1104;
  localparam int EXTENSION_RESET = 32'h0050_0140;
  localparam int SLIP_BOUND_RESET = 32'h0008_0020;
  localparam int STEP_MARGIN_RESET = 32'h0000_199A;
  localparam int QUEUE_DEPTH = 4;

  localparam int CORDIC_ATAN [20] = '{8388608, 4952084, 2616545, 1328199, 666677, 333664, 166872,
                                      83441, 41721, 20861, 10430, 5215, 2608, 1304, 652, 326, 163,
                                      81, 41, 20};

  int twiddle_cos [4096];
  int twiddle_sin [4096];
  int farrow_taps;
  int farrow_c [MAX_TAPS][MAX_TAPS];

  // deterministic stimulus
  function automatic int unsigned mix32(int unsigned value);
    /*verilator no_inline_task*/
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int random_in(int unsigned key, int low, int high);
    /*verilator no_inline_task*/
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(mix32(key) % span);
  endfunction

  function automatic int unsigned stimulus_key(int unsigned stream, int unsigned index);
    /*verilator no_inline_task*/
    return mix32(stream * 32'h9e37_79b9 + 32'h7f4a_7c15) ^ (index * 32'h2545_f491);
  endfunction

  function automatic logic [31:0] random_word(int unsigned stream, int unsigned index, int magnitude);
    /*verilator no_inline_task*/
    logic [15:0] re;
    logic [15:0] im;
    re = 16'(random_in(stimulus_key(stream, 2 * index), -magnitude, magnitude));
    im = 16'(random_in(stimulus_key(stream, 2 * index + 1), -magnitude, magnitude));
    return {re, im};
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    /*verilator no_inline_task*/
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_word, logic [31:0] data, logic [3:0] strobe);
    /*verilator no_inline_task*/
    logic [31:0] word;
    for (int b = 0; b < 4; b++)
      word[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_word[8 * b +: 8];
    return word;
  endfunction

  // fixed point
  function automatic int sat(longint value, int bits);
    /*verilator no_inline_task*/
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 64'sd1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic longint word_re(logic [31:0] word);
    /*verilator no_inline_task*/
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint word_im(logic [31:0] word);
    /*verilator no_inline_task*/
    return longint'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] pack(longint re, longint im);
    /*verilator no_inline_task*/
    logic [63:0] re_bits;
    logic [63:0] im_bits;
    re_bits = re;
    im_bits = im;
    return {re_bits[15:0], im_bits[15:0]};
  endfunction

  // tone path
  function automatic void tone_product(input logic [31:0] y, input logic [31:0] w, input logic [31:0] h,
                                       input logic [31:0] x, input bit echo,
                                       output longint z_re, output longint z_im);
    /*verilator no_inline_task*/
    longint d_re;
    longint d_im;
    longint p_re;
    longint p_im;
    d_re = word_re(y);
    d_im = word_im(y);
    if (echo) begin
      p_re = word_re(h) * word_re(x) - word_im(h) * word_im(x);
      p_im = word_re(h) * word_im(x) + word_im(h) * word_re(x);
      d_re = (word_re(y) * 64'sd32768 - p_re + 64'sd16384) >>> 15;
      d_im = (word_im(y) * 64'sd32768 - p_im + 64'sd16384) >>> 15;
    end
    z_re = word_re(w) * d_re - word_im(w) * d_im;
    z_im = word_re(w) * d_im + word_im(w) * d_re;
  endfunction

  function automatic logic [31:0] tone_output(logic [31:0] y, logic [31:0] w, logic [31:0] h,
                                              logic [31:0] x, bit echo);
    /*verilator no_inline_task*/
    longint z_re;
    longint z_im;
    tone_product(y, w, h, x, echo, z_re, z_im);
    return pack(sat((z_re + 64'sd4096) >>> 13, 16), sat((z_im + 64'sd4096) >>> 13, 16));
  endfunction

  // timing loop
  function automatic int pilot_error(longint z_re, longint z_im, bit ref_i_negative, bit ref_q_negative);
    /*verilator no_inline_task*/
    longint zs_re;
    longint zs_im;
    longint error;
    zs_re = z_re >>> 13;
    zs_im = z_im >>> 13;
    error = (ref_i_negative ? -zs_im : zs_im) - (ref_q_negative ? -zs_re : zs_re);
    return sat(error, 24);
  endfunction

  function automatic void loop_update(input int error, input int kp, input int ki, input int nominal,
                                      inout int integral, output int increment);
    /*verilator no_inline_task*/
    integral = sat(longint'(integral) + (longint'(error) <<< ki), 32);
    increment = nominal + sat((longint'(error) <<< kp) + longint'(integral), 32);
  endfunction

  function automatic void nco_advance(inout longint phase, input int increment, output int slip,
                                      output int mu);
    /*verilator no_inline_task*/
    longint total;
    total = phase + longint'(increment);
    slip = (total >= 64'sd4294967296) ? 1 : ((total < 0) ? -1 : 0);
    phase = total & 64'sh0000_0000_FFFF_FFFF;
    mu = int'(phase >>> 16);
  endfunction

  function automatic int mu_transmit(int mu);
    /*verilator no_inline_task*/
    return 65535 - mu;
  endfunction

  // rotation
  function automatic void cordic(input int angle, output int c, output int s);
    /*verilator no_inline_task*/
    int quadrant;
    longint x;
    longint y;
    longint z;
    longint x_shift;
    longint y_shift;
    int c0;
    int s0;
    quadrant = (angle >> 10) & 3;
    x = 64'sd2547003;
    y = 0;
    z = longint'(angle & 1023) <<< 14;
    for (int i = 0; i < 20; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (z >= 0) begin
        x = x - y_shift;
        y = y + x_shift;
        z = z - longint'(CORDIC_ATAN[i]);
      end else begin
        x = x + y_shift;
        y = y - x_shift;
        z = z + longint'(CORDIC_ATAN[i]);
      end
    end
    c0 = int'((x + 8) >>> 4);
    s0 = int'((y + 8) >>> 4);
    case (quadrant)
      0: begin c = c0; s = s0; end
      1: begin c = -s0; s = c0; end
      2: begin c = -c0; s = -s0; end
      default: begin c = s0; s = -c0; end
    endcase
  endfunction

  function automatic void twiddle_setup();
    for (int a = 0; a < 4096; a++)
      cordic(a, twiddle_cos[a], twiddle_sin[a]);
  endfunction

  function automatic int rotation_angle(int multiple, int tone, bit adsl);
    /*verilator no_inline_task*/
    int angle;
    angle = (multiple * tone * (adsl ? 4 : 1)) % 4096;
    if (angle < 0)
      angle += 4096;
    return angle;
  endfunction

  function automatic logic [31:0] turn(logic [31:0] word, longint t_re, longint t_im);
    /*verilator no_inline_task*/
    return pack(sat((word_re(word) * t_re - word_im(word) * t_im + 64'sd131072) >>> 18, 16),
                sat((word_re(word) * t_im + word_im(word) * t_re + 64'sd131072) >>> 18, 16));
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] word, int multiple, int tone, bit adsl);
    int angle;
    angle = rotation_angle(multiple, tone, adsl);
    return turn(word, longint'(twiddle_cos[angle]), -longint'(twiddle_sin[angle]));
  endfunction

  // echo words follow the window, so they take the conjugate twiddle of the same angle
  function automatic logic [31:0] rotate_echo(logic [31:0] word, int multiple, int tone, bit adsl);
    int angle;
    angle = rotation_angle(multiple, tone, adsl);
    return turn(word, longint'(twiddle_cos[angle]), longint'(twiddle_sin[angle]));
  endfunction

  function automatic logic [31:0] rotate_word(bit echo, logic [31:0] word, int multiple, int tone, bit adsl);
    return echo ? rotate_echo(word, multiple, tone, adsl) : rotate(word, multiple, tone, adsl);
  endfunction

  // register-bus coefficient access with the rotation count M
  function automatic logic [31:0] stored_from_write(bit echo, logic [31:0] stored, logic [31:0] data,
                                                    logic [3:0] strobe, int count, int tone, bit adsl);
    logic [31:0] trained;
    if (strobe == 4'hF)
      return rotate_word(echo, data, count, tone, adsl);
    trained = rotate_word(echo, stored, 4096 - count, tone, adsl);
    return rotate_word(echo, merge_bytes(trained, data, strobe), count, tone, adsl);
  endfunction

  function automatic logic [31:0] read_from_stored(bit echo, logic [31:0] stored, int count, int tone, bit adsl);
    return rotate_word(echo, stored, 4096 - count, tone, adsl);
  endfunction

  // resamplers
  function automatic void farrow_setup(int taps);
    real polynomial [MAX_TAPS + 1];
    real product [MAX_TAPS + 1];
    real constant;
    real slope;
    int centre;
    int degree;
    farrow_taps = taps;
    centre = (taps - 1) / 2;
    for (int m = 0; m < MAX_TAPS; m++)
      for (int k = 0; k < MAX_TAPS; k++)
        farrow_c[m][k] = 0;
    for (int k = 0; k < taps; k++) begin
      for (int m = 0; m <= MAX_TAPS; m++)
        polynomial[m] = 0.0;
      polynomial[0] = 1.0;
      degree = 0;
      for (int j = 0; j < taps; j++) begin
        if (j != k) begin
          constant = real'(centre - j) / real'(k - j);
          slope = 1.0 / real'(k - j);
          for (int m = 0; m <= MAX_TAPS; m++)
            product[m] = 0.0;
          for (int m = 0; m <= degree; m++) begin
            product[m] = product[m] + polynomial[m] * constant;
            product[m + 1] = product[m + 1] + polynomial[m] * slope;
          end
          degree++;
          for (int m = 0; m <= MAX_TAPS; m++)
            polynomial[m] = product[m];
        end
      end
      for (int m = 0; m < taps; m++)
        farrow_c[m][k] = int'($floor(polynomial[m] * 16384.0 + 0.5));
    end
  endfunction

  // history[k] holds x[n-k]; the sum is A_0 before saturation
  function automatic longint farrow_sum(int history [MAX_TAPS], int mu);
    longint v [MAX_TAPS];
    longint total;
    longint accumulator;
    for (int m = 0; m < farrow_taps; m++) begin
      total = 0;
      for (int k = 0; k < farrow_taps; k++)
        total = total + longint'(farrow_c[m][k]) * longint'(history[k]);
      v[m] = (total + 64'sd8192) >>> 14;
    end
    accumulator = v[farrow_taps - 1];
    for (int m = farrow_taps - 2; m >= 0; m--)
      accumulator = ((accumulator * longint'(mu) + 64'sd32768) >>> 16) + v[m];
    return accumulator;
  endfunction

  function automatic int farrow_output(int history [MAX_TAPS], int mu);
    return sat(farrow_sum(history, mu), 16);
  endfunction

  // converter and IFFT samples
  function automatic int adc_value(int unsigned seed, int index);
    /*verilator no_inline_task*/
    return random_in(stimulus_key(seed, index), -24000, 24000);
  endfunction

  function automatic int ifft_value(int unsigned seed, int index);
    /*verilator no_inline_task*/
    return random_in(stimulus_key(seed ^ 32'h5a5a_0001, index), -24000, 24000);
  endfunction

  // receive framer: NCO with its integer part, steps at the extension midpoint, commanded steps,
  // realignment and frame shifts, one call per receive sample taken from the FIFO
  typedef struct {
    int mu;
    int consumed;
    int index;
    int tag;
    longint symbol;
    bit first;
    bit last;
    int displacement;
  } framed_sample_t;

  typedef struct {
    int tag;
    longint symbol;
    int multiple;
    int step;
    int commanded;
    bit realigned;
    bit dropped;
  } pass_entry_t;

  class receive_framer;
    bit adsl;
    int extension_value;
    int bound_value;
    int margin;
    longint phase;
    int whole;
    int increment;
    int index;
    int length;
    int next_length;
    int extension;
    int tag;
    longint symbol;
    bit midpoint_done;
    int dropping;
    int displacement;
    bit realign;
    int pending;
    int commanded;
    int slip_count;
    int unsent;
    int wraps;
    pass_entry_t entries [$];
    framed_sample_t outputs [$];

    function new(bit mode_adsl);
      adsl = mode_adsl;
      extension_value = EXTENSION_RESET;
      bound_value = SLIP_BOUND_RESET;
      margin = STEP_MARGIN_RESET;
      phase = 0;
      increment = 0;
      slip_count = 0;
      restart(mode_adsl);
    endfunction

    function int symbol_samples();
      return adsl ? ADSL_SYMBOL : VDSL_SYMBOL;
    endfunction

    function int mode_extension();
      return adsl ? (extension_value >> 16) & 10'h3FF : extension_value & 10'h3FF;
    endfunction

    function int mode_bound();
      int value;
      value = adsl ? (bound_value >> 16) & 8'hFF : bound_value & 8'hFF;
      return (value == 0) ? 1 : value;
    endfunction

    function int midpoint();
      return extension / 2;
    endfunction

    // core reset or mode change; the phase itself is kept
    function void restart(bit mode_adsl);
      adsl = mode_adsl;
      whole = 0;
      index = 0;
      length = symbol_samples();
      next_length = symbol_samples();
      extension = mode_extension();
      tag = 0;
      symbol = 0;
      midpoint_done = 0;
      dropping = 0;
      displacement = 0;
      realign = 0;
      pending = 0;
      commanded = 0;
      unsent = 0;
      outputs.delete();
    endfunction

    function void write_phase(longint value);
      phase = value & 64'hFFFF_FFFF;
      whole = 0;
    endfunction

    function void command(logic [1:0] bits);
      commanded += int'(bits[0]);
      if (commanded > 1)
        commanded = 1;
      commanded -= int'(bits[1]);
      if (commanded < -1)
        commanded = -1;
    endfunction

    // shift F against the samples of the symbol in progress sent so far
    function void frame_shift(int shift);
      int sent;
      if (shift >= symbol_samples() || shift <= -symbol_samples())
        return;
      sent = index;
      if (length + shift > sent)
        length = length + shift;
      else
        next_length = symbol_samples() + shift;
      displacement = 0;
      realign = 0;
    endfunction

    function int current_mu();
      return whole * 65536 + int'(phase >> 16);
    endfunction

    function void emit(int consumed);
      framed_sample_t sample;
      sample.mu = current_mu();
      sample.consumed = consumed;
      sample.index = index;
      sample.tag = tag;
      sample.symbol = symbol;
      sample.first = (index == 0);
      sample.last = (index + 1 >= length);
      sample.displacement = displacement;
      outputs.push_back(sample);
      index++;
      if (index >= length) begin
        index = 0;
        tag = (tag + 1) % 8;
        symbol++;
        length = next_length;
        next_length = symbol_samples();
        extension = mode_extension();
        midpoint_done = 0;
      end
    endfunction

    // one receive sample: NCO advance, the midpoint's moves, the step test, then its outputs
    function void take_sample();
      longint total;
      int s;
      int c;
      int q;
      int multiple;
      int repeats;
      bit skip;
      pass_entry_t entry;
      total = phase + longint'(increment);
      if (total >= 64'sd4294967296) begin
        wraps++;
        if (whole < 1)
          whole++;
      end else if (total < 0) begin
        wraps--;
        if (whole > -2)
          whole--;
      end
      phase = total & 64'h0000_0000_FFFF_FFFF;
      unsent++;
      repeats = 0;
      skip = 0;
      if (dropping > 0) begin
        dropping--;
        skip = 1;
      end else if (!midpoint_done && index == midpoint()) begin
        midpoint_done = 1;
        s = pending;
        c = commanded;
        whole -= s;
        q = realign ? -(displacement + s) : c;
        multiple = s + q;
        displacement += multiple;
        slip_count += s + c;
        pending = 0;
        commanded = 0;
        if (multiple != 0) begin
          entry.tag = tag;
          entry.symbol = symbol;
          entry.multiple = multiple;
          entry.step = s;
          entry.commanded = c;
          entry.realigned = realign;
          entry.dropped = 0;
          entries.push_back(entry);
        end
        realign = (displacement >= mode_bound() || displacement <= -mode_bound());
        if (q > 0) begin
          dropping = q - 1;
          skip = 1;
        end else
          repeats = -q;
      end
      if (pending == 0) begin
        if (current_mu() >= 65536 + margin)
          pending = 1;
        else if (current_mu() < -margin)
          pending = -1;
      end
      if (skip)
        return;
      emit(unsent);
      unsent = 0;
      for (int r = 0; r < repeats; r++)
        emit(0);
    endfunction

    // the next framed sample, taking receive samples as needed
    function framed_sample_t next_output();
      while (outputs.size() == 0)
        take_sample();
      return outputs.pop_front();
    endfunction
  endclass

endpackage
