// Drain (T6): reads the oldest group from the output buffer once all four of its slots are filled
// and sends it on the element stream. The check for the next group is made a cycle ahead, for the
// group after the one being read when a read is issued. Reads are issued against three credits, one
// for the output register and two for the queue behind it, because a credit comes back three cycles
// after its read.
module drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              head_complete,
  input  logic              next_complete,
  output logic              read_en,
  output logic [7:0]        read_group,
  input  logic [3:0][63:0]  read_data,
  input  logic [3:0]        read_keep,

  output logic              elem_valid,
  input  logic              elem_ready,
  output logic [255:0]      elem_data,
  output logic [3:0]        elem_keep,

  output logic              group_sent,
  output logic [3:0]        sent_keep
);

  logic         head_ready;
  logic [7:0]   next_group;
  logic [1:0]   credits;
  logic         read_pending;
  logic [259:0] arrival;
  logic         elem_take;
  logic         out_load;
  logic [259:0] spare [2];
  logic [1:0]   spare_count;
  logic         spare_read;
  logic         spare_write;
  logic         spare_push;
  logic         spare_pop;

  // In-order read
  assign read_en = head_ready && (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= 8'd0;
      next_group <= 8'd1;
      head_ready <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
      if (read_en) begin
        read_group <= next_group;
        next_group <= next_group + 8'd1;
        head_ready <= next_complete;
      end else begin
        head_ready <= head_complete;
      end
    end
  end

  // Lanes with keep 0 carry 0
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign arrival[64*lane +: 64] = read_keep[lane] ? read_data[lane] : 64'd0;
  end
  assign arrival[259:256] = read_keep;

  // Output register and its two-entry queue
  assign elem_take = elem_valid && elem_ready;
  assign out_load = !elem_valid || elem_ready;
  assign spare_pop = out_load && (spare_count != 2'd0);
  assign spare_push = read_pending && !(out_load && (spare_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
    end else if (out_load) begin
      elem_valid <= (spare_count != 2'd0) || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (spare_count != 2'd0) begin
        {elem_keep, elem_data} <= spare[spare_read];
      end else begin
        {elem_keep, elem_data} <= arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
    end else begin
      if (spare_push) begin
        spare_write <= !spare_write;
      end
      if (spare_pop) begin
        spare_read <= !spare_read;
      end
      if (spare_push && !spare_pop) begin
        spare_count <= spare_count + 2'd1;
      end else if (spare_pop && !spare_push) begin
        spare_count <= spare_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_push) begin
      spare[spare_write] <= arrival;
    end
  end

  // Credits for reads in flight and groups held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd3;
    end else if (read_en && !elem_take) begin
      credits <= credits - 2'd1;
    end else if (elem_take && !read_en) begin
      credits <= credits + 2'd1;
    end
  end

  // Sent groups free their slots and count their elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sent <= 1'b0;
    end else begin
      group_sent <= elem_take;
    end
  end

  always_ff @(posedge clk) begin
    sent_keep <= elem_keep;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) spare_push |-> (spare_count != 2'd2) || spare_pop);

endmodule
