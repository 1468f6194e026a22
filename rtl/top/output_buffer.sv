// Output buffer (T6): eight SRAMs, the fill map of the 1,024 slots and each group's keep mask.
// Slot s lives in bank s[1:0], half s[2], row s[9:3], so a group's four slots share one row of
// one half and are read in one cycle. A slot is marked filled when its element is written, or when
// its group starts with the lane's keep bit at 0, and is cleared when the drain reads its group.
module output_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [3:0][1:0]       write_en,
  input  logic [3:0][1:0][6:0]  write_row,
  input  logic [3:0][1:0][63:0] write_data,

  input  logic                  start_valid,
  input  logic [7:0]            start_group,
  input  logic [3:0]            start_keep,

  output logic                  head_complete,
  output logic                  next_complete,
  input  logic                  read_en,
  input  logic [7:0]            read_group,
  output logic [3:0][63:0]      read_data,
  output logic [3:0]            read_keep,

  input  logic [3:0]            test_sel,
  input  logic [7:0]            test_rd_en,
  input  logic [7:0]            test_wr_en,
  input  logic [6:0]            test_addr,
  input  logic                  test_wr_bit,
  input  logic                  test_expect_bit,
  output logic [7:0]            test_mismatch
);

  logic [1023:0]     filled;
  logic [255:0]      group_complete;
  logic [255:0]      read_select;
  logic [3:0]        keep_selected;
  logic              started;
  logic [7:0]        started_group;
  logic [3:0]        started_keep;
  logic [3:0]        keep_store [256];
  logic              read_half;
  logic [3:0][1:0][63:0] ram_data;

  // SRAMs, numbered 2 * bank + half for the memory test
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_128x64_1r1w u_ram (
        .clk             (clk),
        .rd_en           (read_en && (read_group[0] == half)),
        .rd_addr         (read_group[7:1]),
        .rd_data         (ram_data[bank][half]),
        .wr_en           (write_en[bank][half]),
        .wr_addr         (write_row[bank][half]),
        .wr_data         (write_data[bank][half]),
        .wr_mask         ({64{1'b1}}),
        .test_sel        (test_sel[bank]),
        .test_rd_en      (test_rd_en[2*bank+half]),
        .test_wr_en      (test_wr_en[2*bank+half]),
        .test_addr       (test_addr),
        .test_wr_bit     (test_wr_bit),
        .test_expect_bit (test_expect_bit),
        .test_mismatch   (test_mismatch[2*bank+half])
      );
    end

    assign read_data[bank] = read_half ? ram_data[bank][1] : ram_data[bank][0];
  end

  // The group being read also as a one-hot pointer, so that the keep masks and the fill map are
  // picked by a tree of gates rather than by a 256-way select of the binary number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 256'd1;
    end else if (read_en) begin
      read_select <= {read_select[254:0], read_select[255]};
    end
  end

  always_comb begin
    keep_selected = 4'd0;
    for (int group = 0; group < 256; group++) begin
      keep_selected = keep_selected | (keep_store[group] & {4{read_select[group]}});
    end
  end

  // Group read
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_half <= read_group[0];
      read_keep <= keep_selected;
    end
  end

  // Group start, one cycle later, because it reaches all 1,024 slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    started_group <= start_group;
    started_keep <= start_keep;
  end

  always_ff @(posedge clk) begin
    if (started) begin
      keep_store[started_group] <= started_keep;
    end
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

  // Fill map
  for (genvar slot = 0; slot < 1024; slot++) begin : g_slot
    localparam int BANK = slot % 4;
    localparam int HALF = (slot / 4) % 2;
    localparam int ROW = slot / 8;
    localparam int GROUP = slot / 4;

    logic written;
    logic started_empty;
    logic drained;

    assign written = write_en[BANK][HALF] && (write_row[BANK][HALF] == 7'(ROW));
    assign started_empty = started && (started_group == 8'(GROUP)) && !started_keep[BANK];
    assign drained = read_en && read_select[GROUP];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[slot] <= 1'b0;
      end else if (written || started_empty) begin
        filled[slot] <= 1'b1;
      end else if (drained) begin
        filled[slot] <= 1'b0;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) written |-> !filled[slot]);
  end

  for (genvar group = 0; group < 256; group++) begin : g_group
    assign group_complete[group] = &filled[4*group +: 4];
  end

  // Fill of the group being read and of the one after it
  assign head_complete = |(group_complete & read_select);
  assign next_complete = |(group_complete & {read_select[254:0], read_select[255]});

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) started |-> filled[4*started_group +: 4] == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) read_en |-> group_complete[read_group]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_mode) read_en |-> read_select == (256'd1 << read_group));

endmodule
