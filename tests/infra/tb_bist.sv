// BIST controller with a bank, a window and a bitmap collar: a full march for each fault class, checking fail flags, first failing addresses and the handshake
module tb_bist;

  import sfu_pkg::*;
  import sfu_fault_pkg::*;

  logic clk = 1'b0;

  always #1 clk = !clk;

  logic rst_n = 1'b0;
  logic select_async = 1'b0;
  logic [1:0] backgrounds_async = 2'b11;
  logic engine_quiet = 1'b1;

  logic hold;
  logic active;
  logic exit_pulse;
  logic bist_clk;
  logic start;
  logic cmd_en;
  logic cmd_we;
  logic [ROW_W-1:0] cmd_addr;
  logic cmd_bit;
  logic cmd_bg;
  logic cmd_cmp;
  logic [MACROS-1:0] fail;
  logic [MACROS-1:0][ROW_W-1:0] fail_addr;
  logic done;
  logic [BIST_STATUS_W-1:0] status;

  sfu_bist_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .select_async      (select_async),
    .backgrounds_async (backgrounds_async),
    .engine_quiet      (engine_quiet),
    .hold              (hold),
    .active            (active),
    .exit_pulse        (exit_pulse),
    .bist_clk          (bist_clk),
    .start             (start),
    .cmd_en            (cmd_en),
    .cmd_we            (cmd_we),
    .cmd_addr          (cmd_addr),
    .cmd_bit           (cmd_bit),
    .cmd_bg            (cmd_bg),
    .cmd_cmp           (cmd_cmp),
    .fail              (fail),
    .fail_addr         (fail_addr),
    .done              (done),
    .status            (status)
  );

  // macros 0, 16 and 24 stand for their groups, the others pass
  localparam int BANK = 0;
  localparam int WINDOW = 16;
  localparam int BITMAP = 24;

  for (genvar m = 0; m < MACROS; m++) begin : g_idle
    if (m != BANK && m != WINDOW && m != BITMAP) begin : g_tie
      assign fail[m] = 1'b0;
      assign fail_addr[m] = '0;
    end
  end

  logic [RD_BUSES-1:0][REC_W-1:0] bank_bus;

  sfu_bank_wrap u_bank (
    .clk            (clk),
    .acc_valid      (1'b0),
    .acc_write      (1'b0),
    .acc_row        ('0),
    .acc_wdata      ('0),
    .acc_dest       ('0),
    .rd_bus         (bank_bus),
    .clear_active   (1'b0),
    .clear_row      ('0),
    .bist_clk       (bist_clk),
    .bist_active    (active),
    .bist_start     (start),
    .bist_en        (cmd_en),
    .bist_we        (cmd_we),
    .bist_addr      (cmd_addr),
    .bist_bit       (cmd_bit),
    .bist_bg        (cmd_bg),
    .bist_cmp       (cmd_cmp),
    .bist_fail      (fail[BANK]),
    .bist_fail_addr (fail_addr[BANK])
  );

  logic [255:0] window_data;

  sfu_win_wrap u_win (
    .clk            (clk),
    .acc_valid      (1'b0),
    .acc_write      (1'b0),
    .acc_addr       ('0),
    .acc_wdata      ('0),
    .rd_data        (window_data),
    .bist_clk       (bist_clk),
    .bist_active    (active),
    .bist_start     (start),
    .bist_en        (cmd_en),
    .bist_we        (cmd_we),
    .bist_addr      (cmd_addr),
    .bist_bit       (cmd_bit),
    .bist_bg        (cmd_bg),
    .bist_cmp       (cmd_cmp),
    .bist_fail      (fail[WINDOW]),
    .bist_fail_addr (fail_addr[WINDOW])
  );

  logic [63:0] bitmap_data;

  sfu_bitmap_wrap u_bitmap (
    .clk            (clk),
    .rd_en          (1'b0),
    .rd_addr        ('0),
    .rd_data        (bitmap_data),
    .wr_en          (1'b0),
    .wr_addr        ('0),
    .wr_data        ('0),
    .bist_clk       (bist_clk),
    .bist_active    (active),
    .bist_start     (start),
    .bist_en        (cmd_en),
    .bist_we        (cmd_we),
    .bist_addr      (cmd_addr),
    .bist_bit       (cmd_bit),
    .bist_bg        (cmd_bg),
    .bist_cmp       (cmd_cmp),
    .bist_fail      (fail[BITMAP]),
    .bist_fail_addr (fail_addr[BITMAP])
  );

  int errors = 0;
  int cases = 0;

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // handshake monitors
  int cycle = 0;
  int quiet_run = 0;
  int start_width = 0;
  int exit_width = 0;
  bit active_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hold && engine_quiet) begin
      quiet_run <= quiet_run + 1;
    end else begin
      quiet_run <= 0;
    end
    active_seen <= active;
    if (active && !active_seen && rst_n) begin
      expect_true(quiet_run >= 2, "active rose without two quiet cycles under hold");
      expect_true(start, "start did not pulse with active");
    end
    if (start && rst_n) begin
      start_width <= start_width + 1;
    end
    if (exit_pulse && rst_n) begin
      exit_width <= exit_width + 1;
      expect_true(hold && !active, "hold must cover the exit pulse and active must be down");
    end
    if (cmd_en && rst_n) begin
      expect_true(active, "command outside BIST");
    end
  end

  // reference March C-: every broadcast command is checked against this list
  typedef struct packed {
    logic write;
    logic [ROW_W-1:0] address;
    logic data;
    logic background;
  } operation_t;

  operation_t expected_ops[$];
  int commands = 0;

  task automatic plan_march(logic [1:0] backgrounds);
    logic [1:0] mask;
    mask = backgrounds == 2'b00 ? 2'b01 : backgrounds;
    expected_ops.delete();
    for (int background = 0; background < 2; background++) begin
      if (mask[background]) begin
        for (int a = 0; a < 256; a++) begin
          expected_ops.push_back('{1'b1, ROW_W'(a), 1'b0, 1'(background)});
        end
        for (int a = 0; a < 256; a++) begin
          expected_ops.push_back('{1'b0, ROW_W'(a), 1'b0, 1'(background)});
          expected_ops.push_back('{1'b1, ROW_W'(a), 1'b1, 1'(background)});
        end
        for (int a = 0; a < 256; a++) begin
          expected_ops.push_back('{1'b0, ROW_W'(a), 1'b1, 1'(background)});
          expected_ops.push_back('{1'b1, ROW_W'(a), 1'b0, 1'(background)});
        end
        for (int a = 255; a >= 0; a--) begin
          expected_ops.push_back('{1'b0, ROW_W'(a), 1'b0, 1'(background)});
          expected_ops.push_back('{1'b1, ROW_W'(a), 1'b1, 1'(background)});
        end
        for (int a = 255; a >= 0; a--) begin
          expected_ops.push_back('{1'b0, ROW_W'(a), 1'b1, 1'(background)});
          expected_ops.push_back('{1'b1, ROW_W'(a), 1'b0, 1'(background)});
        end
        for (int a = 0; a < 256; a++) begin
          expected_ops.push_back('{1'b0, ROW_W'(a), 1'b0, 1'(background)});
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (cmd_en && rst_n) begin
      commands <= commands + 1;
      if (expected_ops.size() == 0) begin
        expect_true(1'b0, "command after the end of the march");
      end else begin
        expect_true(expected_ops[0] == {cmd_we, cmd_addr, cmd_bit, cmd_bg} && cmd_cmp == !cmd_we,
                    $sformatf("command %0d: we %b addr %0d bit %b bg %b cmp %b", commands, cmd_we, cmd_addr, cmd_bit, cmd_bg, cmd_cmp));
        void'(expected_ops.pop_front());
      end
    end
  end

  // one BIST run from select to done, then the exit
  task automatic run_bist(logic [1:0] backgrounds, output int cycles);
    int began;
    @(negedge clk);
    plan_march(backgrounds);
    backgrounds_async = backgrounds;
    select_async = 1'b1;
    began = cycle;
    wait (hold);
    @(negedge clk);
    engine_quiet = 1'b0;
    repeat (4) @(negedge clk);
    engine_quiet = 1'b1;
    @(negedge clk);
    engine_quiet = 1'b0;
    repeat (2) @(negedge clk);
    expect_true(!active, "active rose after one quiet cycle");
    engine_quiet = 1'b1;
    start_width = 0;
    fork
      wait (done);
      repeat (20000) @(posedge clk);
    join_any
    disable fork;
    cycles = cycle - began;
    expect_true(done, "BIST did not finish within 20000 cycles");
    expect_true(expected_ops.size() == 0, $sformatf("%0d march operations missing at done", expected_ops.size()));
    expect_true(start_width == 1, "start was not one cycle long");
    expect_true(active && hold, "active or hold fell before the exit");
  endtask

  task automatic exit_bist();
    logic [MACROS-1:0] fail_before;
    logic [MACROS-1:0][ROW_W-1:0] addr_before;
    fail_before = fail;
    addr_before = fail_addr;
    exit_width = 0;
    @(negedge clk);
    select_async = 1'b0;
    repeat (12) @(negedge clk);
    expect_true(exit_width == 1, "exit pulse was not one cycle long");
    expect_true(!active && !hold && !done, "active, hold or done stayed up after the exit");
    expect_true(fail == fail_before && fail_addr == addr_before, "results changed at the exit");
  endtask

  // one fault, one run, one expected result
  task automatic fault_case(string name, string target_part, fault_kind_t fault_kind, int fault_address, int fault_bit,
                            logic [1:0] backgrounds, int macro, bit expect_fail, int expect_address);
    int cycles;
    inject(target_part, fault_kind, fault_address, fault_bit);
    run_bist(backgrounds, cycles);
    for (int m = 0; m < MACROS; m++) begin
      if (m == macro && expect_fail) begin
        expect_true(fail[m] && int'(fail_addr[m]) == expect_address,
                    $sformatf("%s: macro %0d fail %b at %0d, expected a fail at %0d", name, m, fail[m], fail_addr[m], expect_address));
      end else begin
        expect_true(!fail[m], $sformatf("%s: macro %0d fails at %0d, expected a pass", name, m, fail_addr[m]));
      end
      expect_true(status[m*(ROW_W+1) +: ROW_W+1] == {fail[m], fail_addr[m]}, $sformatf("%s: status of macro %0d", name, m));
    end
    expect_true(status[BIST_STATUS_W-1] && status[BIST_STATUS_W-2], $sformatf("%s: status done and active", name));
    $display("%s: %0d cycles, bank %b/%0d window %b/%0d bitmap %b/%0d", name, cycles,
             fail[BANK], fail_addr[BANK], fail[WINDOW], fail_addr[WINDOW], fail[BITMAP], fail_addr[BITMAP]);
    exit_bist();
    remove();
    cases++;
  endtask

  int cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_true(!hold && !active && !start, "controller not idle after reset");

    // fault-free run with both backgrounds, and its length
    run_bist(2'b11, cycles);
    expect_true(fail == '0, "fails without a fault");
    expect_true(cycles < 5400, $sformatf("run took %0d cycles", cycles));
    $display("fault-free: %0d cycles", cycles);
    exit_bist();

    // each fault class
    fault_case("stuck-at-0", "u_bank.u_ram", FAULT_STUCK_0, 100, 5, 2'b11, BANK, 1'b1, 100);
    fault_case("stuck-at-1", "u_bank.u_ram", FAULT_STUCK_1, 0, 127, 2'b11, BANK, 1'b1, 0);
    fault_case("transition up", "u_bank.u_ram", FAULT_TRANSITION_UP, 200, 64, 2'b11, BANK, 1'b1, 200);
    fault_case("transition down", "u_bank.u_ram", FAULT_TRANSITION_DOWN, 255, 1, 2'b11, BANK, 1'b1, 255);
    set_coupling(1, 1'b1, 1'b0);
    fault_case("coupling invert, rise, above", "u_bank.u_ram", FAULT_COUPLING_INVERT, 17, 9, 2'b11, BANK, 1'b1, 18);
    set_coupling(-1, 1'b0, 1'b1);
    fault_case("coupling force 1, fall, below", "u_bank.u_ram", FAULT_COUPLING_FORCE, 33, 0, 2'b11, BANK, 1'b1, 32);
    set_coupling(1, 1'b0, 1'b0);
    fault_case("coupling invert, fall, above", "u_bitmap.u_ram", FAULT_COUPLING_INVERT, 40, 33, 2'b11, BITMAP, 1'b1, 41);
    set_coupling(-1, 1'b1, 1'b0);
    fault_case("coupling force 0, rise, below", "u_win.u_ram", FAULT_COUPLING_FORCE, 50, 100, 2'b11, WINDOW, 1'b1, 49);
    set_coupling(1, 1'b1, 1'b0);
    fault_case("word AND bridge", "u_win.u_ram", FAULT_WORD_AND, 10, 200, 2'b11, WINDOW, 1'b1, 11);
    fault_case("word OR bridge", "u_win.u_ram", FAULT_WORD_OR, 62, 3, 2'b11, WINDOW, 1'b1, 63);
    fault_case("bit AND bridge", "u_bitmap.u_ram", FAULT_BIT_AND, 7, 20, 2'b11, BITMAP, 1'b1, 7);
    fault_case("bit OR bridge", "u_bitmap.u_ram", FAULT_BIT_OR, 0, 62, 2'b11, BITMAP, 1'b1, 0);
    fault_case("bit OR bridge in a bank", "u_bank.u_ram", FAULT_BIT_OR, 129, 126, 2'b11, BANK, 1'b1, 129);

    // the solid background alone cannot see a bridge between bits, and no mask means solid
    fault_case("bit AND bridge, solid only", "u_bitmap.u_ram", FAULT_BIT_AND, 7, 20, 2'b01, BITMAP, 1'b0, 0);
    fault_case("bit AND bridge, no mask", "u_bitmap.u_ram", FAULT_BIT_AND, 7, 20, 2'b00, BITMAP, 1'b0, 0);
    fault_case("bit AND bridge, alternating only", "u_bitmap.u_ram", FAULT_BIT_AND, 7, 20, 2'b10, BITMAP, 1'b1, 7);

    // a fault that only the very last read can see must be in the results at done
    remove();
    plan_march(2'b11);
    @(negedge clk);
    backgrounds_async = 2'b11;
    select_async = 1'b1;
    wait (cmd_en && cmd_bg && cmd_addr == 8'd255 && !cmd_we && u_ctrl.element == 3'd5);
    inject("u_bank.u_ram", FAULT_STUCK_1, 255, 76);
    wait (done);
    expect_true(fail[BANK] && fail_addr[BANK] == 8'd255, $sformatf("late fault: fail %b at %0d", fail[BANK], fail_addr[BANK]));
    exit_bist();
    remove();
    cases++;

    // a core reset mid-run clears the results, and the select restarts BIST after it
    inject("u_bank.u_ram", FAULT_STUCK_1, 3, 3);
    plan_march(2'b11);
    @(negedge clk);
    backgrounds_async = 2'b11;
    select_async = 1'b1;
    wait (active);
    repeat (1000) @(negedge clk);
    expect_true(fail[BANK] && !done, "no fail before the reset");
    remove();
    rst_n = 1'b0;
    engine_quiet = 1'b0;
    repeat (3) @(negedge clk);
    expect_true(!active && !hold && !exit_pulse, "reset did not abort the run");
    expect_true(fail == '0, "reset did not clear the results");
    plan_march(2'b11);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    expect_true(hold && !active, "no hold after the reset with the select up");
    engine_quiet = 1'b1;
    wait (done);
    expect_true(fail == '0, "fails after the restart");
    exit_bist();
    cases++;

    // a select that falls while waiting for quiet also exits
    engine_quiet = 1'b0;
    @(negedge clk);
    select_async = 1'b1;
    wait (hold);
    exit_bist();
    engine_quiet = 1'b1;
    cases++;

    repeat (20) @(negedge clk);
    expect_true(!hold && !active, "BIST restarted without a select");

    if (errors == 0) begin
      $display("tb_bist: %0d passed, 0 failed", cases);
    end else begin
      $display("tb_bist: 0 passed, %0d failed", errors);
    end
    $finish;
  end

endmodule
