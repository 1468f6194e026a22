// Counting Bloom filter of three banks of 2^HASH_BITS four-bit counters in flops. A lookup reads
// the three counters of its hashes, given as three predecoded 3-bit parts each, as they stand at
// the start of the cycle; the reader bypasses the insert and delete of the cycle itself. An
// insert from the miss table is registered and applied in the next cycle, together with the
// return commit's delete of that cycle, so a counter moves by at most one step per cycle.
module bloom_filter #(
  parameter int HASH_BITS = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [2:0][2:0][7:0]      lookup_select,
  output logic [2:0][3:0]           lookup_count,

  input  logic                      insert_valid,
  input  logic [2:0][HASH_BITS-1:0] insert_hash,
  output logic                      pending_valid,
  output logic [2:0][HASH_BITS-1:0] pending_hash,

  input  logic                      delete_valid,
  input  logic [2:0][HASH_BITS-1:0] delete_hash,
  input  logic [2:0][2:0][7:0]      delete_select
);

  localparam int SIZE = 2 ** HASH_BITS;

  logic [2:0][2:0][7:0] insert_select;
  logic [2:0][2:0][7:0] pending_select;

  hash_select #(
    .HASH_BITS (HASH_BITS)
  ) u_insert_select (
    .hash   (insert_hash),
    .select (insert_select)
  );

  // Insert register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= insert_valid;
    end
  end

  // The valid bit is folded into the first part of the select, which keeps it off the counters'
  // wide select fan-out
  always_ff @(posedge clk) begin
    pending_hash <= insert_hash;
    for (int bank = 0; bank < 3; bank++) begin
      pending_select[bank][0] <= insert_valid ? insert_select[bank][0] : 8'd0;
      pending_select[bank][1] <= insert_select[bank][1];
      pending_select[bank][2] <= insert_select[bank][2];
    end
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

  // Counter banks
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    // The counters are a packed array, because an unpacked one reads as a memory with a write
    // port for every counter, and its generic gate model then grows with the square of SIZE
    logic [SIZE-1:0][3:0] count;
    logic [SIZE-1:0]      up_select;
    logic [SIZE-1:0]      down_select;
    logic [7:0]           delete_low;
    logic [3:0]           low_value [SIZE/8];
    logic [3:0]           middle_value [SIZE/64];

    assign delete_low = delete_valid ? delete_select[bank][0] : 8'd0;

    always_comb begin
      for (int index = 0; index < SIZE; index++) begin
        up_select[index] = pending_select[bank][0][index%8] && pending_select[bank][1][(index/8)%8] && pending_select[bank][2][index/64];
        down_select[index] = delete_low[index%8] && delete_select[bank][1][(index/8)%8] && delete_select[bank][2][index/64];
      end
    end

    // An insert and a delete of one counter in the same cycle cancel
    for (genvar index = 0; index < SIZE; index++) begin : g_counter
      logic down_only;
      logic step;

      assign down_only = down_select[index] && !up_select[index];
      assign step = up_select[index] ^ down_select[index];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[index] <= 4'd0;
        end else begin
          count[index] <= count[index] + {{3{down_only}}, step};
        end
      end
    end

    // Lookup read, the low part of the hash at the leaves
    always_comb begin
      for (int group = 0; group < SIZE / 8; group++) begin
        low_value[group] = '0;
        for (int item = 0; item < 8; item++) begin
          low_value[group] = low_value[group] | ({4{lookup_select[bank][0][item]}} & count[8*group+item]);
        end
      end
      for (int group = 0; group < SIZE / 64; group++) begin
        middle_value[group] = '0;
        for (int item = 0; item < 8; item++) begin
          middle_value[group] = middle_value[group] | ({4{lookup_select[bank][1][item]}} & low_value[8*group+item]);
        end
      end
      lookup_count[bank] = '0;
      for (int item = 0; item < SIZE / 64; item++) begin
        lookup_count[bank] = lookup_count[bank] | ({4{lookup_select[bank][2][item]}} & middle_value[item]);
      end
    end

    // Checks
    no_increment_at_15: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
      !pending_valid || count[pending_hash[bank]] != 4'd15);
    no_decrement_at_0: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
      !delete_valid || count[delete_hash[bank]] != 4'd0);
  end

endmodule
