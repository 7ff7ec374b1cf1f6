// Memory BIST collar for one macro.
// The broadcast march command is registered here and drives the wrapper's input register.
// Each compared read is checked when its word reaches the wrapper's read-data register,
// three cycles later, and the collar keeps a sticky fail flag and the first failing address.
// With RAW_READ the wrapper has no read-data register: the collar then compares the macro
// output one cycle earlier into a registered flag per 32-bit group, and ORs the flags in the
// cycle the registered word would have been checked, so the fail flag keeps its timing.
module sfu_bist_collar #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256,
  parameter int ADDR_W = 8,
  parameter bit RAW_READ = 1'b0
) (
  input  logic bist_clk,
  input  logic bist_active,
  input  logic bist_start,
  input  logic bist_en,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_bit,
  input  logic bist_bg,
  input  logic bist_cmp,
  output logic cmd_ce,
  output logic cmd_we,
  output logic [ADDR_W-1:0] cmd_addr,
  output logic [WIDTH-1:0] cmd_data,
  input  logic [WIDTH-1:0] read_data,
  output logic bist_fail,
  output logic [7:0] bist_fail_addr
);

  localparam int COMPARE_DELAY = 3;

  // command stage
  logic command_en;
  logic command_we;
  logic [7:0] command_addr;
  logic command_bit;
  logic command_bg;
  logic command_cmp;

  always_ff @(posedge bist_clk) begin
    if (bist_start) begin
      command_en <= 1'b0;
    end else begin
      command_en <= bist_en && 9'(bist_addr) < 9'(DEPTH);
    end
    command_we <= bist_we;
    command_addr <= bist_addr;
    command_bit <= bist_bit;
    command_bg <= bist_bg;
    command_cmp <= bist_cmp;
  end

  // bit k is bist_bit, inverted on odd bits with the alternating background
  function automatic logic [WIDTH-1:0] pattern(input logic data_bit, input logic background);
    logic [WIDTH-1:0] word;
    for (int k = 0; k < WIDTH; k++) begin
      word[k] = data_bit ^ (background & k[0]);
    end
    return word;
  endfunction

  assign cmd_ce = command_en;
  assign cmd_we = command_we;
  assign cmd_addr = command_addr[ADDR_W-1:0];
  assign cmd_data = pattern(command_bit, command_bg);

  // expected read, delayed to the read-data register
  logic [COMPARE_DELAY-1:0] check_valid;
  logic [COMPARE_DELAY-1:0][7:0] check_addr;
  logic [COMPARE_DELAY-1:0] check_bit;
  logic [COMPARE_DELAY-1:0] check_bg;

  always_ff @(posedge bist_clk) begin
    if (bist_start) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[COMPARE_DELAY-2:0], command_en && !command_we && command_cmp && bist_active};
    end
    check_addr <= {check_addr[COMPARE_DELAY-2:0], command_addr};
    check_bit <= {check_bit[COMPARE_DELAY-2:0], command_bit};
    check_bg <= {check_bg[COMPARE_DELAY-2:0], command_bg};
  end

  // compare and record
  localparam int GROUP_W = 32;
  localparam int GROUPS = (WIDTH + GROUP_W - 1) / GROUP_W;

  logic mismatch;

  if (RAW_READ) begin : g_split_compare
    logic [WIDTH-1:0] difference;
    logic [GROUPS-1:0] group_mismatch;

    assign difference = read_data ^ pattern(check_bit[COMPARE_DELAY-2], check_bg[COMPARE_DELAY-2]);

    always_ff @(posedge bist_clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch[g] <= |(difference[g * GROUP_W +: GROUP_W]);
      end
    end

    assign mismatch = check_valid[COMPARE_DELAY-1] && |group_mismatch;
  end else begin : g_compare
    assign mismatch = check_valid[COMPARE_DELAY-1] && read_data != pattern(check_bit[COMPARE_DELAY-1], check_bg[COMPARE_DELAY-1]);
  end

  always_ff @(posedge bist_clk) begin
    if (bist_start) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
      if (!bist_fail) begin
        bist_fail_addr <= check_addr[COMPARE_DELAY-1];
      end
    end
  end

endmodule
