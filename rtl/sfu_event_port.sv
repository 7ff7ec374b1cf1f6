// Event port: append, cull and error events in one FIFO of eight.
// Six entries queue behind a two-entry output buffer, and the port reads the
// older buffer entry. evt_ready only moves the buffer's read side (its head
// and valid bits), and the buffer refills from free entries known at the start
// of the cycle, so the port input drives three registers. One event enters per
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

  localparam int QUEUE_DEPTH = 6;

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

  // output buffer
  logic [1:0] slot_valid;
  logic [1:0][EVT_W-1:0] slot_data;
  logic head;
  logic tail;
  logic free;
  logic fill;
  logic taken;

  assign evt_valid = |slot_valid && !rst;
  assign evt_data = slot_data[head];
  assign taken = evt_ready && evt_valid;

  // a lone entry always sits at the head
  assign tail = slot_valid[head] ? !head : head;
  assign free = !(&slot_valid);

  // an event goes straight to the buffer when nothing waits before it
  assign fill = free && (!queue_empty || accept);
  assign queue_pop = free && !queue_empty;
  assign queue_push = accept && !(free && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        slot_valid[k] <= (slot_valid[k] && !(taken && head == 1'(k))) || (fill && tail == 1'(k));
      end
      if (taken) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_data[tail] <= queue_empty ? accept_data : queue_head;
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

  assign busy = |slot_valid || !queue_empty;

  // invariants
  assert property (@(posedge clk) disable iff (rst) slot_valid != 2'b10 || head)
    else $error("lone output entry away from the head");
  assert property (@(posedge clk) disable iff (rst) slot_valid != 2'b01 || !head)
    else $error("lone output entry away from the head");

endmodule
