// AHB-Lite register file of the unit: zero wait states, every access taken as 32 bits.
// A read is answered from flip-flops loaded at the end of its address phase. It sees a write
// to the same register in the cycle before, because a write takes effect in the cycle after its
// data phase, and the read data phase falls in that cycle.
module ahb_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,

  output logic            slices_on,
  output logic            elem_wide,
  output logic [47:2]     base,

  input  logic [2:0]      power_state,
  input  logic            intake_open,
  input  logic            unit_empty,
  input  logic [3:0]      slice_idle,

  input  logic            accepted,
  input  logic [3:0]      accepted_keep,
  input  logic            group_sent,
  input  logic [3:0]      sent_keep,
  input  logic [3:0]      drop_pulse,
  input  logic [3:0]      stall_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h4755_0001;

  logic             address_phase;
  logic             write_pending;
  logic [9:0]       write_word;
  logic             slices_on_next;
  logic             elem_wide_next;
  logic [47:2]      base_next;
  logic [31:0]      index_count;
  logic [31:0]      element_count;
  logic [3:0][31:0] drop_count;
  logic [3:0][31:0] stall_count;
  logic [3:0]       drop_seen;
  logic [3:0]       stall_seen;
  logic [15:0][31:0] words;
  logic [3:0][31:0] group_word;
  logic [1:0]       read_group;
  logic             read_listed;

  // hsize is not decoded: every access is taken as a 32-bit access.
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= address_phase && ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= ahb_haddr[11:2];
  end

  // Writable registers
  always_comb begin
    slices_on_next = slices_on;
    elem_wide_next = elem_wide;
    base_next = base;
    if (write_pending) begin
      case (write_word)
        10'h001: slices_on_next = ahb_hwdata[0];
        10'h003: elem_wide_next = ahb_hwdata[0];
        10'h004: base_next[31:2] = ahb_hwdata[31:2];
        10'h005: base_next[47:32] = ahb_hwdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_on <= 1'b1;
      elem_wide <= 1'b0;
      base <= '0;
    end else begin
      slices_on <= slices_on_next;
      elem_wide <= elem_wide_next;
      base <= base_next;
    end
  end

  // Counters
  function automatic logic [2:0] ones(input logic [3:0] keep);
    ones = {2'b00, keep[0]} + {2'b00, keep[1]} + {2'b00, keep[2]} + {2'b00, keep[3]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 4'd0;
      stall_seen <= 4'd0;
    end else begin
      drop_seen <= drop_pulse;
      stall_seen <= stall_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_count <= 32'd0;
      element_count <= 32'd0;
    end else begin
      if (accepted) begin
        index_count <= index_count + 32'(ones(accepted_keep));
      end
      if (group_sent) begin
        element_count <= element_count + 32'(ones(sent_keep));
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    event_counter u_drop_count (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .count_enable (drop_seen[port]),
      .value        (drop_count[port])
    );

    event_counter u_stall_count (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .count_enable (stall_seen[port]),
      .value        (stall_count[port])
    );
  end

  // Read words
  assign words[0] = ID_VALUE;
  assign words[1] = {31'd0, slices_on_next};
  assign words[2] = {20'd0, slice_idle, 3'd0, unit_empty, intake_open, power_state};
  assign words[3] = {31'd0, elem_wide_next};
  assign words[4] = {base_next[31:2], 2'b00};
  assign words[5] = {16'd0, base_next[47:32]};
  assign words[6] = index_count;
  assign words[7] = element_count;
  assign words[11:8] = drop_count;
  assign words[15:12] = stall_count;

  // Read data in two steps. The address arrives late in the address phase, so only bits 3:2
  // choose before the flip-flops, one word in each group of four. Bits 5:4 and the check of
  // bits 11:6 are registered and choose among the groups in the data phase. All are loaded in
  // every cycle, so that the select and transfer type stay off the read path.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      group_word[group] <= words[4*group + ahb_haddr[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_group <= 2'd0;
      read_listed <= 1'b0;
    end else begin
      read_group <= ahb_haddr[5:4];
      read_listed <= ahb_haddr[11:6] == 6'd0;
    end
  end

  assign ahb_hrdata = read_listed ? group_word[read_group] : 32'd0;

endmodule
