// Waiter lists of the miss-table entries. S3 links each index at the head of its entry's list in
// the head flops, in the cycle it decides, and S4 writes the waiter record (slot, word, width,
// next) into one of two record SRAMs and the entry's word mask and head, with the line itself on
// allocation, into the entry store through its bit mask. The release engine reads the entry
// store once per return commit and one record per released element; a spilled line request
// reads its line from the entry store in a cycle that the release engine leaves free.
module waiter_store #(
  parameter int WAYS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      link_valid,
  input  logic [6:0]                link_entry,
  input  logic [31:0]               link_set,
  input  logic [1:0]                link_way,
  input  logic [7:0]                link_record,
  input  logic                      link_allocate,
  input  logic [9:0]                link_slot,
  input  logic [3:0]                link_word,
  input  logic                      link_wide,
  input  logic [39:0]               link_line,

  output logic                      write_valid,
  output logic [6:0]                write_entry,
  output logic [7:0]                write_record,
  output logic [15:0]               write_words,

  input  logic                      entry_read,
  input  logic [6:0]                entry_read_entry,
  output logic [15:0]               entry_words,
  output logic [7:0]                entry_head,
  output logic [39:0]               entry_line,

  input  logic                      fetch_read,
  input  logic [6:0]                fetch_read_entry,

  input  logic                      waiter_read,
  input  logic [7:0]                waiter_read_record,
  output logic [9:0]                waiter_slot,
  output logic [3:0]                waiter_word,
  output logic                      waiter_wide,
  output logic [7:0]                waiter_next,
  output logic                      waiter_last,

  input  logic                      test_sel,
  input  logic [2:0]                test_rd_en,
  input  logic [2:0]                test_wr_en,
  input  logic [6:0]                test_addr,
  input  logic                      test_wr_bit,
  input  logic                      test_expect_bit,
  output logic [2:0]                test_mismatch
);

  // Packed, so that the heads read as flops and not as a memory with a write port per entry
  logic [127:0][7:0]         head_q;
  logic [7:0]                link_next;
  logic [7:0]                set_head [WAYS];
  logic                      write_allocate;
  logic [9:0]                write_slot;
  logic [3:0]                write_word;
  logic                      write_wide;
  logic [7:0]                write_next;
  logic [39:0]               write_line;
  logic [63:0]               record_word;
  logic [63:0]               entry_word;
  logic [63:0]               entry_mask;
  logic [63:0]               entry_data;
  logic [63:0]               record_data [2];
  logic                      read_bank;

  // List heads, read by the one-hot set first and the way last, as the way is decided late
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      set_head[way] = '0;
      for (int set = 0; set < 32; set++) begin
        set_head[way] = set_head[way] | ({8{link_set[set]}} & head_q[set*4+way]);
      end
    end
    link_next = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (link_way == 2'(way)) begin
        link_next = set_head[way];
      end
    end
  end

  for (genvar set = 0; set < 32; set++) begin : g_set
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      always_ff @(posedge clk) begin
        if (link_valid && link_set[set] && link_way == 2'(way)) begin
          head_q[set*4+way] <= link_record;
        end
      end
    end
  end

  // S4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= link_entry;
    write_record <= link_record;
    write_allocate <= link_allocate;
    write_slot <= link_slot;
    write_word <= link_word;
    write_wide <= link_wide;
    write_next <= link_next;
    write_line <= link_line;
  end

  // An 8-byte element takes the even word and the one above it
  always_comb begin
    write_words = 16'(1) << write_word;
    if (write_wide) begin
      write_words = write_words | (16'(1) << (write_word | 4'd1));
    end
  end

  // Record and entry words. The entry word also keeps the line from its allocation, for the
  // filter delete of its return commit and for its request if that waits in the spill queue.
  assign record_word = {40'd0, write_allocate, write_next, write_wide, write_word, write_slot};
  assign entry_word = {write_line, write_record, write_words};
  assign entry_mask = {{40{write_allocate}}, 8'hFF, write_allocate ? 16'hFFFF : write_words};

  // Entry store
  sram_128x64_1r1w u_entry_store (
    .clk             (clk),
    .rd_en           (entry_read || fetch_read),
    .rd_addr         (entry_read ? entry_read_entry : fetch_read_entry),
    .rd_data         (entry_data),
    .wr_en           (write_valid),
    .wr_addr         (write_entry),
    .wr_data         (entry_word),
    .wr_mask         (entry_mask),
    .test_sel        (test_sel),
    .test_rd_en      (test_rd_en[0]),
    .test_wr_en      (test_wr_en[0]),
    .test_addr       (test_addr),
    .test_wr_bit     (test_wr_bit),
    .test_expect_bit (test_expect_bit),
    .test_mismatch   (test_mismatch[0])
  );

  assign entry_words = entry_data[15:0];
  assign entry_head = entry_data[23:16];
  assign entry_line = entry_data[63:24];

  // Record stores: record r lives in store r[7] at address r[6:0]
  for (genvar bank = 0; bank < 2; bank++) begin : g_record
    sram_128x64_1r1w u_waiter_store (
      .clk             (clk),
      .rd_en           (waiter_read && waiter_read_record[7] == 1'(bank)),
      .rd_addr         (waiter_read_record[6:0]),
      .rd_data         (record_data[bank]),
      .wr_en           (write_valid && write_record[7] == 1'(bank)),
      .wr_addr         (write_record[6:0]),
      .wr_data         (record_word),
      .wr_mask         ({64{1'b1}}),
      .test_sel        (test_sel),
      .test_rd_en      (test_rd_en[bank+1]),
      .test_wr_en      (test_wr_en[bank+1]),
      .test_addr       (test_addr),
      .test_wr_bit     (test_wr_bit),
      .test_expect_bit (test_expect_bit),
      .test_mismatch   (test_mismatch[bank+1])
    );
  end

  always_ff @(posedge clk) begin
    if (waiter_read) begin
      read_bank <= waiter_read_record[7];
    end
  end

  assign waiter_slot = record_data[read_bank][9:0];
  assign waiter_word = record_data[read_bank][13:10];
  assign waiter_wide = record_data[read_bank][14];
  assign waiter_next = record_data[read_bank][22:15];
  assign waiter_last = record_data[read_bank][23];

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

  // Checks
  one_entry_read: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !(entry_read && fetch_read));
  no_read_of_record_in_write: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !(waiter_read && write_valid && waiter_read_record == write_record));

endmodule
