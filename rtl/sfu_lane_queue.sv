// Small first-in first-out queue of slot numbers inside a lane
module sfu_lane_queue #(
  parameter int WIDTH = 3,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0] count;

  assign empty = count == '0;
  assign head = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // a lane never holds more entries than slots
  assert property (@(posedge clk) disable iff (rst)
                   pop |-> !empty)
    else $error("queue popped while empty");
  assert property (@(posedge clk) disable iff (rst)
                   push && !pop |-> count < (POINTER_W + 1)'(DEPTH))
    else $error("queue pushed while full");

endmodule
