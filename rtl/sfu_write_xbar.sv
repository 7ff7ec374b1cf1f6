// Write crossbar: each bank takes the data of the source that won it
module sfu_write_xbar
  import sfu_pkg::*;
(
  input  logic [BANKS-1:0][WR_SOURCES-1:0] bank_src,
  input  logic [WR_SOURCES-1:0][REC_W-1:0] source_data,
  output logic [BANKS-1:0][REC_W-1:0] bank_wdata
);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wdata[b] = '0;
      for (int s = 0; s < WR_SOURCES; s++) begin
        bank_wdata[b] = bank_wdata[b] | ({REC_W{bank_src[b][s]}} & source_data[s]);
      end
    end
  end

endmodule
