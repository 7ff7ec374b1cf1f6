// Read crossbar: OR of the banks' gated return buses, then row and lane registers
module sfu_read_xbar
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic [BANKS-1:0][RD_BUSES-1:0][REC_W-1:0] bank_bus,
  output logic [RD_BUSES-1:0][REC_W-1:0] rd_data
);

  logic [RD_BUSES-1:0][REC_W-1:0] combined;
  logic [RD_BUSES-1:0][REC_W-1:0] row_data;

  always_comb begin
    combined = '0;
    for (int b = 0; b < BANKS; b++) begin
      combined = combined | bank_bus[b];
    end
  end

  always_ff @(posedge clk) begin
    row_data <= combined;
    rd_data <= row_data;
  end

endmodule
