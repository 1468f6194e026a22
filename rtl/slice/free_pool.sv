// Free numbers of a pool (line-buffer slots or waiter records) as a bitmap. One free number is
// taken out ahead into a candidate register, so that a number can be handed out in every cycle
// without a search on the taking path. A count of numbers in use tells when the pool is full.
module free_pool #(
  parameter int COUNT = 64,
  parameter int INDEX_BITS = $clog2(COUNT)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  output logic                  available,
  output logic [INDEX_BITS-1:0] candidate,
  input  logic                  take,

  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_index,

  output logic                  none_used
);

  logic [COUNT-1:0]      free_map;
  logic                  free_any;
  logic [COUNT-1:0]      free_first;
  logic [INDEX_BITS-1:0] free_index;
  logic                  load;
  logic [COUNT-1:0]      released;
  logic [INDEX_BITS:0]   used;

  first_set #(
    .WIDTH (COUNT)
  ) u_first (
    .bits    (free_map),
    .any     (free_any),
    .one_hot (free_first),
    .index   (free_index)
  );

  assign load = take || !available;
  assign released = release_valid ? (COUNT'(1) << release_index) : '0;

  // Candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 1'b0;
      candidate <= '0;
    end else if (load) begin
      available <= free_any;
      candidate <= free_index;
    end
  end

  // Bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else if (load) begin
      free_map <= (free_map & ~free_first) | released;
    end else begin
      free_map <= free_map | released;
    end
  end

  // Numbers in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      case ({take, release_valid})
        2'b10: used <= used + 1'b1;
        2'b01: used <= used - 1'b1;
        default: used <= used;
      endcase
    end
  end

  assign none_used = used == '0;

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
  take_only_available: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |-> !take || available);
  release_only_used: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !release_valid || (!free_map[release_index] && !(available && candidate == release_index)));

endmodule
