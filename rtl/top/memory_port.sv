// One memory port, registered in the top's strip under its slice in both directions. Requests
// pass a two-entry skid buffer, so the pins see only flops and the slice a registered ready. The
// slice counts a request as sent when the strip takes it, so a beat whose request still waits
// here is dropped in the strip, and a dropped second beat is reported two edges after the beat,
// where the slice would have reported it. The strip also counts every second beat that the
// slice cannot count, because its reset or its clamp is on.
module memory_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         slice_rst_n,
  input  logic         clamp_pass,

  input  logic         slice_req_valid,
  output logic         slice_req_ready,
  input  logic [39:0]  slice_req_addr,
  input  logic [5:0]   slice_req_tag,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [39:0]  req_addr,
  output logic [5:0]   req_tag,

  input  logic         rsp_valid,
  input  logic [5:0]   rsp_tag,
  input  logic         rsp_last,
  input  logic [255:0] rsp_data,

  output logic         slice_rsp_valid,
  output logic [5:0]   slice_rsp_tag,
  output logic         slice_rsp_last,
  output logic [255:0] slice_rsp_data,

  output logic         busy,
  output logic         drop_pulse
);

  logic         spare_valid;
  logic         spare_next;
  logic [39:0]  spare_addr;
  logic [5:0]   spare_tag;
  logic         in_take;
  logic [39:0]  offer_addr;
  logic [5:0]   offer_tag;
  logic [39:0]  next_addr;
  logic [5:0]   next_tag;
  logic [39:0]  stall_addr;
  logic [5:0]   stall_tag;
  logic         stall_spare;
  logic         open_valid;
  logic         beat_valid;
  logic [1:0]   held_valid;
  logic [5:0]   held_tag [2];
  logic         held_match;
  logic         drop_delay;
  logic         held_drop;
  logic         sent_delay;
  logic         sent_last;
  logic [2:0]   slice_reset_history;
  logic         slice_counts;

  assign in_take = slice_req_valid && slice_req_ready;

  // Next state of both stages
  // memN_req_ready arrives late in the cycle (465 ps of input delay), so it enters each
  // register's cone through a single gate at the end, with the rest computed from registers.
  // The stall terms below are the skid buffer's usual ones written around it.
  // The output stage loads zeros while nothing is offered, since the slice's request fields
  // are unknown after each power-up until its first request.
  assign offer_addr = slice_req_valid ? slice_req_addr : '0;
  assign offer_tag = slice_req_valid ? slice_req_tag : '0;
  assign next_addr = spare_valid ? spare_addr : offer_addr;
  assign next_tag = spare_valid ? spare_tag : offer_tag;
  assign stall_addr = req_valid ? req_addr : next_addr;
  assign stall_tag = req_valid ? req_tag : next_tag;
  assign stall_spare = req_valid && (spare_valid || in_take);
  assign open_valid = spare_valid || in_take;
  assign spare_next = !req_ready && stall_spare;

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= open_valid || (req_valid && !req_ready);
    end
  end

  always_ff @(posedge clk) begin
    req_addr <= req_ready ? next_addr : stall_addr;
    req_tag <= req_ready ? next_tag : stall_tag;
  end

  // Spare stage, filled when the pins stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      slice_req_ready <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      slice_req_ready <= !spare_next;
    end
  end

  // The spare stage copies every request the strip takes, because its contents count only
  // while spare_valid is 1. Its enable then leaves out memN_req_ready, whose budget is short.
  always_ff @(posedge clk) begin
    if (in_take) begin
      spare_addr <= slice_req_addr;
      spare_tag <= slice_req_tag;
    end
  end

  // The spare stage fills only behind a valid output stage, so req_valid alone tells that a
  // request is held. busy then leaves the strip straight from a register.
  assign busy = req_valid;

  // The check waits for the first reset, because the state is unknown or random before it, and
  // stops from the start of a scan test until the reset after it, because scan loads every flop.
  // Only the check reads the flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) spare_valid |-> req_valid);

  // Response beats
  // The held requests are copied at the edge that samples a beat and compared on the way to
  // the slice, which keeps the compare out of the pin's input budget. A beat at the edge that
  // transfers its request still finds it in the copy, and is dropped as the interface requires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      held_valid <= 2'b00;
      drop_delay <= 1'b0;
      held_drop <= 1'b0;
      sent_delay <= 1'b0;
      sent_last <= 1'b0;
    end else begin
      beat_valid <= rsp_valid;
      held_valid <= {spare_valid, req_valid};
      drop_delay <= beat_valid && held_match && slice_rsp_last;
      held_drop <= drop_delay;
      sent_delay <= slice_rsp_valid && slice_rsp_last;
      sent_last <= sent_delay;
    end
  end

  // Second beats the slice cannot count
  // The slice registers its reset, then takes a beat into a reset register and reports a drop
  // from a second one, and the report passes its clamp. A beat sent at an edge whose report
  // would find either register in reset, or the clamp on, is counted here instead. The copy of
  // the slice's reset register and the two stages behind it tell the first two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_reset_history <= 3'b000;
    end else begin
      slice_reset_history <= {slice_reset_history[1:0], slice_rst_n};
    end
  end

  assign slice_counts = clamp_pass && slice_reset_history[1] && slice_reset_history[2];
  assign drop_pulse = held_drop || (sent_last && !slice_counts);

  always_ff @(posedge clk) begin
    held_tag[0] <= req_tag;
    held_tag[1] <= spare_tag;
    slice_rsp_tag <= rsp_tag;
    slice_rsp_last <= rsp_last;
    slice_rsp_data <= rsp_data;
  end

  assign held_match = (held_valid[0] && held_tag[0] == slice_rsp_tag) || (held_valid[1] && held_tag[1] == slice_rsp_tag);
  assign slice_rsp_valid = beat_valid && !held_match;

endmodule
