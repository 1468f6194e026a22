// One slice of the gather unit: it merges the indices of the lines that it owns, requests each
// line once from its memory port and releases one element per waiting index. Indices pass the
// intake (S1), the filter read and set compare (S2) and the miss-table decision (S3), which
// links the waiter (S4) and queues the line request (S5). Returned lines pass the line buffer
// (R1) and the release engine (R2). Every port is registered inside the slice.
module gather_slice #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [9:0]   req_slot,
  input  logic [39:0]  req_line,
  input  logic [3:0]   req_word,
  input  logic         req_wide,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [9:0]   rel_slot,
  output logic [63:0]  rel_data,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [39:0]  mem_req_addr,
  output logic [5:0]   mem_req_tag,

  input  logic         mem_rsp_valid,
  input  logic [5:0]   mem_rsp_tag,
  input  logic         mem_rsp_last,
  input  logic [255:0] mem_rsp_data,

  output logic         idle,
  output logic         stall_pulse,
  output logic         drop_pulse,

  input  logic         bist_run,
  output logic         bist_done,
  output logic [4:0]   bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int HASH_BITS = (WAYS == 2) ? 8 : 9;

  logic rst_n_q;

  // S1 to S3
  logic                      lookup_valid;
  logic                      lookup_ready;
  logic [39:0]               lookup_line;
  logic [9:0]                lookup_slot;
  logic [3:0]                lookup_word;
  logic                      lookup_wide;
  logic [2:0][HASH_BITS-1:0] lookup_hash;
  logic [2:0][2:0][7:0]      lookup_select;
  logic [31:0]               lookup_set;
  logic [2:0][3:0]           lookup_count;
  logic                      pending_valid;
  logic [2:0][HASH_BITS-1:0] pending_hash;

  // S3 outcome
  logic                      allocate;
  logic                      link_valid;
  logic [6:0]                link_entry;
  logic [31:0]               link_set;
  logic [1:0]                link_way;
  logic [7:0]                link_record;
  logic                      link_allocate;
  logic [9:0]                link_slot;
  logic [3:0]                link_word;
  logic                      link_wide;
  logic [39:0]               request_line;
  logic [5:0]                request_tag;
  logic [2:0][HASH_BITS-1:0] insert_hash;
  logic                      map_write;
  logic [5:0]                map_slot;
  logic [6:0]                map_entry;
  logic                      stall_full;

  // Pools
  logic       slot_available;
  logic [5:0] slot_candidate;
  logic       slots_none_used;
  logic       record_available;
  logic [7:0] record_candidate;
  logic       records_none_used;
  logic       record_release;
  logic [7:0] record_release_index;

  // S4
  logic        write_valid;
  logic [6:0]  write_entry;
  logic [7:0]  write_record;
  logic [15:0] write_words;

  // Return path
  logic                      sent_valid;
  logic [5:0]                sent_tag;
  logic                      pick_valid;
  logic [5:0]                pick_slot;
  logic [6:0]                pick_entry;
  logic                      pick_ready;
  logic                      commit_valid;
  logic [6:0]                commit_entry;
  logic [2:0][HASH_BITS-1:0] commit_hash;
  logic [2:0][2:0][7:0]      commit_select;
  logic                      entry_read;
  logic [6:0]                entry_read_entry;
  logic [15:0]               entry_words;
  logic [7:0]                entry_head;
  logic [39:0]               entry_line;
  logic [5:0]                fetch_slot;
  logic [6:0]                fetch_entry;
  logic                      fetch_read;
  logic [6:0]                fetch_read_entry;
  logic [1:0]                write_busy;
  logic                      line_read;
  logic [5:0]                line_read_slot;
  logic [1:0]                line_read_half;
  logic [255:0]              line_data [2];
  logic                      waiter_read;
  logic [7:0]                waiter_read_record;
  logic [9:0]                waiter_slot;
  logic [3:0]                waiter_word;
  logic                      waiter_wide;
  logic [7:0]                waiter_next;
  logic                      waiter_last;

  // Memory test
  logic       bist_run_q;
  logic       test_sel;
  logic [4:0] test_rd_en;
  logic [4:0] test_wr_en;
  logic [6:0] test_addr;
  logic       test_wr_bit;
  logic       test_expect_bit;
  logic [4:0] test_mismatch;

  // Status
  logic intake_busy;
  logic table_busy;
  logic request_busy;
  logic release_busy;

  // The reset enters a flop first, so that its tree to some 10,000 flops gets a whole cycle
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  slice_intake #(
    .HASH_BITS (HASH_BITS)
  ) u_intake (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_slot     (req_slot),
    .req_line     (req_line),
    .req_word     (req_word),
    .req_wide     (req_wide),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_line  (lookup_line),
    .lookup_slot  (lookup_slot),
    .lookup_word  (lookup_word),
    .lookup_wide  (lookup_wide),
    .lookup_hash  (lookup_hash),
    .lookup_select (lookup_select),
    .lookup_set   (lookup_set),
    .busy         (intake_busy)
  );

  bloom_filter #(
    .HASH_BITS (HASH_BITS)
  ) u_filter (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .lookup_select (lookup_select),
    .lookup_count  (lookup_count),
    .insert_valid  (allocate),
    .insert_hash   (insert_hash),
    .pending_valid (pending_valid),
    .pending_hash  (pending_hash),
    .delete_valid  (commit_valid),
    .delete_hash   (commit_hash),
    .delete_select (commit_select)
  );

  miss_table #(
    .WAYS      (WAYS),
    .HASH_BITS (HASH_BITS)
  ) u_table (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .test_mode        (test_mode),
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
    .link_entry       (link_entry),
    .link_set         (link_set),
    .link_way         (link_way),
    .link_record      (link_record),
    .link_allocate    (link_allocate),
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
    .busy             (table_busy)
  );

  free_pool #(
    .COUNT (64)
  ) u_slots (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .available     (slot_available),
    .candidate     (slot_candidate),
    .take          (allocate),
    .release_valid (line_read),
    .release_index (line_read_slot),
    .none_used     (slots_none_used)
  );

  free_pool #(
    .COUNT (256)
  ) u_records (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .available     (record_available),
    .candidate     (record_candidate),
    .take          (link_valid),
    .release_valid (record_release),
    .release_index (record_release_index),
    .none_used     (records_none_used)
  );

  waiter_store #(
    .WAYS (WAYS)
  ) u_waiters (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .test_mode          (test_mode),
    .link_valid         (link_valid),
    .link_entry         (link_entry),
    .link_set           (link_set),
    .link_way           (link_way),
    .link_record        (link_record),
    .link_allocate      (link_allocate),
    .link_slot          (link_slot),
    .link_word          (link_word),
    .link_wide          (link_wide),
    .link_line          (request_line),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .write_record       (write_record),
    .write_words        (write_words),
    .entry_read         (entry_read),
    .entry_read_entry   (entry_read_entry),
    .entry_words        (entry_words),
    .entry_head         (entry_head),
    .entry_line         (entry_line),
    .fetch_read         (fetch_read),
    .fetch_read_entry   (fetch_read_entry),
    .waiter_read        (waiter_read),
    .waiter_read_record (waiter_read_record),
    .waiter_slot        (waiter_slot),
    .waiter_word        (waiter_word),
    .waiter_wide        (waiter_wide),
    .waiter_next        (waiter_next),
    .waiter_last        (waiter_last),
    .test_sel           (test_sel),
    .test_rd_en         (test_rd_en[2:0]),
    .test_wr_en         (test_wr_en[2:0]),
    .test_addr          (test_addr),
    .test_wr_bit        (test_wr_bit),
    .test_expect_bit    (test_expect_bit),
    .test_mismatch      (test_mismatch[2:0])
  );

  line_request u_request (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .test_mode        (test_mode),
    .request_valid    (allocate),
    .request_line     (request_line),
    .request_tag      (request_tag),
    .fetch_slot       (fetch_slot),
    .fetch_entry      (fetch_entry),
    .fetch_read       (fetch_read),
    .fetch_read_entry (fetch_read_entry),
    .entry_busy       (entry_read),
    .entry_line       (entry_line),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_addr     (mem_req_addr),
    .mem_req_tag      (mem_req_tag),
    .sent_valid       (sent_valid),
    .sent_tag         (sent_tag),
    .busy             (request_busy)
  );

  line_buffer u_lines (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .test_mode       (test_mode),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_last    (mem_rsp_last),
    .mem_rsp_data    (mem_rsp_data),
    .drop_pulse      (drop_pulse),
    .sent_valid      (sent_valid),
    .sent_tag        (sent_tag),
    .map_write       (map_write),
    .map_slot        (map_slot),
    .map_entry       (map_entry),
    .fetch_slot      (fetch_slot),
    .fetch_entry     (fetch_entry),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_entry      (pick_entry),
    .pick_ready      (pick_ready),
    .write_busy      (write_busy),
    .read_valid      (line_read),
    .read_slot       (line_read_slot),
    .read_half       (line_read_half),
    .read_data       (line_data),
    .test_sel        (test_sel),
    .test_rd_en      (test_rd_en[4:3]),
    .test_wr_en      (test_wr_en[4:3]),
    .test_addr       (test_addr[5:0]),
    .test_wr_bit     (test_wr_bit),
    .test_expect_bit (test_expect_bit),
    .test_mismatch   (test_mismatch[4:3])
  );

  release_engine #(
    .HASH_BITS (HASH_BITS)
  ) u_release (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .pick_valid           (pick_valid),
    .pick_slot            (pick_slot),
    .pick_entry           (pick_entry),
    .pick_ready           (pick_ready),
    .entry_read           (entry_read),
    .entry_read_entry     (entry_read_entry),
    .entry_words          (entry_words),
    .entry_head           (entry_head),
    .entry_line           (entry_line),
    .write_valid          (write_valid),
    .write_entry          (write_entry),
    .write_record         (write_record),
    .write_words          (write_words),
    .commit_valid         (commit_valid),
    .commit_entry         (commit_entry),
    .commit_hash          (commit_hash),
    .commit_select        (commit_select),
    .write_busy           (write_busy),
    .line_read            (line_read),
    .line_read_slot       (line_read_slot),
    .line_read_half       (line_read_half),
    .line_data            (line_data),
    .waiter_read          (waiter_read),
    .waiter_read_record   (waiter_read_record),
    .waiter_slot          (waiter_slot),
    .waiter_word          (waiter_word),
    .waiter_wide          (waiter_wide),
    .waiter_next          (waiter_next),
    .waiter_last          (waiter_last),
    .record_release       (record_release),
    .record_release_index (record_release_index),
    .rel_valid            (rel_valid),
    .rel_ready            (rel_ready),
    .rel_slot             (rel_slot),
    .rel_data             (rel_data),
    .busy                 (release_busy)
  );

  // Memory test of the entry store, both waiter stores and both beat SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_run_q <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
    end
  end

  march_engine #(
    .RAMS       (5),
    .HALF_DEPTH (5'b11000)
  ) u_march (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .run             (bist_run_q),
    .test_sel        (test_sel),
    .test_rd_en      (test_rd_en),
    .test_wr_en      (test_wr_en),
    .test_addr       (test_addr),
    .test_wr_bit     (test_wr_bit),
    .test_expect_bit (test_expect_bit),
    .test_mismatch   (test_mismatch),
    .done            (bist_done),
    .fail            (bist_fail)
  );

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle <= 1'b1;
      stall_pulse <= 1'b0;
    end else begin
      idle <= !(intake_busy || table_busy || write_valid || request_busy || release_busy || !slots_none_used || !records_none_used);
      stall_pulse <= stall_full;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
