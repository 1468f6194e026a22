// Clamps on every output of one slice: valids, readies and data to 0, idle to 1
module slice_clamps (
  input  logic        pass,
  input  logic        clamp,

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

  // Release and request ready
  clamp_low #(.WIDTH(1)) u_req_ready (.d(req_ready), .pass(pass), .q(req_ready_clamped));
  clamp_low #(.WIDTH(1)) u_rel_valid (.d(rel_valid), .pass(pass), .q(rel_valid_clamped));
  clamp_low #(.WIDTH(10)) u_rel_slot (.d(rel_slot), .pass(pass), .q(rel_slot_clamped));
  clamp_low #(.WIDTH(64)) u_rel_data (.d(rel_data), .pass(pass), .q(rel_data_clamped));

  // Memory port requests
  clamp_low #(.WIDTH(1)) u_mem_req_valid (.d(mem_req_valid), .pass(pass), .q(mem_req_valid_clamped));
  clamp_low #(.WIDTH(40)) u_mem_req_addr (.d(mem_req_addr), .pass(pass), .q(mem_req_addr_clamped));
  clamp_low #(.WIDTH(6)) u_mem_req_tag (.d(mem_req_tag), .pass(pass), .q(mem_req_tag_clamped));

  // Status, memory test and scan
  clamp_high #(.WIDTH(1)) u_idle (.d(idle), .clamp(clamp), .q(idle_clamped));
  clamp_low #(.WIDTH(1)) u_stall (.d(stall_pulse), .pass(pass), .q(stall_pulse_clamped));
  clamp_low #(.WIDTH(1)) u_drop (.d(drop_pulse), .pass(pass), .q(drop_pulse_clamped));
  clamp_low #(.WIDTH(1)) u_bist_done (.d(bist_done), .pass(pass), .q(bist_done_clamped));
  clamp_low #(.WIDTH(5)) u_bist_fail (.d(bist_fail), .pass(pass), .q(bist_fail_clamped));
  clamp_low #(.WIDTH(8)) u_scan_out (.d(scan_out), .pass(pass), .q(scan_out_clamped));

endmodule
