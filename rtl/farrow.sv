module farrow
  import farrow_coefficients_pkg::*;
#(
  parameter int TAPS = 6,
  parameter bit SIGNED_MU = 1'b0,
  parameter bit FRAMED = 1'b0,
  parameter bit HOLD_OUTPUT = 1'b1,
  parameter int REPEAT_WIDTH = 9,
  localparam int MU_WIDTH = SIGNED_MU ? 18 : 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // datapath clocks and their enables, one for each edge a sample takes
  input  logic                    history_clk,
  input  logic [2*TAPS-1:0]       stage_clk,
  input  logic                    storage_clk,
  output logic                    history_enable,
  output logic [2*TAPS-1:0]       stage_enable,
  output logic                    storage_enable,

  input  logic                    stream_hold,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [15:0]             in_data,
  input  logic [MU_WIDTH-1:0]     in_mu,
  input  logic                    in_shift,
  input  logic                    in_emit,

  // framing marks of the sample, used with FRAMED
  input  logic                    in_first,
  input  logic [2:0]              in_tag,
  input  logic                    in_drop,
  input  logic                    in_repeat,
  input  logic [REPEAT_WIDTH-1:0] repeat_count,
  input  logic                    restart,
  output logic [3:0]              occupancy,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [15:0]             out_data,
  output logic                    out_first,
  output logic [2:0]              out_tag
);

  // sub-filter terms are the nonzero signed digits of each coefficient
  localparam int DIGITS = FARROW_COEFFICIENT_WIDTH[TAPS] + 1;
  localparam int SUM_GROUP = 8;
  localparam int ROUND_V = 2 ** 13;
  // radix-4 digits of mu, then for an unsigned mu the weight of its top bit, then
  // the sub-filter value with the digits' negation ones, for a signed mu the
  // negation one of its top digit, and last the constant of the sign extensions
  // and the rounding, which leaves the carry-propagate stage two operands
  localparam int BOOTH_ROWS = MU_WIDTH / 2;
  localparam int ROWS = BOOTH_ROWS + 3;
  localparam int VALUE_ROW = SIGNED_MU ? BOOTH_ROWS : BOOTH_ROWS + 1;
  localparam int CONSTANT_ROW = ROWS - 1;

  // sample accepted at edge 0, last carry-save register at edge 2*TAPS-1
  localparam int LATENCY = 2 * TAPS;
  localparam int CAPACITY = LATENCY + 2;
  localparam int STORE_DEPTH = CAPACITY - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);

  function automatic int coefficient(int m, int k);
    if (TAPS < MIN_TAPS || TAPS > MAX_TAPS || m < 0 || m >= TAPS || k < 0 || k >= TAPS) begin
      return 0;
    end
    return FARROW_COEFFICIENT[TAPS][m][k];
  endfunction

  // taps of equal or opposite coefficient share one source (x_k + x_k2 or x_k - x_k2)
  // slot fields: [2:0] tap, [5:3] second tap, [7:6] kind (0 single, 1 sum, 2 difference, 3 empty)
  function automatic logic [8*TAPS*TAPS-1:0] source_table();
    logic [8*TAPS*TAPS-1:0] table_bits;
    logic [TAPS-1:0]        used;
    int                     slot;
    int                     partner;
    logic [1:0]             kind;
    table_bits = '0;
    for (int m = 0; m < TAPS; m++) begin
      used = '0;
      slot = 0;
      for (int k = 0; k < TAPS; k++) begin
        if (!used[k] && coefficient(m, k) != 0) begin
          partner = 0;
          kind = 2'd0;
          for (int k2 = k + 1; k2 < TAPS; k2++) begin
            if (kind == 2'd0 && !used[k2] && coefficient(m, k2) == coefficient(m, k)) begin
              partner = k2;
              kind = 2'd1;
            end else if (kind == 2'd0 && !used[k2] && coefficient(m, k2) == -coefficient(m, k)) begin
              partner = k2;
              kind = 2'd2;
            end
          end
          used[k] = 1'b1;
          if (kind != 2'd0) begin
            used = used | (TAPS'(1) << partner);
          end
          table_bits[8 * (m * TAPS + slot) +: 8] = {kind, 3'(partner), 3'(k)};
          slot++;
        end
      end
      for (int rest = slot; rest < TAPS; rest++) begin
        table_bits[8 * (m * TAPS + rest) +: 8] = 8'hc0;
      end
    end
    return table_bits;
  endfunction

  localparam logic [8*TAPS*TAPS-1:0] SOURCES = source_table();

  function automatic int source_field(int m, int slot, int field);
    logic [7:0] code;
    code = SOURCES[8 * (m * TAPS + slot) +: 8];
    case (field)
      0:       return int'(code[2:0]);
      1:       return int'(code[5:3]);
      default: return int'(code[7:6]);
    endcase
  endfunction

  function automatic int source_count(int m);
    int count;
    count = 0;
    for (int slot = 0; slot < TAPS; slot++) begin
      if (source_field(m, slot, 2) != 3) begin
        count++;
      end
    end
    return count;
  endfunction

  // two bits per digit: 01 for +1, 11 for -1
  function automatic logic [2*DIGITS*TAPS*TAPS-1:0] naf_table();
    logic [2*DIGITS*TAPS*TAPS-1:0] table_bits;
    longint rest;
    table_bits = '0;
    for (int m = 0; m < TAPS; m++) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        rest = source_field(m, slot, 2) == 3 ? 64'sd0 : longint'(coefficient(m, source_field(m, slot, 0)));
        for (int place = 0; place < DIGITS; place++) begin
          if (rest[0]) begin
            table_bits[2 * ((m * TAPS + slot) * DIGITS + place) +: 2] = rest[1] ? 2'b11 : 2'b01;
            rest = rest[1] ? rest + 64'sd1 : rest - 64'sd1;
          end
          rest = rest >>> 1;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [2*DIGITS*TAPS*TAPS-1:0] NAF = naf_table();

  function automatic int naf_digit(int m, int slot, int place);
    logic [1:0] code;
    code = NAF[2 * ((m * TAPS + slot) * DIGITS + place) +: 2];
    return code[0] ? (code[1] ? -1 : 1) : 0;
  endfunction

  function automatic int term_count(int m);
    int count;
    count = 0;
    for (int place = 0; place < DIGITS; place++) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        if (naf_digit(m, slot, place) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // terms in order of digit position, then source
  function automatic int term_field(int m, int index, int field);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int place = 0; place < DIGITS; place++) begin
      for (int slot = 0; slot < TAPS; slot++) begin
        if (naf_digit(m, slot, place) != 0) begin
          if (count == index) begin
            case (field)
              0:       result = slot;
              1:       result = place;
              default: result = naf_digit(m, slot, place);
            endcase
          end
          count++;
        end
      end
    end
    return result;
  endfunction

  // largest positive and negative source values
  function automatic longint source_bound(int m, int slot, bit negative);
    case (source_field(m, slot, 2))
      0:       return negative ? 64'sd32768 : 64'sd32767;
      1:       return negative ? 64'sd65536 : 64'sd65534;
      default: return 64'sd65535;
    endcase
  endfunction

  function automatic int signed_width(longint positive, longint negative);
    int width;
    width = 1;
    while ((64'sd1 <<< (width - 1)) - 64'sd1 < positive || (64'sd1 <<< (width - 1)) < negative) begin
      width++;
    end
    return width;
  endfunction

  // largest positive and negative sub-filter sums over 16-bit inputs
  function automatic longint sum_bound(int m, bit negative);
    longint total;
    longint value;
    total = 0;
    for (int k = 0; k < TAPS; k++) begin
      value = longint'(coefficient(m, k));
      if ((value > 0) != negative) begin
        total += (value < 0 ? -value : value) * 64'sd32767;
      end else begin
        total += (value < 0 ? -value : value) * 64'sd32768;
      end
    end
    return total;
  endfunction

  function automatic int sum_width(int m);
    longint negative;
    negative = sum_bound(m, 1'b1) - 64'sd8192;
    return signed_width(sum_bound(m, 1'b0) + 64'sd8192, negative < 0 ? 64'sd0 : negative);
  endfunction

  function automatic int group_width(int m, int first, int count);
    longint positive;
    longint negative;
    int width;
    int slot;
    int place;
    positive = 0;
    negative = 0;
    for (int index = first; index < first + count; index++) begin
      slot = term_field(m, index, 0);
      place = term_field(m, index, 1);
      if (term_field(m, index, 2) > 0) begin
        positive += source_bound(m, slot, 1'b0) <<< place;
        negative += source_bound(m, slot, 1'b1) <<< place;
      end else begin
        positive += source_bound(m, slot, 1'b1) <<< place;
        negative += source_bound(m, slot, 1'b0) <<< place;
      end
    end
    width = signed_width(positive, negative);
    if (width > sum_width(m)) begin
      width = sum_width(m);
    end
    return width - term_field(m, first, 1);
  endfunction

  // negative terms enter inverted, so each adds a one at its own digit
  function automatic longint group_correction(int m, int first, int count);
    longint total;
    total = 0;
    for (int index = first; index < first + count; index++) begin
      if (term_field(m, index, 2) < 0) begin
        total += 64'sd1 <<< (term_field(m, index, 1) - term_field(m, first, 1));
      end
    end
    return total;
  endfunction

  function automatic longint v_bound(int m, bit negative);
    longint value;
    if (negative) begin
      value = sum_bound(m, 1'b1) - 64'sd8192;
      return value <= 0 ? 64'sd0 : (value + 64'sd16383) >>> 14;
    end
    return (sum_bound(m, 1'b0) + 64'sd8192) >>> 14;
  endfunction

  function automatic int v_width(int m);
    return signed_width(v_bound(m, 1'b0), v_bound(m, 1'b1));
  endfunction

  // a signed mu reaches -2, so each step can double the accumulator
  function automatic int a_width(int m);
    longint positive;
    longint negative;
    longint larger;
    positive = 0;
    negative = 0;
    for (int index = TAPS - 1; index >= m; index--) begin
      if (SIGNED_MU && index < TAPS - 1) begin
        larger = positive > negative ? positive : negative;
        positive = 2 * larger + 1 + v_bound(index, 1'b0);
        negative = 2 * larger + 1 + v_bound(index, 1'b1);
      end else begin
        positive += v_bound(index, 1'b0);
        negative += v_bound(index, 1'b1);
      end
    end
    return signed_width(positive, negative);
  endfunction

  function automatic int row_count(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (row_count(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // lowest bit of the shifted final carry row that can be nonzero
  function automatic int carry_low(int in_width, int width, logic [63:0] constant);
    logic [63:0] mask [ROWS];
    logic [63:0] next [ROWS];
    logic [63:0] majority;
    int count;
    int place;
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      mask[row] = ((64'd1 << (in_width + 1)) - 64'd1) << (2 * row);
    end
    if (SIGNED_MU) begin
      mask[VALUE_ROW] = (((64'd1 << width) - 64'd1) & ~64'hffff) | 64'h5555;
      mask[VALUE_ROW + 1] = 64'h10000;
    end else begin
      mask[BOOTH_ROWS] = ((64'd1 << in_width) - 64'd1) << 16;
      mask[VALUE_ROW] = (((64'd1 << width) - 64'd1) & ~64'hffff) | 64'h5555;
    end
    mask[CONSTANT_ROW] = constant & ((64'd1 << width) - 64'd1);
    count = ROWS;
    while (count > 3) begin
      for (int group = 0; group < count / 3; group++) begin
        next[2 * group] = mask[3 * group] | mask[3 * group + 1] | mask[3 * group + 2];
        next[2 * group + 1] = ((mask[3 * group] & mask[3 * group + 1]) | (mask[3 * group] & mask[3 * group + 2])
                               | (mask[3 * group + 1] & mask[3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[2 * (count / 3) + rest] = mask[3 * (count / 3) + rest];
      end
      count = 2 * (count / 3) + count % 3;
      for (int row = 0; row < count; row++) begin
        mask[row] = next[row];
      end
    end
    majority = (mask[0] & mask[1]) | (mask[0] & mask[2]) | (mask[1] & mask[2]);
    place = 0;
    while (place < 62 && !majority[place]) begin
      place++;
    end
    return place + 1;
  endfunction

  localparam int LEVELS = level_count();

  logic               accept;
  logic               emit;
  logic               push;
  logic signed [15:0] push_data;

  logic signed [15:0] history_q [TAPS];
  logic [MU_WIDTH-1:0] mu_q [LATENCY - 1];
  logic [LATENCY-1:0] valid_q;

  // a sample may enter the history without an output, and an output may be
  // made again from the same history
  assign accept = in_valid && in_ready;
  assign emit = accept && in_emit;

  // input history, clocked only where a sample shifts in
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history_q[k] <= '0;
      end
    end else begin
      history_q[0] <= in_data;
      for (int k = 1; k < TAPS; k++) begin
        history_q[k] <= history_q[k - 1];
      end
    end
  end

  // delay beside its sample, edge k in stage k
  // Each stage is a register of its own rather than an array entry, since the
  // stages have clocks of their own and an array written on several clocks
  // reads as a memory.
  for (genvar stage = 0; stage < LATENCY - 1; stage++) begin : g_mu
    logic [MU_WIDTH-1:0] delay_q;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[0]) begin
        delay_q <= in_mu;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        delay_q <= mu_q[stage - 1];
      end
    end

    assign mu_q[stage] = delay_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], emit};
    end
  end

  // sub-filter sums, edges 1 and 2
  for (genvar m = 0; m < TAPS; m++) begin : g_subfilter
    localparam int TERMS = term_count(m);
    localparam int GROUPS = (TERMS + SUM_GROUP - 1) / SUM_GROUP;
    localparam int SW = sum_width(m);
    localparam int VW = v_width(m);
    localparam int V_DELAY = (m == TAPS - 1) ? 0 : 2 * (TAPS - 2 - m);

    logic signed [16:0]   source [source_count(m)];
    logic signed [SW-1:0] widened [GROUPS];
    logic signed [SW-1:0] total;
    logic signed [VW-1:0] v_q [V_DELAY + 1];

    for (genvar slot = 0; slot < source_count(m); slot++) begin : g_source
      localparam int TAP = source_field(m, slot, 0);
      localparam int PARTNER = source_field(m, slot, 1);
      if (source_field(m, slot, 2) == 1) begin : g_sum
        assign source[slot] = 17'(history_q[TAP]) + 17'(history_q[PARTNER]);
      end else if (source_field(m, slot, 2) == 2) begin : g_difference
        assign source[slot] = 17'(history_q[TAP]) - 17'(history_q[PARTNER]);
      end else begin : g_single
        assign source[slot] = 17'(history_q[TAP]);
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int FIRST = g * SUM_GROUP;
      localparam int COUNT = (TERMS - FIRST < SUM_GROUP) ? TERMS - FIRST : SUM_GROUP;
      localparam int LOW = term_field(m, FIRST, 1);
      localparam int GW = group_width(m, FIRST, COUNT);
      localparam longint CORRECTION = group_correction(m, FIRST, COUNT);

      logic signed [GW-1:0] term [COUNT];
      logic signed [GW-1:0] sum;
      logic signed [GW-1:0] partial_q;

      for (genvar i = 0; i < COUNT; i++) begin : g_term
        localparam int SLOT = term_field(m, FIRST + i, 0);
        localparam int SHIFT = term_field(m, FIRST + i, 1) - LOW;
        if (term_field(m, FIRST + i, 2) < 0) begin : g_minus
          assign term[i] = GW'(~source[SLOT]) <<< SHIFT;
        end else begin : g_plus
          assign term[i] = GW'(source[SLOT]) <<< SHIFT;
        end
      end

      always_comb begin
        sum = GW'(CORRECTION);
        for (int i = 0; i < COUNT; i++) begin
          sum = sum + term[i];
        end
      end

      always_ff @(posedge stage_clk[1]) begin
        partial_q <= sum;
      end

      assign widened[g] = SW'(partial_q) <<< LOW;
    end

    always_comb begin
      total = SW'(ROUND_V);
      for (int g = 0; g < GROUPS; g++) begin
        total = total + widened[g];
      end
    end

    for (genvar stage = 0; stage <= V_DELAY; stage++) begin : g_delay
      logic signed [VW-1:0] delay_q;

      if (stage == 0) begin : g_first
        always_ff @(posedge stage_clk[2]) begin
          delay_q <= VW'(total >>> 14);
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[2 + stage]) begin
          delay_q <= v_q[stage - 1];
        end
      end

      assign v_q[stage] = delay_q;
    end
  end

  // horner steps, carry-save at edge 3+2j, carry-propagate at edge 4+2j
  for (genvar j = 0; j < TAPS - 1; j++) begin : g_step
    localparam int M = TAPS - 2 - j;
    localparam int IW = a_width(M + 1);
    localparam int AW = a_width(M);
    localparam int W = AW + 16;
    localparam longint K_VALUE = SIGNED_MU ? 64'sd32768 - ((64'sd1 <<< IW) * 64'sd87381)
                                           : 64'sd32768 - (64'sd1 <<< (IW + 15)) - ((64'sd1 <<< IW) * 64'sd21845);
    localparam logic [W-1:0] K = W'(K_VALUE);
    localparam int CL = carry_low(IW, W, 64'(K_VALUE));

    logic signed [IW-1:0] a_in;
    logic [MU_WIDTH-1:0]  mu;
    logic        [W-1:0]  sum_d;
    logic        [W-CL-1:0] carry_d;
    logic        [W-1:0]  sum_q;
    logic        [W-CL-1:0] carry_q;
    logic signed [W-1:0]  total;
    logic signed [AW-1:0] a_out;

    if (j == 0) begin : g_first
      assign a_in = g_subfilter[TAPS-1].v_q[0];
    end else begin : g_chain
      assign a_in = g_step[j-1].g_next.accumulate_q;
    end

    assign mu = mu_q[2 + 2 * j];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      logic [W-1:0] row [row_count(level)];

      if (level == 0) begin : g_rows
        logic [15:0] negative_bits;

        // radix-4 digits of mu, sign bits flipped and their extension folded into K
        for (genvar digit = 0; digit < BOOTH_ROWS; digit++) begin : g_booth
          logic        high;
          logic        middle;
          logic        low;
          logic        one;
          logic        two;
          logic [IW:0] magnitude;
          logic [IW:0] bits;
          assign high = mu[2 * digit + 1];
          assign middle = mu[2 * digit];
          if (digit == 0) begin : g_first_digit
            assign low = 1'b0;
          end else begin : g_next_digit
            assign low = mu[2 * digit - 1];
          end
          assign one = middle ^ low;
          assign two = (high & ~middle & ~low) | (~high & middle & low);
          assign magnitude = ({(IW + 1){one}} & {a_in[IW-1], a_in}) | ({(IW + 1){two}} & {a_in, 1'b0});
          assign bits = magnitude ^ {(IW + 1){high}};
          assign row[digit] = W'({~bits[IW], bits[IW-1:0]}) << (2 * digit);
          if (digit < 8) begin : g_negative
            assign negative_bits[2 * digit] = high;
            assign negative_bits[2 * digit + 1] = 1'b0;
          end
        end

        if (SIGNED_MU) begin : g_signed
          assign row[BOOTH_ROWS + 1] = W'(mu[MU_WIDTH-1]) << 16;
        end else begin : g_unsigned
          assign row[BOOTH_ROWS] = W'({~(mu[15] & a_in[IW-1]), {(IW - 1){mu[15]}} & a_in[IW-2:0]}) << 16;
        end
        assign row[VALUE_ROW] = (W'(g_subfilter[M].v_q[2 * j]) << 16) | W'(negative_bits);
        assign row[CONSTANT_ROW] = K;
      end else begin : g_reduce
        localparam int IN = row_count(level - 1);
        for (genvar group = 0; group < IN / 3; group++) begin : g_adder
          logic [W-1:0] a;
          logic [W-1:0] b;
          logic [W-1:0] c;
          assign a = g_level[level-1].row[3 * group];
          assign b = g_level[level-1].row[3 * group + 1];
          assign c = g_level[level-1].row[3 * group + 2];
          assign row[2 * group] = a ^ b ^ c;
          assign row[2 * group + 1] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
        end
        for (genvar rest = 0; rest < IN % 3; rest++) begin : g_pass
          assign row[2 * (IN / 3) + rest] = g_level[level-1].row[3 * (IN / 3) + rest];
        end
      end
    end

    // last level adds three rows into the registered pair
    logic [W-1:0] final_a;
    logic [W-1:0] final_b;
    logic [W-1:0] final_c;
    assign final_a = g_level[LEVELS-1].row[0];
    assign final_b = g_level[LEVELS-1].row[1];
    assign final_c = g_level[LEVELS-1].row[2];
    assign sum_d = final_a ^ final_b ^ final_c;
    assign carry_d = (final_a[W-2:CL-1] & final_b[W-2:CL-1]) | (final_a[W-2:CL-1] & final_c[W-2:CL-1])
                   | (final_b[W-2:CL-1] & final_c[W-2:CL-1]);

    always_ff @(posedge stage_clk[3 + 2 * j]) begin
      sum_q <= sum_d;
      carry_q <= carry_d;
    end

    assign total = signed'(sum_q + (W'(carry_q) << CL));
    assign a_out = AW'(total >>> 16);

    if (j < TAPS - 2) begin : g_next
      logic signed [AW-1:0] accumulate_q;
      always_ff @(posedge stage_clk[4 + 2 * j]) begin
        accumulate_q <= a_out;
      end
    end else begin : g_last
      always_comb begin
        if (a_out > AW'(32767)) begin
          push_data = 16'sh7fff;
        end else if (a_out < -AW'(32768)) begin
          push_data = 16'sh8000;
        end else begin
          push_data = a_out[15:0];
        end
      end
    end
  end

  assign push = valid_q[LATENCY-1];

  // framing marks travel beside the valid bits; a restart clears every mark in
  // flight, so that the oldest sample in flight becomes the first of a symbol
  localparam int ENTRY_WIDTH = FRAMED ? 21 : 16;
  localparam logic [ENTRY_WIDTH-1:0] DATA_MASK = ENTRY_WIDTH'(17'h0ffff);
  localparam int FIRST_BIT = 19;
  localparam int REPEAT_BIT = 20;

  logic                   push_drop;
  logic                   push_keep;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic                   repeat_more;
  logic [ENTRY_WIDTH-1:0] first_mark;

  if (FRAMED) begin : g_marks
    logic [5:0] marks_q [LATENCY];

    always_ff @(posedge clk) begin
      if (restart) begin
        for (int stage = 0; stage < LATENCY; stage++) begin
          marks_q[stage] <= '0;
        end
      end else begin
        marks_q[0] <= {in_drop, in_repeat, in_first, in_tag};
        for (int stage = 1; stage < LATENCY; stage++) begin
          marks_q[stage] <= marks_q[stage - 1];
        end
      end
    end

    assign push_drop = push && marks_q[LATENCY-1][5];
    assign push_entry = ENTRY_WIDTH'({marks_q[LATENCY-1][4:0], push_data});
  end else begin : g_plain
    logic unused_marks;
    assign unused_marks = ^{in_drop, in_repeat, in_first, in_tag, restart};
    assign push_drop = 1'b0;
    assign push_entry = ENTRY_WIDTH'(push_data);
  end

  assign push_keep = push && !push_drop;

  // output buffer, credits counted from acceptance; a dropped sample gives its
  // credit back as it leaves the pipeline, a repeated one as its last copy leaves
  logic [ENTRY_WIDTH-1:0]        storage_q [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0]      write_pointer_q;
  logic [POINTER_WIDTH-1:0]      read_pointer_q;
  logic [COUNT_WIDTH-1:0]        stored_q;
  logic [COUNT_WIDTH-1:0]        occupancy_q;
  logic [COUNT_WIDTH-1:0]        occupancy_next;
  logic                          head_full_q;
  logic                          pop;
  logic                          pop_last;
  logic                          head_load;
  logic                          head_from_store;
  logic                          head_from_push;
  logic                          store_write;
  logic                          in_ready_q;
  logic                          out_valid_q;
  logic [ENTRY_WIDTH-1:0]        head_q;
  logic [ENTRY_WIDTH-1:0]        stored_head;

  assign pop = out_valid_q && out_ready;
  assign pop_last = pop && !repeat_more;
  assign head_load = !head_full_q || pop_last;
  assign head_from_store = head_load && (stored_q != '0);
  assign head_from_push = head_load && (stored_q == '0) && push_keep;
  assign store_write = push_keep && !(head_load && (stored_q == '0));
  assign occupancy_next = occupancy_q + COUNT_WIDTH'(emit) - COUNT_WIDTH'(pop_last) - COUNT_WIDTH'(push_drop);

  if (FRAMED) begin : g_repeat
    logic [REPEAT_WIDTH-1:0] repeat_left_q;
    logic                    first_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        repeat_left_q <= '0;
        first_pending_q <= 1'b0;
      end else if (restart) begin
        repeat_left_q <= '0;
        first_pending_q <= !head_full_q;
      end else begin
        if (head_from_store) begin
          repeat_left_q <= stored_head[REPEAT_BIT] ? repeat_count : '0;
        end else if (head_from_push) begin
          repeat_left_q <= push_entry[REPEAT_BIT] ? repeat_count : '0;
        end else if (pop && repeat_more) begin
          repeat_left_q <= repeat_left_q - 1'b1;
        end
        if (head_from_store || head_from_push) begin
          first_pending_q <= 1'b0;
        end
      end
    end

    assign repeat_more = repeat_left_q != '0;
    assign first_mark = first_pending_q ? ENTRY_WIDTH'(1) << FIRST_BIT : '0;
  end else begin : g_single
    logic unused_repeat;
    assign unused_repeat = ^repeat_count;
    assign repeat_more = 1'b0;
    assign first_mark = '0;
  end

  // read by compare, so no pointer value reads past the last entry
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_pointer_q == POINTER_WIDTH'(entry)) begin
        stored_head = storage_q[entry];
      end
    end
  end

  always_ff @(posedge storage_clk) begin
    if (restart) begin
      for (int entry = 0; entry < STORE_DEPTH; entry++) begin
        storage_q[entry] <= storage_q[entry] & DATA_MASK;
      end
    end else if (store_write) begin
      storage_q[write_pointer_q] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      head_q <= (head_q & DATA_MASK) | (head_full_q ? ENTRY_WIDTH'(1) << FIRST_BIT : '0);
    end else begin
      if (head_from_store) begin
        head_q <= stored_head | first_mark;
      end else if (head_from_push) begin
        head_q <= push_entry | first_mark;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      head_full_q <= 1'b0;
      occupancy_q <= '0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (head_from_store) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      stored_q <= stored_q + COUNT_WIDTH'(store_write) - COUNT_WIDTH'(head_from_store);
      if (head_load) begin
        head_full_q <= head_from_store || head_from_push;
      end
      occupancy_q <= occupancy_next;
      in_ready_q <= !stream_hold && (occupancy_next < COUNT_WIDTH'(CAPACITY));
      out_valid_q <= !(HOLD_OUTPUT && stream_hold) && (head_load ? (head_from_store || head_from_push) : head_full_q);
    end
  end

  // datapath clock enables
  // The valid bits follow emitted samples, so the history takes its own enable
  // for a sample that shifts in without an output. A group without a valid
  // sample keeps its contents, which are read only together with a valid bit.
  assign history_enable = accept && in_shift;
  assign stage_enable[0] = emit;
  assign stage_enable[LATENCY-1:1] = valid_q[LATENCY-2:0];
  assign storage_enable = push || restart;

  // each group clocked where a valid sample enters it
  // The checks run only while the reset is known to be released, since the
  // first edges of a four-state run come before the reset synchronizer has a value.
  always_ff @(posedge clk) begin
    assert (rst_n !== 1'b1 || !(accept && in_shift) || history_enable);
    assert (rst_n !== 1'b1 || !emit || stage_enable[0]);
    for (int stage = 1; stage < LATENCY; stage++) begin
      assert (rst_n !== 1'b1 || !valid_q[stage - 1] || stage_enable[stage]);
    end
    assert (rst_n !== 1'b1 || !(store_write || restart) || storage_enable);
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = head_q[15:0];
  assign occupancy = 4'(occupancy_q);

  if (FRAMED) begin : g_framed_out
    assign out_first = head_q[FIRST_BIT];
    assign out_tag = head_q[18:16];
  end else begin : g_plain_out
    assign out_first = 1'b0;
    assign out_tag = '0;
  end

endmodule
