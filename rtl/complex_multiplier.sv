module complex_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int C_WIDTH = 32,
  parameter bit NEGATE = 1'b0,
  localparam int P_WIDTH = (C_WIDTH > A_WIDTH + B_WIDTH ? C_WIDTH : A_WIDTH + B_WIDTH) + 1
) (
  input  logic                      clk,
  input  logic                      sum_clk,
  input  logic signed [A_WIDTH-1:0] a_re,
  input  logic signed [A_WIDTH-1:0] a_im,
  input  logic signed [B_WIDTH-1:0] b_re,
  input  logic signed [B_WIDTH-1:0] b_im,
  input  logic signed [C_WIDTH-1:0] c_re,
  input  logic signed [C_WIDTH-1:0] c_im,
  output logic signed [P_WIDTH-1:0] p_re,
  output logic signed [P_WIDTH-1:0] p_im
);

  // booth digits of b, two products per output
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;

  // each row is stored with its sign bit inverted, so the sign extension of
  // all rows collapses into one constant row
  function automatic logic [P_WIDTH-1:0] extension_constant();
    logic [P_WIDTH-1:0] sum;
    sum = '0;
    for (int j = 0; j < DIGITS; j++) begin
      sum = sum - (P_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
      sum = sum - (P_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
    end
    return sum;
  endfunction

  localparam logic [P_WIDTH-1:0] EXTENSION = extension_constant();
  localparam int LAST_NEG = 2 * (DIGITS - 1);
  localparam bit MERGE_LAST = (EXTENSION[LAST_NEG] == 1'b0) && (EXTENSION[LAST_NEG+1] == 1'b0);
  localparam int ROWS = 2 * DIGITS + (MERGE_LAST ? 1 : 2);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  function automatic logic [P_WIDTH-1:0] place_row(logic [ROW_WIDTH-1:0] term, logic neg_below, int j);
    logic [P_WIDTH-1:0] row;
    row = '0;
    for (int i = 0; i < ROW_WIDTH - 1; i++) begin
      row[2*j+i] = term[i];
    end
    row[2*j+ROW_WIDTH-1] = ~term[ROW_WIDTH-1];
    if (j > 0) begin
      row[2*j-2] = neg_below;
    end
    return row;
  endfunction

  function automatic logic [P_WIDTH-1:0] place_last(logic [1:0] last_neg);
    logic [P_WIDTH-1:0] row;
    row = '0;
    row[LAST_NEG] = last_neg[0] ^ last_neg[1];
    row[LAST_NEG+1] = last_neg[0] & last_neg[1];
    return row;
  endfunction

  logic [P_WIDTH-1:0] sum_re;
  logic [P_WIDTH-1:0] carry_re;
  logic [P_WIDTH-1:0] sum_im;
  logic [P_WIDTH-1:0] carry_im;

  // per output: first product x1*y1, second x2*y2 (flip negates its digits)
  for (genvar part = 0; part < 2; part++) begin : output_tree
    logic [A_WIDTH-1:0] first_a;
    logic [A_WIDTH-1:0] second_a;
    logic [B_WIDTH-1:0] first_b;
    logic [B_WIDTH-1:0] second_b;
    logic first_flip;
    logic second_flip;

    if (part == 0) begin : real_part
      assign first_a = a_re;
      assign first_b = b_re;
      assign first_flip = NEGATE;
      assign second_a = a_im;
      assign second_b = b_im;
      assign second_flip = !NEGATE;
    end else begin : imaginary_part
      assign first_a = a_re;
      assign first_b = b_im;
      assign first_flip = NEGATE;
      assign second_a = a_im;
      assign second_b = b_re;
      assign second_flip = NEGATE;
    end

    logic [P_WIDTH-1:0] partial [ROWS];
    logic [1:0] last_neg;

    // partial product rows, interleaved by weight
    for (genvar product = 0; product < 2; product++) begin : booth
      logic [A_WIDTH-1:0] multiplicand;
      logic [B_WIDTH-1:0] multiplier;
      logic flip;
      logic [2*DIGITS:0] recoded;
      logic [DIGITS-1:0] neg;

      assign multiplicand = product == 0 ? first_a : second_a;
      assign multiplier = product == 0 ? first_b : second_b;
      assign flip = product == 0 ? first_flip : second_flip;
      assign recoded = {{(2 * DIGITS - B_WIDTH){multiplier[B_WIDTH-1]}}, multiplier, 1'b0};
      assign last_neg[product] = neg[DIGITS-1];

      for (genvar j = 0; j < DIGITS; j++) begin : digit
        logic one;
        logic two;
        logic [ROW_WIDTH-1:0] magnitude;
        logic [ROW_WIDTH-1:0] term;

        assign one = recoded[2*j+1] ^ recoded[2*j];
        assign two = (recoded[2*j+2] & ~recoded[2*j+1] & ~recoded[2*j])
                   | (~recoded[2*j+2] & recoded[2*j+1] & recoded[2*j]);
        assign neg[j] = recoded[2*j+2] ^ flip;
        assign magnitude = ({ROW_WIDTH{one}} & {multiplicand[A_WIDTH-1], multiplicand})
                         | ({ROW_WIDTH{two}} & {multiplicand, 1'b0});
        assign term = magnitude ^ {ROW_WIDTH{neg[j]}};

        // row j also carries the +1 of row j-1 two columns below its own bits
        assign partial[2*j+product] = place_row(term, j > 0 ? neg[j-1] : 1'b0, j);
      end
    end

    // sign extension constant and the +1 of both last rows
    if (MERGE_LAST) begin : merged_constant
      assign partial[2*DIGITS] = EXTENSION | place_last(last_neg);
    end else begin : separate_constant
      assign partial[2*DIGITS] = EXTENSION;
      assign partial[2*DIGITS+1] = place_last(last_neg);
    end

    // wallace reduction, three rows to two per full-adder level
    for (genvar l = 0; l < LEVELS; l++) begin : level
      localparam int COUNT = rows_after(l);
      localparam int GROUPS = COUNT / 3;
      localparam int NEXT = rows_after(l + 1);

      logic [P_WIDTH-1:0] current [ROWS];
      logic [P_WIDTH-1:0] reduced [ROWS];

      if (l == 0) begin : first
        assign current = partial;
      end else begin : later
        assign current = level[l-1].reduced;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;
        logic [P_WIDTH-2:0] majority;

        assign x = current[3*g];
        assign y = current[3*g+1];
        assign z = current[3*g+2];
        assign majority = (x[P_WIDTH-2:0] & y[P_WIDTH-2:0])
                        | (x[P_WIDTH-2:0] & z[P_WIDTH-2:0])
                        | (y[P_WIDTH-2:0] & z[P_WIDTH-2:0]);
        assign reduced[2*g] = x ^ y ^ z;
        assign reduced[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
        assign reduced[r-GROUPS] = current[r];
      end

      for (genvar r = NEXT; r < ROWS; r++) begin : unused
        assign reduced[r] = '0;
      end
    end

    if (part == 0) begin : real_rows
      assign sum_re = level[LEVELS-1].reduced[0];
      assign carry_re = level[LEVELS-1].reduced[1];
    end else begin : imaginary_rows
      assign sum_im = level[LEVELS-1].reduced[0];
      assign carry_im = level[LEVELS-1].reduced[1];
    end
  end

  // stage 1: carry-save
  logic [P_WIDTH-1:0] sum_re_q;
  logic [P_WIDTH-1:0] carry_re_q;
  logic [P_WIDTH-1:0] sum_im_q;
  logic [P_WIDTH-1:0] carry_im_q;
  logic signed [C_WIDTH-1:0] c_re_q;
  logic signed [C_WIDTH-1:0] c_im_q;

  always_ff @(posedge clk) begin
    sum_re_q <= sum_re;
    carry_re_q <= carry_re;
    sum_im_q <= sum_im;
    carry_im_q <= carry_im;
    c_re_q <= c_re;
    c_im_q <= c_im;
  end

  // stage 2: carry-propagate with c
  always_ff @(posedge sum_clk) begin
    p_re <= sum_re_q + carry_re_q + P_WIDTH'(c_re_q);
    p_im <= sum_im_q + carry_im_q + P_WIDTH'(c_im_q);
  end

endmodule
