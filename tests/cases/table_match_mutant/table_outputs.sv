// The miss table, or its mutant with MUTANT defined, with the outputs that S4 takes. The link
// way, entry and allocate flag are read only with link_valid, so they are masked without it.
module table_outputs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            lookup_valid,
  input  logic [39:0]     lookup_line,
  input  logic [9:0]      lookup_slot,
  input  logic [3:0]      lookup_word,
  input  logic            lookup_wide,
  input  logic [2:0][8:0] lookup_hash,
  input  logic [31:0]     lookup_set,
  input  logic [2:0][3:0] lookup_count,
  input  logic            pending_valid,
  input  logic [2:0][8:0] pending_hash,
  input  logic            commit_valid,
  input  logic [6:0]      commit_entry,
  input  logic [2:0][8:0] commit_hash,
  input  logic            slot_available,
  input  logic [5:0]      slot_candidate,
  input  logic            record_available,
  input  logic [7:0]      record_candidate,
  output logic            lookup_ready,
  output logic            allocate,
  output logic            link_valid,
  output logic [6:0]      link_entry,
  output logic [31:0]     link_set,
  output logic [1:0]      link_way,
  output logic [7:0]      link_record,
  output logic            link_allocate,
  output logic [9:0]      link_slot,
  output logic [3:0]      link_word,
  output logic            link_wide,
  output logic [39:0]     request_line,
  output logic [5:0]      request_tag,
  output logic [2:0][8:0] insert_hash,
  output logic            map_write,
  output logic [5:0]      map_slot,
  output logic [6:0]      map_entry,
  output logic            stall_full,
  output logic            busy,
  output logic            definite_miss_sound
);

  logic [6:0] table_entry;
  logic [1:0] table_way;
  logic       table_allocate;

`ifdef MUTANT
  miss_table_mutant #(
`else
  miss_table #(
`endif
    .WAYS      (4),
    .HASH_BITS (9)
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_line      (lookup_line),
    .lookup_slot      (lookup_slot),
    .lookup_word      (lookup_word),
    .lookup_wide      (lookup_wide),
    .lookup_hash      (lookup_hash),
    .lookup_set       (lookup_set),
    .lookup_count     (lookup_count),
    .pending_valid    (pending_valid),
    .pending_hash     (pending_hash),
    .commit_valid     (commit_valid),
    .commit_entry     (commit_entry),
    .commit_hash      (commit_hash),
    .slot_available   (slot_available),
    .slot_candidate   (slot_candidate),
    .record_available (record_available),
    .record_candidate (record_candidate),
    .allocate         (allocate),
    .link_valid       (link_valid),
    .link_entry       (table_entry),
    .link_set         (link_set),
    .link_way         (table_way),
    .link_record      (link_record),
    .link_allocate    (table_allocate),
    .link_slot        (link_slot),
    .link_word        (link_word),
    .link_wide        (link_wide),
    .request_line     (request_line),
    .request_tag      (request_tag),
    .insert_hash      (insert_hash),
    .map_write        (map_write),
    .map_slot         (map_slot),
    .map_entry        (map_entry),
    .stall_full       (stall_full),
    .busy             (busy)
  );

  assign link_entry = link_valid ? table_entry : '0;
  assign link_way = link_valid ? table_way : '0;
  assign link_allocate = link_valid && table_allocate;

  // The design's own check of the same name: a definite miss never has a matching way
  assign definite_miss_sound = !(u_table.current_valid && u_table.definite_miss && u_table.match_any);

endmodule
