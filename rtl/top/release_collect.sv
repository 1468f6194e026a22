// Release collection (T5): sixteen queues, one per slice and output bank, in front of the eight
// output-buffer SRAMs. A release is written into its queue at the transfer edge, and rel_ready is
// a flip-flop, set while every queue of the slice has room. Each SRAM takes one write a cycle
// through a write register, chosen round robin over the slices from the queue heads that target
// it, whose halves are kept in flip-flops so that the choice starts from flip-flops.
module release_collect #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [3:0]             rel_valid,
  output logic [3:0]             rel_ready,
  input  logic [3:0][9:0]        rel_slot,
  input  logic [3:0][63:0]       rel_data,

  output logic [3:0][1:0]        write_en,
  output logic [3:0][1:0][6:0]   write_row,
  output logic [3:0][1:0][63:0]  write_data,

  output logic [3:0]             released,
  output logic                   busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [3:0]                   transfer;
  logic [3:0][3:0][71:0]        head;
  logic [3:0][3:0][71:0]        second;
  logic [3:0][3:0]              head_half;
  logic [3:0][3:0][COUNT_BITS-1:0] count;
  logic [3:0][3:0]              pop;
  logic [3:0][3:0]              room_if_push;
  logic [3:0][3:0]              room_if_idle;
  logic [3:0][3:0]              ready_if_push;
  logic [3:0][1:0][3:0]         request;
  logic [3:0][1:0][3:0]         grant;
  logic [3:0][3:0]              queue_busy;

  assign transfer = rel_valid & rel_ready;
  assign released = transfer;

  // Queues by slice and bank; an entry holds slot bits 9:2 and the element
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic push;
      logic full;
      logic nearly_full;

      assign push = transfer[slice] && (rel_slot[slice][1:0] == bank);
      assign pop[slice][bank] = grant[bank][0][slice] || grant[bank][1][slice];

      flop_queue #(
        .WIDTH (72),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (push),
        .push_data ({rel_slot[slice][9:2], rel_data[slice]}),
        .pop       (pop[slice][bank]),
        .head      (head[slice][bank]),
        .second    (second[slice][bank]),
        .count     (count[slice][bank])
      );

      // Half of the head after this cycle
      always_ff @(posedge clk) begin
        if (pop[slice][bank]) begin
          head_half[slice][bank] <= (count[slice][bank] > COUNT_BITS'(1)) ? second[slice][bank][64] : rel_slot[slice][2];
        end else if (count[slice][bank] == '0) begin
          head_half[slice][bank] <= rel_slot[slice][2];
        end
      end

      // Room for a release in the next cycle, with and without a release into this queue now
      assign full = count[slice][bank] == COUNT_BITS'(DEPTH);
      assign nearly_full = count[slice][bank] >= COUNT_BITS'(DEPTH - 1);
      assign room_if_push[slice][bank] = pop[slice][bank] ? !full : !nearly_full;
      assign room_if_idle[slice][bank] = pop[slice][bank] || !full;
      assign queue_busy[slice][bank] = count[slice][bank] != '0;

      for (genvar half = 0; half < 2; half++) begin : g_half
        assign request[bank][half][slice] = (count[slice][bank] != '0) && (head_half[slice][bank] == half);
      end
    end

    // The release, which comes late from the slice, only chooses among answers prepared for
    // each queue it may go to and for none
    for (genvar bank = 0; bank < 4; bank++) begin : g_ready
      assign ready_if_push[slice][bank] = room_if_push[slice][bank] && (&(room_if_idle[slice] | (4'd1 << bank)));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rel_ready[slice] <= 1'b0;
      end else begin
        rel_ready[slice] <= transfer[slice] ? ready_if_push[slice][rel_slot[slice][1:0]] : (&room_if_idle[slice]);
      end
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

  // One write per SRAM a cycle, round robin over the slices
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [1:0]  first;
      logic [1:0]  winner;
      logic [71:0] chosen;

      always_comb begin
        grant[bank][half] = 4'd0;
        winner = first;
        for (int step = 3; step >= 0; step--) begin
          if (request[bank][half][2'(first + step)]) begin
            winner = 2'(first + step);
          end
        end
        if (request[bank][half] != 4'd0) begin
          grant[bank][half][winner] = 1'b1;
        end
      end

      always_comb begin
        chosen = '0;
        for (int slice = 0; slice < 4; slice++) begin
          if (grant[bank][half][slice]) begin
            chosen = chosen | head[slice][bank];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first <= 2'd0;
          write_en[bank][half] <= 1'b0;
        end else begin
          write_en[bank][half] <= request[bank][half] != 4'd0;
          if (request[bank][half] != 4'd0) begin
            first <= winner + 2'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        write_row[bank][half] <= chosen[71:65];
        write_data[bank][half] <= chosen[63:0];
      end

      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) $onehot0(grant[bank][half]));
    end
  end

  assign busy = (|queue_busy) || (|write_en);

  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode)
        (count[slice][bank] != '0) |-> (head_half[slice][bank] == head[slice][bank][64]));
    end
  end

endmodule
