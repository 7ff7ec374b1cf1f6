// Memory models: plain access, the same-edge read of the register file, and every fault kind
module tb_macros;

  import sfu_fault_pkg::*;

  logic clk = 1'b0;

  always #1 clk = !clk;

  int errors = 0;

  // 256x128 single port
  logic ram_ce = 1'b0;
  logic ram_we = 1'b0;
  logic [7:0] ram_addr = '0;
  logic [127:0] ram_wd = '0;
  logic [127:0] ram_rd;

  fakeram_256x128 u_bank_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (ram_rd)
  );

  // 64x256 single port
  logic win_ce = 1'b0;
  logic win_we = 1'b0;
  logic [5:0] win_addr = '0;
  logic [255:0] win_wd = '0;
  logic [255:0] win_rd;

  fakeram7_64x256 u_win_ram (
    .clk     (clk),
    .ce_in   (win_ce),
    .we_in   (win_we),
    .addr_in (win_addr),
    .wd_in   (win_wd),
    .rd_out  (win_rd)
  );

  // 64x64 register file
  logic rf_ren = 1'b0;
  logic [5:0] rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic rf_wen = 1'b0;
  logic [5:0] rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '1;

  fakeregfile_64x64 u_bitmap_ram (
    .rclk      (clk),
    .ren_in    (rf_ren),
    .raddr_in  (rf_raddr),
    .rdata_out (rf_rdata),
    .wclk      (clk),
    .wen_in    (rf_wen),
    .waddr_in  (rf_waddr),
    .wdata_in  (rf_wdata),
    .wmask_in  (rf_wmask)
  );

  function automatic logic [255:0] wide(logic [127:0] value);
    return {128'd0, value};
  endfunction

  task automatic check(string what, logic [255:0] seen, logic [255:0] expected);
    if (seen !== expected) begin
      $error("%s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // bank port, one access per edge
  task automatic bank_write(int word_address, logic [127:0] data);
    @(negedge clk);
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'(word_address);
    ram_wd = data;
    @(negedge clk);
    ram_ce = 1'b0;
    ram_we = 1'b0;
  endtask

  task automatic bank_read(int word_address, output logic [127:0] data);
    @(negedge clk);
    ram_ce = 1'b1;
    ram_we = 1'b0;
    ram_addr = 8'(word_address);
    @(negedge clk);
    ram_ce = 1'b0;
    data = ram_rd;
  endtask

  task automatic bank_fill(logic [127:0] data);
    for (int a = 0; a < 256; a++) begin
      bank_write(a, data);
    end
  endtask

  logic [127:0] word;
  logic [127:0] ones = '1;
  logic [127:0] alternating = {64{2'b10}};

  initial begin
    // plain write and read, old data on a write, hold with ce low
    bank_write(5, 128'h1234);
    bank_write(6, 128'h5678);
    bank_read(5, word);
    check("plain read", wide(word), wide(128'h1234));
    @(negedge clk);
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = 8'd5;
    ram_wd = 128'hAAAA;
    @(negedge clk);
    ram_ce = 1'b0;
    ram_we = 1'b0;
    check("old word on write", wide(ram_rd), wide(128'h1234));
    repeat (2) @(negedge clk);
    check("hold with ce low", wide(ram_rd), wide(128'h1234));
    bank_read(5, word);
    check("write replaces", wide(word), wide(128'hAAAA));

    // a target that names another instance does nothing
    inject("u_win_ram", FAULT_STUCK_0, 5, 1);
    bank_read(5, word);
    check("other target", wide(word), wide(128'hAAAA));

    // stuck-at
    inject("u_bank_ram", FAULT_STUCK_0, 7, 3);
    bank_write(7, ones);
    bank_read(7, word);
    check("stuck-at-0", wide(word), wide(ones & ~(128'd1 << 3)));
    bank_read(8, word);
    inject("u_bank_ram", FAULT_STUCK_1, 7, 4);
    bank_write(7, '0);
    bank_read(7, word);
    check("stuck-at-1", wide(word), wide(128'd1 << 4));

    // transitions
    inject("u_bank_ram", FAULT_TRANSITION_UP, 9, 0);
    bank_write(9, '0);
    bank_write(9, ones);
    bank_read(9, word);
    check("transition up blocked", wide(word), wide(ones & ~128'd1));
    inject("u_bank_ram", FAULT_TRANSITION_DOWN, 9, 0);
    bank_write(9, ones);
    bank_write(9, '0);
    bank_read(9, word);
    check("transition down blocked", wide(word), wide(128'd1));
    bank_write(9, 128'd2);
    bank_read(9, word);
    check("transition down keeps the one", wide(word), wide(128'd3));

    // coupling: rise of the aggressor at 20 bit 2 inverts the victim at 21
    inject("u_bank_ram", FAULT_COUPLING_INVERT, 20, 2);
    set_coupling(1, 1'b1, 1'b0);
    bank_write(20, '0);
    bank_write(21, '0);
    bank_write(20, 128'd4);
    bank_read(21, word);
    check("coupling invert", wide(word), wide(128'd4));
    bank_write(20, 128'd4);
    bank_read(21, word);
    check("coupling needs a transition", wide(word), wide(128'd4));
    bank_write(20, 128'd0);
    bank_read(21, word);
    check("coupling ignores the other transition", wide(word), wide(128'd4));

    // coupling: fall of the aggressor forces the victim below it to one
    inject("u_bank_ram", FAULT_COUPLING_FORCE, 30, 7);
    set_coupling(-1, 1'b0, 1'b1);
    bank_write(29, '0);
    bank_write(30, ones);
    bank_write(30, '0);
    bank_read(29, word);
    check("coupling force", wide(word), wide(128'd1 << 7));
    set_coupling(1, 1'b1, 1'b0);

    // address bridges between words 40 and 41, bit 9
    inject("u_bank_ram", FAULT_WORD_AND, 40, 9);
    bank_write(40, ones);
    bank_write(41, '0);
    bank_read(40, word);
    check("word AND, lower word", wide(word), wide(ones & ~(128'd1 << 9)));
    bank_read(41, word);
    check("word AND, upper word", wide(word), wide(128'd0));
    inject("u_bank_ram", FAULT_WORD_OR, 40, 9);
    bank_read(40, word);
    check("word OR, lower word", wide(word), wide(ones));
    bank_read(41, word);
    check("word OR, upper word", wide(word), wide(128'd1 << 9));
    bank_read(42, word);

    // bit bridges between bits 10 and 11 of word 50
    bank_write(50, alternating);
    inject("u_bank_ram", FAULT_BIT_AND, 50, 10);
    bank_read(50, word);
    check("bit AND", wide(word), wide(alternating & ~(128'd1 << 11)));
    inject("u_bank_ram", FAULT_BIT_OR, 50, 10);
    bank_read(50, word);
    check("bit OR", wide(word), wide(alternating | (128'd1 << 10)));
    bank_write(51, alternating);
    bank_read(51, word);
    check("bit bridge only in its word", wide(word), wide(alternating));

    // no fault once removed
    remove();
    bank_read(50, word);
    check("removed", wide(word), wide(alternating));

    // window macro, stuck-at-1 on its top bit
    @(negedge clk);
    win_ce = 1'b1;
    win_we = 1'b1;
    win_addr = 6'd63;
    win_wd = '0;
    @(negedge clk);
    win_we = 1'b0;
    inject("u_win_ram", FAULT_STUCK_1, 63, 255);
    @(negedge clk);
    win_ce = 1'b0;
    check("window stuck-at-1", win_rd, {1'b1, 255'd0});
    remove();

    // register file: masked write, and a read on the same edge as a write returns the old word
    @(negedge clk);
    rf_wen = 1'b1;
    rf_waddr = 6'd3;
    rf_wdata = 64'h0123_4567_89AB_CDEF;
    rf_wmask = '1;
    @(negedge clk);
    rf_wdata = '1;
    rf_wmask = 64'h0000_0000_FFFF_0000;
    rf_ren = 1'b1;
    rf_raddr = 6'd3;
    @(negedge clk);
    rf_wen = 1'b0;
    check("read beside a write", wide({64'd0, rf_rdata}), wide({64'd0, 64'h0123_4567_89AB_CDEF}));
    @(negedge clk);
    rf_ren = 1'b0;
    check("masked write", wide({64'd0, rf_rdata}), wide({64'd0, 64'h0123_4567_FFFF_CDEF}));

    // register file faults through a masked write
    inject("u_bitmap_ram", FAULT_TRANSITION_UP, 3, 16);
    @(negedge clk);
    rf_wen = 1'b1;
    rf_wdata = '0;
    rf_wmask = 64'h0000_0000_0001_0000;
    @(negedge clk);
    rf_wdata = '1;
    @(negedge clk);
    rf_wen = 1'b0;
    rf_ren = 1'b1;
    @(negedge clk);
    rf_ren = 1'b0;
    check("register file transition up", wide({64'd0, rf_rdata}), wide({64'd0, 64'h0123_4567_FFFE_CDEF}));
    inject("u_bitmap_ram", FAULT_WORD_OR, 3, 0);
    @(negedge clk);
    rf_ren = 1'b1;
    rf_raddr = 6'd4;
    @(negedge clk);
    rf_ren = 1'b0;
    if (rf_rdata[0] !== 1'b1) begin
      $error("register file word OR: bit 0 of word 4 reads %b", rf_rdata[0]);
      errors++;
    end
    remove();

    if (errors == 0) begin
      $display("tb_macros: 1 passed, 0 failed");
    end else begin
      $display("tb_macros: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
