// Clock root: clk from power-up in functional mode, test_clk in shift with no earlier test_clk edge, exactly two clk pulses per capture
module tb_occ;

  logic clk = 1'b0;

  always #1 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  int clk_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  // functional from power-up, its test_clk never toggles
  logic func_core_clk;
  int func_edges = 0;

  sfu_occ u_func (
    .clk       (clk),
    .test_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .core_clk  (func_core_clk)
  );

  always @(posedge func_core_clk) begin
    func_edges <= func_edges + 1;
  end

  // test mode from power-up, shifting first
  logic test_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_core_clk;
  int test_edges = 0;
  int glitches = 0;
  bit capture_window = 1'b0;

  sfu_occ u_test (
    .clk       (clk),
    .test_clk  (test_clk),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .core_clk  (test_core_clk)
  );

  always @(posedge test_core_clk) begin
    test_edges <= test_edges + 1;
  end

  // in capture every core_clk pulse must be a whole clk pulse
  always @(test_core_clk) begin
    if (capture_window && test_core_clk && !clk) begin
      glitches++;
    end
  end

  always @(negedge clk) begin
    if (capture_window && test_core_clk) begin
      #0.1;
      if (test_core_clk) begin
        glitches++;
      end
    end
  end

  task automatic shift_pulses(int count);
    for (int i = 0; i < count; i++) begin
      #7;
      test_clk = 1'b1;
      #5;
      test_clk = 1'b0;
    end
    #3;
  endtask

  // scan_en falls with test_clk low, and the root must give exactly two pulses
  task automatic capture(string name);
    int edges_before;
    int shift_before;
    int pulses;
    #2.3;
    edges_before = test_edges;
    capture_window = 1'b1;
    scan_en = 1'b0;
    #40;
    pulses = test_edges - edges_before;
    expect_true(pulses == 2, $sformatf("%s: %0d capture pulses", name, pulses));
    capture_window = 1'b0;
    scan_en = 1'b1;
    #10;
    shift_before = test_edges;
    shift_pulses(5);
    expect_true(test_edges - shift_before == 5, $sformatf("%s: %0d shift pulses after the capture", name, test_edges - shift_before));
    $display("%s: %0d capture pulses", name, pulses);
  endtask

  int clk_before;
  int func_before;
  int test_before;

  initial begin
    // the functional root passes every clk edge once its gate has seen clk low
    #2.5;
    clk_before = clk_edges;
    func_before = func_edges;
    test_before = test_edges;
    #40;
    expect_true(func_edges - func_before == clk_edges - clk_before,
                $sformatf("functional: %0d core_clk edges for %0d clk edges", func_edges - func_before, clk_edges - clk_before));
    expect_true(!$isunknown(func_core_clk), "functional core_clk unknown");
    expect_true(!$isunknown(test_core_clk), "shift core_clk unknown");
    $display("functional from power-up: %0d core_clk edges for %0d clk edges", func_edges - func_before, clk_edges - clk_before);

    // shift from power-up: clk is held off and test_clk passes
    expect_true(test_edges == test_before, $sformatf("shift: %0d core_clk edges without test_clk", test_edges - test_before));
    shift_pulses(10);
    expect_true(test_edges - test_before == 10, $sformatf("shift: %0d core_clk edges for 10 test_clk pulses", test_edges - test_before));
    $display("shift from power-up: %0d core_clk edges for 10 test_clk pulses", test_edges - test_before);

    // capture twice, so the second shows the re-arm
    capture("first capture");
    capture("second capture");
    expect_true(glitches == 0, $sformatf("%0d partial pulses in capture", glitches));

    // a long shift in between changes nothing
    shift_pulses(40);
    capture("capture after a long shift");

    if (errors == 0) begin
      $display("tb_occ: %0d passed, 0 failed", checks);
    end else begin
      $display("tb_occ: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
