// Engine clear sequencer
module sfu_clear
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clear_active,
  output logic [ROW_W-1:0] clear_row
);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == ROW_W'(CLEAR_CYCLES - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

endmodule
