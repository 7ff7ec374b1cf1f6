// Macro wrappers in functional use: read latency and return-bus gating, clear, back-to-back order, the bitmap's same-word read and write
module tb_wraps;

  import sfu_pkg::*;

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

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bank
  logic acc_valid = 1'b0;
  logic acc_write = 1'b0;
  logic [ROW_W-1:0] acc_row = '0;
  logic [REC_W-1:0] acc_wdata = '0;
  logic [RD_BUSES-1:0] acc_dest = '0;
  logic [RD_BUSES-1:0][REC_W-1:0] rd_bus;
  logic clear_active = 1'b0;
  logic [ROW_W-1:0] clear_row = '0;

  sfu_bank_wrap u_bank (
    .clk            (clk),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_row        (acc_row),
    .acc_wdata      (acc_wdata),
    .acc_dest       (acc_dest),
    .rd_bus         (rd_bus),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .bist_clk       (1'b0),
    .bist_active    (1'b0),
    .bist_start     (1'b0),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      ('0),
    .bist_bit       (1'b0),
    .bist_bg        (1'b0),
    .bist_cmp       (1'b0),
    .bist_fail      (),
    .bist_fail_addr ()
  );

  // bank reference: the expected return buses for each cycle, zero where none is listed
  logic [REC_W-1:0] bank_model [ROWS];
  logic [RD_BUSES-1:0][REC_W-1:0] bus_expected [int];
  bit bus_checking = 1'b0;

  always @(negedge clk) begin
    if (bus_checking) begin
      if (bus_expected.exists(cycle)) begin
        expect_true(rd_bus == bus_expected[cycle], $sformatf("return buses in cycle %0d", cycle));
        bus_expected.delete(cycle);
      end else begin
        expect_true(rd_bus == '0, $sformatf("return buses not zero in cycle %0d", cycle));
      end
    end
  end

  task automatic bank_access(bit write, int row, logic [REC_W-1:0] data, logic [RD_BUSES-1:0] dest);
    logic [RD_BUSES-1:0][REC_W-1:0] buses;
    acc_valid = 1'b1;
    acc_write = write;
    acc_row = ROW_W'(row);
    acc_wdata = data;
    acc_dest = dest;
    if (write) begin
      bank_model[row] = data;
    end else begin
      for (int k = 0; k < RD_BUSES; k++) begin
        buses[k] = dest[k] ? bank_model[row] : '0;
      end
      bus_expected[cycle + 3] = buses;
    end
    @(negedge clk);
    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_dest = '0;
  endtask

  function automatic logic [REC_W-1:0] record(int seed);
    return {4{32'(seed * 32'h9E37_79B9 + 1)}};
  endfunction

  // window macro
  logic win_valid = 1'b0;
  logic win_write = 1'b0;
  logic [5:0] win_addr = '0;
  logic [255:0] win_wdata = '0;
  logic [255:0] win_rdata;

  sfu_win_wrap u_win (
    .clk            (clk),
    .acc_valid      (win_valid),
    .acc_write      (win_write),
    .acc_addr       (win_addr),
    .acc_wdata      (win_wdata),
    .rd_data        (win_rdata),
    .bist_clk       (1'b0),
    .bist_active    (1'b0),
    .bist_start     (1'b0),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      ('0),
    .bist_bit       (1'b0),
    .bist_bg        (1'b0),
    .bist_cmp       (1'b0),
    .bist_fail      (),
    .bist_fail_addr ()
  );

  // bitmap
  logic bm_rd_en = 1'b0;
  logic [5:0] bm_rd_addr = '0;
  logic [63:0] bm_rd_data;
  logic bm_wr_en = 1'b0;
  logic [5:0] bm_wr_addr = '0;
  logic [63:0] bm_wr_data = '0;

  sfu_bitmap_wrap u_bitmap (
    .clk            (clk),
    .rd_en          (bm_rd_en),
    .rd_addr        (bm_rd_addr),
    .rd_data        (bm_rd_data),
    .wr_en          (bm_wr_en),
    .wr_addr        (bm_wr_addr),
    .wr_data        (bm_wr_data),
    .bist_clk       (1'b0),
    .bist_active    (1'b0),
    .bist_start     (1'b0),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      ('0),
    .bist_bit       (1'b0),
    .bist_bg        (1'b0),
    .bist_cmp       (1'b0),
    .bist_fail      (),
    .bist_fail_addr ()
  );

  int g;

  initial begin
    // A read issued three cycles before the clear still returns in its first cycle,
    // later ones are dropped.
    repeat (5) @(negedge clk);
    bus_checking = 1'b1;
    bank_access(1'b1, 3, record(3), '0);
    @(negedge clk);
    bank_access(1'b0, 3, '0, 5'b00001);
    acc_valid = 1'b1;
    acc_row = 8'd3;
    acc_dest = 5'b00010;
    @(negedge clk);
    acc_dest = 5'b00100;
    @(negedge clk);

    // the clear writes every row free and keeps the buses at zero, whatever the port shows
    clear_active = 1'b1;
    acc_dest = '1;
    for (int row = 0; row < ROWS; row++) begin
      clear_row = ROW_W'(row);
      bank_model[row] = '0;
      @(negedge clk);
    end
    clear_active = 1'b0;
    acc_valid = 1'b0;
    acc_dest = '0;
    repeat (4) @(negedge clk);
    for (int row = 0; row < ROWS; row += 37) begin
      bank_access(1'b0, row, '0, 5'b00001);
    end

    // writes, then reads to every return bus and to several at once
    for (int row = 0; row < 8; row++) begin
      bank_access(1'b1, row * 31, record(row), '0);
    end
    for (int row = 0; row < 8; row++) begin
      bank_access(1'b0, row * 31, '0, RD_BUSES'(1 << (row % RD_BUSES)));
    end
    bank_access(1'b0, 62, '0, 5'b10101);
    @(negedge clk);
    bank_access(1'b0, 93, '0, 5'b11111);

    // a read right after a write of its row sees the new record, a write right after a read does not disturb it
    bank_access(1'b1, 200, record(50), '0);
    bank_access(1'b0, 200, '0, 5'b00100);
    bank_access(1'b1, 200, record(51), '0);
    bank_access(1'b0, 200, '0, 5'b01000);
    repeat (6) @(negedge clk);
    expect_true(bus_expected.size() == 0, "reads left unchecked");
    bus_checking = 1'b0;

    // window macro: rd_data from g+3, held until the next read
    win_valid = 1'b1;
    win_write = 1'b1;
    win_addr = 6'd5;
    win_wdata = {8{32'hCAFE_0005}};
    @(negedge clk);
    win_addr = 6'd6;
    win_wdata = {8{32'hCAFE_0006}};
    @(negedge clk);
    win_write = 1'b0;
    win_addr = 6'd5;
    g = cycle;
    @(negedge clk);
    win_valid = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_true(cycle == g + 3 && win_rdata == {8{32'hCAFE_0005}}, "window read in g+3");
    win_valid = 1'b1;
    win_write = 1'b1;
    win_addr = 6'd5;
    win_wdata = '0;
    @(negedge clk);
    win_valid = 1'b0;
    win_write = 1'b0;
    repeat (4) @(negedge clk);
    expect_true(win_rdata == {8{32'hCAFE_0005}}, "window read data not held");

    // bitmap: read in g+3, write stored at the end of g+1
    bm_wr_en = 1'b1;
    bm_wr_addr = 6'd9;
    bm_wr_data = 64'h0000_0000_0000_00F0;
    @(negedge clk);
    bm_wr_en = 1'b0;
    bm_rd_en = 1'b1;
    bm_rd_addr = 6'd9;
    g = cycle;
    @(negedge clk);
    bm_rd_en = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_true(cycle == g + 3 && bm_rd_data == 64'hF0, $sformatf("bitmap read after a write: %h", bm_rd_data));

    // a read and a write of one word in the same cycle: the read returns the old word
    bm_wr_en = 1'b1;
    bm_wr_data = 64'h0000_0000_0000_0F00;
    bm_rd_en = 1'b1;
    @(negedge clk);
    bm_wr_en = 1'b0;
    bm_rd_en = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_true(bm_rd_data == 64'hF0, $sformatf("same-cycle read returned %h", bm_rd_data));
    bm_rd_en = 1'b1;
    @(negedge clk);
    bm_rd_en = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_true(bm_rd_data == 64'hF00, $sformatf("write lost: %h", bm_rd_data));

    if (errors == 0) begin
      $display("tb_wraps: %0d passed, 0 failed", checks);
    end else begin
      $display("tb_wraps: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
