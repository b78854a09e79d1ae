// cells of the top for the runs that read the top or its clock gates

// the clock gate's latch is open while the clock is low, so the gated clock
// takes the enable that stood at the end of the low phase (rtl/clk_gate.sv)
//| sky130_fd_sc_hd__sdlclkp_2 u_icg (
//|   .CLK  (clk),
//|   .GATE (enable),
//|   .SCE  (test_enable),
//|   .GCLK (gclk)
//| );
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_q;

endmodule

module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__a22o_2 (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic X
);

  assign X = (A1 && A2) || (B1 && B2);

endmodule

module sky130_fd_sc_hd__clkbuf_2 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule

// the macros are out of the transmit group's cone and are cut
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
endmodule
