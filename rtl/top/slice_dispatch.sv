// Slice dispatch (T3): sixteen lane queues, four per slice, and one request register per slice.
// Each slice takes one index a cycle. A queue per slice holds each waiting group's number and
// lane mask in order, so a slice serves the lanes of its oldest group lowest lane first, and an
// index whose slice has nothing waiting goes straight from address formation to the request
// register. A group moves on only when every queue has room for it, known one cycle ahead.
module slice_dispatch #(
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [3:0]          in_keep,
  input  logic [7:0]          in_group,
  input  logic                in_wide,
  input  logic [3:0][1:0]     in_slice,
  input  logic [3:0][39:0]    in_line,
  input  logic [3:0][3:0]     in_word,

  output logic [3:0]          req_valid,
  input  logic [3:0]          req_ready,
  output logic [3:0][9:0]     req_slot,
  output logic [3:0][39:0]    req_line,
  output logic [3:0][3:0]     req_word,
  output logic [3:0]          req_wide,

  output logic [3:0]          dispatched,
  output logic                busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = 44;
  localparam int ORDER_BITS = 13;

  logic                       take;
  logic                       room;
  logic [3:0]                 room_next;
  logic [3:0][3:0]            arriving;
  logic [3:0][ENTRY_BITS-1:0] in_entry;
  logic [3:0]                 slice_busy;

  assign in_ready = room;
  assign take = in_valid && room;

  // Arriving indices by slice and lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_in
    assign in_entry[lane] = {in_word[lane], in_line[lane]};
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign arriving[slice][lane] = take && in_keep[lane] && (in_slice[lane] == slice);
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

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0]                 current;
    logic [3:0]                 current_next;
    logic [7:0]                 current_group;
    logic                       current_wide;
    logic [8:0]                 loaded;
    logic                       from_queue;
    logic [3:0]                 offered;
    logic [1:0]                 lane;
    logic                       load;
    logic                       fire;
    logic [3:0]                 served;
    logic [3:0]                 rest;
    logic [3:0]                 remaining;
    logic [ENTRY_BITS-1:0]      selected;
    logic [3:0][ENTRY_BITS-1:0] queue_head;
    logic [3:0][COUNT_BITS-1:0] queue_count;
    logic [3:0]                 queue_room;
    logic                       order_push;
    logic                       order_pop;
    logic [ORDER_BITS-1:0]      order_head;
    logic [COUNT_BITS-1:0]      order_count;

    // Oldest group first, lowest lane first
    assign from_queue = current != 4'd0;
    assign offered = from_queue ? current : arriving[slice];

    always_comb begin
      lane = 2'd0;
      for (int candidate = 3; candidate >= 0; candidate--) begin
        if (offered[candidate]) begin
          lane = candidate[1:0];
        end
      end
    end

    assign load = !req_valid[slice] || req_ready[slice];
    assign fire = (offered != 4'd0) && load;
    assign served = fire ? (4'd1 << lane) : 4'd0;
    assign selected = from_queue ? queue_head[lane] : in_entry[lane];

    // Lane queues
    for (genvar queue_lane = 0; queue_lane < 4; queue_lane++) begin : g_queue
      logic push;
      logic pop;

      assign push = arriving[slice][queue_lane] && (from_queue || !served[queue_lane]);
      assign pop = from_queue && served[queue_lane];

      flop_queue #(
        .WIDTH (ENTRY_BITS),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (push),
        .push_data (in_entry[queue_lane]),
        .pop       (pop),
        .head      (queue_head[queue_lane]),
        .second    (),
        .count     (queue_count[queue_lane])
      );

      assign queue_room[queue_lane] = (32'(queue_count[queue_lane]) + 32'(arriving[slice][queue_lane])) < DEPTH;
    end

    // Group order: number, width and lanes of each waiting group behind the current one
    assign rest = from_queue ? arriving[slice] : (arriving[slice] & ~served);
    assign remaining = current & ~served;

    always_comb begin
      order_push = 1'b0;
      order_pop = 1'b0;
      loaded = {in_group, in_wide};
      if (remaining != 4'd0) begin
        current_next = remaining;
        order_push = rest != 4'd0;
      end else if (order_count != '0) begin
        current_next = order_head[3:0];
        loaded = order_head[12:4];
        order_pop = 1'b1;
        order_push = rest != 4'd0;
      end else begin
        current_next = rest;
      end
    end

    flop_queue #(
      .WIDTH (ORDER_BITS),
      .DEPTH (DEPTH)
    ) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (order_push),
      .push_data ({in_group, in_wide, rest}),
      .pop       (order_pop),
      .head      (order_head),
      .second    (),
      .count     (order_count)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current <= 4'd0;
      end else begin
        current <= current_next;
      end
    end

    always_ff @(posedge clk) begin
      if (remaining == 4'd0) begin
        current_group <= loaded[8:1];
        current_wide <= loaded[0];
      end
    end

    assign room_next[slice] = (&queue_room) && ((32'(order_count) + 32'(arriving[slice] != 4'd0)) < DEPTH);

    // Request register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[slice] <= 1'b0;
      end else if (load) begin
        req_valid[slice] <= fire;
      end
    end

    always_ff @(posedge clk) begin
      if (fire) begin
        req_slot[slice] <= {from_queue ? current_group : in_group, lane};
        req_wide[slice] <= from_queue ? current_wide : in_wide;
        req_word[slice] <= selected[43:40];
        req_line[slice] <= selected[39:0];
      end
    end

    assign dispatched[slice] = req_valid[slice] && req_ready[slice];
    assign slice_busy[slice] = from_queue || req_valid[slice];

    // With no current group, nothing of this slice may wait
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
      !from_queue |-> (order_count == '0) && (queue_count == '0));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= &room_next;
    end
  end

  assign busy = |slice_busy;

endmodule
