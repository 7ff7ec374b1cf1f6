// TAP: IDCODE after reset, IR capture, BYPASS delay, BIST_CTRL and TEST_SEL write and read back, BIST_STATUS capture, resets
module tb_tap;

  import sfu_pkg::*;

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic bist_select;
  logic [1:0] bist_backgrounds;
  logic core_rst_n = 1'b1;
  logic bist_done = 1'b0;
  logic [BIST_STATUS_W-1:0] bist_status = '0;

  sfu_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .bist_select      (bist_select),
    .bist_backgrounds (bist_backgrounds),
    .core_rst_n       (core_rst_n),
    .bist_done        (bist_done),
    .bist_status      (bist_status)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // One tck cycle: inputs change while tck is low, tdo is sampled at the rising edge.
  bit enable_seen;

  task automatic step(logic tms_value, logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    enable_seen = tdo_en;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  task automatic move(logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle, shift WIDTH bits LSB first, and return to Run-Test/Idle
  task automatic scan(bit instruction, int width, logic [255:0] data_in, output logic [255:0] data_out);
    logic bit_out;
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    data_out = '0;
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, data_in[i], bit_out);
      expect_true(enable_seen, "tdo_en low during a shift");
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
    expect_true(!tdo_en, "tdo_en high outside a shift");
  endtask

  task automatic load_ir(logic [IR_W-1:0] code, output logic [IR_W-1:0] captured);
    logic [255:0] data_out;
    scan(1'b1, IR_W, 256'(code), data_out);
    captured = data_out[IR_W-1:0];
  endtask

  logic [255:0] out;
  logic [IR_W-1:0] captured;

  initial begin
    #5;
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    #15;
    expect_true(!bist_select && bist_backgrounds == 2'b11, "register reset values");
    expect_true(!tdo_en, "tdo_en high after trst_n");

    // IDCODE is selected in Test-Logic-Reset
    move(1'b0);
    scan(1'b0, 32, '0, out);
    expect_true(out[31:0] == IDCODE, $sformatf("IDCODE read %h", out[31:0]));

    // instruction capture and BYPASS
    load_ir(IR_BYPASS, captured);
    expect_true(captured == 4'b0001, $sformatf("IR capture %b", captured));
    scan(1'b0, 9, 256'(9'b1_0110_1101), out);
    expect_true(out[8:0] == 9'b0_1101_1010, $sformatf("BYPASS shifted %b", out[8:0]));

    // an unlisted code is BYPASS
    load_ir(4'b0110, captured);
    scan(1'b0, 3, 256'(3'b111), out);
    expect_true(out[2:0] == 3'b110, $sformatf("unlisted code shifted %b", out[2:0]));

    // BIST_CTRL write and read back
    load_ir(IR_BIST_CTRL, captured);
    scan(1'b0, 1, 256'(1'b1), out);
    expect_true(bist_select, "select not set by Update-DR");
    expect_true(out[0] == 1'b0, "select captured before the write");
    scan(1'b0, 1, 256'(1'b1), out);
    expect_true(out[0] == 1'b1, "select not read back");

    // TEST_SEL reset value, write and read back
    load_ir(IR_TEST_SEL, captured);
    scan(1'b0, 2, 256'(2'b01), out);
    expect_true(out[1:0] == 2'b11, $sformatf("backgrounds reset read %b", out[1:0]));
    expect_true(bist_backgrounds == 2'b01, "backgrounds not written");
    scan(1'b0, 2, 256'(2'b10), out);
    expect_true(out[1:0] == 2'b01, $sformatf("backgrounds read back %b", out[1:0]));

    // BIST_STATUS captures the synchronized done and the status bits
    for (int i = 0; i < BIST_STATUS_W - 1; i++) begin
      bist_status[i] = i % 3 == 1 || i == BIST_STATUS_W - 2;
    end
    load_ir(IR_BIST_STATUS, captured);
    scan(1'b0, BIST_STATUS_W, '0, out);
    expect_true(out[BIST_STATUS_W-1:0] == {1'b0, bist_status[BIST_STATUS_W-2:0]}, "status read before done");
    bist_done = 1'b1;
    scan(1'b0, BIST_STATUS_W, '0, out);
    expect_true(out[BIST_STATUS_W-1:0] == {1'b1, bist_status[BIST_STATUS_W-2:0]}, "status read after done");

    // the core reset clears the synchronized done at once
    core_rst_n = 1'b0;
    #1;
    scan(1'b0, BIST_STATUS_W, '0, out);
    expect_true(out[BIST_STATUS_W-1] == 1'b0, "done read during the core reset");
    core_rst_n = 1'b1;

    // Test-Logic-Reset through TMS clears the select and the backgrounds and selects IDCODE
    expect_true(bist_select, "select lost before the reset");
    repeat (5) move(1'b1);
    expect_true(!bist_select && bist_backgrounds == 2'b11, "TMS reset left the registers");
    move(1'b0);
    scan(1'b0, 32, '0, out);
    expect_true(out[31:0] == IDCODE, "IDCODE not selected after the TMS reset");

    // trst_n clears a running select at once
    load_ir(IR_BIST_CTRL, captured);
    scan(1'b0, 1, 256'(1'b1), out);
    expect_true(bist_select, "select not set again");
    #3;
    trst_n = 1'b0;
    #1;
    expect_true(!bist_select, "trst_n did not clear the select");
    #5;
    trst_n = 1'b1;

    if (errors == 0) begin
      $display("tb_tap: %0d passed, 0 failed", checks);
    end else begin
      $display("tb_tap: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
