// Occupancy bitmap with the wrapper's timing, for unit benches
module bitmap_model (
  input  logic clk,
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [63:0] wr_data
);

  logic [63:0] mem [64];
  logic read_request;
  logic [5:0] read_addr;
  logic write_request;
  logic [5:0] write_addr;
  logic [63:0] write_data;
  logic macro_valid;
  logic [63:0] macro_data;

  initial begin
    for (int w = 0; w < 64; w++) begin
      mem[w] = {$urandom, $urandom};
    end
  end

  // input registers, macro at the end of the next cycle, read-data register
  always @(posedge clk) begin
    read_request <= rd_en;
    read_addr <= rd_addr;
    write_request <= wr_en;
    write_addr <= wr_addr;
    write_data <= wr_data;

    macro_valid <= read_request;
    if (read_request) begin
      macro_data <= mem[read_addr];
    end
    if (write_request) begin
      mem[write_addr] <= write_data;
    end

    rd_data <= macro_valid ? macro_data : {$urandom, $urandom};
  end

endmodule
