// Clear sequencer: high during reset, then exactly 256 cycles counting rows 0 to 255
module tb_clear;

  import sfu_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic clear_active;
  logic [ROW_W-1:0] clear_row;

  always #1 clk = !clk;

  sfu_clear u_clear (
    .clk          (clk),
    .rst          (rst),
    .clear_active (clear_active),
    .clear_row    (clear_row)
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

  // count the clear after rst falls, checking the row in every cycle
  task automatic after_reset(int reset_cycles, int interrupt_at);
    int cycles;
    @(negedge clk);
    rst = 1'b1;
    repeat (reset_cycles) begin
      @(negedge clk);
      expect_true(clear_active === 1'b1 && clear_row === '0, "clear not held at row 0 during reset");
    end
    rst = 1'b0;
    cycles = 0;
    while (clear_active === 1'b1 && cycles < 1000) begin
      expect_true(int'(clear_row) == cycles, $sformatf("row %0d in clear cycle %0d", clear_row, cycles));
      @(negedge clk);
      cycles++;
      if (cycles == interrupt_at) begin
        after_reset(1, 0);
        return;
      end
    end
    expect_true(cycles == CLEAR_CYCLES, $sformatf("clear lasted %0d cycles", cycles));
    repeat (5) begin
      @(negedge clk);
      expect_true(clear_active === 1'b0, "clear rose again without reset");
    end
    $display("clear after %0d reset cycles: %0d cycles", reset_cycles, cycles);
  endtask

  initial begin
    after_reset(1, 0);
    after_reset(7, 0);
    after_reset(3, 100);

    if (errors == 0) begin
      $display("tb_clear: %0d passed, 0 failed", checks);
    end else begin
      $display("tb_clear: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
