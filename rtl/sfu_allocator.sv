// Allocator
// The allocator takes at most one unmatched pixel a cycle from the lanes, round
// robin, and appends it at the index at the head of the free queue. The index enters
// one of the allocator's entries of the in-flight set, the record goes to the bank
// arbiter, and an append event goes out, each through its own two-place buffer. When
// no index is free anywhere the pixel is dropped with a map-full event instead.
module sfu_allocator
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear_active,
  input  logic [ROW_W-1:0] clear_row,
  input  logic [STAMP_W-1:0] frame_stamp,
  input  logic [LANES-1:0] app_valid,
  output logic [LANES-1:0] app_ready,
  input  append_t [LANES-1:0] app_data,
  input  logic idx_req,
  output logic idx_grant,
  output logic idx_full,
  output logic [INDEX_W-1:0] idx_index,
  input  logic free_valid,
  output logic free_ready,
  input  logic [INDEX_W-1:0] free_index,
  output logic wr_valid,
  output logic [INDEX_W-1:0] wr_index,
  output logic [REC_W-1:0] wr_data,
  input  logic wr_grant,
  output logic ins_valid,
  output logic [2:0] ins_entry,
  output logic [INDEX_W-1:0] ins_index,
  output logic rel_valid,
  output logic [2:0] rel_entry,
  output logic evt_valid,
  input  logic evt_ready,
  output event_t evt_data,
  output logic bm_rd_en,
  output logic [5:0] bm_rd_addr,
  input  logic [63:0] bm_rd_data,
  output logic bm_wr_en,
  output logic [5:0] bm_wr_addr,
  output logic [63:0] bm_wr_data,
  output logic busy
);

  // free queue and bitmap
  logic pop;
  logic queue_valid;
  logic [INDEX_W-1:0] queue_head;
  logic map_full;
  logic refill_busy;

  sfu_alloc_refill u_refill (
    .clk          (clk),
    .rst          (rst),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .pop          (pop),
    .queue_valid  (queue_valid),
    .queue_head   (queue_head),
    .map_full     (map_full),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_index   (free_index),
    .bm_rd_en     (bm_rd_en),
    .bm_rd_addr   (bm_rd_addr),
    .bm_rd_data   (bm_rd_data),
    .bm_wr_en     (bm_wr_en),
    .bm_wr_addr   (bm_wr_addr),
    .bm_wr_data   (bm_wr_data),
    .busy         (refill_busy)
  );

  // lane choice, round robin after the lane taken last
  logic [LANE_W-1:0] last_lane;
  logic [LANE_W-1:0] lane;
  logic lane_found;

  always_comb begin
    lane = last_lane;
    lane_found = 1'b0;
    for (int step = LANES; step >= 1; step--) begin
      for (int l = 0; l < LANES; l++) begin
        if (l == (int'(last_lane) + step) % LANES && app_valid[l]) begin
          lane = LANE_W'(l);
          lane_found = 1'b1;
        end
      end
    end
  end

  // buffer state
  logic write_valid;
  logic write_spare_valid;
  logic event_valid;
  logic event_spare_valid;
  logic [ALLOC_TAGS-1:0] entry_busy;

  // lowest free entry
  logic [2:0] entry;
  logic entry_found;

  always_comb begin
    entry = '0;
    entry_found = 1'b0;
    for (int e = ALLOC_TAGS - 1; e >= 0; e--) begin
      if (!entry_busy[e]) begin
        entry = 3'(e);
        entry_found = 1'b1;
      end
    end
  end

  // accept: a load goes before an append, a drop needs only event room
  logic take_append;
  logic take_drop;

  assign idx_grant = idx_req && queue_valid;
  assign idx_full = idx_req && map_full;
  assign idx_index = queue_head;

  assign take_drop = lane_found && map_full && !event_spare_valid;
  assign take_append = lane_found && queue_valid && !idx_req && !write_spare_valid && !event_spare_valid && entry_found;
  assign pop = idx_grant || take_append;

  always_comb begin
    app_ready = '0;
    app_ready[lane] = take_append || take_drop;
  end

  assign ins_valid = take_append;
  assign ins_entry = entry;
  assign ins_index = queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= LANE_W'(LANES - 1);
    end else if (take_append || take_drop) begin
      last_lane <= lane;
    end
  end

  // record write, output register and spare
  logic [INDEX_W-1:0] write_spare_index;
  logic [REC_W-1:0] write_spare_data;
  logic [2:0] write_spare_entry;
  logic [2:0] write_entry;
  logic write_advance;

  assign write_advance = write_valid && wr_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_spare_valid <= 1'b0;
    end else if (write_spare_valid) begin
      if (write_advance) begin
        write_spare_valid <= 1'b0;
      end
    end else if (take_append) begin
      write_valid <= 1'b1;
      write_spare_valid <= write_valid && !write_advance;
    end else if (write_advance) begin
      write_valid <= 1'b0;
    end

    if (write_spare_valid ? write_advance : take_append && (!write_valid || write_advance)) begin
      wr_index <= write_spare_valid ? write_spare_index : queue_head;
      wr_data <= write_spare_valid ? write_spare_data : app_data[lane].rec;
      write_entry <= write_spare_valid ? write_spare_entry : entry;
    end
    if (take_append && write_valid && !write_advance) begin
      write_spare_index <= queue_head;
      write_spare_data <= app_data[lane].rec;
      write_spare_entry <= entry;
    end
  end

  assign wr_valid = write_valid;

  // entry release the cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_entry <= '0;
      entry_busy <= '0;
    end else begin
      rel_valid <= write_advance;
      rel_entry <= write_entry;
      for (int e = 0; e < ALLOC_TAGS; e++) begin
        if (take_append && entry == 3'(e)) begin
          entry_busy[e] <= 1'b1;
        end else if (rel_valid && rel_entry == 3'(e)) begin
          entry_busy[e] <= 1'b0;
        end
      end
    end
  end

  // events, output register and spare
  event_t new_event;
  event_t event_spare;
  logic event_advance;

  always_comb begin
    new_event = '0;
    new_event.kind = take_append ? EVT_APPEND : EVT_MAP_FULL;
    new_event.index = take_append ? queue_head : '0;
    new_event.stamp = frame_stamp;
    new_event.seq = app_data[lane].seq;
  end

  assign event_advance = event_valid && evt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_spare_valid <= 1'b0;
    end else if (event_spare_valid) begin
      if (event_advance) begin
        event_spare_valid <= 1'b0;
      end
    end else if (take_append || take_drop) begin
      event_valid <= 1'b1;
      event_spare_valid <= event_valid && !event_advance;
    end else if (event_advance) begin
      event_valid <= 1'b0;
    end

    if (event_spare_valid ? event_advance : (take_append || take_drop) && (!event_valid || event_advance)) begin
      evt_data <= event_spare_valid ? event_spare : new_event;
    end
    if ((take_append || take_drop) && event_valid && !event_advance) begin
      event_spare <= new_event;
    end
  end

  assign evt_valid = event_valid;

  assign busy = write_valid || event_valid || rel_valid || refill_busy;

  // allocator ownership
  assert property (@(posedge clk) disable iff (rst) ins_valid |-> !entry_busy[ins_entry]);
  assert property (@(posedge clk) disable iff (rst) $onehot0(app_ready));

endmodule
