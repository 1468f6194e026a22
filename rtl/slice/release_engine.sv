// Return path of R2. A picked complete line reads its entry from the entry store, which gives the
// line, the waiter list head and the word mask; S4 writes to that entry are followed until the
// cycle after the commit, so a merge linked in the commit cycle is included. The return commit
// deletes the line's hashes from the filter and closes the entry in one cycle, from a register.
// The line is then read from the beat SRAMs into one of two line registers, and its waiter list
// is walked one record a cycle, each record releasing one element from the register.
module release_engine #(
  parameter int HASH_BITS = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      pick_valid,
  input  logic [5:0]                pick_slot,
  input  logic [6:0]                pick_entry,
  output logic                      pick_ready,

  output logic                      entry_read,
  output logic [6:0]                entry_read_entry,
  input  logic [15:0]               entry_words,
  input  logic [7:0]                entry_head,
  input  logic [39:0]               entry_line,
  input  logic                      write_valid,
  input  logic [6:0]                write_entry,
  input  logic [7:0]                write_record,
  input  logic [15:0]               write_words,

  output logic                      commit_valid,
  output logic [6:0]                commit_entry,
  output logic [2:0][HASH_BITS-1:0] commit_hash,
  output logic [2:0][2:0][7:0]      commit_select,

  input  logic [1:0]                write_busy,
  output logic                      line_read,
  output logic [5:0]                line_read_slot,
  output logic [1:0]                line_read_half,
  input  logic [255:0]              line_data [2],

  output logic                      waiter_read,
  output logic [7:0]                waiter_read_record,
  input  logic [9:0]                waiter_slot,
  input  logic [3:0]                waiter_word,
  input  logic                      waiter_wide,
  input  logic [7:0]                waiter_next,
  input  logic                      waiter_last,

  output logic                      record_release,
  output logic [7:0]                record_release_index,

  output logic                      rel_valid,
  input  logic                      rel_ready,
  output logic [9:0]                rel_slot,
  output logic [63:0]               rel_data,

  output logic                      busy
);

  typedef struct packed {
    logic [5:0] slot;
    logic [7:0] head;
    logic [1:0] half;
  } line_t;

  logic                      read_pending;
  logic [5:0]                read_slot;
  logic [6:0]                read_entry;
  logic                      read_allowed;
  logic                      read_snoop;

  logic                      data_pending;
  logic [5:0]                data_slot;
  logic [6:0]                data_entry;
  logic                      data_snoop;
  logic                      data_snoop_now;
  logic [7:0]                data_snoop_record;
  logic [15:0]               data_snoop_words;

  logic                      wait_pending;
  logic                      wait_fire;
  logic [5:0]                wait_slot;
  logic [6:0]                wait_entry;
  logic [39:0]               wait_line;
  logic [2:0][HASH_BITS-1:0] wait_hash;
  logic [2:0][2:0][7:0]      wait_select;
  logic [7:0]                wait_head;
  logic [15:0]               wait_words;
  logic                      wait_snoop;
  logic [1:0]                lines_pending;

  logic [5:0]                commit_slot;
  logic [7:0]                commit_head;
  logic [15:0]               commit_words;
  logic                      commit_snoop;

  logic                      follow_pending;
  logic [5:0]                follow_slot;
  logic [6:0]                follow_entry;
  logic [7:0]                follow_head;
  logic [15:0]               follow_words;
  logic                      follow_snoop;
  logic [15:0]               final_words;
  line_t                     head_line;

  line_t                     queue [2];
  logic                      queue_write_pointer;
  logic                      queue_read_pointer;
  logic [1:0]                queue_count;
  line_t                     queue_head;

  logic                      read_register;
  logic [1:0]                register_busy;
  logic                      register_free;
  logic [1:0]                register_ready;
  logic [7:0]                register_head [2];
  logic                      load_pending;
  logic                      load_register;
  logic [1:0]                load_half;
  logic [255:0]              line_q [2][2];

  logic                      walk_valid;
  logic [7:0]                walk_record;
  logic                      walk_register;
  logic                      element_ready;
  logic                      consume;
  logic                      list_end;
  logic                      start_register;
  logic                      may_start;
  logic [511:0]              walk_line;
  logic [3:0]                word_above;
  logic [31:0]               element_low;
  logic [31:0]               element_high;
  logic [63:0]               element;

  // Entry read. One line is read at a time, so that the commit register is free when the data
  // comes; this serves a commit every two cycles, twice the line rate.
  assign read_allowed = !data_pending && (!wait_pending || wait_fire);
  assign entry_read = read_pending && read_allowed;
  assign entry_read_entry = read_entry;
  assign pick_ready = !read_pending || entry_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (pick_ready) begin
      read_pending <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_ready) begin
      read_slot <= pick_slot;
      read_entry <= pick_entry;
    end
  end

  // S4 writes to the entry are followed from the read to the cycle after the commit; the store
  // returns the old word for a write in the read cycle.
  assign read_snoop = write_valid && write_entry == read_entry;
  assign data_snoop_now = write_valid && write_entry == data_entry;
  assign wait_snoop = write_valid && write_entry == wait_entry;
  assign commit_snoop = write_valid && write_entry == commit_entry;
  assign follow_snoop = write_valid && write_entry == follow_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
    end else begin
      data_pending <= entry_read;
    end
  end

  always_ff @(posedge clk) begin
    data_slot <= read_slot;
    data_entry <= read_entry;
    data_snoop <= read_snoop;
    data_snoop_record <= write_record;
    data_snoop_words <= read_snoop ? write_words : 16'd0;
  end

  // A line waits here while two committed lines wait for their line read
  assign wait_fire = wait_pending && lines_pending != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_pending <= 1'b0;
    end else if (data_pending) begin
      wait_pending <= 1'b1;
    end else if (wait_fire) begin
      wait_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_pending) begin
      wait_slot <= data_slot;
      wait_entry <= data_entry;
      wait_line <= entry_line;
      if (data_snoop_now) begin
        wait_head <= write_record;
      end else if (data_snoop) begin
        wait_head <= data_snoop_record;
      end else begin
        wait_head <= entry_head;
      end
      wait_words <= entry_words | data_snoop_words | (data_snoop_now ? write_words : 16'd0);
    end else if (wait_snoop) begin
      wait_head <= write_record;
      wait_words <= wait_words | write_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_pending <= 2'd0;
    end else begin
      lines_pending <= lines_pending + 2'(wait_fire) - 2'(line_read);
    end
  end

  // Hashes of the waiting line
  line_hash #(
    .HASH_BITS (HASH_BITS)
  ) u_hash (
    .line (wait_line),
    .hash (wait_hash)
  );

  hash_select #(
    .HASH_BITS (HASH_BITS)
  ) u_select (
    .hash   (wait_hash),
    .select (wait_select)
  );

  // Return commit: the filter delete and the entry close come from this register, so that
  // their wide fan-out starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= wait_fire;
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= wait_slot;
    commit_entry <= wait_entry;
    commit_hash <= wait_hash;
    commit_select <= wait_select;
    commit_head <= wait_snoop ? write_record : wait_head;
    commit_words <= wait_words | (wait_snoop ? write_words : 16'd0);
  end

  // Cycle after the commit, when S4 writes a merge of the commit cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_pending <= 1'b0;
    end else begin
      follow_pending <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    follow_slot <= commit_slot;
    follow_entry <= commit_entry;
    follow_head <= commit_snoop ? write_record : commit_head;
    follow_words <= commit_words | (commit_snoop ? write_words : 16'd0);
  end

  assign final_words = follow_words | (follow_snoop ? write_words : 16'd0);
  assign head_line.slot = follow_slot;
  assign head_line.head = follow_snoop ? write_record : follow_head;
  assign head_line.half = {|final_words[15:8], |final_words[7:0]};

  // Committed lines waiting for a line register
  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer ^ follow_pending;
      queue_read_pointer <= queue_read_pointer ^ line_read;
      queue_count <= queue_count + 2'(follow_pending) - 2'(line_read);
    end
  end

  always_ff @(posedge clk) begin
    if (follow_pending) begin
      queue[queue_write_pointer] <= head_line;
    end
  end

  // Line read: only the beats that hold a waiter's word, never beside a beat write. A register
  // is read into again in the cycle its walk takes the last record, because the new line reaches
  // it two edges later; waiting one more cycle left a bubble after every short line.
  assign register_free = !register_busy[read_register] || (list_end && walk_register == read_register);
  assign line_read = queue_count != 2'd0 && register_free && !(|(write_busy & queue_head.half));
  assign line_read_slot = queue_head.slot;
  assign line_read_half = queue_head.half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_register <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      read_register <= read_register ^ line_read;
      load_pending <= line_read;
    end
  end

  always_ff @(posedge clk) begin
    load_register <= read_register;
    load_half <= queue_head.half;
    if (line_read) begin
      register_head[read_register] <= queue_head.head;
    end
  end

  // Line registers, each half behind its own clock gate
  for (genvar register = 0; register < 2; register++) begin : g_register
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         load_clk;
      logic [255:0] half_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load_pending && load_register == 1'(register) && load_half[half]),
        .test_enable (test_mode),
        .gated_clk   (load_clk)
      );

      always_ff @(posedge load_clk) begin
        half_q <= line_data[half];
      end

      assign line_q[register][half] = half_q;
    end
  end

  // Waiter walk: the record read in the last cycle is at the store's output now. A record that
  // the release register cannot take is read again, so the walk never relies on the store
  // holding its output.
  assign consume = walk_valid && element_ready;
  assign list_end = consume && waiter_last;
  assign start_register = list_end ? !walk_register : walk_register;
  assign may_start = (!walk_valid || list_end) && register_ready[start_register];

  always_comb begin
    waiter_read = 1'b0;
    waiter_read_record = register_head[start_register];
    if (walk_valid && !consume) begin
      waiter_read = 1'b1;
      waiter_read_record = walk_record;
    end else if (consume && !waiter_last) begin
      waiter_read = 1'b1;
      waiter_read_record = waiter_next;
    end else if (may_start) begin
      waiter_read = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_register <= 1'b0;
      register_busy <= 2'b00;
      register_ready <= 2'b00;
    end else begin
      walk_valid <= waiter_read;
      walk_register <= start_register;
      for (int register = 0; register < 2; register++) begin
        if (line_read && read_register == 1'(register)) begin
          register_busy[register] <= 1'b1;
          register_ready[register] <= 1'b1;
        end else begin
          if (list_end && walk_register == 1'(register)) begin
            register_busy[register] <= 1'b0;
          end
          if (may_start && start_register == 1'(register)) begin
            register_ready[register] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_record <= waiter_read_record;
  end

  assign record_release = consume;
  assign record_release_index = walk_record;

  // Element from the line register: a 4-byte element zero-extended, an 8-byte one from the
  // even word and the one above it
  assign walk_line = {line_q[walk_register][1], line_q[walk_register][0]};
  assign element_low = walk_line[32*waiter_word +: 32];
  assign word_above = waiter_word | 4'd1;
  assign element_high = walk_line[32*word_above +: 32];
  assign element = waiter_wide ? {element_high, element_low} : {32'd0, element_low};

  // Release port
  skid_buffer #(
    .WIDTH (74)
  ) u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (walk_valid),
    .in_ready  (element_ready),
    .in_data   ({waiter_slot, element}),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  ({rel_slot, rel_data})
  );

  assign busy = read_pending || data_pending || wait_pending || commit_valid || follow_pending || queue_count != 2'd0 || (|register_busy) || walk_valid || rel_valid;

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
  commit_register_free: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !(data_pending && wait_pending && !wait_fire));
  walk_from_busy_register: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !walk_valid || (register_busy[walk_register] && !register_ready[walk_register]));
  line_with_waiter: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !follow_pending || head_line.half != 2'b00);
  queue_never_overflows: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !follow_pending || queue_count != 2'd2 || line_read);

endmodule
