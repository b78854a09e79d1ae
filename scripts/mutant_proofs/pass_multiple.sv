// survivor 108: the mutant takes the head's multiple in IDLE, the source in WAIT. The register
// is the only one whose next value differs, and it is read only in RUN (the issue multiple) and
// DRAIN (the rotation count), so the engine carries the mutant's register beside its own and
// asserts that the two agree in those states; every input is free
module miter_pass_multiple (
  input logic              clk,
  input logic              rst_n,
  input logic              rst_sync_n,
  input logic              restart,
  input logic              mode,
  input logic              entry_valid,
  input logic [2:0]        entry_tag,
  input logic [11:0]       entry_multiple,
  input logic              pass_go,
  input logic              bus_access_busy,
  input logic              turn_request,
  input logic              turn_inverse,
  input logic              turn_echo,
  input logic [10:0]       turn_tone,
  input logic [31:0]       turn_data,
  input logic [4:0][31:0]  read1_data
);

  rotation_engine_shadow u_engine (
    .clk, .rst_n, .rst_sync_n, .restart, .mode, .entry_valid, .entry_tag, .entry_multiple,
    .queue_ready (), .head_tag (), .queued (), .slip_overflow (), .rotation_count (), .pass_go,
    .bus_access_busy, .pass_active (), .turn_request, .turn_inverse, .turn_echo, .turn_tone, .turn_data,
    .turn_valid (), .turn_result (), .write_request (), .write_address (), .write_data (),
    .read1_select (), .read1_address (), .read1_data, .stage_clk ('0), .stage_enable (), .active ()
  );

endmodule
