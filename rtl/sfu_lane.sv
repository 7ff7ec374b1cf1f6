// Fusion lane. A pixel is held in one of eight slots from admission until its
// fused record is written or it is handed to the allocator. The valid
// candidates of each pixel are read in order of admission, one a cycle, and
// the records are tested as they return. After the last test the lane picks
// the best match and blends it into the slot, one field at a time, and the
// slot then serves as its write buffer until the bank takes the write.
module sfu_lane
  import sfu_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic signed [MNORM_W-1:0] normal_gate,
  input  logic [STAMP_W-1:0] frame_stamp,

  // pixels from dispatch
  input  logic in_valid,
  output logic in_ready,
  output logic [SLOT_W-1:0] in_slot,
  input  pixel_t in_pixel,

  // in-flight set
  output logic pick_valid,
  output logic [SLOT_W-1:0] pick_slot,
  output logic pick_keep_valid,
  output logic [1:0] pick_keep_cand,
  output logic rel_valid,
  output logic [SLOT_W-1:0] rel_slot,

  // bank reads
  output logic rd_valid,
  output logic [INDEX_W-1:0] rd_index,
  input  logic rd_grant,
  input  logic [REC_W-1:0] rd_data,

  // bank writes
  output logic wr_valid,
  output logic [INDEX_W-1:0] wr_index,
  output logic [REC_W-1:0] wr_data,
  input  logic wr_grant,

  // appends to the allocator
  output logic app_valid,
  input  logic app_ready,
  output append_t app_data,

  output logic busy
);

  // lane clock
  logic lane_clk;

  sfu_clock_gate u_cg (
    .clk         (clk),
    .enable      (rst || in_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // slot storage: the pixel, then its fused record
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0][31:0] slot_seq;
  logic [SLOTS-1:0][2:0][POS_W-1:0] slot_position;
  logic [SLOTS-1:0][2:0][MNORM_W-1:0] slot_normal;
  logic [SLOTS-1:0][RRAD_W-1:0] slot_radius;
  logic [SLOTS-1:0][CONF_W-1:0] slot_weight;
  logic [SLOTS-1:0][CANDS-1:0] slot_cand_valid;
  logic [SLOTS-1:0][CANDS-1:0][INDEX_W-1:0] slot_cand_index;

  logic fused_valid;
  logic [SLOT_W-1:0] fused_slot;
  logic [1:0] fused_cand;
  logic [CONF_W-1:0] fused_conf;
  logic fused_position_valid;
  logic [SLOT_W-1:0] fused_position_slot;
  logic [1:0] fused_position_axis;
  logic [POS_W-1:0] fused_position;
  logic fused_radius_valid;
  logic [SLOT_W-1:0] fused_radius_slot;
  logic [RRAD_W-1:0] fused_radius;
  logic fused_normal_valid;
  logic [SLOT_W-1:0] fused_normal_slot;
  logic [1:0] fused_normal_axis;
  logic [RNORM_W-1:0] fused_normal;
  logic blend_valid;

  // admission
  // The pixel bus is registered every cycle, so the late in_valid only sets
  // admit_valid, and the slot is filled from the register a cycle later.
  logic take;
  logic [2:0] take_history;
  logic admit_valid;
  logic [SLOT_W-1:0] admit_slot;
  pixel_t admit_pixel;
  logic [7:0] measured_weight;

  always_comb begin
    in_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!occupied[s]) begin
        in_slot = SLOT_W'(s);
      end
    end
  end

  assign in_ready = !rst && !(&occupied) && !(|take_history);
  assign take = in_valid && in_ready;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      take_history <= '0;
      admit_valid <= 1'b0;
    end else begin
      take_history <= {take_history[1:0], take};
      admit_valid <= take;
    end
  end

  always_ff @(posedge lane_clk) begin
    admit_slot <= in_slot;
    admit_pixel <= in_pixel;
  end

  // w = max(1, weight >> 4)
  logic [7:0] weight_shifted;

  assign weight_shifted = admit_pixel.meas.weight[WEIGHT_W-1:4];
  assign measured_weight = weight_shifted == '0 ? 8'd1 : weight_shifted;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (admit_valid && admit_slot == SLOT_W'(s)) begin
          occupied[s] <= 1'b1;
        end else if (rel_valid && rel_slot == SLOT_W'(s)) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (admit_valid && admit_slot == SLOT_W'(s)) begin
        slot_seq[s] <= admit_pixel.seq;
        slot_position[s] <= {admit_pixel.meas.pz, admit_pixel.meas.py, admit_pixel.meas.px};
        slot_normal[s] <= {admit_pixel.meas.nz, admit_pixel.meas.ny, admit_pixel.meas.nx};
        slot_radius[s] <= admit_pixel.meas.radius[MRAD_W-1:4];
        slot_weight[s] <= {1'b0, measured_weight};
        for (int c = 0; c < CANDS; c++) begin
          slot_cand_valid[s][c] <= admit_pixel.cand[c].valid;
          slot_cand_index[s][c] <= admit_pixel.cand[c].index;
        end
      end else begin
        if (blend_valid && pick_slot == SLOT_W'(s)) begin
          slot_weight[s] <= fused_conf;
        end
        for (int i = 0; i < 3; i++) begin
          if (fused_position_valid && fused_position_slot == SLOT_W'(s)
              && fused_position_axis == 2'(i)) begin
            slot_position[s][i] <= fused_position;
          end
          if (fused_normal_valid && fused_normal_slot == SLOT_W'(s)
              && fused_normal_axis == 2'(i)) begin
            slot_normal[s][i] <= MNORM_W'($signed(fused_normal));
          end
        end
        if (fused_radius_valid && fused_radius_slot == SLOT_W'(s)) begin
          slot_radius[s] <= fused_radius;
        end
      end
    end
  end

  // pixels waiting for their reads, in order of admission
  logic order_empty;
  logic [SLOT_W-1:0] order_head;
  logic order_push;
  logic order_pop;

  sfu_lane_queue #(.WIDTH(SLOT_W), .DEPTH(SLOTS)) u_order (
    .clk       (lane_clk),
    .rst       (rst),
    .push      (order_push),
    .push_data (admit_slot),
    .pop       (order_pop),
    .empty     (order_empty),
    .head      (order_head)
  );

  // pixel being read: candidates 0 to 3 on consecutive cycles
  logic current_valid;
  logic [SLOT_W-1:0] current_slot;
  logic [CANDS-1:0] current_remaining;
  logic [CANDS-1:0][INDEX_W-1:0] current_index;
  logic current_first;
  logic [1:0] next_cand;
  logic next_last;
  logic issue;
  logic current_free;
  logic load_queued;
  logic load_admitted;

  always_comb begin
    next_cand = '0;
    for (int c = CANDS - 1; c >= 0; c--) begin
      if (current_remaining[c]) begin
        next_cand = 2'(c);
      end
    end
  end

  assign next_last = (current_remaining & ~(CANDS'(1) << next_cand)) == '0;

  // a newly admitted pixel skips the queue when nothing is ahead of it
  assign current_free = !current_valid || (issue && next_last);
  assign load_queued = current_free && !order_empty;
  assign load_admitted = current_free && order_empty && admit_valid;
  assign order_pop = load_queued;
  assign order_push = admit_valid && !load_admitted;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= load_queued || load_admitted;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (load_queued) begin
      current_slot <= order_head;
      current_remaining <= slot_cand_valid[order_head];
      current_index <= slot_cand_index[order_head];
      current_first <= 1'b1;
    end else if (load_admitted) begin
      current_slot <= admit_slot;
      for (int c = 0; c < CANDS; c++) begin
        current_remaining[c] <= admit_pixel.cand[c].valid;
        current_index[c] <= admit_pixel.cand[c].index;
      end
      current_first <= 1'b1;
    end else if (issue) begin
      current_remaining[next_cand] <= 1'b0;
      current_first <= 1'b0;
    end
  end

  // a pixel without candidates takes one empty request so that it is picked in order
  typedef struct packed {
    logic null_entry;
    logic [SLOT_W-1:0] slot;
    logic [1:0] cand;
    logic first;
    logic last;
    logic [INDEX_W-1:0] index;
  } request_t;

  logic request_pending;
  logic request_null;
  logic [SLOT_W-1:0] request_slot;
  logic [1:0] request_cand;
  logic request_first;
  logic request_last;
  logic request_open;
  logic request_done;
  logic request_ready;
  request_t issued;
  request_t request;
  logic [1:0] last_gap;

  // The blend takes one pick every four cycles, so the last read of a pixel
  // waits until four cycles after the last read of the pixel before it. This
  // only bites when contention has bunched the pixels up.
  assign request_open = !request_last || last_gap == '0;
  assign request_done = request_pending && request_open && (request_null || rd_grant);
  assign issue = request_ready && current_valid;
  assign rd_valid = request_pending && !request_null && request_open;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      last_gap <= '0;
    end else if (request_done && request_last) begin
      last_gap <= 2'd3;
    end else if (last_gap != '0) begin
      last_gap <= last_gap - 2'd1;
    end
  end

  // request register with a spare entry
  // The spare lets the next candidate leave the current pixel without waiting
  // for this cycle's grant, so the grant only reaches the request register.
  assign issued = '{null_entry: current_remaining == '0,
                    slot: current_slot,
                    cand: next_cand,
                    first: current_first,
                    last: next_last,
                    index: current_index[next_cand]};

  sfu_skid #(
    .WIDTH ($bits(request_t))
  ) u_request (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (current_valid),
    .in_ready  (request_ready),
    .in_data   (issued),
    .out_valid (request_pending),
    .out_ready (request_open && (request_null || rd_grant)),
    .out_data  (request)
  );

  assign request_null = request.null_entry;
  assign request_slot = request.slot;
  assign request_cand = request.cand;
  assign request_first = request.first;
  assign request_last = request.last;
  assign rd_index = request.index;

  // returning reads, data in cycle g + 5
  typedef struct packed {
    logic null_entry;
    logic [SLOT_W-1:0] slot;
    logic [1:0] cand;
    logic first;
    logic last;
  } return_tag_t;

  logic [4:0] return_valid;
  return_tag_t [4:0] return_tag;
  logic [2:0][MNORM_W-1:0] test_normal;
  logic [7:0] test_weight;
  record_t returned;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[3:0], request_done};
    end
  end

  always_ff @(posedge lane_clk) begin
    return_tag <= {return_tag[3:0], return_tag_t'{null_entry: request_null,
                                                  slot: request_slot,
                                                  cand: request_cand,
                                                  first: request_first,
                                                  last: request_last}};
    test_normal <= slot_normal[return_tag[3].slot];
    test_weight <= slot_weight[return_tag[3].slot][7:0];
  end

  assign returned = rd_data;

  // match test and pick
  logic pick_matched;
  logic [1:0] pick_cand;
  logic [7:0] pick_weight;
  logic [2:0][RNORM_W-1:0] pick_measured;
  logic [CONF_W-1:0] best_conf;
  logic [2:0][RNORM_W-1:0] best_normal;
  logic [2:0][POS_W-1:0] best_position;
  logic [RRAD_W-1:0] best_radius;
  logic test_busy;

  sfu_lane_test u_test (
    .clk           (lane_clk),
    .rst           (rst),
    .normal_gate   (normal_gate),
    .in_valid      (return_valid[4]),
    .in_null       (return_tag[4].null_entry),
    .in_slot       (return_tag[4].slot),
    .in_cand       (return_tag[4].cand),
    .in_first      (return_tag[4].first),
    .in_last       (return_tag[4].last),
    .in_record     (returned),
    .in_normal     (test_normal),
    .in_weight     (test_weight),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .pick_matched  (pick_matched),
    .pick_cand     (pick_cand),
    .pick_weight   (pick_weight),
    .pick_measured (pick_measured),
    .best_conf     (best_conf),
    .best_normal   (best_normal),
    .best_position (best_position),
    .best_radius   (best_radius),
    .busy          (test_busy)
  );

  assign pick_keep_valid = pick_matched;
  assign pick_keep_cand = pick_cand;

  // blend weight of every live candidate
  logic [CANDS-1:0][18:0] complement;
  logic fresh_valid;
  logic [1:0] fresh_cand;
  logic [18:0] fresh_value;
  logic divide_busy;

  sfu_lane_divide u_divide (
    .clk            (lane_clk),
    .rst            (rst),
    .in_valid       (return_valid[4] && !return_tag[4].null_entry && returned.valid),
    .in_cand        (return_tag[4].cand),
    .in_conf        (returned.conf),
    .in_weight      (test_weight),
    .out_complement (complement),
    .out_fresh_valid (fresh_valid),
    .out_fresh_cand  (fresh_cand),
    .out_fresh_value (fresh_value),
    .busy           (divide_busy)
  );

  // blend of matched pixels
  logic blend_busy;

  assign blend_valid = pick_valid && pick_matched;

  sfu_lane_blend u_blend (
    .clk              (lane_clk),
    .rst              (rst),
    .in_valid         (blend_valid),
    .in_slot          (pick_slot),
    .in_cand          (pick_cand),
    .in_conf          (best_conf),
    .in_normal        (best_normal),
    .in_position      (best_position),
    .in_radius        (best_radius),
    .in_weight        (pick_weight),
    .in_measured      (pick_measured),
    .slot_position    (slot_position),
    .slot_radius      (slot_radius),
    .complement       (complement),
    .fresh_valid      (fresh_valid),
    .fresh_cand       (fresh_cand),
    .fresh_value      (fresh_value),
    .conf_value       (fused_conf),
    .position_valid   (fused_position_valid),
    .position_slot    (fused_position_slot),
    .position_axis    (fused_position_axis),
    .position_value   (fused_position),
    .radius_valid     (fused_radius_valid),
    .radius_slot      (fused_radius_slot),
    .radius_value     (fused_radius),
    .normal_valid     (fused_normal_valid),
    .normal_slot      (fused_normal_slot),
    .normal_axis      (fused_normal_axis),
    .normal_value     (fused_normal),
    .out_valid        (fused_valid),
    .out_slot         (fused_slot),
    .out_cand         (fused_cand),
    .busy             (blend_busy)
  );

  // write-back of fused slots
  // A record whose write port is free goes out in the cycle of its last fields,
  // the normal's and the position's z, which come from the blend and not yet from
  // the slot.
  logic write_empty;
  logic [SLOT_W+1:0] write_head;
  logic write_pop;
  logic write_direct;
  logic write_load;
  logic [SLOT_W-1:0] write_head_slot;
  logic [1:0] write_head_cand;
  logic [SLOT_W-1:0] write_source_slot;
  logic [1:0] write_source_cand;
  logic [SLOT_W-1:0] write_slot;
  record_t write_record;

  // The port loads only while it is empty, so the bank grant never reaches the wide
  // load; a lane writes at most once every four cycles, so the gap after a grant costs
  // nothing.
  assign write_pop = !wr_valid && !write_empty;
  assign write_direct = fused_valid && !wr_valid && write_empty;
  assign write_load = write_pop || write_direct;

  sfu_lane_queue #(.WIDTH(SLOT_W + 2), .DEPTH(SLOTS)) u_write (
    .clk       (lane_clk),
    .rst       (rst),
    .push      (fused_valid && !write_direct),
    .push_data ({fused_slot, fused_cand}),
    .pop       (write_pop),
    .empty     (write_empty),
    .head      (write_head)
  );

  assign write_head_slot = write_head[SLOT_W+1:2];
  assign write_head_cand = write_head[1:0];
  assign write_source_slot = write_direct ? fused_slot : write_head_slot;
  assign write_source_cand = write_direct ? fused_cand : write_head_cand;

  always_comb begin
    write_record.valid = 1'b1;
    write_record.stamp = frame_stamp;
    write_record.conf = slot_weight[write_source_slot];
    write_record.radius = slot_radius[write_source_slot];
    if (write_direct) begin
      write_record.nz = fused_normal;
      write_record.pz = fused_position;
    end else begin
      write_record.nz = slot_normal[write_source_slot][2][RNORM_W-1:0];
      write_record.pz = slot_position[write_source_slot][2];
    end
    write_record.ny = slot_normal[write_source_slot][1][RNORM_W-1:0];
    write_record.nx = slot_normal[write_source_slot][0][RNORM_W-1:0];
    write_record.py = slot_position[write_source_slot][1];
    write_record.px = slot_position[write_source_slot][0];
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (write_load) begin
      wr_valid <= 1'b1;
    end else if (wr_grant) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_load) begin
      write_slot <= write_source_slot;
      wr_index <= slot_cand_index[write_source_slot][write_source_cand];
      wr_data <= write_record;
    end
  end

  // appends, handed over in order of pick
  logic append_empty;
  logic [SLOT_W-1:0] append_head;
  logic append_load;
  logic [SLOT_W-1:0] app_slot;
  logic app_take;
  append_t append_next;

  sfu_lane_queue #(.WIDTH(SLOT_W), .DEPTH(SLOTS)) u_append (
    .clk       (lane_clk),
    .rst       (rst),
    .push      (pick_valid && !pick_matched),
    .push_data (pick_slot),
    .pop       (append_load),
    .empty     (append_empty),
    .head      (append_head)
  );

  assign app_take = app_valid && app_ready;
  assign append_load = (!app_valid || app_take) && !append_empty;

  always_comb begin
    append_next.seq = slot_seq[append_head];
    append_next.rec.valid = 1'b1;
    append_next.rec.stamp = frame_stamp;
    append_next.rec.conf = slot_weight[append_head];
    append_next.rec.radius = slot_radius[append_head];
    append_next.rec.nz = slot_normal[append_head][2][MNORM_W-1:6];
    append_next.rec.ny = slot_normal[append_head][1][MNORM_W-1:6];
    append_next.rec.nx = slot_normal[append_head][0][MNORM_W-1:6];
    append_next.rec.pz = slot_position[append_head][2];
    append_next.rec.py = slot_position[append_head][1];
    append_next.rec.px = slot_position[append_head][0];
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      app_valid <= 1'b0;
    end else if (append_load) begin
      app_valid <= 1'b1;
    end else if (app_take) begin
      app_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (append_load) begin
      app_slot <= append_head;
      app_data <= append_next;
    end
  end

  // slot release, one a cycle
  // A hand-off releases its slot in the same cycle. A write release that meets
  // it waits in release_pending, and its entry leaves a cycle late, which only
  // delays a check of the same index. The write of the cycle before goes first,
  // so only a hand-off ever delays a release.
  logic release_write;
  logic [SLOT_W-1:0] release_write_slot;
  logic [SLOTS-1:0] release_pending;
  logic [SLOT_W-1:0] pending_slot;

  always_comb begin
    pending_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (release_pending[s]) begin
        pending_slot = SLOT_W'(s);
      end
    end
  end

  assign rel_valid = app_take || release_write || |release_pending;

  always_comb begin
    if (app_take) begin
      rel_slot = app_slot;
    end else if (release_write) begin
      rel_slot = release_write_slot;
    end else begin
      rel_slot = pending_slot;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      release_write <= 1'b0;
      release_pending <= '0;
    end else begin
      release_write <= wr_valid && wr_grant;
      for (int s = 0; s < SLOTS; s++) begin
        if (release_write && app_take && release_write_slot == SLOT_W'(s)) begin
          release_pending[s] <= 1'b1;
        end else if (!app_take && !release_write && pending_slot == SLOT_W'(s)) begin
          release_pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    release_write_slot <= write_slot;
  end

  assign busy = |occupied || |take_history || admit_valid || current_valid || request_pending
                || |return_valid || test_busy || divide_busy || blend_busy || wr_valid
                || release_write || |release_pending;

  // invariants
  assert property (@(posedge lane_clk) disable iff (rst)
                   in_valid |-> in_ready)
    else $error("lane %0d: pixel offered while not ready", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   admit_valid |-> !occupied[admit_slot])
    else $error("lane %0d: slot admitted twice", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   rd_valid |-> occupied[request_slot])
    else $error("lane %0d: read for a free slot", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   rd_valid && !rd_grant |=> rd_valid && $stable(rd_index))
    else $error("lane %0d: read request dropped", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   pick_valid |-> occupied[pick_slot])
    else $error("lane %0d: pick of a free slot", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   fused_valid |-> occupied[fused_slot])
    else $error("lane %0d: fused record for a free slot", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   fused_valid |-> fused_position_valid && fused_position_axis == 2'd2
                                   && fused_position_slot == fused_slot)
    else $error("lane %0d: last position component not beside the last normal component", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   wr_valid && !wr_grant |=> wr_valid && $stable(wr_index) && $stable(wr_data))
    else $error("lane %0d: write request dropped", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   wr_valid && wr_grant |-> !release_pending[write_slot]
                                            && !(release_write && release_write_slot == write_slot))
    else $error("lane %0d: slot written twice", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   app_valid && !app_ready |=> app_valid && $stable(app_data))
    else $error("lane %0d: append dropped", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   rel_valid |-> occupied[rel_slot])
    else $error("lane %0d: release of a free slot", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   !(pick_valid && rel_valid && pick_slot == rel_slot))
    else $error("lane %0d: pick and release of one slot in one cycle", LANE_ID);

  // every slot is picked once between admission and release
  logic [SLOTS-1:0] picked;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      picked <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pick_valid && pick_slot == SLOT_W'(s)) begin
          picked[s] <= 1'b1;
        end else if (rel_valid && rel_slot == SLOT_W'(s)) begin
          picked[s] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge lane_clk) disable iff (rst)
                   pick_valid |-> !picked[pick_slot])
    else $error("lane %0d: slot picked twice", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   rel_valid |-> picked[rel_slot])
    else $error("lane %0d: slot released before its pick", LANE_ID);
  assert property (@(posedge lane_clk) disable iff (rst)
                   fused_valid |-> picked[fused_slot])
    else $error("lane %0d: slot fused before its pick", LANE_ID);

endmodule
