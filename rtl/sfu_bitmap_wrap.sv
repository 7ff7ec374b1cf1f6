// Occupancy bitmap register file with its input and read-data registers and BIST collar.
// A read requested in cycle g returns its word in rd_data from g+3, and a write requested
// in g is stored at the end of g+1. A read that meets a write to the same word at the
// macro returns the old word, so the requester must forward the new one.
module sfu_bitmap_wrap (
  input  logic clk,

  // functional access
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [63:0] wr_data,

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

  localparam int WIDTH = 64;
  localparam int DEPTH = 64;

  // collar
  logic collar_ce;
  logic collar_we;
  logic [5:0] collar_addr;
  logic [WIDTH-1:0] collar_data;

  sfu_bist_collar #(
    .WIDTH  (WIDTH),
    .DEPTH  (DEPTH),
    .ADDR_W (6)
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

  // input select
  logic next_ren;
  logic [5:0] next_raddr;
  logic next_wen;
  logic [5:0] next_waddr;
  logic [WIDTH-1:0] next_wdata;

  assign next_ren = bist_active ? collar_ce && !collar_we : rd_en;
  assign next_raddr = bist_active ? collar_addr : rd_addr;
  assign next_wen = bist_active ? collar_ce && collar_we : wr_en;
  assign next_waddr = bist_active ? collar_addr : wr_addr;
  assign next_wdata = bist_active ? collar_data : wr_data;

  // input registers beside the macro
  logic macro_ren;
  logic [5:0] macro_raddr;
  logic macro_wen;
  logic [5:0] macro_waddr;
  logic [WIDTH-1:0] macro_wdata;

  always_ff @(posedge clk) begin
    macro_ren <= next_ren;
    macro_raddr <= next_raddr;
    macro_wen <= next_wen;
    macro_waddr <= next_waddr;
    macro_wdata <= next_wdata;
  end

  // macro, both ports on clk
  logic [WIDTH-1:0] macro_rd;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rd),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({WIDTH{1'b1}})
  );

  // read-data register beside the macro, shared with the collar
  logic read_pending;

  always_ff @(posedge clk) begin
    read_pending <= macro_ren;
    if (read_pending) begin
      rd_data <= macro_rd;
    end
  end

endmodule
