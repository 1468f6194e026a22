// Index intake (T1): the index stream's boundary register with one skid entry, and the slot ring.
// idx_ready is a flip-flop, set only when the skid entry will be free, the power sequencer keeps
// the intake open and the ring has four free slots for the next group. Groups leave in order and
// take consecutive group numbers, so group g holds slots 4g to 4g+3.
module index_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [127:0] idx_data,
  input  logic [3:0]   idx_keep,

  input  logic         intake_open,
  input  logic         group_freed,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_index,
  output logic [3:0]   out_keep,
  output logic [7:0]   out_group,

  output logic         accepted,
  output logic [3:0]   accepted_keep,
  output logic         ring_empty,
  output logic         busy
);

  logic         take;
  logic         out_move;
  logic         spare_valid;
  logic [127:0] spare_index;
  logic [3:0]   spare_keep;
  logic [8:0]   groups_in_use;
  logic         spare_if_take;
  logic         spare_if_idle;
  logic [8:0]   groups_if_take;
  logic [8:0]   groups_if_idle;
  logic         ready_if_take;
  logic         ready_if_idle;

  assign take = idx_valid && idx_ready;
  assign out_move = !out_valid || out_ready;

  // Boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_move) begin
      out_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_move) begin
      out_index <= spare_valid ? spare_index : idx_data;
      out_keep <= spare_valid ? spare_keep : idx_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_group <= 8'd0;
    end else if (out_valid && out_ready) begin
      out_group <= out_group + 8'd1;
    end
  end

  // Next state with and without a transfer. idx_valid arrives late in the cycle, so it only
  // chooses between the two at the flip-flops. A transfer needs idx_ready, so the skid entry
  // is empty then.
  assign spare_if_take = !out_move;
  assign spare_if_idle = spare_valid && !out_move;
  assign groups_if_take = group_freed ? groups_in_use : groups_in_use + 9'd1;
  assign groups_if_idle = group_freed ? groups_in_use - 9'd1 : groups_in_use;
  assign ready_if_take = !spare_if_take && intake_open && !groups_if_take[8];
  assign ready_if_idle = !spare_if_idle && intake_open && !groups_if_idle[8];

  // Skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= take ? spare_if_take : spare_if_idle;
    end
  end

  // An empty skid entry follows the index bus, so idx_valid drives no data enable
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_index <= idx_data;
      spare_keep <= idx_keep;
    end
  end

  // Slot ring, counted in groups of four slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_in_use <= 9'd0;
      idx_ready <= 1'b0;
    end else begin
      groups_in_use <= take ? groups_if_take : groups_if_idle;
      idx_ready <= take ? ready_if_take : ready_if_idle;
    end
  end

  // Accepted groups, for the index count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= take;
    end
  end

  always_ff @(posedge clk) begin
    accepted_keep <= idx_keep;
  end

  assign ring_empty = groups_in_use == 9'd0;
  assign busy = out_valid || spare_valid;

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) group_freed |-> groups_in_use != 9'd0);

endmodule
