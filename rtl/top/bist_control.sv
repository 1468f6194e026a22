// Memory test on the clk side: run bit synchronizer, the output buffer's March engine and the results
module bist_control (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            run_request,
  output logic            run,

  output logic [3:0]      test_sel,
  output logic [7:0]      test_rd_en,
  output logic [7:0]      test_wr_en,
  output logic [6:0]      test_addr,
  output logic            test_wr_bit,
  output logic            test_expect_bit,
  input  logic [7:0]      test_mismatch,

  input  logic [3:0]      slice_done,
  input  logic [3:0][4:0] slice_fail,
  output logic            done,
  input  logic            done_seen_tck,
  output logic [27:0]     fail
);

  logic       top_done;
  logic [7:0] top_fail;
  logic       engines_done;
  logic       done_seen;

  sync_bits u_run_sync (
    .clk (clk),
    .d   (run_request),
    .q   (run)
  );

  march_engine #(
    .RAMS          (8),
    .SELECT_COPIES (4)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .test_sel        (test_sel),
    .test_rd_en      (test_rd_en),
    .test_wr_en      (test_wr_en),
    .test_addr       (test_addr),
    .test_wr_bit     (test_wr_bit),
    .test_expect_bit (test_expect_bit),
    .test_mismatch   (test_mismatch),
    .done            (top_done),
    .fail            (top_fail)
  );

  // Results to tck
  // done and the test access port's synchronized copy of it form a four-phase handshake. done
  // changes only after the port has seen its last value, and fail loads only while done and the
  // acknowledge are both 0. A capture with DONE at 1 then always holds the finished test's results,
  // even when rst_n or RUN = 0 stops the engines in the cycles before it.
  sync_bits u_done_seen_sync (
    .clk (clk),
    .d   (done_seen_tck),
    .q   (done_seen)
  );

  assign engines_done = top_done && (&slice_done);

  always_ff @(posedge clk) begin
    if (engines_done) begin
      done <= done || !done_seen;
    end else begin
      done <= done && !done_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!done && !done_seen) begin
      fail <= {slice_fail, top_fail};
    end
  end

endmodule
