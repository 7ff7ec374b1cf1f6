// Event port: append, cull and error events in one FIFO of eight.
// Seven entries sit behind an output register, so that the port is driven
// straight from flops. One event enters per cycle, the allocator first, then
// the sweeper, then the intake.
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

  localparam int QUEUE_DEPTH = 7;

  logic open;
  logic accept;
  event_t accept_data;
  logic queue_push;
  logic queue_pop;
  event_t queue_head;
  logic queue_empty;
  logic queue_full;
  logic out_valid;
  logic load_out;

  // one event a cycle
  assign open = !(out_valid && queue_full) && !rst;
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

  // an event goes straight to the output register when nothing waits before it
  assign evt_valid = out_valid && !rst;
  assign load_out = !out_valid || evt_ready;
  assign queue_pop = load_out && !queue_empty;
  assign queue_push = accept && !(load_out && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= !queue_empty || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      evt_data <= queue_empty ? accept_data : queue_head;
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

  assign busy = out_valid;

endmodule
