// Dispatch and in-flight set against a cycle model of the check
module tb_dispatch;
  import sfu_pkg::*;

  localparam int ALLOC_BASE = LANES * LANE_TAGS;
  localparam int SWEEP_BASE = ALLOC_BASE + ALLOC_TAGS;
  localparam int MM_BASE = SWEEP_BASE + SWEEP_TAGS;

  // pixel indices come from one pool, queued indices from another
  localparam int PIXEL_POOL = 40;
  localparam int QUEUE_BASE = 48;
  localparam int QUEUE_POOL = 16;

  logic clk = 1'b0;
  logic rst;

  logic in_valid;
  logic in_ready;
  pixel_t in_pixel;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;
  pixel_t lane_pixel;
  logic [LANES-1:0] pick_valid;
  logic [LANES-1:0][SLOT_W-1:0] pick_slot;
  logic [LANES-1:0] pick_keep_valid;
  logic [LANES-1:0][1:0] pick_keep_cand;
  logic [LANES-1:0] rel_valid;
  logic [LANES-1:0][SLOT_W-1:0] rel_slot;
  logic sw_check_valid;
  logic [INDEX_W-1:0] sw_check_index;
  logic sw_check_entry;
  logic sw_check_grant;
  logic sw_rel_valid;
  logic sw_rel_entry;
  logic mm_check_valid;
  logic [INDEX_W-1:0] mm_check_index;
  logic mm_check_entry;
  logic mm_check_grant;
  logic mm_ins_valid;
  logic mm_ins_entry;
  logic [INDEX_W-1:0] mm_ins_index;
  logic mm_rel_valid;
  logic mm_rel_entry;
  logic al_ins_valid;
  logic [2:0] al_ins_entry;
  logic [INDEX_W-1:0] al_ins_index;
  logic al_rel_valid;
  logic [2:0] al_rel_entry;
  logic inflight_empty;
  logic busy;

  sfu_dispatch dut (.*);

  always #0.34 clk = !clk;

  // cycle model
  logic model_valid [TAGS];
  logic [INDEX_W-1:0] model_index [TAGS];
  pixel_t model_head;
  logic model_head_valid;
  int model_first;

  logic expect_in_ready;
  logic [LANES-1:0] expect_lane_valid;
  logic expect_sw_grant;
  logic expect_mm_grant;
  logic expect_admit;
  int expect_lane;

  int errors = 0;
  int cycle_count = 0;
  int admitted = 0;
  logic [31:0] last_seq;
  logic seq_seen = 1'b0;

  // coverage of the rules
  int hits_conflict_stall = 0;
  int hits_mm_over_pixel = 0;
  int hits_sw_behind_pixel = 0;
  int hits_sw_behind_waiting = 0;
  int hits_sw_behind_next = 0;
  int hits_sw_behind_mm = 0;
  int hits_insert_wins = 0;
  int hits_shared_queue_index = 0;

  function automatic logic head_has(input pixel_t p, input logic [INDEX_W-1:0] index);
    for (int c = 0; c < CANDS; c++) begin
      if (p.cand[c].valid && p.cand[c].index == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic held(input logic [INDEX_W-1:0] index);
    for (int e = 0; e < TAGS; e++) begin
      if (model_valid[e] && model_index[e] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic head_conflicts();
    for (int c = 0; c < CANDS; c++) begin
      if (model_head.cand[c].valid && held(model_head.cand[c].index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic model_decide();
    logic pass;
    logic mm_blocks;
    pass = model_head_valid && !head_conflicts();
    mm_blocks = mm_check_valid && head_has(model_head, mm_check_index);
    if (pass && mm_blocks) begin
      hits_mm_over_pixel++;
    end
    if (model_head_valid && head_conflicts()) begin
      hits_conflict_stall++;
    end
    pass = pass && !mm_blocks;

    expect_lane = -1;
    for (int k = LANES - 1; k >= 0; k--) begin
      int lane;
      lane = (model_first + k) % LANES;
      if (lane_ready[lane]) begin
        expect_lane = lane;
      end
    end
    expect_lane_valid = '0;
    if (pass && expect_lane >= 0) begin
      expect_lane_valid[expect_lane] = 1'b1;
    end
    expect_admit = |expect_lane_valid;
    expect_in_ready = !model_head_valid || expect_admit;
    expect_mm_grant = mm_check_valid && !held(mm_check_index);

    expect_sw_grant = sw_check_valid && !held(sw_check_index);
    if (expect_sw_grant && mm_check_valid && mm_check_index == sw_check_index) begin
      hits_sw_behind_mm++;
      expect_sw_grant = 1'b0;
    end
    if (expect_sw_grant && model_head_valid && head_has(model_head, sw_check_index)) begin
      if (expect_admit) begin
        hits_sw_behind_pixel++;
      end else begin
        hits_sw_behind_waiting++;
      end
      expect_sw_grant = 1'b0;
    end
    if (expect_sw_grant && in_valid && head_has(in_pixel, sw_check_index)) begin
      hits_sw_behind_next++;
      expect_sw_grant = 1'b0;
    end
  endtask

  task automatic model_update();
    logic [TAGS-1:0] removed;
    removed = '0;

    // removals
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CANDS; c++) begin
        if (pick_valid[l] && !(pick_keep_valid[l] && pick_keep_cand[l] == 2'(c))) begin
          removed[l * LANE_TAGS + int'(pick_slot[l]) * CANDS + c] = 1'b1;
        end
        if (rel_valid[l]) begin
          removed[l * LANE_TAGS + int'(rel_slot[l]) * CANDS + c] = 1'b1;
        end
      end
    end
    if (sw_rel_valid) begin
      removed[SWEEP_BASE + int'(sw_rel_entry)] = 1'b1;
    end
    if (mm_rel_valid) begin
      removed[MM_BASE + int'(mm_rel_entry)] = 1'b1;
    end
    if (al_rel_valid) begin
      removed[ALLOC_BASE + int'(al_rel_entry)] = 1'b1;
    end
    for (int e = 0; e < TAGS; e++) begin
      if (removed[e]) begin
        model_valid[e] = 1'b0;
      end
    end

    // inserts win over removals
    if (expect_admit) begin
      for (int c = 0; c < CANDS; c++) begin
        int e;
        e = expect_lane * LANE_TAGS + int'(lane_slot[expect_lane]) * CANDS + c;
        if (model_head.cand[c].valid) begin
          hits_insert_wins += int'(removed[e]);
          model_valid[e] = 1'b1;
          model_index[e] = model_head.cand[c].index;
        end
      end
      model_first = (expect_lane + 1) % LANES;
    end
    if (expect_sw_grant) begin
      hits_insert_wins += int'(removed[SWEEP_BASE + int'(sw_check_entry)]);
      model_valid[SWEEP_BASE + int'(sw_check_entry)] = 1'b1;
      model_index[SWEEP_BASE + int'(sw_check_entry)] = sw_check_index;
    end
    if (expect_mm_grant) begin
      hits_insert_wins += int'(removed[MM_BASE + int'(mm_check_entry)]);
      model_valid[MM_BASE + int'(mm_check_entry)] = 1'b1;
      model_index[MM_BASE + int'(mm_check_entry)] = mm_check_index;
    end
    if (mm_ins_valid) begin
      hits_shared_queue_index += int'(held(mm_ins_index));
      hits_insert_wins += int'(removed[MM_BASE + int'(mm_ins_entry)]);
      model_valid[MM_BASE + int'(mm_ins_entry)] = 1'b1;
      model_index[MM_BASE + int'(mm_ins_entry)] = mm_ins_index;
    end
    if (al_ins_valid) begin
      hits_shared_queue_index += int'(held(al_ins_index));
      hits_insert_wins += int'(removed[ALLOC_BASE + int'(al_ins_entry)]);
      model_valid[ALLOC_BASE + int'(al_ins_entry)] = 1'b1;
      model_index[ALLOC_BASE + int'(al_ins_entry)] = al_ins_index;
    end

    // head register
    if (expect_in_ready) begin
      model_head = in_pixel;
      model_head_valid = in_valid;
    end
  endtask

  function automatic logic model_empty();
    for (int e = 0; e < TAGS; e++) begin
      if (model_valid[e]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, what);
  endtask

  // compare outputs, then clock, then update the model
  task automatic step();
    #0.1;
    model_decide();
    if (!rst) begin
      if (in_ready !== expect_in_ready) begin
        fail($sformatf("in_ready %b, expected %b", in_ready, expect_in_ready));
      end
      if (lane_valid !== expect_lane_valid) begin
        fail($sformatf("lane_valid %b, expected %b", lane_valid, expect_lane_valid));
      end
      if (expect_admit && lane_pixel !== model_head) begin
        fail("lane_pixel differs from the head pixel");
      end
      if (sw_check_grant !== expect_sw_grant) begin
        fail($sformatf("sw_check_grant %b, expected %b", sw_check_grant, expect_sw_grant));
      end
      if (mm_check_grant !== expect_mm_grant) begin
        fail($sformatf("mm_check_grant %b, expected %b", mm_check_grant, expect_mm_grant));
      end
      if (inflight_empty !== model_empty()) begin
        fail($sformatf("inflight_empty %b, expected %b", inflight_empty, model_empty()));
      end
      if (busy !== model_head_valid) begin
        fail($sformatf("busy %b, expected %b", busy, model_head_valid));
      end
      if (expect_admit) begin
        admitted++;
        if (seq_seen && lane_pixel.seq != last_seq + 1) begin
          fail($sformatf("pixel %0d dispatched after %0d", lane_pixel.seq, last_seq));
        end
        last_seq = lane_pixel.seq;
        seq_seen = 1'b1;
      end
    end
    @(posedge clk);
    if (rst) begin
      for (int e = 0; e < TAGS; e++) begin
        model_valid[e] = 1'b0;
      end
      model_head_valid = 1'b0;
      model_first = 0;
    end else begin
      model_update();
    end
    cycle_count++;
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    in_valid = 1'b0;
    lane_ready = '0;
    lane_slot = '0;
    pick_valid = '0;
    pick_slot = '0;
    pick_keep_valid = '0;
    pick_keep_cand = '0;
    rel_valid = '0;
    rel_slot = '0;
    sw_check_valid = 1'b0;
    sw_check_index = '0;
    sw_check_entry = 1'b0;
    sw_rel_valid = 1'b0;
    sw_rel_entry = 1'b0;
    mm_check_valid = 1'b0;
    mm_check_index = '0;
    mm_check_entry = 1'b0;
    mm_ins_valid = 1'b0;
    mm_ins_entry = 1'b0;
    mm_ins_index = '0;
    mm_rel_valid = 1'b0;
    mm_rel_entry = 1'b0;
    al_ins_valid = 1'b0;
    al_ins_entry = '0;
    al_ins_index = '0;
    al_rel_valid = 1'b0;
    al_rel_entry = '0;
  endtask

  // pixel builder
  logic [31:0] next_seq = 0;

  function automatic pixel_t make_pixel(input int i0, input int i1, input int i2, input int i3);
    pixel_t p;
    int list [CANDS];
    p = '0;
    p.seq = next_seq;
    p.meas = meas_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
    list = '{i0, i1, i2, i3};
    for (int c = 0; c < CANDS; c++) begin
      p.cand[c].valid = list[c] >= 0;
      p.cand[c].index = list[c] >= 0 ? INDEX_W'(list[c]) : INDEX_W'($urandom);
    end
    return p;
  endfunction

  task automatic offer(input pixel_t p);
    in_valid = 1'b1;
    in_pixel = p;
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic reset_dut();
    idle_inputs();
    rst = 1'b1;
    repeat (3) step();
    rst = 1'b0;
    seq_seen = 1'b0;
  endtask

  // one pixel into the head register; returns with it there
  task automatic load_head(input pixel_t p);
    offer(p);
    expect_true(in_ready, "head not free for the next pixel");
    step();
    in_valid = 1'b0;
    next_seq++;
  endtask

  // directed cases
  task automatic case_round_robin();
    int taken [LANES];
    for (int l = 0; l < LANES; l++) begin
      taken[l] = 0;
    end
    lane_ready = '1;
    for (int n = 0; n <= 2 * LANES; n++) begin
      if (n < 2 * LANES) begin
        offer(make_pixel(8 * n, 8 * n + 1, -1, 8 * n + 2));
      end else begin
        in_valid = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_slot[l] = SLOT_W'(taken[l]);
      end
      #0.1;
      if (n > 0) begin
        expect_true(lane_valid[(n - 1) % LANES], $sformatf("pixel %0d not offered to lane %0d", n - 1, (n - 1) % LANES));
      end
      for (int l = 0; l < LANES; l++) begin
        taken[l] += int'(lane_valid[l]);
      end
      step();
      next_seq++;
    end
    next_seq--;

    // leave nothing behind
    idle_inputs();
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < LANES; l++) begin
        rel_valid[l] = 1'b1;
        rel_slot[l] = SLOT_W'(s);
      end
      step();
    end
    idle_inputs();
    expect_true(inflight_empty, "set not empty after the releases");
  endtask

  task automatic case_conflict_and_pick();
    // pixel A holds 5, 6, 7 in lane 0 slot 2
    lane_ready = 4'b0001;
    lane_slot[0] = 3'd2;
    load_head(make_pixel(5, 6, 7, -1));
    expect_true(lane_valid == 4'b0001, "pixel A not dispatched");
    offer(make_pixel(6, 40, -1, -1));
    step();
    next_seq++;
    in_valid = 1'b0;

    // pixel B (6, 40) stalls while 6 is held
    lane_ready = 4'b0010;
    repeat (3) begin
      expect_true(lane_valid == '0, "pixel B passed a held index");
      step();
    end

    // lane 0 keeps candidate 2 (index 7), so 6 leaves
    pick_valid[0] = 1'b1;
    pick_slot[0] = 3'd2;
    pick_keep_valid[0] = 1'b1;
    pick_keep_cand[0] = 2'd2;
    expect_true(lane_valid == '0, "pixel B passed in the pick cycle");
    step();
    pick_valid = '0;
    expect_true(lane_valid == 4'b0010, "pixel B not dispatched after the pick");
    step();

    // pixel C on the kept index stalls until the release
    lane_ready = 4'b0100;
    load_head(make_pixel(7, -1, -1, -1));
    expect_true(lane_valid == '0, "pixel C passed the kept index");
    rel_valid[0] = 1'b1;
    rel_slot[0] = 3'd2;
    step();
    rel_valid = '0;
    expect_true(lane_valid == 4'b0100, "pixel C not dispatched after the release");
    step();
    idle_inputs();
    for (int l = 0; l < LANES; l++) begin
      rel_valid[l] = 1'b1;
      rel_slot[l] = '0;
    end
    step();
    idle_inputs();
    expect_true(inflight_empty, "set not empty after case_conflict_and_pick");
  endtask

  // Plan review case 1: the pixel, the sweeper and the map-manager port name
  // index 9 in the cycle after the lane entry for 9 leaves.
  task automatic case_three_way_tie();
    lane_ready = 4'b0001;
    lane_slot[0] = 3'd0;
    load_head(make_pixel(9, -1, -1, -1));
    expect_true(lane_valid == 4'b0001, "first pixel on 9 not dispatched");
    offer(make_pixel(9, 11, -1, -1));
    step();
    next_seq++;
    in_valid = 1'b0;
    lane_ready = 4'b0010;
    lane_slot[1] = 3'd0;

    // the lane drops 9 at its pick
    pick_valid[0] = 1'b1;
    pick_slot[0] = 3'd0;
    pick_keep_valid[0] = 1'b0;
    step();
    pick_valid = '0;

    sw_check_valid = 1'b1;
    sw_check_index = 12'd9;
    sw_check_entry = 1'b0;
    mm_check_valid = 1'b1;
    mm_check_index = 12'd9;
    mm_check_entry = 1'b1;
    #0.1;
    expect_true(mm_check_grant, "map-manager not granted in the tie");
    expect_true(lane_valid == '0, "pixel passed the map-manager in the tie");
    expect_true(!sw_check_grant, "sweeper granted in the tie");
    step();
    sw_check_valid = 1'b0;
    mm_check_valid = 1'b0;

    // only the map-manager port holds 9 now
    expect_true(lane_valid == '0, "pixel passed the map-manager's entry");
    step();
    mm_rel_valid = 1'b1;
    mm_rel_entry = 1'b1;
    step();
    mm_rel_valid = 1'b0;
    expect_true(lane_valid == 4'b0010, "pixel not dispatched after the map-manager release");
    step();
    idle_inputs();
    rel_valid[0] = 1'b1;
    rel_slot[0] = 3'd0;
    rel_valid[1] = 1'b1;
    rel_slot[1] = 3'd0;
    step();
    idle_inputs();
    expect_true(inflight_empty, "set not empty after the tie case");
  endtask

  task automatic case_sweeper_and_pixel();
    // admitted pixel on 20 and 21: the sweeper loses
    lane_ready = 4'b0001;
    load_head(make_pixel(20, 21, -1, -1));
    sw_check_valid = 1'b1;
    sw_check_index = 12'd21;
    #0.1;
    expect_true(lane_valid == 4'b0001 && !sw_check_grant, "sweeper not held behind the admitted pixel");
    step();
    sw_check_valid = 1'b0;

    // no lane ready: the sweeper yields to the waiting pixel and to the one behind it
    lane_ready = '0;
    load_head(make_pixel(30, -1, -1, -1));
    offer(make_pixel(32, -1, -1, -1));
    sw_check_valid = 1'b1;
    sw_check_index = 12'd30;
    sw_check_entry = 1'b1;
    #0.1;
    expect_true(!sw_check_grant, "sweeper took the index of the waiting pixel");
    step();
    sw_check_index = 12'd32;
    #0.1;
    expect_true(!sw_check_grant, "sweeper took the index of the pixel behind the head");
    step();
    sw_check_index = 12'd31;
    #0.1;
    expect_true(sw_check_grant, "sweeper not granted an index that no pixel names");
    step();
    sw_check_valid = 1'b0;

    // the waiting pixel leaves, the one behind it enters the head
    lane_ready = 4'b0010;
    #0.1;
    expect_true(lane_valid == 4'b0010, "waiting pixel not dispatched");
    step();
    next_seq++;
    in_valid = 1'b0;
    lane_ready = '0;

    // release and reuse of one sweeper entry in the same cycle: the insert wins
    sw_rel_valid = 1'b1;
    sw_rel_entry = 1'b1;
    sw_check_valid = 1'b1;
    sw_check_index = 12'd33;
    sw_check_entry = 1'b1;
    #0.1;
    expect_true(sw_check_grant, "sweeper reuse not granted");
    step();
    idle_inputs();
    sw_check_valid = 1'b1;
    sw_check_index = 12'd33;
    sw_check_entry = 1'b0;
    #0.1;
    expect_true(!sw_check_grant, "sweeper entry lost to its own release");
    step();
    idle_inputs();
    lane_ready = 4'b0100;
    #0.1;
    expect_true(lane_valid == 4'b0100, "pixel behind not dispatched");
    step();
    idle_inputs();
    sw_rel_valid = 1'b1;
    sw_rel_entry = 1'b1;
    rel_valid[0] = 1'b1;
    rel_slot[0] = '0;
    rel_valid[1] = 1'b1;
    rel_slot[1] = '0;
    rel_valid[2] = 1'b1;
    rel_slot[2] = '0;
    step();
    idle_inputs();
    expect_true(inflight_empty, "set not empty after the sweeper case");
  endtask

  task automatic case_unchecked_inserts();
    // a queued index enters without a check and blocks the others
    al_ins_valid = 1'b1;
    al_ins_entry = 3'd5;
    al_ins_index = 12'd50;
    mm_ins_valid = 1'b1;
    mm_ins_entry = 1'b0;
    mm_ins_index = 12'd51;
    step();
    idle_inputs();
    sw_check_valid = 1'b1;
    sw_check_index = 12'd50;
    mm_check_valid = 1'b1;
    mm_check_index = 12'd51;
    mm_check_entry = 1'b1;
    #0.1;
    expect_true(!sw_check_grant && !mm_check_grant, "checks passed the unchecked entries");
    step();
    idle_inputs();
    al_rel_valid = 1'b1;
    al_rel_entry = 3'd5;
    mm_rel_valid = 1'b1;
    mm_rel_entry = 1'b0;
    step();
    idle_inputs();
    expect_true(inflight_empty, "set not empty after the unchecked inserts");
  endtask

  // conflict-free traffic at one pixel a cycle: each lane takes a pixel every
  // fourth cycle and frees the slot 24 cycles later
  task automatic case_full_rate(input int pixels);
    int admit_cycle [LANES][SLOTS];
    logic [SLOTS-1:0] slot_used [LANES];
    int cooldown [LANES];
    int sent;
    int start;
    sent = 0;
    start = cycle_count;
    for (int l = 0; l < LANES; l++) begin
      slot_used[l] = '0;
      cooldown[l] = 0;
    end
    while (sent < pixels || busy) begin
      logic [LANES-1:0] took;
      idle_inputs();
      for (int l = 0; l < LANES; l++) begin
        int free_slot;
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_used[l][s] && cycle_count - admit_cycle[l][s] == 24 && !rel_valid[l]) begin
            rel_valid[l] = 1'b1;
            rel_slot[l] = SLOT_W'(s);
            slot_used[l][s] = 1'b0;
          end
        end
        free_slot = -1;
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (!slot_used[l][s]) begin
            free_slot = s;
          end
        end
        lane_ready[l] = free_slot >= 0 && cooldown[l] == 0;
        lane_slot[l] = SLOT_W'(free_slot);
      end
      if (sent < pixels) begin
        offer(make_pixel(4 * sent % 4000, (4 * sent + 1) % 4000, (4 * sent + 2) % 4000, (4 * sent + 3) % 4000));
      end
      #0.1;
      took = lane_valid & lane_ready;
      if (in_valid && in_ready) begin
        sent++;
        next_seq++;
      end
      step();
      for (int l = 0; l < LANES; l++) begin
        if (cooldown[l] > 0) begin
          cooldown[l]--;
        end
        if (took[l]) begin
          slot_used[l][lane_slot[l]] = 1'b1;
          admit_cycle[l][lane_slot[l]] = cycle_count - 1;
          cooldown[l] = 3;
        end
      end
    end
    $display("full rate: %0d pixels in %0d cycles", pixels, cycle_count - start);
    expect_true(cycle_count - start <= pixels + 4, "conflict-free traffic below one pixel a cycle");
    idle_inputs();
    for (int n = 0; n < SLOTS; n++) begin
      for (int l = 0; l < LANES; l++) begin
        rel_valid[l] = slot_used[l][n];
        rel_slot[l] = SLOT_W'(n);
      end
      step();
    end
    idle_inputs();
    expect_true(inflight_empty, "set not empty after full-rate traffic");
  endtask

  // random traffic
  int slot_state [LANES][SLOTS];
  int slot_timer [LANES][SLOTS];
  logic [CANDS-1:0] slot_cands [LANES][SLOTS];
  int lane_cooldown [LANES];
  int sw_timer [SWEEP_TAGS];
  int mm_timer [MM_TAGS];
  int al_timer [ALLOC_TAGS];
  logic mm_pending;
  logic [INDEX_W-1:0] mm_pending_index;
  int pixels_left;
  pixel_t pending_pixel;
  logic pending_valid;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_WAITING = 1;
  localparam int SLOT_PICKED = 2;

  function automatic pixel_t random_pixel();
    int list [CANDS];
    for (int c = 0; c < CANDS; c++) begin
      list[c] = -1;
      if ($urandom_range(3) != 0) begin
        logic repeated;
        int index;
        index = $urandom_range(PIXEL_POOL - 1);
        repeated = 1'b0;
        for (int k = 0; k < c; k++) begin
          repeated = repeated || list[k] == index;
        end
        if (!repeated) begin
          list[c] = index;
        end
      end
    end
    return make_pixel(list[0], list[1], list[2], list[3]);
  endfunction

  function automatic int queue_index_free();
    // a queued index that no allocator or map-manager entry holds
    for (int tries = 0; tries < 8; tries++) begin
      int index;
      logic taken;
      index = QUEUE_BASE + $urandom_range(QUEUE_POOL - 1);
      taken = 1'b0;
      for (int e = ALLOC_BASE; e < SWEEP_BASE; e++) begin
        taken = taken || (model_valid[e] && model_index[e] == INDEX_W'(index));
      end
      for (int e = MM_BASE; e < TAGS; e++) begin
        taken = taken || (model_valid[e] && model_index[e] == INDEX_W'(index));
      end
      if (!taken) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic random_inputs();
    idle_inputs();

    // lanes: one pick and one release a cycle at most
    for (int l = 0; l < LANES; l++) begin
      logic picked;
      logic released;
      int free_slot;
      picked = 1'b0;
      released = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[l][s] != SLOT_FREE && slot_timer[l][s] > 0) begin
          slot_timer[l][s]--;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[l][s] == SLOT_WAITING && slot_timer[l][s] == 0 && !picked) begin
          picked = 1'b1;
          pick_valid[l] = 1'b1;
          pick_slot[l] = SLOT_W'(s);
          pick_keep_valid[l] = $urandom_range(3) != 0;
          pick_keep_cand[l] = 2'($urandom_range(CANDS - 1));
          slot_state[l][s] = SLOT_PICKED;
          slot_timer[l][s] = $urandom_range(1, 10);
        end else if (slot_state[l][s] == SLOT_PICKED && slot_timer[l][s] == 0 && !released) begin
          released = 1'b1;
          rel_valid[l] = 1'b1;
          rel_slot[l] = SLOT_W'(s);
          slot_state[l][s] = SLOT_FREE;
        end
      end
      free_slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_state[l][s] == SLOT_FREE) begin
          free_slot = s;
        end
      end
      if (lane_cooldown[l] > 0) begin
        lane_cooldown[l]--;
      end
      lane_ready[l] = free_slot >= 0 && lane_cooldown[l] == 0 && $urandom_range(7) != 0;
      lane_slot[l] = free_slot >= 0 ? SLOT_W'(free_slot) : SLOT_W'($urandom);
    end

    // sweeper
    for (int k = 0; k < SWEEP_TAGS; k++) begin
      if (sw_timer[k] > 1) begin
        sw_timer[k]--;
      end else if (sw_timer[k] == 1 && !sw_rel_valid) begin
        sw_timer[k] = 0;
        sw_rel_valid = 1'b1;
        sw_rel_entry = 1'(k);
      end
    end
    for (int k = 0; k < SWEEP_TAGS; k++) begin
      if (sw_timer[k] == 0 && !sw_check_valid && $urandom_range(2) == 0) begin
        sw_check_valid = 1'b1;
        sw_check_entry = 1'(k);
        if ($urandom_range(5) == 0) begin
          sw_check_index = INDEX_W'(QUEUE_BASE + $urandom_range(QUEUE_POOL - 1));
        end else if ($urandom_range(2) == 0 && model_head_valid) begin
          sw_check_index = model_head.cand[$urandom_range(CANDS - 1)].index;
        end else if ($urandom_range(2) == 0 && pending_valid) begin
          sw_check_index = pending_pixel.cand[$urandom_range(CANDS - 1)].index;
        end else begin
          sw_check_index = INDEX_W'($urandom_range(PIXEL_POOL - 1));
        end
      end
    end

    // map-manager port: an evict retries until granted
    for (int k = 0; k < MM_TAGS; k++) begin
      if (mm_timer[k] > 1) begin
        mm_timer[k]--;
      end else if (mm_timer[k] == 1 && !mm_rel_valid) begin
        mm_timer[k] = 0;
        mm_rel_valid = 1'b1;
        mm_rel_entry = 1'(k);
      end
    end
    if (!mm_pending && $urandom_range(9) == 0) begin
      mm_pending = 1'b1;
      if ($urandom_range(3) == 0) begin
        mm_pending_index = INDEX_W'(QUEUE_BASE + $urandom_range(QUEUE_POOL - 1));
      end else if ($urandom_range(2) == 0 && model_head_valid) begin
        mm_pending_index = model_head.cand[$urandom_range(CANDS - 1)].index;
      end else begin
        mm_pending_index = INDEX_W'($urandom_range(PIXEL_POOL - 1));
      end
    end
    if (mm_pending && mm_timer[0] == 0) begin
      mm_check_valid = 1'b1;
      mm_check_entry = 1'b0;
      mm_check_index = mm_pending_index;
    end
    if (mm_timer[1] == 0 && $urandom_range(11) == 0) begin
      int index;
      index = queue_index_free();
      if (index >= 0) begin
        mm_ins_valid = 1'b1;
        mm_ins_entry = 1'b1;
        mm_ins_index = INDEX_W'(index);
      end
    end

    // allocator
    for (int k = 0; k < ALLOC_TAGS; k++) begin
      if (al_timer[k] > 1) begin
        al_timer[k]--;
      end else if (al_timer[k] == 1 && !al_rel_valid) begin
        al_timer[k] = 0;
        al_rel_valid = 1'b1;
        al_rel_entry = 3'(k);
      end
    end
    if ($urandom_range(3) == 0) begin
      int entry;
      int index;
      entry = -1;
      for (int k = ALLOC_TAGS - 1; k >= 0; k--) begin
        if (al_timer[k] == 0 || (al_rel_valid && al_rel_entry == 3'(k))) begin
          entry = k;
        end
      end
      index = queue_index_free();
      if (entry >= 0 && index >= 0 && !(mm_ins_valid && mm_ins_index == INDEX_W'(index))) begin
        al_ins_valid = 1'b1;
        al_ins_entry = 3'(entry);
        al_ins_index = INDEX_W'(index);
      end
    end

    // pixels
    if (!pending_valid && pixels_left > 0 && $urandom_range(7) != 0) begin
      pending_pixel = random_pixel();
      pending_valid = 1'b1;
    end
    if (pending_valid) begin
      offer(pending_pixel);
    end
  endtask

  // requester state after the clock edge
  task automatic random_after_edge(input logic [LANES-1:0] took, input logic [LANES-1:0][SLOT_W-1:0] slots, input logic sw_got, input logic sw_entry, input logic mm_got, input logic ins_mm, input logic al_got, input logic [2:0] al_entry, input logic pixel_taken);
    for (int l = 0; l < LANES; l++) begin
      if (took[l]) begin
        slot_state[l][slots[l]] = SLOT_WAITING;
        slot_timer[l][slots[l]] = $urandom_range(2, 14);
        lane_cooldown[l] = 3;
      end
    end
    if (sw_got) begin
      sw_timer[sw_entry] = $urandom_range(2, 9);
    end
    if (mm_got) begin
      mm_pending = 1'b0;
      mm_timer[0] = $urandom_range(2, 12);
    end
    if (ins_mm) begin
      mm_timer[1] = $urandom_range(2, 12);
    end
    if (al_got) begin
      al_timer[al_entry] = $urandom_range(2, 16);
    end
    if (pixel_taken) begin
      next_seq++;
      pixels_left--;
      pending_valid = 1'b0;
    end
  endtask

  task automatic run_random(input int pixels);
    pixels_left = pixels;
    pending_valid = 1'b0;
    mm_pending = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_cooldown[l] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[l][s] = SLOT_FREE;
        slot_timer[l][s] = 0;
      end
    end
    for (int k = 0; k < SWEEP_TAGS; k++) begin
      sw_timer[k] = 0;
    end
    for (int k = 0; k < MM_TAGS; k++) begin
      mm_timer[k] = 0;
    end
    for (int k = 0; k < ALLOC_TAGS; k++) begin
      al_timer[k] = 0;
    end

    for (int n = 0; n < 40 * pixels && (pixels_left > 0 || busy); n++) begin
      logic [LANES-1:0] took;
      logic [LANES-1:0][SLOT_W-1:0] slots;
      logic sw_got;
      logic sw_entry;
      logic mm_got;
      logic ins_mm;
      logic al_got;
      logic [2:0] al_entry;
      logic pixel_taken;
      random_inputs();
      #0.1;
      took = lane_valid & lane_ready;
      slots = lane_slot;
      sw_got = sw_check_grant;
      sw_entry = sw_check_entry;
      mm_got = mm_check_grant;
      ins_mm = mm_ins_valid;
      al_got = al_ins_valid;
      al_entry = al_ins_entry;
      pixel_taken = in_valid && in_ready;
      step();
      random_after_edge(took, slots, sw_got, sw_entry, mm_got, ins_mm, al_got, al_entry, pixel_taken);
    end
    idle_inputs();
    if (pixels_left != 0 || busy) begin
      fail($sformatf("random traffic did not drain: %0d pixels left", pixels_left));
    end
  endtask

  // inputs that break the ownership rule, for the assertion's own test
  task automatic case_bad_ownership();
    lane_ready = 4'b0001;
    load_head(make_pixel(3, -1, -1, -1));
    step();
    idle_inputs();
    al_ins_valid = 1'b1;
    al_ins_entry = 3'd0;
    al_ins_index = 12'd3;
    step();
    idle_inputs();
    step();
  endtask

  initial begin
    int seed;
    int pixels;
    string bad;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("pixels=%d", pixels)) begin
      pixels = 4000;
    end
    in_pixel = '0;
    for (int e = 0; e < TAGS; e++) begin
      model_valid[e] = 1'b0;
      model_index[e] = '0;
    end
    model_head = '0;
    model_head_valid = 1'b0;
    model_first = 0;
    idle_inputs();
    rst = 1'b1;
    @(negedge clk);
    reset_dut();

    if ($value$plusargs("bad=%s", bad)) begin
      if (bad == "ownership") begin
        case_bad_ownership();
      end else if (bad == "onehot") begin
        force dut.lane_valid = 4'b0011;
        step();
        release dut.lane_valid;
      end
      $display("BENCH FAIL bad input was not caught");
      $finish;
    end

    case_round_robin();
    reset_dut();
    case_conflict_and_pick();
    reset_dut();
    case_three_way_tie();
    reset_dut();
    case_sweeper_and_pixel();
    reset_dut();
    case_unchecked_inserts();
    reset_dut();
    case_full_rate(400);
    $display("directed cases done, %0d errors", errors);

    reset_dut();
    run_random(pixels);
    $display("random: %0d pixels in %0d cycles, %0d admitted", pixels, cycle_count, admitted);
    $display("rules hit: conflict stall %0d, map-manager over pixel %0d, sweeper behind admitted pixel %0d, behind waiting pixel %0d, behind next pixel %0d, behind map-manager %0d, insert over removal %0d, shared queued index %0d",
             hits_conflict_stall, hits_mm_over_pixel, hits_sw_behind_pixel, hits_sw_behind_waiting, hits_sw_behind_next, hits_sw_behind_mm, hits_insert_wins, hits_shared_queue_index);
    if (hits_mm_over_pixel == 0 || hits_sw_behind_pixel == 0 || hits_sw_behind_waiting == 0 || hits_sw_behind_next == 0 || hits_sw_behind_mm == 0 || hits_insert_wins == 0 || hits_shared_queue_index == 0) begin
      fail("random traffic missed a rule");
    end

    if (errors == 0) begin
      $display("BENCH PASS tb_dispatch");
    end else begin
      $display("BENCH FAIL tb_dispatch: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL tb_dispatch: watchdog");
    $finish;
  end

endmodule
