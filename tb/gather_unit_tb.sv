// Self-checking top-level testbench of the gather unit
`timescale 1ns/1ps

module gather_unit_tb;

  import gather_model::*;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.714;
  real tck_period_ns = 20.0;

  // Clocks
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b1;

  // Design ports
  logic rst_n = 1'b1;
  logic idx_valid = 1'b0;
  wire idx_ready;
  logic [127:0] idx_data = '0;
  logic [3:0] idx_keep = '0;
  wire elem_valid;
  logic elem_ready = 1'b0;
  wire [255:0] elem_data;
  wire [3:0] elem_keep;

  wire mem_req_valid [4];
  logic mem_req_ready [4] = '{4{1'b0}};
  wire [39:0] mem_req_addr [4];
  wire [5:0] mem_req_tag [4];
  logic mem_rsp_valid [4] = '{4{1'b0}};
  logic [5:0] mem_rsp_tag [4] = '{4{6'h0}};
  logic mem_rsp_last [4] = '{4{1'b0}};
  logic [255:0] mem_rsp_data [4] = '{4{256'h0}};

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  wire pwr_req;
  logic pwr_ack = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // The design sees every clk-domain input 100 ps after the bench drives it at the rising edge, so
  // that flops on gated clocks, which a cycle-based simulator may update after the bench's
  // nonblocking assignments of the same edge, still take the values of the cycle before.
  localparam real INPUT_DELAY_NS = 0.1;

  wire idx_valid_in;
  wire [127:0] idx_data_in;
  wire [3:0] idx_keep_in;
  wire elem_ready_in;
  wire mem_req_ready_in [4];
  wire mem_rsp_valid_in [4];
  wire [5:0] mem_rsp_tag_in [4];
  wire mem_rsp_last_in [4];
  wire [255:0] mem_rsp_data_in [4];
  wire ahb_hsel_in;
  wire [11:0] ahb_haddr_in;
  wire [1:0] ahb_htrans_in;
  wire ahb_hwrite_in;
  wire [2:0] ahb_hsize_in;
  wire [31:0] ahb_hwdata_in;
  wire ahb_hready_in;
  wire pwr_ack_in;

  assign #(INPUT_DELAY_NS) idx_valid_in = idx_valid;
  assign #(INPUT_DELAY_NS) idx_data_in = idx_data;
  assign #(INPUT_DELAY_NS) idx_keep_in = idx_keep;
  assign #(INPUT_DELAY_NS) elem_ready_in = elem_ready;
  assign #(INPUT_DELAY_NS) ahb_hsel_in = ahb_hsel;
  assign #(INPUT_DELAY_NS) ahb_haddr_in = ahb_haddr;
  assign #(INPUT_DELAY_NS) ahb_htrans_in = ahb_htrans;
  assign #(INPUT_DELAY_NS) ahb_hwrite_in = ahb_hwrite;
  assign #(INPUT_DELAY_NS) ahb_hsize_in = ahb_hsize;
  assign #(INPUT_DELAY_NS) ahb_hwdata_in = ahb_hwdata;
  assign #(INPUT_DELAY_NS) ahb_hready_in = ahb_hready;
  assign #(INPUT_DELAY_NS) pwr_ack_in = pwr_ack;

  for (genvar p = 0; p < 4; p++) begin : g_memory_inputs
    assign #(INPUT_DELAY_NS) mem_req_ready_in[p] = mem_req_ready[p];
    assign #(INPUT_DELAY_NS) mem_rsp_valid_in[p] = mem_rsp_valid[p];
    assign #(INPUT_DELAY_NS) mem_rsp_tag_in[p] = mem_rsp_tag[p];
    assign #(INPUT_DELAY_NS) mem_rsp_last_in[p] = mem_rsp_last[p];
    assign #(INPUT_DELAY_NS) mem_rsp_data_in[p] = mem_rsp_data[p];
  end

  gather_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .idx_valid     (idx_valid_in),
    .idx_ready     (idx_ready),
    .idx_data      (idx_data_in),
    .idx_keep      (idx_keep_in),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready_in),
    .elem_data     (elem_data),
    .elem_keep     (elem_keep),
    .mem0_req_valid(mem_req_valid[0]),
    .mem0_req_ready(mem_req_ready_in[0]),
    .mem0_req_addr (mem_req_addr[0]),
    .mem0_req_tag  (mem_req_tag[0]),
    .mem0_rsp_valid(mem_rsp_valid_in[0]),
    .mem0_rsp_tag  (mem_rsp_tag_in[0]),
    .mem0_rsp_last (mem_rsp_last_in[0]),
    .mem0_rsp_data (mem_rsp_data_in[0]),
    .mem1_req_valid(mem_req_valid[1]),
    .mem1_req_ready(mem_req_ready_in[1]),
    .mem1_req_addr (mem_req_addr[1]),
    .mem1_req_tag  (mem_req_tag[1]),
    .mem1_rsp_valid(mem_rsp_valid_in[1]),
    .mem1_rsp_tag  (mem_rsp_tag_in[1]),
    .mem1_rsp_last (mem_rsp_last_in[1]),
    .mem1_rsp_data (mem_rsp_data_in[1]),
    .mem2_req_valid(mem_req_valid[2]),
    .mem2_req_ready(mem_req_ready_in[2]),
    .mem2_req_addr (mem_req_addr[2]),
    .mem2_req_tag  (mem_req_tag[2]),
    .mem2_rsp_valid(mem_rsp_valid_in[2]),
    .mem2_rsp_tag  (mem_rsp_tag_in[2]),
    .mem2_rsp_last (mem_rsp_last_in[2]),
    .mem2_rsp_data (mem_rsp_data_in[2]),
    .mem3_req_valid(mem_req_valid[3]),
    .mem3_req_ready(mem_req_ready_in[3]),
    .mem3_req_addr (mem_req_addr[3]),
    .mem3_req_tag  (mem_req_tag[3]),
    .mem3_rsp_valid(mem_rsp_valid_in[3]),
    .mem3_rsp_tag  (mem_rsp_tag_in[3]),
    .mem3_rsp_last (mem_rsp_last_in[3]),
    .mem3_rsp_data (mem_rsp_data_in[3]),
    .ahb_hsel      (ahb_hsel_in),
    .ahb_haddr     (ahb_haddr_in),
    .ahb_htrans    (ahb_htrans_in),
    .ahb_hwrite    (ahb_hwrite_in),
    .ahb_hsize     (ahb_hsize_in),
    .ahb_hwdata    (ahb_hwdata_in),
    .ahb_hready    (ahb_hready_in),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ELEM_SIZE = 12'h00C;
  localparam logic [11:0] REG_BASE_LO = 12'h010;
  localparam logic [11:0] REG_BASE_HI = 12'h014;
  localparam logic [11:0] REG_INDEX_COUNT = 12'h018;
  localparam logic [11:0] REG_ELEMENT_COUNT = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h020;
  localparam logic [11:0] REG_STALL_COUNT = 12'h030;

  localparam int STATE_OFF = 0;
  localparam int STATE_POWERING_UP = 1;
  localparam int STATE_ON = 2;
  localparam int STATE_DRAINING = 3;
  localparam int STATE_POWERING_DOWN = 4;

  // Test access instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_7001;

  // Results
  int error_count = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycle = 200000;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void report(string message);
    $display("CHECK cycle %0d: %s", cycle, message);
  endfunction

  task automatic end_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d errors=%0d", test_name, seed, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Reset view
  // The unit's logic counts as in reset for a cycle that ends at an edge where rst_n is low, and for
  // the first two edges after rst_n rises, since rst_n is released through two flip-flops.
  int reset_low_edges = 0;
  int reset_high_edges = 1000;
  bit reset_seen = 1'b0;
  bit in_reset = 1'b1;
  bit outputs_idle_expected = 1'b0;
  bit checks_on = 1'b0;
  bit tap_reset_seen = 1'b0;
  bit random_inputs = 1'b0;
  bit scan_shifted = 1'b0;

  task automatic track_reset();
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= 2) begin
        reset_seen = 1'b1;
      end
    end else begin
      if (reset_high_edges < 1000) begin
        reset_high_edges++;
      end
      reset_low_edges = 0;
    end
    in_reset = !rst_n || reset_high_edges <= 2;
    outputs_idle_expected = reset_seen && ((!rst_n && reset_low_edges >= 2) || (rst_n && reset_high_edges <= 2));
    checks_on = reset_seen && !in_reset && !random_inputs;
  endtask

  // Shadow of the address registers, for address formation in the scoreboard
  address_t shadow_base = '0;
  bit shadow_wide = 1'b0;

  // Index source
  typedef struct {
    logic [127:0] data;
    logic [3:0] keep;
  } index_group_t;

  index_group_t index_queue[$];
  int offer_percent = 100;
  int withdraw_percent = 0;

  // Element sink
  int elem_ready_percent = 100;
  int elem_ready_period = 0;
  int elem_ready_stop = 0;

  // Scoreboard
  typedef struct {
    logic [255:0] data;
    logic [3:0] keep;
    logic [41:0] keys [4];
    longint unsigned accepted;
  } expected_group_t;

  expected_group_t expected[$];
  int unsigned line_needed [logic [41:0]];
  int unsigned line_indices [logic [41:0]];
  int unsigned line_requests [logic [41:0]];
  longint unsigned line_request_cycle [logic [41:0]];
  longint unsigned groups_accepted = 0;
  longint unsigned groups_delivered = 0;
  longint unsigned indices_accepted = 0;
  longint unsigned elements_delivered = 0;
  longint unsigned last_accept_cycle = 0;
  longint unsigned slice_accept_cycle [4] = '{4{64'd0}};
  longint unsigned element_transfer_cycle = 0;
  bit element_pending = 1'b0;
  logic [255:0] element_held_data = '0;
  logic [3:0] element_held_keep = '0;

  // Memory controllers
  int memory_latency = 100;
  int latency_spread = 0;
  int request_spacing = 4;
  int beat_gap_max = 0;
  longint unsigned return_edge [logic [41:0]];
  int returns_late = 0;
  bit interleave = 1'b0;
  int ready_percent = 100;
  bit hold_responses = 1'b0;
  bit idle_noise = 1'b0;
  bit beats_during_reset = 1'b0;
  bit outstanding [4][64];
  line_t outstanding_line [4][64];
  longint unsigned beat_due [4][64][2];
  bit beat_sent [4][64][2];
  int outstanding_count [4] = '{4{0}};
  logic [2:0] beat_history [4] = '{4{3'b000}};
  longint unsigned last_request_accept [4] = '{4{64'd0}};
  longint unsigned requests_accepted [4] = '{4{64'd0}};
  longint unsigned request_rise_cycle [4] = '{4{64'd0}};
  bit request_pending [4] = '{4{1'b0}};
  line_t request_held_addr [4] = '{4{40'h0}};
  logic [5:0] request_held_tag [4] = '{4{6'h0}};
  bit request_valid_before [4] = '{4{1'b0}};
  int driven_kind [4] = '{4{0}};
  logic [5:0] driven_tag [4] = '{4{6'h0}};
  bit driven_last [4] = '{4{1'b0}};
  int inject_pending [4] = '{4{0}};
  int inject_gap = 0;
  int inject_wait [4] = '{4{0}};
  int stray_after_tag [4] = '{4{-1}};
  longint unsigned edge_beat_cycle [4] = '{4{64'd0}};
  logic [5:0] edge_beat_tag [4] = '{4{6'h0}};
  bit hold_ready [4] = '{4{1'b0}};
  bit hold_port [4] = '{4{1'b0}};
  int release_budget [4] = '{4{0}};
  bit release_named [4] = '{4{1'b0}};
  line_t release_line [4];
  bit released [4][64];
  int inject_step [4] = '{4{0}};
  longint unsigned script_edge [4][4];
  logic [5:0] script_tag [4][4];
  bit script_last [4][4];
  longint unsigned ready_pulse_edge [4] = '{4{64'd0}};
  int ready_period = 0;
  int ready_low_cycles = 0;
  logic [5:0] inject_tag [4] = '{4{6'h0}};
  longint unsigned injected_lines [4] = '{4{64'd0}};
  int stray_percent = 0;
  longint unsigned stray_lines [4] = '{4{64'd0}};

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 64; t++) begin
        outstanding[p][t] = 1'b0;
        outstanding_line[p][t] = '0;
        beat_due[p][t][0] = 0;
        beat_due[p][t][1] = 0;
        beat_sent[p][t][0] = 1'b0;
        beat_sent[p][t][1] = 1'b0;
        released[p][t] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        script_edge[p][i] = 0;
      end
    end
  end

  // Power controller
  localparam int SUPPLY_OFF = 0;
  localparam int SUPPLY_RISING = 1;
  localparam int SUPPLY_ON = 2;
  localparam int SUPPLY_FALLING = 3;

  int supply_state = SUPPLY_OFF;
  int supply_timer = 0;
  int power_rise_min = 2;
  int power_rise_max = 40;
  int power_fall_min = 2;
  int power_fall_max = 40;
  int reset_ack_timer = 0;
  int ack_high_edges = 0;
  int ack_low_edges = 0;
  logic pwr_req_before = 1'b0;
  logic test_mode_before = 1'b0;
  longint unsigned pwr_req_fall_cycle = 0;
  longint unsigned pwr_req_rise_cycle = 0;
  longint unsigned power_cycles_completed = 0;

  function automatic int random_between(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  // Memory port model
  task automatic drop_outstanding(int p);
    for (int t = 0; t < 64; t++) begin
      outstanding[p][t] = 1'b0;
    end
    outstanding_count[p] = 0;
    inject_step[p] = 0;
    inject_wait[p] = 0;
    stray_after_tag[p] = -1;
  endtask

  function automatic int lines_sharing_counter(int p, line_t line, int bank);
    int count;
    logic [15:0] index;
    count = 0;
    index = filter_index(line, bank);
    for (int t = 0; t < 64; t++) begin
      if (outstanding[p][t] && filter_index(outstanding_line[p][t], bank) == index) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic accept_request(int p);
    logic [5:0] tag;
    line_t line;
    logic [41:0] key;
    tag = mem_req_tag[p];
    line = mem_req_addr[p];
    key = {2'(p), line};
    if ($isunknown({tag, line})) begin
      fail($sformatf("port %0d: request with unknown address or tag", p));
      return;
    end
    if (outstanding[p][tag]) begin
      fail($sformatf("port %0d: request with tag %0d, which is still outstanding", p, tag));
    end
    for (int t = 0; t < 64; t++) begin
      if (outstanding[p][t] && outstanding_line[p][t] == line) begin
        fail($sformatf("port %0d: second outstanding request for line %h (tags %0d and %0d)", p, line, t, tag));
      end
    end
    if (!line_needed.exists(key) || line_needed[key] == 0) begin
      fail($sformatf("port %0d: request for line %h, which no index in flight needs", p, line));
    end
    if (line_requests.exists(key)) begin
      line_requests[key]++;
    end else begin
      line_requests[key] = 1;
    end
    if (!line_indices.exists(key) || line_requests[key] > line_indices[key]) begin
      fail($sformatf("port %0d: %0d requests for line %h, more than its indices", p, line_requests[key], line));
    end
    line_request_cycle[key] = cycle;
    outstanding[p][tag] = 1'b1;
    outstanding_line[p][tag] = line;
    outstanding_count[p]++;
    for (int bank = 0; bank < 3; bank++) begin
      if (lines_sharing_counter(p, line, bank) > 15) begin
        fail($sformatf("port %0d: line %h makes 16 outstanding lines on one counter of filter bank %0d", p, line, bank));
      end
    end
    beat_due[p][tag][0] = cycle + longint'(memory_latency) + longint'(random_between(0, latency_spread));

    // A line with a return edge of its own sends its first beat at that edge
    if (return_edge.exists(key)) begin
      if (return_edge[key] <= cycle) begin
        returns_late++;
      end
      beat_due[p][tag][0] = return_edge[key];
      return_edge.delete(key);
    end
    beat_due[p][tag][1] = beat_due[p][tag][0] + 1 + longint'(random_between(0, beat_gap_max));
    beat_sent[p][tag][0] = 1'b0;
    beat_sent[p][tag][1] = 1'b0;
    released[p][tag] = 1'b0;
    last_request_accept[p] = cycle;
    requests_accepted[p]++;
  endtask

  task automatic memory_port(int p);
    int chosen_tag;
    int chosen_beat;
    int eligible;
    longint unsigned best_due;
    bit slices_off;
    bit allowed;
    logic [5:0] free_tag;
    int scripted;

    if (!rst_n || random_inputs) begin
      drop_outstanding(p);
      request_pending[p] = 1'b0;
      request_valid_before[p] = 1'b0;
      beat_history[p] = 3'b000;
      driven_kind[p] = 0;
      inject_pending[p] = 0;
      if (random_inputs) begin
        mem_req_ready[p] <= 1'($urandom);
        mem_rsp_valid[p] <= 1'($urandom);
        mem_rsp_tag[p] <= 6'($urandom);
        mem_rsp_last[p] <= 1'($urandom);
        mem_rsp_data[p] <= {8{$urandom}};
      end else if (beats_during_reset) begin
        mem_req_ready[p] <= 1'b1;
        mem_rsp_valid[p] <= 1'b1;
        mem_rsp_tag[p] <= 6'($urandom);
        mem_rsp_last[p] <= reset_low_edges[0];
        mem_rsp_data[p] <= {8{$urandom}};
      end else begin
        mem_req_ready[p] <= 1'b0;
        mem_rsp_valid[p] <= 1'b0;
      end
      return;
    end

    // Request side
    if (checks_on && !scan_shifted) begin
      if (request_pending[p]) begin
        if (mem_req_valid[p] !== 1'b1) begin
          fail($sformatf("port %0d: request for line %h withdrawn before it was taken", p, request_held_addr[p]));
        end else if (mem_req_addr[p] !== request_held_addr[p] || mem_req_tag[p] !== request_held_tag[p]) begin
          fail($sformatf("port %0d: request changed from line %h tag %0d to line %h tag %0d before it was taken",
                         p, request_held_addr[p], request_held_tag[p], mem_req_addr[p], mem_req_tag[p]));
        end
      end
      if (mem_req_valid[p] === 1'b1 && !request_valid_before[p]) begin
        request_rise_cycle[p] = cycle;
      end
      if (mem_req_valid[p] === 1'b1 && mem_req_ready[p]) begin
        accept_request(p);
      end
      request_pending[p] = mem_req_valid[p] === 1'b1 && !mem_req_ready[p];
      request_held_addr[p] = mem_req_addr[p];
      request_held_tag[p] = mem_req_tag[p];
      request_valid_before[p] = mem_req_valid[p] === 1'b1;
    end else begin
      request_pending[p] = 1'b0;
      request_valid_before[p] = 1'b0;
    end

    // Beat taken at this edge
    beat_history[p] = {beat_history[p][1:0], driven_kind[p] != 0};
    if (driven_kind[p] == 1 && driven_last[p]) begin
      if (outstanding[p][driven_tag[p]]) begin
        outstanding[p][driven_tag[p]] = 1'b0;
        outstanding_count[p]--;
      end
    end
    if (driven_kind[p] == 2 && driven_last[p]) begin
      injected_lines[p]++;
    end
    if (driven_kind[p] == 3 && driven_last[p]) begin
      stray_lines[p]++;
    end
    driven_kind[p] = 0;

    // Switched-off slices hold nothing
    slices_off = pwr_req !== 1'b1 && !test_mode;
    if (slices_off && checks_on && outstanding_count[p] != 0) begin
      fail($sformatf("port %0d: %0d line requests outstanding while the slices are switched off", p, outstanding_count[p]));
      drop_outstanding(p);
    end

    // A held port answers only the lines released one by one, oldest first unless a line is named
    if (hold_port[p] && release_budget[p] > 0) begin
      chosen_tag = -1;
      best_due = '1;
      for (int t = 0; t < 64; t++) begin
        if (outstanding[p][t] && !released[p][t] && beat_due[p][t][0] < best_due
            && (!release_named[p] || outstanding_line[p][t] == release_line[p])) begin
          best_due = beat_due[p][t][0];
          chosen_tag = t;
        end
      end
      if (chosen_tag >= 0) begin
        released[p][chosen_tag] = 1'b1;
        release_budget[p]--;
      end
    end

    // Next beat
    eligible = 0;
    chosen_tag = -1;
    chosen_beat = 0;
    allowed = beat_history[p][0] + beat_history[p][1] + beat_history[p][2] < 2;
    if (inject_wait[p] > 0) begin
      inject_wait[p]--;
    end
    scripted = -1;
    for (int i = 0; i < 4; i++) begin
      if (script_edge[p][i] == cycle + 1) begin
        scripted = i;
      end
    end
    if (scripted >= 0) begin
      chosen_tag = script_tag[p][scripted];
      chosen_beat = script_last[p][scripted];
      script_edge[p][scripted] = 0;
    end else if (edge_beat_cycle[p] == cycle + 1) begin
      inject_tag[p] = edge_beat_tag[p];
      chosen_tag = edge_beat_tag[p];
      chosen_beat = 0;
    end else if (allowed && inject_step[p] != 0 && inject_wait[p] == 0) begin
      chosen_tag = inject_tag[p];
      chosen_beat = inject_step[p] - 1;
    end else if (allowed && !hold_responses && outstanding_count[p] != 0) begin
      best_due = '1;
      for (int t = 0; t < 64; t++) begin
        if (outstanding[p][t] && (!hold_port[p] || released[p][t])) begin
          for (int b = 0; b < 2; b++) begin
            if (!beat_sent[p][t][b] && beat_due[p][t][b] <= cycle + 1 && (b == 0 || beat_sent[p][t][0])) begin
              eligible++;
              if (interleave) begin
                if ($urandom_range(eligible - 1) == 0) begin
                  chosen_tag = t;
                  chosen_beat = b;
                end
              end else if (beat_due[p][t][b] < best_due) begin
                best_due = beat_due[p][t][b];
                chosen_tag = t;
                chosen_beat = b;
              end
            end
          end
        end
      end
    end

    if (scripted >= 0) begin
      mem_rsp_valid[p] <= 1'b1;
      mem_rsp_tag[p] <= 6'(chosen_tag);
      mem_rsp_last[p] <= 1'(chosen_beat);
      mem_rsp_data[p] <= {8{$urandom}};
      driven_kind[p] = 2;
      driven_tag[p] = 6'(chosen_tag);
      driven_last[p] = 1'(chosen_beat);
    end else if (chosen_tag >= 0 && (inject_step[p] != 0 || edge_beat_cycle[p] == cycle + 1)) begin
      mem_rsp_valid[p] <= 1'b1;
      mem_rsp_tag[p] <= inject_tag[p];
      mem_rsp_last[p] <= 1'(chosen_beat);
      mem_rsp_data[p] <= {8{$urandom}};
      driven_kind[p] = 2;
      driven_tag[p] = inject_tag[p];
      driven_last[p] = 1'(chosen_beat);
      if (edge_beat_cycle[p] != cycle + 1) begin
        inject_step[p] = chosen_beat == 0 ? 2 : 0;
        inject_wait[p] = chosen_beat == 0 ? inject_gap : 0;
      end
    end else if (chosen_tag >= 0) begin
      mem_rsp_valid[p] <= 1'b1;
      mem_rsp_tag[p] <= 6'(chosen_tag);
      mem_rsp_last[p] <= 1'(chosen_beat);
      mem_rsp_data[p] <= beat_data(2'(p), outstanding_line[p][chosen_tag], 1'(chosen_beat));
      beat_sent[p][chosen_tag][chosen_beat] = 1'b1;
      driven_kind[p] = 1;
      driven_tag[p] = 6'(chosen_tag);
      driven_last[p] = 1'(chosen_beat);

      // A stray pair on this tag follows its last beat at the earliest cycles the beat rate allows
      if (chosen_beat == 1 && stray_after_tag[p] == chosen_tag) begin
        inject_tag[p] = 6'(chosen_tag);
        inject_step[p] = 1;
        stray_after_tag[p] = -1;
      end
    end else if (stray_percent > 0 && allowed && outstanding_count[p] == 0 && $urandom_range(99) < stray_percent) begin
      // A stray beat on a port with nothing outstanding, in any power state
      mem_rsp_valid[p] <= 1'b1;
      driven_tag[p] = 6'($urandom);
      driven_last[p] = 1'($urandom);
      mem_rsp_tag[p] <= driven_tag[p];
      mem_rsp_last[p] <= driven_last[p];
      mem_rsp_data[p] <= {8{$urandom}};
      driven_kind[p] = 3;
    end else begin
      mem_rsp_valid[p] <= 1'b0;
      if (idle_noise) begin
        mem_rsp_tag[p] <= 6'($urandom);
        mem_rsp_last[p] <= 1'($urandom);
        mem_rsp_data[p] <= {8{$urandom}};
      end
    end

    // Start an injected line on a tag that is not outstanding; ready stays low until it has gone
    if (inject_step[p] == 0 && inject_pending[p] > 0 && outstanding_count[p] < 64 && !slices_off && !in_reset) begin
      free_tag = 6'($urandom);
      while (outstanding[p][free_tag]) begin
        free_tag++;
      end
      inject_tag[p] = free_tag;
      inject_step[p] = 1;
      inject_pending[p]--;
    end

    // Request ready, at most one request every fourth cycle unless a test asks for more. A ready
    // pulse puts a request's transfer at a chosen edge, and a ready pattern repeats.
    if (ready_pulse_edge[p] != 0) begin
      mem_req_ready[p] <= cycle + 1 == ready_pulse_edge[p];
    end else if (inject_step[p] != 0 || hold_ready[p] || slices_off || (driven_kind[p] == 2 && edge_beat_cycle[p] != cycle + 1)) begin
      mem_req_ready[p] <= 1'b0;
    end else if (ready_period > 0) begin
      mem_req_ready[p] <= (cycle + 1) % longint'(ready_period) >= longint'(ready_low_cycles);
    end else begin
      mem_req_ready[p] <= (cycle + 1 >= last_request_accept[p] + longint'(request_spacing)) && ($urandom_range(99) < ready_percent);
    end
  endtask

  // Power controller model
  task automatic power_controller();
    if (random_inputs) begin
      pwr_ack <= 1'($urandom);
      supply_state = SUPPLY_OFF;
      return;
    end

    // rst_n also resets the handshake, so the acknowledge returns to 0 a few cycles later
    if (!rst_n) begin
      if (supply_state != SUPPLY_OFF || pwr_ack) begin
        if (reset_ack_timer == 0) begin
          reset_ack_timer = random_between(1, 8);
        end else begin
          reset_ack_timer--;
          if (reset_ack_timer == 0) begin
            pwr_ack <= 1'b0;
            supply_state = SUPPLY_OFF;
          end
        end
      end
      return;
    end
    reset_ack_timer = 0;

    case (supply_state)
      SUPPLY_OFF: begin
        if (pwr_req === 1'b1) begin
          supply_state = SUPPLY_RISING;
          supply_timer = random_between(power_rise_min, power_rise_max);
        end
      end
      SUPPLY_RISING: begin
        if (pwr_req !== 1'b1) begin
          supply_state = SUPPLY_OFF;
        end else begin
          supply_timer--;
          if (supply_timer <= 0) begin
            supply_state = SUPPLY_ON;
            pwr_ack <= 1'b1;
          end
        end
      end
      SUPPLY_ON: begin
        if (pwr_req !== 1'b1) begin
          supply_state = SUPPLY_FALLING;
          supply_timer = random_between(power_fall_min, power_fall_max);
        end
      end
      default: begin
        supply_timer--;
        if (supply_timer <= 0) begin
          supply_state = SUPPLY_OFF;
          pwr_ack <= 1'b0;
          power_cycles_completed++;
        end
      end
    endcase
  endtask

  // Power handshake and clamp checks
  task automatic check_power();
    if (pwr_ack === 1'b1) begin
      ack_high_edges++;
      ack_low_edges = 0;
    end else begin
      ack_low_edges++;
      ack_high_edges = 0;
    end
    if (reset_seen && !random_inputs) begin
      if (pwr_req === 1'b1 && pwr_req_before !== 1'b1) begin
        pwr_req_rise_cycle = cycle;
      end
      if (pwr_req !== 1'b1 && pwr_req_before === 1'b1) begin
        pwr_req_fall_cycle = cycle;
      end
    end
    if (checks_on) begin
      if (test_mode && pwr_req !== 1'b1) begin
        fail("pwr_req is not 1 while test_mode is 1");
      end
      // Counted at the pins: the synchronizer adds two cycles to the four of the sequencer, less one
      // cycle of margin for where the count starts
      if (!test_mode && !test_mode_before) begin
        if (pwr_req === 1'b1 && pwr_req_before !== 1'b1 && ack_low_edges < 6) begin
          fail($sformatf("pwr_req rose while pwr_ack had been 0 for only %0d cycles", ack_low_edges));
        end
        if (pwr_req !== 1'b1 && pwr_req_before === 1'b1 && ack_high_edges < 3) begin
          fail($sformatf("pwr_req fell while pwr_ack had been 1 for only %0d cycles", ack_high_edges));
        end
      end
      if (idx_ready === 1'b1 && !scan_shifted && (pwr_req !== 1'b1 || ack_high_edges < 20)) begin
        fail($sformatf("idx_ready is 1 with pwr_req %b and pwr_ack high for %0d cycles", pwr_req, ack_high_edges));
      end
      if (!test_mode) begin
        for (int p = 0; p < 4; p++) begin
          if (mem_req_valid[p] === 1'b1 && (pwr_req !== 1'b1 || pwr_ack !== 1'b1)) begin
            fail($sformatf("port %0d: request valid while the slices are not on", p));
          end
        end
      end
    end
    if (!rst_n && pwr_req === 1'b1 && !test_mode && outputs_idle_expected) begin
      fail("pwr_req is 1 during rst_n");
    end
    pwr_req_before = pwr_req;
    test_mode_before = test_mode;
  endtask

  // Outputs during reset and unknown outputs
  task automatic check_outputs();
    if (outputs_idle_expected) begin
      if (idx_ready !== 1'b0) begin
        fail("idx_ready is not 0 during reset");
      end
      if (elem_valid !== 1'b0) begin
        fail("elem_valid is not 0 during reset");
      end
      for (int p = 0; p < 4; p++) begin
        if (mem_req_valid[p] !== 1'b0) begin
          fail($sformatf("mem%0d_req_valid is not 0 during reset", p));
        end
      end
    end
    if (checks_on && !scan_shifted) begin
      if ($isunknown({idx_ready, elem_valid, pwr_req, ahb_hreadyout, ahb_hresp})) begin
        fail("a control output is unknown");
      end
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(mem_req_valid[p])) begin
          fail($sformatf("mem%0d_req_valid is unknown", p));
        end
      end
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB answer is not ready and OKAY (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
      end
    end
  endtask

  // Index stream
  task automatic accept_group(logic [127:0] data, logic [3:0] keep);
    expected_group_t group;
    address_t address;
    logic [41:0] key;
    group.keep = keep;
    group.data = '0;
    group.accepted = cycle;
    for (int k = 0; k < 4; k++) begin
      group.keys[k] = '0;
      if (keep[k]) begin
        address = byte_address(shadow_base, data[32*k +: 32], shadow_wide);
        key = {slice_of(address), local_line(address)};
        group.data[64*k +: 64] = element(address, shadow_wide);
        group.keys[k] = key;
        if (line_needed.exists(key)) begin
          line_needed[key]++;
        end else begin
          line_needed[key] = 1;
        end
        if (line_indices.exists(key)) begin
          line_indices[key]++;
        end else begin
          line_indices[key] = 1;
        end
        slice_accept_cycle[slice_of(address)] = cycle;
        indices_accepted++;
      end
    end
    expected.push_back(group);
    groups_accepted++;
    last_accept_cycle = cycle;
  endtask

  task automatic index_stream();
    bit taken;
    index_group_t group;
    taken = idx_valid && idx_ready === 1'b1;
    if (taken && checks_on) begin
      accept_group(idx_data, idx_keep);
    end

    // The source is reset with rst_n
    if (random_inputs) begin
      idx_valid <= 1'($urandom);
      idx_data <= {4{$urandom}};
      idx_keep <= 4'($urandom);
      return;
    end
    // A group pushed during reset stays offered, to show that none is taken before reset ends
    if (!rst_n && reset_low_edges == 1) begin
      idx_valid <= 1'b0;
      index_queue.delete();
      return;
    end
    if (taken || !idx_valid) begin
      if (index_queue.size() > 0 && $urandom_range(99) < offer_percent) begin
        group = index_queue.pop_front();
        idx_valid <= 1'b1;
        idx_data <= group.data;
        idx_keep <= group.keep;
      end else begin
        idx_valid <= 1'b0;
      end
    end else if (withdraw_percent > 0 && $urandom_range(99) < withdraw_percent) begin
      group.data = idx_data;
      group.keep = idx_keep;
      index_queue.push_front(group);
      idx_valid <= 1'b0;
    end
  endtask

  // Element stream
  task automatic deliver_group();
    expected_group_t group;
    if (expected.size() == 0) begin
      fail($sformatf("element group %h keep %b with no index group outstanding", elem_data, elem_keep));
      return;
    end
    group = expected.pop_front();
    if (elem_keep !== group.keep || elem_data !== group.data) begin
      fail($sformatf("element group %0d (accepted at cycle %0d): got keep %b data %h, expected keep %b data %h",
                     groups_delivered, group.accepted, elem_keep, elem_data, group.keep, group.data));
    end
    for (int k = 0; k < 4; k++) begin
      if (group.keep[k]) begin
        if (line_needed.exists(group.keys[k]) && line_needed[group.keys[k]] > 0) begin
          line_needed[group.keys[k]]--;
        end
        elements_delivered++;
      end
    end
    groups_delivered++;
    element_transfer_cycle = cycle;
  endtask

  task automatic element_stream();
    if (checks_on && !scan_shifted) begin
      if (element_pending) begin
        if (elem_valid !== 1'b1) begin
          fail("elem_valid fell before the element group was taken");
        end else if (elem_data !== element_held_data || elem_keep !== element_held_keep) begin
          fail("element group changed before it was taken");
        end
      end
      if (elem_valid === 1'b1 && elem_ready) begin
        deliver_group();
      end
      element_pending = elem_valid === 1'b1 && !elem_ready;
      element_held_data = elem_data;
      element_held_keep = elem_keep;
    end else begin
      element_pending = 1'b0;
    end
    if (random_inputs) begin
      elem_ready <= 1'($urandom);
    end else if (elem_ready_period > 0) begin
      elem_ready <= (cycle + 1) % longint'(elem_ready_period) >= longint'(elem_ready_stop);
    end else begin
      elem_ready <= $urandom_range(99) < elem_ready_percent;
    end
  endtask

  // Inputs of a random start
  task automatic randomize_other_inputs();
    ahb_hsel <= 1'($urandom);
    ahb_haddr <= 12'($urandom);
    ahb_htrans <= 2'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hwdata <= $urandom;
    ahb_hready <= 1'($urandom);
    scan_en <= 1'($urandom);
    scan_in <= {4'($urandom), $urandom};
  endtask

  // Every edge of clk
  always @(posedge clk) begin
    cycle++;
    track_reset();
    check_outputs();
    check_power();
    for (int p = 0; p < 4; p++) begin
      memory_port(p);
    end
    power_controller();
    index_stream();
    element_stream();
    if (random_inputs) begin
      randomize_other_inputs();
    end
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      end_run();
    end
  end

  // Test data out changes only on a falling edge of tck
  realtime tck_fall_time = 0.0;
  realtime trst_change_time = 0.0;

  always @(negedge tck) begin
    tck_fall_time = $realtime;
  end

  always @(trst_n) begin
    trst_change_time = $realtime;
  end

  always @(tdo) begin
    if (tap_reset_seen && checks_on && trst_n && $realtime != tck_fall_time && $realtime != trst_change_time) begin
      fail($sformatf("tdo changed to %b away from a falling edge of tck (last fall %0.3f ns, tck %b)", tdo, tck_fall_time, tck));
    end
  end

  // AHB-Lite manager
  task automatic update_shadow(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_BASE_LO: shadow_base[31:0] = {data[31:2], 2'b00};
      REG_BASE_HI: shadow_base[47:32] = data[15:0];
      REG_ELEM_SIZE: shadow_wide = data[0];
      default: ;
    endcase
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    @(posedge clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= size;
    ahb_hready <= 1'b1;
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge clk);
    if (!in_reset) begin
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
            $sformatf("write of %h not answered ready and OKAY", address));
      update_shadow(address, data);
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_hready <= 1'b1;
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge clk);
    data = ahb_hrdata;
    if (!in_reset) begin
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
            $sformatf("read of %h not answered ready and OKAY", address));
      check(!$isunknown(data), $sformatf("read of %h returned unknown bits %h", address, data));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === value, $sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic read_status(output int state, output bit intake_open, output bit empty, output logic [3:0] idle);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    state = int'(data[2:0]);
    intake_open = data[3];
    empty = data[4];
    idle = data[11:8];
  endtask

  // Test access port driver
  // An instruction is loaded only when it changes, since every tck cycle costs 28 cycles of clk.
  logic [3:0] current_instruction = 4'b0000;

  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(bit tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    current_instruction = IR_IDCODE;
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    if (instruction == current_instruction) begin
      return;
    end
    tap_shift_ir(instruction, captured);
    current_instruction = instruction;
    check(captured[1:0] === 2'b01, $sformatf("instruction register captured %b, expected xx01", captured));
  endtask

  // Update-DR acts on the falling edge of tck after the last shift; the task returns at the next
  // rising edge, with the cycle count of clk at that falling edge in update_cycle.
  longint unsigned update_cycle = 0;
  longint unsigned capture_cycle = 0;
  event update_event;

  task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    capture_cycle = cycle;
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_move(1'b1);
    @(negedge tck);
    update_cycle = cycle;
    -> update_event;
    tms <= 1'b0;
    @(posedge tck);
  endtask

  task automatic reset_tap();
    tms = 1'b1;
    #(tck_period_ns * 0.37);
    trst_n = 1'b0;
    #(2.0 * tck_period_ns);
    trst_n = 1'b1;
    tap_reset_seen = 1'b1;
    current_instruction = IR_IDCODE;
    tap_move(1'b0);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] data;
    tap_shift_dr(32, 64'h0, data);
    check(data[31:0] === IDCODE_VALUE, $sformatf("%s: IDCODE reads %h", when, data[31:0]));
  endtask

  task automatic read_bist_status(output bit done, output logic [27:0] failed);
    logic [63:0] data;
    tap_shift_dr(29, 64'h0, data);
    done = data[0];
    failed = data[28:1];
    check(!$isunknown(data[28:0]), $sformatf("BIST_STATUS reads unknown bits %h", data[28:0]));
  endtask

  // DONE alone: capture, one shift and back to Run-Test/Idle in six tck cycles
  task automatic read_done(output bit done);
    logic value;
    tap_move(1'b1);
    tap_move(1'b0);
    capture_cycle = cycle;
    tap_move(1'b0);
    tap_step(1'b1, 1'b0, value);
    tap_move(1'b1);
    tap_move(1'b0);
    done = value === 1'b1;
    check(!$isunknown(value), "DONE reads unknown");
  endtask

  task automatic write_run(bit run);
    logic [63:0] data;
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr(1, {63'h0, run}, data);
  endtask

  // Waits and resets
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_cycle(longint unsigned target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic to_negedge();
    if (clk) begin
      @(negedge clk);
    end
  endtask

  // Scoreboard state goes with rst_n, since every slot is freed
  task automatic clear_scoreboard();
    expected.delete();
    line_needed.delete();
    line_indices.delete();
    line_requests.delete();
    line_request_cycle.delete();
    element_pending = 1'b0;
  endtask

  // rst_n at its minimum length: 16 cycles and until pwr_ack has been 0 for 4 cycles
  task automatic assert_rst_n();
    to_negedge();
    #(period_ns * (0.1 + 0.3 * real'($urandom_range(100)) / 100.0));
    rst_n = 1'b0;
    clear_scoreboard();
  endtask

  task automatic release_rst_n(int minimum_edges = 16);
    while (reset_low_edges < minimum_edges || ack_low_edges < 4) begin
      @(negedge clk);
      clear_scoreboard();
    end
    #(period_ns * (0.1 + 0.3 * real'($urandom_range(100)) / 100.0));
    rst_n = 1'b1;
  endtask

  longint unsigned index_count_base = 0;
  longint unsigned element_count_base = 0;

  task automatic wait_out_of_reset();
    while (in_reset) begin
      @(negedge clk);
    end
    index_count_base = indices_accepted;
    element_count_base = elements_delivered;
  endtask

  task automatic reset_unit(int minimum_edges = 16);
    assert_rst_n();
    release_rst_n(minimum_edges);
    wait_out_of_reset();
    injected_lines = '{4{64'd0}};
  endtask

  task automatic reset_both();
    fork
      reset_unit();
      reset_tap();
    join
  endtask

  task automatic random_start(int cycles);
    // A reset synchronizer that starts low arms the design's assertions at the first edge, while
    // test_mode at random opens the slice clamps and the clock gates. The assertions wait for the
    // reset that follows.
    $assertoff(0, dut);
    to_negedge();
    random_inputs = 1'b1;
    reset_seen = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      tms = 1'($urandom);
      tdi = 1'($urandom);
      trst_n = 1'($urandom);
      test_mode = 1'($urandom);
    end
    random_inputs = 1'b0;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    ahb_hwrite = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idx_valid = 1'b0;
    for (int p = 0; p < 4; p++) begin
      mem_rsp_valid[p] = 1'b0;
    end
  endtask

  task automatic wait_power_state(int wanted, int timeout = 4000);
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;
    longint unsigned start;
    start = cycle;
    forever begin
      read_status(state, intake_open, empty, idle);
      if (state == wanted && (wanted != STATE_ON || intake_open)) begin
        return;
      end
      if (cycle > start + longint'(timeout)) begin
        fail($sformatf("power state %0d not reached within %0d cycles (it is %0d)", wanted, timeout, state));
        end_run();
      end
    end
  endtask

  task automatic wait_powered_on();
    wait_power_state(STATE_ON);
  endtask

  function automatic int outstanding_total();
    return outstanding_count[0] + outstanding_count[1] + outstanding_count[2] + outstanding_count[3];
  endfunction

  task automatic wait_drained(int timeout = 6000);
    longint unsigned start;
    bit empty;
    int state;
    bit intake_open;
    logic [3:0] idle;
    start = cycle;
    to_negedge();
    while (expected.size() != 0 || index_queue.size() != 0 || idx_valid || outstanding_total() != 0) begin
      @(negedge clk);
      if (cycle > start + longint'(timeout)) begin
        fail($sformatf("%0d element groups not delivered within %0d cycles (%0d groups queued, %0d lines outstanding)",
                       expected.size(), timeout, index_queue.size(), outstanding_total()));
        end_run();
      end
    end
    wait_cycles(4);
    read_status(state, intake_open, empty, idle);
    check(empty, "STATUS.EMPTY is 0 after every element group has left");
  endtask

  task automatic start_unit();
    random_start(20);
    reset_both();
    $asserton(0, dut);
    wait_powered_on();
  endtask

  // Index groups
  task automatic push_group(logic [127:0] data, logic [3:0] keep);
    index_group_t group;
    to_negedge();
    group.data = data;
    group.keep = keep;
    index_queue.push_back(group);
  endtask

  function automatic logic [127:0] pack(logic [31:0] lane0, logic [31:0] lane1, logic [31:0] lane2, logic [31:0] lane3);
    return {lane3, lane2, lane1, lane0};
  endfunction

  function automatic logic [31:0] index_to(int slice, line_t line, int word);
    return index_for(shadow_base, shadow_wide, 2'(slice), line, 4'(word));
  endfunction

  function automatic logic [41:0] key_of(int slice, line_t line);
    return {2'(slice), line};
  endfunction

  function automatic int requests_for(int slice, line_t line);
    logic [41:0] key;
    key = key_of(slice, line);
    if (line_requests.exists(key)) begin
      return int'(line_requests[key]);
    end
    return 0;
  endfunction

  // Fresh lines for directed tests, one range per test step
  line_t next_fresh_line = 40'h100;

  function automatic line_t fresh_line();
    next_fresh_line += 1;
    return next_fresh_line;
  endfunction

  // Bits p and p + 9 of a line fold onto one index bit in every filter bank as long as p + 31 stays
  // below 40, so flipping both keeps all three counters. Bits 8 and 17 also keep the set.
  function automatic line_t counter_partner(line_t line, logic [8:0] flip = 9'h100);
    return line ^ line_t'(flip) ^ (line_t'(flip) << 9);
  endfunction

  // Counter families: base b (0 to 511) is XORed into bits 8:0 of a fixed offset, so each bank's
  // counter is a one-to-one function of b, and the members share all three counters of the base
  line_t family_offset = 40'h200_0000;

  function automatic line_t family_line(int base, int member);
    return counter_partner(family_offset ^ line_t'(base), 9'(member));
  endfunction

  // Random traffic
  line_t line_pool [4][8];
  int pool_fill [4] = '{4{0}};
  int pool_next [4] = '{4{0}};
  logic [31:0] index_mask = 32'hFFFF_FFFF;

  function automatic logic [31:0] random_index(int merge_percent);
    logic [31:0] index;
    logic [31:0] reused;
    address_t address;
    int slice;
    line_t line;
    index = $urandom & index_mask;
    address = byte_address(shadow_base, index, shadow_wide);
    slice = int'(slice_of(address));
    if (pool_fill[slice] > 0 && int'($urandom_range(99)) < merge_percent) begin
      line = line_pool[slice][$urandom_range(pool_fill[slice] - 1)];
      reused = index_to(slice, line, int'($urandom_range(15)));
      if (local_line(byte_address(shadow_base, reused, shadow_wide)) == line) begin
        index = reused;
      end
    end else begin
      line_pool[slice][pool_next[slice]] = local_line(address);
      pool_next[slice] = (pool_next[slice] + 1) % 8;
      if (pool_fill[slice] < 8) begin
        pool_fill[slice]++;
      end
    end
    return index;
  endfunction

  task automatic push_random_groups(int count, int merge_percent, int keep_all_percent = 70);
    logic [3:0] keep;
    for (int g = 0; g < count; g++) begin
      keep = int'($urandom_range(99)) < keep_all_percent ? 4'hF : 4'($urandom);
      push_group(pack(random_index(merge_percent), random_index(merge_percent), random_index(merge_percent),
                      random_index(merge_percent)), keep);
    end
  endtask

  task automatic default_traffic_settings();
    to_negedge();
    memory_latency = 100;
    latency_spread = 0;
    request_spacing = 4;
    beat_gap_max = 0;
    interleave = 1'b0;
    ready_percent = 100;
    hold_responses = 1'b0;
    idle_noise = 1'b0;
    offer_percent = 100;
    withdraw_percent = 0;
    elem_ready_percent = 100;
    index_mask = 32'hFFFF_FFFF;
  endtask

  task automatic random_traffic_settings();
    to_negedge();
    memory_latency = random_between(8, 200);
    latency_spread = random_between(0, 60);
    beat_gap_max = random_between(0, 6);
    interleave = 1'($urandom);
    ready_percent = random_between(30, 100);
    idle_noise = 1'b1;
    offer_percent = random_between(30, 100);
    withdraw_percent = random_between(0, 10);
    elem_ready_percent = random_between(30, 100);
    index_mask = $urandom_range(3) == 0 ? 32'h0000_3FFF : ($urandom_range(1) == 0 ? 32'h000F_FFFF : 32'hFFFF_FFFF);
  endtask

  task automatic read_counts(logic [11:0] base_address, output logic [31:0] counts [4]);
    for (int p = 0; p < 4; p++) begin
      ahb_read(base_address + 12'(4 * p), counts[p]);
    end
  endtask

  // Sustained workload
  localparam int WINDOW_CYCLES = 1000;

  task automatic run_workload(int variant, string suffix, int warmup_groups, output real index_rate,
                              output real element_rate);
    int groups;
    int slice;
    int visit;
    int line_number;
    int word;
    line_t line;
    line_t random_lines [4][];
    logic [127:0] data;
    longint unsigned groups_before;
    longint unsigned window_start;
    longint unsigned indices_start;
    longint unsigned elements_start;

    groups = warmup_groups + WINDOW_CYCLES + 200;
    for (int s = 0; s < 4; s++) begin
      random_lines[s] = new[groups / 4 + 1];
      for (int j = 0; j < groups / 4 + 1; j++) begin
        random_lines[s][j] = line_t'($urandom_range(32'h03FF_FFFF));
      end
    end

    // One index to each slice in rotating lane order; each line is opened by visit 0 and visited again
    // 5, 10 and 15 groups later.
    to_negedge();
    groups_before = groups_accepted;
    for (int g = 0; g < groups; g++) begin
      for (int k = 0; k < 4; k++) begin
        slice = (k + g) % 4;
        visit = g % 4;
        line_number = g / 4 - visit;
        if (line_number < 0) begin
          line_number = g / 4;
        end
        if (variant == 3) begin
          line = random_lines[slice][line_number];
        end else begin
          line = line_t'(40'h10000 * (variant + 1) + line_number);
        end
        case (variant)
          1: word = (line_number + 2 * visit + slice) % 8;
          2: word = 8 + (line_number + 2 * visit + slice) % 8;
          3: word = int'($urandom_range(15));
          default: word = (5 * line_number + 3 * visit + slice) % 16;
        endcase
        data[32*k +: 32] = index_to(slice, line, word);
      end
      push_group(data, 4'hF);
    end

    // Steady window after the first groups
    while (groups_accepted < groups_before + longint'(warmup_groups)) begin
      @(negedge clk);
    end
    window_start = cycle;
    indices_start = indices_accepted;
    elements_start = elements_delivered;
    if (variant == 0) begin
      $display("FIGURE workload_window_start_ns %0.1f", $realtime);
    end
    wait_until_cycle(window_start + WINDOW_CYCLES);
    index_rate = real'(indices_accepted - indices_start) / real'(WINDOW_CYCLES);
    element_rate = real'(elements_delivered - elements_start) / real'(WINDOW_CYCLES);
    if (variant == 0) begin
      $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    end
    $display("FIGURE index_rate%s %0.2f", suffix, index_rate);
    $display("FIGURE element_rate%s %0.2f", suffix, element_rate);
    wait_drained();
  endtask

  task automatic test_workload();
    real index_rate;
    real element_rate;
    logic [31:0] stalls_before [4];
    logic [31:0] stalls_after [4];
    longint unsigned stalls;
    longint unsigned read_cycle;
    string names [3] = '{"", "_beat0", "_beat1"};

    watchdog_cycle = 20000;
    start_unit();
    default_traffic_settings();

    for (int variant = 0; variant < 3; variant++) begin
      run_workload(variant, names[variant], variant == 0 ? 1000 : 300, index_rate, element_rate);
      check(index_rate >= 4.0, $sformatf("workload%s: index rate %0.4f is below 4", names[variant], index_rate));
      check(element_rate >= 4.0, $sformatf("workload%s: element rate %0.4f is below 4", names[variant], element_rate));
      report($sformatf("workload%s: index rate %0.4f, element rate %0.4f over %0d cycles", names[variant],
                       index_rate, element_rate, WINDOW_CYCLES));
    end

    // Random line addresses: rates and set-conflict stalls are reported, not judged, but no slice
    // can stall in more cycles than have passed
    read_counts(REG_STALL_COUNT, stalls_before);
    read_cycle = cycle;
    run_workload(3, "_random", 300, index_rate, element_rate);
    read_counts(REG_STALL_COUNT, stalls_after);
    stalls = 0;
    for (int p = 0; p < 4; p++) begin
      stalls += longint'(stalls_after[p] - stalls_before[p]);
      check(longint'(stalls_after[p] - stalls_before[p]) <= cycle - read_cycle,
            $sformatf("STALL_COUNT %0d moved by %0d in %0d cycles", p, stalls_after[p] - stalls_before[p],
                      cycle - read_cycle));
    end
    $display("FIGURE set_conflict_stalls %0d", stalls);
    report($sformatf("workload_random: index rate %0.4f, element rate %0.4f, %0d set-conflict stall cycles",
                     index_rate, element_rate, stalls));
  endtask

  // Uncontended index to line request
  task automatic test_latency();
    int latency;
    int worst;
    int slice;
    int lane;
    line_t line;
    logic [127:0] data;
    longint unsigned groups_before;

    watchdog_cycle = 12000;
    start_unit();
    default_traffic_settings();
    memory_latency = 20;
    worst = 0;

    // One index per trial, every lane to every slice
    for (int trial = 0; trial < 16; trial++) begin
      slice = trial % 4;
      lane = trial / 4;
      line = fresh_line();
      wait_drained();
      wait_cycles(8);
      data = '0;
      data[32*lane +: 32] = index_to(slice, line, trial);
      groups_before = groups_accepted;
      push_group(data, 4'(1 << lane));
      while (groups_accepted == groups_before || request_rise_cycle[slice] <= last_accept_cycle) begin
        @(negedge clk);
        if (cycle > last_accept_cycle + 200 && groups_accepted != groups_before) begin
          fail($sformatf("no line request on port %0d within 200 cycles of the index", slice));
          end_run();
        end
      end
      latency = int'(request_rise_cycle[slice] - 1 - last_accept_cycle);
      report($sformatf("latency: lane %0d to slice %0d, %0d cycles from accept to request", lane, slice, latency));
      if (latency > worst) begin
        worst = latency;
      end
    end

    // A full group, one lane to each slice, is reported but not judged: the bound holds for a lone index
    wait_drained();
    wait_cycles(8);
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 32] = index_to((k + 1) % 4, fresh_line(), 3 * k);
    end
    groups_before = groups_accepted;
    push_group(data, 4'hF);
    while (groups_accepted == groups_before) begin
      @(negedge clk);
    end
    for (int s = 0; s < 4; s++) begin
      while (request_rise_cycle[s] <= last_accept_cycle) begin
        @(negedge clk);
        if (cycle > last_accept_cycle + 200) begin
          fail($sformatf("no line request on port %0d within 200 cycles of the group", s));
          end_run();
        end
      end
      latency = int'(request_rise_cycle[s] - 1 - last_accept_cycle);
      report($sformatf("latency: full group, slice %0d, %0d cycles", s, latency));
    end
    wait_drained();

    $display("FIGURE request_latency %0d", worst);
    check(worst <= 12, $sformatf("index to line request takes %0d cycles, above 12", worst));
  endtask

  // Races on one line or one resource
  task automatic expect_requests(int slice, line_t line, int low, int high, string what);
    int requests;
    requests = requests_for(slice, line);
    check(requests >= low && requests <= high,
          $sformatf("%s: %0d requests for line %h of slice %0d, expected %0d to %0d", what, requests, line, slice, low, high));
  endtask

  task automatic races_same_line();
    line_t line;
    line_t lines [4];
    logic [127:0] data;

    // Two to four lanes of one group on one line
    for (int lanes = 2; lanes <= 4; lanes++) begin
      for (int s = 0; s < 4; s++) begin
        line = fresh_line();
        for (int k = 0; k < 4; k++) begin
          data[32*k +: 32] = k < lanes ? index_to(s, line, 4 * k + lanes) : index_to((s + 1) % 4, fresh_line(), k);
        end
        push_group(data, 4'hF);
        wait_drained();
        expect_requests(s, line, 1, 1, $sformatf("%0d lanes of one group on one line", lanes));
      end
    end

    // Two to four groups back to back on one line, in changing lanes
    for (int count = 2; count <= 4; count++) begin
      for (int s = 0; s < 4; s++) begin
        line = fresh_line();
        for (int g = 0; g < count; g++) begin
          data = '0;
          data[32*((g + s) % 4) +: 32] = index_to(s, line, 5 * g + count);
          push_group(data, 4'(1 << ((g + s) % 4)));
        end
        wait_drained();
        expect_requests(s, line, 1, 1, $sformatf("%0d groups back to back on one line", count));
      end
    end

    // Four full groups on one line of each slice
    for (int s = 0; s < 4; s++) begin
      lines[s] = fresh_line();
    end
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = index_to((k + g) % 4, lines[(k + g) % 4], 4 * g + k);
      end
      push_group(data, 4'hF);
    end
    wait_drained();
    for (int s = 0; s < 4; s++) begin
      expect_requests(s, lines[s], 1, 1, "four groups on one line of each slice");
    end
    report("races: two to four same-line lanes in one group and back to back make one request each");
  endtask

  // A line's return commit against merges of the same line
  task automatic races_commit_offsets();
    line_t lines [4];
    logic [127:0] data;
    longint unsigned accept_cycle;
    longint unsigned request_cycle;
    longint unsigned target;
    longint unsigned groups_before;
    int request_delay;
    int merged;
    int renewed;
    int late_pushes;

    to_negedge();
    memory_latency = 40;
    merged = 0;
    renewed = 0;
    late_pushes = 0;
    for (int count = 1; count <= 4; count++) begin
      for (int offset = -6; offset <= 10; offset++) begin
        for (int s = 0; s < 4; s++) begin
          lines[s] = fresh_line();
          data[32*s +: 32] = index_to(s, lines[s], offset & 15);
        end
        groups_before = groups_accepted;
        push_group(data, 4'hF);
        while (groups_accepted == groups_before || requests_for(0, lines[0]) == 0) begin
          @(negedge clk);
        end
        accept_cycle = last_accept_cycle;
        request_cycle = line_request_cycle[key_of(0, lines[0])];
        request_delay = int'(request_cycle - accept_cycle);

        // The later groups reach the miss table about when the last beat of the line is committed
        target = request_cycle + longint'(memory_latency) + 1 - longint'(request_delay) + longint'(offset + 8) - 8;
        if (target >= cycle + 2) begin
          wait_until_cycle(target - 2);
        end else begin
          late_pushes++;
        end
        for (int g = 0; g < count; g++) begin
          for (int s = 0; s < 4; s++) begin
            data[32*s +: 32] = index_to(s, lines[s], (offset + 3 * g + 7) & 15);
          end
          push_group(data, 4'hF);
        end
        wait_drained();
        for (int s = 0; s < 4; s++) begin
          expect_requests(s, lines[s], 1, 2, $sformatf("merge at offset %0d of the return", offset));
          if (requests_for(s, lines[s]) == 1) begin
            merged++;
          end else begin
            renewed++;
          end
        end
      end
    end
    report($sformatf("races: merges around a return commit, %0d lines merged and %0d requested again, %0d missed",
                     merged, renewed, late_pushes));
    check(merged > 0 && renewed > 0, "races: the offsets did not reach both outcomes of a merge against a return");
  endtask

  // A return commit against a later index of its line, with the line's set full and a partner line
  // in that set holding up all three of the line's counters, so that the later index searches the
  // miss table rather than missing. An index of a second full set stalls in front of it, so the
  // later index waits across the commit and decides only once that set has a free way.
  localparam line_t FULL_SET_LINES = 40'h100_0000;

  task automatic races_commit_shared_counters();
    line_t lines [4];
    line_t partners [4];
    line_t set_lines [4][7];
    logic [127:0] data;
    longint unsigned last_beat;
    longint unsigned start;
    int merged;
    int renewed;

    to_negedge();
    memory_latency = 40;
    request_spacing = 1;
    merged = 0;
    renewed = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      for (int p = 0; p < 4; p++) begin
        hold_port[p] = 1'b1;
        release_budget[p] = 0;
        lines[p] = fresh_line();
        partners[p] = counter_partner(lines[p]);
        for (int m = 0; m < 7; m++) begin
          set_lines[p][m] = FULL_SET_LINES | (fresh_line() << 5) | line_t'(lines[p][4:0] ^ (m < 2 ? 5'b00000 : 5'b10101));
        end
      end

      // The partner and two more lines of the line's set, the line and four lines of another set,
      // all held
      for (int p = 0; p < 4; p++) begin
        data[32*p +: 32] = index_to(p, partners[p], 3);
      end
      push_group(data, 4'hF);
      for (int m = 0; m < 2; m++) begin
        for (int p = 0; p < 4; p++) begin
          data[32*p +: 32] = index_to(p, set_lines[p][m], m);
        end
        push_group(data, 4'hF);
      end
      for (int p = 0; p < 4; p++) begin
        data[32*p +: 32] = index_to(p, lines[p], offset & 15);
      end
      push_group(data, 4'hF);
      for (int m = 2; m < 6; m++) begin
        for (int p = 0; p < 4; p++) begin
          data[32*p +: 32] = index_to(p, set_lines[p][m], m);
        end
        push_group(data, 4'hF);
      end

      // The line returns first, then a fifth line of the second set and the line again
      start = cycle;
      while (requests_for(0, lines[0]) == 0 || requests_for(1, lines[1]) == 0 || requests_for(2, lines[2]) == 0
             || requests_for(3, lines[3]) == 0) begin
        @(negedge clk);
      end
      for (int p = 0; p < 4; p++) begin
        release_named[p] = 1'b1;
        release_line[p] = lines[p];
        release_budget[p] = 1;
      end
      while (outstanding_count[0] < 8 || outstanding_count[1] < 8 || outstanding_count[2] < 8 || outstanding_count[3] < 8) begin
        @(negedge clk);
        if (cycle > start + 200) begin
          fail("races: a full set, a line, its counter partner and a second full set not outstanding within 200 cycles");
          end_run();
        end
      end
      last_beat = line_request_cycle[key_of(0, lines[0])] + longint'(memory_latency) + 1;
      wait_until_cycle(last_beat + longint'(offset) - 3);
      for (int p = 0; p < 4; p++) begin
        data[32*p +: 32] = index_to(p, set_lines[p][6], 6);
      end
      push_group(data, 4'hF);
      for (int p = 0; p < 4; p++) begin
        data[32*p +: 32] = index_to(p, lines[p], (offset + 9) & 15);
      end
      push_group(data, 4'hF);

      // One line of the second set returns and the stalled index goes on, then the rest
      wait_cycles(20);
      for (int p = 0; p < 4; p++) begin
        release_line[p] = set_lines[p][2];
        release_budget[p] = 1;
      end
      wait_cycles(40);
      for (int p = 0; p < 4; p++) begin
        release_named[p] = 1'b0;
        hold_port[p] = 1'b0;
      end
      wait_drained(2000);
      for (int p = 0; p < 4; p++) begin
        expect_requests(p, lines[p], 1, 2, $sformatf("index %0d cycles from the last beat behind a stall, counters held up", offset));
        expect_requests(p, partners[p], 1, 1, "counter partner of a returning line");
        for (int m = 0; m < 7; m++) begin
          expect_requests(p, set_lines[p][m], 1, 1, "lines of a full set");
        end
        if (requests_for(p, lines[p]) == 1) begin
          merged++;
        end else begin
          renewed++;
        end
      end
    end
    request_spacing = 4;
    report($sformatf("races: an index behind a full-set stall at each offset from -6 to 6 cycles of its line's last beat, its own set full and its counters held up by a partner line, %0d merged and %0d requested again",
                     merged, renewed));
  endtask

  // A full set with two same-line indices waiting, in each slice in turn. STALL_COUNT of that slice
  // moves by at least one and by no more than the cycles between the reads, the others not at all.
  task automatic races_full_set();
    line_t lines [6];
    line_t first;
    logic [31:0] stalls_before [4];
    logic [31:0] stalls_after [4];
    longint unsigned read_cycle;
    longint unsigned added;

    to_negedge();
    memory_latency = 150;
    for (int slice = 0; slice < 4; slice++) begin
      read_counts(REG_STALL_COUNT, stalls_before);
      read_cycle = cycle;
      first = fresh_line();
      first = {first[39:5], 5'b10110};
      for (int m = 0; m < 6; m++) begin
        lines[m] = first + line_t'(32 * (m + 64));
      end
      push_group(pack(index_to(slice, lines[0], 0), index_to(slice, lines[0], 1), index_to(slice, lines[1], 2),
                      index_to(slice, lines[1], 3)), 4'hF);
      push_group(pack(index_to(slice, lines[2], 4), index_to(slice, lines[2], 5), index_to(slice, lines[3], 6),
                      index_to(slice, lines[3], 7)), 4'hF);
      push_group(pack(index_to(slice, lines[4], 8), index_to(slice, lines[4], 9), index_to(slice, lines[5], 10),
                      index_to(slice, lines[5], 11)), 4'hF);
      wait_cycles(10);
      push_group(pack(index_to(slice, lines[4], 12), index_to(slice, lines[5], 13), index_to(slice, lines[4], 14),
                      index_to(slice, lines[5], 15)), 4'hF);
      wait_drained();
      for (int m = 0; m < 6; m++) begin
        expect_requests(slice, lines[m], 1, 1, "same-line indices waiting on a full set");
      end
      read_counts(REG_STALL_COUNT, stalls_after);
      for (int p = 0; p < 4; p++) begin
        added = longint'(stalls_after[p] - stalls_before[p]);
        if (p == slice) begin
          check(added >= 1 && added <= cycle - read_cycle,
                $sformatf("STALL_COUNT %0d moved by %0d over %0d cycles with a full set", p, added, cycle - read_cycle));
        end else begin
          check(added == 0, $sformatf("STALL_COUNT %0d moved by %0d without a full set in slice %0d", p, added, p));
        end
      end
      report($sformatf("races: full set in slice %0d with waiting same-line indices, one request per line, %0d stall cycles",
                       slice, stalls_after[slice] - stalls_before[slice]));
    end
  endtask

  // Response lines with tags that are not outstanding
  task automatic races_dropped_tags();
    logic [31:0] drops_before [4];
    logic [31:0] drops_after [4];

    read_counts(REG_DROP_COUNT, drops_before);
    to_negedge();
    for (int p = 0; p < 4; p++) begin
      inject_pending[p] = 1;
    end
    wait_cycles(20);
    read_counts(REG_DROP_COUNT, drops_after);
    for (int p = 0; p < 4; p++) begin
      check(drops_after[p] == drops_before[p] + 1,
            $sformatf("DROP_COUNT %0d reads %0d after one dropped line on an idle port, expected %0d", p,
                      drops_after[p], drops_before[p] + 1));
    end

    // During traffic
    to_negedge();
    memory_latency = 60;
    push_random_groups(120, 60);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      inject_pending[p] = 3;
    end
    wait_drained();
    read_counts(REG_DROP_COUNT, drops_after);
    for (int p = 0; p < 4; p++) begin
      check(drops_after[p] == drops_before[p] + 4,
            $sformatf("DROP_COUNT %0d reads %0d after four dropped lines, expected %0d", p, drops_after[p],
                      drops_before[p] + 4));
    end
    report("races: response lines with tags that are not outstanding are dropped and counted, idle and in traffic");
  endtask

  // Slices releasing into one output bank together
  task automatic races_output_banks();
    logic [127:0] data;

    to_negedge();
    memory_latency = 10;
    for (int lane = 0; lane < 4; lane++) begin
      to_negedge();
      hold_responses = 1'b1;
      for (int g = 0; g < 48; g++) begin
        data = '0;
        data[32*lane +: 32] = index_to(g % 4, fresh_line(), g % 16);
        push_group(data, 4'(1 << lane));
      end
      while (index_queue.size() != 0 || idx_valid || outstanding_total() < 48) begin
        @(negedge clk);
      end
      hold_responses = 1'b0;
      wait_drained();
    end

    // Every slice busy, lanes mixed
    hold_responses = 1'b1;
    for (int g = 0; g < 32; g++) begin
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = index_to((g + k / 2) % 4, fresh_line(), k);
      end
      push_group(data, 4'hF);
    end
    while (index_queue.size() != 0 || idx_valid || outstanding_total() < 120) begin
      @(negedge clk);
    end
    hold_responses = 1'b0;
    wait_drained();
    report("races: four slices releasing into one output bank at once, order and data kept");
  endtask

  // Runs of releases from one line into one output bank, from every slice at once. A slice
  // releases one element a cycle, and the two SRAMs of a bank take one write a cycle each, so
  // each slice's queue for the bank fills, and then empties through every count as the runs end.
  task automatic races_bank_pileup();
    line_t lines [4];
    logic [127:0] data;
    int slice;

    to_negedge();
    memory_latency = 10;
    for (int variant = 0; variant < 6; variant++) begin
      for (int s = 0; s < 4; s++) begin
        lines[s] = fresh_line();
      end
      hold_responses = 1'b1;
      for (int g = 0; g < 64; g++) begin
        if (variant < 4) begin
          // One lane, so every waiter of a slice lies in one bank and in one half of it
          data = '0;
          slice = (g + g / 8) % 4;
          data[32*variant +: 32] = index_to(slice, lines[slice], g % 16);
          push_group(data, 4'(1 << variant));
        end else begin
          // Every lane of a group on one slice's line, or each lane on its own slice
          for (int k = 0; k < 4; k++) begin
            slice = variant == 4 ? g % 4 : (k + g / 16) % 4;
            data[32*k +: 32] = index_to(slice, lines[slice], (g + 5 * k) % 16);
          end
          push_group(data, 4'hF);
        end
      end
      while (index_queue.size() != 0 || idx_valid || outstanding_total() < 4) begin
        @(negedge clk);
      end
      wait_cycles(20);
      hold_responses = 1'b0;
      wait_drained();
      for (int s = 0; s < 4; s++) begin
        expect_requests(s, lines[s], 1, 1, $sformatf("release runs into one bank, variant %0d", variant));
      end
    end
    report("races: four slices releasing runs of up to 64 elements of one line into one output bank at once, order and data kept");
  endtask

  // The same runs into one SRAM, for each bank and half. Only every other group has an index, in
  // one lane, so every waiter lies in one bank and one half, and each slice's queue for the bank
  // fills and then empties through every count with its head in that half. With the halves
  // mixed, as above, the head at a given count can always be in the other half.
  task automatic races_half_pileup();
    line_t lines [4];
    logic [127:0] data;
    int slice;

    to_negedge();
    memory_latency = 10;
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        for (int s = 0; s < 4; s++) begin
          lines[s] = fresh_line();
        end
        hold_responses = 1'b1;
        for (int g = 0; g < 128; g++) begin
          data = '0;
          if (g % 2 == half) begin
            slice = (g / 2 + g / 16) % 4;
            data[32*bank +: 32] = index_to(slice, lines[slice], (g / 2) % 16);
            push_group(data, 4'(1 << bank));
          end else begin
            push_group(data, 4'h0);
          end
        end
        while (index_queue.size() != 0 || idx_valid || outstanding_total() < 4) begin
          @(negedge clk);
        end
        wait_cycles(20);
        hold_responses = 1'b0;
        wait_drained();
        for (int s = 0; s < 4; s++) begin
          expect_requests(s, lines[s], 1, 1, $sformatf("release runs into bank %0d half %0d", bank, half));
        end
      end
    end
    report("races: four slices releasing runs of 16 elements into one SRAM of the output buffer, each bank and half, order and data kept");
  endtask

  // 300 indices on one line with a 400-cycle memory: waiter records run out before the line returns
  task automatic races_waiter_records();
    line_t line;
    logic [127:0] data;

    to_negedge();
    memory_latency = 400;
    line = fresh_line();
    for (int g = 0; g < 75; g++) begin
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = index_to(2, line, (g + k) % 16);
      end
      push_group(data, 4'hF);
    end
    wait_drained(4000);
    expect_requests(2, line, 1, 2, "300 indices on one line");
    report($sformatf("races: 300 indices on one line with a 400-cycle memory completed with %0d requests",
                     requests_for(2, line)));
    memory_latency = 30;
  endtask

  task automatic test_races();
    watchdog_cycle = 60000;
    start_unit();
    default_traffic_settings();
    memory_latency = 30;
    races_same_line();
    races_commit_offsets();
    races_commit_shared_counters();
    races_full_set();
    races_waiter_records();
    races_output_banks();
    races_bank_pileup();
    races_half_pileup();
    races_dropped_tags();
  endtask

  // Protocol cases of the model check
  task automatic one_index(int slice, line_t line, int word);
    logic [127:0] data;
    data = '0;
    data[31:0] = index_to(slice, line, word);
    push_group(data, 4'h1);
  endtask

  task automatic wait_request_offered(int p);
    longint unsigned start;
    start = cycle;
    to_negedge();
    while (mem_req_valid[p] !== 1'b1) begin
      @(negedge clk);
      if (cycle > start + 200) begin
        fail($sformatf("port %0d offers no request within 200 cycles", p));
        end_run();
      end
    end
  endtask

  task automatic check_drops(logic [31:0] earlier [4], int p, int added, string what);
    logic [31:0] now [4];
    read_counts(REG_DROP_COUNT, now);
    check(now[p] == earlier[p] + 32'(added),
          $sformatf("%s: DROP_COUNT %0d went from %0d to %0d, expected %0d more", what, p, earlier[p], now[p], added));
  endtask

  // Stray beats on a request still queued, at its transfer edge and after its last beat
  task automatic protocol_stray_beats();
    logic [31:0] drops [4];
    line_t line;
    line_t busy [2];
    logic [5:0] tag;
    logic [127:0] data;
    string cases [2] = '{"beats after the last beat", "beats after the last beat, commit held up"};

    for (int p = 0; p < 4; p++) begin
      to_negedge();
      memory_latency = 20;
      inject_gap = 2;

      // A beat pair on the tag of a request that the port offers but memory has not taken
      read_counts(REG_DROP_COUNT, drops);
      line = fresh_line();
      hold_ready[p] = 1'b1;
      one_index(p, line, 3);
      wait_request_offered(p);
      inject_tag[p] = mem_req_tag[p];
      inject_step[p] = 1;
      while (inject_step[p] != 0) begin
        @(negedge clk);
      end
      wait_cycles(2);
      hold_ready[p] = 1'b0;
      wait_drained();
      inject_gap = 0;
      check_drops(drops, p, 1, "beats on a queued request");
      expect_requests(p, line, 1, 1, "beats on a queued request");

      // A first beat sampled at the edge that takes its tag's request
      read_counts(REG_DROP_COUNT, drops);
      line = fresh_line();
      memory_latency = 10;
      hold_ready[p] = 1'b1;
      one_index(p, line, 5);
      wait_request_offered(p);
      wait_cycles(3);
      edge_beat_tag[p] = mem_req_tag[p];
      edge_beat_cycle[p] = cycle + 2;
      hold_ready[p] = 1'b0;
      wait_drained();
      check(line_request_cycle[key_of(p, line)] == edge_beat_cycle[p],
            $sformatf("port %0d: the request was not taken at the edge of the stray beat", p));
      check_drops(drops, p, 0, "first beat at the transfer edge");
      expect_requests(p, line, 1, 1, "first beat at the transfer edge");

      // A beat pair on a tag just after its last beat, once alone and once with the commit held up
      // by two lines of 16 waiters each
      for (int loaded = 0; loaded < 2; loaded++) begin
        read_counts(REG_DROP_COUNT, drops);
        memory_latency = 20;
        if (loaded == 1) begin
          busy[0] = fresh_line();
          busy[1] = fresh_line();
          for (int g = 0; g < 8; g++) begin
            for (int k = 0; k < 4; k++) begin
              data[32*k +: 32] = index_to(p, busy[g / 4], 4 * (g % 4) + k);
            end
            push_group(data, 4'hF);
          end
        end
        line = fresh_line();
        one_index(p, line, 7);
        while (requests_for(p, line) == 0) begin
          @(negedge clk);
        end
        for (int t = 0; t < 64; t++) begin
          if (outstanding[p][t] && outstanding_line[p][t] == line) begin
            stray_after_tag[p] = t;
          end
        end
        wait_drained();
        check_drops(drops, p, 1, cases[loaded]);
      end
    end
    memory_latency = 30;
    report("protocol: stray beats on a queued request, at the transfer edge and after the last beat, on every port");
  endtask

  // An index for a line at each offset from 4 cycles before to 40 after its second beat
  task automatic protocol_index_after_last_beat();
    line_t lines [4];
    logic [127:0] data;
    longint unsigned last_beat;
    int renewed;

    to_negedge();
    memory_latency = 20;
    renewed = 0;
    for (int offset = -4; offset <= 40; offset++) begin
      for (int s = 0; s < 4; s++) begin
        lines[s] = fresh_line();
        data[32*s +: 32] = index_to(s, lines[s], 1);
      end
      push_group(data, 4'hF);
      while (requests_for(0, lines[0]) == 0) begin
        @(negedge clk);
      end
      last_beat = line_request_cycle[key_of(0, lines[0])] + longint'(memory_latency) + 1;
      wait_until_cycle(last_beat + longint'(offset) - 2);
      for (int s = 0; s < 4; s++) begin
        data[32*s +: 32] = index_to(s, lines[s], 9);
      end
      push_group(data, 4'hF);
      wait_drained();
      for (int s = 0; s < 4; s++) begin
        expect_requests(s, lines[s], 1, 2, $sformatf("index %0d cycles from the last beat", offset));
        if (requests_for(s, lines[s]) == 2) begin
          renewed++;
        end
      end
    end
    report($sformatf("protocol: an index at each offset from -4 to 40 cycles of its line's last beat, %0d of 180 requested again",
                     renewed));
  endtask

  // Two indices of a line behind an index stalled on a full set, with 0 to 2 indices between
  task automatic protocol_same_line_behind_stall();
    line_t first;
    line_t set_lines [5];
    line_t line;
    line_t others [2];
    logic [31:0] lanes [$];
    logic [3:0] keep;

    for (int between = 0; between <= 2; between++) begin
      to_negedge();
      memory_latency = 20;
      hold_port[1] = 1'b1;
      first = fresh_line();
      first = {first[39:5], 5'b01101};
      for (int m = 0; m < 5; m++) begin
        set_lines[m] = first + line_t'(32 * (m + 64));
      end
      push_group(pack(index_to(1, set_lines[0], 0), index_to(1, set_lines[1], 1), index_to(1, set_lines[2], 2),
                      index_to(1, set_lines[3], 3)), 4'hF);
      while (outstanding_count[1] < 4) begin
        @(negedge clk);
      end
      line = fresh_line();
      lanes.delete();
      lanes.push_back(index_to(1, set_lines[4], 4));
      for (int k = 0; k < between; k++) begin
        others[k] = fresh_line();
        lanes.push_back(index_to(1, others[k], 5 + k));
      end
      lanes.push_back(index_to(1, line, 8));
      lanes.push_back(index_to(1, line, 9));
      for (int g = 0; 4 * g < lanes.size(); g++) begin
        keep = '0;
        for (int k = 0; k < 4; k++) begin
          keep[k] = 4 * g + k < lanes.size();
        end
        push_group(pack(lanes[4*g], keep[1] ? lanes[4*g+1] : 32'h0, keep[2] ? lanes[4*g+2] : 32'h0,
                        keep[3] ? lanes[4*g+3] : 32'h0), keep);
      end
      wait_cycles(40);
      release_budget[1] = 1;
      wait_cycles(40);
      hold_port[1] = 1'b0;
      wait_drained();
      expect_requests(1, line, 1, 1, $sformatf("two indices behind a full-set stall, %0d between", between));
    end
    report("protocol: two indices of one line behind an index stalled on a full set, 0 to 2 indices between");
  endtask

  // Fifteen lines on one bank-0 counter held outstanding, then a sixteenth line twice
  task automatic protocol_counter_limit();
    line_t base_line;
    line_t lines [16];
    logic [127:0] data;

    to_negedge();
    memory_latency = 20;
    hold_port[3] = 1'b1;
    base_line = fresh_line();
    base_line = {base_line[39:18] + 22'h66, 18'h0};
    for (int d = 0; d < 16; d++) begin
      lines[d] = base_line ^ line_t'((d + 1) | ((d + 1) << 9));
    end
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = index_to(3, lines[4 * g + k], k);
      end
      push_group(data, g == 3 ? 4'h7 : 4'hF);
    end
    while (outstanding_count[3] < 15) begin
      @(negedge clk);
    end
    push_group(pack(index_to(3, lines[15], 1), index_to(3, lines[15], 2), 32'h0, 32'h0), 4'h3);
    wait_cycles(80);
    check(requests_for(3, lines[15]) == 0, "a sixteenth line on one counter was requested with 15 outstanding");
    release_budget[3] = 1;
    wait_cycles(80);
    check(requests_for(3, lines[15]) == 1, "the sixteenth line was not requested once a line returned");
    hold_port[3] = 1'b0;
    wait_drained();
    for (int d = 0; d < 16; d++) begin
      expect_requests(3, lines[d], 1, 1, "lines on one filter counter");
    end
    report("protocol: a sixteenth line on a counter at 15 waits for a return, then makes one request");
  endtask

  // Return commits against beat writes at the full beat rate, with the element stream stopped
  // for 50 cycles in every 200
  task automatic protocol_commits_against_beats();
    longint unsigned start;
    to_negedge();
    memory_latency = 30;
    elem_ready_period = 200;
    elem_ready_stop = 50;
    start = cycle;
    push_workload_groups(2000);
    wait_drained(12000);
    elem_ready_period = 0;
    report($sformatf("protocol: 2,000 groups of four-waiter lines at the full beat rate, element stream stopped 50 cycles in 200, %0d cycles",
                     cycle - start));
  endtask

  // A request held at its port keeps its slice's SLICE_IDLE bit at 0
  task automatic protocol_held_request_idle();
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;
    line_t line;

    to_negedge();
    memory_latency = 20;
    for (int p = 0; p < 4; p++) begin
      line = fresh_line();
      hold_ready[p] = 1'b1;
      one_index(p, line, 6);
      wait_request_offered(p);
      wait_cycles(12);
      for (int poll = 0; poll < 2; poll++) begin
        read_status(state, intake_open, empty, idle);
        check(mem_req_valid[p] === 1'b1, $sformatf("port %0d: request withdrawn while ready was held low", p));
        check(idle[p] == 1'b0, $sformatf("STATUS.SLICE_IDLE bit %0d is 1 while port %0d holds a request not taken", p, p));
        check(!empty, "STATUS.EMPTY is 1 while an index waits for its line");
      end
      hold_ready[p] = 1'b0;
      wait_drained();
      read_status(state, intake_open, empty, idle);
      check(idle == 4'hF, $sformatf("STATUS.SLICE_IDLE reads %b after the line returned, expected 1111", idle));
      expect_requests(p, line, 1, 1, "a request held at its port");
    end
    report("protocol: a request held at its port keeps SLICE_IDLE of its slice at 0, on every port");
  endtask

  // An index of an outstanding line waits behind an index stalled on a full set while the line
  // returns, then goes on once a way is released
  task automatic protocol_merge_behind_stall_return();
    line_t line;
    line_t first;
    line_t set_lines [5];
    longint unsigned start;

    for (int p = 0; p < 4; p++) begin
      to_negedge();
      memory_latency = 20;
      hold_port[p] = 1'b1;
      release_budget[p] = 0;
      line = fresh_line();
      one_index(p, line, 1);
      first = fresh_line();
      first = {first[39:5], line[4:0] ^ 5'b10101};
      for (int m = 0; m < 5; m++) begin
        set_lines[m] = first + line_t'(32 * (m + 64));
      end
      push_group(pack(index_to(p, set_lines[0], 0), index_to(p, set_lines[1], 1), index_to(p, set_lines[2], 2),
                      index_to(p, set_lines[3], 3)), 4'hF);
      start = cycle;
      while (outstanding_count[p] < 5) begin
        @(negedge clk);
        if (cycle > start + 200) begin
          fail($sformatf("port %0d: five lines in two sets not outstanding within 200 cycles", p));
          end_run();
        end
      end
      push_group(pack(index_to(p, set_lines[4], 4), index_to(p, line, 2 + p), 32'h0, 32'h0), 4'h3);
      wait_cycles(24);
      release_budget[p] = 1;
      wait_cycles(40);
      release_budget[p] = 1;
      wait_cycles(40);
      hold_port[p] = 1'b0;
      wait_drained();
      expect_requests(p, line, 1, 2, "an index behind a full-set stall while its line returned");
      for (int m = 0; m < 5; m++) begin
        expect_requests(p, set_lines[m], 1, 1, "lines of a full set");
      end
    end
    report("protocol: an index of a returning line behind a full-set stall, on every port");
  endtask

  // Lines of one filter counter in each bank. Each line is a random change of bits 25:0 of the
  // sixteenth line with nine of the bits set back to its counter. Below bit 29 the banks' folds
  // differ only in bit order, so every other line also has bits 39:26 set; the base below and
  // 8-byte elements reach both halves at once, as the byte address wraps at 2^48.
  localparam int COUNTER_WINDOW [3] = '{9, 7, 5};
  localparam address_t COUNTER_BASE = 48'hFFFC_0000_0000;
  localparam line_t HIGH_LINE_BITS = 40'hFF_FC00_0000;

  line_t counter_family [3][15];
  line_t counter_neighbour [3];
  line_t counter_sixteenth [3];

  task automatic build_counter_families(line_t base);
    int set_count [32];
    int found;
    logic [8:0] counter;
    line_t line;
    bit fresh;

    for (int bank = 0; bank < 3; bank++) begin
      counter_sixteenth[bank] = (base ^ line_t'(26'h0B5_0000 * (bank + 1))) & ~HIGH_LINE_BITS;
      counter = 9'(filter_index(counter_sixteenth[bank], bank));

      // A neighbour differs from the sixteenth line's counter in bit 7 only
      counter_neighbour[bank] = counter_sixteenth[bank];
      for (int position = 0; position < 26; position++) begin
        if (filter_index(line_t'(1) << position, bank) == 16'h0080) begin
          counter_neighbour[bank] = counter_sixteenth[bank] ^ (line_t'(1) << position);
        end
      end
      check(filter_index(counter_neighbour[bank], bank) == 16'(counter ^ 9'h080),
            $sformatf("no neighbour found for line %h in bank %0d", counter_sixteenth[bank], bank));
      for (int s = 0; s < 32; s++) begin
        set_count[s] = 0;
      end
      set_count[counter_sixteenth[bank][4:0]]++;
      set_count[counter_neighbour[bank][4:0]]++;

      // At most four lines in a miss-table set
      found = 0;
      for (int n = 0; found < 15 && n < 600; n++) begin
        line = counter_sixteenth[bank] ^ line_t'($urandom_range(32'h03FF_FFFF));
        if (n % 2 == 1) begin
          line = line | HIGH_LINE_BITS;
        end
        line = line_on_counter(line, bank, COUNTER_WINDOW[bank], counter);
        fresh = line != counter_neighbour[bank] && line != counter_sixteenth[bank] && set_count[line[4:0]] < 4;
        for (int j = 0; j < found; j++) begin
          if (counter_family[bank][j] == line) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          counter_family[bank][found] = line;
          set_count[line[4:0]]++;
          found++;
        end
      end
      check(found == 15, $sformatf("only %0d lines found on one counter of bank %0d", found, bank));
      for (int j = 0; j < 15; j++) begin
        check(filter_index(counter_family[bank][j], bank) == 16'(counter),
              $sformatf("line %h does not share the bank %0d counter of line %h", counter_family[bank][j], bank,
                        counter_sixteenth[bank]));
      end
    end
  endtask

  // Fifteen lines outstanding on one counter of bank N at port N, held
  task automatic push_counter_families();
    logic [127:0] data;
    longint unsigned start;

    for (int p = 0; p < 3; p++) begin
      hold_port[p] = 1'b1;
      release_budget[p] = 0;
    end
    for (int j = 0; j < 15; j++) begin
      data = '0;
      for (int bank = 0; bank < 3; bank++) begin
        data[32*bank +: 32] = index_to(bank, counter_family[bank][j], j);
      end
      push_group(data, 4'h7);
    end
    start = cycle;
    while (outstanding_count[0] < 15 || outstanding_count[1] < 15 || outstanding_count[2] < 15) begin
      @(negedge clk);
      if (cycle > start + 600) begin
        fail($sformatf("lines on one counter stalled below 15: %0d, %0d and %0d of 15 outstanding on ports 0 to 2",
                       outstanding_count[0], outstanding_count[1], outstanding_count[2]));
        end_run();
      end
    end
  endtask

  // Fifteen outstanding lines on one counter of each bank: a line on a neighbouring counter goes
  // out at once, a sixteenth line on the counter waits for a return
  task automatic counter_limit_banks(string when);
    logic [127:0] data;

    write_address_registers(COUNTER_BASE, 1'b1);
    to_negedge();
    memory_latency = 20;
    push_counter_families();

    data = '0;
    for (int bank = 0; bank < 3; bank++) begin
      data[32*bank +: 32] = index_to(bank, counter_neighbour[bank], 4);
    end
    push_group(data, 4'h7);
    wait_cycles(60);
    for (int bank = 0; bank < 3; bank++) begin
      check(requests_for(bank, counter_neighbour[bank]) == 1,
            $sformatf("%s: a line beside 15 outstanding lines of a bank %0d counter was not requested", when, bank));
    end

    data = '0;
    for (int bank = 0; bank < 3; bank++) begin
      data[32*bank +: 32] = index_to(bank, counter_sixteenth[bank], 9);
    end
    push_group(data, 4'h7);
    wait_cycles(80);
    for (int bank = 0; bank < 3; bank++) begin
      check(requests_for(bank, counter_sixteenth[bank]) == 0,
            $sformatf("%s: a sixteenth line on one bank %0d counter was requested with 15 outstanding", when, bank));
      release_budget[bank] = 1;
    end
    wait_cycles(80);
    for (int bank = 0; bank < 3; bank++) begin
      check(requests_for(bank, counter_sixteenth[bank]) == 1,
            $sformatf("%s: the sixteenth line on a bank %0d counter was not requested once a line returned", when, bank));
      hold_port[bank] = 1'b0;
    end
    wait_drained();
    for (int bank = 0; bank < 3; bank++) begin
      for (int j = 0; j < 15; j++) begin
        expect_requests(bank, counter_family[bank][j], 1, 1, $sformatf("%s: lines on one bank %0d counter", when, bank));
      end
    end
    write_address_registers('0, 1'b0);
    report($sformatf("%s: 15 lines on one counter of each filter bank, a neighbour goes out, a sixteenth waits for a return",
                     when));
  endtask

  // Every counter of every bank at 2 with merges while its lines are outstanding. Each round puts 32
  // pairs of lines sharing one counter into each slice, four lines to a miss-table set, so that
  // over the rounds each way of every set is allocated, closed and taken again.
  task automatic protocol_counter_pairs();
    line_t first [4][32];
    line_t second [4][32];
    logic [127:0] data;
    logic [8:0] counter;
    line_t line;
    longint unsigned start;
    int bank;

    to_negedge();
    memory_latency = 20;
    for (int round = 0; round < 12; round++) begin
      bank = round / 4;
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 32; j++) begin
          counter = 9'(128 * (round % 4) + 32 * s + j);
          line = line_t'($urandom_range(32'h03FF_FFFF));
          line[4:0] = 5'(16 * (round % 2) + j / 2);
          first[s][j] = line_on_counter(line, bank, COUNTER_WINDOW[bank], counter);
          // A change that the counter's window undoes would give the first line again
          do begin
            line = first[s][j] ^ (line_t'($urandom_range(32'h03FF_FFFF)) & ~line_t'(31));
            second[s][j] = line_on_counter(line, bank, COUNTER_WINDOW[bank], counter);
          end while (second[s][j] == first[s][j]);
          check(filter_index(first[s][j], bank) == 16'(counter) && filter_index(second[s][j], bank) == 16'(counter)
                && first[s][j] != second[s][j] && second[s][j][4:0] == first[s][j][4:0],
                $sformatf("pair %h and %h is not on counter %0d of bank %0d in one set", first[s][j], second[s][j],
                          counter, bank));
        end
      end

      // Both lines of every pair outstanding, then an index for each line
      hold_responses = 1'b1;
      for (int g = 0; g < 64; g++) begin
        for (int s = 0; s < 4; s++) begin
          data[32*s +: 32] = index_to(s, g < 32 ? first[s][g] : second[s][g - 32], g % 16);
        end
        push_group(data, 4'hF);
      end
      start = cycle;
      while (outstanding_total() < 256) begin
        @(negedge clk);
        if (cycle > start + 1200) begin
          fail($sformatf("round %0d: %0d, %0d, %0d and %0d of 64 lines outstanding, with free ways and counters below 15",
                         round, outstanding_count[0], outstanding_count[1], outstanding_count[2], outstanding_count[3]));
          end_run();
        end
      end
      for (int g = 0; g < 64; g++) begin
        for (int s = 0; s < 4; s++) begin
          data[32*s +: 32] = index_to(s, g < 32 ? first[s][g] : second[s][g - 32], (g + 7) % 16);
        end
        push_group(data, 4'hF);
      end
      start = cycle;
      while ((index_queue.size() != 0 || idx_valid) && cycle < start + 150) begin
        @(negedge clk);
      end
      wait_cycles(30);
      hold_responses = 1'b0;
      wait_drained();
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 32; j++) begin
          expect_requests(s, first[s][j], 1, 1, $sformatf("counter pairs round %0d", round));
          expect_requests(s, second[s][j], 1, 1, $sformatf("counter pairs round %0d", round));
        end
      end
    end
    report("protocol: every counter of the three filter banks at 2 with merges outstanding, every way of every set taken six times");
  endtask

  // Returns committing in the cycle of an allocation on the same counters. Each trial opens lines
  // A1 and A2 of one counter family and returns them in two beat slots 4 cycles apart. A burst of
  // four new lines B1 to B4 of the family is taken between their last beats, so one of the two
  // commits meets one of the four allocations as long as the delay from last beat to commit
  // exceeds the delay from index to allocation by -2 to 5 cycles. B1 and B2 then return, and B3
  // and B4 are visited again 12 cycles after B2's last beat and at least 20 before their own,
  // with the family's counters at 2. A meeting that took 2 off a counter leaves it at 0, so the
  // visit misses and requests its line a second time. Slice s takes the s-th quarter of the
  // bases, so every counter of every bank meets once in the unit. A trial sends 6 lines in a
  // frame of 28 cycles, below the port's line rate, and the slices' frames are 7 cycles apart.
  localparam int MEETING_FAMILIES = 128;
  localparam int MEETING_FRAME = 28;
  localparam int MEETING_BURST = 22;
  localparam int MEETING_REVISIT = 52;
  localparam int MEETING_RETURN [6] = '{19, 23, 35, 39, 71, 83};

  // Trials in flight differ in line bits 4:3, so that their lines share no miss-table set
  function automatic line_t meeting_line(int slice, int trial, int member);
    return family_line(128 * slice + 8 * (trial % 16) + trial / 16, member);
  endfunction

  task automatic protocol_counter_meetings();
    longint unsigned first_edge;
    longint unsigned last_edge;
    longint unsigned groups_before;
    longint unsigned planned [$];
    longint unsigned start;
    int requests_before [logic [41:0]];
    logic [41:0] key;
    int taken_due;
    int relative;
    int trial;
    int groups;
    logic [127:0] data;
    logic [3:0] keep;

    to_negedge();
    family_offset = line_t'(8'h80 | 8'($urandom_range(127))) << 18;
    request_spacing = 1;
    returns_late = 0;
    start = cycle;
    first_edge = cycle + 4;
    last_edge = first_edge + longint'(MEETING_FRAME * (MEETING_FAMILIES - 1) + 7 * 3 + MEETING_REVISIT);
    groups_before = groups_accepted;
    taken_due = 0;

    // The group for edge E is pushed at the falling edge after edge E - 2
    for (longint unsigned edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
      wait_until_cycle(edge_number - 2);
      data = '0;
      keep = '0;
      groups = 0;
      for (int s = 0; s < 4; s++) begin
        relative = int'(edge_number - first_edge) - 7 * s;
        if (relative >= 0 && relative % MEETING_FRAME == 0 && relative / MEETING_FRAME < MEETING_FAMILIES) begin
          trial = relative / MEETING_FRAME;
          for (int m = 0; m < 6; m++) begin
            key = key_of(s, meeting_line(s, trial, m));
            return_edge[key] = edge_number + longint'(MEETING_RETURN[m]);
            requests_before[key] = requests_for(s, meeting_line(s, trial, m));
          end
          for (int m = 0; m < 2; m++) begin
            data[32*m +: 32] = index_to(s, meeting_line(s, trial, m), (trial + 3 * m) % 16);
          end
          keep = 4'h3;
          groups++;
        end
        relative -= MEETING_BURST;
        if (relative >= 0 && relative % MEETING_FRAME == 0 && relative / MEETING_FRAME < MEETING_FAMILIES) begin
          trial = relative / MEETING_FRAME;
          for (int m = 0; m < 4; m++) begin
            data[32*m +: 32] = index_to(s, meeting_line(s, trial, m + 2), (trial + 5 * m) % 16);
          end
          keep = 4'hF;
          groups++;
        end
        relative -= MEETING_REVISIT - MEETING_BURST;
        if (relative >= 0 && relative % MEETING_FRAME == 0 && relative / MEETING_FRAME < MEETING_FAMILIES) begin
          trial = relative / MEETING_FRAME;
          for (int m = 0; m < 2; m++) begin
            data[32*m +: 32] = index_to(s, meeting_line(s, trial, m + 4), (trial + 7 * m + 9) % 16);
          end
          keep = 4'h3;
          groups++;
        end
      end
      check(groups <= 1, $sformatf("counter meetings: %0d groups planned for edge %0d", groups, edge_number));
      if (groups != 0) begin
        push_group(data, keep);
        planned.push_back(edge_number);
      end

      // Every group must be taken at its planned edge, or the meetings are lost
      while (planned.size() != 0 && planned[0] <= cycle) begin
        void'(planned.pop_front());
        taken_due++;
      end
      if (groups_accepted - groups_before != longint'(taken_due)) begin
        fail($sformatf("counter meetings: %0d groups taken by edge %0d, planned %0d", groups_accepted - groups_before,
                       cycle, taken_due));
        end_run();
      end
    end
    wait_drained();

    check(returns_late == 0, $sformatf("counter meetings: %0d lines requested after their planned return", returns_late));
    // Earlier tests of the run may have used a line already, so only this test's requests count
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < MEETING_FAMILIES; t++) begin
        for (int m = 0; m < 6; m++) begin
          key = key_of(s, meeting_line(s, t, m));
          check(requests_for(s, meeting_line(s, t, m)) == requests_before[key] + 1,
                $sformatf("counter meetings: %0d requests for line %h of slice %0d, expected 1",
                          requests_for(s, meeting_line(s, t, m)) - requests_before[key], key[39:0], s));
        end
      end
    end
    request_spacing = 4;
    report($sformatf("protocol: two returns around four allocations on the same counters, %0d counter families in each slice and every counter of every bank, %0d cycles",
                     MEETING_FAMILIES, cycle - start));
  endtask

  task automatic test_protocol();
    watchdog_cycle = 40000;
    start_unit();
    default_traffic_settings();
    protocol_index_after_last_beat();
    protocol_same_line_behind_stall();
    protocol_counter_limit();
    protocol_held_request_idle();
    protocol_merge_behind_stall_return();
    build_counter_families(40'h1A5_C3E0);
    counter_limit_banks("protocol");
    protocol_counter_pairs();
    protocol_counter_meetings();
    protocol_commits_against_beats();

    // Many merges on few lines with a slow, reordering memory
    memory_latency = 300;
    latency_spread = 100;
    interleave = 1'b1;
    index_mask = 32'h0000_03FF;
    push_random_groups(300, 90);
    wait_drained(6000);
    default_traffic_settings();
    report("protocol: 300 groups on 16 lines a slice with a slow, reordering memory");

    // Stray beats last, since a design that takes them can lose elements
    protocol_stray_beats();
  endtask

  // Random traffic
  task automatic check_counters(string when);
    logic [31:0] value;
    ahb_read(REG_INDEX_COUNT, value);
    check(value == 32'(indices_accepted - index_count_base),
          $sformatf("%s: INDEX_COUNT reads %0d, expected %0d", when, value, indices_accepted - index_count_base));
    ahb_read(REG_ELEMENT_COUNT, value);
    check(value == 32'(elements_delivered - element_count_base),
          $sformatf("%s: ELEMENT_COUNT reads %0d, expected %0d", when, value, elements_delivered - element_count_base));
  endtask

  task automatic write_address_registers(address_t base, bit wide);
    ahb_write(REG_BASE_LO, base[31:0]);
    ahb_write(REG_BASE_HI, {16'h0, base[47:32]});
    ahb_write(REG_ELEM_SIZE, {31'h0, wide});
  endtask

  task automatic test_random();
    address_t base;
    bit wide;
    int merge_percent;
    int keep_percent;
    int groups;

    watchdog_cycle = 60000;
    start_unit();
    for (int phase = 0; phase < 6; phase++) begin
      random_traffic_settings();
      if (phase > 0) begin
        base = {16'($urandom), $urandom};
        wide = 1'($urandom);
        write_address_registers(base, wide);
      end
      pool_fill = '{4{0}};
      merge_percent = random_between(10, 95);
      keep_percent = random_between(30, 100);
      groups = random_between(100, 250);
      push_random_groups(groups, merge_percent, keep_percent);
      if (phase % 3 == 2) begin
        for (int p = 0; p < 4; p++) begin
          inject_pending[p] = random_between(1, 3);
        end
      end
      wait_drained(20000);
      check_counters($sformatf("random phase %0d", phase));
      report($sformatf("random phase %0d: base %h, %0d-byte elements, %0d groups, merge %0d%%, memory %0d+%0d cycles, ready %0d%%, element ready %0d%%",
                       phase, shadow_base, shadow_wide ? 8 : 4, groups, merge_percent, memory_latency, latency_spread,
                       ready_percent, elem_ready_percent));
    end
  endtask

  // Resets
  task automatic release_with_first_cycle_access(logic [127:0] data, logic [3:0] keep);
    release_rst_n();
    while (reset_high_edges < 1) begin
      @(negedge clk);
    end
    push_group(data, keep);
    expect_register(REG_ID, 32'h4755_0001, "ID in the first cycle after reset");
  endtask

  // rst_n in each cycle of a power-up and of a power-down, with the power controller reset with it
  task automatic resets_in_power_sequence();
    longint unsigned start;
    longint unsigned length;
    string phases [2] = '{"power-up", "power-down"};

    to_negedge();
    memory_latency = 20;
    power_rise_min = 8;
    power_rise_max = 8;
    power_fall_min = 8;
    power_fall_max = 8;
    for (int phase = 0; phase < 2; phase++) begin
      length = 0;
      for (int offset = -1; offset <= int'(length) + 2; offset++) begin
        if (phase == 0) begin
          ahb_write(REG_CTRL, 32'h0);
          wait_power_state(STATE_OFF);
          ahb_write(REG_CTRL, 32'h1);
          while (pwr_req !== 1'b1) begin
            @(negedge clk);
          end
          @(negedge clk);
          start = pwr_req_rise_cycle;
        end else begin
          ahb_write(REG_CTRL, 32'h0);
          to_negedge();
          start = cycle;
        end

        // The first pass measures the sequence, the others reset in each of its cycles
        if (offset < 0) begin
          wait_power_state(phase == 0 ? STATE_ON : STATE_OFF);
          length = cycle - start;
          if (phase == 1) begin
            ahb_write(REG_CTRL, 32'h1);
            wait_powered_on();
          end
          continue;
        end
        wait_until_cycle(start + longint'(offset));
        reset_unit();
        wait_powered_on();
        push_group(pack(index_to(0, fresh_line(), 1), index_to(1, fresh_line(), 2), index_to(2, fresh_line(), 3),
                        index_to(3, fresh_line(), 4)), 4'hF);
        wait_drained();
      end
      report($sformatf("resets: rst_n in each of the %0d cycles of a %s, handshake kept four-phase", length + 3,
                       phases[phase]));
    end
    power_rise_min = 2;
    power_rise_max = 40;
    power_fall_min = 2;
    power_fall_max = 40;
  endtask

  // rst_n clears every filter counter. Each slice takes 64 lines a round, eight lines on each of
  // eight counter families, held outstanding until rst_n drops them. Every family comes back for
  // eight more lines in the next round, so a counter that kept its count through the reset would
  // reach 15 and hold back a line that the specification lets through. Over 32 rounds each slice
  // covers 128 families, so every counter of every bank is tested in one of the slices.
  task automatic resets_filter_cleared();
    logic [127:0] data;
    longint unsigned start;
    int family;

    default_traffic_settings();
    to_negedge();
    family_offset = line_t'(8'h80 | 8'($urandom_range(127))) << 18;
    hold_responses = 1'b1;
    request_spacing = 1;
    power_rise_min = 2;
    power_rise_max = 4;
    for (int round = 0; round < 32; round++) begin
      for (int j = 0; j < 64; j++) begin
        family = 8 * (round / 2) + j / 8;
        for (int s = 0; s < 4; s++) begin
          data[32*s +: 32] = index_to(s, family_line(4 * family + s, 8 * (round % 2) + j % 8), j % 16);
        end
        push_group(data, 4'hF);
      end
      start = cycle;
      while (outstanding_count[0] < 64 || outstanding_count[1] < 64 || outstanding_count[2] < 64 || outstanding_count[3] < 64) begin
        @(negedge clk);
        if (cycle > start + 400) begin
          fail($sformatf("round %0d after rst_n: %0d, %0d, %0d and %0d of 64 lines requested, with at most 8 outstanding on a counter",
                         round, outstanding_count[0], outstanding_count[1], outstanding_count[2], outstanding_count[3]));
          end_run();
        end
      end
      reset_unit();
      wait_powered_on();
    end
    default_traffic_settings();
    power_rise_min = 2;
    power_rise_max = 40;
    push_random_groups(40, 50);
    wait_drained();
    check_counters("after the filter rounds");
    report("resets: rst_n clears every filter counter, 32 rounds of 64 lines a slice on counter families, each family on both sides of a reset");
  endtask

  // Every top output is known from the end of rst_n through the power-up that follows it. The run
  // starts from the unknown state at time 0, takes trst_n and then rst_n, offers no group and
  // gets no response beat. Only a four-state simulator can show a miss here.
  int unknown_cycles [string];
  longint unsigned first_unknown_cycle [string];

  function automatic void note_unknown(string name, bit unknown);
    if (!unknown) begin
      return;
    end
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown_cycle[name] = cycle;
    end
    unknown_cycles[name]++;
  endfunction

  task automatic resets_outputs_known();
    bit watching;
    longint unsigned checked;

    $assertoff(0, dut);
    reset_tap();
    reset_unit();
    $asserton(0, dut);
    watching = 1'b1;
    checked = 0;
    fork
      begin
        last_polled_state = -1;
        wait_powered_on();
        wait_cycles(100);
        watching = 1'b0;
      end
      while (watching) begin
        note_unknown("idx_ready", $isunknown(idx_ready));
        note_unknown("elem_valid", $isunknown(elem_valid));
        // The element registers take no reset and the specification defines elem_data and
        // elem_keep only with elem_valid, so they are held to known values only then. The
        // unknowns this leaves after power-on come from the top's own registers.
        if (elem_valid === 1'b1) begin
          note_unknown("elem_data", $isunknown(elem_data));
          note_unknown("elem_keep", $isunknown(elem_keep));
        end
        for (int p = 0; p < 4; p++) begin
          note_unknown($sformatf("mem%0d_req_valid", p), $isunknown(mem_req_valid[p]));
          note_unknown($sformatf("mem%0d_req_addr", p), $isunknown(mem_req_addr[p]));
          note_unknown($sformatf("mem%0d_req_tag", p), $isunknown(mem_req_tag[p]));
        end
        note_unknown("ahb_hreadyout", $isunknown(ahb_hreadyout));
        note_unknown("ahb_hresp", $isunknown(ahb_hresp));
        note_unknown("ahb_hrdata", $isunknown(ahb_hrdata));
        note_unknown("tdo", $isunknown(tdo));
        note_unknown("pwr_req", $isunknown(pwr_req));
        note_unknown("scan_out", $isunknown(scan_out));
        checked++;
        @(negedge clk);
      end
    join
    foreach (unknown_cycles[name]) begin
      fail($sformatf("%s is unknown in %0d of the %0d cycles from the end of rst_n through the power-up, first at cycle %0d",
                     name, unknown_cycles[name], checked, first_unknown_cycle[name]));
    end
    report($sformatf("resets: every top output checked for unknown bits in the %0d cycles from the end of rst_n through the power-up, from an unknown start",
                     checked));
  endtask

  task automatic test_resets();
    logic [63:0] shifted;
    logic [31:0] drops [4];
    line_t lines [4];
    logic [127:0] data;
    longint unsigned accept_cycle;
    longint unsigned groups_before;
    int flight;

    watchdog_cycle = 60000;
    resets_outputs_known();

    // Both resets together at their minimum length from a random start
    start_unit();
    default_traffic_settings();
    memory_latency = 40;
    check_idcode("after both resets from a random start");
    push_random_groups(60, 50);
    wait_drained();
    report("resets: rst_n and trst_n together at minimum length from a random start, traffic after");

    // rst_n alone at its minimum length from a random start. The test access port is taken to
    // Test-Logic-Reset by tms and RUN is written 0, since trst_n stays high.
    random_start(20);
    reset_unit();
    $asserton(0, dut);
    tap_reset_by_tms();
    write_run(1'b0);
    wait_powered_on();
    push_random_groups(60, 50);
    wait_drained();
    check_counters("after rst_n alone from a random start");
    report("resets: rst_n alone at minimum length from a random start, traffic after");

    // trst_n alone at its minimum length from a random start, with tms and tdi moving while it is
    // low, then rst_n for the clk domain
    random_start(20);
    fork
      reset_tap();
      begin
        wait (trst_n === 1'b0);
        repeat (4) begin
          #(tck_period_ns * 0.25);
          tdi = 1'($urandom);
          tms = 1'($urandom);
        end
        tms = 1'b1;
      end
    join
    check_idcode("after trst_n alone from a random start");
    reset_unit();
    $asserton(0, dut);
    wait_powered_on();
    push_random_groups(60, 50);
    wait_drained();
    check_counters("after trst_n alone from a random start and rst_n");
    report("resets: trst_n alone at minimum length from a random start, IDCODE selected, and RUN cleared since traffic after rst_n is served");

    // Writes and response beats during reset are ignored; index group and register access in the
    // first cycle after
    assert_rst_n();
    beats_during_reset = 1'b1;
    wait_cycles(3);
    ahb_write(REG_BASE_LO, 32'hFFFF_FFF0);
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_ELEM_SIZE, 32'h1);
    push_group(pack(index_to(0, fresh_line(), 1), index_to(1, fresh_line(), 2), index_to(2, fresh_line(), 3),
                    index_to(3, fresh_line(), 4)), 4'hF);
    wait_cycles(4);
    beats_during_reset = 1'b0;
    release_with_first_cycle_access(pack(index_to(3, fresh_line(), 5), index_to(2, fresh_line(), 6),
                                         index_to(1, fresh_line(), 7), index_to(0, fresh_line(), 8)), 4'hF);
    index_count_base = indices_accepted;
    element_count_base = elements_delivered;
    expect_register(REG_CTRL, 32'h1, "CTRL after a write during reset");
    expect_register(REG_BASE_LO, 32'h0, "BASE_LO after a write during reset");
    expect_register(REG_ELEM_SIZE, 32'h0, "ELEM_SIZE after a write during reset");
    wait_powered_on();
    wait_drained();
    check(groups_delivered > 0 && expected.size() == 0, "index group offered in the first cycle after reset");
    check_counters("after reset");
    read_counts(REG_DROP_COUNT, drops);
    for (int p = 0; p < 4; p++) begin
      check(drops[p] == 0, $sformatf("DROP_COUNT %0d reads %0d after response beats during reset", p, drops[p]));
    end
    report("resets: no transfer during rst_n, register and index access in the first cycle after");

    // rst_n alone in mid-traffic; the test access port keeps its instruction
    tap_instruction(IR_BYPASS);
    memory_latency = 80;
    push_random_groups(300, 50);
    wait_cycles(150 + random_between(0, 60));
    assert_rst_n();
    release_with_first_cycle_access(pack(index_to(0, fresh_line(), 9), index_to(1, fresh_line(), 10),
                                         index_to(2, fresh_line(), 11), index_to(3, fresh_line(), 12)), 4'hF);
    index_count_base = indices_accepted;
    element_count_base = elements_delivered;
    tap_shift_dr(8, 64'hA5, shifted);
    check(shifted[7:0] === 8'h4A, $sformatf("BYPASS after rst_n shifts %h, expected 4a", shifted[7:0]));
    wait_powered_on();
    push_random_groups(100, 50);
    wait_drained();
    check_counters("after rst_n in mid-traffic");
    report("resets: rst_n alone in mid-traffic, nothing delivered from before, traffic after, test access port kept");

    // rst_n in each cycle of a line's flight from its index to its release, with the memory dropping
    // its requests, then the same lines again and a stale response on every port
    memory_latency = 20;
    flight = 0;
    for (int offset = -1; offset <= flight; offset++) begin
      for (int s = 0; s < 4; s++) begin
        lines[s] = fresh_line();
        data[32*s +: 32] = index_to(s, lines[s], s);
      end
      groups_before = groups_delivered;
      push_group(data, 4'hF);
      while (groups_accepted == 0 || expected.size() == 0) begin
        @(negedge clk);
      end
      accept_cycle = last_accept_cycle;
      if (offset < 0) begin
        wait_drained();
        flight = int'(element_transfer_cycle - accept_cycle) + 1;
        continue;
      end
      wait_until_cycle(accept_cycle + longint'(offset) - 1);
      assert_rst_n();
      release_rst_n();
      wait_out_of_reset();
      wait_powered_on();
      for (int s = 0; s < 4; s++) begin
        data[32*s +: 32] = index_to(s, lines[s], s + 4);
      end
      push_group(data, 4'hF);
      for (int p = 0; p < 4; p++) begin
        inject_pending[p] = 1;
      end
      wait_drained();
      read_counts(REG_DROP_COUNT, drops);
      for (int p = 0; p < 4; p++) begin
        check(drops[p] == 1, $sformatf("DROP_COUNT %0d reads %0d after reset and one dropped line", p, drops[p]));
      end
      check_counters($sformatf("reset %0d cycles after accept", offset));
    end
    report($sformatf("resets: rst_n in each of the %0d cycles from a group's accept to its delivery", flight + 1));

    // trst_n alone in mid-traffic
    memory_latency = 60;
    push_random_groups(300, 50);
    wait_cycles(100 + random_between(0, 40));
    reset_tap();
    check_idcode("after trst_n in mid-traffic");
    wait_drained();
    check_counters("after trst_n in mid-traffic");
    report("resets: trst_n alone in mid-traffic, no element lost");

    resets_in_power_sequence();

    // Both together in mid-traffic
    push_random_groups(300, 50);
    wait_cycles(100 + random_between(0, 40));
    reset_both();
    index_count_base = indices_accepted;
    element_count_base = elements_delivered;
    check_idcode("after both resets in mid-traffic");
    wait_powered_on();
    push_random_groups(60, 50);
    wait_drained();
    check_counters("after both resets in mid-traffic");
    report("resets: rst_n and trst_n together in mid-traffic at minimum length");

    // rst_n with 15 lines held on one counter of each filter bank, then the same lines again
    default_traffic_settings();
    build_counter_families(40'h2D3_1720);
    write_address_registers(COUNTER_BASE, 1'b1);
    to_negedge();
    memory_latency = 20;
    push_counter_families();
    wait_cycles(10);
    reset_unit();
    shadow_base = '0;
    shadow_wide = 1'b0;
    wait_powered_on();
    counter_limit_banks("resets: after rst_n with 15 lines held on one counter of each bank");
    resets_filter_cleared();
    resets_first_cycle_write();
    resets_slice_in_traffic();
    resets_slice_first_access();
    resets_minimum_together();
  endtask

  // Resets in each cycle of the run and done crossings

  task automatic check_traffic_after(string when);
    push_random_groups(10, 50);
    wait_drained();
    report($sformatf("crossing: traffic after %s", when));
  endtask

  // Returns, in cycles after RUN, the last capture without DONE and the first with it
  task automatic bist_run_to_done(output longint unsigned done_seen, output longint unsigned done_not_seen,
                                  output logic [27:0] failed);
    logic bit_value;
    longint unsigned capture;
    longint unsigned run_cycle;
    logic [63:0] data;
    write_run(1'b1);
    run_cycle = update_cycle;
    tap_instruction(IR_BIST_STATUS);
    done_not_seen = 0;
    done_seen = 0;

    // One capture every five tck cycles, reading DONE only
    tap_move(1'b1);
    forever begin
      tap_move(1'b0);
      capture = cycle;
      tap_move(1'b0);
      tap_step(1'b1, 1'b0, bit_value);
      tap_move(1'b1);
      tap_move(1'b1);
      if (bit_value === 1'b1) begin
        done_seen = capture - run_cycle;
        break;
      end
      done_not_seen = capture - run_cycle;
      if (cycle > run_cycle + 4000) begin
        break;
      end
    end
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_dr(29, 64'h0, data);
    failed = data[28:1];
    check(data[0] === 1'b1, "DONE fell while RUN was 1");
  endtask

  task automatic pulse_trst_n();
    #(period_ns * 0.3);
    trst_n = 1'b0;
    #(2.0 * tck_period_ns);
    trst_n = 1'b1;
  endtask

  task automatic test_reset_crossing();
    longint unsigned done_seen;
    longint unsigned done_not_seen;
    longint unsigned run_cycle;
    longint unsigned target;
    logic [27:0] failed;
    bit done;
    string reset_names [2] = '{"rst_n", "trst_n"};

    watchdog_cycle = 60000;
    start_unit();
    default_traffic_settings();
    memory_latency = 20;

    // rst_n and trst_n in each clk cycle of the run bit's rise, from its update to the engines
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 5; offset++) begin
        fork
          write_run(1'b1);
          begin
            @(update_event);
            wait_cycles(offset);
            if (kind == 0) begin
              assert_rst_n();
              release_rst_n();
            end else begin
              pulse_trst_n();
            end
          end
        join
        if (kind == 0) begin
          wait_out_of_reset();
          wait_powered_on();
          write_run(1'b0);
        end else begin
          tap_reset_by_tms();
        end
        check_traffic_after($sformatf("%s %0d cycles after RUN", reset_names[kind], offset));
      end
    end

    // rst_n in each clk cycle of the run bit's fall in mid-test, and trst_n once, since RUN is
    // already 0 when it comes and trst_n leaves the clk domain alone
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < (kind == 0 ? 5 : 1); offset++) begin
        write_run(1'b1);
        wait_cycles(40);
        fork
          write_run(1'b0);
          begin
            @(update_event);
            wait_cycles(offset);
            if (kind == 0) begin
              assert_rst_n();
              release_rst_n();
            end else begin
              pulse_trst_n();
            end
          end
        join
        if (kind == 0) begin
          wait_out_of_reset();
          wait_powered_on();
        end else begin
          tap_reset_by_tms();
        end
        check_traffic_after($sformatf("%s %0d cycles after RUN 0 in mid-test", reset_names[kind], offset));
      end
    end

    // Where DONE crosses to tck
    bist_run_to_done(done_seen, done_not_seen, failed);
    check(done_seen != 0, "DONE not seen within 4000 cycles of RUN");
    check(failed == 0, $sformatf("memory test failed: FAIL %b", failed));
    report($sformatf("crossing: DONE first captured between %0d and %0d cycles after RUN", done_not_seen, done_seen));
    write_run(1'b0);

    // rst_n and trst_n in each tck cycle from the last capture without DONE to the first with it, which
    // holds both edges of DONE's synchronizer
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step <= 4; step++) begin
        fork
          write_run(1'b1);
          begin
            @(update_event);
            run_cycle = cycle;
          end
        join
        target = run_cycle + done_not_seen + longint'(28 * step);
        wait_until_cycle(target);
        if (kind == 0) begin
          reset_unit();
          wait_powered_on();
          write_run(1'b0);
        end else begin
          reset_tap();
        end
        tap_instruction(IR_BIST_STATUS);
        read_done(done);
        check(!done, $sformatf("DONE is 1 after %s %0d tck cycles from DONE", reset_names[kind], step));
        check_traffic_after($sformatf("%s %0d tck cycles from DONE", reset_names[kind], step));
      end
    end

    // A whole memory test still passes
    bist_run_to_done(done_seen, done_not_seen, failed);
    check(done_seen != 0 && failed == 0, $sformatf("memory test after the resets: DONE %0d FAIL %b", done_seen != 0, failed));
    write_run(1'b0);
    reset_tap();
    check_idcode("after the crossing tests");
    check_traffic_after("the last memory test");
    crossing_done_fall(done_seen);
  endtask

  // Slice resets and the done crossing's fall

  // Stray response beats on every port while the slices are switched off, at the beat rate that
  // the memory controller keeps
  task automatic stray_beats_while_off();
    stray_percent = 25;
    while (pwr_req !== 1'b1) begin
      @(negedge clk);
    end
    stray_percent = 0;
  endtask

  task automatic wait_pwr_req(logic value, string what);
    longint unsigned start;
    start = cycle;
    while (pwr_req !== value) begin
      @(negedge clk);
      if (cycle > start + 3000) begin
        fail($sformatf("%s: pwr_req not %b within 3000 cycles", what, value));
        end_run();
      end
    end
  endtask

  // The slice reset alone in mid-traffic. Element groups pile up in the output buffer while the
  // slices drain, so they leave while the slices are held in reset, and groups offered during the
  // power cycle wait at the closed intake.
  task automatic resets_slice_in_traffic();
    logic [31:0] drops_before [4];
    logic [31:0] drops_after [4];
    longint unsigned delivered_before;
    longint unsigned delivered_off;

    default_traffic_settings();
    memory_latency = 40;
    latency_spread = 30;
    beat_gap_max = 3;
    interleave = 1'b1;
    power_rise_min = 2;
    power_rise_max = 12;
    power_fall_min = 2;
    power_fall_max = 12;
    read_counts(REG_DROP_COUNT, drops_before);
    stray_lines = '{4{64'd0}};
    for (int round = 0; round < 2; round++) begin
      elem_ready_percent = 0;
      push_random_groups(120, 50);
      wait_cycles(60 + random_between(0, 40));
      ahb_write(REG_CTRL, 32'h0);
      push_random_groups(30, 50);
      wait_pwr_req(1'b0, "slice reset in traffic");
      elem_ready_percent = 60;
      delivered_before = groups_delivered;
      wait_power_state(STATE_OFF);
      fork
        stray_beats_while_off();
        ahb_write(REG_CTRL, 32'h1);
      join
      delivered_off = groups_delivered - delivered_before;
      check(delivered_off > 0, "slice reset in traffic: no element group left while the slices were held in reset");
      wait_powered_on();
      wait_drained();
      check_counters($sformatf("slice reset in traffic, round %0d", round));
      report($sformatf("resets: slice reset alone in traffic, %0d element groups left while the slices were held in reset", delivered_off));
    end
    read_counts(REG_DROP_COUNT, drops_after);
    for (int p = 0; p < 4; p++) begin
      check(drops_after[p] - drops_before[p] == 32'(stray_lines[p]),
            $sformatf("slice reset in traffic: DROP_COUNT %0d moved by %0d for %0d stray lines", p,
                      drops_after[p] - drops_before[p], stray_lines[p]));
    end
    default_traffic_settings();
    power_rise_min = 2;
    power_rise_max = 40;
    power_fall_min = 2;
    power_fall_max = 40;
  endtask

  // The shortest slice reset the sequence gives, with a power controller that answers in 2 cycles,
  // and an index group waiting at the intake. The group is taken in the first cycle that the
  // power-up allows: 2 cycles of synchronizer, 16 of slice reset, 2 to the clamps and 2 to the
  // intake after pwr_ack rises, counted from the edge at which the bench drives it, and up to 4
  // more for the registers at either end that the specification does not count. A stray second
  // beat on every port at each edge from 4 before that cycle to 1 after it is dropped and counted
  // once.
  localparam int FIRST_ACCEPT_EARLIEST = 22;
  localparam int FIRST_ACCEPT_LATEST = 26;

  task automatic resets_slice_first_access();
    logic [31:0] drops_before [4];
    logic [31:0] drops_after [4];
    logic [127:0] data;
    longint unsigned ack_cycle;
    longint unsigned accept_delay;
    longint unsigned groups_before;
    longint unsigned beat_cycle;
    int measured;

    default_traffic_settings();
    memory_latency = 20;
    power_rise_min = 2;
    power_rise_max = 2;
    power_fall_min = 2;
    power_fall_max = 2;
    measured = FIRST_ACCEPT_LATEST;
    for (int offset = -5; offset <= 1; offset++) begin
      ahb_write(REG_CTRL, 32'h0);
      wait_power_state(STATE_OFF);
      read_counts(REG_DROP_COUNT, drops_before);
      for (int s = 0; s < 4; s++) begin
        data[32*s +: 32] = index_to(s, fresh_line(), 4 * s + 3);
      end
      groups_before = groups_accepted;
      push_group(data, 4'hF);
      ahb_write(REG_CTRL, 32'h1);
      while (pwr_ack !== 1'b1) begin
        @(negedge clk);
      end
      ack_cycle = cycle;

      // The first pass only measures
      beat_cycle = ack_cycle + longint'(measured + offset);
      while (groups_accepted == groups_before) begin
        @(negedge clk);
        if (offset > -5 && cycle + 1 == beat_cycle) begin
          for (int p = 0; p < 4; p++) begin
            mem_rsp_valid[p] = 1'b1;
            mem_rsp_tag[p] = 6'($urandom);
            mem_rsp_last[p] = 1'b1;
          end
        end
        if (cycle > ack_cycle + 200) begin
          fail("slice first access: the waiting group was not taken within 200 cycles of pwr_ack");
          end_run();
        end
      end
      accept_delay = last_accept_cycle - ack_cycle;
      if (offset == -5) begin
        measured = int'(accept_delay);
      end
      check(accept_delay >= FIRST_ACCEPT_EARLIEST && accept_delay <= FIRST_ACCEPT_LATEST,
            $sformatf("slice first access: the waiting group was taken %0d cycles after pwr_ack rose, expected %0d to %0d",
                      accept_delay, FIRST_ACCEPT_EARLIEST, FIRST_ACCEPT_LATEST));
      while (cycle < beat_cycle + 1) begin
        @(negedge clk);
        if (offset > -5 && cycle + 1 == beat_cycle) begin
          for (int p = 0; p < 4; p++) begin
            mem_rsp_valid[p] = 1'b1;
            mem_rsp_tag[p] = 6'($urandom);
            mem_rsp_last[p] = 1'b1;
          end
        end
      end
      wait_drained();
      if (offset > -5) begin
        read_counts(REG_DROP_COUNT, drops_after);
        for (int p = 0; p < 4; p++) begin
          check(drops_after[p] - drops_before[p] == 1,
                $sformatf("slice first access: stray beat at edge %0d from the first accept moved DROP_COUNT %0d by %0d", offset, p,
                          drops_after[p] - drops_before[p]));
        end
      end
    end
    report($sformatf("resets: shortest slice reset, a waiting group taken %0d cycles after pwr_ack, stray beats from 4 edges before to 1 after",
                     measured));
    power_rise_max = 40;
    power_fall_max = 40;
  endtask

  // Every reset together at its minimum length from a random start, the slice reset at the
  // shortest that the power sequence gives, then the slice reset alone at that length
  task automatic resets_minimum_together();
    random_start(20);
    power_rise_min = 2;
    power_rise_max = 2;
    power_fall_min = 2;
    power_fall_max = 2;
    reset_both();
    $asserton(0, dut);
    default_traffic_settings();
    memory_latency = 30;
    check_idcode("after every reset together from a random start");
    wait_powered_on();
    push_random_groups(40, 50);
    wait_drained();
    check_counters("after every reset together from a random start");
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_CTRL, 32'h1);
    wait_pwr_req(1'b0, "shortest power cycle");
    wait_powered_on();
    push_random_groups(40, 50);
    wait_drained();
    check_counters("after the shortest slice reset alone");
    power_rise_max = 40;
    power_fall_max = 40;
    report("resets: rst_n, trst_n and the slice reset together at minimum length from a random start, then the slice reset alone");
  endtask

  // A register write in the first cycle after rst_n acts: SLICES_ON 0 keeps the slices off, and a
  // new base forms the addresses of the next groups
  task automatic resets_first_cycle_write();
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;

    assert_rst_n();
    release_rst_n();
    while (reset_high_edges < 1) begin
      @(negedge clk);
    end
    index_count_base = indices_accepted;
    element_count_base = elements_delivered;
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_BASE_LO, 32'h0004_5670);
    expect_register(REG_CTRL, 32'h0, "CTRL written in the first cycle after rst_n");
    expect_register(REG_BASE_LO, 32'h0004_5670, "BASE_LO written in the first cycle after rst_n");

    // The sequence may already have left off when the write takes effect, and then powers down
    // once it is on
    wait_power_state(STATE_OFF);
    wait_cycles(60);
    read_status(state, intake_open, empty, idle);
    check(state == STATE_OFF && pwr_req === 1'b0,
          $sformatf("SLICES_ON written 0 in the first cycle after rst_n: POWER_STATE %0d, pwr_req %b", state, pwr_req));
    ahb_write(REG_CTRL, 32'h1);
    wait_powered_on();
    push_random_groups(20, 50);
    wait_drained();
    write_address_registers('0, 1'b0);
    report("resets: writes of CTRL and BASE_LO in the first cycle after rst_n act");
  endtask

  // rst_n and trst_n in each cycle of RUN's fall after DONE: the run bit's crossing into clk, which
  // clears DONE, and DONE's fall through the synchronizer on tck. Each reset goes in each cycle of
  // its own clock, rst_n in the first and trst_n in the second, since RUN is already 0 when trst_n
  // comes and rst_n leaves the tck domain alone. RUN falls a tck cycle after the capture that
  // first saw DONE in the whole test before, and the first pass of each reset reads DONE there to
  // show that it is 1.
  task automatic crossing_done_fall(longint unsigned done_seen);
    int offsets [2][5] = '{'{0, 1, 2, 3, 4}, '{0, 28, 56, 0, 0}};
    int offset_count [2] = '{5, 3};
    string reset_names [2] = '{"rst_n", "trst_n"};
    longint unsigned run_cycle;
    bit done;

    watchdog_cycle += 25000;
    for (int kind = 0; kind < 2; kind++) begin
      for (int i = 0; i < offset_count[kind]; i++) begin
        write_run(1'b1);
        run_cycle = update_cycle;
        if (i == 0) begin
          tap_instruction(IR_BIST_STATUS);
          wait_until_cycle(run_cycle + done_seen);
          read_done(done);
          check(done, $sformatf("crossing: DONE is 0 %0d cycles after RUN", cycle - run_cycle));
        end else begin
          wait_until_cycle(run_cycle + done_seen + 28);
        end
        fork
          write_run(1'b0);
          begin
            @(update_event);
            wait_cycles(offsets[kind][i]);
            if (kind == 0) begin
              assert_rst_n();
              release_rst_n();
            end else begin
              pulse_trst_n();
            end
          end
        join
        if (kind == 0) begin
          wait_out_of_reset();
          wait_powered_on();
        end else begin
          tap_reset_by_tms();
        end
        tap_instruction(IR_BIST_STATUS);
        read_done(done);
        check(!done, $sformatf("DONE is 1 after RUN 0 and %s %0d cycles later", reset_names[kind], offsets[kind][i]));
        check_traffic_after($sformatf("%s %0d cycles after RUN 0 with DONE 1", reset_names[kind], offsets[kind][i]));
      end
    end
  endtask

  // Power
  int last_polled_state = -1;

  task automatic poll_power_state(output int state);
    bit intake_open;
    bit empty;
    logic [3:0] idle;
    read_status(state, intake_open, empty, idle);
    check(state <= STATE_POWERING_DOWN, $sformatf("POWER_STATE reads %0d", state));
    if (last_polled_state >= 0 && !in_reset) begin
      check((state - last_polled_state + 5) % 5 <= 2,
            $sformatf("POWER_STATE went from %0d to %0d", last_polled_state, state));
    end
    check(!intake_open || state == STATE_ON, $sformatf("INTAKE_OPEN is 1 in power state %0d", state));
    if (state == STATE_OFF || state == STATE_POWERING_UP || state == STATE_POWERING_DOWN) begin
      check(idle == 4'hF, $sformatf("SLICE_IDLE reads %b with the slices clamped", idle));
    end
    last_polled_state = state;
  endtask

  task automatic follow_power_state(int wanted, int timeout = 4000);
    int state;
    longint unsigned start;
    start = cycle;
    forever begin
      poll_power_state(state);
      if (state == wanted) begin
        return;
      end
      if (cycle > start + longint'(timeout)) begin
        fail($sformatf("power state %0d not reached within %0d cycles (it is %0d)", wanted, timeout, state));
        end_run();
      end
    end
  endtask

  task automatic push_workload_groups(int count);
    logic [127:0] data;
    line_t line;
    int visit;
    for (int g = 0; g < count; g++) begin
      visit = g % 4;
      for (int k = 0; k < 4; k++) begin
        line = line_t'(40'h20_0000 + next_fresh_line + (g / 4 - visit));
        data[32*k +: 32] = index_to((k + g) % 4, line, (g + k) % 16);
      end
      push_group(data, 4'hF);
    end
    next_fresh_line += line_t'(count / 4 + 8);
  endtask

  task automatic test_power();
    longint unsigned groups_before;
    longint unsigned start;
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;

    watchdog_cycle = 60000;
    start_unit();
    default_traffic_settings();
    report("power: the slices powered up after reset with no register write");

    // Power cycle in the middle of the workload
    for (int round = 0; round < 2; round++) begin
      groups_before = groups_accepted;
      push_workload_groups(1200);
      while (groups_accepted < groups_before + 400 + 200 * round) begin
        @(negedge clk);
      end
      last_polled_state = STATE_ON;
      ahb_write(REG_CTRL, 32'h0);
      follow_power_state(STATE_OFF);
      check(pwr_req === 1'b0, "pwr_req is not 0 in power state off");
      wait_cycles(random_between(0, 30));
      ahb_write(REG_CTRL, 32'h1);
      follow_power_state(STATE_ON);
      wait_drained(10000);
      report($sformatf("power: power cycle %0d in mid-workload, %0d groups, no element lost", round,
                       groups_accepted - groups_before));
    end

    power_down_sweep();
    power_up_sweep();
    power_outputs_while_off();
    power_drops_while_off();

    // Scan procedure with the slices off: test_mode holds pwr_req at 1, rst_n follows the test
    ahb_write(REG_CTRL, 32'h0);
    follow_power_state(STATE_OFF);
    to_negedge();
    test_mode = 1'b1;
    @(negedge clk);
    check(pwr_req === 1'b1, "pwr_req is not 1 at once when test_mode rises");
    start = cycle;
    while (pwr_ack !== 1'b1 && cycle < start + 200) begin
      @(negedge clk);
    end
    check(pwr_ack === 1'b1, "the power controller saw no pwr_req with test_mode 1");
    read_status(state, intake_open, empty, idle);
    check(state == STATE_OFF, $sformatf("power state %0d with test_mode 1 after a write of SLICES_ON 0", state));

    // A netlist's slices shift their chains into the open clamps, so the functional checks and the
    // design's own assertions wait for the reset after the procedure.
    scan_shifted = 1'b1;
    $assertoff(0, dut);
    scan_en = 1'b1;
    repeat (100) begin
      @(negedge clk);
      scan_in = {4'($urandom), $urandom};
      check(!$isunknown(scan_out), "scan_out is unknown with test_mode 1");
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    reset_unit();
    scan_shifted = 1'b0;
    $asserton(0, dut);
    last_polled_state = -1;
    wait_powered_on();
    push_random_groups(40, 50);
    wait_drained();
    report("power: test_mode 1 holds pwr_req at 1 with the slices off, rst_n after the test powers them up again");
  endtask

  // While the slices are off their clamps hold every slice output at its idle value, and the
  // strip reloads each port's output stage from the clamps, so the request pins read 0. The last
  // request of every slice before the power-down has every address bit set that a line can set,
  // so a clamp that lets a bit through shows at the pins.
  function automatic logic [511:0] top_outputs();
    logic [511:0] value;
    value = '0;
    value[0] = idx_ready;
    value[1] = elem_valid;
    if (elem_valid !== 1'b0) begin
      value[257:2] = elem_data;
      value[261:258] = elem_keep;
    end
    for (int p = 0; p < 4; p++) begin
      value[262 + 47 * p +: 47] = {mem_req_valid[p], mem_req_addr[p], mem_req_tag[p]};
    end
    value[450] = ahb_hreadyout;
    value[451] = ahb_hresp;
    value[452] = pwr_req;
    value[488:453] = scan_out;
    return value;
  endfunction

  task automatic power_outputs_while_off();
    logic [511:0] quiet_outputs;
    logic [127:0] data;
    line_t line;
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;

    write_address_registers(48'hFFFF_FFFF_0000, 1'b0);
    for (int s = 0; s < 4; s++) begin
      line = '1;
      line[0] = 1'(s);
      data[32*s +: 32] = index_to(s, line, 15);
    end
    push_group(data, 4'hF);
    wait_drained();
    write_address_registers('0, 1'b0);
    ahb_write(REG_CTRL, 32'h0);
    last_polled_state = -1;
    follow_power_state(STATE_OFF);
    to_negedge();
    quiet_outputs = top_outputs();
    for (int p = 0; p < 4; p++) begin
      check(mem_req_valid[p] === 1'b0 && mem_req_addr[p] === '0 && mem_req_tag[p] === '0,
            $sformatf("slices off: port %0d request pins read valid %b address %h tag %h, expected all 0", p,
                      mem_req_valid[p], mem_req_addr[p], mem_req_tag[p]));
    end
    repeat (40) begin
      @(negedge clk);
      check(top_outputs() === quiet_outputs, "slices off: a top output changed with no traffic");
    end
    read_status(state, intake_open, empty, idle);
    check(state == STATE_OFF && idle == 4'hF && !intake_open,
          $sformatf("slices off: POWER_STATE %0d, SLICE_IDLE %b, INTAKE_OPEN %b", state, idle, intake_open));
    ahb_write(REG_CTRL, 32'h1);
    follow_power_state(STATE_ON);
    push_random_groups(20, 50);
    wait_drained();
    report("power: with the slices off after lines on the highest addresses, the request pins read 0 and no top output moves");
  endtask

  // A beat that is not taken changes only DROP_COUNT, which counts the dropped beats with
  // memN_rsp_last = 1 in every power state, with the slices off, in the transitions and while
  // the slices power up after rst_n.
  task automatic check_stray_drops(logic [31:0] start_counts [4], longint unsigned added [4], string what);
    logic [31:0] after [4];
    read_counts(REG_DROP_COUNT, after);
    for (int p = 0; p < 4; p++) begin
      check(after[p] - start_counts[p] == 32'(added[p]),
            $sformatf("%s: DROP_COUNT %0d moved by %0d for %0d dropped second beats", what, p, after[p] - start_counts[p],
                      added[p]));
    end
  endtask

  task automatic power_drops_while_off();
    logic [31:0] start_counts [4];
    longint unsigned expected_drops [4];
    longint unsigned total [4];
    int rise_max [3] = '{3, 40, 12};
    int fall_max [3] = '{3, 12, 40};

    // One second beat on every port with the slices off
    default_traffic_settings();
    ahb_write(REG_CTRL, 32'h0);
    last_polled_state = -1;
    follow_power_state(STATE_OFF);
    read_counts(REG_DROP_COUNT, start_counts);
    to_negedge();
    for (int p = 0; p < 4; p++) begin
      script_edge[p][0] = cycle + 2;
      script_tag[p][0] = 6'($urandom);
      script_last[p][0] = 1'b1;
    end
    wait_cycles(60);
    expected_drops = '{4{64'd1}};
    check_stray_drops(start_counts, expected_drops, "one second beat with the slices off");
    ahb_write(REG_CTRL, 32'h1);
    follow_power_state(STATE_ON);

    // Stray beats at random through whole power cycles, with nothing outstanding
    total = '{4{64'd0}};
    for (int round = 0; round < 3; round++) begin
      power_rise_min = 2;
      power_rise_max = rise_max[round];
      power_fall_min = 2;
      power_fall_max = fall_max[round];
      read_counts(REG_DROP_COUNT, start_counts);
      to_negedge();
      stray_lines = '{4{64'd0}};
      stray_percent = round == 0 ? 100 : random_between(30, 90);
      wait_cycles(random_between(2, 30));
      ahb_write(REG_CTRL, 32'h0);
      last_polled_state = -1;
      follow_power_state(STATE_OFF);
      wait_cycles(random_between(0, 30));
      ahb_write(REG_CTRL, 32'h1);
      follow_power_state(STATE_ON);
      wait_cycles(random_between(2, 30));
      stray_percent = 0;
      wait_cycles(60);
      check_stray_drops(start_counts, stray_lines, $sformatf("stray beats through power cycle %0d", round));
      for (int p = 0; p < 4; p++) begin
        total[p] += stray_lines[p];
      end
    end
    power_rise_min = 2;
    power_rise_max = 40;
    power_fall_min = 2;
    power_fall_max = 40;

    // rst_n, a second beat on every port at the first edge after the reset ends, then stray
    // beats until the slices are on. DROP_COUNT starts from 0.
    assert_rst_n();
    release_rst_n();
    for (int p = 0; p < 4; p++) begin
      script_edge[p][0] = cycle + 3;
      script_tag[p][0] = 6'($urandom);
      script_last[p][0] = 1'b1;
    end
    wait_out_of_reset();
    stray_lines = '{4{64'd0}};
    stray_percent = 50;
    last_polled_state = -1;
    wait_powered_on();
    wait_cycles(20);
    stray_percent = 0;
    wait_cycles(60);
    start_counts = '{4{32'd0}};
    for (int p = 0; p < 4; p++) begin
      expected_drops[p] = stray_lines[p] + 1;
    end
    check_stray_drops(start_counts, expected_drops, "stray beats from the end of rst_n to the slices on");
    report($sformatf("power: second beats dropped with the slices off, through 3 power cycles (%0d %0d %0d %0d) and after rst_n (%0d %0d %0d %0d), each counted once",
                     total[0], total[1], total[2], total[3], expected_drops[0], expected_drops[1], expected_drops[2],
                     expected_drops[3]));
  endtask

  // Power-down requested in each cycle after the last group
  task automatic power_down_sweep();
    logic [127:0] data;
    longint unsigned push_cycle;
    longint unsigned last_accept;
    longint unsigned write_start;
    longint unsigned effect_cycle;
    int achieved [3][9];
    string kinds [3] = '{"with busy slices", "after one group into idle slices", "after a group with no index"};
    int count;
    int state;
    int missed;

    to_negedge();
    memory_latency = 30;
    power_rise_min = 2;
    power_rise_max = 10;
    power_fall_min = 2;
    power_fall_max = 10;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        achieved[kind][offset] = 0;
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        // kind 0: busy slices, kind 1: one group into idle slices, kind 2: a group with no index
        count = kind == 0 ? 12 : 1;
        if (kind != 0) begin
          wait_drained();
        end
        to_negedge();
        push_cycle = cycle + 4;

        // The write's data phase ends at the edge that takes the last group, plus the offset
        last_accept = push_cycle + longint'(count) + 1;
        write_start = last_accept + longint'(offset) - 3;
        fork
          begin
            wait_until_cycle(push_cycle);
            for (int g = 0; g < count; g++) begin
              for (int k = 0; k < 4; k++) begin
                data[32*k +: 32] = index_to((k + g) % 4, fresh_line(), (g + 3 * k) % 16);
              end
              push_group(data, kind == 2 ? 4'h0 : 4'hF);
            end
          end
          begin
            wait_until_cycle(write_start);
            ahb_write(REG_CTRL, 32'h0);
            to_negedge();
            effect_cycle = cycle;
          end
        join
        if (last_accept_cycle + 8 >= effect_cycle && effect_cycle >= last_accept_cycle) begin
          achieved[kind][effect_cycle - last_accept_cycle]++;
        end
        last_polled_state = -1;
        follow_power_state(STATE_OFF);
        ahb_write(REG_CTRL, 32'h1);
        follow_power_state(STATE_ON);
        wait_drained();
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      missed = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        if (achieved[kind][offset] == 0) begin
          missed++;
        end
      end
      report($sformatf("power sweep: power-down %s, in %0d of the 9 cycles after the last group (%0d %0d %0d %0d %0d %0d %0d %0d %0d)",
                       kinds[kind],
                       9 - missed, achieved[kind][0], achieved[kind][1], achieved[kind][2], achieved[kind][3],
                       achieved[kind][4], achieved[kind][5], achieved[kind][6], achieved[kind][7], achieved[kind][8]));
      check(missed == 0, $sformatf("power sweep: %0d offsets after the last group were not reached", missed));
    end
  endtask

  // Power-up requested in each cycle after a power-down
  task automatic power_up_sweep();
    power_fall_min = 12;
    power_fall_max = 12;
    for (int offset = 3; offset <= 24; offset++) begin
      ahb_write(REG_CTRL, 32'h0);
      while (pwr_req !== 1'b0) begin
        @(negedge clk);
      end
      @(negedge clk);
      wait_until_cycle(pwr_req_fall_cycle + longint'(offset) - 3);
      ahb_write(REG_CTRL, 32'h1);
      last_polled_state = -1;
      follow_power_state(STATE_ON);
      push_group(pack(index_to(0, fresh_line(), 1), index_to(1, fresh_line(), 2), index_to(2, fresh_line(), 3),
                      index_to(3, fresh_line(), 4)), 4'hF);
      wait_drained();
    end
    report("power sweep: power-up written in each cycle from 3 to 24 cycles after pwr_req fell");

    // Power-up written while draining
    for (int offset = 0; offset < 4; offset++) begin
      push_random_groups(20, 30);
      wait_cycles(15);
      ahb_write(REG_CTRL, 32'h0);
      wait_cycles(offset);
      ahb_write(REG_CTRL, 32'h1);
      last_polled_state = -1;
      follow_power_state(STATE_OFF);
      follow_power_state(STATE_ON);
      wait_drained();
    end
    report("power sweep: SLICES_ON written 1 while draining passes through off");
    power_fall_min = 2;
    power_fall_max = 40;
  endtask

  // Every slice stalled on a full set. Between two reads in the stall each STALL_COUNT moves by
  // exactly the cycles between them. A stall past 0xFFFF would take about 16 s of the simulator.
  localparam int LONG_STALL_CYCLES = 1000;

  task automatic registers_stall_carry();
    line_t lines [4][5];
    line_t first;
    logic [127:0] data;
    logic [31:0] first_count [4];
    logic [31:0] last_count [4];
    longint unsigned before_cycle [4];
    longint unsigned after_cycle [4];
    longint unsigned start;

    default_traffic_settings();
    memory_latency = 20;
    for (int p = 0; p < 4; p++) begin
      hold_port[p] = 1'b1;
      release_budget[p] = 0;
      first = fresh_line();
      first = {first[39:5], 5'b01101};
      for (int m = 0; m < 5; m++) begin
        lines[p][m] = first + line_t'(32 * (m + 64));
      end
    end
    for (int m = 0; m < 5; m++) begin
      for (int k = 0; k < 4; k++) begin
        data[32*k +: 32] = index_to(k, lines[k][m], m);
      end
      push_group(data, 4'hF);
    end
    start = cycle;
    while (outstanding_count[0] < 4 || outstanding_count[1] < 4 || outstanding_count[2] < 4 || outstanding_count[3] < 4) begin
      @(negedge clk);
      if (cycle > start + 200) begin
        fail("four lines of one set not outstanding on every port within 200 cycles");
        end_run();
      end
    end
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      ahb_read(REG_STALL_COUNT + 12'(4 * p), first_count[p]);
      before_cycle[p] = cycle;
      to_negedge();
    end
    wait_until_cycle(before_cycle[0] + longint'(LONG_STALL_CYCLES));
    for (int p = 0; p < 4; p++) begin
      ahb_read(REG_STALL_COUNT + 12'(4 * p), last_count[p]);
      after_cycle[p] = cycle;
      to_negedge();
    end
    for (int p = 0; p < 4; p++) begin
      check(last_count[p] - first_count[p] == 32'(after_cycle[p] - before_cycle[p]),
            $sformatf("STALL_COUNT %0d went from %h to %h over %0d cycles of a full-set stall", p, first_count[p], last_count[p],
                      after_cycle[p] - before_cycle[p]));
      release_budget[p] = 1;
    end
    wait_cycles(60);
    for (int p = 0; p < 4; p++) begin
      hold_port[p] = 1'b0;
    end
    wait_drained();
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 5; m++) begin
        expect_requests(p, lines[p][m], 1, 1, "a long full-set stall");
      end
    end
    report($sformatf("registers: every slice stalled on a full set for %0d cycles, each STALL_COUNT moved by exactly that",
                     LONG_STALL_CYCLES));
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unlisted [6] = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

    watchdog_cycle = 20000;
    random_start(20);
    reset_both();
    $asserton(0, dut);

    // Reset values, read in the first cycles after reset
    assert_rst_n();
    release_rst_n();
    while (reset_high_edges < 1) begin
      @(negedge clk);
    end
    ahb_read(REG_STATUS, value);
    check(value[2:0] <= 3'd1 && value[3] == 1'b0 && value[4] == 1'b1 && value[11:8] == 4'hF,
          $sformatf("STATUS after reset reads %h, expected off or powering up, intake closed, empty, slices idle", value));
    expect_register(REG_ID, 32'h4755_0001, "ID");
    expect_register(REG_CTRL, 32'h0000_0001, "CTRL");
    expect_register(REG_ELEM_SIZE, 32'h0, "ELEM_SIZE");
    expect_register(REG_BASE_LO, 32'h0, "BASE_LO");
    expect_register(REG_BASE_HI, 32'h0, "BASE_HI");
    expect_register(REG_INDEX_COUNT, 32'h0, "INDEX_COUNT");
    expect_register(REG_ELEMENT_COUNT, 32'h0, "ELEMENT_COUNT");
    for (int p = 0; p < 4; p++) begin
      expect_register(REG_DROP_COUNT + 12'(4 * p), 32'h0, $sformatf("DROP_COUNT %0d", p));
      expect_register(REG_STALL_COUNT + 12'(4 * p), 32'h0, $sformatf("STALL_COUNT %0d", p));
    end
    for (int i = 0; i < 6; i++) begin
      expect_register(unlisted[i], 32'h0, $sformatf("unlisted %h", unlisted[i]));
    end
    report("registers: reset values");
    wait_powered_on();
    expect_register(REG_STATUS, 32'h0000_0F1A, "STATUS when on and empty");

    // Read and write
    for (int i = 0; i < 4; i++) begin
      ahb_write(REG_ELEM_SIZE, patterns[i]);
      ahb_write(REG_BASE_LO, ~patterns[i]);
      ahb_write(REG_BASE_HI, patterns[i]);
      wait_cycles(1);
      expect_register(REG_ELEM_SIZE, {31'h0, patterns[i][0]}, "ELEM_SIZE");
      expect_register(REG_BASE_LO, {~patterns[i][31:2], 2'b00}, "BASE_LO");
      expect_register(REG_BASE_HI, {16'h0, patterns[i][15:0]}, "BASE_HI");
    end
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    wait_cycles(1);
    expect_register(REG_CTRL, 32'h1, "CTRL after writing all ones");

    // Every access is a 32-bit access
    ahb_write(REG_BASE_LO, 32'h1234_5678, 3'd0);
    wait_cycles(1);
    expect_register(REG_BASE_LO, 32'h1234_5678, "BASE_LO after a byte-sized write");
    ahb_write(REG_BASE_HI, 32'h0000_9ABC, 3'd1);
    wait_cycles(1);
    expect_register(REG_BASE_HI, 32'h0000_9ABC, "BASE_HI after a halfword-sized write");
    report("registers: read and write of CTRL, ELEM_SIZE, BASE_LO and BASE_HI, any size taken as 32 bits");

    // Transfers that are not selected, idle, busy or not ready change nothing
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_haddr <= REG_BASE_LO;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge clk);
    ahb_hwdata <= 32'hDEAD_BEE0;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b00;
    @(posedge clk);
    ahb_htrans <= 2'b01;
    ahb_hwdata <= 32'hDEAD_BEE4;
    @(posedge clk);
    ahb_htrans <= 2'b10;
    ahb_hready <= 1'b0;
    ahb_hwdata <= 32'hDEAD_BEE8;
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hready <= 1'b1;
    ahb_hwdata <= 32'hDEAD_BEEC;
    @(posedge clk);
    expect_register(REG_BASE_LO, 32'h1234_5678, "BASE_LO after unselected, idle, busy and stalled writes");

    // Read-only and unlisted registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_INDEX_COUNT, 32'h1234);
    ahb_write(REG_ELEMENT_COUNT, 32'h1234);
    for (int p = 0; p < 4; p++) begin
      ahb_write(REG_DROP_COUNT + 12'(4 * p), 32'h55);
      ahb_write(REG_STALL_COUNT + 12'(4 * p), 32'h55);
    end
    for (int i = 0; i < 6; i++) begin
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
    end
    wait_cycles(1);
    expect_register(REG_ID, 32'h4755_0001, "ID after a write");
    expect_register(REG_STATUS, 32'h0000_0F1A, "STATUS after a write");
    expect_register(REG_INDEX_COUNT, 32'h0, "INDEX_COUNT after a write");
    expect_register(REG_ELEMENT_COUNT, 32'h0, "ELEMENT_COUNT after a write");
    for (int p = 0; p < 4; p++) begin
      expect_register(REG_DROP_COUNT + 12'(4 * p), 32'h0, $sformatf("DROP_COUNT %0d after a write", p));
      expect_register(REG_STALL_COUNT + 12'(4 * p), 32'h0, $sformatf("STALL_COUNT %0d after a write", p));
    end
    for (int i = 0; i < 6; i++) begin
      expect_register(unlisted[i], 32'h0, $sformatf("unlisted %h after a write", unlisted[i]));
    end
    report("registers: read-only and unlisted addresses ignore writes and read their values");

    // Counters and address formation with 8-byte elements
    default_traffic_settings();
    memory_latency = 30;
    write_address_registers(48'h0000_9ABC_1234_5678, 1'b1);
    push_random_groups(100, 50, 50);
    wait_drained();
    write_address_registers(48'hFFFF_FFFF_FF00, 1'b0);
    push_random_groups(100, 50, 50);
    wait_drained();
    check_counters("after traffic");
    ahb_read(REG_STATUS, value);
    check(value == 32'h0000_0F1A, $sformatf("STATUS after traffic reads %h, expected 00000f1a", value));
    report("registers: INDEX_COUNT and ELEMENT_COUNT, address formation with a base near the top of the range");
    write_address_registers('0, 1'b0);
    registers_stall_carry();
  endtask

  // Memory test through the test access port
  task automatic run_memory_test(string when);
    longint unsigned run_cycle;
    bit done;
    logic [27:0] failed;
    write_run(1'b1);
    run_cycle = update_cycle;
    tap_instruction(IR_BIST_STATUS);
    wait_until_cycle(run_cycle + 2000);
    done = 1'b0;
    while (!done) begin
      read_done(done);
      if (!done) begin
        check(capture_cycle < run_cycle + 2000 + 3 * 28,
              $sformatf("%s: DONE not 1 in a capture %0d cycles after RUN", when, capture_cycle - run_cycle));
        if (cycle > run_cycle + 6000) begin
          end_run();
        end
      end
    end
    read_bist_status(done, failed);
    check(done && failed == 0, $sformatf("%s: DONE %b FAIL %b", when, done, failed));
    write_run(1'b0);
    tap_instruction(IR_BIST_STATUS);
    read_bist_status(done, failed);
    check(!done && failed == 0, $sformatf("%s: DONE %b FAIL %b after RUN 0", when, done, failed));
    report($sformatf("bist: %s, all 28 memories pass, DONE within 2,000 cycles", when));
  endtask

  // Test-Logic-Reset by tms in mid-test
  // tdi stays at 1 through the five edges, so that an Update-DR passed on the way with BIST_CTRL
  // selected writes RUN = 1 just before the port reaches Test-Logic-Reset. The port is in that
  // state after the fifth edge from any state, and the edge that enters it clears RUN. The event
  // marks the fifth edge, and a sixth with tms at 0 then leaves for Run-Test/Idle.
  longint unsigned tms_reset_cycle = 0;
  event tms_reset_event;

  task automatic tap_reset_by_tms_tdi_high();
    logic ignored;
    repeat (5) begin
      tap_step(1'b1, 1'b1, ignored);
    end
    tms_reset_cycle = cycle;
    -> tms_reset_event;
    tap_step(1'b0, 1'b0, ignored);
    current_instruction = IR_IDCODE;
  endtask

  task automatic bist_tms_reset();
    string state_names [5] = '{"Select-DR-Scan", "Shift-DR", "Pause-DR", "Shift-IR", "Pause-IR"};
    string state_paths [5] = '{"1", "100", "1010", "1100", "11010"};
    longint unsigned run_cycle;
    logic [63:0] data;
    bit done;
    logic [27:0] failed;

    watchdog_cycle += 20000;

    // From Run-Test/Idle, 300 cycles into the test
    reset_tap();
    write_run(1'b1);
    run_cycle = update_cycle;
    wait_until_cycle(run_cycle + 300);
    tap_reset_by_tms_tdi_high();
    wait_until_cycle(tms_reset_cycle + 2500);
    tap_instruction(IR_BIST_STATUS);
    read_bist_status(done, failed);
    check(!done && failed == 0, $sformatf("tms reset 300 cycles after RUN: BIST_STATUS reads %08h 2,500 cycles later, expected DONE 0",
                                          {failed, done}));
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h0, data);
    check(data[0] === 1'b0, $sformatf("tms reset 300 cycles after RUN: BIST_CTRL captures RUN %b", data[0]));
    check_traffic_after("tms reset in mid-test");
    report("bist: Test-Logic-Reset by tms in mid-test clears RUN and DONE");

    // From other states of the port
    for (int i = 0; i < 5; i++) begin
      write_run(1'b1);
      wait_cycles(300);
      for (int step = 0; step < state_paths[i].len(); step++) begin
        tap_move(state_paths[i][step] == "1");
      end
      tap_reset_by_tms_tdi_high();
      tap_instruction(IR_BIST_CTRL);
      tap_shift_dr(1, 64'h0, data);
      check(data[0] === 1'b0, $sformatf("tms reset from %s in mid-test: BIST_CTRL captures RUN %b", state_names[i], data[0]));
    end
    check_traffic_after("tms resets from five states of the port");
    report("bist: Test-Logic-Reset by tms from Select-DR-Scan, Shift-DR, Pause-DR, Shift-IR and Pause-IR clears RUN");

    // Stop within 4 cycles
    // From Shift-DR the fifth rising edge of tck is the one that enters Test-Logic-Reset, and the
    // four cycles count from it. Traffic offered a cycle after them must be served.
    write_run(1'b1);
    wait_cycles(300);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    fork
      tap_reset_by_tms_tdi_high();
      begin
        @(tms_reset_event);
        wait_cycles(5);
        push_random_groups(100, 50);
      end
    join
    wait_drained();
    tap_instruction(IR_BIST_STATUS);
    read_done(done);
    check(!done, "DONE is 1 after a tms reset stopped the memory test");
    report("bist: a tms reset in mid-test stops it and the memories serve traffic 5 cycles later");
  endtask

  // Test-Logic-Reset by tms with tck stopped in it
  // The port goes from Pause-DR to Test-Logic-Reset in five rising edges of tck with tms at 1, and
  // tck then stays low with no edge taken in that state. The entering edge alone must stop the
  // memory test, so traffic is offered while tck is still stopped.
  task automatic bist_tms_reset_tck_stopped();
    logic ignored;
    logic [63:0] data;
    bit done;

    watchdog_cycle += 5000;

    // RUN after trst_n
    reset_tap();
    write_run(1'b1);

    // Pause-DR after three shifts of BIST_STATUS
    tap_instruction(IR_BIST_STATUS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_move(1'b0);
    wait_cycles(200);

    // Five edges to Test-Logic-Reset, then tck held low
    repeat (5) begin
      tap_move(1'b1);
    end
    tck_running = 1'b0;
    current_instruction = IR_IDCODE;

    // Traffic with tck stopped
    wait_cycles(100);
    push_random_groups(100, 50);
    wait_drained();
    check(!tck && tms, "tck or tms moved while tck was stopped in Test-Logic-Reset");
    report("bist: tms reset from Pause-DR with tck stopped after the fifth edge, traffic served");

    // Port state after tck restarts
    tck_running = 1'b1;
    tap_move(1'b0);
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr(1, 64'h0, data);
    check(data[0] === 1'b0, $sformatf("tms reset with tck stopped: BIST_CTRL captures RUN %b", data[0]));
    tap_instruction(IR_BIST_STATUS);
    read_done(done);
    check(!done, "tms reset with tck stopped: DONE is 1");
  endtask

  // rst_n just before a capture of BIST_STATUS
  // In each fresh test, rst_n is asserted a set time before the rising edge of tck that captures
  // BIST_STATUS, and held for its minimum length. The capture may read DONE 0, or DONE 1 with
  // exactly the result of a whole test. That result is read first rather than taken as 0, because
  // a harness around the bench may plant an SRAM fault.
  task automatic capture_status_with_reset(real lead_ns, output bit done, output logic [27:0] failed);
    logic [63:0] data;

    // From Run-Test/Idle, the third rising edge of tck captures
    @(posedge tck);
    fork
      tap_shift_dr(29, 64'h0, data);
      begin
        #(3.0 * tck_period_ns - lead_ns);
        rst_n = 1'b0;
        clear_scoreboard();
        release_rst_n();
      end
    join
    done = data[0];
    failed = data[28:1];
    check(!$isunknown(data[28:0]), $sformatf("BIST_STATUS reads unknown bits %h", data[28:0]));
  endtask

  task automatic bist_reset_before_capture();
    real leads [5] = '{45.0, 30.0, 15.0, 5.0, 1.0};
    longint unsigned run_cycle;
    bit done;
    logic [27:0] result;
    logic [27:0] failed;

    watchdog_cycle += 30000;

    // The test's result
    write_run(1'b1);
    run_cycle = update_cycle;
    wait_until_cycle(run_cycle + 2600);
    tap_instruction(IR_BIST_STATUS);
    read_bist_status(done, result);
    check(done, "DONE is 0 2,600 cycles after RUN");
    write_run(1'b0);
    report($sformatf("bist: whole test before the rst_n sweep, FAIL %07h", result));

    // rst_n from 45 ns to 1 ns before the capture
    foreach (leads[i]) begin
      write_run(1'b1);
      run_cycle = update_cycle;
      wait_until_cycle(run_cycle + 2600);
      tap_instruction(IR_BIST_STATUS);
      capture_status_with_reset(leads[i], done, failed);
      check(!done || failed == result, $sformatf("rst_n %0.0f ns before the capture of BIST_STATUS: DONE 1 with FAIL %07h, the test's result is %07h",
                                                 leads[i], failed, result));
      report($sformatf("bist: rst_n %0.0f ns before the capture, DONE %b FAIL %07h", leads[i], done, failed));
      wait_out_of_reset();
      wait_powered_on();
      write_run(1'b0);
    end
    check_traffic_after("the rst_n sweep before captures of BIST_STATUS");
  endtask

  task automatic test_bist();
    logic [63:0] data;
    logic [3:0] captured;
    bit done;
    logic [27:0] failed;

    watchdog_cycle = 60000;
    start_unit();
    default_traffic_settings();
    memory_latency = 30;

    // Identification and bypass
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_shift_dr(8, 64'h96, data);
    check(data[7:0] === 8'h2C, $sformatf("BYPASS shifts %h, expected 2c", data[7:0]));
    tap_instruction(4'b0101);
    tap_shift_dr(8, 64'h96, data);
    check(data[7:0] === 8'h2C, $sformatf("unused instruction 0101 shifts %h, expected 2c", data[7:0]));
    tap_reset_by_tms();
    tap_shift_dr(8, 64'h0, data);
    check(data[7:0] === IDCODE_VALUE[7:0], $sformatf("after Test-Logic-Reset by tms the data register shifts %h, expected IDCODE's %h",
                                                     data[7:0], IDCODE_VALUE[7:0]));
    tap_instruction(IR_BIST_STATUS);
    read_bist_status(done, failed);
    check(!done && failed == 0, $sformatf("BIST_STATUS before a test: DONE %b FAIL %b", done, failed));
    report("bist: IDCODE, BYPASS, an unused code and Test-Logic-Reset by tms, status before a test");

    // Memory test, then traffic
    push_random_groups(100, 50);
    wait_drained();
    run_memory_test("first test");

    // RUN written 0 in mid-test, then a whole test
    write_run(1'b1);
    wait_cycles(700);
    write_run(1'b0);
    run_memory_test("test after RUN 0 in mid-test");
    push_random_groups(100, 50);
    wait_drained();
    report("bist: traffic after RUN 0");

    // trst_n in mid-test stops it within 4 cycles, so traffic offered 5 cycles later is served
    write_run(1'b1);
    wait_cycles(600);
    fork
      reset_tap();
      begin
        wait (trst_n === 1'b0);
        wait_cycles(5);
        push_random_groups(100, 50);
      end
    join
    wait_drained();
    tap_shift_dr(8, 64'h0, data);
    check(data[7:0] === IDCODE_VALUE[7:0], $sformatf("after trst_n the data register shifts %h, expected IDCODE's %h",
                                                     data[7:0], IDCODE_VALUE[7:0]));
    tap_instruction(IR_BIST_STATUS);
    read_done(done);
    check(!done, "DONE is 1 after trst_n stopped the memory test");
    report("bist: trst_n in mid-test stops it and the memories serve traffic at once");

    // With the slices off DONE stays 0
    ahb_write(REG_CTRL, 32'h0);
    wait_power_state(STATE_OFF);
    write_run(1'b1);
    tap_instruction(IR_BIST_STATUS);
    wait_cycles(2100);
    read_done(done);
    check(!done, "DONE is 1 with the slices off");
    write_run(1'b0);
    ahb_write(REG_CTRL, 32'h1);
    wait_powered_on();
    push_random_groups(50, 50);
    wait_drained();
    report("bist: DONE stays 0 with the slices off");

    // rst_n before a status capture, and Test-Logic-Reset by tms
    bist_reset_before_capture();
    bist_tms_reset();
    bist_tms_reset_tck_stopped();
  endtask

  // Memory ports at the pins

  // Traffic under ready patterns: toggling every cycle, long stretches low, and requests back to
  // back at one every fourth cycle and at one a cycle
  task automatic ports_ready_patterns();
    logic [31:0] drops_before [4];
    logic [31:0] drops_after [4];
    int periods [4] = '{2, 400, 0, 0};
    int lows [4] = '{1, 300, 0, 0};
    int spacings [4] = '{1, 1, 4, 1};
    string names [4] = '{"ready toggling every cycle", "ready low 300 cycles in 400", "a request every fourth cycle",
                         "a request every cycle"};

    read_counts(REG_DROP_COUNT, drops_before);
    for (int pattern = 0; pattern < 4; pattern++) begin
      default_traffic_settings();
      memory_latency = 40;
      ready_period = periods[pattern];
      ready_low_cycles = lows[pattern];
      request_spacing = spacings[pattern];
      push_random_groups(pattern == 1 ? 150 : 80, 30);
      wait_drained(8000);
      check_counters(names[pattern]);
      report($sformatf("ports: %s, every request held stable until taken and taken once", names[pattern]));
    end
    ready_period = 0;
    ready_low_cycles = 0;
    default_traffic_settings();
    read_counts(REG_DROP_COUNT, drops_after);
    for (int p = 0; p < 4; p++) begin
      check(drops_after[p] == drops_before[p], $sformatf("DROP_COUNT %0d moved by %0d under ready patterns", p,
                                                         drops_after[p] - drops_before[p]));
    end
  endtask

  // A request held at the pins transfers at edge E, chosen by one cycle of ready. Up to two stray
  // beats come at edges E + offset, with the held request's tag or with a tag that no request
  // holds, and the real beats follow after the given latency.
  localparam int NO_BEAT = 99;

  task automatic ports_edge_case(int p, int first_offset, bit first_last, bit first_foreign, int second_offset,
                                 bit second_last, bit second_foreign, int latency, int drops, string what);
    logic [31:0] counts [4];
    line_t line;
    logic [5:0] tag;
    logic [5:0] foreign;
    longint unsigned transfer_edge;

    read_counts(REG_DROP_COUNT, counts);
    to_negedge();
    memory_latency = latency;
    line = fresh_line();
    hold_ready[p] = 1'b1;
    one_index(p, line, 5);
    wait_request_offered(p);
    wait_cycles(3);
    tag = mem_req_tag[p];
    foreign = tag + 6'd1;
    while (outstanding[p][foreign] || foreign == tag) begin
      foreign++;
    end
    // The next edge is cycle + 1, and a beat is driven in the cycle before the edge that samples it
    transfer_edge = cycle + 6;
    if (first_offset != NO_BEAT) begin
      script_edge[p][0] = transfer_edge + longint'(first_offset);
      script_tag[p][0] = first_foreign ? foreign : tag;
      script_last[p][0] = first_last;
    end
    if (second_offset != NO_BEAT) begin
      script_edge[p][1] = transfer_edge + longint'(second_offset);
      script_tag[p][1] = second_foreign ? foreign : tag;
      script_last[p][1] = second_last;
    end
    ready_pulse_edge[p] = transfer_edge;
    wait_until_cycle(transfer_edge + 3);
    check(script_edge[p][0] == 0 && script_edge[p][1] == 0, $sformatf("port %0d, %s: a stray beat was not sent", p, what));
    ready_pulse_edge[p] = 0;
    hold_ready[p] = 1'b0;
    wait_drained();
    check(line_request_cycle[key_of(p, line)] == transfer_edge,
          $sformatf("port %0d, %s: the request transferred at cycle %0d, not at the ready pulse %0d", p, what,
                    line_request_cycle[key_of(p, line)], transfer_edge));
    check_drops(counts, p, drops, $sformatf("port %0d, %s", p, what));
    expect_requests(p, line, 1, 1, what);
  endtask

  task automatic ports_edge_beats();
    for (int p = 0; p < 4; p++) begin
      ports_edge_case(p, 0, 1'b0, 1'b0, NO_BEAT, 1'b0, 1'b0, 8, 0, "first beat at the transfer edge");
      ports_edge_case(p, 0, 1'b1, 1'b0, NO_BEAT, 1'b0, 1'b0, 8, 1, "second beat at the transfer edge");
      ports_edge_case(p, -1, 1'b0, 1'b0, 0, 1'b1, 1'b0, 8, 1, "beats one edge before and at the transfer edge");
      ports_edge_case(p, 0, 1'b0, 1'b0, 1, 1'b1, 1'b0, 8, 1, "beats at the transfer edge and one after");
      ports_edge_case(p, 1, 1'b1, 1'b0, NO_BEAT, 1'b0, 1'b0, 8, 1, "second beat alone one edge after the transfer");
      ports_edge_case(p, 2, 1'b1, 1'b0, NO_BEAT, 1'b0, 1'b0, 8, 1, "second beat alone two edges after the transfer");
      ports_edge_case(p, NO_BEAT, 1'b0, 1'b0, NO_BEAT, 1'b0, 1'b0, 1, 0, "real beats one and two edges after the transfer");
      ports_edge_case(p, NO_BEAT, 1'b0, 1'b0, NO_BEAT, 1'b0, 1'b0, 2, 0, "real beats two and three edges after the transfer");

      // Two drops as near as the beat rate allows, each order of the held tag and a foreign tag
      ports_edge_case(p, -3, 1'b1, 1'b0, -2, 1'b1, 1'b0, 8, 2, "two second beats of the held request, adjacent");
      ports_edge_case(p, -3, 1'b1, 1'b0, -2, 1'b1, 1'b1, 8, 2, "second beats of the held request and of a foreign tag, adjacent");
      ports_edge_case(p, -3, 1'b1, 1'b1, -2, 1'b1, 1'b0, 8, 2, "second beats of a foreign tag and of the held request, adjacent");
      ports_edge_case(p, -1, 1'b1, 1'b1, 0, 1'b1, 1'b0, 8, 2, "second beats of a foreign tag and of the held request at its transfer edge");
    end
    memory_latency = 30;
    report("ports: beats at, before and after a held request's transfer edge, dropped and counted as the specification says, on every port");
  endtask

  // rst_n in each of eight cycles after a transfer, with requests held at the pins by a ready that
  // is low two cycles in three and beats in flight
  task automatic ports_reset_in_transfer();
    logic [31:0] drops [4];
    longint unsigned transfer_edge;
    longint unsigned start;

    for (int offset = 0; offset < 8; offset++) begin
      default_traffic_settings();
      memory_latency = 5;
      ready_period = 3;
      ready_low_cycles = 2;
      request_spacing = 1;
      push_random_groups(60, 20);
      start = cycle;
      wait_cycles(60);
      while (last_request_accept[0] <= start + 60) begin
        @(negedge clk);
        if (cycle > start + 1000) begin
          fail("ports: no request transferred on port 0");
          end_run();
        end
      end
      transfer_edge = last_request_accept[0];
      wait_until_cycle(transfer_edge + longint'(offset));
      assert_rst_n();
      release_rst_n();
      wait_out_of_reset();
      index_queue.delete();
      wait_powered_on();
      push_random_groups(20, 20);
      wait_drained();
      read_counts(REG_DROP_COUNT, drops);
      for (int p = 0; p < 4; p++) begin
        check(drops[p] == 0, $sformatf("ports: DROP_COUNT %0d reads %0d after rst_n %0d cycles after a transfer", p, drops[p],
                                       offset));
      end
      check_counters($sformatf("rst_n %0d cycles after a transfer", offset));
    end
    ready_period = 0;
    ready_low_cycles = 0;
    default_traffic_settings();
    report("ports: rst_n in each of 8 cycles after a transfer, requests held and beats in flight, nothing taken from before");
  endtask

  // Power-down with requests held at the pins and beats in flight, and power-up into held requests
  task automatic ports_power_around_requests();
    int state;
    logic [127:0] data;

    default_traffic_settings();
    memory_latency = 60;
    for (int p = 0; p < 4; p++) begin
      hold_ready[p] = 1'b1;
    end
    push_random_groups(40, 30);
    wait_cycles(60);
    ahb_write(REG_CTRL, 32'h0);
    wait_cycles(100);
    last_polled_state = -1;
    poll_power_state(state);
    check(state == STATE_DRAINING, $sformatf("ports: POWER_STATE %0d with requests held at the pins, expected draining", state));
    for (int p = 0; p < 4; p++) begin
      hold_ready[p] = 1'b0;
    end
    follow_power_state(STATE_OFF);

    // Power-up with requests held again as soon as the intake opens, and responses in flight
    ahb_write(REG_CTRL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      hold_ready[p] = 1'b1;
    end
    push_random_groups(40, 30);
    follow_power_state(STATE_ON);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      hold_ready[p] = 1'b0;
    end

    // Power-down while those lines return
    wait_cycles(30);
    ahb_write(REG_CTRL, 32'h0);
    follow_power_state(STATE_OFF);
    ahb_write(REG_CTRL, 32'h1);
    follow_power_state(STATE_ON);
    wait_drained();
    check_counters("power cycles around held requests");
    report("ports: power-down waits for requests held at the pins, power-up into held requests, power-down with lines returning");
  endtask

  task automatic test_ports();
    watchdog_cycle = 60000;
    start_unit();
    default_traffic_settings();
    ports_edge_beats();
    ports_ready_patterns();
    ports_power_around_requests();
    ports_reset_in_transfer();
  endtask

  // Power sequences under slow acknowledges, held requests and writes of SLICES_ON
  longint unsigned sequence_far_edge = 64'd1 << 40;

  task automatic sequence_power_off();
    ahb_write(REG_CTRL, 32'h0);
    last_polled_state = -1;
    wait_power_state(STATE_OFF);
  endtask

  task automatic sequence_push_fresh(int groups);
    for (int g = 0; g < groups; g++) begin
      push_group(pack(index_to(0, fresh_line(), g), index_to(1, fresh_line(), g + 4), index_to(2, fresh_line(), g + 8),
                      index_to(3, fresh_line(), g + 12)), 4'hF);
    end
  endtask

  // SLICES_ON 0 written at each point of a power-up, with a group offered while the intake is
  // closed. The power-up runs to on before the power-down starts, so pwr_req falls no sooner than
  // 22 cycles after pwr_ack rose (2 of synchronizer, 16 of slice reset, 2 to the clamps and 2 to
  // the intake).
  task automatic sequence_off_in_power_up();
    int offsets [12] = '{5, 40, 59, 62, 65, 68, 71, 74, 77, 80, 82, 84};
    longint unsigned start;
    int shortest = 1000;

    to_negedge();
    memory_latency = 30;
    power_rise_min = 60;
    power_rise_max = 60;
    power_fall_min = 6;
    power_fall_max = 6;
    foreach (offsets[i]) begin
      sequence_power_off();
      ahb_write(REG_CTRL, 32'h1);
      while (pwr_req !== 1'b1) begin
        @(negedge clk);
      end
      start = pwr_req_rise_cycle;
      sequence_push_fresh(1);
      wait_until_cycle(start + longint'(offsets[i]));
      ahb_write(REG_CTRL, 32'h0);
      while (pwr_req === 1'b1) begin
        @(negedge clk);
      end
      check(ack_high_edges >= 22, $sformatf("sequence: SLICES_ON 0 at %0d cycles into a power-up, pwr_req fell %0d cycles after pwr_ack rose",
                                            offsets[i], ack_high_edges));
      if (ack_high_edges < shortest) begin
        shortest = ack_high_edges;
      end
      wait_power_state(STATE_OFF);
      ahb_write(REG_CTRL, 32'h1);
      wait_powered_on();
      wait_drained();
    end
    report($sformatf("sequence: SLICES_ON 0 written at 12 points of a power-up, from before pwr_ack to the intake opening, is taken once the state is on (pwr_req fell at least %0d cycles after pwr_ack rose), and the group offered meanwhile is delivered",
                     shortest));
  endtask

  // pwr_ack 300 cycles late in both directions, with SLICES_ON writes and rst_n in the waits
  task automatic sequence_slow_acknowledge();
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;
    longint unsigned start;

    to_negedge();
    power_rise_min = 300;
    power_rise_max = 300;
    power_fall_min = 300;
    power_fall_max = 300;

    // Slow fall: SLICES_ON 1 and 0 again in the wait change nothing until pwr_ack has fallen
    sequence_push_fresh(4);
    wait_cycles(20);
    ahb_write(REG_CTRL, 32'h0);
    while (pwr_req === 1'b1) begin
      @(negedge clk);
    end
    start = cycle;
    ahb_write(REG_CTRL, 32'h1);
    while (pwr_ack === 1'b1) begin
      read_status(state, intake_open, empty, idle);
      if (pwr_ack === 1'b1) begin
        check(state == STATE_POWERING_DOWN && !intake_open && idle == 4'hF && pwr_req === 1'b0,
              $sformatf("sequence: waiting for pwr_ack to fall, POWER_STATE %0d, INTAKE_OPEN %b, SLICE_IDLE %b, pwr_req %b",
                        state, intake_open, idle, pwr_req));
      end
      if (cycle > start + 150 && cycle < start + 160) begin
        ahb_write(REG_CTRL, 32'h0);
        ahb_write(REG_CTRL, 32'h1);
      end
    end
    check(cycle >= start + 290, $sformatf("sequence: pwr_ack fell %0d cycles after pwr_req", cycle - start));

    // Slow rise: the sequence waits with the slices in reset and clamped
    while (pwr_req !== 1'b1) begin
      @(negedge clk);
    end
    start = cycle;
    while (pwr_ack !== 1'b1) begin
      read_status(state, intake_open, empty, idle);
      if (pwr_ack !== 1'b1) begin
        check(state == STATE_POWERING_UP && !intake_open && idle == 4'hF,
              $sformatf("sequence: waiting for pwr_ack to rise, POWER_STATE %0d, INTAKE_OPEN %b, SLICE_IDLE %b", state, intake_open, idle));
      end
    end
    wait_powered_on();
    check(ack_high_edges >= 22, $sformatf("sequence: the intake opened %0d cycles after a slow pwr_ack rose", ack_high_edges));
    sequence_push_fresh(8);
    wait_drained();
    report("sequence: pwr_ack 300 cycles late to fall and to rise holds the slices clamped and in reset, and SLICES_ON written in the wait is taken after it");

    // rst_n in the middle of each wait
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) begin
        sequence_power_off();
        ahb_write(REG_CTRL, 32'h1);
        while (pwr_req !== 1'b1) begin
          @(negedge clk);
        end
      end else begin
        sequence_push_fresh(2);
        ahb_write(REG_CTRL, 32'h0);
        while (pwr_req === 1'b1) begin
          @(negedge clk);
        end
      end
      wait_cycles(150);
      reset_unit();
      check(pwr_req === 1'b0, "sequence: pwr_req is not 0 after rst_n in a slow acknowledge");
      last_polled_state = -1;
      wait_power_state(STATE_ON, 2000);
      sequence_push_fresh(4);
      wait_drained();
    end
    report("sequence: rst_n in a slow power-up and in a slow power-down, then the unit powers up by itself");
    power_rise_min = 2;
    power_rise_max = 40;
    power_fall_min = 2;
    power_fall_max = 40;
  endtask

  // A power-down written while the strip's skid buffers hold one or two requests, or two with
  // more behind them in the slice. The drain lasts while any request waits at the pins, through
  // single transfers that leave only the spare entry, and SLICES_ON 1 written meanwhile is taken
  // after the power-down.
  task automatic sequence_held_requests();
    int state;
    bit intake_open;
    bit empty;
    logic [3:0] idle;
    bit waiting;
    longint unsigned taken [4];

    default_traffic_settings();
    memory_latency = 30;
    power_rise_min = 4;
    power_rise_max = 12;
    power_fall_min = 4;
    power_fall_max = 12;
    for (int groups = 1; groups <= 3; groups++) begin
      for (int p = 0; p < 4; p++) begin
        ready_pulse_edge[p] = sequence_far_edge;
      end
      sequence_push_fresh(groups);
      wait_cycles(30);
      for (int p = 0; p < 4; p++) begin
        check(mem_req_valid[p] === 1'b1, $sformatf("sequence: port %0d holds no request before the power-down", p));
      end
      ahb_write(REG_CTRL, 32'h0);
      if (groups == 2) begin
        ahb_write(REG_CTRL, 32'h1);
      end

      // One transfer a port at a time, the drain waiting after each
      for (int round = 0; round < groups; round++) begin
        wait_cycles(40);
        read_status(state, intake_open, empty, idle);
        check(state == STATE_DRAINING && pwr_req === 1'b1,
              $sformatf("sequence: %0d groups, round %0d, POWER_STATE %0d and pwr_req %b with requests held at the pins",
                        groups, round, state, pwr_req));
        to_negedge();
        for (int p = 0; p < 4; p++) begin
          taken[p] = requests_accepted[p];
          ready_pulse_edge[p] = cycle + 2;
        end
        wait_cycles(3);
        for (int p = 0; p < 4; p++) begin
          check(requests_accepted[p] == taken[p] + 1,
                $sformatf("sequence: port %0d took %0d requests in one ready pulse", p, requests_accepted[p] - taken[p]));
        end
      end
      for (int p = 0; p < 4; p++) begin
        ready_pulse_edge[p] = 0;
      end
      waiting = 1'b1;
      while (waiting) begin
        read_status(state, intake_open, empty, idle);
        waiting = state != STATE_OFF;
        for (int p = 0; p < 4; p++) begin
          check(mem_req_valid[p] !== 1'b1 || (state == STATE_DRAINING && pwr_req === 1'b1),
                $sformatf("sequence: port %0d request at the pins in power state %0d", p, state));
        end
      end
      if (groups == 2) begin
        wait_power_state(STATE_ON);
      end else begin
        ahb_write(REG_CTRL, 32'h1);
        wait_powered_on();
      end
      wait_drained();
    end
    report("sequence: power-down with one, two and three requests a port in the strip and the slice waits for every transfer, SLICES_ON 1 in the drain is taken after off");
  endtask

  // test_mode raised while pwr_ack is slow to fall forces pwr_req to 1, and rst_n after the test
  // restarts the sequence
  task automatic sequence_test_mode();
    to_negedge();
    power_fall_min = 200;
    power_fall_max = 200;
    sequence_push_fresh(2);
    ahb_write(REG_CTRL, 32'h0);
    while (pwr_req === 1'b1) begin
      @(negedge clk);
    end
    wait_cycles(50);
    test_mode = 1'b1;
    @(negedge clk);
    check(pwr_req === 1'b1, "sequence: pwr_req is not 1 at once when test_mode rises in a power-down");
    wait_cycles(400);
    check(pwr_ack === 1'b1, "sequence: the power controller did not turn the supply back on under test_mode");
    test_mode = 1'b0;
    reset_unit();
    last_polled_state = -1;
    wait_powered_on();
    sequence_push_fresh(4);
    wait_drained();
    power_fall_min = 2;
    power_fall_max = 40;
    report("sequence: test_mode in a slow power-down holds pwr_req at 1, and rst_n after it powers the slices up again");
  endtask

  // A scan test entered with traffic in flight. Function is not required from the rise of
  // test_mode to the rst_n after it, so the bench's checks of the outputs wait for that reset,
  // and the design's own assertions are left on throughout. Each round shifts, captures or
  // mixes both.
  task automatic sequence_scan_in_traffic();
    string modes [3] = '{"scan_en 1", "scan_en 0", "scan_en at random"};
    longint unsigned scan_start;

    for (int round = 0; round < 3; round++) begin
      default_traffic_settings();
      memory_latency = 20;
      latency_spread = 130;
      interleave = 1'b1;
      elem_ready_percent = random_between(20, 90);
      push_random_groups(800, 50);
      wait_cycles(600);

      // The source stops, then the scan test starts with the slices on
      index_queue.delete();
      idx_valid = 1'b0;
      @(negedge clk);
      check(pwr_ack === 1'b1, "sequence: pwr_ack is not 1 before the scan test");
      test_mode = 1'b1;
      scan_shifted = 1'b1;
      scan_start = cycle;
      scan_en = round == 0;
      repeat (400) begin
        scan_in = {4'($urandom), $urandom};
        if (round == 2) begin
          scan_en = 1'($urandom);
        end
        @(negedge clk);
      end
      scan_en = 1'b0;
      scan_in = '0;
      test_mode = 1'b0;
      reset_unit();
      scan_shifted = 1'b0;
      last_polled_state = -1;
      wait_powered_on();
      push_random_groups(150, 50);
      wait_drained(10000);
      check_counters($sformatf("scan test in traffic, %s", modes[round]));
      report($sformatf("sequence: scan test with %s entered with traffic in flight (test_mode 1 in cycles %0d to %0d), rst_n after it, every element after it delivered",
                       modes[round], scan_start + 1, scan_start + 400));
    end
    default_traffic_settings();
  endtask

  task automatic test_sequence();
    watchdog_cycle = 40000;
    start_unit();
    default_traffic_settings();
    sequence_off_in_power_up();
    sequence_slow_acknowledge();
    sequence_held_requests();
    sequence_test_mode();
    sequence_scan_in_traffic();
  endtask

  // Run
  function automatic void read_settings();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  initial begin
    read_settings();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    read_settings();
    #(tck_period_ns * real'($urandom_range(1000)) / 1000.0);

    // tck stops low while tck_running is 0
    forever begin
      #(tck_period_ns / 2.0);
      if (tck_running || tck) begin
        tck = ~tck;
      end
    end
  end

  initial begin
    read_settings();
    void'($urandom(seed));
    $display("RUN test=%s seed=%0d period_ns=%0.3f tck_period_ns=%0.1f", test_name, seed, period_ns, tck_period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "races": test_races();
      "protocol": test_protocol();
      "random": test_random();
      "resets": test_resets();
      "reset_crossing": test_reset_crossing();
      "power": test_power();
      "registers": test_registers();
      "bist": test_bist();
      "ports": test_ports();
      "sequence": test_sequence();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    end_run();
  end

endmodule

