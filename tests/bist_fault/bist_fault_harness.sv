// The testbench with one SRAM that miscompares on every read of the memory test: the output
// buffer's bank 0 half 0 reads all zeros while its test select is 1, and normally otherwise
`timescale 1ns/1ps

module bist_fault_harness;

  gather_unit_tb tb ();

  wire test_select = tb.dut.u_output_buffer.g_bank[0].g_half[0].u_ram.test_sel;

  initial $display("FAULT output buffer bank 0 half 0 reads zeros in the memory test, FAIL 0000001 expected");

  always @(test_select) begin
    if (test_select === 1'b1) begin
      force tb.dut.u_output_buffer.g_bank[0].g_half[0].u_ram.u_ram.rdata_out = 64'h0;
    end else begin
      release tb.dut.u_output_buffer.g_bank[0].g_half[0].u_ram.u_ram.rdata_out;
    end
  end

endmodule
