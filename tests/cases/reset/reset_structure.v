module reset_sync(clk, rst_in_n, test_mode, rst_n, rst_sync_n);
  input clk;
  input rst_in_n;
  input test_mode;
  output rst_n;
  output rst_sync_n;
  wire stage1_q;
  wire stage2_q;
  wire sync_q;
  wire both;
  sky130_fd_sc_hd__dfrtp_1 stage1_q$_DFF_PN0_ (
    .CLK(clk),
    .D(1'b1),
    .Q(stage1_q),
    .RESET_B(rst_in_n)
  );
  sky130_fd_sc_hd__dfrtp_1 stage2_q$_DFF_PN0_ (
    .CLK(clk),
    .D(stage1_q),
    .Q(stage2_q),
    .RESET_B(rst_in_n)
  );
  sky130_fd_sc_hd__dfxtp_1 sync_q$_DFF_P_ (
    .CLK(clk),
    .D(stage2_q),
    .Q(sync_q)
  );
  sky130_fd_sc_hd__and2_1 both_cell (
    .A(stage2_q),
    .B(sync_q),
    .X(both)
  );
  sky130_fd_sc_hd__mux2_1 rst_n_cell (
    .A0(both),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_n)
  );
  sky130_fd_sc_hd__mux2_1 rst_sync_n_cell (
    .A0(sync_q),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_sync_n)
  );
endmodule

// one violation: far_valid_q, cleared by afe_rst_n between core edges, feeds
// count_q, which only core_rst_n clears
module reset_structure_bad(clk_v, afe_clk, aclk, core_rst_n, afe_rst_n, aresetn, test_mode, scan_en, data_in,
    count, held, sample, gated_clk);
  input clk_v;
  input afe_clk;
  input aclk;
  input core_rst_n;
  input afe_rst_n;
  input aresetn;
  input test_mode;
  input scan_en;
  input data_in;
  output count;
  output held;
  output sample;
  output gated_clk;
  wire core_rst_n_int;
  wire core_rst_sync_n;
  wire far_rst_n;
  wire far_rst_sync_n;
  wire far_valid;
  wire count_next;
  wire held_next;
  wire enable;
  reset_sync u_core_reset (
    .clk(clk_v),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_int),
    .rst_sync_n(core_rst_sync_n)
  );
  reset_sync u_far_reset (
    .clk(clk_v),
    .rst_in_n(afe_rst_n),
    .test_mode(test_mode),
    .rst_n(far_rst_n),
    .rst_sync_n(far_rst_sync_n)
  );
  sky130_fd_sc_hd__dfrtp_1 far_valid_q$_DFF_PN0_ (
    .CLK(clk_v),
    .D(data_in),
    .Q(far_valid),
    .RESET_B(far_rst_n)
  );
  sky130_fd_sc_hd__xor2_1 count_cell (
    .A(count),
    .B(far_valid),
    .X(count_next)
  );
  sky130_fd_sc_hd__dfrtp_1 count_q$_DFF_PN0_ (
    .CLK(clk_v),
    .D(count_next),
    .Q(count),
    .RESET_B(core_rst_n_int)
  );
  sky130_fd_sc_hd__and2_1 held_cell (
    .A(far_valid),
    .B(far_rst_sync_n),
    .X(held_next)
  );
  sky130_fd_sc_hd__dfxtp_1 held_q$_DFF_P_ (
    .CLK(clk_v),
    .D(held_next),
    .Q(held)
  );
  sky130_fd_sc_hd__dfxtp_1 sample_q$_DFF_P_ (
    .CLK(afe_clk),
    .D(far_valid),
    .Q(sample)
  );
  sky130_fd_sc_hd__dfrtp_1 enable_q$_DFF_PN0_ (
    .CLK(clk_v),
    .D(data_in),
    .Q(enable),
    .RESET_B(core_rst_n_int)
  );
  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK(clk_v),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );
endmodule

// the same with count_q cleared by both resets
module reset_structure_good(clk_v, afe_clk, aclk, core_rst_n, afe_rst_n, aresetn, test_mode, scan_en, data_in,
    count, held, sample, gated_clk);
  input clk_v;
  input afe_clk;
  input aclk;
  input core_rst_n;
  input afe_rst_n;
  input aresetn;
  input test_mode;
  input scan_en;
  input data_in;
  output count;
  output held;
  output sample;
  output gated_clk;
  wire core_rst_n_int;
  wire core_rst_sync_n;
  wire far_rst_n;
  wire far_rst_sync_n;
  wire far_valid;
  wire count_next;
  wire count_rst_n;
  wire held_next;
  wire enable;
  reset_sync u_core_reset (
    .clk(clk_v),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n_int),
    .rst_sync_n(core_rst_sync_n)
  );
  reset_sync u_far_reset (
    .clk(clk_v),
    .rst_in_n(afe_rst_n),
    .test_mode(test_mode),
    .rst_n(far_rst_n),
    .rst_sync_n(far_rst_sync_n)
  );
  sky130_fd_sc_hd__dfrtp_1 far_valid_q$_DFF_PN0_ (
    .CLK(clk_v),
    .D(data_in),
    .Q(far_valid),
    .RESET_B(far_rst_n)
  );
  sky130_fd_sc_hd__xor2_1 count_cell (
    .A(count),
    .B(far_valid),
    .X(count_next)
  );
  sky130_fd_sc_hd__and2_1 count_rst_cell (
    .A(core_rst_n_int),
    .B(far_rst_n),
    .X(count_rst_n)
  );
  sky130_fd_sc_hd__dfrtp_1 count_q$_DFF_PN0_ (
    .CLK(clk_v),
    .D(count_next),
    .Q(count),
    .RESET_B(count_rst_n)
  );
  sky130_fd_sc_hd__and2_1 held_cell (
    .A(far_valid),
    .B(far_rst_sync_n),
    .X(held_next)
  );
  sky130_fd_sc_hd__dfxtp_1 held_q$_DFF_P_ (
    .CLK(clk_v),
    .D(held_next),
    .Q(held)
  );
  sky130_fd_sc_hd__dfxtp_1 sample_q$_DFF_P_ (
    .CLK(afe_clk),
    .D(far_valid),
    .Q(sample)
  );
  sky130_fd_sc_hd__dfrtp_1 enable_q$_DFF_PN0_ (
    .CLK(clk_v),
    .D(data_in),
    .Q(enable),
    .RESET_B(core_rst_n_int)
  );
  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK(clk_v),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );
endmodule
