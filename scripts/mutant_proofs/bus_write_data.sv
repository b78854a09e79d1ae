// survivor 31: the bank of FEQ tones 1536 to 2047 taking the pass's write data for every port 0
// write, against the source. The register file, the rotation engine and the core reset
// synchronizer drive both copies of the bank, and the source copy answers them, so the copies see
// the same inputs as long as their outputs agree. Every other input is free at every step, the
// register file and the rotation engine are clocked where their own activity or scan_en enables
// them, their gated groups where their own enables or scan_en do, and the bank at any edge. A mode
// change (restart) may stop a running pass. With FUNCTIONAL scan_en is held low
module miter_bus_write_data #(
  parameter bit FUNCTIONAL = 1'b0
) (
  input logic              clk,
  input logic              core_rst_n,
  input logic              test_mode,
  input logic              scan_en,
  input logic              bank_enable,
  input logic              bus_request,
  input logic              bus_write,
  input logic [13:0]       bus_address,
  input logic [31:0]       bus_write_data,
  input logic [3:0]        bus_write_strobe,
  input logic [6:0]        other_read_valid,
  input logic [6:0][31:0]  other_read_data,
  input logic [1:0]        reference_request,
  input logic              restart,
  input logic              mode,
  input logic              entry_valid,
  input logic [2:0]        entry_tag,
  input logic [11:0]       entry_multiple,
  input logic              pass_go,
  input logic [4:0][31:0]  read1_data,
  input logic              read1_enable,
  input logic [8:0]        read1_address,
  input logic [31:0]       sram_dout0,
  input logic [31:0]       sram_dout1,
  input logic signed [2:0] slip_count_delta,
  input logic              busy,
  input logic [9:0]        displacement,
  input logic [31:0]       status_word,
  input logic [7:0]        events
);

  // core reset and clocks
  logic rst_n;
  logic rst_sync_n;
  logic regs_enable_q;
  logic rotation_enable_q;
  logic bank_enable_q;
  logic regs_clk;
  logic rotation_clk;
  logic bank_clk;
  logic regs_active;
  logic rotation_active;
  logic [16:0] stage_enable;
  logic [16:0] stage_enable_q;
  logic [16:0] stage_clk;
  logic configuration_enable;
  logic configuration_enable_q;
  logic configuration_clk;
  logic slip_count_enable;
  logic slip_count_enable_q;
  logic slip_count_clk;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_latch begin
    if (!clk) begin
      regs_enable_q = regs_active || scan_en;
      rotation_enable_q = rotation_active || scan_en;
      bank_enable_q = bank_enable || scan_en;
      stage_enable_q = stage_enable | {17{scan_en}};
      configuration_enable_q = configuration_enable || scan_en;
      slip_count_enable_q = slip_count_enable || scan_en;
    end
  end

  assign regs_clk = clk && regs_enable_q;
  assign rotation_clk = clk && rotation_enable_q;
  assign bank_clk = clk && bank_enable_q;
  assign stage_clk = {17{clk}} & stage_enable_q;
  assign configuration_clk = clk && configuration_enable_q;
  assign slip_count_clk = clk && slip_count_enable_q;

  // register file and rotation engine
  logic [6:0]       coef_request;
  logic             coef_write;
  logic [8:0]       coef_address;
  logic [31:0]      coef_write_data;
  logic [6:0]       coef_grant;
  logic [6:0]       coef_read_valid;
  logic [6:0][31:0] coef_read_data;
  logic             bus_access_busy;
  logic             pass_active;
  logic             turn_request;
  logic             turn_inverse;
  logic             turn_echo;
  logic [10:0]      turn_tone;
  logic [31:0]      turn_data;
  logic             turn_valid;
  logic [31:0]      turn_result;
  logic [2:0]       queued;
  logic [11:0]      rotation_count;
  logic             queue_ready;
  logic [4:0]       write_request;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic [4:0]       read1_select;
  logic [8:0]       read1_select_address;

  register_file u_register_file (
    .clk (regs_clk), .rst_n, .rst_sync_n, .bus_request, .bus_write, .bus_address, .bus_write_data,
    .bus_write_strobe, .bus_ack (), .bus_response (), .bus_read_data (), .bus_ready (), .coef_request,
    .coef_write, .coef_address, .coef_write_data, .coef_grant, .coef_read_valid, .coef_read_data,
    .bus_access_busy, .pass_active, .fifo_min_latency (), .loop_enable (), .echo_enable (), .pilot_tone (),
    .ref_i_negative (), .ref_q_negative (), .kp (), .ki (), .nco_nominal (), .phase_write (),
    .phase_write_data (), .reference_offset (), .turn_request, .turn_inverse, .turn_echo, .turn_tone,
    .turn_data, .turn_valid, .turn_result, .extension_vdsl (), .extension_adsl (), .bound_vdsl (),
    .bound_adsl (), .step_margin (), .frame_shift (), .frame_shift_value (), .step_plus (), .step_minus (),
    .slip_count_delta, .busy, .queued, .displacement, .rotation_count, .mode, .rx_started (status_word[0]),
    .tx_started (status_word[1]), .nco_increment (status_word), .nco_phase (status_word),
    .loop_integral (status_word), .rx_overflow (events[0]), .rx_underflow (events[1]),
    .tx_overflow (events[2]), .tx_underflow (events[3]), .ref_late (events[4]),
    .ref_overwritten (events[5]), .slip_overflow (events[6]), .tag_error (events[7]), .irq_request (),
    .configuration_clk, .configuration_enable, .slip_count_clk, .slip_count_enable, .active (regs_active)
  );

  rotation_engine u_rotation_engine (
    .clk (rotation_clk), .rst_n, .rst_sync_n, .restart, .mode, .entry_valid, .entry_tag, .entry_multiple,
    .queue_ready, .head_tag (), .queued, .slip_overflow (), .rotation_count, .pass_go, .bus_access_busy,
    .pass_active, .turn_request, .turn_inverse, .turn_echo, .turn_tone, .turn_data, .turn_valid,
    .turn_result, .write_request, .write_address, .write_data, .read1_select,
    .read1_address (read1_select_address), .read1_data, .stage_clk, .stage_enable, .active (rotation_active)
  );

  // the other banks answer as coef_bank does, from free read data
  for (genvar b = 0; b < 7; b++) begin : g_grant
    if (b == 3) begin : g_this
    end else if (b < 5) begin : g_turned
      assign coef_grant[b] = coef_request[b] && !write_request[b];
      assign coef_read_valid[b] = other_read_valid[b];
      assign coef_read_data[b] = other_read_data[b];
    end else begin : g_reference
      assign coef_grant[b] = coef_request[b] && !reference_request[b - 5];
      assign coef_read_valid[b] = other_read_valid[b];
      assign coef_read_data[b] = other_read_data[b];
    end
  end

  // the bank, as the source and as the mutant
  logic [31:0] read1_data_out [2];
  logic        grant [2];
  logic [31:0] read0_data [2];
  logic        read0_valid_primary [2];
  logic        read0_valid_secondary [2];
  logic        sram_csb0 [2];
  logic        sram_web0 [2];
  logic [3:0]  sram_wmask0 [2];
  logic [8:0]  sram_addr0 [2];
  logic [31:0] sram_din0 [2];
  logic        sram_csb1 [2];
  logic [8:0]  sram_addr1 [2];

  coef_bank source (
    .clk (bank_clk), .rst_n, .rst_sync_n, .read1_enable, .read1_address, .read1_data (read1_data_out[0]),
    .primary_request (write_request[3]), .primary_write (1'b1), .primary_address (write_address),
    .primary_write_data (write_data), .secondary_request (coef_request[3]), .secondary_write (coef_write),
    .secondary_address (coef_address), .secondary_write_data (coef_write_data), .secondary_grant (grant[0]),
    .read0_data (read0_data[0]), .read0_valid_primary (read0_valid_primary[0]),
    .read0_valid_secondary (read0_valid_secondary[0]), .sram_csb0 (sram_csb0[0]), .sram_web0 (sram_web0[0]),
    .sram_wmask0 (sram_wmask0[0]), .sram_addr0 (sram_addr0[0]), .sram_din0 (sram_din0[0]), .sram_dout0,
    .sram_csb1 (sram_csb1[0]), .sram_addr1 (sram_addr1[0]), .sram_dout1
  );

  coef_bank_mutant mutant (
    .clk (bank_clk), .rst_n, .rst_sync_n, .read1_enable, .read1_address, .read1_data (read1_data_out[1]),
    .primary_request (write_request[3]), .primary_write (1'b1), .primary_address (write_address),
    .primary_write_data (write_data), .secondary_request (coef_request[3]), .secondary_write (coef_write),
    .secondary_address (coef_address), .secondary_write_data (coef_write_data), .secondary_grant (grant[1]),
    .read0_data (read0_data[1]), .read0_valid_primary (read0_valid_primary[1]),
    .read0_valid_secondary (read0_valid_secondary[1]), .sram_csb0 (sram_csb0[1]), .sram_web0 (sram_web0[1]),
    .sram_wmask0 (sram_wmask0[1]), .sram_addr0 (sram_addr0[1]), .sram_din0 (sram_din0[1]), .sram_dout0,
    .sram_csb1 (sram_csb1[1]), .sram_addr1 (sram_addr1[1]), .sram_dout1
  );

  assign coef_grant[3] = grant[0];
  assign coef_read_valid[3] = read0_valid_secondary[0];
  assign coef_read_data[3] = read0_data[0];

  always_comb begin
    if (FUNCTIONAL) begin
      assume (!scan_en);
    end
  end

  always_comb begin
    assert (read1_data_out[0] == read1_data_out[1]);
    assert (grant[0] == grant[1]);
    assert (read0_data[0] == read0_data[1]);
    assert (read0_valid_primary[0] == read0_valid_primary[1]);
    assert (read0_valid_secondary[0] == read0_valid_secondary[1]);
    assert (sram_csb0[0] == sram_csb0[1]);
    assert (sram_web0[0] == sram_web0[1]);
    assert (sram_wmask0[0] == sram_wmask0[1]);
    assert (sram_addr0[0] == sram_addr0[1]);
    assert (sram_din0[0] == sram_din0[1]);
    assert (sram_csb1[0] == sram_csb1[1]);
    assert (sram_addr1[0] == sram_addr1[1]);
  end

endmodule
