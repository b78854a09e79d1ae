module tone_path #(
  parameter int BUFFER_DEPTH = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_sync_n,

  input  logic              mode,
  input  logic              restart,
  input  logic              stream_hold,
  input  logic              echo_enable,
  input  logic [10:0]       pilot_tone,

  // received bins
  input  logic              fft_valid,
  input  logic [15:0]       fft_re,
  input  logic [15:0]       fft_im,
  input  logic [10:0]       fft_tone,
  input  logic [2:0]        fft_tag,
  output logic              fft_ready,

  // equalized tones
  output logic              eq_valid,
  output logic [31:0]       eq_data,
  output logic [10:0]       eq_tone,
  input  logic              eq_ready,

  // passes between symbols
  input  logic              queue_ready,
  input  logic [2:0]        head_tag,
  input  logic              pass_active,
  output logic              pass_go,
  output logic              tag_error,
  output logic              symbol_done,

  // transmit reference
  output logic              rx_symbol_start,
  output logic              rx_symbol_end,
  output logic [2:0]        rx_symbol_tag,
  output logic              ref_read_enable,
  output logic [8:0]        ref_address,
  input  logic              ref_bank,
  input  logic              ref_valid,
  input  logic [31:0]       ref_read_data0,
  input  logic [31:0]       ref_read_data1,

  // coefficient banks, port 1
  output logic [3:0]        feq_read_enable,
  output logic [3:0][8:0]   feq_read_address,
  input  logic [3:0][31:0]  feq_read_data,
  output logic              echo_read_enable,
  output logic [8:0]        echo_read_address,
  input  logic [31:0]       echo_read_data,

  // pilot tone before rounding
  output logic              pilot_valid,
  output logic [21:0]       pilot_z_re,
  output logic [21:0]       pilot_z_im
);

  localparam int FIFO_DEPTH = BUFFER_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // acceptance and symbol boundaries
  logic accept;
  logic bin_accept;
  logic first_after_reset_q;
  logic [10:0] previous_tone_q;
  logic [2:0] symbol_tag_q;
  logic new_symbol;
  logic last_tone;
  logic expected_tag;

  assign accept = fft_valid && fft_ready;
  assign new_symbol = first_after_reset_q || (fft_tone <= previous_tone_q);
  assign last_tone = mode ? (fft_tone == 11'd511) : (fft_tone == 11'd2047);
  assign expected_tag = first_after_reset_q || (fft_tag == (new_symbol ? symbol_tag_q + 3'd1 : symbol_tag_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_after_reset_q <= 1'b1;
      previous_tone_q <= '0;
      symbol_tag_q <= '0;
      symbol_done <= 1'b1;
      bin_accept <= 1'b0;
      rx_symbol_start <= 1'b0;
      rx_symbol_end <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      bin_accept <= accept;
      rx_symbol_start <= accept && new_symbol;
      rx_symbol_end <= accept && last_tone;
      tag_error <= accept && !expected_tag;
      if (accept) begin
        first_after_reset_q <= 1'b0;
        previous_tone_q <= fft_tone;
        symbol_tag_q <= fft_tag;
        symbol_done <= last_tone;
      end
      if (restart) begin
        first_after_reset_q <= 1'b1;
        symbol_done <= 1'b1;
      end
    end
  end

  assign rx_symbol_tag = symbol_tag_q;

  // passes run between symbols: after the last tone fft_ready stays low while
  // the queue holds an entry, and the tag of the bin presented then decides
  // whether the head's pass runs first (that tag or a later one within half
  // the tag range) or the bin is taken with the coefficients as they are
  logic pass_go_q;
  logic released_q;
  logic tag_reached;
  logic decide;

  assign tag_reached = !(3'(fft_tag - head_tag) >= 3'd4);
  assign decide = fft_valid && !fft_ready && symbol_done && queue_ready && !pass_active && !pass_go_q &&
                  !released_q && !stream_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_go_q <= 1'b0;
      released_q <= 1'b0;
    end else begin
      pass_go_q <= decide && tag_reached;
      if (accept || restart) begin
        released_q <= 1'b0;
      end else if (decide && !tag_reached) begin
        released_q <= 1'b1;
      end
    end
  end

  assign pass_go = pass_go_q;

  // stage 1: bin at the port
  logic [10:0] bin_tone;
  logic [15:0] bin_re_q;
  logic [15:0] bin_im_q;
  logic echo_on_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      bin_tone <= fft_tone;
      bin_re_q <= fft_re;
      bin_im_q <= fft_im;
      echo_on_q <= echo_enable && (fft_tone < 11'd512);
    end
  end

  // port 1 requests drive macro pins, so they reset at a clock edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      feq_read_enable <= '0;
      feq_read_address <= '0;
      echo_read_enable <= 1'b0;
      echo_read_address <= '0;
      ref_read_enable <= 1'b0;
      ref_address <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        feq_read_enable[bank] <= accept && (fft_tone[10:9] == bank[1:0]);
        if (accept && (fft_tone[10:9] == bank[1:0])) begin
          feq_read_address[bank] <= fft_tone[8:0];
        end
      end
      echo_read_enable <= accept && echo_enable && (fft_tone < 11'd512);
      ref_read_enable <= accept && echo_enable && (fft_tone < 11'd512);
      if (accept && (fft_tone < 11'd512)) begin
        echo_read_address <= fft_tone[8:0];
        ref_address <= fft_tone[8:0];
      end
    end
  end

  // valid bits of stages 2 to 7
  logic [7:2] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[6:2], bin_accept};
    end
  end

  // stages 2 and 3: macro latch and read capture
  // ref_bank and ref_valid change at the edge after rx_symbol_start, so a
  // symbol's first bin already sees its own pairing in stage 2
  logic [10:0] tone2_q;
  logic [15:0] bin_re2_q;
  logic [15:0] bin_im2_q;
  logic echo_on2_q;
  logic [10:0] tone3_q;
  logic [15:0] bin_re3_q;
  logic [15:0] bin_im3_q;
  logic reference0_q;
  logic reference1_q;

  always_ff @(posedge clk) begin
    tone2_q <= bin_tone;
    bin_re2_q <= bin_re_q;
    bin_im2_q <= bin_im_q;
    echo_on2_q <= echo_on_q;
    tone3_q <= tone2_q;
    bin_re3_q <= bin_re2_q;
    bin_im3_q <= bin_im2_q;
    reference0_q <= echo_on2_q && ref_valid && !ref_bank;
    reference1_q <= echo_on2_q && ref_valid && ref_bank;
  end

  // reference tone, zero when the echo is not subtracted
  logic [31:0] reference;

  assign reference = ({32{reference0_q}} & ref_read_data0) | ({32{reference1_q}} & ref_read_data1);

  // echo product: Y*2^15 + 2^14 - H*X
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic [14:0] fraction_unused_re;
  logic [14:0] fraction_unused_im;

  complex_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .C_WIDTH(31),
    .NEGATE(1'b1)
  ) u_echo_product (
    .clk(clk),
    .sum_clk(clk),
    .a_re(reference[31:16]),
    .a_im(reference[15:0]),
    .b_re(echo_read_data[31:16]),
    .b_im(echo_read_data[15:0]),
    .c_re({bin_re3_q, 15'h4000}),
    .c_im({bin_im3_q, 15'h4000}),
    .p_re({difference_re, fraction_unused_re}),
    .p_im({difference_im, fraction_unused_im})
  );

  // fourth and fifth stages carry the FEQ coefficient
  logic [10:0] tone4_q;
  logic [10:0] tone5_q;
  logic [10:0] tone6_q;
  logic [10:0] tone7_q;
  logic [31:0] coefficient4_q;
  logic [31:0] coefficient5_q;

  always_ff @(posedge clk) begin
    tone4_q <= tone3_q;
    coefficient4_q <= feq_read_data[tone3_q[10:9]];
    tone5_q <= tone4_q;
    coefficient5_q <= coefficient4_q;
    tone6_q <= tone5_q;
    tone7_q <= tone6_q;
  end

  // FEQ product Z = W*D, kept from bit 12 up
  logic signed [22:0] product_re;
  logic signed [22:0] product_im;
  logic [11:0] fraction_unused_z_re;
  logic [11:0] fraction_unused_z_im;

  complex_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16),
    .C_WIDTH(1),
    .NEGATE(1'b0)
  ) u_feq_product (
    .clk(clk),
    .sum_clk(clk),
    .a_re(difference_re),
    .a_im(difference_im),
    .b_re(coefficient5_q[31:16]),
    .b_im(coefficient5_q[15:0]),
    .c_re(1'b0),
    .c_im(1'b0),
    .p_re({product_re, fraction_unused_z_re}),
    .p_im({product_im, fraction_unused_z_im})
  );

  // pilot tone for the timing loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= valid_q[6] && (tone6_q == pilot_tone);
    end
  end

  assign pilot_z_re = product_re[22:1];
  assign pilot_z_im = product_im[22:1];

  // round and saturate
  function automatic logic [15:0] round_saturate(logic signed [22:0] value);
    logic signed [22:0] rounded;
    rounded = value >>> 1;
    rounded = rounded + 23'(value[0]);
    if (rounded > 23'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -23'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [42:0] result;

  assign result = {tone7_q, round_saturate(product_re), round_saturate(product_im)};

  // output buffer: the eq_* register and a queue behind it
  logic head_full_q;
  logic [42:0] head_q;
  logic [42:0] queue_q [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [COUNT_WIDTH-1:0] queue_count_q;
  logic [COUNT_WIDTH-1:0] committed_q;
  logic pop;
  logic head_free;
  logic queue_empty;
  logic queue_take;
  logic queue_put;
  logic head_full_next;
  logic [COUNT_WIDTH-1:0] committed_next;
  logic symbol_done_next;
  logic [42:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (read_pointer_q == POINTER_WIDTH'(entry)) begin
        queue_head = queue_q[entry];
      end
    end
  end

  assign pop = eq_valid && eq_ready;
  assign head_free = !head_full_q || pop;
  assign queue_empty = queue_count_q == '0;
  assign queue_take = head_free && !queue_empty;
  assign queue_put = valid_q[7] && !(head_free && queue_empty);
  assign head_full_next = head_free ? (!queue_empty || valid_q[7]) : 1'b1;

  // committed counts buffered tones and tones in flight
  assign committed_next = committed_q + COUNT_WIDTH'(accept) - COUNT_WIDTH'(pop);
  assign symbol_done_next = accept ? last_tone : symbol_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full_q <= 1'b0;
      eq_valid <= 1'b0;
      fft_ready <= 1'b0;
      committed_q <= '0;
      queue_count_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      head_q <= '0;
    end else begin
      head_full_q <= head_full_next;
      eq_valid <= head_full_next && !stream_hold;
      committed_q <= committed_next;
      fft_ready <= !stream_hold
                && (committed_next < COUNT_WIDTH'(BUFFER_DEPTH))
                && !(symbol_done_next && (pass_active || pass_go_q || (queue_ready && !released_q)));
      queue_count_q <= queue_count_q + COUNT_WIDTH'(queue_put) - COUNT_WIDTH'(queue_take);
      if (queue_take) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      if (queue_put) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (queue_take) begin
        head_q <= queue_head;
      end else if (head_free && valid_q[7]) begin
        head_q <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_put) begin
      queue_q[write_pointer_q] <= result;
    end
  end

  assign eq_tone = head_q[42:32];
  assign eq_data = head_q[31:0];

endmodule
