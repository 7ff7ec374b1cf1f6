// Reset synchronizer: asynchronous assertion, release on the second clk edge, pin bypass in test mode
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
    // assertion between edges takes effect at once
    #0.3;
    rst_n = 1'b0;
    #0.1;
    expect_true(rst_sync_n === 1'b0, "reset not asserted without a clock edge");
    #4;

    // release: low after the first edge, high after the second
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b0, "released after one edge");
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "not released after two edges");

    // a pulse shorter than a clock cycle still resets
    #0.2;
    rst_n = 1'b0;
    #0.3;
    rst_n = 1'b1;
    expect_true(rst_sync_n === 1'b0, "short pulse lost");
    @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b0, "short pulse released too early");
    repeat (2) @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "short pulse not released");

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
    expect_true(rst_sync_n === 1'b0, "flops not reset through the bypass pulse");
    repeat (2) @(posedge clk);
    #0.1;
    expect_true(rst_sync_n === 1'b1, "not released after test mode");

    if (errors == 0) begin
      $display("tb_rst_sync: %0d passed, 0 failed", checks);
    end else begin
      $display("tb_rst_sync: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
