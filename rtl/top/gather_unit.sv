// Tributary-GU top level: intake, dispatch to the four slices, output buffer and drain, the
// registers, the power sequencer with the slice clamps, and the memory-test access.
module gather_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [127:0] idx_data,
  input  logic [3:0]   idx_keep,

  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [255:0] elem_data,
  output logic [3:0]   elem_keep,

  output logic         mem0_req_valid,
  input  logic         mem0_req_ready,
  output logic [39:0]  mem0_req_addr,
  output logic [5:0]   mem0_req_tag,
  input  logic         mem0_rsp_valid,
  input  logic [5:0]   mem0_rsp_tag,
  input  logic         mem0_rsp_last,
  input  logic [255:0] mem0_rsp_data,

  output logic         mem1_req_valid,
  input  logic         mem1_req_ready,
  output logic [39:0]  mem1_req_addr,
  output logic [5:0]   mem1_req_tag,
  input  logic         mem1_rsp_valid,
  input  logic [5:0]   mem1_rsp_tag,
  input  logic         mem1_rsp_last,
  input  logic [255:0] mem1_rsp_data,

  output logic         mem2_req_valid,
  input  logic         mem2_req_ready,
  output logic [39:0]  mem2_req_addr,
  output logic [5:0]   mem2_req_tag,
  input  logic         mem2_rsp_valid,
  input  logic [5:0]   mem2_rsp_tag,
  input  logic         mem2_rsp_last,
  input  logic [255:0] mem2_rsp_data,

  output logic         mem3_req_valid,
  input  logic         mem3_req_ready,
  output logic [39:0]  mem3_req_addr,
  output logic [5:0]   mem3_req_tag,
  input  logic         mem3_rsp_valid,
  input  logic [5:0]   mem3_rsp_tag,
  input  logic         mem3_rsp_last,
  input  logic [255:0] mem3_rsp_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  output logic         pwr_req,
  input  logic         pwr_ack,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                  rst_sync_n;

  // Intake and address formation
  logic                  intake_open;
  logic                  group_sent;
  logic [3:0]            sent_keep;
  logic                  t1_valid;
  logic                  t1_ready;
  logic [127:0]          t1_index;
  logic [3:0]            t1_keep;
  logic [7:0]            t1_group;
  logic                  accepted;
  logic [3:0]            accepted_keep;
  logic                  ring_empty;
  logic                  intake_busy;
  logic                  elem_wide;
  logic [47:2]           base;
  logic                  t2_valid;
  logic                  t2_ready;
  logic [3:0]            t2_keep;
  logic [7:0]            t2_group;
  logic                  t2_wide;
  logic [3:0][1:0]       t2_slice;
  logic [3:0][39:0]      t2_line;
  logic [3:0][3:0]       t2_word;

  // Slice requests and releases
  logic [3:0]            req_valid;
  logic [3:0]            req_ready_clamped;
  logic [3:0][9:0]       req_slot;
  logic [3:0][39:0]      req_line;
  logic [3:0][3:0]       req_word;
  logic [3:0]            req_wide;
  logic [3:0]            dispatched;
  logic                  dispatch_busy;
  logic [3:0]            rel_valid_clamped;
  logic [3:0]            rel_ready;
  logic [3:0][9:0]       rel_slot_clamped;
  logic [3:0][63:0]      rel_data_clamped;
  logic [3:0]            released;
  logic                  collect_busy;

  // Output buffer and drain
  logic [3:0][1:0]       write_en;
  logic [3:0][1:0][6:0]  write_row;
  logic [3:0][1:0][63:0] write_data;
  logic                  head_complete;
  logic                  next_complete;
  logic                  read_en;
  logic [7:0]            read_group;
  logic [3:0][63:0]      read_data;
  logic [3:0]            read_keep;

  // Slices, clamps and power
  logic                  slices_on;
  logic [2:0]            power_state;
  logic [3:0]            slice_rst_n;
  logic [3:0]            clamp_pass;
  logic [3:0]            clamp_set;
  logic [3:0]            slice_idle;
  logic [3:0]            stall_pulse;
  logic [3:0]            drop_pulse;
  logic [3:0]            mem_req_valid;
  logic [3:0][39:0]      mem_req_addr;
  logic [3:0][5:0]       mem_req_tag;
  logic [3:0]            mem_rsp_valid;
  logic [3:0][5:0]       mem_rsp_tag;
  logic [3:0]            mem_rsp_last;
  logic [3:0][255:0]     mem_rsp_data;
  logic [3:0]            port_req_valid;
  logic [3:0][39:0]      port_req_addr;
  logic [3:0][5:0]       port_req_tag;
  logic [3:0]            port_req_ready;
  logic [3:0]            strip_req_ready;
  logic [3:0]            strip_busy;
  logic [3:0]            strip_drop;

  // Memory test
  logic                  bist_run_tck;
  logic                  bist_run;
  logic                  bist_done;
  logic                  bist_done_seen;
  logic [27:0]           bist_fail;
  logic [3:0]            slice_bist_done;
  logic [3:0][4:0]       slice_bist_fail;
  logic [3:0]            test_sel;
  logic [7:0]            test_rd_en;
  logic [7:0]            test_wr_en;
  logic [6:0]            test_addr;
  logic                  test_wr_bit;
  logic                  test_expect_bit;
  logic [7:0]            test_mismatch;
  logic [3:0][7:0]       slice_scan_out;

  // Slice outputs before their clamps
  logic [3:0]            slice_req_ready;
  logic [3:0]            slice_rel_valid;
  logic [3:0][9:0]       slice_rel_slot;
  logic [3:0][63:0]      slice_rel_data;
  logic [3:0]            slice_mem_req_valid;
  logic [3:0][39:0]      slice_mem_req_addr;
  logic [3:0][5:0]       slice_mem_req_tag;
  logic [3:0]            slice_idle_raw;
  logic [3:0]            slice_stall;
  logic [3:0]            slice_drop;
  logic [3:0]            slice_done_raw;
  logic [3:0][4:0]       slice_fail_raw;
  logic [3:0][7:0]       slice_chain_out;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (rst_sync_n)
  );

  // T1 to T3
  index_intake u_index_intake (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_data      (idx_data),
    .idx_keep      (idx_keep),
    .intake_open   (intake_open),
    .group_freed   (group_sent),
    .out_valid     (t1_valid),
    .out_ready     (t1_ready),
    .out_index     (t1_index),
    .out_keep      (t1_keep),
    .out_group     (t1_group),
    .accepted      (accepted),
    .accepted_keep (accepted_keep),
    .ring_empty    (ring_empty),
    .busy          (intake_busy)
  );

  address_gen u_address_gen (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (t1_valid),
    .in_ready  (t1_ready),
    .in_index  (t1_index),
    .in_keep   (t1_keep),
    .in_group  (t1_group),
    .base      (base),
    .wide      (elem_wide),
    .out_valid (t2_valid),
    .out_ready (t2_ready),
    .out_keep  (t2_keep),
    .out_group (t2_group),
    .out_wide  (t2_wide),
    .out_slice (t2_slice),
    .out_line  (t2_line),
    .out_word  (t2_word)
  );

  slice_dispatch u_slice_dispatch (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .in_valid   (t2_valid),
    .in_ready   (t2_ready),
    .in_keep    (t2_keep),
    .in_group   (t2_group),
    .in_wide    (t2_wide),
    .in_slice   (t2_slice),
    .in_line    (t2_line),
    .in_word    (t2_word),
    .req_valid  (req_valid),
    .req_ready  (req_ready_clamped),
    .req_slot   (req_slot),
    .req_line   (req_line),
    .req_word   (req_word),
    .req_wide   (req_wide),
    .dispatched (dispatched),
    .busy       (dispatch_busy)
  );

  // T5 and T6
  release_collect u_release_collect (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .rel_valid  (rel_valid_clamped),
    .rel_ready  (rel_ready),
    .rel_slot   (rel_slot_clamped),
    .rel_data   (rel_data_clamped),
    .write_en   (write_en),
    .write_row  (write_row),
    .write_data (write_data),
    .released   (released),
    .busy       (collect_busy)
  );

  output_buffer u_output_buffer (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .write_en        (write_en),
    .write_row       (write_row),
    .write_data      (write_data),
    .start_valid     (t2_valid && t2_ready),
    .start_group     (t2_group),
    .start_keep      (t2_keep),
    .head_complete   (head_complete),
    .next_complete   (next_complete),
    .read_en         (read_en),
    .read_group      (read_group),
    .read_data       (read_data),
    .read_keep       (read_keep),
    .test_sel        (test_sel),
    .test_rd_en      (test_rd_en),
    .test_wr_en      (test_wr_en),
    .test_addr       (test_addr),
    .test_wr_bit     (test_wr_bit),
    .test_expect_bit (test_expect_bit),
    .test_mismatch   (test_mismatch)
  );

  drain u_drain (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .head_complete  (head_complete),
    .next_complete  (next_complete),
    .read_en        (read_en),
    .read_group     (read_group),
    .read_data      (read_data),
    .read_keep      (read_keep),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_data      (elem_data),
    .elem_keep      (elem_keep),
    .group_sent     (group_sent),
    .sent_keep      (sent_keep)
  );

  // Registers
  ahb_regs u_ahb_regs (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .slices_on     (slices_on),
    .elem_wide     (elem_wide),
    .base          (base),
    .power_state   (power_state),
    .intake_open   (intake_open),
    .unit_empty    (ring_empty),
    .slice_idle    (slice_idle),
    .accepted      (accepted),
    .accepted_keep (accepted_keep),
    .group_sent    (group_sent),
    .sent_keep     (sent_keep),
    .drop_pulse    (drop_pulse | strip_drop),
    .stall_pulse   (stall_pulse)
  );

  // Power
  power_seq u_power_seq (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .slices_on    (slices_on),
    .pwr_ack      (pwr_ack),
    .pwr_req      (pwr_req),
    .test_mode    (test_mode),
    .dispatched   (dispatched),
    .released     (released),
    .pipe_busy    (intake_busy || t2_valid || dispatch_busy || collect_busy || (|strip_busy)),
    .intake_ready (idx_ready),
    .slice_idle   (slice_idle),
    .slice_rst_n  (slice_rst_n),
    .clamp_pass   (clamp_pass),
    .clamp_set    (clamp_set),
    .intake_open  (intake_open),
    .power_state  (power_state)
  );

  // Memory test
  tap_controller u_tap_controller (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_run       (bist_run_tck),
    .bist_done      (bist_done),
    .bist_done_seen (bist_done_seen),
    .bist_fail      (bist_fail)
  );

  bist_control u_bist_control (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .run_request     (bist_run_tck),
    .run             (bist_run),
    .test_sel        (test_sel),
    .test_rd_en      (test_rd_en),
    .test_wr_en      (test_wr_en),
    .test_addr       (test_addr),
    .test_wr_bit     (test_wr_bit),
    .test_expect_bit (test_expect_bit),
    .test_mismatch   (test_mismatch),
    .slice_done      (slice_bist_done),
    .slice_fail      (slice_bist_fail),
    .done            (bist_done),
    .done_seen_tck   (bist_done_seen),
    .fail            (bist_fail)
  );

  // Memory ports
  assign mem0_req_valid = port_req_valid[0];
  assign mem0_req_addr = port_req_addr[0];
  assign mem0_req_tag = port_req_tag[0];
  assign mem1_req_valid = port_req_valid[1];
  assign mem1_req_addr = port_req_addr[1];
  assign mem1_req_tag = port_req_tag[1];
  assign mem2_req_valid = port_req_valid[2];
  assign mem2_req_addr = port_req_addr[2];
  assign mem2_req_tag = port_req_tag[2];
  assign mem3_req_valid = port_req_valid[3];
  assign mem3_req_addr = port_req_addr[3];
  assign mem3_req_tag = port_req_tag[3];

  assign port_req_ready[0] = mem0_req_ready;

  memory_port u_memory_port0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .slice_rst_n     (slice_rst_n[0]),
    .clamp_pass      (clamp_pass[0]),
    .slice_req_valid (mem_req_valid[0]),
    .slice_req_ready (strip_req_ready[0]),
    .slice_req_addr  (mem_req_addr[0]),
    .slice_req_tag   (mem_req_tag[0]),
    .req_valid       (port_req_valid[0]),
    .req_ready       (port_req_ready[0]),
    .req_addr        (port_req_addr[0]),
    .req_tag         (port_req_tag[0]),
    .rsp_valid       (mem0_rsp_valid),
    .rsp_tag         (mem0_rsp_tag),
    .rsp_last        (mem0_rsp_last),
    .rsp_data        (mem0_rsp_data),
    .slice_rsp_valid (mem_rsp_valid[0]),
    .slice_rsp_tag   (mem_rsp_tag[0]),
    .slice_rsp_last  (mem_rsp_last[0]),
    .slice_rsp_data  (mem_rsp_data[0]),
    .busy            (strip_busy[0]),
    .drop_pulse      (strip_drop[0])
  );

  assign port_req_ready[1] = mem1_req_ready;

  memory_port u_memory_port1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .slice_rst_n     (slice_rst_n[1]),
    .clamp_pass      (clamp_pass[1]),
    .slice_req_valid (mem_req_valid[1]),
    .slice_req_ready (strip_req_ready[1]),
    .slice_req_addr  (mem_req_addr[1]),
    .slice_req_tag   (mem_req_tag[1]),
    .req_valid       (port_req_valid[1]),
    .req_ready       (port_req_ready[1]),
    .req_addr        (port_req_addr[1]),
    .req_tag         (port_req_tag[1]),
    .rsp_valid       (mem1_rsp_valid),
    .rsp_tag         (mem1_rsp_tag),
    .rsp_last        (mem1_rsp_last),
    .rsp_data        (mem1_rsp_data),
    .slice_rsp_valid (mem_rsp_valid[1]),
    .slice_rsp_tag   (mem_rsp_tag[1]),
    .slice_rsp_last  (mem_rsp_last[1]),
    .slice_rsp_data  (mem_rsp_data[1]),
    .busy            (strip_busy[1]),
    .drop_pulse      (strip_drop[1])
  );

  assign port_req_ready[2] = mem2_req_ready;

  memory_port u_memory_port2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .slice_rst_n     (slice_rst_n[2]),
    .clamp_pass      (clamp_pass[2]),
    .slice_req_valid (mem_req_valid[2]),
    .slice_req_ready (strip_req_ready[2]),
    .slice_req_addr  (mem_req_addr[2]),
    .slice_req_tag   (mem_req_tag[2]),
    .req_valid       (port_req_valid[2]),
    .req_ready       (port_req_ready[2]),
    .req_addr        (port_req_addr[2]),
    .req_tag         (port_req_tag[2]),
    .rsp_valid       (mem2_rsp_valid),
    .rsp_tag         (mem2_rsp_tag),
    .rsp_last        (mem2_rsp_last),
    .rsp_data        (mem2_rsp_data),
    .slice_rsp_valid (mem_rsp_valid[2]),
    .slice_rsp_tag   (mem_rsp_tag[2]),
    .slice_rsp_last  (mem_rsp_last[2]),
    .slice_rsp_data  (mem_rsp_data[2]),
    .busy            (strip_busy[2]),
    .drop_pulse      (strip_drop[2])
  );

  assign port_req_ready[3] = mem3_req_ready;

  memory_port u_memory_port3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .slice_rst_n     (slice_rst_n[3]),
    .clamp_pass      (clamp_pass[3]),
    .slice_req_valid (mem_req_valid[3]),
    .slice_req_ready (strip_req_ready[3]),
    .slice_req_addr  (mem_req_addr[3]),
    .slice_req_tag   (mem_req_tag[3]),
    .req_valid       (port_req_valid[3]),
    .req_ready       (port_req_ready[3]),
    .req_addr        (port_req_addr[3]),
    .req_tag         (port_req_tag[3]),
    .rsp_valid       (mem3_rsp_valid),
    .rsp_tag         (mem3_rsp_tag),
    .rsp_last        (mem3_rsp_last),
    .rsp_data        (mem3_rsp_data),
    .slice_rsp_valid (mem_rsp_valid[3]),
    .slice_rsp_tag   (mem_rsp_tag[3]),
    .slice_rsp_last  (mem_rsp_last[3]),
    .slice_rsp_data  (mem_rsp_data[3]),
    .busy            (strip_busy[3]),
    .drop_pulse      (strip_drop[3])
  );

  // Slices
  gather_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .req_valid     (req_valid[0]),
    .req_ready     (slice_req_ready[0]),
    .req_slot      (req_slot[0]),
    .req_line      (req_line[0]),
    .req_word      (req_word[0]),
    .req_wide      (req_wide[0]),
    .rel_valid     (slice_rel_valid[0]),
    .rel_ready     (rel_ready[0]),
    .rel_slot      (slice_rel_slot[0]),
    .rel_data      (slice_rel_data[0]),
    .mem_req_valid (slice_mem_req_valid[0]),
    .mem_req_ready (strip_req_ready[0]),
    .mem_req_addr  (slice_mem_req_addr[0]),
    .mem_req_tag   (slice_mem_req_tag[0]),
    .mem_rsp_valid (mem_rsp_valid[0]),
    .mem_rsp_tag   (mem_rsp_tag[0]),
    .mem_rsp_last  (mem_rsp_last[0]),
    .mem_rsp_data  (mem_rsp_data[0]),
    .idle          (slice_idle_raw[0]),
    .stall_pulse   (slice_stall[0]),
    .drop_pulse    (slice_drop[0]),
    .bist_run      (bist_run),
    .bist_done     (slice_done_raw[0]),
    .bist_fail     (slice_fail_raw[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:4]),
    .scan_out      (slice_chain_out[0])
  );

  gather_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .req_valid     (req_valid[1]),
    .req_ready     (slice_req_ready[1]),
    .req_slot      (req_slot[1]),
    .req_line      (req_line[1]),
    .req_word      (req_word[1]),
    .req_wide      (req_wide[1]),
    .rel_valid     (slice_rel_valid[1]),
    .rel_ready     (rel_ready[1]),
    .rel_slot      (slice_rel_slot[1]),
    .rel_data      (slice_rel_data[1]),
    .mem_req_valid (slice_mem_req_valid[1]),
    .mem_req_ready (strip_req_ready[1]),
    .mem_req_addr  (slice_mem_req_addr[1]),
    .mem_req_tag   (slice_mem_req_tag[1]),
    .mem_rsp_valid (mem_rsp_valid[1]),
    .mem_rsp_tag   (mem_rsp_tag[1]),
    .mem_rsp_last  (mem_rsp_last[1]),
    .mem_rsp_data  (mem_rsp_data[1]),
    .idle          (slice_idle_raw[1]),
    .stall_pulse   (slice_stall[1]),
    .drop_pulse    (slice_drop[1]),
    .bist_run      (bist_run),
    .bist_done     (slice_done_raw[1]),
    .bist_fail     (slice_fail_raw[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:12]),
    .scan_out      (slice_chain_out[1])
  );

  gather_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .req_valid     (req_valid[2]),
    .req_ready     (slice_req_ready[2]),
    .req_slot      (req_slot[2]),
    .req_line      (req_line[2]),
    .req_word      (req_word[2]),
    .req_wide      (req_wide[2]),
    .rel_valid     (slice_rel_valid[2]),
    .rel_ready     (rel_ready[2]),
    .rel_slot      (slice_rel_slot[2]),
    .rel_data      (slice_rel_data[2]),
    .mem_req_valid (slice_mem_req_valid[2]),
    .mem_req_ready (strip_req_ready[2]),
    .mem_req_addr  (slice_mem_req_addr[2]),
    .mem_req_tag   (slice_mem_req_tag[2]),
    .mem_rsp_valid (mem_rsp_valid[2]),
    .mem_rsp_tag   (mem_rsp_tag[2]),
    .mem_rsp_last  (mem_rsp_last[2]),
    .mem_rsp_data  (mem_rsp_data[2]),
    .idle          (slice_idle_raw[2]),
    .stall_pulse   (slice_stall[2]),
    .drop_pulse    (slice_drop[2]),
    .bist_run      (bist_run),
    .bist_done     (slice_done_raw[2]),
    .bist_fail     (slice_fail_raw[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:20]),
    .scan_out      (slice_chain_out[2])
  );

  gather_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .req_valid     (req_valid[3]),
    .req_ready     (slice_req_ready[3]),
    .req_slot      (req_slot[3]),
    .req_line      (req_line[3]),
    .req_word      (req_word[3]),
    .req_wide      (req_wide[3]),
    .rel_valid     (slice_rel_valid[3]),
    .rel_ready     (rel_ready[3]),
    .rel_slot      (slice_rel_slot[3]),
    .rel_data      (slice_rel_data[3]),
    .mem_req_valid (slice_mem_req_valid[3]),
    .mem_req_ready (strip_req_ready[3]),
    .mem_req_addr  (slice_mem_req_addr[3]),
    .mem_req_tag   (slice_mem_req_tag[3]),
    .mem_rsp_valid (mem_rsp_valid[3]),
    .mem_rsp_tag   (mem_rsp_tag[3]),
    .mem_rsp_last  (mem_rsp_last[3]),
    .mem_rsp_data  (mem_rsp_data[3]),
    .idle          (slice_idle_raw[3]),
    .stall_pulse   (slice_stall[3]),
    .drop_pulse    (slice_drop[3]),
    .bist_run      (bist_run),
    .bist_done     (slice_done_raw[3]),
    .bist_fail     (slice_fail_raw[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:28]),
    .scan_out      (slice_chain_out[3])
  );

  // The checks wait for the first reset, because the state is unknown or random before it, and stop
  // from the start of a scan test until the reset after it, because scan loads every flop. Only the
  // checks read the flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Clamps on every slice output
  for (genvar slice = 0; slice < 4; slice++) begin : g_clamps
    slice_clamps u_clamps (
      .pass                  (clamp_pass[slice]),
      .clamp                 (clamp_set[slice]),
      .req_ready             (slice_req_ready[slice]),
      .rel_valid             (slice_rel_valid[slice]),
      .rel_slot              (slice_rel_slot[slice]),
      .rel_data              (slice_rel_data[slice]),
      .mem_req_valid         (slice_mem_req_valid[slice]),
      .mem_req_addr          (slice_mem_req_addr[slice]),
      .mem_req_tag           (slice_mem_req_tag[slice]),
      .idle                  (slice_idle_raw[slice]),
      .stall_pulse           (slice_stall[slice]),
      .drop_pulse            (slice_drop[slice]),
      .bist_done             (slice_done_raw[slice]),
      .bist_fail             (slice_fail_raw[slice]),
      .scan_out              (slice_chain_out[slice]),
      .req_ready_clamped     (req_ready_clamped[slice]),
      .rel_valid_clamped     (rel_valid_clamped[slice]),
      .rel_slot_clamped      (rel_slot_clamped[slice]),
      .rel_data_clamped      (rel_data_clamped[slice]),
      .mem_req_valid_clamped (mem_req_valid[slice]),
      .mem_req_addr_clamped  (mem_req_addr[slice]),
      .mem_req_tag_clamped   (mem_req_tag[slice]),
      .idle_clamped          (slice_idle[slice]),
      .stall_pulse_clamped   (stall_pulse[slice]),
      .drop_pulse_clamped    (drop_pulse[slice]),
      .bist_done_clamped     (slice_bist_done[slice]),
      .bist_fail_clamped     (slice_bist_fail[slice]),
      .scan_out_clamped      (slice_scan_out[slice])
    );

    // A clamp change never cuts a request that the strip is taking. Scan test holds the clamps
    // open.
    request_low_around_clamp_change: assert property (@(posedge clk) disable iff (!rst_sync_n || !reset_seen || test_mode)
      $changed(u_power_seq.pass_q[slice]) || $changed($past(u_power_seq.pass_q[slice])) |-> !slice_mem_req_valid[slice]);
  end

  // The top's own chains are stitched after synthesis
  assign scan_out = {slice_scan_out, 4'd0};

endmodule
