// 32-bit event counter, counting by one, in two halves joined by a registered carry look-ahead
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        count_enable,
  output logic [31:0] value
);

  logic low_full;

  // low_full is 1 while the low half is 0xFFFF, so the high half steps without a 16-bit carry chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'd0;
      low_full <= 1'b0;
    end else if (count_enable) begin
      value[15:0] <= value[15:0] + 16'd1;
      low_full <= value[15:0] == 16'hFFFE;
      if (low_full) begin
        value[31:16] <= value[31:16] + 16'd1;
      end
    end
  end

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

  // Checks
  carry_matches_low_half: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |-> low_full == (value[15:0] == 16'hFFFF));

endmodule
