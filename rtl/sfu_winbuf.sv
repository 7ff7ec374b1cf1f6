// Window buffer: two sides of one tile each, in eight 64x256 macros.
// Window n of a tile is written as it arrives into pair n[0] at row n[6:1] of
// the side being written, and read in order for the intake. A read wins over a
// write of the same pair, whose window waits in the two-entry port buffer. A
// side is written again only after its last window has been read. The hold
// closes the port alone; only BIST's ownership of the macros stops the writes
// and reads, so a window taken before the hold still reaches the macros.
module sfu_winbuf
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic hold,

  input  logic win_valid,
  output logic win_ready,
  input  logic [WIN_W-1:0] win_data,
  input  logic win_last,

  input  logic rd_req,
  output logic rd_ready,
  output logic [WIN_W-1:0] rd_data,
  output logic rd_last,
  output logic busy,

  input  logic bist_clk,
  input  logic bist_active,
  input  logic bist_start,
  input  logic bist_en,
  input  logic bist_we,
  input  logic [ROW_W-1:0] bist_addr,
  input  logic bist_bit,
  input  logic bist_bg,
  input  logic bist_cmp,
  output logic [7:0] bist_fail,
  output logic [7:0][ROW_W-1:0] bist_fail_addr
);

  localparam int HALF_W = WIN_W / 2;
  localparam int OFFSET_W = 7;
  localparam int COUNT_W = 8;
  localparam int READ_LATENCY = 3;

  // subpixel without its spare bits
  typedef struct packed {
    logic [DEPTH_W-1:0] depth;
    logic valid;
    logic [INDEX_W-1:0] index;
  } field_t;

  // port buffer: two entries, so that a window can wait while a read takes its pair
  logic [1:0] port_valid;
  field_t [1:0][SUBPIXELS-1:0] port_fields;
  logic [1:0] port_last;
  logic port_write_slot;
  logic port_head;
  logic port_ready;
  logic accept;
  logic [WIN_W-1:0] port_window;
  logic [1:0] port_valid_next;

  // side state
  logic write_side;
  logic [1:0][COUNT_W-1:0] side_count;
  logic [1:0] side_done;
  logic read_side;
  logic [OFFSET_W-1:0] read_pos;

  logic [OFFSET_W-1:0] write_pos;
  logic write_waiting;
  logic write_ready;
  logic write_fire;
  logic write_ends;
  logic readable;
  logic conflict;
  logic read_fire;
  logic read_ends;

  assign win_ready = port_ready && !hold;
  assign accept = win_valid && win_ready;

  // read, which wins over a write of the same pair
  assign readable = {1'b0, read_pos} < side_count[read_side];
  assign rd_ready = readable && !bist_active;
  assign read_fire = rd_req && rd_ready;
  assign read_ends = side_done[read_side] && ({1'b0, read_pos} + COUNT_W'(1) == side_count[read_side]);

  // write of the window at the head of the port buffer
  assign write_pos = side_count[write_side][OFFSET_W-1:0];
  assign write_waiting = port_valid[port_head] && !side_done[write_side];
  assign write_ready = write_waiting && !bist_active;
  assign conflict = read_fire && (write_side == read_side) && (write_pos[0] == read_pos[0]);
  assign write_fire = write_ready && !conflict;
  assign write_ends = port_last[port_head] || (write_pos == '1);

  // the free entry at the write slot loads every cycle, so win_valid reaches only the valid bits
  always_ff @(posedge clk) begin
    if (!port_valid[port_write_slot]) begin
      for (int k = 0; k < SUBPIXELS; k++) begin
        port_fields[port_write_slot][k].depth <= win_data[32 * k + 16 +: DEPTH_W];
        port_fields[port_write_slot][k].valid <= win_data[32 * k + 12];
        port_fields[port_write_slot][k].index <= win_data[32 * k +: INDEX_W];
      end
      port_last[port_write_slot] <= win_last;
    end
  end

  always_comb begin
    port_valid_next = port_valid;
    if (accept) begin
      port_valid_next[port_write_slot] = 1'b1;
    end
    if (write_fire) begin
      port_valid_next[port_head] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
      port_write_slot <= 1'b0;
      port_head <= 1'b0;
      port_ready <= 1'b1;
      write_side <= 1'b0;
      side_done <= '0;
    end else begin
      port_valid <= port_valid_next;
      port_write_slot <= port_write_slot ^ accept;
      port_head <= port_head ^ write_fire;
      port_ready <= !(&port_valid_next);
      if (write_fire && write_ends) begin
        write_side <= !write_side;
      end
      for (int s = 0; s < 2; s++) begin
        if (write_fire && write_ends && write_side == 1'(s)) begin
          side_done[s] <= 1'b1;
        end else if (read_fire && read_ends && read_side == 1'(s)) begin
          side_done[s] <= 1'b0;
        end
      end
    end
  end

  // spare bits are written as zero
  always_comb begin
    for (int k = 0; k < SUBPIXELS; k++) begin
      port_window[32 * k +: 32] = {port_fields[port_head][k].depth, 3'b000, port_fields[port_head][k].valid,
                                   port_fields[port_head][k].index};
    end
  end

  // window counts and the read pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      side_count <= '0;
      read_side <= 1'b0;
      read_pos <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_fire && read_ends && read_side == 1'(s)) begin
          side_count[s] <= '0;
        end else if (write_fire && write_side == 1'(s)) begin
          side_count[s] <= side_count[s] + COUNT_W'(1);
        end
      end
      if (read_fire) begin
        if (read_ends) begin
          read_side <= !read_side;
          read_pos <= '0;
        end else begin
          read_pos <= read_pos + OFFSET_W'(1);
        end
      end
    end
  end

  // read pipeline, data valid three cycles after the request
  logic [READ_LATENCY-1:0] read_valid_pipe;
  logic [READ_LATENCY-1:0] read_last_pipe;
  logic read_side_d1;
  logic read_pair_d1;
  logic write_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_pipe <= '0;
      write_d1 <= 1'b0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[READ_LATENCY-2:0], read_fire};
      write_d1 <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    read_last_pipe <= {read_last_pipe[READ_LATENCY-2:0], read_ends};
    read_side_d1 <= read_side;
    read_pair_d1 <= read_pos[0];
  end

  // A window that cannot be written waits for a read, so only the intake can end its wait.
  assign busy = (|read_valid_pipe) || write_d1 || write_waiting;

  // macro accesses, macro m is side m[2], pair m[1], half m[0]
  logic [1:0][1:0] pair_access;
  logic [1:0][1:0] pair_write;
  logic [1:0][1:0][5:0] pair_addr;

  for (genvar s = 0; s < 2; s++) begin : g_side_access
    for (genvar p = 0; p < 2; p++) begin : g_pair_access
      assign pair_write[s][p] = write_fire && write_side == 1'(s) && write_pos[0] == 1'(p);
      assign pair_access[s][p] = pair_write[s][p] || (read_fire && read_side == 1'(s) && read_pos[0] == 1'(p));
      assign pair_addr[s][p] = pair_write[s][p] ? write_pos[OFFSET_W-1:1] : read_pos[OFFSET_W-1:1];
    end
  end

  // side clocks run for an access and the two cycles after it, in reset and in BIST
  logic [1:0] side_clk;
  logic [1:0] side_enable;
  logic [1:0] access_d1;
  logic [1:0] read_d1;
  logic [1:0] read_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_d1 <= '0;
      read_d1 <= '0;
      read_d2 <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        access_d1[s] <= |pair_access[s];
        read_d1[s] <= read_fire && read_side == 1'(s);
      end
      read_d2 <= read_d1;
    end
  end

  // The enable looks only at registers, so it does not wait for the intake's request. The
  // side clock also runs while a readable window waits for its measurement.
  for (genvar s = 0; s < 2; s++) begin : g_side_clock
    assign side_enable[s] = rst || bist_active || access_d1[s] || read_d2[s] ||
                            (port_valid[port_head] && !side_done[s] && write_side == 1'(s)) ||
                            (readable && read_side == 1'(s));
  end

  sfu_clock_gate u_cg_side0 (
    .clk         (clk),
    .enable      (side_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[0])
  );

  sfu_clock_gate u_cg_side1 (
    .clk         (clk),
    .enable      (side_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[1])
  );

  // macros
  logic [7:0][HALF_W-1:0] macro_rd_data;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    sfu_win_wrap u_wrap (
      .clk            (side_clk[m / 4]),
      .acc_valid      (pair_access[m / 4][(m / 2) % 2]),
      .acc_write      (pair_write[m / 4][(m / 2) % 2]),
      .acc_addr       (pair_addr[m / 4][(m / 2) % 2]),
      .acc_wdata      (port_window[(m % 2) * HALF_W +: HALF_W]),
      .rd_data        (macro_rd_data[m]),
      .bist_clk       (bist_clk),
      .bist_active    (bist_active),
      .bist_start     (bist_start),
      .bist_en        (bist_en),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_bit       (bist_bit),
      .bist_bg        (bist_bg),
      .bist_cmp       (bist_cmp),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[m])
    );
  end

  // read data register after the pair select
  // The macros drive the pair read two cycles ago, and only the selected 512 bits are
  // registered. Each group of 64 bits has its own copy of the select, so that no select
  // register drives more than 64 multiplexers.
  localparam int GROUP_W = 64;
  localparam int GROUPS = WIN_W / GROUP_W;

  logic [GROUPS-1:0] select_side;
  logic [GROUPS-1:0] select_pair;
  logic [WIN_W-1:0] read_data;

  always_ff @(posedge clk) begin
    select_side <= {GROUPS{read_side_d1}};
    select_pair <= {GROUPS{read_pair_d1}};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_read_group
    localparam int HALF = (g * GROUP_W) / HALF_W;
    localparam int OFFSET = (g * GROUP_W) % HALF_W;

    always_ff @(posedge clk) begin
      if (read_valid_pipe[READ_LATENCY-2]) begin
        read_data[g * GROUP_W +: GROUP_W] <= macro_rd_data[{select_side[g], select_pair[g], 1'(HALF)}][OFFSET +: GROUP_W];
      end
    end
  end

  assign rd_data = read_data;
  assign rd_last = read_last_pipe[READ_LATENCY-1];

  // invariants
  for (genvar s = 0; s < 2; s++) begin : g_enable_check
    assert property (@(posedge clk) disable iff (rst) !(|pair_access[s]) || side_enable[s])
      else $error("side access with its clock stopped");
  end
  assert property (@(posedge clk) disable iff (rst) !(read_fire && write_fire && write_side == read_side && write_pos[0] == read_pos[0]))
    else $error("read and write on one pair");
  assert property (@(posedge clk) disable iff (rst) !(accept && port_valid[port_write_slot]))
    else $error("window port buffer overrun");
  assert property (@(posedge clk) disable iff (rst) side_count[0] <= COUNT_W'(TILE_PIXELS) && side_count[1] <= COUNT_W'(TILE_PIXELS))
    else $error("side count beyond a tile");

endmodule
