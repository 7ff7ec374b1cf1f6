// Window buffer macro with its input register and BIST collar.
// A request in cycle g is registered at its end and reaches the macro in g+1, and the
// macro drives rd_data in g+2. The window buffer registers the read data after it has
// selected the pair, and the collar compares the macro output directly.
module sfu_win_wrap (
  input  logic clk,

  // functional access
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [5:0] acc_addr,
  input  logic [255:0] acc_wdata,
  output logic [255:0] rd_data,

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

  localparam int WIDTH = 256;
  localparam int DEPTH = 64;

  // collar
  logic collar_ce;
  logic collar_we;
  logic [5:0] collar_addr;
  logic [WIDTH-1:0] collar_data;

  sfu_bist_collar #(
    .WIDTH    (WIDTH),
    .DEPTH    (DEPTH),
    .ADDR_W   (6),
    .RAW_READ (1'b1)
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
    .read_data      (rd_data),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // input select, from a register beside the macro
  // The select follows bist_active a cycle late. The controller's first command reaches
  // the collar output two cycles after active rises, and the engine is held and then
  // reset on every exit, so no functional access meets the late select.
  logic bist_select;
  logic next_ce;
  logic next_we;
  logic [5:0] next_addr;
  logic [WIDTH-1:0] next_data;

  always_ff @(posedge clk) begin
    bist_select <= bist_active;
  end

  assign next_ce = bist_select ? collar_ce : acc_valid;
  assign next_we = bist_select ? collar_we : acc_write;
  assign next_addr = bist_select ? collar_addr : acc_addr;
  assign next_data = bist_select ? collar_data : acc_wdata;

  // input register beside the macro
  logic macro_ce;
  logic macro_we;
  logic [5:0] macro_addr;
  logic [WIDTH-1:0] macro_data;

  always_ff @(posedge clk) begin
    macro_ce <= next_ce;
    macro_we <= next_we;
    macro_addr <= next_addr;
    macro_data <= next_data;
  end

  // macro
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (rd_data)
  );

endmodule
