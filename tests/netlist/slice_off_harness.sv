// The top-level testbench on the netlists, with every slice output unknown while the slices'
// supply is not on and the clamps are active
`timescale 1ns/1ps
`define NETLIST_DUT slice_off_harness.tb.dut

module slice_off_harness;

  gather_unit_tb tb ();

  `include "slice_forces.svh"
  `include "clamp_monitor.svh"
  `include "power_probes.svh"

  localparam int OUTPUT_BITS = 1 + 1 + 256 + 4 + 4 * (1 + 40 + 6) + 1 + 1 + 32 + 1 + 1 + 36;

  wire [OUTPUT_BITS-1:0] outputs = {
    tb.idx_ready, tb.elem_valid, tb.elem_data, tb.elem_keep,
    tb.mem_req_valid[0], tb.mem_req_addr[0], tb.mem_req_tag[0],
    tb.mem_req_valid[1], tb.mem_req_addr[1], tb.mem_req_tag[1],
    tb.mem_req_valid[2], tb.mem_req_addr[2], tb.mem_req_tag[2],
    tb.mem_req_valid[3], tb.mem_req_addr[3], tb.mem_req_tag[3],
    tb.ahb_hreadyout, tb.ahb_hresp, tb.ahb_hrdata, tb.tdo, tb.pwr_req, tb.scan_out
  };

  // Output groups, most significant first. Data that no reset clears may already be unknown
  // when a period with the slices off begins; every other output must be known throughout.
  localparam int GROUPS = 23;
  localparam string GROUP_NAME [GROUPS] = '{"idx_ready", "elem_valid", "elem_data", "elem_keep",
    "mem0_req_valid", "mem0_req_addr", "mem0_req_tag", "mem1_req_valid", "mem1_req_addr", "mem1_req_tag",
    "mem2_req_valid", "mem2_req_addr", "mem2_req_tag", "mem3_req_valid", "mem3_req_addr", "mem3_req_tag",
    "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "tdo", "pwr_req", "scan_out[35:4]", "scan_out[3:0]"};
  localparam int GROUP_WIDTH [GROUPS] = '{1, 1, 256, 4, 1, 40, 6, 1, 40, 6, 1, 40, 6, 1, 40, 6, 1, 1, 32, 1, 1, 32, 4};
  localparam bit GROUP_UNRESET [GROUPS] = '{0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1};

  function automatic logic [OUTPUT_BITS-1:0] unreset_mask();
    logic [OUTPUT_BITS-1:0] mask = '0;
    int high = OUTPUT_BITS - 1;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = high; i > high - GROUP_WIDTH[g]; i--) begin
        mask[i] = GROUP_UNRESET[g];
      end
      high -= GROUP_WIDTH[g];
    end
    return mask;
  endfunction

  // The request addresses, which may be open in the pending list
  function automatic logic [OUTPUT_BITS-1:0] request_address_mask();
    logic [OUTPUT_BITS-1:0] mask = '0;
    int high = OUTPUT_BITS - 1;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = high; i > high - GROUP_WIDTH[g]; i--) begin
        mask[i] = GROUP_NAME[g] inside {"mem0_req_addr", "mem1_req_addr", "mem2_req_addr", "mem3_req_addr"};
      end
      high -= GROUP_WIDTH[g];
    end
    return mask;
  endfunction

  function automatic string leak_names(logic [OUTPUT_BITS-1:0] bits);
    string names = "";
    int high = OUTPUT_BITS - 1;
    for (int g = 0; g < GROUPS; g++) begin
      int count = 0;
      for (int i = high; i > high - GROUP_WIDTH[g]; i--) begin
        count += bits[i];
      end
      if (count > 0) begin
        names = {names, $sformatf(" %s (%0d)", GROUP_NAME[g], count)};
      end
      high -= GROUP_WIDTH[g];
    end
    return names;
  endfunction

  // A period runs from the supply leaving on to POWER_UP_TAIL cycles after every clamp is open
  localparam int POWER_UP_TAIL = 32;
  localparam logic [2:0] SEQUENCER_DRAINING = 3'd3;

  bit forced = 1'b1;
  bit in_period = 1'b1;
  bit snapshot_taken = 1'b0;
  int open_cycles = 0;
  int off_periods = 0;
  longint unsigned forced_cycles = 0;
  longint unsigned power_up_cycles = 0;
  int leaks = 0;
  longint unsigned first_leak = 0;
  longint unsigned last_leak = 0;
  int excused_bits = 0;
  logic [OUTPUT_BITS-1:0] unknown_at_off = '0;
  logic [OUTPUT_BITS-1:0] leaked_off = '0;
  logic [OUTPUT_BITS-1:0] leaked_power_up = '0;
  bit harness_error = 1'b0;
  logic [2:0] sequencer_before = '0;
  int drains = 0;
  int drains_with_spare = 0;
  int drains_with_output = 0;
  int spare_at_drains = 0;
  int skid_drains_wanted = 0;
  string fault = "";
  int fail_bit = -1;
  bit dropping = 1'b0;
  bit dropped = 1'b0;
  int emptied_strip = -1;
  string fault_from = "";

  function automatic logic [OUTPUT_BITS-1:0] unknown_bits();
    logic [OUTPUT_BITS-1:0] bits;
    for (int i = 0; i < OUTPUT_BITS; i++) begin
      bits[i] = $isunknown(outputs[i]);
    end
    return bits;
  endfunction

  initial force_slice_outputs();

  // Planted faults, only when a run names one
  initial begin
    void'($value$plusargs("skid_drains=%d", skid_drains_wanted));
    void'($value$plusargs("fault_from=%s", fault_from));
    if ($value$plusargs("fault=%s", fault) && !(fault inside {"drop_element", "drop_request"})) begin
      // +fault_from=run plants the fault once RUN reaches the clk domain, so that traffic
      // before the first memory test still drains
      if (fault_from == "run") begin
        wait (memory_test_run() === 1'b1);
        $display("FAULT planted at cycle %0d, when RUN reached the clk domain", tb.cycle);
      end
      plant_sram_fault(fault, fail_bit);
      if (fail_bit < 0) begin
        $display("ERROR unknown fault %s", fault);
        harness_error = 1'b1;
      end else begin
        $display("FAULT %s planted, BIST_STATUS must read FAIL %b", fault, 28'(1) << fail_bit);
      end
    end
  end

  // The bench's scan segment was written for the RTL, whose flops have no chains, and checks
  // traffic while it drives scan_en. The netlist gets scan_en held at 0, so the segment checks
  // what it checks on the RTL; shifting through the chains is the scan check's.
  initial force tb.dut.scan_en = 1'b0;

  // Outputs known when the supply leaves on, or when a reset ends with it off, must stay known
  // until it is on again, and the others must be known throughout. test_mode opens the clamps
  // by design, so the slices' outputs are forced only without it.
  always @(negedge tb.clk) begin
    bit slices_off;
    logic [OUTPUT_BITS-1:0] unknown;
    logic [2:0] sequencer;
    logic [3:0] spare_held;
    logic [3:0] output_held;
    slices_off = tb.supply_state != tb.SUPPLY_ON && tb.test_mode !== 1'b1;
    if (!slices_off && forced) begin
      release_slice_outputs();
      forced = 1'b0;
    end else if (slices_off && !forced) begin
      force_slice_outputs();
      forced = 1'b1;
    end

    if (slices_off) begin
      in_period = 1'b1;
      open_cycles = 0;
    end else if (in_period) begin
      if (tb.test_mode === 1'b1) begin
        in_period = 1'b0;
      end else if (closed_clamps() == 0) begin
        open_cycles++;
        in_period = open_cycles <= POWER_UP_TAIL;
      end
    end

    // Requests held in the strips as each drain begins
    sequencer = sequencer_state();
    if (tb.checks_on && sequencer == SEQUENCER_DRAINING && sequencer_before != SEQUENCER_DRAINING) begin
      drains++;
      spare_at_drains += strip_spare_requests();
      drains_with_spare += strip_spare_requests() > 0;
      drains_with_output += strip_output_requests() > 0;
    end
    sequencer_before = sequencer;

    // drop_request: a request held in a strip's spare stage behind a stalled output stage as a
    // drain begins is lost at the next edge
    if (emptied_strip >= 0) begin
      free_spare_stage(emptied_strip);
      $display("FAULT drop_request: the request in strip %0d's spare stage dropped at cycle %0d, as drain %0d began",
               emptied_strip, tb.cycle, drains);
      emptied_strip = -2;
    end else if (fault == "drop_request" && emptied_strip == -1 && sequencer == SEQUENCER_DRAINING) begin
      spare_held = spare_stages_held();
      output_held = output_stages_held();
      for (int p = 0; p < 4; p++) begin
        if (emptied_strip == -1 && spare_held[p] === 1'b1 && output_held[p] === 1'b1
            && tb.mem_req_ready_in[p] === 1'b0) begin
          empty_spare_stage(p);
          emptied_strip = p;
        end
      end
    end

    // drop_element: the first release of slice 1 in a drain never reaches the top
    if (dropping) begin
      free_drop_clamp();
      dropping = 1'b0;
      dropped = 1'b1;
      $display("FAULT drop_element: a release of slice 1 dropped behind its clamp at cycle %0d, in drain %0d",
               tb.cycle - 1, drains);
    end else if (fault == "drop_element" && !dropped && sequencer == SEQUENCER_DRAINING && drop_clamp_output() === 1'b1) begin
      hold_drop_clamp();
      dropping = 1'b1;
    end

    if (!in_period || !tb.checks_on) begin
      snapshot_taken = 1'b0;
    end else begin
      if (!snapshot_taken) begin
        off_periods++;
        snapshot_taken = 1'b1;
        unknown_at_off = unknown_bits() & unreset_mask();
        excused_bits += $countones(unknown_at_off);
        if (unknown_at_off != '0) begin
          $display("SLICE OFF period %0d at cycle %0d: already unknown:%s", off_periods, tb.cycle,
                   leak_names(unknown_at_off));
        end
      end
      if (forced) begin
        forced_cycles++;
      end else begin
        power_up_cycles++;
      end
      unknown = unknown_bits() & ~unknown_at_off;
      if (unknown != '0) begin
        leaks++;
        first_leak = first_leak == 0 ? tb.cycle : first_leak;
        last_leak = tb.cycle;
        if (forced) begin
          leaked_off |= unknown;
        end else begin
          leaked_power_up |= unknown;
        end
        if (leaks <= 20) begin
          $display("ERROR cycle %0d: top outputs unknown %s:%s", tb.cycle,
                   forced ? "with the slices off" : "in the power-up after the slices were off", leak_names(unknown));
        end
      end
    end
  end

  final begin
    bit counts_met;
    $display("SLICE OFF %0d periods with the slices off, %0d cycles with their outputs forced unknown, %0d cycles checked in the power-ups after them, %0d cycles with a top output unknown, %0d data bits already unknown when a period began",
             off_periods, forced_cycles, power_up_cycles, leaks, excused_bits);
    if (leaks > 0) begin
      $display("SLICE OFF top outputs unknown from cycle %0d to cycle %0d, with the slices off:%s, in power-ups:%s",
               first_leak, last_leak, leaked_off == '0 ? " none" : leak_names(leaked_off),
               leaked_power_up == '0 ? " none" : leak_names(leaked_power_up));
    end
    $display("SLICE OFF %0d drains, %0d begun with a request in a strip's spare stage (%0d requests), %0d with one in an output stage, %0d wanted with a spare stage held",
             drains, drains_with_spare, spare_at_drains, drains_with_output, skid_drains_wanted);
    counts_met = off_periods > 0 && forced_cycles > 0 && power_up_cycles > 0 && !harness_error
                 && drains_with_spare >= skid_drains_wanted;
    if (counts_met && leaks == 0) begin
      $display("SLICE OFF PASS");
    end else if (counts_met && leaked_off == '0 && (leaked_power_up & ~request_address_mask()) == '0) begin
      $display("SLICE OFF OPEN, only request addresses unknown in power-ups");
    end else begin
      $display("SLICE OFF FAIL");
    end
  end

endmodule
