// Window macro stand-in for unit benches: input register and array.
// Read data is garbage except in the cycle the macro drives a read, to catch late sampling.
// The BIST outputs show bits 8:0 of word 0, so the bench can check their order.
// The array is named as in the macro model, u_ram.mem.
module sfu_win_wrap (
  input  logic clk,
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [5:0] acc_addr,
  input  logic [255:0] acc_wdata,
  output logic [255:0] rd_data,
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

  logic in_valid;
  logic in_write;
  logic [5:0] in_addr;
  logic [255:0] in_wdata;
  logic [255:0] macro_out;

  always_ff @(posedge clk) begin
    in_valid <= acc_valid;
    in_write <= acc_write;
    in_addr <= acc_addr;
    in_wdata <= acc_wdata;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_write) begin
      u_ram.mem[in_addr] <= in_wdata;
      macro_out <= {8{32'hdead_beef}};
    end else if (in_valid) begin
      macro_out <= u_ram.mem[in_addr];
    end else begin
      macro_out <= {8{32'hbad0_bad0}};
    end
  end

  assign rd_data = macro_out;

  assign bist_fail = u_ram.mem[0][8];
  assign bist_fail_addr = u_ram.mem[0][7:0];

  if (1) begin : u_ram
    logic [255:0] mem [64];
  end

endmodule
