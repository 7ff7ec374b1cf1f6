// Synchronous FIFO with registered flags
module sfu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic empty,
  output logic full
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST_ENTRY = PTR_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [COUNT_W-1:0] count;
  logic grow;
  logic shrink;

  // AND-OR read over exactly DEPTH entries
  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_ptr == PTR_W'(k)) begin
        head_data = head_data | entry[k];
      end
    end
  end

  assign grow = push && !pop;
  assign shrink = pop && !push;

  // flags from the current count, so push and pop only select
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST_ENTRY) ? '0 : read_ptr + PTR_W'(1);
      end
      if (grow) begin
        count <= count + COUNT_W'(1);
        empty <= 1'b0;
        full <= (count == FULL_COUNT - COUNT_W'(1));
      end else if (shrink) begin
        count <= count - COUNT_W'(1);
        empty <= (count == COUNT_W'(1));
        full <= 1'b0;
      end
    end
  end

  // the free entry at the write pointer loads every cycle, so push only moves the pointer
  always_ff @(posedge clk) begin
    if (!full) begin
      entry[write_ptr] <= push_data;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(push && full))
    else $error("push into a full FIFO");
  assert property (@(posedge clk) disable iff (rst) !(pop && empty))
    else $error("pop from an empty FIFO");

endmodule
