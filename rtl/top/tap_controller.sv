// Test access port for the memory test, IEEE 1149.1 state machine on tck with a 4-bit IR.
// BIST_CTRL holds the RUN bit, which the clk side synchronizes. The tck edge that enters
// Test-Logic-Reset clears RUN and selects IDCODE, so no later edge need come.
// BIST_STATUS captures DONE through a two-flop synchronizer and the FAIL bits directly. The
// synchronized DONE goes back to the clk side as its acknowledge, and the FAIL bits change only
// while DONE and that acknowledge are both 0, so they hold still whenever a capture passes them
// on. tdo changes on the falling edge of tck.
module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_run,
  input  logic        bist_done,
  output logic        bist_done_seen,
  input  logic [27:0] bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;

  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_7001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        done_stage;
  logic        done;

  // DONE synchronizer
  // trst_n sets both flops, so that the clk side can settle DONE at 0 after power-on. No capture
  // of BIST_STATUS can come within two tck edges of the release, since the IR then holds IDCODE.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_stage <= 1'b1;
      done <= 1'b1;
    end else begin
      done_stage <= bist_done;
      done <= done_stage;
    end
  end

  assign bist_done_seen = done;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state_next == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // Data registers share one shift register; tdi enters at the selected register's top bit
  always_comb begin
    case (instruction)
      IDCODE: dr_capture = IDCODE_VALUE;
      BIST_CTRL: dr_capture = {31'd0, bist_run};
      BIST_STATUS: dr_capture = {3'd0, bist_fail & {28{done}}, done};
      default: dr_capture = 32'd0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (instruction)
      IDCODE: dr_shifted[31] = tdi;
      BIST_STATUS: dr_shifted[28] = tdi;
      default: dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
      bist_run <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        dr_shift <= dr_capture;
      end else if (state == SHIFT_DR) begin
        dr_shift <= dr_shifted;
      end
      if (state_next == TEST_LOGIC_RESET) begin
        bist_run <= 1'b0;
      end else if ((state == UPDATE_DR) && (instruction == BIST_CTRL)) begin
        bist_run <= dr_shift[0];
      end
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
