// In-flight set: the indices that some unit may still write.
// Each entry keeps, besides its index and valid bit, a match bit that is set
// when its index equals a valid candidate of the head pixel. The match bits
// are computed a cycle ahead against the pixel about to enter the head
// register, so the head's check is an OR over registered bits. The sweeper's
// and map-manager port's indices arrive in the check cycle and are compared
// directly.
module sfu_scoreboard
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // head pixel and the pixel behind it
  input  logic head_valid,
  input  cand_t [CANDS-1:0] head_cand,
  input  cand_t [CANDS-1:0] next_cand,
  input  logic head_load,
  output logic head_hit,

  // lane inserts: every ready lane's offered slot is written, the chosen one is set
  input  logic [LANES-1:0] lane_write,
  input  logic [LANES-1:0][SLOT_W-1:0] lane_write_slot,
  input  logic [LANES-1:0] lane_commit,

  // lane removals
  input  logic [LANES-1:0] pick_valid,
  input  logic [LANES-1:0][SLOT_W-1:0] pick_slot,
  input  logic [LANES-1:0] pick_keep_valid,
  input  logic [LANES-1:0][1:0] pick_keep_cand,
  input  logic [LANES-1:0] rel_valid,
  input  logic [LANES-1:0][SLOT_W-1:0] rel_slot,

  // sweeper
  input  logic sw_valid,
  input  logic [INDEX_W-1:0] sw_index,
  input  logic sw_entry,
  output logic sw_hit,
  output logic sw_head,
  output logic sw_next,
  input  logic sw_insert,
  input  logic sw_rel_valid,
  input  logic sw_rel_entry,

  // map-manager port
  input  logic mm_valid,
  input  logic [INDEX_W-1:0] mm_index,
  input  logic mm_entry,
  output logic mm_hit,
  output logic mm_head,
  input  logic mm_insert,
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

  output logic empty
);

  // entry layout
  localparam int ALLOC_BASE = LANES * LANE_TAGS;
  localparam int SWEEP_BASE = ALLOC_BASE + ALLOC_TAGS;
  localparam int MM_BASE = SWEEP_BASE + SWEEP_TAGS;

  function automatic logic names_candidate(input logic [INDEX_W-1:0] index, input cand_t [CANDS-1:0] cand);
    logic hit;
    hit = 1'b0;
    for (int c = 0; c < CANDS; c++) begin
      hit = hit | (cand[c].valid && cand[c].index == index);
    end
    return hit;
  endfunction

  logic [TAGS-1:0][INDEX_W-1:0] entry_index;
  logic [TAGS-1:0] entry_valid;
  logic [TAGS-1:0] entry_match;

  // requester indices against both pixels
  logic mm_next;
  logic mm_ins_head;
  logic mm_ins_next;
  logic al_head;
  logic al_next;

  assign sw_head = names_candidate(sw_index, head_cand);
  assign sw_next = names_candidate(sw_index, next_cand);
  assign mm_head = names_candidate(mm_index, head_cand);
  assign mm_next = names_candidate(mm_index, next_cand);
  assign mm_ins_head = names_candidate(mm_ins_index, head_cand);
  assign mm_ins_next = names_candidate(mm_ins_index, next_cand);
  assign al_head = names_candidate(al_ins_index, head_cand);
  assign al_next = names_candidate(al_ins_index, next_cand);

  // Index and match bits of an entry are written whenever its owner presents
  // it, and only the valid bit waits for the grant. This keeps the grants off
  // the wide write enables. An owner presents only a free entry.
  logic [TAGS-1:0] write_en;
  logic [TAGS-1:0] set_valid;
  logic [TAGS-1:0] clear_valid;
  logic [TAGS-1:0][INDEX_W-1:0] write_index;
  logic [TAGS-1:0] write_match;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic picked;
      logic released;

      assign picked = pick_valid[l] && pick_slot[l] == SLOT_W'(s);
      assign released = rel_valid[l] && rel_slot[l] == SLOT_W'(s);

      for (genvar c = 0; c < CANDS; c++) begin : g_cand
        localparam int E = l * LANE_TAGS + s * CANDS + c;

        assign write_en[E] = lane_write[l] && lane_write_slot[l] == SLOT_W'(s);
        assign write_index[E] = head_cand[c].index;
        assign set_valid[E] = write_en[E] && lane_commit[l] && head_cand[c].valid;
        assign clear_valid[E] = (picked && !(pick_keep_valid[l] && pick_keep_cand[l] == 2'(c))) || released;

        // an admitted pixel is always followed by the next one in the head
        assign write_match[E] = names_candidate(head_cand[c].index, next_cand);
      end
    end
  end

  for (genvar k = 0; k < ALLOC_TAGS; k++) begin : g_alloc
    localparam int E = ALLOC_BASE + k;

    assign write_en[E] = al_ins_valid && al_ins_entry == 3'(k);
    assign write_index[E] = al_ins_index;
    assign set_valid[E] = write_en[E];
    assign clear_valid[E] = al_rel_valid && al_rel_entry == 3'(k);
    assign write_match[E] = head_load ? al_next : al_head;
  end

  for (genvar k = 0; k < SWEEP_TAGS; k++) begin : g_sweep
    localparam int E = SWEEP_BASE + k;

    assign write_en[E] = sw_valid && sw_entry == 1'(k);
    assign write_index[E] = sw_index;
    assign set_valid[E] = write_en[E] && sw_insert;
    assign clear_valid[E] = sw_rel_valid && sw_rel_entry == 1'(k);
    assign write_match[E] = head_load ? sw_next : sw_head;
  end

  for (genvar k = 0; k < MM_TAGS; k++) begin : g_mm
    localparam int E = MM_BASE + k;
    logic by_check;
    logic by_load;

    assign by_check = mm_valid && mm_entry == 1'(k);
    assign by_load = mm_ins_valid && mm_ins_entry == 1'(k);
    assign write_en[E] = by_check || by_load;
    assign write_index[E] = by_load ? mm_ins_index : mm_index;
    assign set_valid[E] = by_load || (by_check && mm_insert);
    assign clear_valid[E] = mm_rel_valid && mm_rel_entry == 1'(k);
    assign write_match[E] = by_load ? (head_load ? mm_ins_next : mm_ins_head) : (head_load ? mm_next : mm_head);
  end

  // entry registers
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= set_valid | (entry_valid & ~clear_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TAGS; e++) begin
      if (write_en[e]) begin
        entry_index[e] <= write_index[e];
      end

      if (write_en[e]) begin
        entry_match[e] <= write_match[e];
      end else if (head_load) begin
        entry_match[e] <= names_candidate(entry_index[e], next_cand);
      end
    end
  end

  // checks
  always_comb begin
    sw_hit = 1'b0;
    mm_hit = 1'b0;
    for (int e = 0; e < TAGS; e++) begin
      sw_hit = sw_hit | (entry_valid[e] && entry_index[e] == sw_index);
      mm_hit = mm_hit | (entry_valid[e] && entry_index[e] == mm_index);
    end
  end

  assign head_hit = |(entry_valid & entry_match);
  assign empty = !(|entry_valid);

  // ownership invariant
  function automatic logic held_once(input int a, input int limit, input logic [TAGS-1:0] valid, input logic [TAGS-1:0][INDEX_W-1:0] index);
    logic again;
    again = 1'b0;
    for (int b = a + 1; b < limit; b++) begin
      again = again | (valid[b] && index[b] == index[a]);
    end
    return !again;
  endfunction

  function automatic logic match_bits_current(input logic [TAGS-1:0] valid, input logic [TAGS-1:0][INDEX_W-1:0] index, input logic [TAGS-1:0] match, input cand_t [CANDS-1:0] cand);
    logic stale;
    stale = 1'b0;
    for (int e = 0; e < TAGS; e++) begin
      stale = stale | (valid[e] && match[e] != names_candidate(index[e], cand));
    end
    return !stale;
  endfunction

  // The allocator and a map-manager load enter a queued index without a check,
  // while the sweeper or an evict may hold it to read a free record that it
  // will not write. Such pairs may share an index. Every other pair is
  // checked once, from the entry with the lower number.
  for (genvar e = 0; e < TAGS; e++) begin : g_owned
    localparam int LIMIT = e < ALLOC_BASE ? TAGS : e < SWEEP_BASE ? SWEEP_BASE : e < MM_BASE ? MM_BASE : 0;

    a_owned_once: assert property (@(posedge clk) disable iff (rst) !entry_valid[e] || held_once(e, LIMIT, entry_valid, entry_index))
      else $error("in-flight index held by two entries");
  end

  a_match_current: assert property (@(posedge clk) disable iff (rst) !head_valid || match_bits_current(entry_valid, entry_index, entry_match, head_cand))
    else $error("head match bits out of date");

  a_write_free: assert property (@(posedge clk) disable iff (rst) (write_en & entry_valid & ~clear_valid) == '0)
    else $error("entry written while it is held");

  a_alloc_entry: assert property (@(posedge clk) disable iff (rst) (!al_ins_valid || al_ins_entry < 3'(ALLOC_TAGS)) && (!al_rel_valid || al_rel_entry < 3'(ALLOC_TAGS)))
    else $error("allocator entry out of range");

  a_mm_one_insert: assert property (@(posedge clk) disable iff (rst) !(mm_insert && mm_ins_valid && mm_entry == mm_ins_entry))
    else $error("map-manager check and load into one entry");

endmodule
