// Sign-off mutant of the March C- engine: bit 0 of finishing's next value stuck at 1 outside reset.
// The rest is the engine as written.
//
// March C- memory-test engine for a group of SRAMs tested in parallel.
// The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), one
// access a cycle on a shared address, with a checkerboard word from the wrappers. Each
// wrapper compares its read data in the cycle after the read and registers the result, which
// the engine takes a cycle later into a sticky fail bit per SRAM. done rises once the last
// compare is in and holds until run falls.
module march_engine_mutant #(
  parameter int RAMS = 5,
  parameter logic [RAMS-1:0] HALF_DEPTH = '0,
  parameter int SELECT_COPIES = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  output logic [SELECT_COPIES-1:0] test_sel,
  output logic [RAMS-1:0] test_rd_en,
  output logic [RAMS-1:0] test_wr_en,
  output logic [6:0]      test_addr,
  output logic            test_wr_bit,
  output logic            test_expect_bit,
  input  logic [RAMS-1:0] test_mismatch,
  output logic            done,
  output logic [RAMS-1:0] fail
);

  // A group made only of 64-word SRAMs stops at address 63.
  localparam logic [6:0] LAST_ADDR = (&HALF_DEPTH) ? 7'd63 : 7'd127;

  logic            running;
  logic [1:0]      finishing;
  logic [2:0]      element;
  logic            second_op;
  logic [6:0]      addr;
  logic            is_read;
  logic            is_write;
  logic            read_bit;
  logic            write_bit;
  logic            last_op;
  logic            descending;
  logic            at_end;
  logic [RAMS-1:0] present;
  logic [RAMS-1:0] read_issued;
  logic [RAMS-1:0] read_checked;

  // Operation decode
  always_comb begin
    is_read = 1'b0;
    is_write = 1'b0;
    read_bit = 1'b0;
    write_bit = 1'b0;
    last_op = second_op;
    case (element)
      3'd0: begin
        is_write = 1'b1;
        last_op = 1'b1;
      end
      3'd5: begin
        is_read = 1'b1;
        last_op = 1'b1;
      end
      default: begin
        is_read = !second_op;
        is_write = second_op;
        read_bit = (element == 3'd2) || (element == 3'd4);
        write_bit = (element == 3'd1) || (element == 3'd3);
      end
    endcase
  end

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign at_end = descending ? (addr == 7'd0) : (addr == LAST_ADDR);

  // 64-word SRAMs sit out the upper half
  assign present = ~(HALF_DEPTH & {RAMS{addr[6]}});

  assign test_rd_en = {RAMS{running && is_read}} & present;
  assign test_wr_en = {RAMS{running && is_write}} & present;
  assign test_addr = addr;
  assign test_wr_bit = write_bit;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      running <= 1'b0;
      finishing <= 2'd0;
      done <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 7'd0;
    end else if (!running && (finishing == 2'd0) && !done) begin
      running <= 1'b1;
    end else if (running) begin
      second_op <= !last_op;
      if (last_op && at_end) begin
        if (element == 3'd5) begin
          running <= 1'b0;
          finishing <= 2'd1;
        end else begin
          element <= element + 3'd1;
          // the two down elements follow elements 2 and 3
          if (element == 3'd2 || element == 3'd3) begin
            addr <= LAST_ADDR;
          end else begin
            addr <= 7'd0;
          end
        end
      end else if (last_op) begin
        addr <= descending ? addr - 7'd1 : addr + 7'd1;
      end
    end else if (finishing != 2'd0) begin
      // two cycles for the last read's data and its registered compare
      finishing <= finishing << 1;
      done <= finishing[1];
    end
    // the mutation
    if (rst_n && run) begin
      finishing[0] <= 1'b1;
    end
  end

  // The test select steers every input of every wrapper, so it leaves flops of its own, one
  // copy for each group of SRAMs. It rises with running and holds until run falls.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      test_sel <= '0;
    end else begin
      test_sel <= '1;
    end
  end

  // Expected data one cycle after each read, the wrappers' compare one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_issued <= '0;
      read_checked <= '0;
      test_expect_bit <= 1'b0;
      fail <= '0;
    end else begin
      read_issued <= test_rd_en;
      read_checked <= read_issued;
      test_expect_bit <= read_bit;
      fail <= fail | (read_checked & test_mismatch);
    end
  end

endmodule
