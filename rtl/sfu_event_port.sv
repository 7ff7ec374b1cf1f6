// Event port: append, cull and error events in one FIFO of eight.
// Five entries queue behind a two-entry buffer, which feeds the output
// register that drives the port. The queue and the buffer's write side
// act on state known at the start of the cycle, so evt_ready only selects
// whether the output register takes the buffer's head. One event enters per
// cycle, the allocator first, then the sweeper, then the intake.
module sfu_event_port
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic alloc_valid,
  output logic alloc_ready,
  input  event_t alloc_data,
  input  logic sweep_valid,
  output logic sweep_ready,
  input  event_t sweep_data,
  input  logic intake_valid,
  output logic intake_ready,
  input  event_t intake_data,

  output logic evt_valid,
  input  logic evt_ready,
  output logic [EVT_W-1:0] evt_data,
  output logic busy
);

  localparam int QUEUE_DEPTH = 5;

  logic open;
  logic accept;
  event_t accept_data;
  logic queue_push;
  logic queue_pop;
  event_t queue_head;
  logic queue_empty;
  logic queue_full;

  // one event a cycle
  assign open = !queue_full && !rst;
  assign alloc_ready = open;
  assign sweep_ready = open && !alloc_valid;
  assign intake_ready = open && !alloc_valid && !sweep_valid;
  assign accept = open && (alloc_valid || sweep_valid || intake_valid);

  always_comb begin
    if (alloc_valid) begin
      accept_data = alloc_data;
    end else if (sweep_valid) begin
      accept_data = sweep_data;
    end else begin
      accept_data = intake_data;
    end
  end

  // two-entry buffer, a lone entry always at the head
  logic [1:0] spare_valid;
  logic [1:0][EVT_W-1:0] spare_data;
  logic spare_head;
  logic spare_tail;
  logic spare_free;
  logic fill;
  logic out_valid;
  logic advance;
  logic take;

  assign spare_tail = spare_valid[spare_head] ? !spare_head : spare_head;
  assign spare_free = !(&spare_valid);

  // an event goes straight to the buffer when nothing waits before it
  assign fill = spare_free && (!queue_empty || accept);
  assign queue_pop = spare_free && !queue_empty;
  assign queue_push = accept && !(spare_free && queue_empty);

  always_ff @(posedge clk) begin
    if (fill) begin
      spare_data[spare_tail] <= queue_empty ? accept_data : queue_head;
    end
  end

  // output register
  assign evt_valid = out_valid && !rst;
  assign advance = !out_valid || evt_ready;
  assign take = advance && |spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= '0;
      spare_head <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= |spare_valid;
      end
      for (int k = 0; k < 2; k++) begin
        spare_valid[k] <= (spare_valid[k] && !(take && spare_head == 1'(k)))
                          || (fill && spare_tail == 1'(k));
      end
      if (take) begin
        spare_head <= !spare_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      evt_data <= spare_data[spare_head];
    end
  end

  sfu_fifo #(
    .WIDTH (EVT_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push),
    .push_data (accept_data),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign busy = out_valid || |spare_valid || !queue_empty;

  // invariants
  assert property (@(posedge clk) disable iff (rst) spare_valid != (spare_head ? 2'b01 : 2'b10))
    else $error("lone buffer entry away from the head");

endmodule
