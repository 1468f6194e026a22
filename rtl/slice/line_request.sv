// Line requests of S5: an input register, a short queue of whole requests and the memory port's
// register slice, whose valid, address and tag leave flops. An empty queue passes a request
// straight on. Once the short queue is full, later requests wait as bare tags in a spill queue
// with a place for every line-buffer slot, so S3 never waits for the port. A spilled request
// gets its line back from the entry store, through the slot-to-entry map, as it moves up. Each
// transfer at the port is registered with its tag for the line buffer.
module line_request #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        request_valid,
  input  logic [39:0] request_line,
  input  logic [5:0]  request_tag,

  output logic [5:0]  fetch_slot,
  input  logic [6:0]  fetch_entry,
  output logic        fetch_read,
  output logic [6:0]  fetch_read_entry,
  input  logic        entry_busy,
  input  logic [39:0] entry_line,

  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [39:0] mem_req_addr,
  output logic [5:0]  mem_req_tag,

  output logic        sent_valid,
  output logic [5:0]  sent_tag,

  output logic        busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_MAP,
    FETCH_READ,
    FETCH_DATA
  } fetch_state_t;

  logic                    input_valid;
  logic [45:0]             input_data;
  logic [45:0]             queue [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_count_next;
  logic                    queue_empty;
  logic                    queue_room;
  logic                    direct;
  logic                    bypass;
  logic                    input_push;
  logic                    fetch_push;
  logic                    push;
  logic [45:0]             push_data;
  logic                    pop;
  logic                    port_in_valid;
  logic                    port_in_ready;
  logic [45:0]             port_in_data;

  logic [5:0]              spill [64];
  logic [5:0]              spill_write_pointer;
  logic [5:0]              spill_read_pointer;
  logic [6:0]              spill_count;
  logic                    spill_empty;
  logic                    spill_push;
  logic                    spill_pop;
  fetch_state_t            fetch_state;
  logic [5:0]              fetch_tag;
  logic                    transfer_valid;
  logic [5:0]              transfer_tag;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= {request_line, request_tag};
  end

  // Routing. While anything is spilled or being fetched, a new request spills behind it, which
  // keeps the port in allocation order.
  assign queue_empty = queue_count == '0;
  assign pop = !queue_empty && port_in_ready;
  assign queue_room = queue_count != (POINTER_BITS+1)'(DEPTH) || pop;
  assign direct = spill_empty && fetch_state == FETCH_IDLE;
  assign bypass = input_valid && direct && queue_empty && port_in_ready;
  assign input_push = input_valid && direct && !bypass && queue_room;
  assign spill_push = input_valid && !bypass && !input_push;
  assign fetch_push = fetch_state == FETCH_DATA;

  // Queue
  assign push = input_push || fetch_push;
  assign push_data = fetch_push ? {entry_line, fetch_tag} : input_data;
  assign port_in_valid = (input_valid && direct) || !queue_empty;
  assign port_in_data = queue_empty ? input_data : queue[read_pointer];
  assign queue_count_next = queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_data;
    end
  end

  // Spill queue of tags
  assign spill_empty = spill_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_write_pointer <= '0;
      spill_read_pointer <= '0;
      spill_count <= '0;
    end else begin
      spill_write_pointer <= spill_write_pointer + 6'(spill_push);
      spill_read_pointer <= spill_read_pointer + 6'(spill_pop);
      spill_count <= spill_count + 7'(spill_push) - 7'(spill_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (spill_push) begin
      spill[spill_write_pointer] <= input_data[5:0];
    end
  end

  // Line fetch of the oldest spilled request: map, entry store read, queue. A fetch starts only
  // while the queue will have room when its line comes, since only fetches fill the queue then.
  assign spill_pop = !spill_empty && (fetch_state == FETCH_IDLE || fetch_state == FETCH_DATA) && queue_count_next != (POINTER_BITS+1)'(DEPTH);
  assign fetch_slot = fetch_tag;
  assign fetch_read = fetch_state == FETCH_READ && !entry_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (spill_pop) begin
            fetch_state <= FETCH_MAP;
          end
        end
        FETCH_MAP: begin
          fetch_state <= FETCH_READ;
        end
        FETCH_READ: begin
          if (fetch_read) begin
            fetch_state <= FETCH_DATA;
          end
        end
        default: begin
          fetch_state <= spill_pop ? FETCH_MAP : FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (spill_pop) begin
      fetch_tag <= spill[spill_read_pointer];
    end
    if (fetch_state == FETCH_MAP) begin
      fetch_read_entry <= fetch_entry;
    end
  end

  // Memory port
  skid_buffer #(
    .WIDTH (46)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_in_valid),
    .in_ready  (port_in_ready),
    .in_data   (port_in_data),
    .out_valid (mem_req_valid),
    .out_ready (mem_req_ready),
    .out_data  ({mem_req_addr, mem_req_tag})
  );

  // Transfers
  // The top registers every response beat once before the slice does, so a transfer is
  // reported one edge later too. A beat sent at the edge that takes its request then still
  // finds its slot not expecting it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_valid <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      transfer_valid <= mem_req_valid && mem_req_ready;
      sent_valid <= transfer_valid;
    end
  end

  always_ff @(posedge clk) begin
    transfer_tag <= mem_req_tag;
    sent_tag <= transfer_tag;
  end

  assign busy = input_valid || !queue_empty || mem_req_valid || !spill_empty || fetch_state != FETCH_IDLE;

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

  // Checks
  queue_never_overflows: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !push || queue_count != (POINTER_BITS+1)'(DEPTH) || pop);
  spill_never_overflows: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !spill_push || spill_count != 7'd64);
  one_push: assert property (@(posedge clk) rst_n && reset_seen && !test_mode |->
    !(input_push && fetch_push));

endmodule
