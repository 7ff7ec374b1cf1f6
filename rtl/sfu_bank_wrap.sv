// Surfel bank with its input and read-data registers and BIST collar.
// An access in cycle g is registered at its end and reaches the macro in g+1. Read data
// is registered at the end of g+2 and gated onto the return buses in its destination mask
// in g+3. The engine clear writes free records, and BIST takes the macro over the clear.
module sfu_bank_wrap
  import sfu_pkg::*;
(
  input  logic clk,

  // functional access
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [ROW_W-1:0] acc_row,
  input  logic [REC_W-1:0] acc_wdata,
  input  logic [RD_BUSES-1:0] acc_dest,
  output logic [RD_BUSES-1:0][REC_W-1:0] rd_bus,

  // engine clear
  input  logic clear_active,
  input  logic [ROW_W-1:0] clear_row,

  // memory BIST
  input  logic bist_clk,
  input  logic bist_active,
  input  logic bist_start,
  input  logic bist_en,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_bit,
  input  logic bist_bg,
  input  logic bist_cmp,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  // collar
  logic collar_ce;
  logic collar_we;
  logic [ROW_W-1:0] collar_addr;
  logic [REC_W-1:0] collar_data;
  logic [REC_W-1:0] read_data;

  sfu_bist_collar #(
    .WIDTH  (REC_W),
    .DEPTH  (ROWS),
    .ADDR_W (ROW_W)
  ) u_collar (
    .bist_clk       (bist_clk),
    .bist_active    (bist_active),
    .bist_start     (bist_start),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_bit       (bist_bit),
    .bist_bg        (bist_bg),
    .bist_cmp       (bist_cmp),
    .cmd_ce         (collar_ce),
    .cmd_we         (collar_we),
    .cmd_addr       (collar_addr),
    .cmd_data       (collar_data),
    .read_data      (read_data),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // input select: BIST, then clear, then the arbiter
  logic next_ce;
  logic next_we;
  logic [ROW_W-1:0] next_addr;
  logic [REC_W-1:0] next_data;
  logic [RD_BUSES-1:0] next_dest;

  always_comb begin
    next_ce = acc_valid;
    next_we = acc_write;
    next_addr = acc_row;
    next_data = acc_wdata;
    next_dest = acc_valid && !acc_write ? acc_dest : '0;
    if (bist_active) begin
      next_ce = collar_ce;
      next_we = collar_we;
      next_addr = collar_addr;
      next_data = collar_data;
      next_dest = '0;
    end else if (clear_active) begin
      next_ce = 1'b1;
      next_we = 1'b1;
      next_addr = clear_row;
      next_data = '0;
      next_dest = '0;
    end
  end

  // input register beside the macro
  logic macro_ce;
  logic macro_we;
  logic [ROW_W-1:0] macro_addr;
  logic [REC_W-1:0] macro_data;
  logic [RD_BUSES-1:0] macro_dest;

  always_ff @(posedge clk) begin
    macro_ce <= next_ce;
    macro_we <= next_we;
    macro_addr <= next_addr;
    macro_dest <= next_dest;
    macro_data <= next_data;
  end

  // macro
  logic [REC_W-1:0] macro_rd;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (macro_rd)
  );

  // read-data register beside the macro, shared with the collar
  logic read_pending;
  logic [RD_BUSES-1:0] pending_dest;
  logic [RD_BUSES-1:0] read_dest;

  always_ff @(posedge clk) begin
    read_pending <= macro_ce && !macro_we;
    pending_dest <= macro_dest;
    if (read_pending) begin
      read_data <= macro_rd;
    end
    // A read issued up to three cycles before a clear can still return in its first
    // cycle. From the second cycle on the buses stay at zero.
    if (clear_active) begin
      read_dest <= '0;
    end else begin
      read_dest <= pending_dest;
    end
  end

  // return bus gating
  for (genvar k = 0; k < RD_BUSES; k++) begin : g_bus
    assign rd_bus[k] = read_data & {REC_W{read_dest[k]}};
  end

endmodule
