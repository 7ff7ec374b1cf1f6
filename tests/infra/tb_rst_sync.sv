// Reset synchronizer: assertion and release on the second clk edge, pin bypass in test mode
module tb_rst_sync;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_sync_n;

  always #1 clk = !clk;

  sfu_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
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

  initial begin
    // let the flops settle from their start state
    repeat (3) @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "not out of reset at the start");

    // assertion: the pin is sampled, so the output falls on the second edge
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    expect_true(rst_sync_n === 1'b1, "asserted without a clock edge");
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "asserted after one edge");
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b0, "not asserted after two edges");
    repeat (2) @(posedge clk);

    // release: low after the first edge, high after the second
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b0, "released after one edge");
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "not released after two edges");

    // a pulse of one cycle, sampled by one edge, gives one cycle of reset
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b0, "one-cycle pulse lost");
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "one-cycle pulse held too long");

    // test mode follows the pin both ways without a clock edge
    test_mode = 1'b1;
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.1;
    expect_true(rst_sync_n === 1'b0, "bypass did not assert");
    #0.1;
    rst_n = 1'b1;
    #0.1;
    expect_true(rst_sync_n === 1'b1, "bypass did not release");
    test_mode = 1'b0;
    #0.1;
    expect_true(rst_sync_n === 1'b1, "a pulse between edges reached the flops");

    if (errors == 0) begin
      $display("tb_rst_sync: %0d passed, 0 failed", checks);
    end else begin
      $display("tb_rst_sync: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
