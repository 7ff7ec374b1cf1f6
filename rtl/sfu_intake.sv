// Intake: pairs each measurement beat with the next window and applies
// configuration beats. A beat stays in the eight-entry FIFO until its pixel
// leaves for the depth gate. Windows are read at most three ahead, so that the
// three-slot output buffer can take every window in flight when the depth gate
// stalls.
module sfu_intake
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,

  input  logic meas_valid,
  output logic meas_ready,
  input  logic [MEAS_W-1:0] meas_data,
  input  logic meas_user,
  input  logic meas_last,

  input  logic engine_drained,
  output cfg_t cfg,

  output logic win_rd_req,
  input  logic win_rd_ready,
  input  logic [WIN_W-1:0] win_rd_data,
  input  logic win_rd_last,

  output logic out_valid,
  input  logic out_ready,
  output meas_t out_meas,
  output logic [31:0] out_seq,
  output logic [WIN_W-1:0] out_window,

  output logic evt_valid,
  input  logic evt_ready,
  output event_t evt_data,
  output logic busy
);

  localparam int MEAS_DEPTH = 8;
  localparam int PTR_W = $clog2(MEAS_DEPTH) + 1;
  localparam int WINDOW_SLOTS = 3;
  localparam int SLOT_COUNT_W = $clog2(WINDOW_SLOTS + 1);
  localparam int READ_LATENCY = 3;

  // window fields without the spare bits, and the end-of-tile flag
  typedef struct packed {
    logic [DEPTH_W-1:0] depth;
    logic valid;
    logic [INDEX_W-1:0] index;
  } field_t;

  typedef struct packed {
    logic misaligned;
    field_t [SUBPIXELS-1:0] field;
  } stored_window_t;

  // measurement FIFO: head (oldest pixel not delivered), issue (next window read), tail
  logic [MEAS_DEPTH-1:0][MEAS_W-1:0] entry_data;
  logic [MEAS_DEPTH-1:0] entry_user;
  logic [MEAS_DEPTH-1:0] entry_last;
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] issue;
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] fill;
  logic port_ready;
  logic push;

  assign meas_ready = port_ready && !hold;
  assign push = meas_valid && meas_ready;

  // the free entry at the tail loads every cycle, so meas_valid reaches only the pointers
  always_ff @(posedge clk) begin
    if (port_ready) begin
      entry_data[tail[PTR_W-2:0]] <= meas_data;
      entry_user[tail[PTR_W-2:0]] <= meas_user;
      entry_last[tail[PTR_W-2:0]] <= meas_last;
    end
  end

  // head of the FIFO
  logic head_present;
  logic head_is_cfg;
  cfg_beat_t head_cfg;
  logic cfg_apply;
  logic deliver;

  assign head_present = head != tail;
  assign head_is_cfg = head_present && entry_user[head[PTR_W-2:0]];
  assign head_cfg = entry_data[head[PTR_W-2:0]];
  assign cfg_apply = head_is_cfg && engine_drained;

  // window reads in FIFO order, stopping at a configuration beat
  logic issue_waiting;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0] read_meas_last;
  logic [SLOT_COUNT_W-1:0] slots_used;
  logic [SLOT_COUNT_W-1:0] windows_owed;
  logic read_fire;

  // windows owed counts reads in flight and windows in the buffer, against its three slots
  assign issue_waiting = issue != tail && !entry_user[issue[PTR_W-2:0]];
  assign win_rd_req = issue_waiting && (windows_owed != SLOT_COUNT_W'(WINDOW_SLOTS) || deliver);
  assign read_fire = win_rd_req && win_rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      windows_owed <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_fire};
      windows_owed <= windows_owed + SLOT_COUNT_W'(read_fire) - SLOT_COUNT_W'(deliver);
    end
  end

  // the pixel's tile end travels with its read, so the check needs no FIFO lookup at the head
  always_ff @(posedge clk) begin
    read_meas_last <= {read_meas_last[READ_LATENCY-2:0], entry_last[issue[PTR_W-2:0]]};
  end

  // output buffer: a returning window is always written, and kept unless it leaves at once
  logic window_return;
  stored_window_t return_window;
  stored_window_t [WINDOW_SLOTS-1:0] slot;
  logic [SLOT_COUNT_W-1:0] slot_read;
  logic [SLOT_COUNT_W-1:0] slot_write;
  logic buffer_empty;
  logic buffer_push;
  logic buffer_pop;
  stored_window_t stored_window;
  stored_window_t head_window;
  logic window_present;

  assign window_return = read_pipe[READ_LATENCY-1];

  always_comb begin
    return_window.misaligned = win_rd_last != read_meas_last[READ_LATENCY-1];
    for (int k = 0; k < SUBPIXELS; k++) begin
      return_window.field[k].depth = win_rd_data[32 * k + 16 +: DEPTH_W];
      return_window.field[k].valid = win_rd_data[32 * k + 12];
      return_window.field[k].index = win_rd_data[32 * k +: INDEX_W];
    end
  end

  assign buffer_empty = slots_used == '0;
  assign buffer_push = window_return && !(deliver && buffer_empty);
  assign buffer_pop = deliver && !buffer_empty;

  always_ff @(posedge clk) begin
    if (window_return) begin
      slot[slot_write] <= return_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read <= '0;
      slot_write <= '0;
      slots_used <= '0;
    end else begin
      if (buffer_push) begin
        slot_write <= (slot_write == SLOT_COUNT_W'(WINDOW_SLOTS - 1)) ? '0 : slot_write + SLOT_COUNT_W'(1);
      end
      if (buffer_pop) begin
        slot_read <= (slot_read == SLOT_COUNT_W'(WINDOW_SLOTS - 1)) ? '0 : slot_read + SLOT_COUNT_W'(1);
      end
      slots_used <= slots_used + SLOT_COUNT_W'(buffer_push) - SLOT_COUNT_W'(buffer_pop);
    end
  end

  assign window_present = !buffer_empty || window_return;
  always_comb begin
    stored_window = '0;
    for (int k = 0; k < WINDOW_SLOTS; k++) begin
      if (slot_read == SLOT_COUNT_W'(k)) begin
        stored_window = stored_window | slot[k];
      end
    end
  end

  assign head_window = buffer_empty ? return_window : stored_window;

  // tile alignment and the misaligned event
  logic misaligned;
  logic event_sent;

  assign misaligned = head_window.misaligned;
  assign evt_valid = window_present && misaligned && !event_sent;

  always_comb begin
    evt_data = '0;
    evt_data.kind = EVT_TILE_MISALIGNED;
    evt_data.stamp = cfg.frame_stamp;
    evt_data.seq = out_seq;
  end

  always_ff @(posedge clk) begin
    if (rst || deliver) begin
      event_sent <= 1'b0;
    end else if (evt_valid && evt_ready) begin
      event_sent <= 1'b1;
    end
  end

  // pixel to the depth gate
  assign out_valid = window_present && (!misaligned || event_sent);
  assign deliver = out_valid && out_ready;
  assign out_meas = entry_data[head[PTR_W-2:0]];

  always_comb begin
    for (int k = 0; k < SUBPIXELS; k++) begin
      out_window[32 * k +: 32] = {head_window.field[k].depth, 3'b000, head_window.field[k].valid, head_window.field[k].index};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_seq <= '0;
    end else if (deliver) begin
      out_seq <= out_seq + 32'd1;
    end
  end

  // pointers and the registered port ready
  logic pop;

  assign pop = deliver || cfg_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      fill <= '0;
      port_ready <= 1'b1;
    end else begin
      head <= head + PTR_W'(pop);
      issue <= issue + PTR_W'(read_fire || cfg_apply);
      tail <= tail + PTR_W'(push);
      fill <= fill + PTR_W'(push) - PTR_W'(pop);
      port_ready <= pop || (push ? fill != PTR_W'(MEAS_DEPTH - 1) : fill != PTR_W'(MEAS_DEPTH));
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else if (cfg_apply) begin
      cfg.depth_gate <= head_cfg.depth_gate;
      cfg.normal_gate <= head_cfg.normal_gate;
      cfg.cull_conf <= head_cfg.cull_conf;
      cfg.cull_window <= head_cfg.cull_window;
      cfg.frame_stamp <= head_cfg.frame_stamp;
    end
  end

  // Busy while a pixel can still be paired with a window in the buffer, or a configuration
  // beat waits. A beat whose partner was never taken does not count, since the hold keeps
  // that partner out; the exit's engine reset discards it.
  assign busy = (|read_pipe) || !buffer_empty || head_is_cfg || (issue_waiting && win_rd_ready);

  // invariants
  assert property (@(posedge clk) disable iff (rst) !(push && fill == PTR_W'(MEAS_DEPTH)) && fill == tail - head)
    else $error("measurement FIFO overrun");
  assert property (@(posedge clk) disable iff (rst) !(cfg_apply && issue != head))
    else $error("configuration applied with windows in flight");
  assert property (@(posedge clk) disable iff (rst) !(window_present && (head == issue || entry_user[head[PTR_W-2:0]])))
    else $error("window without its pixel");
  assert property (@(posedge clk) disable iff (rst) !(window_return && slots_used == SLOT_COUNT_W'(WINDOW_SLOTS)))
    else $error("output buffer overrun");
  assert property (@(posedge clk) disable iff (rst)
                   windows_owed == slots_used + SLOT_COUNT_W'(read_pipe[0]) + SLOT_COUNT_W'(read_pipe[1]) + SLOT_COUNT_W'(read_pipe[2]))
    else $error("window credit count wrong");

endmodule
