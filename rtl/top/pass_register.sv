// Copy of one slice's clamp enable, placed beside the clamps that it drives
module pass_register (
  input  logic clk,
  input  logic rst_n,
  input  logic pass_next,
  input  logic test_mode,

  output logic pass
);

  logic pass_q;

  // Loaded from the sequencer's own next value, so every copy changes at the edge that
  // changes the sequencer's pass_q and never a cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
    end else begin
      pass_q <= pass_next;
    end
  end

  // Scan test holds the clamps open after the flop
  assign pass = pass_q | test_mode;

endmodule
