module twiddle_cordic #(
  // out_valid follows in_valid by 18 / STAGE_ITERATIONS + 1 cycles, one stage
  // group a cycle, each on its own clock
  parameter int STAGE_ITERATIONS = 2,
  localparam int GROUPS = 18 / STAGE_ITERATIONS + 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [GROUPS-1:0]  stage_clk,
  output logic [GROUPS-1:0]  stage_enable,
  input  logic               flush,
  input  logic               in_valid,
  input  logic [11:0]        angle,
  output logic               out_valid,
  output logic signed [19:0] cos_q118,
  output logic signed [19:0] sin_q118
);

  localparam int ITERATIONS = 20;
  localparam int XY_WIDTH = 24;
  localparam int Z_WIDTH = 25;

  function automatic logic signed [Z_WIDTH-1:0] arctangent(input int i);
    case (i)
      0: arctangent = 25'sd8388608;
      1: arctangent = 25'sd4952084;
      2: arctangent = 25'sd2616545;
      3: arctangent = 25'sd1328199;
      4: arctangent = 25'sd666677;
      5: arctangent = 25'sd333664;
      6: arctangent = 25'sd166872;
      7: arctangent = 25'sd83441;
      8: arctangent = 25'sd41721;
      9: arctangent = 25'sd20861;
      10: arctangent = 25'sd10430;
      11: arctangent = 25'sd5215;
      12: arctangent = 25'sd2608;
      13: arctangent = 25'sd1304;
      14: arctangent = 25'sd652;
      15: arctangent = 25'sd326;
      16: arctangent = 25'sd163;
      17: arctangent = 25'sd81;
      18: arctangent = 25'sd41;
      default: arctangent = 25'sd20;
    endcase
  endfunction

  // over all 1024 residues x and y fit 24 bits and z after iteration i fits 25 - i bits,
  // so these narrower words give the 28-bit results exactly
  function automatic int z_bits(input int i);
    z_bits = Z_WIDTH - i;
  endfunction

  function automatic bit registered_after(input int i);
    registered_after = (i > 0) && (i % STAGE_ITERATIONS == 0);
  endfunction

  for (genvar i = 0; i < ITERATIONS - 1; i++) begin : iteration
    localparam int ZB = z_bits(i);

    logic signed [XY_WIDTH-1:0] x_in;
    logic signed [XY_WIDTH-1:0] y_in;
    logic signed [Z_WIDTH-1:0]  z_in;
    logic [1:0]                 quadrant_in;
    logic                       valid_in;
    logic signed [XY_WIDTH-1:0] x_next;
    logic signed [XY_WIDTH-1:0] y_next;
    logic signed [ZB-1:0]       z_next;
    logic signed [XY_WIDTH-1:0] x_out;
    logic signed [XY_WIDTH-1:0] y_out;
    logic signed [ZB-1:0]       z_out;
    logic [1:0]                 quadrant_out;
    logic                       valid_out;

    if (i == 0) begin : first
      assign x_in = 24'sd2547003;
      assign y_in = '0;
      assign z_in = {1'b0, angle[9:0], 14'd0};
      assign quadrant_in = angle[11:10];
      assign valid_in = in_valid;
    end else begin : later
      assign x_in = iteration[i-1].x_out;
      assign y_in = iteration[i-1].y_out;
      assign z_in = Z_WIDTH'(iteration[i-1].z_out);
      assign quadrant_in = iteration[i-1].quadrant_out;
      assign valid_in = iteration[i-1].valid_out;
    end

    always_comb begin
      if (!z_in[Z_WIDTH-1]) begin
        x_next = x_in - (y_in >>> i);
        y_next = y_in + (x_in >>> i);
        z_next = ZB'(z_in - arctangent(i));
      end else begin
        x_next = x_in + (y_in >>> i);
        y_next = y_in - (x_in >>> i);
        z_next = ZB'(z_in + arctangent(i));
      end
    end

    if (registered_after(i)) begin : stage
      localparam int GROUP = i / STAGE_ITERATIONS - 1;

      logic signed [XY_WIDTH-1:0] x_q;
      logic signed [XY_WIDTH-1:0] y_q;
      logic signed [ZB-1:0]       z_q;
      logic [1:0]                 quadrant_q;
      logic                       valid_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else if (flush) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= valid_in;
        end
      end

      // the stage's gate opens only for the edge that takes a valid angle
      assign stage_enable[GROUP] = valid_in;

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!valid_in || stage_enable[GROUP])
            else $error("twiddle stage %0d closed as a valid angle enters", GROUP);
        end
      end
`endif

      always_ff @(posedge stage_clk[GROUP]) begin
        x_q <= x_next;
        y_q <= y_next;
        z_q <= z_next;
        quadrant_q <= quadrant_in;
      end

      assign x_out = x_q;
      assign y_out = y_q;
      assign z_out = z_q;
      assign quadrant_out = quadrant_q;
      assign valid_out = valid_q;
    end else begin : direct
      assign x_out = x_next;
      assign y_out = y_next;
      assign z_out = z_next;
      assign quadrant_out = quadrant_in;
      assign valid_out = valid_in;
    end
  end

  // last iteration, quadrant and rounding
  // a negated result is rounded as (~v + 8) >>> 4, which equals -((v + 8) >>> 4)
  localparam int LAST = ITERATIONS - 1;

  logic signed [XY_WIDTH-1:0] x_last;
  logic signed [XY_WIDTH-1:0] y_last;
  logic                       valid_last;
  logic [1:0]                 quadrant;
  logic signed [XY_WIDTH-1:0] cos_source;
  logic signed [XY_WIDTH-1:0] sin_source;
  logic                       valid_q;
  logic signed [19:0]         cos_q;
  logic signed [19:0]         sin_q;

  assign quadrant = iteration[LAST-1].quadrant_out;
  assign valid_last = iteration[LAST-1].valid_out;

  always_comb begin
    if (!iteration[LAST-1].z_out[z_bits(LAST-1)-1]) begin
      x_last = iteration[LAST-1].x_out - (iteration[LAST-1].y_out >>> LAST);
      y_last = iteration[LAST-1].y_out + (iteration[LAST-1].x_out >>> LAST);
    end else begin
      x_last = iteration[LAST-1].x_out + (iteration[LAST-1].y_out >>> LAST);
      y_last = iteration[LAST-1].y_out - (iteration[LAST-1].x_out >>> LAST);
    end
    cos_source = quadrant[0] ? y_last : x_last;
    sin_source = quadrant[0] ? x_last : y_last;
    if (quadrant[1] ^ quadrant[0]) begin
      cos_source = ~cos_source;
    end
    if (quadrant[1]) begin
      sin_source = ~sin_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (flush) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_last;
    end
  end

  assign stage_enable[GROUPS-1] = valid_last;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!valid_last || stage_enable[GROUPS-1])
        else $error("twiddle output closed as a valid angle arrives");
    end
  end
`endif

  always_ff @(posedge stage_clk[GROUPS-1]) begin
    cos_q <= 20'((cos_source + 24'sd8) >>> 4);
    sin_q <= 20'((sin_source + 24'sd8) >>> 4);
  end

  assign out_valid = valid_q;
  assign cos_q118 = cos_q;
  assign sin_q118 = sin_q;

endmodule
