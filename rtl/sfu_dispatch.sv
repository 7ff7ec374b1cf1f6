// Dispatch hands gated pixels, in order, to the lanes round robin.
// The pixel at the head is checked against the in-flight set together with
// the sweeper's and the map-manager port's indices, and in the same cycle it
// either goes to a lane with its candidates entering the set, or stalls.
module sfu_dispatch
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // gated pixels
  input  logic in_valid,
  output logic in_ready,
  input  pixel_t in_pixel,

  // lanes
  output logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0][SLOT_W-1:0] lane_slot,
  output pixel_t lane_pixel,

  // lane removals
  input  logic [LANES-1:0] pick_valid,
  input  logic [LANES-1:0][SLOT_W-1:0] pick_slot,
  input  logic [LANES-1:0] pick_keep_valid,
  input  logic [LANES-1:0][1:0] pick_keep_cand,
  input  logic [LANES-1:0] rel_valid,
  input  logic [LANES-1:0][SLOT_W-1:0] rel_slot,

  // sweeper
  input  logic sw_check_valid,
  input  logic [INDEX_W-1:0] sw_check_index,
  input  logic sw_check_entry,
  output logic sw_check_grant,
  input  logic sw_rel_valid,
  input  logic sw_rel_entry,

  // map-manager port
  input  logic mm_check_valid,
  input  logic [INDEX_W-1:0] mm_check_index,
  input  logic mm_check_entry,
  output logic mm_check_grant,
  input  logic mm_ins_valid,
  input  logic mm_ins_entry,
  input  logic [INDEX_W-1:0] mm_ins_index,
  input  logic mm_rel_valid,
  input  logic mm_rel_entry,

  // allocator
  input  logic al_ins_valid,
  input  logic [2:0] al_ins_entry,
  input  logic [INDEX_W-1:0] al_ins_index,
  input  logic al_rel_valid,
  input  logic [2:0] al_rel_entry,

  output logic inflight_empty,
  output logic busy
);

  // head register
  pixel_t head;
  logic head_valid;
  logic head_load;
  logic admit;

  assign head_load = !head_valid || admit;
  assign in_ready = head_load;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= in_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= in_valid;
    end
  end

  assign lane_pixel = head;
  assign busy = head_valid;

  // lane choice, from the lane after the last one served
  logic [LANE_W-1:0] first_lane;
  logic [LANES-1:0] ready_rotated;
  logic [LANES-1:0] chosen_rotated;
  logic [LANES-1:0] chosen;

  assign ready_rotated = LANES'({lane_ready, lane_ready} >> first_lane);
  assign chosen_rotated = ready_rotated & (~ready_rotated + 1'b1);
  assign chosen = LANES'(({chosen_rotated, chosen_rotated} << first_lane) >> LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_lane <= '0;
    end else if (admit) begin
      for (int l = 0; l < LANES; l++) begin
        if (chosen[l]) begin
          first_lane <= LANE_W'((l + 1) % LANES);
        end
      end
    end
  end

  // in-flight set
  logic head_hit;
  logic sw_hit;
  logic mm_hit;
  logic sw_head;
  logic sw_next;
  logic mm_head;
  logic pass;

  sfu_scoreboard u_scoreboard (
    .clk             (clk),
    .rst             (rst),
    .head_valid      (head_valid),
    .head_cand       (head.cand),
    .next_cand       (in_pixel.cand),
    .head_load       (head_load),
    .head_hit        (head_hit),
    .lane_write      (lane_ready & {LANES{head_valid}}),
    .lane_write_slot (lane_slot),
    .lane_commit     (lane_valid),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_keep_valid (pick_keep_valid),
    .pick_keep_cand  (pick_keep_cand),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .sw_valid        (sw_check_valid),
    .sw_index        (sw_check_index),
    .sw_entry        (sw_check_entry),
    .sw_hit          (sw_hit),
    .sw_head         (sw_head),
    .sw_next         (sw_next),
    .sw_insert       (sw_check_grant),
    .sw_rel_valid    (sw_rel_valid),
    .sw_rel_entry    (sw_rel_entry),
    .mm_valid        (mm_check_valid),
    .mm_index        (mm_check_index),
    .mm_entry        (mm_check_entry),
    .mm_hit          (mm_hit),
    .mm_head         (mm_head),
    .mm_insert       (mm_check_grant),
    .mm_ins_valid    (mm_ins_valid),
    .mm_ins_entry    (mm_ins_entry),
    .mm_ins_index    (mm_ins_index),
    .mm_rel_valid    (mm_rel_valid),
    .mm_rel_entry    (mm_rel_entry),
    .al_ins_valid    (al_ins_valid),
    .al_ins_entry    (al_ins_entry),
    .al_ins_index    (al_ins_index),
    .al_rel_valid    (al_rel_valid),
    .al_rel_entry    (al_rel_entry),
    .empty           (inflight_empty)
  );

  // grants: map-manager port, then pixel, then sweeper
  assign mm_check_grant = mm_check_valid && !mm_hit;

  assign pass = head_valid && !head_hit && !(mm_check_valid && mm_head);
  assign lane_valid = chosen & {LANES{pass}};
  assign admit = pass && |lane_ready;

  // The sweeper also yields to a head pixel that waits and to the pixel offered
  // behind it. Its entry lives about eight cycles, and an index that it took
  // just ahead of the pixel stream stalled every pixel behind it.
  assign sw_check_grant = sw_check_valid && !sw_hit && !(mm_check_valid && sw_check_index == mm_check_index) && !(head_valid && sw_head) && !(in_valid && sw_next);

  // pixel checks
  function automatic logic candidates_distinct(input cand_t [CANDS-1:0] cand);
    logic repeated;
    repeated = 1'b0;
    for (int a = 0; a < CANDS; a++) begin
      for (int b = a + 1; b < CANDS; b++) begin
        repeated = repeated | (cand[a].valid && cand[b].valid && cand[a].index == cand[b].index);
      end
    end
    return !repeated;
  endfunction

  a_lane_onehot: assert property (@(posedge clk) disable iff (rst) (lane_valid & (lane_valid - 1'b1)) == '0)
    else $error("pixel offered to two lanes");

  a_lane_ready: assert property (@(posedge clk) disable iff (rst) (lane_valid & ~lane_ready) == '0)
    else $error("pixel offered to a lane that is not ready");

  a_distinct: assert property (@(posedge clk) disable iff (rst) !in_valid || candidates_distinct(in_pixel.cand))
    else $error("gated pixel repeats a candidate index");

endmodule
