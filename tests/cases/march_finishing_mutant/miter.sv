// The slice's engine and its mutant side by side, every output compared in every cycle
module march_finishing_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [4:0] test_mismatch
);

  logic [0:0] design_select;
  logic [0:0] mutant_select;
  logic [4:0] design_read;
  logic [4:0] mutant_read;
  logic [4:0] design_write;
  logic [4:0] mutant_write;
  logic [6:0] design_address;
  logic [6:0] mutant_address;
  logic       design_write_bit;
  logic       mutant_write_bit;
  logic       design_expect_bit;
  logic       mutant_expect_bit;
  logic       design_done;
  logic       mutant_done;
  logic [4:0] design_fail;
  logic [4:0] mutant_fail;

  march_engine #(.RAMS(5), .HALF_DEPTH(5'b11000)) u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .test_sel        (design_select),
    .test_rd_en      (design_read),
    .test_wr_en      (design_write),
    .test_addr       (design_address),
    .test_wr_bit     (design_write_bit),
    .test_expect_bit (design_expect_bit),
    .test_mismatch   (test_mismatch),
    .done            (design_done),
    .fail            (design_fail)
  );

  march_engine_mutant #(.RAMS(5), .HALF_DEPTH(5'b11000)) u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .test_sel        (mutant_select),
    .test_rd_en      (mutant_read),
    .test_wr_en      (mutant_write),
    .test_addr       (mutant_address),
    .test_wr_bit     (mutant_write_bit),
    .test_expect_bit (mutant_expect_bit),
    .test_mismatch   (test_mismatch),
    .done            (mutant_done),
    .fail            (mutant_fail)
  );

  always_comb begin
    outputs_equal: assert ({design_select, design_read, design_write, design_address, design_write_bit, design_expect_bit,
                            design_done, design_fail}
                           == {mutant_select, mutant_read, mutant_write, mutant_address, mutant_write_bit, mutant_expect_bit,
                               mutant_done, mutant_fail});
  end

endmodule
