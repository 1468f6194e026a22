// Miss table of 4 banks x 8 sets x WAYS ways with its tags in flops, and the S3 decision. The
// set of the index in S2 is compared beside the filter read, and every cycle that the index then
// waits, its ways, match and counters follow that cycle's allocation, entry close, insert and
// delete. In S3 a counter of zero, with no insert pending on it, is a definite miss; a probable
// hit that matches merges, anything else allocates a way, a line-buffer slot and a waiter
// record, or the index stalls and repeats its decision in place.
module miss_table #(
  parameter int WAYS = 4,
  parameter int HASH_BITS = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      lookup_valid,
  output logic                      lookup_ready,
  input  logic [39:0]               lookup_line,
  input  logic [9:0]                lookup_slot,
  input  logic [3:0]                lookup_word,
  input  logic                      lookup_wide,
  input  logic [2:0][HASH_BITS-1:0] lookup_hash,
  input  logic [31:0]               lookup_set,
  input  logic [2:0][3:0]           lookup_count,

  input  logic                      pending_valid,
  input  logic [2:0][HASH_BITS-1:0] pending_hash,
  input  logic                      commit_valid,
  input  logic [6:0]                commit_entry,
  input  logic [2:0][HASH_BITS-1:0] commit_hash,

  input  logic                      slot_available,
  input  logic [5:0]                slot_candidate,
  input  logic                      record_available,
  input  logic [7:0]                record_candidate,

  output logic                      allocate,
  output logic                      link_valid,
  output logic [6:0]                link_entry,
  output logic [31:0]               link_set,
  output logic [1:0]                link_way,
  output logic [7:0]                link_record,
  output logic                      link_allocate,
  output logic [9:0]                link_slot,
  output logic [3:0]                link_word,
  output logic                      link_wide,
  output logic [39:0]               request_line,
  output logic [5:0]                request_tag,
  output logic [2:0][HASH_BITS-1:0] insert_hash,
  output logic                      map_write,
  output logic [5:0]                map_slot,
  output logic [6:0]                map_entry,
  output logic                      stall_full,
  output logic                      busy
);

  localparam int SETS = 32;

  typedef struct packed {
    logic [39:0]               line;
    logic [31:0]               set_select;
    logic [9:0]                slot;
    logic [3:0]                word;
    logic                      wide;
    logic [2:0][HASH_BITS-1:0] hash;
    logic [2:0][3:0]           count;
    logic [2:0]                count_up;
    logic [2:0]                count_down;
    logic [WAYS-1:0]           way_valid;
    logic [WAYS-1:0]           way_match;
  } lookup_t;

  typedef struct packed {
    logic                      allocate;
    logic [4:0]                allocate_set;
    logic [1:0]                allocate_way;
    logic [39:0]               allocate_line;
    logic                      close;
    logic [4:0]                close_set;
    logic [1:0]                close_way;
    logic                      filter_insert;
    logic [2:0][HASH_BITS-1:0] filter_insert_hash;
    logic                      filter_delete;
    logic [2:0][HASH_BITS-1:0] filter_delete_hash;
  } events_t;

  // The state of a waiting index after this cycle's events. With settle set, the counters first
  // take up the insert and delete that were pending at the start of the cycle.
  function automatic lookup_t follow(lookup_t item, events_t events, logic settle);
    lookup_t result;
    logic allocate_hit;
    logic close_hit;
    result = item;
    for (int bank = 0; bank < 3; bank++) begin
      if (settle) begin
        result.count[bank] = item.count[bank] + 4'(item.count_up[bank]) - 4'(item.count_down[bank]);
      end
      result.count_up[bank] = events.filter_insert && events.filter_insert_hash[bank] == item.hash[bank];
      result.count_down[bank] = events.filter_delete && events.filter_delete_hash[bank] == item.hash[bank];
    end
    for (int way = 0; way < WAYS; way++) begin
      allocate_hit = events.allocate && events.allocate_set == item.line[4:0] && events.allocate_way == 2'(way);
      close_hit = events.close && events.close_set == item.line[4:0] && events.close_way == 2'(way);
      result.way_valid[way] = (item.way_valid[way] || allocate_hit) && !close_hit;
      result.way_match[way] = (item.way_match[way] || (allocate_hit && events.allocate_line == item.line)) && !close_hit;
    end
    return result;
  endfunction

  // Packed, so that the tags and valid bits read as flops and not as a memory with a write
  // port for every way
  logic [SETS-1:0][WAYS-1:0][34:0] tag_q;
  logic [SETS-1:0][WAYS-1:0]       valid_q;

  lookup_t         fresh;
  lookup_t         fresh_next;
  lookup_t         spare;
  lookup_t         spare_next;
  logic spare_valid;
  logic spare_valid_next;
  lookup_t         current;
  lookup_t         current_next;
  logic current_valid;
  events_t         events;

  logic [WAYS-1:0] set_valid;
  logic [34:0]     set_tag [WAYS];
  logic            take_lookup;
  logic            current_load;

  logic [2:0][3:0] current_count;
  logic [2:0]      counter_full;
  logic [2:0]      counter_zero;
  logic            definite_miss;
  logic            use_match;
  logic            free_any;
  logic [1:0]      free_way;
  logic            match_any;
  logic [1:0]      match_way;
  logic            merge;
  logic [4:0]      current_set;

  // S2 set read by the one-hot set select, compare and raw counters
  always_comb begin
    set_valid = '0;
    for (int way = 0; way < WAYS; way++) begin
      set_tag[way] = '0;
    end
    for (int set = 0; set < SETS; set++) begin
      set_valid = set_valid | ({WAYS{lookup_set[set]}} & valid_q[set]);
      for (int way = 0; way < WAYS; way++) begin
        set_tag[way] = set_tag[way] | ({35{lookup_set[set]}} & tag_q[set][way]);
      end
    end
  end

  always_comb begin
    fresh.line = lookup_line;
    fresh.set_select = lookup_set;
    fresh.slot = lookup_slot;
    fresh.word = lookup_word;
    fresh.wide = lookup_wide;
    fresh.hash = lookup_hash;
    fresh.count = lookup_count;
    fresh.count_up = '0;
    fresh.count_down = '0;
    for (int way = 0; way < WAYS; way++) begin
      fresh.way_valid[way] = set_valid[way];
      fresh.way_match[way] = set_valid[way] && set_tag[way] == lookup_line[39:5];
    end
  end

  assign fresh_next = follow(fresh, events, 1'b0);

  // S3 decision
  assign current_set = current.line[4:0];

  for (genvar bank = 0; bank < 3; bank++) begin : g_count
    assign current_count[bank] = current.count[bank] + 4'(current.count_up[bank]) - 4'(current.count_down[bank]);
    assign counter_full[bank] = current_count[bank] == 4'd15 || (current_count[bank] == 4'd14 && current_next.count_up[bank]);
    assign counter_zero[bank] = current_count[bank] == 4'd0 && !current_next.count_up[bank];
  end

  // The definite miss is decided here rather than in S2, so S2 needs no early-insert compare
  // against S3 and the spare entry. Every older index has left S3, and the counters held here
  // include every insert up to the last cycle's allocation, so a zero counter proves the line
  // absent.
  assign definite_miss = |counter_zero;

  first_set #(
    .WIDTH      (WAYS),
    .INDEX_BITS (2)
  ) u_free (
    .bits    (~current.way_valid),
    .any     (free_any),
    .one_hot (),
    .index   (free_way)
  );

  first_set #(
    .WIDTH      (WAYS),
    .INDEX_BITS (2)
  ) u_match (
    .bits    (current.way_match),
    .any     (match_any),
    .one_hot (),
    .index   (match_way)
  );

  assign use_match = !definite_miss && match_any;
  assign merge = current_valid && use_match && record_available;
  assign allocate = current_valid && !use_match && free_any && slot_available && record_available && !(|counter_full);
  assign link_valid = merge || allocate;
  assign stall_full = current_valid && !use_match && !free_any;

  // This cycle's events, seen by every waiting index
  always_comb begin
    events.allocate = allocate;
    events.allocate_set = current_set;
    events.allocate_way = free_way;
    events.allocate_line = current.line;
    events.close = commit_valid;
    events.close_set = commit_entry[6:2];
    events.close_way = commit_entry[1:0];
    events.filter_insert = pending_valid;
    events.filter_insert_hash = pending_hash;
    events.filter_delete = commit_valid;
    events.filter_delete_hash = commit_hash;
  end

  // S3 register with a spare entry, so that lookup_ready leaves a flop
  assign take_lookup = lookup_valid && lookup_ready;
  assign current_load = !current_valid || link_valid;

  always_comb begin
    spare_valid_next = spare_valid;
    if (current_valid && !link_valid && take_lookup) begin
      spare_valid_next = 1'b1;
    end else if (current_load) begin
      spare_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      spare_valid <= 1'b0;
      lookup_ready <= 1'b0;
    end else begin
      current_valid <= current_load ? (spare_valid || take_lookup) : 1'b1;
      spare_valid <= spare_valid_next;
      lookup_ready <= !spare_valid_next;
    end
  end

  assign spare_next = follow(spare, events, 1'b1);
  assign current_next = follow(current, events, 1'b1);

  always_ff @(posedge clk) begin
    if (current_load) begin
      current <= spare_valid ? spare_next : fresh_next;
    end else begin
      current <= current_next;
    end
    spare <= spare_valid ? spare_next : fresh_next;
  end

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

  // Tags and valid bits
  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      // The tag of the chosen free way is written in every cycle that S3 holds an index, because
      // the way is not valid until an allocation; this keeps the late decision off the tag enables.
      always_ff @(posedge clk) begin
        if (current_valid && free_any && current.set_select[set] && free_way == 2'(way)) begin
          tag_q[set][way] <= current.line[39:5];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q[set][way] <= 1'b0;
        end else if (allocate && current.set_select[set] && free_way == 2'(way)) begin
          valid_q[set][way] <= 1'b1;
        end else if (commit_valid && commit_entry == {5'(set), 2'(way)}) begin
          valid_q[set][way] <= 1'b0;
        end
      end
    end

    // Checks
    for (genvar first = 0; first < WAYS; first++) begin : g_first
      for (genvar second = first + 1; second < WAYS; second++) begin : g_second
        unique_tags: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
          !(valid_q[set][first] && valid_q[set][second] && tag_q[set][first] == tag_q[set][second]));
      end
    end
  end

  // Outcome
  assign link_way = use_match ? match_way : free_way;
  assign link_entry = {current_set, link_way};
  assign link_set = current.set_select;
  assign link_record = record_candidate;
  assign link_allocate = !use_match;
  assign link_slot = current.slot;
  assign link_word = current.word;
  assign link_wide = current.wide;
  assign request_line = current.line;
  assign request_tag = slot_candidate;
  assign insert_hash = current.hash;

  // The map entry of the candidate slot is free, so it is written ahead of the allocation
  assign map_write = current_valid && free_any && slot_available;
  assign map_slot = slot_candidate;
  assign map_entry = {current_set, free_way};

  assign busy = current_valid || spare_valid;

  // Checks
  commit_entry_valid: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !commit_valid || valid_q[commit_entry[6:2]][commit_entry[1:0]]);
  definite_miss_sound: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !(current_valid && definite_miss && match_any));
  single_match: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !current_valid || (current.way_match & (current.way_match - 1'b1)) == '0);

endmodule
