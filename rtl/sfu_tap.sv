// IEEE 1149.1 test access port with the BIST instructions.
// The controller and its registers run on tck and reset asynchronously on trst_n, but the
// done synchronizer clears on the core reset. Update registers load and tdo changes on the
// falling edge of tck, as the standard requires.
// BIST_CTRL selects BIST, TEST_SEL picks its data backgrounds and BIST_STATUS reads the
// results, with done synchronized here and the rest quasi-static.
module sfu_tap
  import sfu_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // BIST control, on tck
  output logic bist_select,
  output logic [1:0] bist_backgrounds,

  // BIST results and the synchronized core reset, on clk
  input  logic core_rst_n,
  input  logic bist_done,
  input  logic [BIST_STATUS_W-1:0] bist_status
);

  // state codes as in the standard's table
  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;

  // The next state is taken from tms inside the clocked block, so the state register does not
  // depend on a combinational net settling between tck edges.
  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state(state, tms);
    end
  end

  // instruction register
  localparam logic [IR_W-1:0] IR_CAPTURE = 4'b0001;

  logic [IR_W-1:0] ir_shift;
  logic [IR_W-1:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // instruction decode, every unlisted code is BYPASS
  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_test;

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl = ir == IR_BIST_CTRL;
  assign select_status = ir == IR_BIST_STATUS;
  assign select_test = ir == IR_TEST_SEL;

  // done crosses from clk, and the status bits are stable once it is seen
  // The core reset clears both stages at once. The controller clears done at the next core
  // edge and the collars their results at the one after, so a capture never reads done over
  // cleared results.
  logic done_meta;
  logic done_sync;

  always_ff @(posedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_meta <= 1'b0;
      done_sync <= 1'b0;
    end else begin
      done_meta <= bist_done;
      done_sync <= done_meta;
    end
  end

  // data registers
  logic bypass_shift;
  logic [31:0] idcode_shift;
  logic ctrl_shift;
  logic [BIST_STATUS_W-1:0] status_shift;
  logic [1:0] test_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
      idcode_shift <= '0;
      ctrl_shift <= 1'b0;
      status_shift <= '0;
      test_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      if (select_idcode) begin
        idcode_shift <= IDCODE;
      end
      if (select_ctrl) begin
        ctrl_shift <= bist_select;
      end
      if (select_status) begin
        status_shift <= {done_sync, bist_status[BIST_STATUS_W-2:0]};
      end
      if (select_test) begin
        test_shift <= bist_backgrounds;
      end
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_ctrl) begin
        ctrl_shift <= tdi;
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[BIST_STATUS_W-1:1]};
      end
      if (select_test) begin
        test_shift <= {tdi, test_shift[1]};
      end
    end
  end

  // update registers
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= 1'b0;
      bist_backgrounds <= 2'b11;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_select <= 1'b0;
      bist_backgrounds <= 2'b11;
    end else if (state == UPDATE_DR) begin
      if (select_ctrl) begin
        bist_select <= ctrl_shift;
      end
      if (select_test) begin
        bist_backgrounds <= test_shift;
      end
    end
  end

  // serial output
  logic dr_out;

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_ctrl) begin
      dr_out = ctrl_shift;
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else if (select_test) begin
      dr_out = test_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? ir_shift[0] : dr_out;
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
