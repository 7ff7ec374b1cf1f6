// Unit bench for the allocator, the sweeper and the map-manager port
module tb_alloc;
  import sfu_pkg::*;

  localparam int MAP = 1 << INDEX_W;
  localparam int HOLDS = 4;

  logic clk = 1'b0;

  always #1 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // bench controls
  logic rst = 1'b1;
  logic clear_active = 1'b0;
  logic [ROW_W-1:0] clear_row = '0;
  cfg_t cfg = CFG_RESET;
  logic sweep_enable = 1'b0;
  logic mm_hold = 1'b0;
  int lane_percent = 0;
  int event_ready_percent = 100;
  int bank_busy_percent = 0;
  int hold_percent = 0;
  logic hold_force = 1'b0;
  logic [INDEX_W-1:0] hold_force_index = '0;

  // allocator
  logic [LANES-1:0] app_valid;
  logic [LANES-1:0] app_ready;
  append_t [LANES-1:0] app_data;
  logic idx_req;
  logic idx_grant;
  logic idx_full;
  logic [INDEX_W-1:0] idx_index;
  logic free_valid;
  logic free_ready;
  logic [INDEX_W-1:0] free_index;
  logic al_wr_valid;
  logic [INDEX_W-1:0] al_wr_index;
  logic [REC_W-1:0] al_wr_data;
  logic al_wr_grant;
  logic al_ins_valid;
  logic [2:0] al_ins_entry;
  logic [INDEX_W-1:0] al_ins_index;
  logic al_rel_valid;
  logic [2:0] al_rel_entry;
  logic ev_alloc_valid;
  logic ev_alloc_ready;
  event_t ev_alloc_data;
  logic bm_rd_en;
  logic [5:0] bm_rd_addr;
  logic [63:0] bm_rd_data;
  logic bm_wr_en;
  logic [5:0] bm_wr_addr;
  logic [63:0] bm_wr_data;
  logic alloc_busy;

  // sweeper
  logic sw_check_valid;
  logic [INDEX_W-1:0] sw_check_index;
  logic sw_check_entry;
  logic sw_check_grant;
  logic sw_rel_valid;
  logic sw_rel_entry;
  logic sw_acc_valid;
  logic sw_acc_write;
  logic [INDEX_W-1:0] sw_acc_index;
  logic [REC_W-1:0] sw_acc_data;
  logic sw_acc_grant;
  logic ev_sweep_valid;
  logic ev_sweep_ready;
  event_t ev_sweep_data;
  logic sweep_busy;

  // map-manager port
  logic mm_req_valid = 1'b0;
  logic mm_req_ready;
  logic [1:0] mm_req_op = '0;
  logic [INDEX_W-1:0] mm_req_index = '0;
  logic [REC_W-1:0] mm_req_data = '0;
  logic mm_rsp_valid;
  logic mm_rsp_ready = 1'b0;
  logic [1:0] mm_rsp_status;
  logic [INDEX_W-1:0] mm_rsp_index;
  logic [REC_W-1:0] mm_rsp_data;
  logic mm_check_valid;
  logic [INDEX_W-1:0] mm_check_index;
  logic mm_check_entry;
  logic mm_check_grant;
  logic mm_ins_valid;
  logic mm_ins_entry;
  logic [INDEX_W-1:0] mm_ins_index;
  logic mm_rel_valid;
  logic mm_rel_entry;
  logic mm_acc_valid;
  logic mm_acc_write;
  logic [INDEX_W-1:0] mm_acc_index;
  logic [REC_W-1:0] mm_acc_data;
  logic mm_acc_grant;
  logic mm_busy;

  logic [REC_W-1:0] aux_data;

  sfu_allocator u_allocator (
    .clk          (clk),
    .rst          (rst),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .frame_stamp  (cfg.frame_stamp),
    .app_valid    (app_valid),
    .app_ready    (app_ready),
    .app_data     (app_data),
    .idx_req      (idx_req),
    .idx_grant    (idx_grant),
    .idx_full     (idx_full),
    .idx_index    (idx_index),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_index   (free_index),
    .wr_valid     (al_wr_valid),
    .wr_index     (al_wr_index),
    .wr_data      (al_wr_data),
    .wr_grant     (al_wr_grant),
    .ins_valid    (al_ins_valid),
    .ins_entry    (al_ins_entry),
    .ins_index    (al_ins_index),
    .rel_valid    (al_rel_valid),
    .rel_entry    (al_rel_entry),
    .evt_valid    (ev_alloc_valid),
    .evt_ready    (ev_alloc_ready),
    .evt_data     (ev_alloc_data),
    .bm_rd_en     (bm_rd_en),
    .bm_rd_addr   (bm_rd_addr),
    .bm_rd_data   (bm_rd_data),
    .bm_wr_en     (bm_wr_en),
    .bm_wr_addr   (bm_wr_addr),
    .bm_wr_data   (bm_wr_data),
    .busy         (alloc_busy)
  );

  sfu_sweeper u_sweeper (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .enable       (sweep_enable),
    .cfg          (cfg),
    .check_valid  (sw_check_valid),
    .check_index  (sw_check_index),
    .check_entry  (sw_check_entry),
    .check_grant  (sw_check_grant),
    .rel_valid    (sw_rel_valid),
    .rel_entry    (sw_rel_entry),
    .acc_valid    (sw_acc_valid),
    .acc_write    (sw_acc_write),
    .acc_index    (sw_acc_index),
    .acc_data     (sw_acc_data),
    .acc_grant    (sw_acc_grant),
    .rd_data      (aux_data),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_index   (free_index),
    .evt_valid    (ev_sweep_valid),
    .evt_ready    (ev_sweep_ready),
    .evt_data     (ev_sweep_data),
    .busy         (sweep_busy)
  );

  sfu_mm_port u_mm_port (
    .clk          (clk),
    .rst          (rst),
    .hold         (mm_hold || rst || clear_active),
    .frame_stamp  (cfg.frame_stamp),
    .req_valid    (mm_req_valid),
    .req_ready    (mm_req_ready),
    .req_op       (mm_req_op),
    .req_index    (mm_req_index),
    .req_data     (mm_req_data),
    .rsp_valid    (mm_rsp_valid),
    .rsp_ready    (mm_rsp_ready),
    .rsp_status   (mm_rsp_status),
    .rsp_index    (mm_rsp_index),
    .rsp_data     (mm_rsp_data),
    .check_valid  (mm_check_valid),
    .check_index  (mm_check_index),
    .check_entry  (mm_check_entry),
    .check_grant  (mm_check_grant),
    .ins_valid    (mm_ins_valid),
    .ins_entry    (mm_ins_entry),
    .ins_index    (mm_ins_index),
    .rel_valid    (mm_rel_valid),
    .rel_entry    (mm_rel_entry),
    .idx_req      (idx_req),
    .idx_grant    (idx_grant),
    .idx_full     (idx_full),
    .idx_index    (idx_index),
    .acc_valid    (mm_acc_valid),
    .acc_write    (mm_acc_write),
    .acc_index    (mm_acc_index),
    .acc_data     (mm_acc_data),
    .acc_grant    (mm_acc_grant),
    .rd_data      (aux_data),
    .busy         (mm_busy)
  );

  bitmap_model u_bitmap (
    .clk     (clk),
    .rd_en   (bm_rd_en),
    .rd_addr (bm_rd_addr),
    .rd_data (bm_rd_data),
    .wr_en   (bm_wr_en),
    .wr_addr (bm_wr_addr),
    .wr_data (bm_wr_data)
  );

  // in-flight set stand-in: allocator, sweeper and map-manager entries, and a few
  // lane holds that block indices the way fusing pixels do
  logic [ALLOC_TAGS-1:0] al_entry_valid;
  logic [INDEX_W-1:0] al_entry_index [ALLOC_TAGS];
  logic [1:0] sw_entry_valid;
  logic [INDEX_W-1:0] sw_entry_index [2];
  logic [1:0] mm_entry_valid;
  logic [INDEX_W-1:0] mm_entry_index [2];
  logic [1:0] mm_entry_load;
  logic [HOLDS-1:0] hold_valid;
  logic [INDEX_W-1:0] hold_index [HOLDS];
  int hold_left [HOLDS];
  logic hold_req_valid;
  logic [INDEX_W-1:0] hold_req_index;
  logic hold_grant;

  function automatic logic in_flight(input logic [INDEX_W-1:0] index);
    logic hit;
    hit = 1'b0;
    for (int e = 0; e < ALLOC_TAGS; e++) begin
      hit |= al_entry_valid[e] && al_entry_index[e] == index;
    end
    for (int e = 0; e < 2; e++) begin
      hit |= sw_entry_valid[e] && sw_entry_index[e] == index;
      hit |= mm_entry_valid[e] && mm_entry_index[e] == index;
    end
    for (int h = 0; h < HOLDS; h++) begin
      hit |= hold_valid[h] && hold_index[h] == index;
    end
    return hit;
  endfunction

  // check order: map-manager port, pixel, sweeper
  always_comb begin
    mm_check_grant = mm_check_valid && !in_flight(mm_check_index);
    hold_grant = hold_req_valid && !in_flight(hold_req_index) && !(mm_check_valid && mm_check_index == hold_req_index);
    sw_check_grant = sw_check_valid && !in_flight(sw_check_index)
      && !(mm_check_valid && mm_check_index == sw_check_index)
      && !(hold_grant && hold_req_index == sw_check_index);
  end

  always @(posedge clk) begin
    if (rst) begin
      al_entry_valid <= '0;
      sw_entry_valid <= '0;
      mm_entry_valid <= '0;
      hold_valid <= '0;
      hold_req_valid <= 1'b0;
    end else begin
      // removals, then inserts, so an insert wins
      if (al_rel_valid) begin
        if (!al_entry_valid[al_rel_entry]) fail("allocator releases an empty entry");
        al_entry_valid[al_rel_entry] <= 1'b0;
      end
      if (sw_rel_valid) begin
        if (!sw_entry_valid[sw_rel_entry]) fail("sweeper releases an empty entry");
        sw_entry_valid[sw_rel_entry] <= 1'b0;
      end
      if (mm_rel_valid) begin
        if (!mm_entry_valid[mm_rel_entry]) fail("map-manager port releases an empty entry");
        mm_entry_valid[mm_rel_entry] <= 1'b0;
      end

      if (al_ins_valid) begin
        if (al_entry_valid[al_ins_entry] && !(al_rel_valid && al_rel_entry == al_ins_entry)) fail("allocator entry reused while held");
        al_entry_valid[al_ins_entry] <= 1'b1;
        al_entry_index[al_ins_entry] <= al_ins_index;
      end
      if (sw_check_grant) begin
        if (sw_entry_valid[sw_check_entry] && !(sw_rel_valid && sw_rel_entry == sw_check_entry)) fail("sweeper entry reused while held");
        sw_entry_valid[sw_check_entry] <= 1'b1;
        sw_entry_index[sw_check_entry] <= sw_check_index;
      end
      if (mm_check_grant) begin
        if (mm_entry_valid[mm_check_entry] && !(mm_rel_valid && mm_rel_entry == mm_check_entry)) fail("map-manager entry reused while held");
        mm_entry_valid[mm_check_entry] <= 1'b1;
        mm_entry_index[mm_check_entry] <= mm_check_index;
        mm_entry_load[mm_check_entry] <= 1'b0;
      end
      if (mm_ins_valid) begin
        if (mm_entry_valid[mm_ins_entry] && !(mm_rel_valid && mm_rel_entry == mm_ins_entry)) fail("map-manager entry reused while held");
        mm_entry_valid[mm_ins_entry] <= 1'b1;
        mm_entry_index[mm_ins_entry] <= mm_ins_index;
        mm_entry_load[mm_ins_entry] <= 1'b1;
      end

      // lane holds
      for (int h = 0; h < HOLDS; h++) begin
        if (hold_valid[h]) begin
          hold_left[h] <= hold_left[h] - 1;
          if (hold_left[h] <= 0) begin
            hold_valid[h] <= 1'b0;
          end
        end
      end
      if (hold_grant) begin
        for (int h = 0; h < HOLDS; h++) begin
          if (!hold_valid[h]) begin
            hold_valid[h] <= 1'b1;
            hold_index[h] <= hold_req_index;
            hold_left[h] <= hold_force ? 30 : 5 + int'($urandom % 40);
            break;
          end
        end
      end
      hold_req_valid <= hold_force || (hold_valid != '1 && int'($urandom % 100) < hold_percent);
      hold_req_index <= hold_force ? hold_force_index : INDEX_W'($urandom);
    end
  end

  // ownership: an index is in at most one entry of each kind
  // Queued indices enter without a check, so the sweeper or an evict may already hold
  // one, but only as a free record, which neither writes. Pairs of one checked and
  // one unchecked entry are therefore allowed, and the bank checks below cover them.
  always @(posedge clk) begin
    if (!rst) begin
      automatic logic [INDEX_W-1:0] taken [$];
      automatic logic [INDEX_W-1:0] checked [$];
      for (int e = 0; e < ALLOC_TAGS; e++) if (al_entry_valid[e]) taken.push_back(al_entry_index[e]);
      for (int e = 0; e < 2; e++) if (mm_entry_valid[e] && mm_entry_load[e]) taken.push_back(mm_entry_index[e]);
      for (int e = 0; e < 2; e++) if (mm_entry_valid[e] && !mm_entry_load[e]) checked.push_back(mm_entry_index[e]);
      for (int e = 0; e < 2; e++) if (sw_entry_valid[e]) checked.push_back(sw_entry_index[e]);
      for (int h = 0; h < HOLDS; h++) if (hold_valid[h]) checked.push_back(hold_index[h]);
      for (int a = 0; a < taken.size(); a++) begin
        for (int b = a + 1; b < taken.size(); b++) begin
          if (taken[a] == taken[b]) fail($sformatf("index %0d taken from the queue twice", taken[a]));
        end
      end
      for (int a = 0; a < checked.size(); a++) begin
        for (int b = a + 1; b < checked.size(); b++) begin
          if (checked[a] == checked[b]) fail($sformatf("index %0d passed the check twice", checked[a]));
        end
      end
    end
  end

  // bank arbiter stand-in: map-manager port, allocator write, then sweeper, with
  // random banks taken by lanes
  logic [BANKS-1:0] bank_busy;

  always_comb begin
    mm_acc_grant = mm_acc_valid;
    al_wr_grant = al_wr_valid && !bank_busy[al_wr_index[3:0]]
      && !(mm_acc_valid && mm_acc_index[3:0] == al_wr_index[3:0]);
    sw_acc_grant = sw_acc_valid && !bank_busy[sw_acc_index[3:0]]
      && !(mm_acc_valid && mm_acc_index[3:0] == sw_acc_index[3:0])
      && !(al_wr_grant && al_wr_index[3:0] == sw_acc_index[3:0])
      && !(!sw_acc_write && mm_acc_valid && !mm_acc_write);
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] <= int'($urandom % 100) < bank_busy_percent;
    end
  end

  // surfel banks: a granted access reaches the macro at the end of the next cycle,
  // and read data is on the shared bus four cycles later
  logic [REC_W-1:0] bank_mem [MAP];
  logic [2:0] granted_valid;
  logic [2:0] granted_write;
  logic [INDEX_W-1:0] granted_index [3];
  logic [REC_W-1:0] granted_data [3];
  logic [3:0] aux_valid;
  logic [REC_W-1:0] aux_pipe [4];

  logic [REC_W-1:0] aux_junk;

  always @(posedge clk) begin
    aux_junk <= {4{$urandom}};
  end

  assign aux_data = aux_valid[3] ? aux_pipe[3] : aux_junk;

  // ownership of every bank write
  function automatic logic owns(input int source, input logic [INDEX_W-1:0] index);
    logic hit;
    hit = 1'b0;
    if (source == 0) for (int e = 0; e < ALLOC_TAGS; e++) hit |= al_entry_valid[e] && al_entry_index[e] == index;
    if (source == 1) for (int e = 0; e < 2; e++) hit |= sw_entry_valid[e] && sw_entry_index[e] == index;
    if (source == 2) for (int e = 0; e < 2; e++) hit |= mm_entry_valid[e] && mm_entry_index[e] == index;
    return hit;
  endfunction

  int sweep_culls_written = 0;
  int sweep_frees_written = 0;

  always @(posedge clk) begin
    automatic logic [REC_W-1:0] read_record;
    automatic logic read_valid;
    automatic record_t old;

    // accesses granted in this cycle
    granted_valid <= {mm_acc_grant, sw_acc_grant, al_wr_grant};
    granted_write <= {mm_acc_write, sw_acc_write, 1'b1};
    granted_index[0] <= al_wr_index;
    granted_index[1] <= sw_acc_index;
    granted_index[2] <= mm_acc_index;
    granted_data[0] <= al_wr_data;
    granted_data[1] <= sw_acc_data;
    granted_data[2] <= mm_acc_data;
    if (al_wr_grant && !owns(0, al_wr_index)) fail($sformatf("allocator writes %0d without an entry", al_wr_index));
    if (sw_acc_grant && !owns(1, sw_acc_index)) fail($sformatf("sweeper accesses %0d without an entry", sw_acc_index));
    if (mm_acc_grant && !owns(2, mm_acc_index)) fail($sformatf("map-manager port accesses %0d without an entry", mm_acc_index));

    // accesses granted in the previous cycle reach the macro
    read_valid = 1'b0;
    read_record = '0;
    for (int s = 0; s < 3; s++) begin
      if (granted_valid[s]) begin
        old = bank_mem[granted_index[s]];
        if (granted_write[s]) begin
          if (s == 0 && old != '0) fail($sformatf("append lands on record %0d that is not free", granted_index[s]));
          if (s == 2 && granted_data[s][REC_W-1] && old != '0) fail($sformatf("load lands on record %0d that is not free", granted_index[s]));
          if (s == 2 && !granted_data[s][REC_W-1] && !old.valid) fail($sformatf("evict culls record %0d that is not live", granted_index[s]));
          if (s == 1 && granted_data[s] != '0) begin
            if (!old.valid) fail($sformatf("sweeper culls record %0d that is not live", granted_index[s]));
            sweep_culls_written++;
          end
          if (s == 1 && granted_data[s] == '0) begin
            if (!record_is_culled(old)) fail($sformatf("sweeper frees record %0d that is not culled", granted_index[s]));
            sweep_frees_written++;
          end
          bank_mem[granted_index[s]] <= granted_data[s];
        end else begin
          if (read_valid) fail("two reads on the shared bus");
          read_valid = 1'b1;
          read_record = old;
        end
      end
    end
    aux_valid <= {aux_valid[2:0], read_valid};
    aux_pipe[0] <= read_record;
    for (int k = 1; k < 4; k++) begin
      aux_pipe[k] <= aux_pipe[k-1];
    end
  end

  // lanes: appends with a running sequence number, one in eight of low confidence
  logic [31:0] next_seq = '0;

  function automatic append_t make_append(input logic [31:0] seq);
    append_t a;
    a = '0;
    a.seq = seq;
    a.rec.valid = 1'b1;
    a.rec.stamp = cfg.frame_stamp;
    a.rec.conf = seq[2:0] == 3'd0 ? 9'd2 : 9'd200;
    a.rec.radius = RRAD_W'($urandom);
    a.rec.px = POS_W'(seq);
    a.rec.py = POS_W'($urandom);
    a.rec.pz = POS_W'($urandom);
    a.rec.nx = RNORM_W'($urandom);
    return a;
  endfunction

  always @(posedge clk) begin
    automatic logic [31:0] seq;
    seq = next_seq;
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        app_valid[l] <= 1'b0;
      end else if (!app_valid[l] || app_ready[l]) begin
        if (int'($urandom % 100) < lane_percent) begin
          app_valid[l] <= 1'b1;
          app_data[l] <= make_append(seq);
          seq = seq + 1;
        end else begin
          app_valid[l] <= 1'b0;
        end
      end
    end
    next_seq <= seq;
  end

  // reference map: an index is used from the cycle it leaves the queue to the cycle
  // its free reaches the allocator
  logic used [MAP];
  int free_count;
  int appends = 0;
  int drops = 0;
  int loads = 0;
  int frees = 0;
  int culls = 0;
  longint last_append_cycle = 0;
  event_t expected_events [$];
  logic [INDEX_W-1:0] expected_write_index [$];
  logic [REC_W-1:0] expected_write_data [$];
  logic [INDEX_W-1:0] allocated [$];

  task automatic reference_clear();
    for (int i = 0; i < MAP; i++) begin
      used[i] = 1'b0;
      bank_mem[i] = '0;
    end
    free_count = MAP;
    appends = 0;
    drops = 0;
    loads = 0;
    frees = 0;
    culls = 0;
    allocated.delete();
    expected_events.delete();
    expected_write_index.delete();
    expected_write_data.delete();
  endtask

  always @(posedge clk) begin
    if (!rst && !clear_active) begin
      for (int l = 0; l < LANES; l++) begin
        if (app_valid[l] && app_ready[l]) begin
          automatic event_t expected = '0;
          expected.stamp = cfg.frame_stamp;
          expected.seq = app_data[l].seq;
          if (al_ins_valid) begin
            expected.kind = EVT_APPEND;
            expected.index = al_ins_index;
            expected_write_index.push_back(al_ins_index);
            expected_write_data.push_back(app_data[l].rec);
            appends++;
            last_append_cycle = cycle;
          end else begin
            expected.kind = EVT_MAP_FULL;
            if (free_count != 0) fail($sformatf("pixel %0d dropped while %0d indices are free", app_data[l].seq, free_count));
            drops++;
          end
          expected_events.push_back(expected);
        end
      end
      if (al_ins_valid) begin
        if (used[al_ins_index]) fail($sformatf("index %0d appended while in use", al_ins_index));
        used[al_ins_index] = 1'b1;
        free_count--;
        allocated.push_back(al_ins_index);
      end
      if (idx_grant) begin
        if (used[idx_index]) fail($sformatf("index %0d loaded while in use", idx_index));
        used[idx_index] = 1'b1;
        free_count--;
        loads++;
        allocated.push_back(idx_index);
      end
      if (idx_full && free_count != 0) fail("load answered full with an index free");
      if (idx_grant && idx_full) fail("load granted and full at once");
      if (free_valid && free_ready) begin
        if (!used[free_index]) fail($sformatf("index %0d freed twice", free_index));
        used[free_index] = 1'b0;
        free_count++;
        frees++;
      end
    end
  end

  // allocator writes in order, and the free write lands before the free hand-off
  always @(posedge clk) begin
    if (!rst && al_wr_valid && al_wr_grant) begin
      if (expected_write_index.size() == 0) begin
        fail("unexpected allocator write");
      end else begin
        if (al_wr_index != expected_write_index[0] || al_wr_data != expected_write_data[0]) fail("allocator write differs");
        void'(expected_write_index.pop_front());
        void'(expected_write_data.pop_front());
      end
    end
    if (!rst && free_valid && free_ready) begin
      automatic logic landed = bank_mem[free_index] == '0;
      for (int s = 0; s < 3; s++) begin
        landed |= granted_valid[s] && granted_write[s] && granted_index[s] == free_index && granted_data[s] == '0;
      end
      if (!landed) fail($sformatf("index %0d handed back before its free record", free_index));
    end
  end

  // event sinks
  logic [INDEX_W-1:0] culled [$];

  always @(posedge clk) begin
    ev_alloc_ready <= int'($urandom % 100) < event_ready_percent;
    ev_sweep_ready <= int'($urandom % 100) < event_ready_percent;
    if (!rst && ev_alloc_valid && ev_alloc_ready) begin
      if (expected_events.size() == 0) begin
        fail("unexpected allocator event");
      end else begin
        if (ev_alloc_data != expected_events[0]) begin
          fail($sformatf("allocator event %h, expected %h", ev_alloc_data, expected_events[0]));
        end
        void'(expected_events.pop_front());
      end
    end
    if (!rst && ev_sweep_valid && ev_sweep_ready) begin
      if (ev_sweep_data.kind != EVT_CULL || ev_sweep_data.seq != '0 || ev_sweep_data.reserved != '0) fail("bad cull event");
      culls++;
      culled.push_back(ev_sweep_data.index);
    end
  end

  // sweeper progress
  int sweep_wraps = 0;

  logic [INDEX_W-1:0] sweep_previous;
  longint sweep_start = 0;
  longint sweep_cycles = 0;

  always @(posedge clk) begin
    sweep_previous <= u_sweeper.index;
    if (!rst && sweep_previous == '1 && u_sweeper.index == '0) begin
      sweep_wraps++;
      sweep_cycles <= cycle - sweep_start;
      sweep_start <= cycle;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sweeps(input int count);
    automatic int target = sweep_wraps + count;
    while (sweep_wraps < target) @(posedge clk);
  endtask

  task automatic engine_reset();
    @(negedge clk);
    rst = 1'b1;
    sweep_enable = 1'b0;
    cycles(2);
    @(negedge clk);
    rst = 1'b0;
    clear_active = 1'b1;
    for (int r = 0; r < CLEAR_CYCLES; r++) begin
      clear_row = ROW_W'(r);
      @(negedge clk);
    end
    clear_active = 1'b0;
    clear_row = '0;
    reference_clear();
    sweep_enable = 1'b1;
  endtask

  // quiet-time consistency of the bitmap, the has-free bits and the queue
  task automatic check_bitmap(input string name);
    automatic int queued = 0;
    for (int w = 0; w < 64; w++) begin
      for (int b = 0; b < 64; b++) begin
        if (used[w * 64 + b] && !u_bitmap.mem[w][b]) fail($sformatf("%s: index %0d in use with its bit clear", name, w * 64 + b));
        if (!used[w * 64 + b] && u_bitmap.mem[w][b]) queued++;
      end
      if (u_allocator.u_refill.has_free[w] != !(&u_bitmap.mem[w])) fail($sformatf("%s: has-free bit of word %0d wrong", name, w));
    end
    if (queued != int'(u_allocator.u_refill.queue_count)) fail($sformatf("%s: %0d bits set for %0d queued indices", name, queued, u_allocator.u_refill.queue_count));
  endtask

  task automatic finish_case(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // map-manager requests
  task automatic mm_request(input logic [1:0] op, input logic [INDEX_W-1:0] index, input logic [REC_W-1:0] data,
                            output logic [1:0] status, output logic [INDEX_W-1:0] rsp_index, output logic [REC_W-1:0] rsp_data);
    @(negedge clk);
    mm_req_valid = 1'b1;
    mm_req_op = op;
    mm_req_index = index;
    mm_req_data = data;
    @(posedge clk);
    while (!mm_req_ready) @(posedge clk);
    @(negedge clk);
    mm_req_valid = 1'b0;
    mm_req_data = {4{$urandom}};
    forever begin
      mm_rsp_ready = ($urandom % 3) != 0;
      @(posedge clk);
      if (mm_rsp_valid && mm_rsp_ready) break;
      @(negedge clk);
    end
    status = mm_rsp_status;
    rsp_index = mm_rsp_index;
    rsp_data = mm_rsp_data;
    @(negedge clk);
    mm_rsp_ready = 1'b0;
  endtask

  task automatic wait_idle();
    automatic int quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = (alloc_busy || app_valid != '0 || expected_events.size() != 0) ? 0 : quiet + 1;
    end
  endtask

  // cases
  initial begin
    automatic int errors_before;
    automatic logic [1:0] status;
    automatic logic [INDEX_W-1:0] rsp_index;
    automatic logic [REC_W-1:0] rsp_data;
    automatic longint start;
    automatic int count;

    // refill and appends at full rate
    engine_reset();
    errors_before = errors;
    cfg.frame_stamp = 8'd1;
    lane_percent = 100;
    while (appends < 200) @(posedge clk);
    start = cycle;
    count = appends;
    while (appends < count + 3000) @(posedge clk);
    $display("full rate: %0d appends in %0d cycles", appends - count, cycle - start);
    if (cycle - start > longint'(3000 + 3000 / 50)) fail("appends below full rate");
    finish_case("full-rate appends", errors_before);

    // map full: every append after the 4,096th is dropped and traffic continues
    errors_before = errors;
    lane_percent = 60;
    event_ready_percent = 70;
    bank_busy_percent = 20;
    while (drops < 300) @(posedge clk);
    if (appends != MAP) fail($sformatf("%0d appends before the map was full", appends));
    mm_request(MM_OP_LOAD, '0, {4{$urandom}}, status, rsp_index, rsp_data);
    if (status != MM_FULL || rsp_index != '0 || rsp_data != '0) fail("load on a full map not answered FULL");
    lane_percent = 100;
    event_ready_percent = 100;
    count = drops;
    start = cycle;
    cycles(400);
    $display("map full: %0d drops in %0d cycles", drops - count, cycle - start);
    if (drops - count < 390) fail("drops below full rate");
    if (appends != MAP) fail("append on a full map");
    lane_percent = 0;
    wait_idle();
    check_bitmap("map full");
    finish_case("map full", errors_before);

    // scattered frees: no drop while any index is free
    errors_before = errors;
    count = appends;
    for (int k = 0; k < 37; k++) begin
      automatic int i = (k * 109 + 3) % MAP;
      bank_mem[i] = culled_record(8'd252);
    end
    lane_percent = 30;
    event_ready_percent = 80;
    wait_sweeps(2);
    while (free_count != 0) @(posedge clk);
    lane_percent = 0;
    wait_idle();
    if (frees != 37 || appends - count != 37) fail($sformatf("%0d frees and %0d appends, expected 37", frees, appends - count));
    check_bitmap("scattered frees");
    finish_case("scattered frees", errors_before);

    // cull, two frame stamps, free, append of the same indices
    errors_before = errors;
    cfg.cull_conf = 9'd50;
    cfg.cull_window = 8'd3;
    cfg.frame_stamp = 8'd5;
    culls = 0;
    frees = 0;
    sweep_culls_written = 0;
    culled.delete();
    count = 0;
    for (int i = 0; i < MAP; i++) begin
      automatic record_t r = bank_mem[i];
      if (r.valid && r.conf < 9'd50) count++;
    end
    wait_sweeps(2);
    $display("culls at stamp 5: %0d of %0d records of low confidence", culls, count);
    $display("sweep of the full map, 20%% of banks taken: %0d cycles", sweep_cycles);
    if (culls != count) fail("cull count");
    if (frees != 0) fail("free in the frame of the cull");
    foreach (culled[k]) begin
      automatic record_t r = bank_mem[culled[k]];
      if (r != culled_record(8'd5)) fail($sformatf("index %0d not culled with stamp 5", culled[k]));
    end
    cfg.frame_stamp = 8'd6;
    wait_sweeps(2);
    if (frees != 0) fail("free one frame stamp after the cull");
    cfg.frame_stamp = 8'd7;
    count = appends;
    $display("frees at stamp 6: %0d", frees);
    lane_percent = 40;
    wait_sweeps(1);
    while (free_count != 0) @(posedge clk);
    lane_percent = 0;
    wait_idle();
    if (frees != culls) fail($sformatf("%0d frees after %0d culls", frees, culls));
    if (appends - count != culls) fail("freed indices not appended again");
    foreach (culled[k]) begin
      automatic record_t r = bank_mem[culled[k]];
      if (!r.valid || r.stamp != 8'd7) fail($sformatf("index %0d not appended after its free", culled[k]));
    end
    if (sweep_culls_written != culls) fail("cull writes and cull events differ");
    check_bitmap("cull and free");
    finish_case("cull, free and reuse", errors_before);

    // map-manager port
    cfg = CFG_RESET;
    cfg.frame_stamp = 8'd20;
    engine_reset();
    errors_before = errors;
    lane_percent = 0;
    begin
      automatic logic [REC_W-1:0] data = {4{$urandom}};
      automatic logic [REC_W-1:0] written;
      automatic logic [INDEX_W-1:0] loaded;
      data[REC_W-1] = 1'b0;
      written = data;
      written[REC_W-1] = 1'b1;
      mm_request(MM_OP_LOAD, 12'd77, data, status, rsp_index, rsp_data);
      loaded = rsp_index;
      if (status != MM_OK || rsp_data != written) fail("load response");
      cycles(2);
      if (bank_mem[loaded] != written) fail("load record not written");

      cfg.frame_stamp = 8'd21;
      mm_request(MM_OP_EVICT, loaded, '0, status, rsp_index, rsp_data);
      if (status != MM_OK || rsp_index != loaded || rsp_data != written) fail("evict response");
      cycles(2);
      if (bank_mem[loaded] != culled_record(8'd21)) fail("evict record not culled");

      mm_request(MM_OP_EVICT, loaded, '0, status, rsp_index, rsp_data);
      if (status != MM_EMPTY || rsp_index != loaded || rsp_data != culled_record(8'd21)) fail("evict of a culled record");
      if (bank_mem[loaded] != culled_record(8'd21)) fail("evict of a culled record wrote it");

      mm_request(MM_OP_EVICT, 12'd4000, '0, status, rsp_index, rsp_data);
      if (status != MM_EMPTY || rsp_index != 12'd4000 || rsp_data != '0) fail("evict of a free record");

      for (int op = 2; op < 4; op++) begin
        mm_request(2'(op), 12'd99, {4{$urandom}}, status, rsp_index, rsp_data);
        if (status != MM_BAD_OP || rsp_index != '0 || rsp_data != '0) fail("bad op response");
      end

      // evict waits for a lane's hold on the index
      mm_request(MM_OP_LOAD, '0, data, status, rsp_index, rsp_data);
      loaded = rsp_index;
      @(negedge clk);
      hold_force = 1'b1;
      hold_force_index = loaded;
      @(posedge clk);
      while (!(hold_grant && hold_req_index == loaded)) @(posedge clk);
      @(negedge clk);
      hold_force = 1'b0;
      start = cycle;
      mm_request(MM_OP_EVICT, loaded, '0, status, rsp_index, rsp_data);
      if (status != MM_OK || cycle - start < 30) fail("evict did not wait for the hold");

      // no request taken while held
      @(negedge clk);
      mm_hold = 1'b1;
      mm_req_valid = 1'b1;
      mm_req_op = MM_OP_LOAD;
      repeat (10) begin
        @(posedge clk);
        if (mm_req_ready) fail("request ready while held");
      end
      @(negedge clk);
      mm_req_valid = 1'b0;
      mm_hold = 1'b0;
    end
    lane_percent = 0;
    wait_idle();
    check_bitmap("map-manager port");
    finish_case("map-manager port", errors_before);

    // random traffic on every interface
    engine_reset();
    errors_before = errors;
    cfg.cull_conf = 9'd50;
    cfg.cull_window = 8'd1;
    lane_percent = 50;
    event_ready_percent = 75;
    bank_busy_percent = 30;
    hold_percent = 20;
    culls = 0;
    frees = 0;
    count = 0;
    fork
      begin
        for (int f = 0; f < 24; f++) begin
          cycles(6000);
          @(negedge clk);
          cfg.frame_stamp = cfg.frame_stamp + 1;
        end
      end
      begin
        for (int n = 0; n < 300; n++) begin
          automatic logic [1:0] op = 2'($urandom % 5 == 0 ? 2 + $urandom % 2 : $urandom % 2);
          automatic logic [INDEX_W-1:0] index = op == MM_OP_EVICT && allocated.size() != 0
            ? allocated[$urandom % allocated.size()] : INDEX_W'($urandom);
          mm_request(op, index, {4{$urandom}}, status, rsp_index, rsp_data);
          count++;
          cycles(int'($urandom % 300));
        end
      end
    join
    lane_percent = 0;
    hold_percent = 0;
    wait_idle();
    $display("random: %0d appends, %0d drops, %0d loads, %0d culls, %0d frees, %0d requests", appends, drops, loads, culls, frees, count);
    if (culls == 0 || frees == 0 || drops == 0) fail("random traffic did not reach culls, frees and drops");
    sweep_enable = 1'b0;
    while (sweep_busy || mm_busy) @(posedge clk);
    wait_idle();
    cycles(10);
    check_bitmap("random");
    finish_case("random traffic", errors_before);

    $display("tb_alloc: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_alloc failed");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("tb_alloc: timeout");
    $display("tb_alloc: %0d passed, %0d failed", passed, failed + 1);
    $error("tb_alloc timed out");
    $finish;
  end

endmodule
