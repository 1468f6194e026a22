// Line buffer of R1: 64 slots in two single-port SRAMs, beat 0 of a line in one and beat 1 in
// the other, addressed by the slot that is also the memory tag. Each beat is registered at the
// boundary and written in the next cycle only if its slot's request was sent at an earlier edge
// and the beat is the one the slot expects, first then second; any other beat is dropped, and a
// dropped line is counted on its last beat. Complete lines are picked one at a time for the
// return commit, with their entry from the slot-to-entry map.
module line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         mem_rsp_valid,
  input  logic [5:0]   mem_rsp_tag,
  input  logic         mem_rsp_last,
  input  logic [255:0] mem_rsp_data,
  output logic         drop_pulse,

  input  logic         sent_valid,
  input  logic [5:0]   sent_tag,
  input  logic         map_write,
  input  logic [5:0]   map_slot,
  input  logic [6:0]   map_entry,
  input  logic [5:0]   fetch_slot,
  output logic [6:0]   fetch_entry,

  output logic         pick_valid,
  output logic [5:0]   pick_slot,
  output logic [6:0]   pick_entry,
  input  logic         pick_ready,

  output logic [1:0]   write_busy,
  input  logic         read_valid,
  input  logic [5:0]   read_slot,
  input  logic [1:0]   read_half,
  output logic [255:0] read_data [2],

  input  logic         test_sel,
  input  logic [1:0]   test_rd_en,
  input  logic [1:0]   test_wr_en,
  input  logic [5:0]   test_addr,
  input  logic         test_wr_bit,
  input  logic         test_expect_bit,
  output logic [1:0]   test_mismatch
);

  logic         beat_valid;
  logic [5:0]   beat_tag;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         beat_accept;

  logic [63:0] expect_first;
  logic [63:0] expect_second;
  logic [63:0] complete;
  logic [63:0] waiting;
  logic [6:0]  slot_entry [64];

  logic        waiting_any;
  logic [63:0] waiting_first;
  logic [5:0]  waiting_index;
  logic        pick_load;

  logic [63:0] sent_set;
  logic [63:0] first_set;
  logic [63:0] read_clear;
  logic [63:0] complete_set;
  logic [63:0] pick_clear;

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= mem_rsp_tag;
    beat_last <= mem_rsp_last;
    beat_data <= mem_rsp_data;
  end

  // A beat sampled at the edge that sends its request finds the slot not yet expecting it
  assign beat_accept = beat_valid && (beat_last ? expect_second[beat_tag] : expect_first[beat_tag]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= beat_valid && beat_last && !beat_accept;
    end
  end

  // Slot state
  assign sent_set = sent_valid ? (64'(1) << sent_tag) : '0;
  assign first_set = (beat_accept && !beat_last) ? (64'(1) << beat_tag) : '0;
  assign complete_set = (beat_accept && beat_last) ? (64'(1) << beat_tag) : '0;
  assign read_clear = read_valid ? (64'(1) << read_slot) : '0;
  assign pick_clear = (pick_load && waiting_any) ? waiting_first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= '0;
      expect_second <= '0;
      complete <= '0;
      waiting <= '0;
    end else begin
      expect_first <= (expect_first & ~first_set) | sent_set;
      expect_second <= (expect_second & ~complete_set) | first_set;
      complete <= (complete & ~read_clear) | complete_set;
      waiting <= (waiting & ~pick_clear) | complete_set;
    end
  end

  // Slot-to-entry map
  always_ff @(posedge clk) begin
    if (map_write) begin
      slot_entry[map_slot] <= map_entry;
    end
  end

  // Commit pick
  first_set #(
    .WIDTH (64)
  ) u_waiting (
    .bits    (waiting),
    .any     (waiting_any),
    .one_hot (waiting_first),
    .index   (waiting_index)
  );

  assign pick_load = !pick_valid || pick_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= waiting_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot <= waiting_index;
    end
  end

  // The map entry of a slot in use holds still until the slot is freed
  assign pick_entry = slot_entry[pick_slot];
  assign fetch_entry = slot_entry[fetch_slot];

  // The checks wait for the first reset, because the state is unknown or random before it, and stop
  // from the start of a scan test until the reset after it, because scan loads every flop. Only the
  // checks read the flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Beat SRAMs: one write per beat, one read per line
  assign write_busy[0] = beat_valid && !beat_last;
  assign write_busy[1] = beat_valid && beat_last;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_enable;
    logic read_enable;

    assign write_enable = beat_accept && beat_last == 1'(half);
    assign read_enable = read_valid && read_half[half];

    sram_64x256_1p u_beat (
      .clk             (clk),
      .en              (write_enable || read_enable),
      .we              (write_enable),
      .addr            (write_enable ? beat_tag : read_slot),
      .wr_data         (beat_data),
      .rd_data         (read_data[half]),
      .test_sel        (test_sel),
      .test_en         (test_rd_en[half] || test_wr_en[half]),
      .test_we         (test_wr_en[half]),
      .test_addr       (test_addr),
      .test_wr_bit     (test_wr_bit),
      .test_expect_bit (test_expect_bit),
      .test_mismatch   (test_mismatch[half])
    );

    // Checks
    one_access: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |-> !(write_enable && read_enable));
  end

  // Checks
  read_of_complete_line: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !read_valid || complete[read_slot]);
  send_of_free_slot: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !(sent_valid && (expect_first[sent_tag] || expect_second[sent_tag] || complete[sent_tag])));

endmodule
