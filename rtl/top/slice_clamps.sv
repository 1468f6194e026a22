// Clamps on every output of one slice: valids, readies and data to 0, idle to 1
module slice_clamps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_next,
  input  logic        test_mode,

  input  logic        req_ready,
  input  logic        rel_valid,
  input  logic [9:0]  rel_slot,
  input  logic [63:0] rel_data,
  input  logic        mem_req_valid,
  input  logic [39:0] mem_req_addr,
  input  logic [5:0]  mem_req_tag,
  input  logic        idle,
  input  logic        stall_pulse,
  input  logic        drop_pulse,
  input  logic        bist_done,
  input  logic [4:0]  bist_fail,
  input  logic [7:0]  scan_out,

  output logic        req_ready_clamped,
  output logic        rel_valid_clamped,
  output logic [9:0]  rel_slot_clamped,
  output logic [63:0] rel_data_clamped,
  output logic        mem_req_valid_clamped,
  output logic [39:0] mem_req_addr_clamped,
  output logic [5:0]  mem_req_tag_clamped,
  output logic        idle_clamped,
  output logic        stall_pulse_clamped,
  output logic        drop_pulse_clamped,
  output logic        bist_done_clamped,
  output logic [4:0]  bist_fail_clamped,
  output logic [7:0]  scan_out_clamped
);

  logic north_pass;
  logic north_clamp;
  logic mem_req_pass;

  // Enable copies
  // The request clamps sit in the strip under the slice and the others in the row over its
  // north edge, so each group gets its own copy of the sequencer's pass bit. The strip's
  // copy is named like the request clamps, which the floorplan gathers into the strip.
  pass_register u_north_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .pass_next (pass_next),
    .test_mode (test_mode),
    .pass      (north_pass)
  );

  pass_register u_mem_req_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .pass_next (pass_next),
    .test_mode (test_mode),
    .pass      (mem_req_pass)
  );

  assign north_clamp = ~north_pass;

  // Release and request ready
  clamp_low #(.WIDTH(1)) u_req_ready (.d(req_ready), .pass(north_pass), .q(req_ready_clamped));
  clamp_low #(.WIDTH(1)) u_rel_valid (.d(rel_valid), .pass(north_pass), .q(rel_valid_clamped));
  clamp_low #(.WIDTH(10)) u_rel_slot (.d(rel_slot), .pass(north_pass), .q(rel_slot_clamped));
  clamp_low #(.WIDTH(64)) u_rel_data (.d(rel_data), .pass(north_pass), .q(rel_data_clamped));

  // Memory port requests
  clamp_low #(.WIDTH(1)) u_mem_req_valid (.d(mem_req_valid), .pass(mem_req_pass), .q(mem_req_valid_clamped));
  clamp_low #(.WIDTH(40)) u_mem_req_addr (.d(mem_req_addr), .pass(mem_req_pass), .q(mem_req_addr_clamped));
  clamp_low #(.WIDTH(6)) u_mem_req_tag (.d(mem_req_tag), .pass(mem_req_pass), .q(mem_req_tag_clamped));

  // Status, memory test and scan
  clamp_high #(.WIDTH(1)) u_idle (.d(idle), .clamp(north_clamp), .q(idle_clamped));
  clamp_low #(.WIDTH(1)) u_stall (.d(stall_pulse), .pass(north_pass), .q(stall_pulse_clamped));
  clamp_low #(.WIDTH(1)) u_drop (.d(drop_pulse), .pass(north_pass), .q(drop_pulse_clamped));
  clamp_low #(.WIDTH(1)) u_bist_done (.d(bist_done), .pass(north_pass), .q(bist_done_clamped));
  clamp_low #(.WIDTH(5)) u_bist_fail (.d(bist_fail), .pass(north_pass), .q(bist_fail_clamped));
  clamp_low #(.WIDTH(8)) u_scan_out (.d(scan_out), .pass(north_pass), .q(scan_out_clamped));

endmodule
