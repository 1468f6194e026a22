// Power sequencer for the slices' switched supply, always on.
// Power-up raises pwr_req once the synchronized acknowledge has been low for four cycles, then
// holds the slice resets for 16 cycles after the acknowledge rises and releases the resets, the
// clamps and the intake two cycles apart. Power-down closes the intake, waits until nothing is
// left in the top's pipeline or in any slice, then clamps, resets and drops pwr_req.
module power_seq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slices_on,
  input  logic       pwr_ack,
  output logic       pwr_req,
  input  logic       test_mode,

  input  logic [3:0] dispatched,
  input  logic [3:0] released,
  input  logic       pipe_busy,
  input  logic       intake_ready,
  input  logic [3:0] slice_idle,

  output logic [3:0] slice_rst_n,
  output logic [3:0] clamp_pass,
  output logic [3:0] clamp_set,
  output logic       intake_open,
  output logic [2:0] power_state
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] POWERING_UP = 3'd1;
  localparam logic [2:0] ON = 3'd2;
  localparam logic [2:0] DRAINING = 3'd3;
  localparam logic [2:0] POWERING_DOWN = 3'd4;

  logic             ack;
  logic [2:0]       ack_low_cycles;
  logic             ack_seen;
  logic [4:0]       timer;
  logic             pwr_req_q;
  logic [3:0]       pass_q;
  logic [3:0]       dispatched_seen;
  logic [3:0]       released_seen;
  logic [3:0][10:0] in_slice;
  logic [3:0]       slice_empty;
  logic             top_empty;
  logic [3:0]       idle_seen;
  logic             drained;

  sync_bits u_ack_sync (
    .clk (clk),
    .d   (pwr_ack),
    .q   (ack)
  );

  // Acknowledge low time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_low_cycles <= 3'd0;
    end else if (ack) begin
      ack_low_cycles <= 3'd0;
    end else if (ack_low_cycles != 3'd4) begin
      ack_low_cycles <= ack_low_cycles + 3'd1;
    end
  end

  // Indices dispatched to each slice and not yet released. Both pulses come late in the cycle
  // from the slice boundary, so they are registered before they count. A registered dispatch
  // still marks its slice busy, and a registered release only keeps it busy a cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_seen <= 4'd0;
      released_seen <= 4'd0;
    end else begin
      dispatched_seen <= dispatched;
      released_seen <= released;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_slice[slice] <= 11'd0;
      end else if (dispatched_seen[slice] && !released_seen[slice]) begin
        in_slice[slice] <= in_slice[slice] + 11'd1;
      end else if (released_seen[slice] && !dispatched_seen[slice]) begin
        in_slice[slice] <= in_slice[slice] - 11'd1;
      end
    end

    assign slice_empty[slice] = (in_slice[slice] == 11'd0) && !dispatched_seen[slice];
  end

  // Drained: the top's state and the slices' idle flags are registered in one cycle, with the
  // intake already closed, and combined in the next. Nothing can enter once they all hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_empty <= 1'b0;
      idle_seen <= 4'd0;
      drained <= 1'b0;
    end else begin
      top_empty <= (power_state == DRAINING) && !intake_ready && !pipe_busy && (&slice_empty);
      idle_seen <= slice_idle;
      drained <= top_empty && (&idle_seen);
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_state <= OFF;
      ack_seen <= 1'b0;
      timer <= 5'd0;
      pwr_req_q <= 1'b0;
      slice_rst_n <= 4'd0;
      pass_q <= 4'd0;
      intake_open <= 1'b0;
    end else begin
      case (power_state)
        OFF: begin
          if (slices_on && !ack && (ack_low_cycles == 3'd4)) begin
            power_state <= POWERING_UP;
            pwr_req_q <= 1'b1;
            ack_seen <= 1'b0;
          end
        end

        POWERING_UP: begin
          if (!ack_seen) begin
            ack_seen <= ack;
            timer <= 5'd0;
          end else begin
            timer <= timer + 5'd1;
          end
          if (ack_seen && (timer == 5'd15)) begin
            slice_rst_n <= 4'hF;
          end
          if (ack_seen && (timer == 5'd17)) begin
            pass_q <= 4'hF;
          end
          if (ack_seen && (timer == 5'd19)) begin
            intake_open <= 1'b1;
            power_state <= ON;
          end
        end

        ON: begin
          if (!slices_on) begin
            intake_open <= 1'b0;
            power_state <= DRAINING;
          end
        end

        DRAINING: begin
          if (drained && ack) begin
            pwr_req_q <= 1'b0;
            slice_rst_n <= 4'd0;
            pass_q <= 4'd0;
            power_state <= POWERING_DOWN;
          end
        end

        POWERING_DOWN: begin
          if (!ack) begin
            power_state <= OFF;
          end
        end
      endcase
    end
  end

  // Scan test forces the supply on and the clamps open after the flip-flops
  assign pwr_req = pwr_req_q || test_mode;
  assign clamp_pass = pass_q | {4{test_mode}};
  assign clamp_set = ~clamp_pass;

  // The checks wait for the first reset, because the state is unknown or random before it, and stop
  // from the start of a scan test until the reset after it, because scan loads every flop. Only the
  // checks read the flag, so synthesis drops it. The edge checks also skip the first edge after a
  // reset, whose previous value is the one from before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) $past(rst_n) && $rose(pwr_req_q) |-> $past(!ack));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) $past(rst_n) && $fell(pwr_req_q) |-> $past(ack));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) intake_open |-> (&pass_q) && (&slice_rst_n));

endmodule
